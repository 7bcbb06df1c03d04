.. ============================================================================
.. grade_closure.rst
.. Closure of the 150 MHz grade, runs K1 to K3
.. ============================================================================

=====================================================
150 MHz grade, runs K1, K2 and K3 and their fill runs
=====================================================

The grade lays out the RTL of release 1.0 with a 6.667 ns core clock
(``make gds GRADE=150``). Every run below is the full flow from synthesis
with the constraints at that period, in a flow folder of its own under
build/grade_150, on 8 threads. The timing of the release 1.0 layout at the
grade's period, which set the plan of the first attempt, is run S150-E2 of
the grade's start record. Slacks are at the slow corner in ns; "flow" marks
the layout tool's own extraction, "sign-off" the sign-off command's slack
check.

1 Run K1, the released flow at 6.667 ns
=======================================

K1 ran the flow of release 1.0 unchanged but for the period. Synthesis at
6.667 ns gave 56,098 cells (53,903 at 7.272 ns) and 2.342 mm2 of cell area
(+0.9%), with its estimate meeting the period by 0.16 ns. Placement read
-0.76 ns with ideal clocks, on a string of 25 buffers that the repair had
put on the BIST pattern net behind a hold delay cell (the repair's own
figure before the hold padding was +0.572 ns). The clock tree stage read
+0.38 ns and global routing +0.39 ns setup and +0.10 ns hold.

On the routed wires the flow read -0.217 ns. The six failing endpoints were
scan inputs (SCD) behind lockup latches::

    Startpoint: scan_lockup_22 (negative level-sensitive latch clocked by clk_core)
    Endpoint: u_core/u_tone0/a_read_data[0]$_DFFE_PP0P_
       9.01   scan_lockup_22/GATE_N     0.40   9.41 ^ scan_lockup_22/Q
       (ten inverters, rebuffer13034 to rebuffer13043)
      10.13   u_core/u_tone0/a_read_data[0]$_DFFE_PP0P_/SCD      -0.22   slack

The function mode times the scan inputs as the sign-off does, and a lockup
latch launches on the falling edge, so its output has half a period: 3.333
ns at this grade against 3.636 ns at 7.272 ns. The stitching placed each
latch beside the last flip-flop of its segment, so its output net ran about
1 mm to the next segment's first flip-flop. The ECO then stopped with an
internal error of the layout tool in its buffering step (tools/README.rst).

Two trials of the ECO on K1's routed database, each in a folder of its own,
showed that repair alone could not mend these paths:

=====  =============================================  =========  =========
Trial  ECO                                            Setup      Setup TNS
=====  =============================================  =========  =========
U1     sizing only, setup margin 0.20 ns              -0.143     -0.20
U2     buffering as well, rounds for any gain         -0.141     -0.18
=====  =============================================  =========  =========

2 Run K2, lockup latches beside the capturing flip-flop
=======================================================

For the grade, each lockup latch now stands beside the flip-flop that takes
its bit (``lockup_place capture`` in flow/grades.tcl). The long net then
runs from the launching flip-flop to the latch's D input, which has the whole
period until the latch closes, and the latch's output has half a period on a
short net. The placement, identical to K1's, and the clock trees read as
before. On the routed wires the function mode met with +0.25 ns (u_core/
u_tlp/u_cordic/y[3][22]).

The shift mode now failed by 0.58 ns on the bound of one core period from
rst_n to the enables of the packet interface's clock gates (path group
"path delay")::

    1.81   1.81 v rst_n (in)                       cap 1.85 pF, slew 2.35 ns
    2.32   4.13 v pad_rst_n/p2c (sg13g2_IOPadIn)
    ...    reset synchronizer bypass, three levels of the reset tree
    0.21   7.13 ^ u_core/u_pkt/u_coef/u_gate_staging/_02_/X (sg13g2_or4_1)
    6.67   max_delay   -0.12 library setup   -0.58 slack (VIOLATED)

In shift mode the reset synchronizers are bypassed, so rst_n reaches the
gates that the packet interface has had since run W5 through the reset trees
and the gates' enable logic. The layout tool's extraction puts 1.6 pF of
bond pad and pad metal on the rst_n net, which the sign-off's extraction
leaves out (its SPEF holds no port net), so rst_n leaves the pad 4.13 ns
after its edge in the flow against about 0.4 ns at sign-off. The
same path is the flow's worst shift-mode setup of E2, +0.549 ns at 7.272 ns
(fill timing record, run F6), where E1 had no such gate and read +1.973 ns
on a reset recovery check. The sign-off's worst shift-mode setup of the
grade's final layout is +2.76 ns (S150-K3).

The ECO repaired these paths by sizing alone, from -0.58 to +0.196 ns, and
then stopped with the same internal error in its buffering step. Trial U3
held every net of the pads with set_dont_touch and stopped at the same
point, so the error does not come from the pads' nets.

3 Run K3, sizing-only ECO
=========================

K3 is K2 with the grade's ECO sizing cells only (``eco_repair_options``
with -skip_buffering in flow/grades.tcl) and aiming setup 0.20 ns beyond
zero for the fill. Its first round ended at +0.237 ns setup and +0.070 ns
hold in the flow's timing (the shift mode's rst_n bound to u_gate_staging at
+0.24 ns, by sizing along the reset path), with one cell added and no routing violation,
and the final stage reads +0.24 ns and +0.07 ns. The layout reached the GDS
with seal ring, bond pads and metal fill. Its DEF has the checksum df781237,
with 26 lockup latches in 14 chains.

The sign-off command's slack, clocks and electrical checks on K3 (run
S150-K3) passed::

    PASS  electrical   19 of 19 items passed, 154 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  clocks       13 of 13 items passed, 257 s
    figures: period_ns=6.667 setup_slack_ns=0.16601 hold_slack_ns=0.043953

Run S150 is the whole run of the sign-off command on K3, both modes at all
three corners (``signoff run signoff/dufur_150.toml -D
flow=build/grade_150/flow_a3 -j 8``, 30 minutes). Every check passed but the
record check, which had no row of dufur_150 in runs/signoff.csv yet::

    SIGNOFF FAIL dufur_150 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

A run of the checks that give recorded figures with ``--record`` (S150R)
then wrote the 16 figures of dufur_150 into runs/signoff.csv. Among the
figures of S150 are 56,071 cells at synthesis and 54,114 logic cells, 8.000
tone updates per frame, coverage of 99.3% of lines and 98.5% of branches,
26 of 30 mutants and 17 of 20 in control logic, no DRC marker and a clean
LVS, and static drop of 0.49% on VDD and 0.53% on VSS at full load.

The worst setup path runs in the canceller's correlation arithmetic
(u_core/u_cnl/u_weights/scaled_re[12] to correlation_re[25], +0.166 ns),
then a CORDIC stage (y[2][6] to y[3][22], +0.193 ns). The shift mode reads
+2.76 ns setup, and hold is worst at the fast corner (+0.044 ns).

4 Fill runs F7, F8 and F9
=========================

``make fill-timing`` now leaves the parasitics of the 42 port nets out of
the SPEF, as the sign-off's extraction does. Run F7 repeats F6 on E2 with
that change, F8 times K3 with its fill, and F9 is the sign-off command's
slack check on K3 with its fill written into the DEF as grounded metal (the
method of F3). The following table gives the function mode's worst setup
at the slow corner and the worst hold at the fast corner, in ns. Every
setup and hold TNS is zero.

=====  ======  =========  ================  ========  ========  ========
Run    Layout  Timer      Fill              Setup     Hold      Shift
                                                                setup
=====  ======  =========  ================  ========  ========  ========
F6     E2      flow       none              +0.172    +0.053    +0.549
F6     E2      flow       grounded          +0.014    +0.034    +0.385
F7     E2      flow       none              +0.590    +0.057    +3.618
F7     E2      flow       floating          +0.534    +0.062    +3.540
F7     E2      flow       grounded          +0.470    +0.068    +3.468
S5     E2      sign-off   none              +0.476    +0.046    -
F8     K3      flow       none              +0.247    +0.070    +3.000
F8     K3      flow       floating          +0.198    +0.085    +2.904
F8     K3      flow       grounded          +0.131    +0.090    +2.747
S150   K3      sign-off   none              +0.166    +0.044    +2.759
F9     K3      sign-off   grounded          +0.035    +0.070    -
=====  ======  =========  ================  ========  ========  ========

On K3 grounded fill costs 0.116 ns of setup in the flow's extraction and
0.131 ns in the sign-off's, and floating fill 0.049 ns in the flow's. The
sign-off's extraction reads the layout 0.08 ns slower than the flow's
without fill, so F9 is the lower bound: +0.035 ns with every fill square
grounded. Without the port nets' pad metal, F7 reads E2 0.42 ns better than
F6 did, and its fill costs 0.12 ns against F6's 0.16 ns, because F6's worst
path ran through the slowed clock pad.

5 Power and IR drop
===================

``make power GRADE=150`` measured the placed trial of K1 (estimated clock
tree) and the routed layout K3 (built tree, extracted wires), each against
the grade's own full load. The following table compares them with release
1.0 in mW.

================  ============  ============  ============
Figure            E2 (1.0)      K1 placed     K3 routed
================  ============  ============  ============
Full load         24.82         26.06         25.48
Two tones         68.4%         68.4%         68.7%
Idle              6.2%          8.2%          6.3%
================  ============  ============  ============

Two tones rose 0.3 points against release 1.0, less than the 0.7 points
that the grade's plan estimated from E1. A frame arrives at the ADC's rate
at either grade, so a branch opened only for its work spends the same
energy per frame and the same power. The branches open in every cycle of
the capture take 120 edges per frame against 110. Scaling those branches of
E2's routed breakdown by 120/110 and keeping the others gave the estimate of
the following table, in mW at two tones, beside the routed layout K3.

==========================  ========  ========  ========
Two tones, mW               E2        Estimate  K3
==========================  ========  ========  ========
u_chn branch                2.152     2.348     2.383
u_cap branch                0.321     0.350     0.415
Trunk to the root gates     0.810     0.884     0.812
u_crg registers' branch     0.137     0.149     0.158
Other branches and logic    13.562    13.562    13.747
Standard cells              16.982    17.293    17.515
Full load                   24.816    25.127    25.480
Two tones of full load      68.4%     68.8%     68.7%
==========================  ========  ========  ========

The channelizer's branch grew as estimated. The capture branch grew more
and the trunk less, since K3's trees are built anew; the units' own logic
moved by under 2%, and the full load rose with the grade's larger netlist. ``make ir-map GRADE=150`` on K3 at 1.25
times the grade's full load read 1.46% on VDD and 1.12% on VSS
(runs/ir_map_150.png).
