.. ============================================================================
.. floorplan.rst
.. Floorplan and power grid of the Dufur-PM chip
.. ============================================================================

==================================
Dufur-PM floorplan and power grid
==================================

1 Design
========

Dufur-PM is a square die with a ring of 63 pads around a core whose size
follows the netlist. The six SRAM macros stand along the core edges where
their data enters and leaves: the history pair and the coefficient table in
the north half for the channelizer, the tone state pair on the south edge for
the canceller and tone loop, and the output FIFO on the east edge beside the
output pads. Data flows from the ADC pads on the west to the output pads on
the east. The core power grid is fed by the five VDD and five VSS pads alone,
through a core ring on the two top metals.

The figures in this document are those of run P7 of the Dufur-PM floorplan
and placement run record, on a netlist of 53,825 cells with 8,642
flip-flops. The floorplan stage computes them anew from the netlist at every
run and prints each step of the arithmetic in its log.

2 Die and core
==============

2.1 Die
-------

The die is the larger of the size that the core needs and the size that the
pads need. The core is sized at 53% start utilization. Each pad cell is 80 µm
wide and 180 µm deep, its bond pad adds 70 µm outside the cell and the seal
ring another 70 µm, and the core ring takes a band of 35 µm inside the pads.
The derivation and the figures of run P7 are given in the following table.

==============================  =========================================================  ==============
Quantity                        Derivation                                                 Value
==============================  =========================================================  ==============
Standard cells                  Cell masters of the netlist, flip-flops as their scan      1,010,617 µm²
                                twins (885,177 + 125,440 for 8,642 flip-flops)
Macros                          Six SRAM masters                                           535,768 µm²
Core area at 53%                (1,010,617 + 535,768) / 0.53                               2,917,707 µm²
Core side                       √2,917,707 = 1708.13, rounded up to 3,559 sites of         1708.32 × 1708.56 µm
                                0.48 µm and 452 rows of 3.78 µm
Core margin                     70 (bond pad) + 70 (seal ring) + 180 (pad cell) + 35       355 µm
Die set by the core             Core side + 2 × 355 from the snapped core corner,          2419 µm
                                rounded up to whole microns
Die set by the pads             21 east pads × 80 + 2 × (180 + 140)                        2320 µm
Die                             max(2419, 2320)                                            2419 µm
==============================  =========================================================  ==============

The core therefore sets the die, and the pads spread out along the sides.
The core fills the ring's inner area, snapped to the placement grid of
0.48 µm by 3.78 µm. It measures 1708.80 µm by 1708.56 µm, from
(355.20, 355.32) to (2064.00, 2063.88), with 452 rows of 3560 sites.

2.2 Start utilization
---------------------

Start utilization is the area of the standard cells and macros over the core
area, taken with scan flip-flops and before placement, clock tree and repair
add cells. It must be 53% or less. The floorplan computes it before the scan
swap, from the area of each flip-flop's scan twin, so that the core is sized
for the swap that follows. The figures of run P7 are given in the following
table.

=======================================  ==============  ==============  ===========
Netlist                                  Cells           Core            Utilization
=======================================  ==============  ==============  ===========
At the floorplan, scan twins counted     1,010,617 µm²   2,919,587 µm²   52.97%
After the scan swap                      1,009,020 µm²   2,919,587 µm²   52.91%
After placement and repair               1,036,409 µm²   2,919,587 µm²   53.85%
=======================================  ==============  ==============  ===========

The macros' 535,768 µm² are counted in every row. The scan stage removes 220
tie cells and buffers that drive nothing once the test enables of the
inferred clock gates are joined to scan_en, which is why its figure lies
slightly below the floorplan's.

2.3 Outline at RTL freeze
-------------------------

The outline is fixed with the RTL freeze. The frozen netlist of run E1 (the
Dufur-PM sign-off run record) was sized by the same arithmetic, with the
figures in the following table, and gives the die and core of run P7.

=======================================  ======================================
Quantity                                 Run E1
=======================================  ======================================
Standard cells, scan twins counted       885,600 + 125,455 = 1,011,055 µm²
Macros                                   535,768 µm²
Core area at 53%                         2,918,532 µm², side 1708.37 µm
Core on the placement grid               1708.80 × 1708.56 µm, 3560 sites by
                                         452 rows
Start utilization at the floorplan       52.98%
After the scan swap                      52.93%
After placement and repair               54.11%
Die                                      2419 × 2419 µm (5.852 mm²)
Core                                     (355.20, 355.32) to (2064.00, 2063.88)
=======================================  ======================================

From the freeze on, the floorplan stage takes this die and core as given and
no longer sizes them from the netlist. It still reports the die that the
netlist would need and the start utilization of the netlist on the frozen
core, and stops only if the pads no longer fit the frozen die. The floorplan
check holds the placed design to the frozen die and core, and reports the
start utilization of a changed netlist against the 53% of the freeze.
The 150 MHz grade takes the same die and core. Its netlist, synthesized for
6.667 ns, fills the frozen core to 53.39% at the start (run K3), 0.70 points
above release 1.0's 52.69%; the outline is not resized for a grade.

3 Pad ring
==========

The pad row starts 140 µm inside the die edge. The corners hold sg13g2_Corner
cells and every gap between pads is closed by I/O fillers, so the pad supply
rails run unbroken round the die. The sides carry the interfaces in the
following table. The full order, with each pad's cell, is given in the
Dufur-PM pinout, and the floorplan stage writes each pad's centre for the die
of its run.

=====  =====  ======================================================================
Side   Pads   Order
=====  =====  ======================================================================
West   19     ADC data bits 0 to 13 from south to north, adc_clk in the middle, one
              pad of each supply kind among them
North  14     Core supply pads over the west part, the host pads together at the
              east end between an IOVDD and an IOVSS pad
East   21     Output bits 0 to 15 from south to north with out_valid in the middle,
              an IOVDD and an IOVSS pad among them
South  9      test_mode, core_clk, rst_n and scan_en in the middle, core_clk at the
              die centre, supply pads at both ends
=====  =====  ======================================================================

The pads are spread evenly, on whole microns, over the length of the west,
east and south rows (from 320 µm to the die size less 320 µm). On the north
side the host group is packed at 84 µm pitch into the east end, and the
supply pads share the rest. The east pads abut only when the pads set the
die. In run P7 the east pitch is 84.7 µm and core_clk is centred at 1210 µm.

4 Macros
========

4.1 Placement
-------------

Macros are placed R0 or MX only, because their supply pins run upright on
Metal4 and the Metal5 straps of the grid must cross them. All their pins lie
on one long edge, which faces the logic that reads them. Every place is taken
from the core edges and centre, so the plan holds for any core size. Each
macro's lower left corner is snapped down to the routing grid (0.48 µm in x,
0.42 µm in y). The macros of run P7 are listed in the following table, with
positions in µm.

========  ================================  ================  ==================  ======  =========
Instance  Macro                             Size              Lower left          Orient  Pins face
========  ================================  ================  ==================  ======  =========
u_hist0   RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97   (415.20, 1926.54)   R0      South
u_hist1   RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97   (1157.76, 1926.54)  R0      South
u_coef    RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 × 118.78   (415.20, 1557.78)   MX      North
u_tone0   RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97   (456.48, 355.32)    MX      North
u_tone1   RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97   (1259.52, 355.32)   MX      North
u_ofifo   RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 × 136.97   (1644.00, 1140.72)  R0      South
========  ================================  ================  ==================  ======  =========

The history pair starts 60 µm east of the core's north-west corner with
40 µm between the two macros, which leaves 203 µm between u_hist1 and the
north-east corner for the host nets. The coefficient table sits under the
west end of the pair, with a band of 250 µm between the two rows of pins for
the channelizer lanes. The tone state pair is centred on the south edge with
the 100 µm channel of the core clock trunk between its macros. The output
FIFO stands at mid-height on the east edge. The macros cover 535,768 µm².

4.2 Keep-outs
-------------

Every macro keeps a halo of 40 µm. The placement rows are cut back by the
halo, so no cell can be legalized inside it. A gap of less than 120 µm between
two halos, or between a halo and the core edge, is a routing channel and
carries a soft placement blockage, so that placement leaves it to the wires
that pass and to buffers. The channels of run P7 are listed in the following
table. The gap between u_hist1's halo and the core edge (163 µm) is wider
than a channel and takes cells.

=================================  ===========================  =======
Channel                            Between                      Width
=================================  ===========================  =======
West of the history pair           u_hist0 halo and core edge   20 µm
West of the coefficient table      u_coef halo and core edge    20 µm
Clock trunk                        u_tone0 and u_tone1 halos    20 µm
West of the tone state pair        u_tone0 halo and core edge   61 µm
East of the tone state pair        u_tone1 halo and core edge   62 µm
=================================  ===========================  =======

5 Power grid
============

5.1 Structure
-------------

The core grid is a mesh on the two top metals over Metal1 rails, with Metal5
straps over each macro. Its only feed is the core ring, and the ring's only
feed is the supply rail of the pad ring, which the five VDD and five VSS pads
drive. The grid's parts are listed in the following table.

=====================  ===========  ==========  ==========  ==========================================
Part                   Layer        Width       Pitch       Notes
=====================  ===========  ==========  ==========  ==========================================
Core ring              TopMetal1/2  10 µm       5 µm gap    5 µm from the core, wired to the pad rail
Straps, upright        TopMetal1    2.2 µm      75.6 µm     Every 20 rows, offset 13.6 µm
Straps, level          TopMetal2    2.2 µm      75.6 µm     Offset 13.6 µm
Rails                  Metal1       0.44 µm     3.78 µm     Along every row, up to TopMetal1 by vias
Macro straps           Metal5       2.0 µm      20 µm       Across the macro's Metal4 supply pins
=====================  ===========  ==========  ==========  ==========================================

The ring's two lines on each side run the length of the core, 10 µm wide.
On TopMetal2 the kit's recommended rule TM2.bR asks for 5 µm beside a line
wider than 5 µm over a parallel run of more than 50 µm, so the lines stand
5 µm apart on both top metals. The ring then takes 30 µm of the 35 µm band
and ends 5 µm from the pad cells. The sign-off's DRC leaves the recommended
rules out, and ``make tm2-space`` measures this rule on the final GDS (Own
checks, section 13).

The SRAMs' VDD!, VDDARRAY! and VSS! pins join VDD and VSS, and their Metal5
straps connect down to the Metal4 pins and up to the TopMetal1 straps that
pass over the macro.

5.2 Static drop
---------------

The static drop limit is the specification's, 1.6% of 1.2 V (19 mV) at the
full-load workload. The mesh carries level current in TopMetal2 and upright
current in TopMetal1, with sheet resistances of 0.0145 Ω and 0.021 Ω per
square spread over a pitch of 75.6 µm by a width of 2.2 µm. That gives
0.50 Ω and 0.72 Ω per square of core. For a square core fed round its edge
and loaded evenly, the drop at the centre is about 0.074 × √(0.50 × 0.72) Ω
× I, or 4.4 mV for every 100 mA of core current. The straps therefore keep
the mesh well inside the limit up to about 400 mA, and the ring, the pad rail
and the vias take the rest of the budget. The sign-off command measures the
drop on the extracted grid with the pads as the only sources.

6 Routing and placement settings
================================

Signals and clocks route on Metal1 to Metal5, and the two top metals carry
the grid alone. The signal ports take the Metal5 shape of their bond pads.
Tracks on Metal1 to Metal5 are laid at 0.48 µm in x and 0.42 µm in y, on the
cells' own grid. Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of
Metal4 and Metal5 in reserve, because cell pins crowd Metal2. Every net has a
fanout limit of 8, clocks included.

Placement is timing driven, at a target density of 0.60, and legalized into
the rows. After global placement the nets are repaired for slew, capacitance
and fanout, and setup is repaired at the slow corner with ideal clocks and a
margin of 0.05 ns, by sizing and buffering alone. Logic and pin order stay as
synthesis wrote them, so that the placed netlist keeps the synthesized
netlist's structure for the equivalence check. scan_en and the clock nets are
left unbuffered for the stages that follow: the scan enable tree is built
once the chains are stitched, and the clock trees by clock tree synthesis.

7 Fill
======

The GDS carries fill on every metal from Metal1 to TopMetal2 and on Activ
and GatPoly, inside the seal ring and outside the macros, pads and bond
pads. The metal fill is made of squares of 3.84, 2.42 and 1.0 µm at 0.42 µm
spacing on Metal1 to Metal5, and of 5 µm at 3 µm spacing on the two top
metals. The die is balanced in tiles of about 60 µm toward 45% on each
layer, with no tile above 70%, so that every 800 µm window lies between 25%
and 75% and each layer between its global limits. Metal2 has the least room,
because the cell pins and the routing leave few gaps for a 1 µm square. The
results of run S3 are given in the following table.

=========  ===========  ===================  =================
Layer      Global       800 µm windows       Limits (global)
=========  ===========  ===================  =================
Metal1     45.00%       37.3 to 50.9%        35 to 60%
Metal2     37.09%       32.7 to 40.5%        35 to 60%
Metal3     45.00%       30.6 to 50.4%        35 to 60%
Metal4     45.00%       31.8 to 50.2%        35 to 60%
Metal5     45.00%       31.9 to 50.5%        35 to 60%
TopMetal1  43.66%       -                    25 to 70%
TopMetal2  38.19%       -                    25 to 70%
=========  ===========  ===================  =================

The fill is not part of the layout database, so the timing of the sign-off
command does not see its coupling capacitance.

8 Scan
======

After the floorplan every flip-flop is replaced by the scan flip-flop of the
same function and drive (sg13g2_dfrbp to sg13g2_sdfrbp, sg13g2_dfrbpq to
sg13g2_sdfrbpq), under its own name. SCE goes to scan_en. Clock gates that
synthesis infers have their test enable tied low, so they get scan_en too and
open in shift like the units' root gates. The scan inputs stay open until the
chains are stitched by location after placement, with up to 14 chains from
adc_data to out_data.

9 Checks
========

The flow stops at any of the faults in the following table, so that no
database with the fault is written.

==========================  ============================================================
Fault                       Check
==========================  ============================================================
Unconstrained logic         The timer's setup check lists no unconstrained endpoint, no
                            unclocked register, no port without a delay and no loop. An
                            asynchronous input bounded by a maximum delay and an open
                            scan input are excused.
Constraint without match    A port, pin, cell, net or clock query that finds nothing
Illegal macro               A macro not fixed, turned other than R0 or MX, outside the
                            core, off the manufacturing grid, or overlapping another
Unconnected supply          A supply pin of any cell off its net, or a supply net whose
                            shapes are not all joined
==========================  ============================================================

After placement the floorplan check holds the placed design and the flow's
settings to the targets above. It recomputes the die from the cell and macro
masters of the scan netlist, the pad count of the pinout and the site of the
kit, and requires the die within 2 µm of that figure and the start
utilization at 53% or less. It also checks the core against the ring's inner
area, the macro places, orientations and halos, that no row or cell lies in a
halo, the pad sides and order of the pinout, scan flip-flops and scan
enables, the chains once they are stitched, and the routing layers of the
flow, ports and wires.
