.. ============================================================================
.. closure.rst
.. Final layout, sign-off runs and the release run
.. ============================================================================

=====================================================
Final layout E2, sign-off runs S5, M2, R1 and run X2
=====================================================

1 Run E2, clean rebuild
=======================

Run E2 is ``make gds`` from an emptied flow folder on commit 750eb86, which
holds the direct-bin unit, the separate canceller and tone loop gates, the
packet interface's register gates, the floorplan on the frozen outline and
the ECO's setup target of 70 ps. It reached the GDS in about 25 minutes on
8 threads. The floorplan log reads::

    floorplan: core (355.20, 355.32) to (2064.00, 2063.88), 1708.80 x 1708.56 um, start utilization 1538254 / 2919587 = 52.69%

The changed netlist fills the frozen core 0.29 points less than the frozen
netlist of E1 (52.98%). The ECO stage ended at +0.17 ns setup and +0.05 ns
hold in the flow's own timing, with no routing violation and no antenna
violation. The following table compares E2 with E1.

========================================  ============  ============
Figure                                    E1            E2
========================================  ============  ============
Cells at synthesis                        53,938        53,876
Flip-flops                                8,643         8,515
Flip-flops behind a clock gate            93.2%         98.3%
Start utilization on the frozen core      52.98%        52.69%
Flow's setup and hold after the ECO, ns   +0.04, +0.06  +0.17, +0.05
Full load, routed, mW                     27.97         24.82
Two tones                                 74.9%         68.4%
Idle                                      14.3%         6.2%
IR drop, own map, VDD and VSS             0.95%, 0.77%  1.58%, 0.95%
========================================  ============  ============

The IR figures of E1 were taken at full load, those of E2 at 1.25 times full
load, as the specification states the limit. The timing with the metal fill
of E2 is run F6 of the fill timing record.

2 Run S5, whole sign-off run
============================

Run S5 is ``signoff run signoff/dufur.toml -j 8 --record`` on E2, both modes
at all three corners, started in the working folder of commit 750eb86 with
the direct_bin cases of commit 3623024 already in place and the mutant row
still pending. It wrote runs/signoff.csv and ended::

    SIGNOFF FAIL dufur (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants over all modules and 17 of 20 in
control logic, both above their bars, and failed on its third item alone::

    fail pending/all: nothing fails under the pending row dufur:mutants:all: remove the row

The row had been taken off the pending list, with the test that catches the
last survivor, after S5 had read the list. Every other check passed: slack
+0.476 ns setup and +0.046 ns hold (42 items), DRC with the main and density
decks (591 rules, no marker), LVS (25 items), the sign-off's own IR drop
(0.47% VDD, 0.50% VSS at full load, limit 1.6%), gate-level simulation of
every run on both netlists, and the rtl check, which proved 4 of 1,454
registers under the whole-unit [[retimed]] list of that commit. The faults
check had no entry yet.

3 Retimed registers
===================

The [[retimed]] list of S5 covered whole units, so the rtl check proved 4 of
1,454 registers' next states there and left 3,264 of 6,073 compare points
to random cycles. The synthesis register record (registers.tsv) of E2
keeps 8,515 of 8,678 register bits under their RTL names and removes 163
that nothing reads, and scripts/retimed_registers.py finds no merged, moved
or re-encoded bit in it. The check still needs entries where it pairs by
name: the netlist names the bits of constant-index arrays by element, the
check's RTL reading over the whole array. Runs of the rtl check alone on
the layout of E2 (``--only rtl``, 2 threads) decided the list, as given in
the following table.

====================================================  ======  ================  ===================
Entries                                               Result  Registers proved  Points left random
====================================================  ======  ================  ===================
None                                                  fail    1,097 differ      -
Whole units (tlp, cnl, chn, fft)                      pass    8,142 of 8,556    414 of 27,307
CORDIC, stored phasors, sequencer pipeline arrays     pass    8,185 of 8,532    338 of 27,248
CORDIC and sequencer pipeline arrays                  pass    8,177 of 8,515    338 of 27,248
Sequencer pipeline arrays alone                       fail    233 differ        -
CORDIC alone                                          fail    863 differ        -
====================================================  ======  ================  ===================

The list keeps the CORDIC's stage arrays and the sequencer's pipeline
arrays, each with its reason. The equiv check passes with it (8,519 of
8,519 registers). The 338 points left to random cycles are the restructured
multipliers, which no list can pair. Reading the arrays bit by bit in
synthesis would pair every register and cost no area on a trial netlist,
but it gives the synchronizers' second stages their port's name, which the
scan stitching does not find, so it was not taken up.

4 Runs M2 and M3, make signoff from a clean checkout
====================================================

Run M2 is ``make signoff`` in a fresh clone of commit 5d43266, with an
empty build folder. It rebuilt the layout to the GDS, ran the sign-off
command in full, both modes at all three corners, and then every own check,
in 60.5 minutes on 8 threads. Its DEF and synthesized netlist are identical
to those of E2, and its GDS differs from E2's only in the time stamps of its
library and cell records. The sign-off command ended::

    SIGNOFF PASS dufur: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check has nothing to compare in a clone outside the project's
working folder, where the locked limits are not beside it; it passes in the
working folder and in R1. The steps are given in the following table.

=================  =======  ===================================================
Step               Result   Figure
=================  =======  ===================================================
layout             pass     867 s to the GDS
signoff            pass     SIGNOFF PASS, 1,883 s; setup +0.476 ns, hold +0.046 ns
floorplan-targets  pass     start utilization 52.69% on the frozen core
gated-share        pass     98.3% of 8,515 flip-flops behind a clock gate
scan-shift         pass     14 of 14 chains, five patterns
netlist-xcheck     pass     no control output unknown after reset
power-ratios       pass     two tones 68.4%, idle 6.2% of 24.82 mW
ir-map             pass     1.58% VDD, 0.95% VSS at 1.25 times full load
clock-insertion    pass     2.103 ns from the pad, slow corner, late derate
idle-memories      pass     0 cycles of other macros than u_ofifo
fill-timing        pass     no negative slack with floating or grounded fill
bist-netlist       pass     bist passes, each stuck cell named by BIST
bench-checks       pass     gate, bin_first and idle macro assertions
reset-states       pass     every run from four random power-up states
views              pass     the hand-off views
views-check        pass     views within tolerance of the sign-off slack
pinout-check       pass     63 of 63 pads
=================  =======  ===================================================

M2 ran with the [[retimed]] list of four groups that commit 3983e6a
corrected to two (section 3). Commit 3983e6a changes no other file that a
check reads. Run M3 repeated the whole of ``make signoff`` in a fresh clone
of commit 3983e6a: 17 of 17 steps passed in 54.7 minutes, the sign-off
command again ended ``SIGNOFF PASS dufur: 30 passed; not applicable: lock,
frozen, rebuilt, levels``, with the rtl check proving 8,177 of 8,515
registers, the faults check catching its three planted faults and the
record check passing 18 of 18 figures against runs/signoff.csv. Its DEF is
identical to E2's.

5 Run R1, release run
=====================

Run R1 is ``signoff run signoff/dufur.toml --release -j 6`` in the project's
working folder on commit 3983e6a, with the flow folder
of M3 (``-D flow=``), both modes at all three corners. It took 35 minutes
and ended::

    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels

Here the lock check ran and passed, since the locked limits lie beside the
working folder. Its main figures equal those of S5: setup +0.476 ns, hold
+0.046 ns, no DRC marker in 591 rules, LVS 25 of 25, mutants 26 of 30 and
17 of 20, IR drop 0.47% and 0.50% at full load. As a release of over 10,000
cells it left out the kit's extra DRC rules, which run X2 judged. The
commits after 3983e6a change documents and run records only.

The checks of R1, in the order in which they ended, were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  grid         11 of 11 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  macros       15 of 15 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 194 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  corners      18 of 18 items passed, 210 s
    PASS  clocks       13 of 13 items passed, 280 s
    PASS  exceptions   3 of 3 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 280 s
    PASS  sdc          24 of 24 items passed, 280 s
    PASS  routing      6 of 6 items passed, 533 s
    PASS  power        5 of 5 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  lvs          25 of 25 items passed, 1478 s
    PASS  rtl          7 of 7 items passed, 1512 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  drc          3 of 3 items passed, 1994 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 83 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels

6 Run X2, the kit's extra DRC rules
===================================

Run X2 is ``signoff run --only drc`` on a copy of E2's flow folder, with a
copy of the configuration outside the repository that sets
``extra_rules = true`` and a patience of 4, as run X1 was made on E1. The
GDS of the release build M3 differs from E2's only in the time stamps of its
library and cell records, so X2 judges the release geometry. The run took
2 hours 59 minutes, most of it on one core (the extra rules alone 7,897 s),
and ended::

    PASS  drc          3 of 3 items passed, 10770 s

It ran 863 rules of the kit's decks with the density rules, against 591 in
S5, M2, M3 and R1, and found no marker. As in every run, 857 markers where a
bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted.
