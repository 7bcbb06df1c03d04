.. ============================================================================
.. floorplan_placement.rst
.. Die sized from the netlist and placement repair
.. ============================================================================

==========================================
Floorplan from the netlist and placement
==========================================

1 Runs
======

Every run below went through ``make place`` at the slow corner (1.08 V,
125 C) with ideal clocks, on 4 threads. Slacks are read after detailed
placement with wires estimated from the placement. P1 is the flow as it
stood, and P2 to P7 are runs of the floorplan that sizes the die from the
netlist. P7 is the reference run of the Dufur-PM floorplan and power grid
document.

===  ====================================  =======  ======  ===========  ====================  =======  =====
Run  Netlist                               Cells    Die     Start util.  Setup repair          WNS      TNS
===  ====================================  =======  ======  ===========  ====================  =======  =====
P1   LANES = 4                             70,048   2320    64.54%       none                  -0.51    -0.51
P2   LANES = 4                             70,048   2487    52.87%       none                  -0.56    -0.56
P3   LANES = 4                             70,048   2487    52.87%       full                  +0.81    0
P4   LANES = 4                             70,048   2487    52.87%       logic kept            +0.72    0
P5   LANES = 3                             67,645   2465    52.94%       logic kept            +0.58    0
P6   LANES = 3                             67,645   2465    52.94%       logic and pins kept   +0.66    0
P7   LANES = 3, 1,487 leaf clock gates     53,825   2419    52.97%       logic and pins kept   +0.70    0
===  ====================================  =======  ======  ===========  ====================  =======  =====

Die in µm, slacks in ns. A full repair may rebuild cones of logic and swap
pins. With logic and pins kept it only sizes and buffers, which is the flow's
setting, so that the placed netlist keeps the synthesized structure for the
equivalence check. The three settings land within the spread that small
changes of the netlist give (P3 to P6).

2 Die
=====

P1 used the fixed 2320 µm die that the east pads need. With the full RTL the
cells and macros filled 64.5% of its core at the start and 65.3% after
placement, against the specification's 53%. The floorplan now computes
the core from the netlist: the area of every cell master, flip-flops counted
as their scan twins, plus the macros, over 0.53, rounded up to whole sites
and rows. The die is that core plus 2 × 355 µm, or the 2320 µm of the pads,
whichever is larger. The log of P7 reads::

    floorplan: cells 885177 um2 + scan twins of 8642 flip-flops 125440 um2 + macros 535768 um2 = 1546385 um2
    floorplan: core 1546385 um2 / 0.53 = 2917707 um2, side 1708.13 um, on the grid 3559 sites x 0.48 = 1708.32 um by 452 rows x 3.78 = 1708.56 um
    floorplan: die for the core 2419 um (core margin 140 + 180 + 35 = 355 um), for the pads 21 x 80 + 2 x (180 + 140) = 2320 um, die 2419 um
    floorplan: core (355.20, 355.32) to (2064.00, 2063.88), 1708.80 x 1708.56 um, start utilization 1546385 / 2919587 = 52.97%

The floorplan check recomputes the die from the DEF of the scan netlist and
passes P7. Given the DEF files of P1 it failed on the die (2320 µm against
2487 µm) and on the start utilization (64.54%). Given a copy of P2's scan
DEF with 2,000 extra scan flip-flops it failed on both as well (die 2487 µm
against 2552 µm, 56.89%).

3 Placement repair
==================

P2 left one endpoint failing, in the canceller. Its path ended on a weak
a221oi_1 and nand4_1 pair that drove long wires, with slews of 1.24 ns and
1.30 ns, and wire made 3.4 ns of the path's 7.0 ns::

    1  0.060  1.236  1.117  5.440 ^ u_core/u_cnl/_12206_/Y (sg13g2_a221oi_1)
    1  0.063  1.296  1.518  6.958 v u_core/u_cnl/_12212_/Y (sg13g2_nand4_1)
                                 -0.560   slack (VIOLATED)

The placement stage now runs repair_design and repair_timing -setup with a
margin of 0.05 ns after global placement, then legalizes. In P7
repair_design added 0.6% of cell area and repair_timing took 0.2% back, in
11 s together. The ten worst distinct paths of P7 all meet, and they are
listed in the following table. Depth counts the cells on the path other than
buffers.

==========================================  ==========================================  =====  =====
Start                                       End                                         Depth  Slack
==========================================  ==========================================  =====  =====
u_tlp/u_cordic/y                            u_tlp/u_cordic/y                            33     0.70
u_fft/u_control/c4_rotate                   u_fft/u_output/bin_im                       38     0.71
u_cnl/stage_select                          u_cnl/error_base_re                         27     0.72
u_chn/g_lane.u_lane/partial_sum             u_chn/g_lane.u_lane/partial_sum             33     0.73
u_tlp/u_cordic/z                            u_tlp/u_cordic/y                            34     0.73
u_cnl/operand_weight_re                     u_cnl/product_rr                            35     0.73
u_fft/u_control/tail_step                   u_fft/u_butterfly/b_im                      26     0.74
u_cnl/product_rr                            u_cnl/cancel_re                             37     0.75
u_tlp/u_cordic/y                            u_tlp/u_cordic/x                            33     0.75
u_fft/u_control/frame_has_b                 u_fft/u_combine/accumulator_a_re            34     0.75
==========================================  ==========================================  =====  =====

Several of these paths are deeper than the 25 to 30 levels that the RTL
rules allow for, so they are the first to watch once the clock tree, its
skew and the derate take their share.

4 Run times
===========

P7 from a clean build folder took 52 s: synthesis about 20 s, floorplan,
scan and power grid about 5 s together, and placement 27 s (global placement
14 s, repair_design 3 s, repair_timing 8 s, legalization under 1 s). The
floorplan check takes 9 s and the pictures 6 s.

5 Not checked
=============

Hold was not repaired, since the clocks are ideal. P7 shows 188 hold misses,
all at SRAM pins (worst -0.67 ns at u_coef's A_DIN), which belong to the
stages after the clock tree. The output pads break their Liberty slew and
capacitance limits with the 10 pF board load, as before. The scan chains are
not stitched yet. Neither the equivalence check of the placed netlist nor the
sign-off command's early run was run on P7.
