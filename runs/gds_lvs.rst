.. ============================================================================
.. gds_lvs.rst
.. GDS layer map, Activ and GatPoly fill, LVS
.. ============================================================================

==================================
GDS layers, front-end fill and LVS
==================================

1 GDS step
==========

The GDS of the chip is built in four steps from the final DEF. The open
layout tool merges the DEF with the kit's cell, pad, bond pad and SRAM
layouts (flow/gds_merge.py), the kit's seal ring script adds the seal ring,
the kit's fill script adds metal fill on Metal1 to TopMetal2, and
flow/fill_activ.py adds Activ and GatPoly fill. Run G1 is this step on the
final database of the current RTL (2419 um die, 167,251 instances), checked
with the LVS and DRC checks of the sign-off command alone.

2 Cause of the opens and the short
==================================

The sign-off run on the earlier build failed LVS with 64,420 opens, one short
and a fault at every macro and pad, as its report lines show::

    64420 opens: VDD is in 174 pieces ... VSS is in 8 pieces ... _023_ is in 3 pieces, the smallest with ANTENNA_1/A ...
    1 shorts: VSS [ANTENNA_1/VSS] with VDD [FILLER_102_0/VDD] with clknet_0_u_core_u_cap__0012_
    a Metal1-Metal2 cut over it has no Metal1 in the top cell at (x, y)

No via was lost and the power grid was in the GDS. Every wire, via and
special net of the DEF was there, but on the wrong layers. The merge script
set the layer map as ``map_files``, a name that the reader's configuration
does not have. Python accepted it as a new attribute without a message, and
the DEF was read with no map at all. The reader then numbers each layer by
its place in the technology LEF, so the routing was written to device and
metal layers of the kit, as the following table shows for the current
build.

=========  ========  ============  ===================
LEF layer  Kit GDS   Written to    Kit layer hit
=========  ========  ============  ===================
Metal1     8/0       7/0           nSD
Via1       19/0      8/0           Metal1
Metal2     10/0      9/0           Passiv
Via2       29/0      10/0          Metal2
Metal3     30/0      11/0          (none)
Metal4     50/0      13/0          BasPoly
Via4       66/0      14/0          pSD
Metal5     67/0      15/0          (none)
TopMetal2  134/0     19/0          Via1
=========  ========  ============  ===================

So every Via1 cut became a Metal1 square that joined whatever cell Metal1
lay under it (the short between VSS and VDD), the routing on Metal1 to
Metal5 was read as implant, passivation or unused layers (the opens), and
the TopMetal2 straps over the pads and macros were read as Via1 cuts with no
Metal1 (the macro faults).
The antenna cell and the fill cell named in the short do not overlap.

3 Fix
=====

flow/gds_merge.py sets ``map_file`` to the platform's map, and now stops
when a layer made from the DEF carries a number that the map does not give
it. The check was seen to fail on a copy of the script with the old
attribute name ("layers off the map: Metal4 on 13/0, Metal5 on 15/0, ...",
exit code 1), and it passes on the fixed script. In the new GDS the vias of
all 31 kinds match the DEF, 521,220 in all, and the top cell holds the
routing on 8/0, 10/0, 30/0, 50/0, 67/0, 126/0 and 134/0.

flow/fill_activ.py fills the area that no cell uses with tiles of 4.6 by
4.8 um, each holding an Activ filler block of 2.8 by 3.0 um and a GatPoly
filler L of 1.1 um width beside it, with no overlap. The keep-out is the
outline of every cell, macro, pad and bond pad, grown by 1.5 um, and the
seal ring's front-end layers, grown by the same. The tiles lie on one grid,
so that abutted tiles keep 1.8 um between Activ blocks and 0.9 um between
the GatPoly shapes. The kit's own Activ and GatPoly fill stays off
(``-rd no_activ``). The make target gds runs the new script after the
kit's fill script, and its content stamp now includes the map and the new
script.

4 Results
=========

The fill script placed 42,475 tiles in 1.07 mm2 of free area, in the ring
between pads and core, between the bond pads and the seal ring and in the
channels beside the SRAMs::

    fill_activ: 42475 tiles in 1070178 um2 free, adding Activ 6.10% and GatPoly 5.19% of the die, 75 s

LVS of the sign-off command passed all 25 items on the new GDS::

    PASS  lvs          25 of 25 items passed, 1626 s
    gds/wires      0 shapes of the database are missing from the GDS
    opens          0 opens
    shorts         0 shorts
    devices        0 devices or device layers are drawn outside the netlist's cells
    top/dufur_chip compared 167251 instances, 64986 nets and 46 ports

The figures before and after the fix are given in the following table.
Before is the sign-off run on the earlier build with the old script, after
is G1. Densities are over the die, from the density part of the DRC check.

=====================================  ==========  ==========
Figure                                 Before      G1
=====================================  ==========  ==========
LVS opens                              64,420      0
LVS shorts                             1           0
Macro and pad edge faults              every one   0
Activ density                          32.05 %     38.14 %
GatPoly density                        11.04 %     16.23 %
=====================================  ==========  ==========

The density part of the DRC check ended after 23.6 minutes. Activ and
GatPoly pass, and so do the Activ windows (AFil.g2, AFil.g3). It fails on
Metal2 and on the 800 um windows of Metal2 to Metal5 in the core::

    Activ      Density % = 38.14%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.23%  [Min = 15.00%]
    Metal2     Density % = 34.15%  [Min = 35.00%,  Max = 60.00%]
    markers: M2.j 1, M2Fil.h 9, M3Fil.h 9, M4Fil.h 8, M5Fil.h 9

These come from the kit's metal fill, not from the front-end fill. A core
window (800 to 1600 um) holds 12.4% drawn Metal3, and the kit's fill cells
do not bring it to 25% between the routes. One of the six extra rule
parts ended with no marker.

The GDS step took 7 min 59 s of wall time: merge 19 s, seal ring 14 s,
metal fill 6 min 4 s and Activ and GatPoly fill 82 s. The LVS check took
27 min 13 s on 4 threads.

5 Not run or open
=================

The following items were not run or are left open:

- The DRC check (4 threads, started after LVS passed) had not ended when
  this record was written. Only its density part and one extra rule part
  are reported above.
- Metal density fails as given in section 4. A metal fill of its own in
  smaller tiles, or fill cells that fit between the core's routes, is
  needed for Metal2 to Metal5.
- Only the lvs and drc checks of the sign-off command were run on G1. The
  kit's antenna deck and its stricter copy were not run on this GDS.
