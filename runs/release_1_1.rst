.. ============================================================================
.. release_1_1.rst
.. Sign-off runs of release 1.1, both grades
.. ============================================================================

===================================================
Release 1.1: runs M4, R2, R3 and X3
===================================================

Release 1.1 holds release 1.0 and the 150 MHz grade. The runs below judge
both from the scripts of this release, release 1.0 on the layout of run E2
and the grade on the layout of run K3.

1 Run M4, make signoff from a clean checkout
============================================

Run M4 is ``make signoff`` in a fresh clone of commit f5d3942, with an empty
build folder and the locked limits beside the clone, so that the lock check
runs. It built both layouts side by side from synthesis to the GDS, on 8
threads each, in 841 s. Their DEF and netlists are identical to those of the
runs that they repeat:

==============  ==========  ==========  ==========
Layout          Synthesis   Final       Final DEF
                netlist     netlist
==============  ==========  ==========  ==========
Release 1.0     264ab569    097cab68    b8f55a4a
E2              264ab569    097cab68    b8f55a4a
150 MHz grade   c2b99760    8812f020    df781237
K3              c2b99760    8812f020    df781237
==============  ==========  ==========  ==========

The checksums are the first eight digits of each file's SHA-256. Release
1.0's layout therefore still rebuilds unchanged from the scripts that now
serve both grades.

Every step passed, 34 of 34, in 118.5 minutes. The sign-off command ran in
full on each level, both modes at all three corners, with the lock, faults
and record checks, and ended::

    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dufur_150: 31 passed; not applicable: frozen, rebuilt, levels

The steps and their main figures are given in the following table. Fill
timing gives the function mode's setup at the slow corner and the worst
hold at the fast corner. The start utilization of the floorplan targets is
computed from the placed design's masters and reads 0.05 to 0.06 points below the
floorplan stage's own figure (52.69% and 53.39%).

=================  ====================================================  ====================================================
Step               Release 1.0                                           150 MHz grade
=================  ====================================================  ====================================================
layout             both layouts to the GDS in 841 s                      the same
signoff            SIGNOFF PASS, 31 passed, 1,998 s; +0.476 / +0.046 ns  SIGNOFF PASS, 31 passed, 2,034 s; +0.166 / +0.044 ns
floorplan-targets  pass, start utilization 52.63%                        pass, 53.34%
gated-share        98.3% of 8,515                                        98.3% of 8,515
scan-shift         14 of 14 chains, five patterns                        14 of 14 chains, five patterns
netlist-xcheck     no control output unknown                             no control output unknown
power-ratios       two tones 68.4%, idle 6.2% of 24.82 mW                68.7%, 6.3% of 25.48 mW
ir-map             1.58% VDD, 0.95% VSS at 1.25 x                        1.46% VDD, 1.12% VSS
clock-insertion    2.103 ns                                              2.242 ns
idle-memories      0 cycles of other macros                              0 cycles
fill-timing        grounded +0.470 / +0.068 ns                           grounded +0.131 / +0.090 ns
bist-netlist       passes, each stuck cell named                         the same
bench-checks       13 runs with their assertions                         the same at 6.667 ns
reset-states       every run from random states                          the same at 6.667 ns
views              the hand-off views                                    the same
views-check        func setup +0.391 against +0.476 ns                   +0.087 against +0.166 ns
pinout-check       63 of 63 pads                                         63 of 63 pads
=================  ====================================================  ====================================================

2 Runs R2 and R3, release runs
==============================

Run R3 is ``signoff run signoff/dufur_150.toml --release -j 6`` in the
project's working folder on commit 23bd822, with the flow folder of K3
(``-D flow=``), both modes at all three corners. It took 40 minutes beside
another sign-off run and ended::

    SIGNOFF PASS dufur_150: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of S150: setup +0.166 ns, hold +0.044 ns, 56,071
cells at synthesis, no DRC marker, LVS 25 of 25, mutants 26 of 30 and 17 of
20, the faults check 3 of 3 at the grade, and the record check 18 of 18
against the rows of dufur_150 in runs/signoff.csv.

Run R2 is ``signoff run signoff/dufur.toml --release -j 6`` in the working
folder on commit 6c1b855, with the flow folder of E2, whose DEF M4 rebuilt
unchanged. It took 33 minutes and ended::

    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of S5 and R1: setup +0.476 ns, hold +0.046 ns,
53,876 cells at synthesis, and the record check 18 of 18. The configuration
of release 1.0 now includes the settings that both grades share from
signoff/dufur_chip.toml, and its constraints take the core period from
CORE_PERIOD, so R2 judges release 1.0 under the scripts of release 1.1.
The commits between 23bd822 and 6c1b855 change documents alone.

3 Run X3, the kit's extra DRC rules on the grade
================================================

Run X3 is ``signoff run --only drc`` on K3's flow folder, with a copy of the
grade's configuration outside the repository that sets ``extra_rules =
true`` and a patience of 4, as runs X1 and X2 were made. The GDS that M4
built differs from K3's only in its BGNLIB and BGNSTR records, which hold
the time stamps (593 records, 3,558 bytes, same length), so X3 judges the
release geometry of the grade. The run took 2 hours 29 minutes, most of it
on one core, and ended::

    PASS  drc          3 of 3 items passed, 8922 s

It ran 863 rules of the kit's decks with the density rules and found no
marker. As in X2, 857 markers where a bond pad meets its I/O cell lie
inside the kit's black boxes and are not counted.
