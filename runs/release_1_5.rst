.. ============================================================================
.. release_1_5.rst
.. Release 1.5: coefficient words ahead of a datapath RESET
.. ============================================================================

========================================================
Release 1.5: coefficient words ahead of a datapath RESET
========================================================

Release 1.5 mends a fault in the coefficient path that every earlier
release has, and lays out all four levels again from the changed RTL. The
runs are named H3 and H4 (the bench run coef_reset on the RTL of release
1.4 and of release 1.5), E5 (release 1.0's layout), K8 (the grade's), Q9 and
Q10 (the spare layouts), S15 to S18 (sign-off runs that recorded their
figures), M12 (``make signoff`` from a clean checkout), R18 to R21 (M12's
runs of the sign-off command with the release bars) and F27 to F30 (M12's
sign-off slack with grounded fill).

1 Fault
=======

The coefficient staging FIFO (dufur_pkt_coef, on rst_core_n, which only
rst_n asserts) let a word go at the edge at which coef_valid and coef_ready
were both high. From that edge the word was held only in the channelizer
sequencer's coefficient port registers (coef_enable, coef_write,
coef_mem_address, coef_mem_data), which rst_dp_n clears, and u_coef wrote
it at the next edge. The decoder registers reset_dp_request at the edge
that executes a RESET with domain bit 0, dp_reset in the clock and reset
unit follows one edge later, and u_reset_dp asserts rst_dp_n just after
that edge. A word taken at that same edge was cleared before the macro's
next edge and never written, with no sign of it. From the next swap to
that half on, every phase was computed with a wrong word.

A word waits for a free cycle of the channelizer, so the coincidence needs
the RESET to follow the COEF_WRITE by exactly the cycles that the word
takes to be offered. With a COEF_WRITE, one other packet and the RESET
executed in consecutive core cycles, as behind a packet that BIST holds,
the word was lost every time.

coef_valid is now low while reset_dp_request is high (commit 575c4b3). The
word stays in the staging FIFO, and the channelizer, whose coef_ready is
low in reset, takes it once rst_dp_n has released. While no datapath reset
is requested nothing changes. In test_mode, where a packet reset resets
nothing, the word waits the four cycles of the request.

The other places where an item passes from logic that a packet reset leaves
alone into registers that the reset clears were read in the RTL. The swap
request goes to swap_pending, which only rst_n clears. Configuration
reaches the datapath as levels, which the units read again after their
reset. The frame builder takes no status request from the first cycle of a
link or datapath reset request on (link_reset_due, release 1.4), and
rst_frame_n asserts at least one host cycle later, so a status frame that
it has started is the frame being written that the interface specification
(section 6) drops. Phase records from the tone loop to the frame builder
belong to that frame as well. The BIST stop handshake is on rst_n alone.
None of them hands over an item at an edge at which its reset can assert.

2 Test
======

The bench run coef_reset (tests/own/own_runs.py, commit 0b9ebd1) asks for
BIST three times from reset. During each BIST run, 400 host cycles after
the BIST_START, it sends a COEF_WRITE, which BIST holds in the packet FIFO,
then one, none or two REG_WRITEs to the unlisted address 0x20, a RESET with
domain bit 0 and a STATUS_REQUEST, at the minimum spacing. Once BIST has
ended they are executed in consecutive core cycles. The other 95 words, a
COEF_SWAP and the other half follow, then tones 0 and 2 for six phase
frames after the history fill, which the chip model computes from all 96
words. The results are given in the following table.

=====================  ==============================================  =====
RTL                    137.5 MHz and 150 MHz, both simulators          Run
=====================  ==============================================  =====
Release 1.4 (b1f5129)  BENCH FAIL, phase frame 9 of capture segment 0  H3
                       matches no capture start, at 114802.3 ns
                       (114702.3 ns at 150 MHz)
Release 1.5 (575c4b3)  BENCH PASS, 18 phase frames and 3 status        H4
                       frames as expected
=====================  ==============================================  =====

Segment 0 is the case with one REG_WRITE between the COEF_WRITE and the
RESET (word 75). Two variants of the run with one segment each were tried
on the release 1.4 RTL in the two-state simulator at 137.5 MHz and are not
kept: with no packet between, and with two, they pass, because the word is
then taken one edge before or after the reset asserts. On release 1.5's
RTL the run also passes with the own assertions bound in and from the five
power-up states of ``make reset-states``. No bench run places a RESET one to four idle host cycles behind a
COEF_WRITE while tones run, where a word that waits for a free cycle can
meet the reset's edge too. That case rests on the same rule, since no word
is offered while the request is high.

3 Layouts
=========

E5 and K8 are the layouts of the new RTL, built with the thread counts of
``make signoff`` in a folder of their own, and M12 rebuilt them with the same
DEF and netlists (section 4). The flow and the scripts are those of release
1.4, and both closed at the first build. Synthesis gives 90 more cells on
release 1.0 and 111 fewer on the grade, and the placement, the trees and
the routes differ throughout. The figures are given in the following table.

=================================  =========  =========  ========  ========
Figure                             E4         E5         K7        K8
=================================  =========  =========  ========  ========
Synthesized cells                  54,086     54,176     56,315    56,204
Flow setup after the ECO (ns)      +0.07      +0.11      +0.36     +0.28
Flow hold after the ECO (ns)       +0.06      +0.06      +0.07     +0.07
Sign-off setup (ns)                +0.424     +0.559     +0.283    +0.269
Sign-off hold (ns)                 +0.041     +0.060     +0.065    +0.057
Grounded fill, sign-off setup      +0.350     +0.474     +0.062    +0.159
Grounded fill, sign-off hold       +0.057     +0.080     +0.079    +0.070
Wire length (m)                    3.181      3.182      3.349     3.243
DEF (MD5, first 8 digits)          7ee89aee   cd782cbe   c91e1fba  65564727
Netlist (MD5, first 8 digits)      475582d1   93a33660   afdffe5f  7d4f000a
=================================  =========  =========  ========  ========

E4 and K7 are release 1.4's figures (runs S11, S12, F23, F24); E5 and K8
are those of S15, S16 and of M12 (R18, R19, F27, F28), which agree. The
grade's margin with grounded fill grew from +0.062 to +0.159 ns.

Q9 and Q10 are E5 and K8 with the spare clusters of flow/spare.tcl, which is
unchanged. Their spare figures, from the spare-figures steps of M12, are
given in the following table.

======================================  ==================  ==================
Figure                                  Q9 (E5)             Q10 (K8)
======================================  ==================  ==================
ECO rounds                              4                   8
Router violations beside the spares     108 in round 1      155 in round 1
Spare cells, area                       1,368, 21,305 um2   1,368, 21,305 um2
Cells added other than spares, moved    0, 0                0, 0
Widest cluster (target 120 um)          c63, 74.88 um       c06, 87.36 um
Worst distance to a cluster             344.6 um            303.8 um
Mean distance to a cluster              95.5 um             95.5 um
Flow setup and hold after the ECO (ns)  +0.11, +0.06        +0.28, +0.07
DEF (MD5, first 8 digits)               900102ee            9e61ce5f
======================================  ==================  ==================

S15 to S18 ran the sign-off command's size, placement, routing, power,
slack, exceptions, constrained and sdc checks with ``--record`` on E5, K8,
Q9 and Q10, so that runs/signoff.csv holds the figures of the new layouts.
Against release 1.4's rows the record check would have failed on the
grade's wire length (3.243 against 3.349 m, 3.2% less) and on its spare
layout's (3.1% less). Release 1.0's setup slack rose by 0.135 ns, within
the check's 0.145 ns. The bench's rows are those of release 1.4, which
R18 to R21 repeat.

4 Make signoff (M12)
====================

M12 ran ``make signoff`` from a clean checkout of commit 7b71d1d, which
holds the new RTL, the coef_reset run and the rows of S15 and S16. The rows
of S17 and S18 were not yet in runs/signoff.csv when it started. At minute
82, while the release 1.0 spare layout waited for its sign-off run and the
grade's spare layout was still in its ECO, its checkout was moved forward to
commit e1eb2e4, whose changes to 7b71d1d are those two levels' rows in
runs/signoff.csv and a paragraph of the chip specification. No flow input
changed, and the sign-off runs of the spare levels, R20 and R21, started
afterwards and read the new rows. M12 shared the machine with the end of
the separate builds of Q9 and Q10, with S17 and S18 and with a CI run.

It rebuilt E5, K8, Q9 and Q10 with the DEF of the separate builds
(cd782cbe, 65564727, 900102ee and 9e61ce5f). Its runs of the sign-off
command with the release bars are R18 to R21, and its ``make fill-slack``
steps F27 to F30. The results are given in the following table.

=================================  ========  ========  ========  =========
Figure                             E5 (R18)  K8 (R19)  Q9 (R20)  Q10 (R21)
=================================  ========  ========  ========  =========
Verdict                            PASS      PASS      PASS      PASS
Setup, hold (ns)                   +0.559    +0.269    +0.559    +0.269
                                   +0.060    +0.057    +0.062    +0.057
Grounded fill, setup, hold (ns)    +0.474    +0.159    +0.475    +0.158
                                   +0.080    +0.070    +0.080    +0.070
Grounded fill run                  F27       F28       F29       F30
Two tones, idle (of full load)     68.6%     68.0%     68.6%     68.0%
                                   6.6%      6.8%      6.6%      6.8%
Clock insertion (ns)               2.311     2.072     2.317     2.072
Views, func setup (ns)             +0.469    +0.202    +0.469    +0.198
Reset clear, latest, slow (ns)     9.31      9.13      9.31      9.13
Reset clear slack, slow (ns)       +2.50     +2.68     +2.50     +2.68
Widest spare cluster (um)          -         -         74.88     87.36
=================================  ========  ========  ========  =========

Every step passed on every level: the sign-off command with the release
bars, whose record item passed against the rows of S15 to S18 and whose
frozen check of Q9 and Q10 found no change beyond the spares, and every own
step, coef_reset in bench-checks and reset-states included. M12 passed 78
of 78 steps in 203 minutes::

    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dufur_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dufur_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dufur_150_spare: 32 passed; not applicable: rebuilt, levels
    signoff: 78 passed, 0 failed, 203 min

The sign-off's mutant draw caught 26 of 30 mutants and 17 of 20 control
mutants on every level, as in release 1.4, and none of the survivors lies in
the changed code. The worst distance from a standard cell to a spare
cluster grew to 344.6 um on Q9 (293.0 um on Q7), at a buffer of the timing
repair south of the tone-state macros, near the routing channel between
them (load_slew14804 at 1199.5, 359.1 um); no target bounds it. CI (.ci/run on a clean clone of
e1eb2e4 with an empty home folder) passed 22 of 22 steps.

The layout pictures (runs/routed*.png) were drawn by
scripts/layout_picture.tcl after M12 from the final DEF of E5, K8 and Q9 in
M12's build and from Q10's DEF of the separate build, which is the same
file (9e61ce5f). The IR maps are those of M12's ir-map steps.

5 Not run
=========

The kit's extra DRC rules, which the sign-off run leaves out at this size,
were not run on the GDS of release 1.5 (E5, K8, Q9, Q10). On release
1.2.1's GDS they found no marker (runs X2 to X5), and each such run takes
two to three hours on one core.

The sign-off command's bench takes twelve runs at most, and its list is
full, so link_resets, bist_resets, reset_status and coef_reset run only in
the project's own bench targets (bench-verilator, bench-sim, bench-checks,
reset-states) and not in the sign-off's bench, coverage, mutant or
gate-level checks. The sign-off's mutant draw therefore cannot see the new
condition on coef_valid; the own bench targets fail when it is removed, as
the run on release 1.4's RTL shows.
