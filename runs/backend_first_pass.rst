.. ============================================================================
.. backend_first_pass.rst
.. Scan stitching, clock trees, routing and GDS
.. ============================================================================

==========================================
Scan, clock trees, routing and GDS
==========================================

1 Runs
======

The stages after placement were run on the placed database of the current
netlist, each from the database that the stage before saved, on 8 threads.
The runs are listed in the following table. Slacks are in ns at the slow
corner (1.08 V, 125 C) for setup and at the worst corner for hold, area is
standard cells and macros in mm².

===  ==================================================  ==========  =====  ======  =====  ========  ===  =====
Run  Change                                              Stage       WNS    TNS     Hold   Overflow  DRC  Area
===  ==================================================  ==========  =====  ======  =====  ========  ===  =====
B1   Chains cut from one sequence of all clock trees     Stitch      -7.86  -69.88  -0.61  -         -    1.589
B2   Every chain starts on ADC flip-flops                Stitch      +0.51  0       -0.61  -         -    1.589
B3   Clock trees, repair at the slow corner only         Clock tree  +0.60  0       +0.01  -         -    1.636
B4   Repair in function and shift modes, slow and fast   Clock tree  +0.49  0       +0.10  -         -    1.630
B5   Global and detailed routing                         Route       +0.80  0       +0.10  0         0    1.639
B6   Fill cells, extracted parasitics                    Final       +0.07  0       +0.02  -         0    1.639
===  ==================================================  ==========  =====  ======  =====  ========  ===  =====

B1 and B2 are read with ideal clocks and wires estimated from the
placement, B3 and B4 with the built trees on the same estimates, B5 on
global routes and B6 on wires extracted from the detailed route. The hold
figure of B3 is that of the fast corner, read after the run. From the
placed database to the final database the stages took 6 s, 50 s, 99 s and
60 s of wall time, of which 20 s were detailed routing. The GDS took
5 minutes more, nearly all of it metal fill.

2 Scan chains
=============

2.1 Result
----------

The 8,642 scan flip-flops form 14 chains of 616 to 618 flip-flops, with 25
lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a chain passes from
one clock tree to another. Chain i shifts in from the input pad of
adc_data[i] and out through out_data[i]. The trees are the trunk, the six
root gates, the ADC gate and mux and the host mux of the clock and reset
unit. The chain report of B2 is given below::

    chain  length  latches   output gate             clock trees
    0      617     2         _065_                   u_gate_adc u_mux_adc u_gate_tlp
    2      618     3         _067_                   u_gate_adc u_mux_adc u_gate_tlp u_mux_host
    8      618     2         _073_                   u_gate_adc trunk u_mux_host
    13     617     1         _078_                   u_gate_adc u_gate_fft
    flip-flops 8642, chains 14, synchronizer pairs 50, lockup latches 25, scan_en buffers 1450

The chain list (one line for each flip-flop or latch in shift order) is
written to ``stitch/scan_chains.txt`` in the build folder for the shift
simulation. The floorplan check finds 14 chains from the adc_data pads that
hold all 8,642 scan flip-flops, and scan_en on every flip-flop and clock
gate.

2.2 Order
---------

Flip-flops are grouped by clock tree and ordered within a tree along
serpentine strips, and a synchronizer's first stage is always followed by
its own second stage, so that no chain ends on it. The sequence is cut into
14 pieces of equal flip-flop count, given to the chains by height and
turned so that each runs from west to east where that is shorter.

In B1 the chains took their scan input straight into whatever tree the
piece began in. The ADC data pads are timed on clk_adc in operation
(input delay 11 ns), so a scan input into a clk_core flip-flop became a
crossing held to the one-period bound and failed by 7.86 ns. In B2 every
chain starts with a share of the ADC tree's flip-flops and enters its own
piece through a lockup latch. A piece is never started in the host tree,
whose clock has no bound to clk_adc. Setup then met with 0.51 ns.

2.3 Scan outputs and enables
----------------------------

Synthesis had reduced out_data[i] = test_mode ? scan_out[i] : link_data[i],
with scan_out tied low, to an AND of link_data[i] with the inverted
test_mode (and2 for bits 1 to 13, nor2b for bit 0). Each of these gates is
replaced by an sg13g2_mux2_1 of the same name, with link_data[i] on A0, the
chain's end on A1 and test_mode on S, and the inverters left without load
are removed. Every clock gate's test enable was already on scan_en after the
scan stage. scan_en gets a buffer tree of 1,450 buffers in four levels,
eight loads a buffer, before the repair of slew and fanout.

3 Clock trees
=============

The six root gates of the core clock and their enable registers are placed
at the core centre before the tree is built, and the root gates are fixed
there. The tree builder then laid the trunk from the core_clk pad straight
up the channel between the tone state macros (inverters at y = 355 and
680 µm) to the root at the centre, without a hand-built trunk. The ADC and
host trees run from their pads through their test clock muxes. Sink
clusters hold 8 pins at most, the skew bound is 0.15 ns and clock gates are
not copied.

After the tree the constraints are read again with ``clock_tree_built`` set,
clocks propagated, in the function and the shift mode at the slow and the
fast corner. Setup is repaired at the slow corner and hold at both corners
and in both modes with a margin of 0.1 ns, which the SRAM inputs need. B3
repaired at the slow corner alone, and left 0.01 ns of hold at the fast
corner on the output FIFO's enables. B4 added 491 hold buffers, many of them
on scan paths into ADC-tree flip-flops.

The clock latencies of B4 at the slow corner, on estimated wires, are given
in the following table, in ns from the clock port.

========  ============  ============  =============
Clock     Rise, least   Rise, most    Fall, most
========  ============  ============  =============
clk_core  1.81          2.33          2.90
clk_adc   1.45          1.84          2.59
clk_host  1.88          2.23          2.92
========  ============  ============  =============

On the extracted wires of B6 the most is 4.06 ns at the rise and 5.84 ns at
the fall, but 1.88 ns of it lies ahead of the pad. The SDC's sg13g2_buf_4
driver at the core_clk port then drives 1.81 pF of the pad's and bond pad's
pin, with a slew of 2.83 ns. From the pad to the registers the tree takes
at most 2.18 ns, within the 3.5 ns limit. The registers' arrivals spread over
0.70 ns (0.52 ns on estimated wires). The skew that the timer reports
(2.2 ns) is taken between clock gate pins and registers and between the
latches' falling edges and registers.

4 Routing
=========

Signals and clocks are routed on Metal1 to Metal5 with 65%, 50%, 15% and
15% of Metal2 to Metal5 kept in reserve. Global routing overflowed on 110
gcell edges after its first rounds and on none after two more, at 12.9%
use. Setup read 0.81 ns on global routes before repair, so the stage went on
to detailed routing after repair of slew, setup and hold. Antenna repair
added 2 diodes on global routes, and the router added 2 more diodes and 82
jumpers. Detailed routing ended with no violation after three rounds,
with 3.10 m of wire and 477,566 vias. One ring of wire remains on a Metal1
net of the CORDIC (u_tlp/u_cordic/_04489_), which the wiring check counts
as a fault and the router does not.

5 Final database and GDS
========================

The final stage fills the rows with sg13g2_fill_1 to _8 (101,504 cells) and
no decap cells. The layout holds 64,888 standard cells besides the fill
cells. On extracted wires all scenes meet, as the following lines of the
final report show::

    scene func_slow  clk_core  u_fft/u_bank_1/words[1][32]/SCD   slack  0.12 (MET)
    scene func_fast  clk_core  u_hist1/u_macro/A_BIST_DIN[17]      hold  0.02 (MET)
    scene shift_fast clk_scan  u_hist1/u_macro/A_BIST_DIN[17]      hold  0.02 (MET)
    worst slack max 0.07

The GDS is the final DEF merged by the open layout tool with the kit's cell,
pad, bond pad and SRAM layouts, every macro from its drawn layout and the
LEF files given with their full paths. The kit's seal ring script adds the
seal ring at the die edge, and its fill script adds metal fill on Metal1 to
Metal5 and the top metals. The bond pads are placed by the floorplan and
come in with the DEF.

The sign-off command's slack, electrical and clocks checks passed on the
final DEF (42, 19 and 13 items), with a copy of the sign-off configuration
that names the final files of this run and adds the LEF views of the pads
and bond pads. Its figures are given in the following table.

=================================  ========
Figure                             Value
=================================  ========
Setup slack, slow corner           0.741 ns
Hold slack, fast corner            0.014 ns
Hold slack, slow corner            0.092 ns
Mean clock arrival, clk_core       2.03 ns
Clock skew                         0.668 ns
Port skew                          0.084 ns
Clock slew at registers            54 ps
=================================  ========

Its mean clock arrival of 2.03 ns confirms that the 1.88 ns ahead of the pad
in the flow's own extraction lie outside the tree.

6 Open items
============

The following items were not run or are left open:

- Activ and GatPoly fill was left out of B6, because the kit's step takes
  over half an hour on a die of this size. A tiled fill of the flow's own
  was added later (run G1).
- The SRAMs' abstracts have no antenna values. The antenna cells beside
  their inputs and beside the gates that they drive are not placed yet.
- KLayout's DRC and LVS, the antenna deck and the full sign-off run have
  not been run on this GDS. The sign-off configuration's platform views lack
  the pad and bond pad LEF files, which its layout export needs.
- Hold at the fast corner is 0.014 ns at sign-off, thin for the SRAM
  inputs, against 0.02 ns in the flow's extraction.
- The shift simulation on the chain list has not been run, and the
  equivalence check of the stitched netlist needs test_mode held at 0 as
  well as scan_en, since the scan outputs now reach out_data.
- The cell count (64,888 without fill cells) lies over the limits file's
  ceiling of 64,000, which was set at twice the planned 32,000 cells.
- The ring of wire on one CORDIC net is left.
