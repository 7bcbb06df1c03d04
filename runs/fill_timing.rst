.. ============================================================================
.. fill_timing.rst
.. Metal fill in the timing, runs F1 to F6
.. ============================================================================

=======================================
Metal fill in the timing, runs F1 to F6
=======================================

The metal fill of flow/fill_metal.py (1,027,242 squares on Metal1 to
TopMetal2) is added to the GDS alone. The flow's extraction and the sign-off
command read the DEF, so neither of them sees its capacitance. Runs F1 to
F5 measure that capacitance and its effect on slack for the layout of run E1
in build/flow/final, whose DEF (checksum 81154b1a) is the one that S3 and S4
judged. Run F6 repeats F1 on the final layout of run E2 (section 7). The runs were made with the scripts of commit 901c755. The later
commits up to 75eadce change none of the constraints and none of the
corners, ECO, final or fill scripts.

1 Method
========

``make fill-timing`` (flow/fill_timing.mk, flow/fill_timing.tcl) takes every
shape on the FILL layers of the platform's layer map from
dufur_chip_metal.gds. It first checks that the GDS stage's stamp holds the
checksum of the DEF that is timed, since fill from another layout would
overlap its wires. A copy of the final database is then timed in one
session for each corner, with both modes as scenes and only that corner's
libraries loaded. Every extraction uses the platform's
IHP_rcx_patterns.rules, as the final stage does, and reaches the timer
through a SPEF. Each session extracts three times on identical settings:

- without fill, which repeats the final stage's figures (+0.04 ns setup,
  +0.06 ns hold);
- with the squares as fill objects of the database, which the layout tool's
  extraction takes as floating metal;
- with each square as a shape of a special ground net (grounded fill).

Grounded fill bounds the capacitance that the floating fill of the GDS can
add, and is the pessimistic figure for setup. It is no bound for hold,
because the clock nets are slowed as well. The session fails if no square is
read, if a square names an unknown layer or lies off the die, or if the
wire capacitance of the design's nets rises by under 0.1% with a fill model,
which is the sign of an extraction that does not see it.

Run F1 is the target as committed, with the layout tool. Run F2 is the same
target with OpenROAD, whose extractor the sign-off command runs, on the DEF.
It does not read fill objects (section 5), so F2 has the grounded model
alone. The slow session of F1 also wrote the DEF with the grounded fill as a
special net (``FILL_TIMING_DEF``), and run F3 is the sign-off command's slack
check on a flow folder holding that DEF.

2 Slack
=======

The following table gives the slack of F1 in ns, worst over the endpoints
of each mode and corner. Hold TNS is zero in every row.

=====  ======  ========  =========  =========  ========
Mode   Corner  Fill      Setup WNS  Setup TNS  Hold WNS
=====  ======  ========  =========  =========  ========
func   slow    none      +0.036     0.000      +0.141
func   slow    floating  -0.026     -0.026     +0.148
func   slow    grounded  -0.146     -0.146     +0.164
shift  slow    none      +1.973     0.000      +0.141
shift  slow    floating  +1.905     0.000      +0.148
shift  slow    grounded  +1.789     0.000      +0.162
func   fast    none      +2.029     0.000      +0.062
func   fast    floating  +2.017     0.000      +0.065
func   fast    grounded  +2.001     0.000      +0.073
shift  fast    none      +5.053     0.000      +0.062
shift  fast    floating  +5.022     0.000      +0.065
shift  fast    grounded  +4.973     0.000      +0.058
=====  ======  ========  =========  =========  ========

The following table compares OpenROAD's figures (F2) and the sign-off
command's (S4 without fill, F3 with grounded fill), as setup and then hold
in ns. TNS is zero in every case.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  F2 none          F2 grounded      S4               F3 grounded
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.501 / +0.145  +0.406 / +0.186  +0.367 / +0.169  +0.247 / +0.194
shift  slow    +3.803 / +0.145  +3.637 / +0.186  +3.708 / +0.169  +3.520 / +0.194
func   fast    +2.489 / +0.059  +2.457 / +0.070  +2.524 / +0.035  +2.494 / +0.055
shift  fast    +5.744 / +0.059  +5.666 / +0.070  +5.789 / +0.035  +5.718 / +0.055
=====  ======  ===============  ===============  ===============  ===============

F3 passed all 42 items of the slack check::

    PASS  slack        42 of 42 items passed, 255 s
    figures: period_ns=7.272 setup_slack_ns=0.24722 hold_slack_ns=0.054651

Its worst setup path is that of S4, u_core/u_fft/u_control/c4_split to
u_core/u_fft/u_output/bin_im[19], 0.120 ns later. The sign-off command scales
capacitance by 1.12 at the slow corner and 0.88 at the fast one, which F2
does not, so F2's changes are somewhat smaller (0.095 ns on the same path).

3 Capacitance
=============

The fill adds the following wire capacitance, summed over the design's nets
(pad nets included) and over the clock tree nets (clknet_*) in F1.

========  ===========  ========  ==========  ========
Fill      Nets, pF     Change    Trees, pF   Change
========  ===========  ========  ==========  ========
none      510.46                 34.44
floating  539.00       +5.6%     37.49       +8.9%
grounded  570.56       +11.8%    41.11       +19.4%
========  ===========  ========  ==========  ========

OpenROAD's extraction gives +11.9% on the nets and +17.2% on the trees with
grounded fill, close to the layout tool's. Long nets in open areas gain most.
The nets of the worst setup path of F1 and the largest increases are given
in the following table, in fF.

============================  ======  ========  ========  ========
Net                           None    Floating  Grounded  Change
============================  ======  ========  ========  ========
net9984 (max_cap9984/X)       118.58  127.29    139.99    +18.1%
scan_lockup_14_q              46.36   50.06     59.68     +28.7%
clknet_leaf_0_u_core__1329_   32.89   38.57     45.60     +38.6%
clknet_leaf_3__020_           135.05  153.79    177.57    +31.5%
clknet_0__020_                25.42   27.85     35.27     +38.8%
reset_tree12052               317.60  360.56    412.93    +30.0%
net981                        361.23  394.54    445.02    +23.2%
net408                        117.25  130.96    162.61    +38.7%
============================  ======  ========  ========  ========

The report (fill_timing.rpt) lists every net of the worst setup and hold path
of each scene and the ten largest increases.

4 Lost margin and repair
========================

The margin is lost in the flow's own timing at the slow corner in function
mode, by 0.026 ns with floating fill and by 0.146 ns with grounded fill, on
one endpoint. Its path starts at the lockup latch scan_lockup_14, which opens
on the falling edge of core_clk, and ends half a period later on the scan
input (SCD) of u_core/u_fft/u_bank_0/words[7][26]. The layout tool's
extraction puts 1.62 pF on each pad pin, where OpenROAD's puts none, so in
the flow's timing the falling edge of core_clk leaves the pad 4.15 ns after
the clock's edge, against 2.02 ns for the rising edge. This path therefore
binds in the flow's timing alone. At sign-off the margin is kept with grounded fill (F3, +0.247 and
+0.055 ns), and hold gains 0.020 ns.

Two repairs were tried on scratch copies of flow/eco.tcl in a build folder,
each followed by the final stage and ``make fill-timing``.

- Run F4 read the fill squares of E1 as fill objects before the ECO's first
  extraction and removed them before the database was saved. Repair then saw
  the miss (-0.044 ns), but the router kept clear of the fill objects, and
  three of its five rounds were undone because their cells did not route or
  brought routing violations. Timed with the fill of E1, which its router had
  kept clear of, the result met with floating fill (+0.027 ns) and missed by
  0.004 ns with grounded fill. Hold was repaired with the fill in place,
  which eases hold here, so at the fast corner it fell to +0.034 ns without
  fill, which is what the sign-off command sees.
- Run F5 kept the ECO as it is, with a setup margin of 0.07 ns in place of 0,
  which is the floating fill's cost on the binding path (0.062 ns) rounded
  up. The ECO added the same 8 hold buffers as in E1 and sized 2 more cells
  up for setup. With its own new fill, from the merge, seal ring and metal
  fill steps of the GDS stage run in a build folder, it meets with either
  model.

The following table gives the worst slack over both modes of F5, as setup
and then hold in ns.

========  ===============  ===============
Fill      Slow             Fast
========  ===============  ===============
none      +0.091 / +0.141  +2.045 / +0.062
floating  +0.046 / +0.149  +2.031 / +0.065
grounded  +0.011 / +0.162  +2.009 / +0.058
========  ===============  ===============

The proposed repair is therefore the margin of F5. In flow/eco.tcl the call
``repair_extracted_timing $rules 0.0 0.05 {-skip_pin_swap}`` becomes
``repair_extracted_timing $rules 0.07 0.05 {-skip_pin_swap}``, with a comment
that the setup margin covers the metal fill, which the ECO's extraction
cannot see because fill is made from the final DEF. The fill itself is best
kept out of the ECO, for the routing and hold reasons of F4. After each GDS,
``make fill-timing FILL_TIMING_STRICT=1`` then fails if a slack falls below
zero with either fill model.

5 Checks of the target
======================

The target was seen to fail on the following bad inputs, each with exit
status 2:

- the sealed GDS, which has no fill::

      fill-timing: no fill shape in build/flow/final/dufur_chip_sealed.gds

- the fill of E1 against the layout of F4::

      fill-timing: build/flow/final/dufur_chip_metal.gds was not made from .../eco_trial/final/dufur_chip.def

- a GDS with one fill square in the free space beside the core::

      fill_timing: the extraction did not see the fill (objects grounded): the wire capacitance rose by under 0.1%

- OpenROAD with fill objects, which its extractor leaves out (wire
  capacitance +0.00%), with the same message for ``objects``.

With ``FILL_TIMING_STRICT=1`` the target fails on F1 with
``fill-timing: slack below zero with fill``, and passes on F5.

With the stamp check bypassed, the fill of E1 on the layout of F5 touched
four rerouted nets, and the grounded extraction stopped on them. That is the
case which the stamp check keeps out.

6 Not checked
=============

The following was left out.

- Floating fill also couples neighbouring nets to each other. Grounded fill
  bounds each net's capacitance but turns that coupling into capacitance to
  ground, and crosstalk was not judged.
- Activ and GatPoly fill was not read. It lies under Metal1, outside the
  cells.
- F1 and F2 time the slow and fast corners alone, without the sign-off
  command's capacitance scaling and via resistances. F3 covers all three
  corners with them, but only for the layout of E1.
- The layout of F5 was not judged by the sign-off command, and its GDS was
  not run through the kit's decks. Slew and capacitance limits with fill
  were not checked.
- F5 was run once. A margin of 0.07 ns covers the path of E1, and a new
  layout may bind elsewhere, which ``make fill-timing`` will show.

7 Final layout, run F6
======================

Run F6 is ``make fill-timing FILL_TIMING_STRICT=1`` with the layout tool on
the final layout of run E2 in build/flow/final, whose DEF has the checksum
b8f55a4a. Its ECO already repairs setup to the margin of 0.07 ns that F5
proposed. The fill of its GDS stage holds 1,039,477 squares, and the stamp
check found them made from that DEF. The following table gives the slack of
F6 in ns, worst over the endpoints of each mode and corner. Setup and hold
TNS are zero in every row.

=====  ======  ========  =========  ========
Mode   Corner  Fill      Setup WNS  Hold WNS
=====  ======  ========  =========  ========
func   slow    none      +0.172     +0.109
func   slow    floating  +0.111     +0.139
func   slow    grounded  +0.014     +0.165
shift  slow    none      +0.549     +0.109
shift  slow    floating  +0.470     +0.122
shift  slow    grounded  +0.385     +0.097
func   fast    none      +2.111     +0.057
func   fast    floating  +2.087     +0.062
func   fast    grounded  +2.047     +0.068
shift  fast    none      +4.518     +0.053
shift  fast    floating  +4.486     +0.043
shift  fast    grounded  +4.451     +0.034
=====  ======  ========  =========  ========

Without fill the session repeats the flow's own figures of E2 (+0.17 ns
setup, +0.05 ns hold). Floating fill costs 0.061 ns of setup in function
mode at the slow corner, within the ECO's margin, and grounded fill 0.158
ns. Every slack stays positive, so the strict target passes::

    margin objects  setup   0.111 hold   0.122 kept
    margin grounded setup   0.014 hold   0.097 kept

Hold falls with fill in shift mode at the fast corner, to +0.043 ns with
floating fill and +0.034 ns with grounded fill, and stays positive. The
capacitance that the fill adds is given in the following table.

========  ===========  ========  ==========  ========
Fill      Nets, pF     Change    Trees, pF   Change
========  ===========  ========  ==========  ========
none      517.80                 35.66
floating  546.97       +5.6%     38.88       +9.1%
grounded  579.03       +11.8%    42.60       +19.5%
========  ===========  ========  ==========  ========

The sign-off command's slack check was not run with the grounded fill of
E2, and OpenROAD's extraction was not run on it, so F2 and F3 have no
counterpart for this layout. Its sign-off slack without fill is +0.476 ns
setup and +0.046 ns hold (S5).

8 Commands
==========

The runs were made from the repository's root with two threads, and their
results lie under $B, which is build/fill. Until the
Makefile includes flow/fill_timing.mk, it is named on the command line.

F1, the layout tool on build/flow/final (about 80 s)::

    make -f Makefile -f flow/fill_timing.mk fill-timing PNR_THREADS=2 \
        FILL_TIMING_BUILD=$B/fill_timing FILL_TIMING_DEF=$B/flow_grounded/final/dufur_chip.def

F2, OpenROAD on the DEF (about 7 minutes)::

    make -f Makefile -f flow/fill_timing.mk fill-timing FILL_TIMING_BUILD=$B/fill_timing_openroad \
        FILL_TIMING_LAYOUT=def FILL_TIMING_MODELS=grounded \
        FILL_TIMING_RUN="openroad -threads 2 -no_init -no_splash -exit"

F3, with synth/dufur_chip.v and final/dufur_chip.gds of build/flow linked
into $B/flow_grounded::

    signoff run signoff/dufur.toml -j 2 --only slack -D flow=$B/flow_grounded --out $B/signoff-slack

F4 and F5 ran copies of flow/eco.tcl and then flow/finish.tcl with
``FLOW_BUILD`` set to their build folder, and ``make fill-timing`` with
``FILL_TIMING_SOURCE`` set to its final folder and ``FILL_TIMING_STAMP=``.

F6, with three threads and its results in build/docs/fill_timing (82 s)::

    make fill-timing FILL_TIMING_STRICT=1 PNR_THREADS=3 \
        FILL_TIMING_BUILD=build/docs/fill_timing
