.. ============================================================================
.. release_1_2_1.rst
.. Release 1.2.1: extra DRC rules, rings, reset arcs, fill slack
.. ============================================================================

==============================================================
Release 1.2.1: extra DRC rules, rings, reset arcs, fill slack
==============================================================

Release 1.2.1 changes no layout. The RTL, the testbench, the constraints and
the layouts E2, K3, Q1 and Q2 are those of release 1.2. It judges the spare
layouts' GDS by the kit's extra DRC rules, records the cause of the rings on
the spare tie nets, raises the timing models' rst_n arcs to the netlist's
bound, and makes the sign-off's slack check with grounded fill a step of
every level. The runs are named N (rings), X (extra rules), L (views), F
(fill) and M (``make signoff``).

1 Rings on the tie nets (N1, N2)
================================

The final stage's wiring check counts 5 rings on Q1's tie nets and 8 on
Q2's, one of which lies on a logic net of K3 and was already in K3. Every
tie-net ring sits at one of the following pins, where the tie net reaches a
multi-part Metal1 pin and a neighbouring input of the same cell.

======  ===================  ===================  ======================
Layout  Net                  Pin                  Other inputs on net
======  ===================  ===================  ======================
Q1      spare_c21_low_2      mux2_0 A1            A0, S
Q1      spare_c48_low_3      dff_0 SCD            D
Q1      spare_c57_low_3      dff_1 SCD            D
Q1      spare_c60_low_0      mux2_0 A1            A0
Q1      spare_c62_low_1      dff_0 SCD            D
Q2      spare_c06_low_0      dff_0 SCD            D
Q2      spare_c20_low_1      mux2_0 A1            A0, S
Q2      spare_c31_low_0      mux2_0 A1            A0, S
Q2      spare_c48_low_0      gate_0 GATE          SCE
Q2      spare_c56_low_3      dff_1 SCD            D
Q2      spare_c62_low_0      dff_1 SCD            D
Q2      spare_c73_low_2      dff_0 SCD            D
======  ===================  ===================  ======================

In 11 rings the router drops a Via1 onto one bar of the pin and a second
Via1, 0.84 um away on the same Metal2 segment, onto a 0.42 um Metal1 jog
that touches the same bar and carries on to the neighbouring input. The
pin's own metal closes the loop. In the twelfth (c48_low_0 of Q2) two
Via1 and Via2 stacks 0.42 um apart, joined on Metal3, both land on the
clock gate's GATE pin.

The router's log gives the cause. In every ECO round the router's summary
counts the rings apart from its violations (3 in Q1's first three rounds
and 5 from the fourth on, 5 to 7 in Q2's rounds), and its clean-up, with
every other net held, gives
up on each of them. N1 ran the clean-up again on Q1's final database, with
every net free, and it found nothing to mend while the wiring check still
listed the five rings. N2 destroyed the five nets' wires on that database
and routed them again with every net free, and three of the five rings came
back. K3's own routing, in which no net was held, left the same kind of
ring on a NAND2's output pin. The rings therefore come from the router's
access to multi-part pins, which its clean-up does not open, and not from
the ECO's held wiring or its other steps, so the ECO was not changed and
Q1 and Q2 stand as built. The router's log lines are quoted in the tools'
notes.

Each ring holds one via more than a tree needs. Taking out the Via1 on the
pin's bar opens it in 11 rings with no stub left, and in the twelfth the
Via1, the Via2 and the Metal2 pad between them would go. The extra metal is
12 Via1, 1 Via2 and one Metal2 pad on nets held at 0 V, a few
attofarads, with no timing or power effect. The sign-off's routing, antenna
and LVS checks pass with them (R4, R5), and runs X4 and X5 below judge
them with the kit's extra rules.

2 The kit's extra DRC rules on the spare layouts (X4, X5)
=========================================================

X4 and X5 are ``signoff run --only drc`` on copies of Q1's and Q2's flow
folders, with a copy of each spare level's configuration outside the
repository that sets ``extra_rules = true`` and a patience of 4, as X2 and
X3 were made. The copies hold the GDS that release 1.2 hands over (Q1's DEF
d4f0a24c and Q2's 6647d967, which M6 and M7 rebuilt identically). Part 1 had
been decided before they started, and no layout changed. Both ran side by
side, mostly on one core each, and ended::

    X4  PASS  drc          3 of 3 items passed, 8964 s
    X5  PASS  drc          3 of 3 items passed, 10113 s

Each ran 863 rules of the kit's decks with the density rules and counted no
marker. The markers by deck and rule were the following, the same on both.

=======  =======  ===========================================================
Deck     Markers  Rules
=======  =======  ===========================================================
front    0
back     857      Pad.fR_M2 512, Pad.fR_M3 63, Pad.fR_M4 63, Pad.fR_M5 63,
                  Pad.fR_TM1 63, Pad.fR_TM2 93
wells    0
extra    0
density  0
=======  =======  ===========================================================

All 857 lie inside the kit's black boxes, where a bond pad meets its I/O
cell, and are not counted, as in X2 and X3. No marker lies outside that
class, so the spare ECO needed no fix, and the rings of section 1 pass the
extra rules too.

3 Reset arcs of the timing models (L1 to L3)
============================================

rst_n is bounded by a maximum delay of one core period that ignores clock
latency. A Liberty check arc counts from the clock pin, so the arcs that the
timing model writer gave rst_n took off the capture clock's insertion delay
and were optimistic by it. flow/views.tcl now raises each row of every
rst_n setup or recovery table, after the model is written, by the latest
capture clock arrival at that row's clock transition over the registers
that rst_n reaches under that clock, measured in the same corner session.
The session stops if a clock with such registers has no arc, if an arc
has no figure, or if a raised value stays below the netlist's bound at the
session's own transition. scripts/views_agree.tcl compares the model's
rst_n slack with the netlist's clock by clock and fails where the model is
more than 0.001 ns optimistic or lacks an arc.

L1 is ``make views-check`` with the new check on a copy of E2's views of
release 1.2. It failed on all 12 arcs, both modes at all three corners::

    FAIL setup arc of rst_n to clk_core in the model of func at slow_1p08V_125C is 1.8082 ns optimistic against flat timing
    FAIL setup arc of rst_n to clk_adc in the model of func at slow_1p08V_125C is 1.2168 ns optimistic against flat timing
    FAIL setup arc of rst_n to clk_host in the model of func at slow_1p08V_125C is 1.8403 ns optimistic against flat timing
    FAIL setup arc of rst_n to clk_scan in the model of shift at slow_1p08V_125C is 1.1802 ns optimistic against flat timing
    ...
    FAIL setup arc of rst_n to clk_scan in the model of shift at fast_1p32V_m40C is 0.4226 ns optimistic against flat timing

The same check on views of K3 written by the old script failed on all 12
arcs too. L2 and L3 are ``make views views-check`` with the new script on
E2 and K3, in folders of their own, and both passed. The following table
gives the netlist's rst_n setup slack, the old and new model slack and the
new model's shortfall (netlist minus model) in ns at the slow corner.

=====  ======  ========  =======  =======  =======  =========
Level  Mode    Clock     Netlist  Old      New      Shortfall
=====  ======  ========  =======  =======  =======  =========
E2     func    clk_core  +5.446   +7.254   +5.446   0.000
E2     func    clk_adc   +5.655   +6.872   +5.655   0.000
E2     func    clk_host  +5.762   +7.602   +5.761   0.000
E2     shift   clk_scan  +3.458   +4.638   +3.143   0.314
K3     func    clk_core  +4.336   +6.280   +4.331   0.005
K3     func    clk_adc   +4.763   +6.155   +4.759   0.004
K3     func    clk_host  +4.335   +5.877   +4.335   0.000
K3     shift   clk_scan  +2.754   +4.257   +2.612   0.142
=====  ======  ========  =======  =======  =======  =========

The largest optimism left in any new model is 0.0005 ns (E2 and K3 at the
typical corner), within the check's 0.001 ns. The raised values at the
slow corner are 1.80 to 1.83 ns on clk_core, 1.21 to 1.24 ns on clk_adc and
1.83 to 1.86 ns on clk_host in E2's func model, over the table's clock
transitions. In shift mode the arc's fall table reaches the clock gates'
latches, whose insertion is smaller, and gets its own figure. The worst
shift-mode register of the netlist is a clock gate, while the raised value
is the flip-flops' larger insertion, which leaves the shift models up to
0.31 ns pessimistic. The flat netlist also bounds five rst_n endpoints that
no clock checks (four gate inputs that test_mode = 0 holds, and the bond
pad's pin); the check prints them and does not judge them, since no model
arc can carry them. Each corner session takes about 13 s, 1 to 3 s of it
for the reset arcs.

4 Sign-off slack with grounded fill on every level (F10 to F13)
===============================================================

``make fill-slack`` writes each fill square of the level's GDS into its
final DEF as grounded metal and runs the sign-off command's slack check on
it, as F9 did on K3. It is now a strict step of ``make signoff`` on all four
levels. The following table gives the runs on the layouts of release 1.2,
each with the sign-off's 42 slack items passed, with slacks in ns and the
slack check's run time.

=====  ===============  ======  ======  ======  ========
Run    Level            Layout  Setup   Hold    Check
=====  ===============  ======  ======  ======  ========
F10    dufur            E2      +0.363  +0.052  255 s
F11    dufur_150        K3      +0.035  +0.070  273 s
F12    dufur_spare      Q1      +0.363  +0.052  287 s
F13    dufur_150_spare  Q2      +0.035  +0.070  259 s
=====  ===============  ======  ======  ======  ========

E2 loses 0.113 ns of setup to grounded fill in the sign-off's timing (S5
+0.476 ns), and its hold rises by 0.006 ns. K3 repeats F9. The spares
change neither figure.

5 Make signoff (M6, M7)
========================

M6 is ``make signoff`` from a clean checkout of commit 4011a2a, started
while X4 and X5 ran. It rebuilt E2, K3, Q1 and Q2 with the DEF of release
1.2 (b8f55a4a, df781237, d4f0a24c and 6647d967) and passed 72 of its 74
steps. With X4 and X5 beside it the machine ran out of memory, and the
kernel stopped the sign-off run of dufur_150 after 780 s, by which time
each of its checks that had ended had passed. views-check of dufur_150
then found no sign-off report of its layout::

    FAIL  signoff_dufur_150
    FAIL  views-check_dufur_150
    signoff: 72 passed, 2 failed, 135 min

The other three levels ended SIGNOFF PASS with the release bars, and their
own checks passed, fill-slack on all four levels and the new views-check
on three. M7 repeated the whole run alone, after X4 and X5 had ended.

M7 is ``make signoff`` from a clean checkout of commit 4b20fdf, whose
scripts equal those of 4011a2a, run alone. It rebuilt the four layouts with
identical DEF and final netlists, so releases 1.0, 1.1 and 1.2 rebuild
unchanged, and passed every step in 128 minutes::

    SIGNOFF PASS dufur: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS dufur_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS dufur_spare: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS dufur_150_spare: 31 passed; not applicable: lock, rebuilt, levels
    signoff: 74 passed, 0 failed, 128 min

The following table gives each level's layout checksums and the figures of
the new steps.

===============  ========  ========  ===============  =================================
Level            DEF       Netlist   Fill slack (ns)  rst_n in the models
===============  ========  ========  ===============  =================================
dufur            b8f55a4a  097cab68  +0.363 / +0.052  passed, shift 0.314 ns pessimistic
dufur_150        df781237  8812f020  +0.035 / +0.070  passed, shift 0.142 ns pessimistic
dufur_spare      d4f0a24c  cd63442c  +0.363 / +0.052  passed, shift 0.308 ns pessimistic
dufur_150_spare  6647d967  0f447642  +0.035 / +0.070  passed, shift 0.141 ns pessimistic
===============  ========  ========  ===============  =================================

Since no layout changed, the release runs R4 and R5 of release 1.2 stand
for the spare levels, and M7's sign-off steps repeat them.

6 Not checked
=============

- The rings were not removed, since their cause lies in the router; the
  ECO has no step that opens them.
- The shift-mode rst_n arcs are pessimistic by up to 0.31 ns. An arc
  computed from the latency-free bound alone would be exact, and was not
  built.
- The views of the spare levels were judged by ``make signoff`` alone
  (M6); L2 and L3 are on E2 and K3.
