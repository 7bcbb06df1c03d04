.. ============================================================================
.. spare_cells.rst
.. Spare cells in both grades, release 1.2
.. ============================================================================

=============================================
Spare cells in both grades, release 1.2
=============================================

Release 1.2 adds spare cells to the final layouts of release 1.0 (E2) and of
the 150 MHz grade (K3), so that a later logic fix can be made in the metal
and via layers alone. ``make gds SPARE=1`` and ``make gds SPARE=1
GRADE=150`` run the ECO of flow/spare.tcl, flow/spare_route.tcl and
flow/spare_splice.py, driven by flow/spare_eco.sh, on the grade's routed
final database, then the grades' final stage and GDS. The levels are
dufur_spare and dufur_150_spare. The runs below are named V (sign-off
checks on the first spare database), Q (ECO trials and layouts) and SQ (the
sign-off command on the spare layouts).

1 Clusters
==========

A grid of 10 by 10 points at 170.9 um spans the 1,708.8 um core. Each point
may move up to 40 um, or 80 um where it lies in no row, towards the most
free row length, and is kept where standard-cell rows lie 30 um to either
side and no routing channel is within 40 um. This keeps 76 points on both
grades. A 9 by 9 grid at 189.9 um kept 58 clusters, but cells beside the
macros then lay up to 373 um from a cluster, against 279 um on the 10 by 10
grid (first trials on E2). Each cluster holds 13 logic cells, a clock gate
in every second cluster, and the tie cells, in all 1,368 cells and 21,305
um2 on either grade. The following table gives one cluster.

==================  ======  ==========================================
Cell                Count   Inputs tied low
==================  ======  ==========================================
sg13g2_inv_1        2       A
sg13g2_nand2_1      2       A, B
sg13g2_nor2_1       2       A, B
sg13g2_a21oi_1      1       A1, A2, B1
sg13g2_o21ai_1      1       A1, A2, B1
sg13g2_mux2_1       1       A0, A1, S
sg13g2_xor2_1       1       A, B
sg13g2_buf_4        1       A
sg13g2_sdfrbpq_1    2       D, SCD, SCE, RESET_B, CLK
sg13g2_slgcp_1      0 or 1  GATE, SCE, CLK
sg13g2_tielo        4 or 5  at most 8 pins each
==================  ======  ==========================================

2 Clock pins and the sign-off's checks (SC1)
============================================

The sign-off's constrained, structure and equivalence checks ran on the
first spare database of E2 before the rest of the ECO was written. In V1
the ECO's tie step took the pins of kind SIGNAL alone, so the clock pins,
which are of kind CLOCK, were left open. Structure and constrained failed
and equivalence passed::

    FAIL  structure    6 of 7 items passed
          fail undriven: 190 undriven nets and pins ...: spare_c00_dff_0.CLK, ...
    FAIL  constrained  16 of 19 items passed
          fail clock/func: 152 register clock pins have no clock: spare_c00_dff_0/CLK, ...
          fail registers: 152 registers are clocked in no mode: ...
    PASS  equiv        6 of 6 items passed

V2 repeats them with every clock pin tied low through the tie cells::

    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  constrained  19 of 19 items passed, 202 s

Tied clocks pass, so they stay: no spare takes clock power and no tree
changes. The flow's constraint check excuses pins of ``spare_`` instances by
name and prints their count (152 unclocked clock pins on either grade). In
V3 one spare flip-flop was renamed out of the ``spare_`` names in a session on
the spare database, and the check failed on it::

    check_constraints: check_setup -no_clock
    Warning: There are 152 unclocked register/latch pins.
      probe_c00_dff_0/CLK
    check_constraints: 151 items on pins of spare cells excused
    probe: check_constraints failed: check_setup found unconstrained logic

3 Routing among held wires (SC2)
================================

Only the spares' 342 tie nets are routed. In a scratch session read from the
patched DEF every other net becomes a special net with its shapes as
special wires, the router routes the tie nets, and their wiring is spliced
into the patched DEF. The trials on E2 went as follows.

=====  ==============================================  =====================================
Trial  Change                                          Router's violations
=====  ==============================================  =====================================
Q0a    Spares placed into the fill gaps                1,763 after 4 rounds (1,281 shorts)
Q0b    Metal1 shapes of other nets kept clear          107 on 78 tie nets
Q0c    Metal2 shapes kept clear as well                497 after 31 rounds; cells moved 200 um
Q0d    Q0b, and cells beside a violation placed        107, 30, 10, 4, 1, then 0
       elsewhere in the next round
=====  ==============================================  =====================================

Signal wires of the routed layout cross the fill cells on Metal1, so in
Q0a most spares shorted them. Keeping every Metal1 shape of another net
near a cluster clear by a placement blockage, for the placement alone, cut
that to 107 violations on Metal2, where the tie nets found no way past
held wires to some pins. Keeping Metal2 clear as well left too little room
near the clusters. The ECO therefore repeats placement and routing, and a
cell beside a violation that the router leaves is placed elsewhere in the
next round, the failed places adding up.

4 Spare layouts Q1 and Q2
=========================

Q1 is release 1.0's spare layout (dufur_spare) and Q2 the grade's
(dufur_150_spare). The following table gives the ECO's rounds and the
layouts' figures. Slacks are the flow's own timing in the final stage, at
the slow corner for setup and the fast corner for hold.

================================  ==============================  ==============================
Figure                            Q1, from E2                     Q2, from K3
================================  ==============================  ==============================
Router's violations by round      145, 60, 18, 11, 3, 1, 0        143, 98, 24, 4, 0
Clusters, cells, area             76, 1,368, 21,305 um2           76, 1,368, 21,305 um2
Spare share of standard cells     1.9%                            1.87%
Largest cluster                   102.7 x 41.6 um                 35.0 x 102.1 um
Worst distance to a cluster       276.1 um (``clkbuf_0__020_``)   269.6 um (rebuffer13364)
Mean distance to a cluster        92.7 um                         95.9 um
Flow's setup and hold             +0.17 / +0.05 ns (E2 the same)  +0.24 / +0.07 ns (K3 the same)
Routing violations, rings         0, 5 on tie nets                  0, 7 on tie nets, 1 as in K3
================================  ==============================  ==============================

The layout pictures runs/routed_spare.png and runs/routed_150_spare.png
(``make picture-routed SPARE=1``) are drawn from Q1's and Q2's DEF and mark
each cluster by a hatched box, and make signoff drew the IR maps
runs/ir_map_spare.png and runs/ir_map_150_spare.png.

The worst distances belong to cells in the routing channel between the two
bottom macros (x 1,199 to 1,219 um), where no cluster may go. The rings
are loops of wiring through a pin, which the router's clean-up left; the
sign-off's routing and LVS checks pass with them. Q2's eighth ring lies on a
net of K3's own logic and was already in K3. Their cause is recorded in
runs/release_1_2_1.rst, section 1.

5 Sign-off of the spare layouts
===============================

SQ1 and SQ2 are the sign-off command's whole runs on Q1 and Q2, both modes
at all three corners, with --record, which wrote each level's 16 main
figures into runs/signoff.csv. Both ended SIGNOFF PASS::

    SIGNOFF PASS dufur_spare: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS dufur_150_spare: 31 passed; not applicable: rebuilt, levels, record

The frozen check passed its eight items on both levels, with the same
figures, and the goals check its seven::

    PASS  frozen       8 of 8 items passed
          note: logic: frozen.except allows 152 changes
          note: clock_tree: frozen.except allows 190 changes
    figures: cells_added=1368 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=342

The spares add 152 registers and 38 clock gates that the except list
allows, and the 342 rerouted nets are the tie nets alone. Setup, hold,
coverage, mutants, DRC, LVS and the workload's steady window equal those of
S5 and S150, since no wire of the released layouts moved.

6 Before and after
==================

The following table compares each grade's released layout with its spare
layout. Slacks are the sign-off command's (S5, S150, and the release runs
R4 and R5 of section 7); fill timing is the function mode's setup at the
slow corner and its hold at the fast corner with grounded fill in the
flow's extraction; the power ratios and utilization are those of make
signoff (M5). Utilization is that of the final layout's standard cells and
macros over the core, fill cells left out.

=========================  ==============  ==============  ==============  ==============
Figure                     E2              Q1              K3              Q2
=========================  ==============  ==============  ==============  ==============
Setup, sign-off            +0.476 ns       +0.476 ns       +0.166 ns       +0.166 ns
Hold, sign-off             +0.046 ns       +0.046 ns       +0.044 ns       +0.044 ns
Setup, grounded fill       +0.470 ns       +0.471 ns       +0.131 ns       +0.131 ns
Hold, grounded fill        +0.068 ns       +0.067 ns       +0.090 ns       +0.090 ns
Setup, sign-off with fill  -               -               +0.035 ns (F9)  +0.035 ns
Full load                  24.82 mW        24.82 mW        25.48 mW        25.49 mW
Two tones                  68.4%           68.4%           68.7%           68.7%
Idle                       6.2%            6.2%            6.3%            6.3%
Utilization, final         56.02%          56.75%          56.56%          57.29%
Placed standard cells      64,720          66,088          66,941          68,309
=========================  ==============  ==============  ==============  ==============

The spares cost nothing in timing: no wire of the released layouts moved,
and the tie nets' coupling moves the flow's grounded-fill figures by 1 ps
at most. They add 5 to 6 uW at full load, from their leakage and the tie
nets, and 1 uW at idle.

7 Run M5, make signoff from a clean checkout
============================================

Run M5 is ``make signoff`` in a fresh clone of commit b62c18f, with an
empty build folder and the locked limits beside the clone. It rebuilt both
grades to the GDS on four threads each, in 939 and 910 s, and their DEF and
netlists are identical to those of E2 and K3 (release 1.0: synthesis
264ab569, final 097cab68, DEF b8f55a4a; the grade: c2b99760, 8812f020,
df781237, the first eight digits of each file's SHA-256). The ECO then made
both spare layouts in the same rounds as Q1 and Q2, and their files are
identical to Q1's and Q2's (DEF d4f0a24c and 6647d967, final netlists
cd63442c and 0f447642).

Every step passed, 71 of 71, in 129.7 minutes. The sign-off command ran in
full with the release bars on each of the four levels, both modes at all
three corners, with the lock, faults and record checks, and ended::

    SIGNOFF PASS dufur: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dufur_150: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dufur_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dufur_150_spare: 32 passed; not applicable: rebuilt, levels

The release runs of the spare levels, named R4 (dufur_spare) and R5
(dufur_150_spare), are these steps of M5. Their record check compared each
level's figures with the rows that SQ1 and SQ2 wrote and found them within
2%. The spare levels' own checks gave the following.

=================  ==================================================  ==================================================
Step               dufur_spare                                         dufur_150_spare
=================  ==================================================  ==================================================
floorplan-targets  pass; scan rules leave out 152 flip-flops and 38    pass, the same
                   clock gates; placed 56.75%
gated-share        98.3% of 8,515, 152 spares left out                 the same
scan-shift         14 of 14 chains, 152 spares on no chain             the same
netlist-xcheck     no control output unknown                           the same
power-ratios       two tones 68.4%, idle 6.2% of 24.82 mW              68.7%, 6.3% of 25.49 mW
ir-map             1.58% VDD, 0.95% VSS at 1.25 x                      1.46% VDD, 1.12% VSS
clock-insertion    2.103 ns                                            2.242 ns
idle-memories      0 cycles of other macros                            the same
fill-timing        grounded +0.471 / +0.067 ns                         grounded +0.131 / +0.090 ns
fill-slack         not a step of this level                            +0.035 / +0.070 ns, 42 of 42 items
bist-netlist       passes, each stuck macro named                      the same
spare-figures      76 clusters, worst 276.1 um, mean 92.7 um           76 clusters, worst 269.6 um, mean 95.9 um
views-check        func setup +0.391 against +0.476 ns                 +0.087 against +0.166 ns
pinout-check       63 of 63 pads                                       the same
=================  ==================================================  ==================================================

8 Not checked
=============

- Until release 1.2.1 the kit's extra DRC rules were not run on the spare
  layouts' GDS (runs X4 and X5 in runs/release_1_2_1.rst); they
  ran on the released GDS of both grades (X2, X3), and the spares add only
  cells of the kit and wires that the main deck judged.
- The spares were not exercised: no fix was made with them, and no bench
  drives their outputs, which are open.
- The tie nets of Q1 and Q2 hold 5 and 7 rings of wire through a pin, which
  the router's clean-up left; the sign-off's routing, antenna and LVS
  checks pass with them (cause in runs/release_1_2_1.rst, section 1).
- The hold of the leaves that a spare flip-flop would join was not timed,
  since the clocks stay tied; a fix that uses a spare flip-flop must do so.
