.. ============================================================================
.. signoff_third.rst
.. Own metal fill and the third and fourth whole sign-off
.. ============================================================================

==============================================
Own metal fill, sign-off runs S3 and S4
==============================================

1 Fill
======

Run S2 failed the kit's density rules on Metal2 (global 34.15% against 35%)
and on the 800 µm windows of Metal2 to Metal5 over the core, which the kit's
metal fill left below 25%. Its shapes are large and need wide gaps, and the
core's routing leaves few. flow/fill_metal.py now replaces that step. It
fills each metal inside the seal ring and outside macros, pads and bond pads
with squares of 3.84, 2.42 and 1.0 µm (5 µm on the top metals), each square
placed with half the fill spacing around it so that fill keeps its spacing by
construction. Tiles of about 60 µm are balanced toward 45% on every layer,
with no tile above 70%. The script computes the global and window densities
as the kit's deck does and exits 1 on a miss.

Its log on the layout of E1 reads::

    fill_metal: Metal1     217271 squares, tile target 59.2%, global 45.00% (35 to 60), windows 37.34 to 50.92% (25 to 75), 131 s
    fill_metal: Metal2     273077 squares, tile target 70.0%, global 37.09% (35 to 60), windows 32.67 to 40.53% (25 to 75), 229 s
    fill_metal: Metal3     175875 squares, tile target 34.0%, global 45.00% (35 to 60), windows 30.58 to 50.38% (25 to 75), 132 s
    fill_metal: Metal4     144146 squares, tile target 31.7%, global 45.00% (35 to 60), windows 31.78 to 50.20% (25 to 75), 61 s
    fill_metal: Metal5     151712 squares, tile target 33.7%, global 45.00% (35 to 60), windows 31.86 to 50.50% (25 to 75), 33 s
    fill_metal: TopMetal1   32643 squares, tile target 70.0%, global 43.66% (25 to 70), 3 s
    fill_metal: TopMetal2   32518 squares, tile target 70.0%, global 38.19% (25 to 70), 2 s

Before the flow took it up, the script was run on a copy of the sealed GDS
and checked with the kit's density run (0 markers in 676 s, its figures
equal to the script's), with the kit's main deck on the fill tables of the
whole chip (0 markers) and with the kit's fill spacing and width rules on
three crops. The unfilled GDS fails the kit's density run with 72 markers,
and a test layout with fill 0.40 µm from metal fails its fill spacing rules.
Three runs gave byte-identical files. The fill takes about 10 minutes, and
the GDS grows from 128 to 194 MB.

2 Runs S3 and S4
================

Run S3 is ``signoff run signoff/dufur.toml -D flow=build/runs/S3 -j 8
--record`` on a copy of the E1 flow folder with the new GDS, both modes at
the three corners, with the kit's extra DRC rules left out as in S2. Every
rule of the main and density decks passed. The DRC check still failed, on
the pending row alone::

    FAIL  drc          3 of 4 items passed, 1666 s
            fail pending/*: nothing fails under the pending row dufur:drc: remove the row

The row was removed. S3 also wrote the 16 main figures into
runs/signoff.csv, which the record check of later runs compares against.

Run S4 is the same command without ``--record`` on the same layout, after
the row was removed. It took 32 minutes and ended with ``SIGNOFF OPEN dufur (not signed off): 29 passed; open: mutants``. The DRC check passed its three items, the record check its 18, and the only open check is the whole mutant draw of signoff/pending.

The following table compares S2, S3 and S4.

===========  ===================  ===================  ===================
Check        S2                   S3                   S4
===========  ===================  ===================  ===================
slack        +0.367 / +0.035 ns   +0.367 / +0.035 ns   +0.367 / +0.035 ns
drc          density fails        clean, stale row     clean, 3 items
lvs          25 items             25 items             25 items
mutants      25 of 30             25 of 30             25 of 30
record       no runs/signoff.csv  figures written      18 items
Verdict      FAIL                 FAIL                 OPEN
===========  ===================  ===================  ===================

Slack is setup and then hold, worst over both modes and three corners. The
layout's database is the same in all three runs, so every timing, power and
IR figure repeats.

3 Run M1, make signoff
======================

Run M1 is ``make signoff`` from an emptied flow folder, with the committed
files of run S4. It rebuilt the layout to the GDS, ran the sign-off command
in full and then the own checks, in 55 minutes. Its sign-off verdict equals
S4's, ``SIGNOFF OPEN dufur (not signed off): 29 passed; open: mutants``,
with the same figures, so the flow repeats from a clean folder. The steps
are given in the following table.

=================  =======  ==============================================
Step               Result   Figure
=================  =======  ==============================================
layout             pass     825 s to the GDS
signoff            pass     SIGNOFF OPEN, 1,890 s
floorplan-targets  pass
gated-share        pass     93.2% of the flip-flops behind a clock gate
scan-shift         pass     14 of 14 chains
netlist-xcheck     pass     no control output unknown after reset
power-ratios       fail     two tones 74.9% (limit 70%), idle 14.3%
ir-map             pass     the picture came out unchanged
clock-insertion    pass     2.033 ns from the pad
idle-memories      pass     0 cycles of other macros than u_ofifo
views              pass     the hand-off views
=================  =======  ==============================================

The power-ratios step fails on the two-tone target, which stands in
signoff/pending as power_two_tones.

4 Run X1, DRC with the extra rules
==================================

The kit's extra DRC rules are left out of S3, S4 and M1, as a release of over
10,000 cells leaves them out. Run X1 judged them once, with ``--only drc`` on
the GDS of S3 and a copy of the configuration outside the repository that
sets ``extra_rules = true`` and a patience of 4. It ran 863 rules of the
kit's decks with the density rules, against 591 in S4, and found no
marker::

    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 8193.48 seconds

The check reported only the pending row dufur:drc, which X1 read before it
was removed. The run took 2 hours 21 minutes, most of it on one core.

5 Not run
=========

The fill lies only in the GDS, so the timing of the sign-off command, which
reads the database, does not see its coupling capacitance. The extra DRC
rules are not part of make signoff.
