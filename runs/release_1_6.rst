.. ============================================================================
.. release_1_6.rst
.. Release 1.6: space between the core ring's lines
.. ============================================================================

================================================
Release 1.6: space between the core ring's lines
================================================

Release 1.6 widens the gap between the core ring's two lines from 3 µm to
5 µm and lays out all four levels again with the RTL of release 1.5. The
runs are named Y1 to Y3 (the space beside wide TopMetal2 lines, measured on
release 1.5's and release 1.6's GDS), E6 (release 1.0's layout), K9 (the
grade's), Q11 and Q12 (the spare layouts), M13 (``make signoff`` from a
clean checkout), R22 to R25 (M13's runs of the sign-off command with the
release bars) and F31 to F34 (M13's sign-off slack with grounded fill).

1 Ring
======

The core ring is 10 µm wide on TopMetal1 and TopMetal2. Its VDD and VSS
lines stood 3 µm apart on both. TopMetal2 carries the ring's lower and upper
sides, which run 1738.8 µm side by side, and the kit's recommended rule
TM2.bR asks for 5.0 µm beside a TopMetal2 line wider than 5.0 µm over a
parallel run of more than 50.0 µm. Each side broke it once. The sign-off's
DRC leaves the kit's recommended rules out and passed.

The lines now stand 5 µm apart on both top metals (flow/pdn.tcl, commit
3b8bf70). The inner line keeps its place 5 µm from the core, and the outer
one moves 2 µm outwards and ends 5 µm from the pad cells, inside the 35 µm
band that the floorplan keeps for the ring. The core, the pads and the die
are unchanged. On the power grid stage's DEF the lower side's lines lie at
y = 325.32 to 335.32 µm and 340.32 to 350.32 µm, and the upper side's at
2068.88 to 2078.88 µm and 2083.88 to 2093.88 µm.

2 Check
=======

The kit's TopMetal2 table was run alone on release 1.5's GDS of E5, with
the recommended rules on (KLayout 0.30.8, deep mode, 99 s). Its log shows
TM2.bR executed, and it reported no marker (run Y1). It therefore cannot
stand in for the rule, and ``make tm2-space`` (scripts/tm2_wide_space.py,
commit bbb142c) measures it on the merged drawn shapes instead (Own checks,
section 13). Its results are given in the following table.

===================================  ============================================  ===
GDS                                  tm2-space                                     Run
===================================  ============================================  ===
Release 1.5, E5 (1937fe2)            FAIL, 2 markers, space 3.00 µm over           Y2
                                     1738.80 µm at (1209.60, 338.82) and
                                     (1209.60, 2080.38)
Release 1.6, E6 (bbb142c)            PASS, 0 markers                               Y3
===================================  ============================================  ===

Y2 ran on a rebuild of E5 from commit 1937fe2 with the thread counts of
``make signoff``, whose DEF is E5's (cd782cbe). Y3 ran on a build of E6 in
a folder of its own, whose DEF M13 repeated (section 4). The check is a
step of ``make signoff`` on every level.

3 Layouts
=========

M13 built E6 and K9 from the RTL and scripts of release 1.5 with the new
ring, and the spare layouts Q11 and Q12 from them with flow/spare.tcl. The
same E6 had been built before in a folder of its own (Y3), with the same DEF.
On release 1.0 the synthesized netlist and the placement are those of E5,
while the clock-tree stage places some cells differently, so the trees, the
repair and the routes differ from the clock-tree stage on. The grade's final
netlist is K8's, and its timing, power and clock figures repeat K8's. The
figures are given in the following table.

=================================  =========  =========  ========  ========
Figure                             E5         E6         K8        K9
=================================  =========  =========  ========  ========
Synthesized cells                  54,176     54,176     56,204    56,204
Flow setup after the ECO (ns)      +0.11      +0.11      +0.28     +0.28
Flow hold after the ECO (ns)       +0.06      +0.05      +0.07     +0.07
Sign-off setup (ns)                +0.559     +0.657     +0.269    +0.269
Sign-off hold (ns)                 +0.060     +0.055     +0.057    +0.057
Grounded fill, sign-off setup      +0.474     +0.536     +0.159    +0.159
Grounded fill, sign-off hold       +0.080     +0.071     +0.070    +0.070
Two tones, of full load            68.6%      68.8%      68.0%     68.0%
Wire length (m)                    3.182      3.184      3.243     3.243
DEF (MD5, first 8 digits)          cd782cbe   13d62de8   65564727  7eb24fa4
Netlist (MD5, first 8 digits)      93a33660   a67b8a7d   7d4f000a  7d4f000a
=================================  =========  =========  ========  ========

E5 and K8 are release 1.5's figures (runs R18, R19, F27, F28 of M12), and
E6 and K9 those of M13 (R22, R23, F31, F32). The sign-off's record check
passed on every level against runs/signoff.csv, whose rows are those of
release 1.5 (runs S15 to S18): release 1.0's setup slack rose by 0.098 ns,
within the check's 0.145 ns, and its hold slack fell by 0.005 ns. The
two-tone ratio of release 1.0 rose by 0.2 points to 68.8%, 1.2 points under
the limit.

Q11 and Q12 are E6 and K9 with the spare clusters of flow/spare.tcl, which
is unchanged. Their spare figures, from the spare-figures steps of M13, are
given in the following table.

======================================  ==================  ==================
Figure                                  Q11 (E6)            Q12 (K9)
======================================  ==================  ==================
ECO rounds                              7                   8
Router violations beside the spares     117 in round 1      155 in round 1
Spare cells, area                       1,368, 21,305 um2   1,368, 21,305 um2
Cells added other than spares, moved    0, 0                0, 0
Widest cluster (target 120 um)          c68, 82.56 um       c06, 87.36 um
Worst distance to a cluster             356.0 um            303.8 um
Mean distance to a cluster              96.4 um             95.5 um
Flow setup and hold after the ECO (ns)  +0.11, +0.05        +0.28, +0.07
DEF (MD5, first 8 digits)               93271165            b6d68e7a
======================================  ==================  ==================

Q12's figures are Q10's. On Q11 the worst distance, at the same buffer of
the timing repair as on Q9 (load_slew14804), grew from 344.6 µm, and no
target bounds it.

4 Make signoff (M13)
====================

M13 ran ``make signoff`` from a clean checkout of commit bbb142c, which
holds the new ring and the tm2-space step, with an empty build folder. It
shared the machine with a CI run and with the drawing of the layout
pictures. Its runs of the sign-off command with the release bars are R22 to
R25, and its ``make fill-slack`` steps F31 to F34. The results are given in
the following table.

=================================  ========  ========  =========  =========
Figure                             E6 (R22)  K9 (R23)  Q11 (R24)  Q12 (R25)
=================================  ========  ========  =========  =========
Verdict                            PASS      PASS      PASS       PASS
Setup, hold (ns)                   +0.657    +0.269    +0.657     +0.269
                                   +0.055    +0.057    +0.056     +0.057
Grounded fill, setup, hold (ns)    +0.536    +0.159    +0.536     +0.158
                                   +0.071    +0.070    +0.071     +0.070
Grounded fill run                  F31       F32       F33        F34
Two tones, idle (of full load)     68.8%     68.0%     68.8%      68.0%
                                   6.6%      6.8%      6.6%       6.8%
Clock insertion (ns)               2.304     2.072     2.307      2.072
Views, func setup (ns)             +0.582    +0.202    +0.582     +0.198
Reset clear, latest, slow (ns)     9.31      9.13      9.31       9.13
Reset clear slack, slow (ns)       +2.49     +2.67     +2.49      +2.67
TM2.bR markers (tm2-space)         0         0         0          0
=================================  ========  ========  =========  =========

Every step passed on every level: the sign-off command with the release
bars, whose record item passed against the rows of S15 to S18 and whose
DRC and LVS passed on the new GDS, and every own step, tm2-space included.
M13 passed 82 of 82 steps in 179 minutes::

    SIGNOFF PASS dufur: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dufur_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dufur_spare: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dufur_150_spare: 32 passed; not applicable: rebuilt, levels
    signoff: 82 passed, 0 failed, 179 min

The sign-off's mutant draw caught 26 of 30 mutants and 17 of 20 control
mutants on every level, as in release 1.5. CI (.ci/run on a clean clone of
bbb142c with an empty home folder) passed 22 of 22 steps.

The layout pictures (runs/routed*.png) were drawn by
scripts/layout_picture.tcl from the final DEF of each level in M13's build,
and the IR maps are those of M13's ir-map steps.

5 Not run
=========

The kit's extra DRC rules, which the sign-off run leaves out at this size,
were not run on the GDS of release 1.6 (E6, K9, Q11, Q12). On release
1.2.1's GDS they found no marker (runs X2 to X5), and each such run takes
two to three hours on one core. Of the kit's recommended rules, only TM2.bR
is measured, by the project's own check; the kit's deck in its TopMetal2
table does not find the 3 µm gap (Y1). The other recommended rules cover
MIM capacitors and npn transistors, which the design does not have, and
the bond pads' exit metal (Pad.fR), whose markers the sign-off notes and
does not count.

The RTL and the benches are those of release 1.5, so no bench run was
repeated outside M13's own steps.
