.. ============================================================================
.. decap.rst
.. Decap cells in the final stage, run D1
.. ============================================================================

======================================
Decap cells in the final stage, run D1
======================================

The final stage fills the free sites of the rows with fill cells alone. Its
script stated that the kit's decap cells break rule M1.b of the DRC deck,
but no run had shown it. Run D1 places decap cells in the layout of E2 and
judges its GDS with the DRC check of the sign-off command.

1 Run
=====

Run D1 repeats the final stage of release 1.0 on a copy of E2's ECO database
(build/flow/eco, checksum e0a7f322) in build/decap/flow. A copy of the
stage's script in build/decap gives the filler list as sg13g2_decap_8,
sg13g2_decap_4 and then sg13g2_fill_8 to sg13g2_fill_1, and is otherwise
unchanged. The make target gds then built the GDS in the same folder, and
the DRC check judged it. The GDS stage's stamp equals E2's except for the
checksum of the DEF (6d5da49a against b8f55a4a).

The counts show that the layout tool fills each gap with its widest cell
first, whatever the order of the list. sg13g2_fill_8 spans 8 sites and sg13g2_decap_8 only 7,
so decap_8 cells go where 7 sites remain after the fill_8 cells, and
sg13g2_decap_4 shares the 4-site places with sg13g2_fill_4. The cells of
both layouts are given in the following table.

==============  =======  =======
Cell            E2       D1
==============  =======  =======
sg13g2_decap_8  0        1,701
sg13g2_decap_4  0        6,848
sg13g2_fill_8   55,654   55,654
sg13g2_fill_4   13,650   5,101
sg13g2_fill_2   15,321   13,620
sg13g2_fill_1   16,780   15,079
All             101,405  98,003
==============  =======  =======

The decap cells cover 0.071 mm2, 7% of the 0.99 mm2 that fill cells cover
in E2. Of their 17,098 sides along the rows, 7,940 abut a logic cell, 8,928
a fill cell and 230 a row end or an empty site. No decap cell abuts
another. The placement check found nothing, the router's check 0
violations and 0 wiring faults, and the timing equals E2's (+0.17 ns setup,
+0.05 ns hold, TNS 0), since neither kind of cell is timed.

2 DRC
=====

The DRC check ran the main and density rules and passed::

    PASS  drc          3 of 3 items passed, 1236 s
    gds/wires      0 shapes of the database are missing from the GDS
    gds/cells      0 cells differ between the GDS and the database
    deck           ran 591 KLayout rules, density; markers in build/decap/signoff-drc/drc

M1.b (Metal1 space or notch, 0.18 um) ran in the back-end part of the deck
and found no marker, and no other rule did either. The markers of each part
of the deck are given in the following table.

==========  =======  =======
Part        Markers  Counted
==========  =======  =======
Front end   0        0
Back end    857      0
Density     0        0
Wells       0        0
==========  =======  =======

The 857 markers are those of every run on E2, where a bond pad meets its
I/O cell inside the kit's black boxes (Pad.fR_M2 512, Pad.fR_TM2 93, and 63
each on Metal3 to TopMetal1). None lies at a decap cell.

3 Decision
==========

The deck passes with decap cells, so the kit's decap cells do not break
M1.b. The flow keeps fill cells alone, because releases 1.0 and 1.1 must
rebuild unchanged, and the comment in the final stage's script now names
run D1 in place of the old statement.

The cost of the decap cells is their leakage, which the kit's typical
Liberty (1.20 V, 25 C) gives as follows. Fill cells leak nothing.

==============  =====  ============  ========
Cell            Count  Leakage each  Total
==============  =====  ============  ========
sg13g2_decap_8  1,701  791.2 pW      1.35 uW
sg13g2_decap_4  6,848  395.6 pW      2.71 uW
All             8,549                4.05 uW
==============  =====  ============  ========

The 4.05 uW are 0.26% of release 1.0's idle power of 1.53 mW (E2), and
raise the idle share of full load from 6.16% to 6.18%, against a limit of
15%. Neither the deck nor the idle budget stands against decap cells in a
new layout. Their gain in supply noise was not measured, so none is claimed
here.

4 Not checked
=============

The following was left out.

- Only the DRC check ran on D1. The kit's extra rules, LVS, antenna, the
  slack check and the fill timing were not run.
- Decap cells took only the gaps that the widest fill cells leave, and none
  abuts another. A layout filled with decap cells alone was not built.
- Supply noise and the IR map with decap cells were not judged.

5 Commands
==========

The runs were made from the repository's root, with the results in
build/decap. The final stage ran with the layout tool's command of the make
files (``PNR_RUN``, 4 threads) in 17 s, with the environment of the final
stage's make rule::

    FLOW_BUILD=build/decap/flow FLOW_INPUT=build/decap/flow/eco/dufur_chip.odb \
        $PNR_RUN build/decap/finish_decap.tcl

The GDS took 10 min 33 s, and the DRC check 1236 s on 4 threads, with
build/flow/synth linked into build/decap/flow for the configuration::

    make gds FLOW_BUILD=build/decap/flow -o build/decap/flow/final/dufur_chip.odb
    signoff run signoff/dufur.toml --only drc -D flow=build/decap/flow -j 4 --out build/decap/signoff-drc
