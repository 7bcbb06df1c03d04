.. ============================================================================
.. release_1_3.rst
.. Release 1.3: packet resets, BIST and the direct-bin root gate
.. ============================================================================

=============================================================
Release 1.3: packet resets, BIST and the direct-bin root gate
=============================================================

Release 1.3 mends two faults at the chip's ports and one in the clock-tree
script, and lays out all four levels again. The runs are named E3 (release
1.0's layout), K4 and K5 (the grade's), Q3 and Q4 (the first spare
layouts), Q5 and Q6 (the spare layouts of the release), S6 to S10 (sign-off
runs on them), F14 to F22 (the sign-off's slack with grounded fill), M8 and
M9 (``make signoff`` from a clean checkout) and R6 to R13 (their runs of the
sign-off command with the release bars).

1 Faults
========

A RESET packet for the output link (domain bit 2), or for the datapath
(bit 0, which resets the link too), cleared out_valid and out_data at a
core clock edge, between two rising edges of host_clk. u_crg registered the
request on clk_core, and u_reset_link asserted rst_link_n from it without a
clock. A receiver that samples at the host_clk rise could take a word with
some bits cleared. The request now passes two flip-flops on clk_host
(u_sync_link_reset) before it asserts rst_link_n, so the pins change only in
the clock-to-output time after a host_clk rise. The output FIFO's writer
side (rst_frame_n) takes rst_link_n as its asynchronous input. It enters
reset with the reader side and leaves it two core edges after it, so that
neither side compares its pointer with the other's from before the reset.
out_data and out_valid are the chip's only outputs, and the registers of
rst_link_n (the reader and the read register of u_ofifo's port B) are the
only host-side registers that a packet reset clears.

A RESET packet while BIST ran made BIST fail on fault-free macros. The read
registers and read flags of every SRAM wrapper return BIST's reads, and
they were reset by rst_dp_n (u_coef, u_hist0, u_hist1, u_tone0, u_tone1)
and rst_frame_n (u_ofifo, port A), while u_mbist kept comparing. They are
now reset by rst_core_n, and the reader's stop synchronizer and its
acknowledge by rst_host_n, so that no packet reset reaches anything that a
BIST run passes through. A RESET is not held by BIST, as before,
and BIST reports every macro.

flow/cts.tcl placed a fixed list of six root gates, which predates the
direct-bin unit, so u_gate_direct and direct_enable stayed where global
placement left them. The script now takes every clock gate of u_crg whose
clock pin is on the net behind the core_clk pad and stands all seven in
one column at the core centre, each enable register 18 µm to its left. The
clock-insertion check finds the root gates by query, as the gates of u_crg
that clk_core reaches, and fails unless each lies within 30 µm of the core
centre. On the placed layout before the clock tree it failed, with all
seven 172 to 516 µm away.

The tests that show each fault are listed in the following table, with
their verdicts on the RTL of release 1.2.1 and of release 1.3, at 137.5 and
150 MHz.

===========================================  ===============================================  =========
Test                                         Release 1.2.1                                    1.3
===========================================  ===============================================  =========
link_resets, own link assertion              Fail, out_valid 1 to 0 3.93 ns (4.50 ns) after    Pass
                                             a host_clk rise
resets and direct_bin, own link assertion    Fail, out_data cleared 6.90 ns after a rise      Pass
bist_resets                                  Fail, BIST_PASS 0x00 after RESET(1) in pass 1    Pass
Unit bench, reset test                       Fail, rst_link_n 10.0 and 17.2 ns after a rise   Pass
Clock insertion, root gates                  Fail on the placed layout, 7 of 7 away           Pass
===========================================  ===============================================  =========

2 Layouts
=========

E3 and K4 are the first layouts of release 1.3, built from clean flow
folders with the scripts of the release. S6 and S7 are whole runs of the
sign-off command on them, with ``--record``. Both ended SIGNOFF PASS, but
the sign-off's slack check with the grade's metal fill grounded failed on
K4 (F15).

=============================  ======  ======  ======  ======
Figure                         E3      K4      K5      Q3
=============================  ======  ======  ======  ======
Flow setup after the ECO (ns)  +0.20   +0.23   +0.28   +0.20
Flow hold after the ECO (ns)   +0.06   +0.06   +0.06   +0.06
Sign-off setup (ns)            +0.515  +0.087  +0.251  +0.502
Sign-off hold (ns)             +0.028  +0.043  +0.043  +0.028
Sign-off run                   S6      S7      S9      S8
Grounded fill, sign-off setup  +0.382  -0.056  +0.096  -
Grounded fill, sign-off hold   +0.042  +0.071  +0.071  -
Fill run                       F14     F15     F16     -
=============================  ======  ======  ======  ======

F15 failed on four endpoints, by 0.137 ns in all, on paths from
u_direct/u_slots/tail_step[4] to u_fft/u_butterfly/b_im[21] and its
neighbours. The flow's extraction read that path at +0.227 ns before fill,
where the sign-off read +0.087 ns, and grounded fill cost it 0.143 ns in the
sign-off's timing::

    fail setup/func/slow_1p08V_125C: -0.056178 ns (at least 0),
    u_core/u_direct/u_slots/tail_step[4]$_DFFE_PP0P_/Q to
    u_core/u_fft/u_butterfly/b_im[21]$_DFFE_PP0P_/D; 4 of 19323 endpoints miss

The grade's ECO sizes cells only, toward a margin that was set at 0.20 ns
for the fill's cost alone. The margin is now 0.35 ns, which covers the fill
(0.143 ns) and the extraction's difference on that path (0.140 ns) with
0.05 ns to spare. In K5 the ECO resized 82 cells (79 up, 3 down) and added
one hold buffer. It reached +0.28 ns in the flow's extraction and stopped
short of the margin, since sizing alone can go no further, but the worst
path moved, and the sign-off reads +0.251 ns without fill and +0.096 ns
with it grounded (F16), above K3's +0.035 ns. Release 1.0's settings do not
change.

Q3 is E3 with the 76 spare clusters (1,368 cells). The spare ECO routed the
342 tie nets in five rounds (175, 82, 17, 3 and 0 router violations beside
the spares). S8 and S9 ran the sign-off's bench, size, placement, slack,
exceptions, power and routing checks, with frozen and goals on Q3, and
recorded their figures.

3 Make signoff (M8)
===================

M8 ran ``make signoff`` from a clean checkout of commit 7a9b1f6. It rebuilt
E3 and K5 with DEF and netlists identical to the separate runs (b2155a47 and
4acd1a48, netlists f2a7cce9 and 9d05b9ec), and Q3 identical too (de69d0ff),
and built Q4 from K5 in nine rounds of the spare ECO. Its four runs of the
sign-off command with the release bars are R6 to R9. The results are given
in the following table.

================================  =======  =======  =======  =======
Figure                            E3 (R6)  K5 (R7)  Q3 (R8)  Q4 (R9)
================================  =======  =======  =======  =======
Verdict                           PASS     PASS     PASS     FAIL
Setup, hold (ns)                  +0.515   +0.251   +0.502   +0.246
                                  +0.028   +0.043   +0.028   +0.043
Grounded fill, setup (ns)         +0.382   +0.096   +0.370   +0.093
Two tones, idle (of full load)    68.2%    68.3%    68.2%    68.3%
                                  6.2%     6.3%     6.2%     6.3%
Clock insertion (ns)              2.036    2.192    2.036    2.192
Root gates from the centre (µm)   21.1     20.2     21.1     20.2
IR drop at 1.25 x, VDD (own map)  1.38%    1.23%    1.38%    1.23%
Synthesized, logic cells          54,090   56,254   54,090   56,254
                                  51,982   54,305   51,982   54,305
================================  =======  =======  =======  =======

Against release 1.2.1 (E2 and K3), two tones fell from 68.4% to 68.2% on
release 1.0 and from 68.7% to 68.3% on the grade, idle stayed at 6.2% and
6.3%, and the clock insertion fell from 2.103 to 2.036 ns and from 2.242 to
2.192 ns. The two flip-flops of u_sync_link_reset bring the design to 8,517.

The count of M8's steps and the failed ones are given at the end of this section. One
step failed: views-check on the grade found the model's rst_n setup arc to
host_clk 0.0017 ns optimistic against the netlist at the slow corner (limit
0.001 ns)::

    FAIL setup arc of rst_n to clk_host in the model of func at
    slow_1p08V_125C is 0.0017 ns optimistic against flat timing

The arc is raised row by row by the capture clock's insertion at each
clock transition of its table, and the insertion grows ever more slowly
with the transition (1.603, 1.612 and 1.617 ns at 0, 0.12 and 0.24 ns), so
the value interpolated between two rows fell short. Each row now takes the
largest insertion of its own and its neighbouring rows (flow/views.tcl,
commit 3270bf8). V1 ran ``make views`` and ``make views-check`` with that
script on E3 and K5 in the separate builds, whose DEF equal M8's, against
the sign-off runs S6 and S9. Both passed, with the clk_host arc of K5 now
0.0002 ns optimistic at the slow and fast corners and 0.0004 ns at the
typical, inside the limit, and every other rst_n arc pessimistic. The
layouts do not depend on the script. No ``make signoff`` has yet run with
it from a clean checkout.

C1 and C2 are ``make link-clear`` on the views of V1. The sign-off's timing
and the views' checks leave clear arcs out, so the clear of out_valid and
out_data by a link reset is timed there, from the host_clk edge that
raises the synchronized request to the pins. It lands 8.32 to 9.82 ns after
the edge at the slow corner on E3 and by 9.61 ns on K5, inside the 12 ns
that the receiver's 8 ns leave, and 3.24 to 3.82 ns after it at the fast
corner. The script's failing branch was not seen to fail.

R9, the grade's spare level, failed its record check alone::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 17640, recorded as 17636 (within 0.02)

runs/signoff.csv still held that level's row of release 1.2.1's layout Q2,
kept because its figures were expected to lie within the tolerance, and the
count of excepted endpoints must agree exactly. S10 ran the figure checks
with ``--record`` on M8's Q4 and renewed the row. The release check of
that level has not run again since.

At the time of this record M8 had finished 74 of its 74 steps: 70 passed
and 4 failed (views-check_dufur_150, spare-figures_dufur_spare,
signoff_dufur_150_spare, views-check_dufur_150_spare). M8 took 190
minutes. The grade's spare level failed views-check on the same arc as the
grade, with the script of 7a9b1f6, and V1 did not cover it.

4 Spare clusters (Q5 and Q6)
============================

M8's spare-figures step failed on Q3::

    fail  every cluster at most 120 um wide and tall (largest c22, 125.28 x 98.28 um)

The ECO set every spare of a cluster at its point and left the legalizer
to find room among locked cells. Near a dense point it found no gap for the
16.8 um flip-flops: in the first rounds of the ECO on a rebuild of E3
(the same DEF as M8's), c22's 17 other cells lay within 35 um of each
other and its two flip-flops 43 and 74 um to the right of the nearest. The spare script (flow/spare.tcl) now counts
clear row length, which is the fill cells' runs less the Metal1 wires
that cross them, and moves each point first towards room for its two
flip-flops and then towards the most clear length. The flip-flops and the
clock gate are placed before the legalizer runs, each into the nearest
clear gap, less the places that earlier rounds avoided, taken in whole
cell widths from the gap's start.

Three versions of the script were tried on E3 and K5 before the layouts
below. They are given in the following table with the ECO's router
violations by round and the widest cluster, which
``scripts/spare_figures.py`` or the same measure on the ECO's cell list
gave.

===================================================  ================================  =======================
Script                                               Violations by round, E3 and K5    Widest cluster
===================================================  ================================  =======================
Points chosen with the avoided places counted        165, 76, 51, 37, 23 (stopped);    c57 136.8 um on E3
                                                     132, 92, 43, 25, 17 (stopped)     (third round)
Points on fill less Metal1 alone, wide cells within  165, 44, 24 (stopped)             c57 156.5 um on E3
40 um across in rows within 40 um                                                      (fourth round)
The same, and the nearest gap within 120 um in any   165, 44, 24, 11, 4, 0 (Q5);       c64 108.96 um on Q5,
direction where none is within 40 um                 132, 37, 16, 8, 10, 6, 2, 0 (Q6)  c41 96.00 um on Q6
===================================================  ================================  =======================

With the avoided places counted in the room around a point, a point moved
whenever a place near it was avoided, and its whole cluster was placed
anew, so that each round found new violations. In the second version a
flip-flop of c57 found no gap within 40 um across in the rows it searched
and went 138 um across. Q5 and Q6 are E3 and K5 with the spare clusters
of the third version (commit 556d12d). Their spare figures, from
``make spare-figures`` on the layouts that M9 also built, are given in the
following table.

======================================  ==================  ==================
Figure                                  Q5 (E3)             Q6 (K5)
======================================  ==================  ==================
ECO rounds                              6                   8
Spare cells, area                       1,368, 21,305 um2   1,368, 21,305 um2
Cells added other than spares, moved    0, 0                0, 0
Widest cluster (target 120 um)          c64, 108.96 um      c41, 96.00 um
Worst distance to a cluster             299.5 um            337.4 um
Mean distance to a cluster              95.0 um             95.0 um
Flow setup and hold after the ECO (ns)  +0.20, +0.06        +0.28, +0.06
DEF (MD5, first 8 digits)               15f06ee9            772796cc
======================================  ==================  ==================

The worst distance grew from 277.8 um on Q3 to 299.5 um on Q5, and is
337.4 um on Q6, since a point now moves up to 80 um where no nearer
point has room for its flip-flops. In both layouts the worst cell is
clkbuf_0__020_. The spare-figures target does not bound this distance;
the architecture plan gives about 180 um for a regular grid.

5 Make signoff (M9)
===================

M9 ran ``make signoff`` from a clean checkout of commit 556d12d. In its
first 80 minutes the ECO trials of section 4 ran beside it on the same
machine, and then nothing else. Two earlier starts of it, on commits b9d4c17 and
d008080, were stopped while their spare ECOs ran, when the trials showed
the scripts of those commits too slow to close or too wide (section 4).
M9 rebuilt E3 and K5 with the DEF of M8 (MD5 b2155a47 and 4acd1a48), and
Q5 and Q6 with the DEF of the trials (15f06ee9 and 772796cc). Its runs of
the sign-off command with the release bars are R10 to R13, and its
``make fill-slack`` steps F19 to F22. The results are given in the
following table.

=================================  ========  ========  ========  ========
Figure                             E3 (R10)  K5 (R11)  Q5 (R12)  Q6 (R13)
=================================  ========  ========  ========  ========
Verdict                            PASS      PASS      PASS      PASS
Setup, hold (ns)                   +0.515    +0.251    +0.506    +0.251
                                   +0.028    +0.043    +0.028    +0.043
Grounded fill, setup, hold (ns)    +0.382    +0.096    +0.375    +0.096
                                   +0.042    +0.071    +0.042    +0.071
Grounded fill run                  F19       F20       F21       F22
Two tones, idle (of full load)     68.2%     68.3%     68.2%     68.3%
                                   6.2%      6.3%      6.2%      6.3%
Clock insertion (ns)               2.036     2.192     2.036     2.192
Views, func setup (ns)             +0.434    +0.177    +0.424    +0.177
Sign-off func setup (ns)           +0.515    +0.251    +0.506    +0.251
Widest spare cluster (um)          -         -         108.96    96.00
=================================  ========  ========  ========  ========

Every own step passed on every level: floorplan targets, gated share,
scan shift, netlist X check, power ratios, IR map, clock insertion, idle
memories, fill timing, fill slack, BIST on the netlist, bench checks,
reset states, spare figures, views, views check and pinout. M9 passed
74 of 74 steps in 195 minutes. The release check's record item passed on all
four levels against runs/signoff.csv, whose rows S6 to S10 wrote, and the frozen
check of Q5 and Q6 found no change to ports, logic, placement, clock tree,
pins, pin order or outline beyond the spares.

6 Not run
=========

The kit's extra DRC rules, which the sign-off run leaves out at this size,
were not run on the GDS of release 1.3 (E3, K5, Q5, Q6). On release 1.2.1's GDS they found no
marker (runs X2 to X5), and each such run takes two to three hours on one
core.

The sign-off command's bench takes twelve runs at most, and its list is
full, so link_resets and bist_resets run only in the project's own bench
targets (bench-verilator, bench-sim, bench-checks, reset-states) and not
in the sign-off's bench, coverage, mutant or gate-level checks.

