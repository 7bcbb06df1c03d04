.. ============================================================================
.. README.rst
.. Runs of the Dufur-PM flow
.. ============================================================================

=============
Dufur-PM runs
=============

Every run that decided something is listed in the following table, with the
stage it reached. Slacks are at the slow corner (1.08 V, 125 C) in ns, with
ideal clocks before the clock tree. Area is standard cells and macros in
mm2. A dash marks a figure that the stage does not give.

===  =========================================  =========  =====  =====  =====  ========  ====  ====
Run  Change                                     Stage      WNS    TNS    Hold   Overflow  DRC   Area
===  =========================================  =========  =====  =====  =====  ========  ====  ====
T1   Full RTL, LANES = 4                        Synthesis  -1.24  -388   -      -         -     1.54
T2   LANES = 3                                  Synthesis  -1.31  -      -      -         -     1.50
T3   Reset timed for synthesis, leaf gates      Synthesis  -      -      -      -         -     1.42
T4   Packet FIFO storage gated                  Synthesis  -      -      -      -         -     1.42
P1   T1 on the fixed 2320 um die                Placement  -0.51  -0.51  -0.56  -         -     1.69
P2   Die sized from the netlist, no repair      Placement  -0.56  -0.56  -      -         -     -
P3   Repair after placement                     Placement  +0.81  0      -      -         -     -
P5   T2 netlist                                 Placement  +0.58  0      -      -         -     -
P7   T3 netlist, logic and pins kept in repair  Placement  +0.70  0      -0.67  -         -     1.55
B1   Chains cut across all clock trees          Stitch     -7.86  -69.9  -0.61  -         -     1.59
B2   Every chain starts on ADC flip-flops       Stitch     +0.51  0      -0.61  -         -     1.59
B3   Clock trees, slow-corner repair only       CTS        +0.60  0      +0.01  -         -     1.64
B4   Function and shift, slow and fast corners  CTS        +0.49  0      +0.10  -         -     1.63
B5   Global and detailed routing                Route      +0.80  0      +0.10  0         0     1.64
B6   Fill cells, extracted wires                Final      +0.07  0      +0.02  -         0     1.64
G1   GDS on the layer map, Activ/GatPoly fill   GDS        -      -      -      -         -     1.64
W1   FFT clock requested for its own work       Placement  +0.92  0      -0.67  -         -     1.57
W2   Canceller and tone clocks per bin          Placement  +0.75  0      -0.68  -         -     1.57
W3   FFT slots per bin, butterfly halves held   Placement  +0.92  0      -0.67  -         -     1.58
R1   OR reset bypass, reset nets as placed      Final      -0.77  -73.0  +0.02  -         0     1.64
R2   Balanced reset trees after the clock tree  Final      +0.04  0      -0.02  -         0     1.64
E1   Clean rebuild, repair on extracted wires   Final      +0.04  0      +0.06  -         0     1.64
F1   E1 timed with its metal fill, floating     Final      -0.03  -0.03  +0.07  -         -     1.64
F5   ECO setup aimed 70 ps beyond zero          Final      +0.05  0      +0.06  -         -     1.64
W4   Direct-bin unit, own cnl and tlp gates     Final      +0.18  0      +0.06  0         0     1.63
W5   W4 with the packet register gates          Placement  +0.70  0      -0.68  -         -     1.57
E2   Clean rebuild of W5, frozen outline        Final      +0.17  0      +0.05  -         0     1.64
F6   E2 timed with its metal fill, grounded     Final      +0.01  0      +0.03  -         -     1.64
K1   Released flow at 6.667 ns (150 MHz grade)  Route      -0.22  -0.31  +0.07  0         0     1.65
K2   Lockup latches at the capturing flop       Route      -0.58  -2.64  +0.04  0         0     1.65
K3   ECO by sizing alone, fill margin 0.20 ns   Final      +0.24  0      +0.07  -         0     1.65
F7   E2 fill timing, port nets left out         Final      +0.47  0      +0.07  -         -     1.64
F8   K3 timed with its metal fill, grounded     Final      +0.13  0      +0.09  -         -     1.65
D1   E2 filled with decap cells first           Final      +0.17  0      +0.05  -         0     1.64
Q0a  Spares into E2's fill gaps, held wires     Spare      -      -      -      -         1763  -
Q0b  Q0a with Metal1 shapes kept clear          Spare      -      -      -      -         107   -
Q0c  Q0b with Metal2 shapes kept clear too      Spare      -      -      -      -         497   -
V1   First spare database, clock pins open      Sign-off   -      -      -      -         -     -
V2   V1 with every clock pin tied low           Sign-off   -      -      -      -         -     -
Q1   E2 with 76 spare clusters, 7 rounds        Final      +0.17  0      +0.05  -         0     1.66
Q2   K3 with 76 spare clusters, 5 rounds        Final      +0.24  0      +0.07  -         0     1.67
E3   Release 1.3 RTL, root gates by query       Final      +0.20  0      +0.06  -         0     1.63
K4   E3's scripts at 6.667 ns, ECO margin 0.20  Final      +0.23  0      +0.06  -         0     1.66
K5   K4 with the grade's ECO margin at 0.35     Final      +0.28  0      +0.06  -         0     1.66
Q3   E3 with 76 spare clusters, 5 rounds        Final      +0.20  0      +0.06  -         0     1.65
Q4   K5 with 76 spare clusters, 9 rounds        Final      +0.28  0      +0.06  -         0     1.68
Q5   E3, wide spares into clear gaps, 6 rounds  Final      +0.20  0      +0.06  -         0     1.65
Q6   K5, wide spares into clear gaps, 8 rounds  Final      +0.28  0      +0.06  -         0     1.68
E4   Release 1.4 RTL                            Final      +0.07  0      +0.06  -         0     1.64
K6   Release 1.4 RTL at 6.667 ns                Final      -0.30  -1.67  +0.08  -         0     1.65
K7   K6 with a reset tree on the rst_n pad net  Final      +0.36  0      +0.07  -         0     1.66
Q7   E4 with 76 spare clusters, 6 rounds        Final      +0.07  0      +0.06  -         0     1.66
Q8   K7 with 76 spare clusters, 8 rounds        Final      +0.36  0      +0.07  -         0     1.68
E5   Release 1.5 RTL                            Final      +0.11  0      +0.06  -         0     1.63
K8   Release 1.5 RTL at 6.667 ns                Final      +0.28  0      +0.07  -         0     1.65
Q9   E5 with 76 spare clusters, 4 rounds        Final      +0.11  0      +0.06  -         0     1.65
Q10  K8 with 76 spare clusters, 8 rounds        Final      +0.28  0      +0.07  -         0     1.67
E6   Ring lines 5 um apart                      Final      +0.11  0      +0.05  -         0     1.63
K9   E6's ring at 6.667 ns                      Final      +0.28  0      +0.07  -         0     1.65
Q11  E6 with 76 spare clusters, 7 rounds        Final      +0.11  0      +0.05  -         0     1.65
Q12  K9 with 76 spare clusters, 8 rounds        Final      +0.28  0      +0.07  -         0     1.67
===  =========================================  =========  =====  =====  =====  ========  ====  ====

Synthesis slacks are the synthesis tool's own estimate before repair. Hold
at placement is read with ideal clocks and is repaired after the clock tree.
From B3 on, hold is the worst over the slow and fast corners. F1 and F5
are read on wires extracted with the GDS's metal fill as floating metal, F6
with it as grounded metal, and so are F7 and F8. B5 is read on global
routes and B6 on wires extracted from the detailed route. Runs K1 to K3 are
the 150 MHz grade, timed at 6.667 ns; K1 and K2 are read on the wires
extracted from their detailed routes, before the ECO, and K2's worst is in
shift mode. Runs Q0a to Q2 are the spare-cell ECO; the DRC column of Q0a
to Q0c gives the router's violations on the spares' nets with every other
net held, and V1 and V2 ran the sign-off's constrained, structure and
equivalence checks alone (V1 failed structure and constrained, V2 passed
all three). D1 is E2's final stage with decap cells ahead of the fill
cells, and its DRC figure is also that of the sign-off command's DRC check
on its GDS.

The records are:

- trial_synthesis.rst: runs T1 to T4, cell counts by unit, the choice of
  LANES and the leaf clock gates.
- floorplan_placement.rst: runs P1 to P7, the die sized from the netlist and
  the repair after placement.
- backend_first_pass.rst: runs B1 to B6, scan chains, clock trees, routing,
  the final database and the GDS.
- gds_lvs.rst: run G1, the GDS layer map, Activ and GatPoly fill and the
  layout checks of the sign-off command.
- power.rst: runs W1 to W3, the clock requests of the FFT, canceller and
  tone loop, and the workload power ratios of each placement.
- reset_recovery.rst: runs R1 and R2, the recovery misses of the reset
  bypass in shift mode and the balanced reset trees.
- signoff_first.rst: run S1, the first whole run of the sign-off command,
  on the layout of B6.
- signoff_second.rst: run E1, the repair on extracted wires, and run S2, the
  second whole run of the sign-off command, on the layout of E1.
- fill_timing.rst: runs F1 to F5, the layout of E1 timed with the metal
  fill of its GDS as floating and as grounded metal, and the ECO's setup
  margin that covers it (F5, with its fill).
- power.rst also holds runs W4 and W5, the direct-bin unit, the separate
  canceller and tone loop gates and the packet interface's register gates.
- signoff_third.rst: the own metal fill and runs S3 and S4, whole runs of
  the sign-off command on the layout of E1 with the new GDS. S4 ended
  SIGNOFF OPEN with the whole mutant draw open. It also records run M1,
  ``make signoff`` from an emptied flow folder, which repeated S4, and run
  X1, the kit's extra DRC rules on the same GDS, which found nothing.

- grade_start.rst: run S150-E2, the layout of E2 timed by the sign-off
  command at the 150 MHz grade's period, and runs C1 to C4, its failing
  endpoints sorted by class and cause.
- grade_closure.rst: runs K1 to K3 of the 150 MHz grade, the ECO trials U1
  to U3, the fill runs F7 to F9, run S150-K3 and the grade's power and IR
  drop.

- spare_cells.rst: runs V1 to V3 of the sign-off's checks on the first
  spare database, the ECO trials Q0a to Q0d, the spare layouts Q1 and Q2,
  their sign-off runs SQ1 and SQ2, and run M5, ``make signoff`` from a clean
  checkout of all four levels with the release runs R4 and R5.
- decap.rst: run D1, decap cells in the final stage of E2, rule M1.b and
  the decap cells' leakage at idle.

- release_1_4.rst: the status request behind a RESET, runs H1 and H2 of the
  bench run reset_status, the clear timing as a step of ``make signoff``,
  runs E4, K6, K7, Q7 and Q8, the sign-off runs S11 to S14 that recorded
  their figures, run M10, ``make signoff`` on the new RTL before the
  clock-tree change, and run M11, ``make signoff`` from a clean checkout
  with the release runs R14 to R17 and the grounded-fill runs F23 to F26.

- release_1_5.rst: the coefficient word ahead of a datapath RESET, runs
  H3 and H4 of the bench run coef_reset, runs E5, K8, Q9 and Q10, the
  sign-off runs S15 to S18 that recorded their figures, and run M12,
  ``make signoff`` from a clean checkout with the release runs R18 to R21
  and the grounded-fill runs F27 to F30.

- release_1_6.rst: the gap between the core ring's lines, runs Y1 to Y3 of
  the space beside wide TopMetal2 lines on release 1.5's and 1.6's GDS,
  and run M13, ``make signoff`` from a clean checkout with the layouts E6,
  K9, Q11 and Q12, the release runs R22 to R25 and the grounded-fill runs
  F31 to F34.

- release_1_3.rst: the faults of release 1.2.1 at the link pins and under
  BIST and the direct-bin root gate, runs E3, K4, K5, Q3 and Q4, the sign-off
  runs S6 to S9 on them, runs F14 to F18 with grounded fill, run M8,
  ``make signoff`` from a clean checkout of all four levels with the release
  runs R6 to R9, the spare layouts Q5 and Q6 with compact clusters, and run
  M9, ``make signoff`` from a clean checkout with the release runs R10 to
  R13 and the grounded-fill runs F19 to F22.

- release_1_2_1.rst: runs N1 and N2, the cause of the rings on the spare
  tie nets, runs X4 and X5, the kit's extra DRC rules on the spare layouts'
  GDS, runs L1 to L3, the timing models' rst_n arcs, runs F10 to F13, the
  sign-off's slack with grounded fill on every level, and runs M6 and M7,
  ``make signoff`` from clean checkouts of all four levels.

- release_1_1.rst: run M4, ``make signoff`` from a clean checkout of both
  grades, the release runs R2 and R3, and run X3, the kit's extra DRC rules
  on the grade's GDS.

- closure.rst: run E2, the clean rebuild of the final RTL to the GDS, run
  S5, the whole sign-off run on it, the narrowed retimed registers, runs M2
  and M3, ``make signoff`` from clean checkouts, which ended SIGNOFF PASS
  with every own check passed, run R1, the release run, which ended SIGNOFF
  PASS, and run X2, the kit's extra DRC rules on the release GDS.

runs/signoff.csv holds the main figures of runs S15 to S18 on E5, K8, Q9
and Q10 (levels dufur, dufur_150, dufur_spare and dufur_150_spare) as the
sign-off command wrote them with ``--record``, and the bench's figures of
S11 and S12 (release 1.4), which R18 and R19 repeat; its record check
compares later runs with them.

The sign-off runs judge a layout and are not rows of the table. S2 to S4
gave setup +0.367 ns and hold +0.035 ns in their slack check, where the
flow's own report on E1 reads +0.04 and +0.06 ns. S5, M2, M3 and R1 gave
+0.476 ns and +0.046 ns on E2, where the flow reads +0.17 and +0.05 ns.

S150-K3 and S150 gave +0.166 ns setup and +0.044 ns hold on K3 at 6.667 ns,
where the flow reads +0.24 and +0.07 ns, and F9, the sign-off's slack check
on K3 with its fill grounded, gave +0.035 ns and +0.070 ns.

F10 to F13, the sign-off's slack check with every fill square grounded,
gave +0.363 ns setup and +0.052 ns hold on E2 and Q1, and +0.035 ns and
+0.070 ns on K3 and Q2.

S6 and R6 gave +0.515 ns setup and +0.028 ns hold on E3, where the flow
reads +0.20 and +0.06 ns. S7 gave +0.087 ns on K4, and S9 and R7 +0.251 ns
and +0.043 ns on K5, where the flow reads +0.28 and +0.06 ns. With every
fill square grounded the sign-off's slack check gave +0.382 ns and
+0.042 ns on E3 (F14), -0.056 ns and +0.071 ns on K4 (F15, failed), and
+0.096 ns and +0.071 ns on K5 (F16). In M9, R10 and R11 repeated R6 and
R7 on the same E3 and K5, and R12 and R13 gave +0.506 ns and +0.028 ns on
Q5 and +0.251 ns and +0.043 ns on Q6, where the flow reads +0.20 and
+0.06 ns, and +0.28 and +0.06 ns. With grounded fill F19 and F20 repeated
F14 and F16, and F21 and F22 gave +0.375 ns and +0.042 ns on Q5 and
+0.096 ns and +0.071 ns on Q6.

S11 and R14 gave +0.424 ns setup and +0.041 ns hold on E4, where the flow
reads +0.07 and +0.06 ns, and S12 and R15 +0.283 ns and +0.065 ns on K7, where the flow
reads +0.36 and +0.07 ns. R16 gave +0.424 ns and +0.040 ns on Q7 and R17
+0.283 ns and +0.065 ns on Q8. With every fill square grounded the sign-off's slack check
gave +0.350 ns and +0.057 ns on E4 (F23), +0.062 ns and +0.079 ns on K7 (F24),
+0.350 ns and +0.057 ns on Q7 (F25) and +0.062 ns and +0.080 ns on Q8 (F26).

S15 and R18 gave +0.559 ns setup and +0.060 ns hold on E5, where the flow
reads +0.11 and +0.06 ns, and S16 and R19 +0.269 ns and +0.057 ns on K8,
where the flow reads +0.28 and +0.07 ns. S17 and R20 gave +0.559 ns and
+0.062 ns on Q9, and S18 and R21 +0.269 ns and +0.057 ns on Q10. With every
fill square grounded the sign-off's slack check gave +0.474 ns and
+0.080 ns on E5 (F27), +0.159 ns and +0.070 ns on K8 (F28), +0.475 ns and
+0.080 ns on Q9 (F29) and +0.158 ns and +0.070 ns on Q10 (F30).

R22 gave +0.657 ns setup and +0.055 ns hold on E6, where the flow reads
+0.11 and +0.05 ns, and R23 +0.269 ns and +0.057 ns on K9, where the flow
reads +0.28 and +0.07 ns. R24 gave +0.657 ns and +0.056 ns on Q11, and R25
+0.269 ns and +0.057 ns on Q12. With every fill square grounded the
sign-off's slack check gave +0.536 ns and +0.071 ns on E6 (F31), +0.159 ns
and +0.070 ns on K9 (F32), +0.536 ns and +0.071 ns on Q11 (F33) and
+0.158 ns and +0.070 ns on Q12 (F34). Their record checks passed against
the rows of S15 to S18 in runs/signoff.csv.
