.. ============================================================================
.. release_1_4.rst
.. Release 1.4: status requests behind a RESET, and the clear timing
.. ============================================================================

=================================================================
Release 1.4: status requests behind a RESET, and the clear timing
=================================================================

Release 1.4 mends a fault of release 1.3 in the packet unit, makes the
timing of the output pins' reset clear a step of ``make signoff``, and
lays out all four levels again from the changed RTL. The runs are named
H1 and H2 (the bench run reset_status on the RTL of release 1.3 and of
release 1.4), E4 (release 1.0's layout), K6 and K7 (the grade's), Q7 and
Q8 (the spare layouts), S11 to S14 (sign-off runs that recorded their
figures), M10 and M11 (``make signoff`` from a clean checkout), R14 to R17
(M11's runs of the sign-off command with the release bars) and F23 to F26
(M11's sign-off slack with grounded fill).

1 Fault
=======

Since release 1.3 a RESET of the output link (domain bit 2) or of the
datapath (bit 0) reaches the frame builder through the host domain:
u_sync_link_reset takes the request to clk_host, rst_link_n asserts two or
three host_clk edges after the request's first core cycle, and rst_frame_n
follows it without a clock. The decoder executes the next packet in the
next core cycle. A STATUS_REQUEST executed right behind the RESET set
request_pending, the frame builder took it at once (status_taken, which
clears the request), and the reset then cut the frame in mid-write. No
status frame came. A periodic request that fell due in the same window was
lost the same way. BIST_START read the output FIFO's empty flag from the
frame builder before the reset had emptied it.

The frame builder now holds link_reset_due, which the decoder's link or
datapath request sets and only rst_frame_n clears, and starts no status
frame while the request or the flag is high. A request that becomes pending
in that time stays pending through the reset and is answered after the
release. BIST_START waits while the request or the synchronized flag is
high, so that it is judged with the frame builder in reset (packet interface
implementation, section 9). The pins still change only after a host_clk
rise, and the output FIFO's write side still leaves reset after the read
side.

The bench run reset_status (tests/own/own_runs.py) asks for BIST twice from
reset, and during each BIST run sends a COEF_WRITE, which BIST holds in the
packet FIFO, then a RESET of the output link (first run) or of the datapath
(second run) and a STATUS_REQUEST at the minimum spacing. The three are
executed in consecutive core cycles once BIST has ended. After each BIST
run the same RESET and a STATUS_REQUEST follow at the minimum spacing with
nothing held. The results, in the bench targets' two-state simulator and in
the four-state simulator, are given in the following table.

=====================  ===========================================  =====================
RTL                    137.5 MHz and 150 MHz, both simulators       Run
=====================  ===========================================  =====================
Release 1.3 (7d35e59)  BENCH FAIL, 0 status frames by 43217.3 ns,   H1
                       at least 1 expected
Release 1.4 (9ef2568)  BENCH PASS, 4 status frames as expected      H2
=====================  ===========================================  =====================

Two variants of the run were tried on the release 1.3 RTL in the two-state
simulator and are not kept: with the held datapath RESET alone the run
fails in the same way, and with the unheld pairs alone it passes at both
grades, since the four cycles of the reset request then lie between the
RESET and the STATUS_REQUEST. No bench run times a periodic request into
the window between a RESET and the frame builder's reset, and none sends
BIST_START right behind a RESET; both cases rest on the RTL and the
reasoning above.

2 Clear timing in make signoff
==============================

``make link-clear`` times the clear of out_valid and out_data by a reset on
each level's views (Dufur-PM own checks, section 12). It is now a step of
``make signoff`` on all four levels. Each run first times the fast corner
against an external delay of 19.5 ns and requires the script to fail there
with a negative slack, then times the three corners against the
constraints' 8 ns.

3 Layouts
=========

E4 and K6 are the first layouts of the new RTL, built by M10 (section 4).
E4 closed as release 1.0's layouts do. K6 ended the ECO at -0.304 ns setup
(TNS -1.668 ns) in the flow's extraction, on the shift mode's bound of one
core period from rst_n to the packet unit's clock gate enables::

    Startpoint: rst_n (input port)
    Endpoint: u_core/u_pkt/u_coef/u_gate_staging/u_cell
    ...
      6.85 ^ u_core/u_pkt/u_coef/u_gate_staging/u_cell/GATE (sg13g2_slgcp_1)
     -0.30   slack (VIOLATED)

The path ran from the pad through nine buffers to the synchronizers'
bypass. The clock-tree stage strips each reset net of placement's buffers
and builds a balanced tree, but only for a net of more than eight loads.
On K6 placement's timing repair had put two inverters into the rst_n pad's
net, which left it with eight loads, so it kept no tree, and the later
repairs chained it again. On K5 and E4 the net had more loads and got a
tree of two levels. flow/cts.tcl now gives the pad's net a tree however
few its loads (commit 9460920). E4 builds the same tree as before, and K7,
the grade's layout with that script, has a two-level tree of two buffers on
the net.

=================================  =========  =========  =========
Figure                             E4         K6         K7
=================================  =========  =========  =========
Flow setup after the ECO (ns)      +0.074     -0.304     +0.356
Flow hold after the ECO (ns)       +0.061     +0.077     +0.070
Sign-off setup, hold (ns)          +0.424     -          +0.283
                                   +0.041                +0.065
Sign-off run                       S11        -          S12
Grounded fill, sign-off (ns)       +0.350     -          +0.062
                                   +0.057                +0.079
DEF (MD5, first 8 digits)          7ee89aee   da234039   c91e1fba
Netlist (MD5, first 8 digits)      475582d1   -          afdffe5f
=================================  =========  =========  =========

E4's slack with grounded fill comes from M10's ``make fill-slack`` step,
and K7's from ``make fill-slack`` on the layout built apart from M10 with
the script of commit 9460920; M11's F23 and F24 repeat them on the same
layouts. S11 to S14 ran the sign-off command's size,
placement, routing, power, slack, exceptions, constrained and sdc checks
with ``--record`` on E4, K7, Q7 and Q8, and S11 and S12 its bench check
too, so that runs/signoff.csv holds the figures of the new layouts; the
bench's figures are those of release 1.3, unchanged. The record check
failed a level of release 1.3 on four excepted endpoints in 17,640, and
the new RTL adds four (17,648 on E4 against 17,644 on E3).

Q7 and Q8 are E4 and K7 with the spare clusters of flow/spare.tcl, which is
unchanged.

Their spare figures, from ``make spare-figures`` on the layouts that M11
also built (Q7 in M10, Q8 in the separate build of K7), are given in the
following table.

======================================  ==================  ==================
Figure                                  Q7 (E4)             Q8 (K7)
======================================  ==================  ==================
ECO rounds                              6                   8
Spare cells, area                       1,368, 21,305 um2   1,368, 21,305 um2
Cells added other than spares, moved    0, 0                0, 0
Widest cluster (target 120 um)          c52, 101.28 um      c13, 91.68 um
Worst distance to a cluster             293.0 um            279.2 um
Mean distance to a cluster              94.8 um             94.6 um
Flow setup and hold after the ECO (ns)  +0.07, +0.06        +0.36, +0.07
DEF (MD5, first 8 digits)               dabed44a            b16e52fa
======================================  ==================  ==================

The ECO's router violations beside the spares fell from 120 to 0 in six
rounds on Q7 and from 143 to 0 in eight on Q8.

4 Make signoff (M10, M11)
=========================

M10 ran ``make signoff`` from a clean checkout of commit fadc1a3, which has
the new RTL and the clear timing step but not the clock-tree change. Its
grade line was stopped once K6's flow report showed the miss of section 3,
so the grade's sign-off run and its spare layout have no verdict. The
release 1.0 line ran to its end: of its 40 steps, 38 passed, and the
sign-off runs on E4 and Q7 failed on the record item alone, as runs/signoff.csv
still held release 1.3's rows::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 17648, recorded as 17644 (within 0.02)

Every other check of the sign-off command passed on both levels, and every
own step passed, ``make link-clear`` included. M10 took 161 minutes.

M11 ran ``make signoff`` from a clean checkout of commit 77e29ad. For its
first 53 minutes it shared the machine with the end of M10, run at a lower
priority, and with a CI run. It rebuilt E4 and
Q7 with the DEF of M10 (7ee89aee and dabed44a) and K7 and Q8 with the DEF
of the separate builds (c91e1fba and b16e52fa). Its runs of the sign-off
command with the release bars are R14 to R17, and its ``make fill-slack``
steps F23 to F26. The results are given in the following table.

=================================  ========  ========  ========  ========
Figure                             E4 (R14)  K7 (R15)  Q7 (R16)  Q8 (R17)
=================================  ========  ========  ========  ========
Verdict                            PASS      PASS      PASS      PASS
Setup, hold (ns)                   +0.424    +0.283    +0.424    +0.283
                                   +0.041    +0.065    +0.040    +0.065
Grounded fill, setup, hold (ns)    +0.350    +0.062    +0.350    +0.062
                                   +0.057    +0.079    +0.057    +0.080
Grounded fill run                  F23       F24       F25       F26
Two tones, idle (of full load)     68.1%     68.2%     68.1%     68.2%
                                   5.7%      6.9%      5.7%      6.9%
Clock insertion (ns)               2.068     2.219     2.068     2.219
Views, func setup (ns)             +0.325    +0.211    +0.325    +0.211
Sign-off func setup (ns)           +0.424    +0.283    +0.424    +0.283
Reset clear, latest, slow (ns)     9.10      9.61      9.11      9.61
Reset clear slack, slow (ns)       +2.70     +2.19     +2.69     +2.19
Widest spare cluster (um)          -         -         101.28    91.68
=================================  ========  ========  ========  ========

Every step passed on every level: the sign-off command with the release
bars, whose record item passed against the rows of S11 to S14 and whose
frozen check of Q7 and Q8 found no change beyond the spares, and every own
step, ``make link-clear`` and its failing probe included. M11 passed 78 of
78 steps in 193 minutes.

5 Not run
=========

The kit's extra DRC rules, which the sign-off run leaves out at this size,
were not run on the GDS of release 1.4 (E4, K7, Q7, Q8). On release 1.2.1's
GDS they found no marker (runs X2 to X5), and each such run takes two to
three hours on one core.

The sign-off command's bench takes twelve runs at most, and its list is
full, so link_resets, bist_resets and reset_status run only in the
project's own bench targets (bench-verilator, bench-sim, bench-checks,
reset-states) and not in the sign-off's bench, coverage, mutant or
gate-level checks.
