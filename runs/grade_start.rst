.. ============================================================================
.. grade_start.rst
.. Release layout timed at the 150 MHz grade
.. ============================================================================

==========================================================
Release layout at the 150 MHz grade (S150-E2, C1 to C4)
==========================================================

The 150 MHz grade runs the core clock at 6.667 ns on the layout of release
1.0, which was closed at 7.272 ns. Before the first attempt at the grade, the
layout of run E2 (DEF checksum b8f55a4a) was timed against the grade's
constraints, and every endpoint below a slack threshold was sorted by class
and cause.

1 Runs
======

Run S150-E2 is the sign-off command's slack check on the layout of run E2 at
the grade's constraints (``CORE_PERIOD`` 6.667 ns), both modes at all three
corners. It extracted a SPEF for each corner and reported the five worst
paths of each path group. It failed on setup in function mode at the slow
corner alone, where its report reads::

    -0.12921 ns (at least 0), u_core/u_fft/u_control/c1_twiddle[0]$_DFFE_PP0P_/Q to u_core/u_fft/u_bank_1/words[3][21]$_DFFE_PP0P_/D; 36 of 19340 endpoints miss, by 2.123 ns in all

Runs C1 to C3 are ``make endpoint-classes`` (flow/timing_classes.mk,
scripts/endpoint_classes.tcl) on the same DEF with the SPEFs of S150-E2.
C1 lists every endpoint under 0 ns and C2 every endpoint under +0.3 ns, in
both modes at the slow and fast corners. C3 lists every endpoint under
+5.0 ns in function mode at the slow corner, to give the margin of the
classes that do not bind. Run C4 was one OpenROAD session with the settings
of the script, asked by hand for the worst paths from and to a few
registers.

The target times each mode and corner in one OpenROAD session. It reads the
corner's views of the cells, pads, bond pad and SRAMs as the sign-off
command does (the SRAMs' -55 C view at the fast corner), the DEF with the
kit's LEFs, the mode's SDC and the run's SPEF. The clocks are propagated,
with on-chip variation and recovery, removal and gated-clock checks, as at
sign-off. Each endpoint under the threshold gives one row, from the worst of
its paths over the path groups. The cause of that path is read from the
timer's JSON report as the following terms:

- cells, the sum of the data path's cell arcs, from the launching
  register's clock pin, so the clock-to-output arc is included;
- wires, the sum of the data path's net delays;
- launch and capture, the clock latencies from the clock source to the
  launching and capturing clock pins, and skew, launch minus capture;
- CRPR, which gives part of the skew back, and the check's margin (the
  library's setup or hold time).

A positive skew costs setup and eases hold. A path under set_max_delay
with ``-ignore_clock_latency`` counts no latency, and its skew is 0.

Each endpoint takes the first class that fits in the following order:
recovery and removal (RESET_B or the asynchronous group), crossings (launch
and capture clocks differ), ports, root-gate enables (GATE of
u_core/u_crg/u_gate_*/u_cell), leaf-gate enables (GATE of any other clock
gate cell), SRAM read (startpoint on an RM_IHPSG13 macro), SRAM write
(endpoint on one), and then the units by the endpoint's instance, else the
startpoint's: CORDIC (u_core/u_tlp/u_cordic), canceller (u_core/u_cnl), FFT
(u_core/u_fft) and channelizer (u_core/u_chn, u_core/u_direct). The rest is
other.

2 Agreement with the sign-off
=============================

A session fails unless its worst setup and hold slack lie within 10 ps of
the sign-off run's and the same number of endpoints miss. The following
table compares C1 with S150-E2, in ns. Misses are setup endpoints inside the
chip, counted as the sign-off command counts them.

=====  ======  ========  =========  =======  =======  ======  =======
Mode   Corner  Setup C1  S150-E2    Hold C1  S150-E2  Misses  S150-E2
=====  ======  ========  =========  =======  =======  ======  =======
func   slow    -0.1292   -0.1292    +0.1294  +0.1294  36      36
func   fast    +2.2996   +2.2996    +0.0456  +0.0456  0       0
shift  slow    +2.8686   +2.8686    +0.1294  +0.1294  0       0
shift  fast    +5.1910   +5.1910    +0.0457  +0.0457  0       0
=====  ======  ========  =========  =======  =======  ======  =======

The figures agree to the fourth decimal, and the setup TNS of C1 is
-2.1226 ns against -2.123 ns. The first session agreed, so no analysis
setting had to be changed. The same settings at 7.272 ns give +0.4758 ns
(section 7), the release's sign-off slack of run S5.

3 Endpoints by class
====================

The following table gives the setup endpoints of function mode at the slow
corner under 0 ns (C1) and under +0.3 ns (C2), with the worst slack and TNS
of each class, in ns. Short is the sum of each endpoint's slack less 0.3 ns
over the endpoints under +0.3 ns, the slack that the class lacks for a
margin of 0.3 ns.

===========  =======  ==========  =======  ======  =======
Class        Under 0  Under +0.3  Worst    TNS     Short
===========  =======  ==========  =======  ======  =======
FFT          34       199         -0.1292  -2.114  -37.252
Channelizer  1        82          -0.0056  -0.006  -10.248
Canceller    1        85          -0.0026  -0.003  -12.483
CORDIC       0        62          +0.0625  0       -5.539
Other        0        4           +0.1564  0       -0.308
Total        36       432         -0.1292  -2.123  -65.830
===========  =======  ==========  =======  ======  =======

No endpoint of another class lies under +0.3 ns, and no setup endpoint of
shift mode does (C2). The shift mode's worst setup path is rst_n to the
GATE pin of u_core/u_pkt/u_link/u_gate_read at +2.869 ns (C1, S150-E2),
under its set_max_delay of one core period.

Of the 34 FFT misses, 33 start at u_core/u_fft/u_control/c1_twiddle[0] and
end on the bank registers: bit 21 of every word in u_bank_0 and u_bank_1,
and bits 20, 38 and 43 of some words. The 34th runs from
u_core/u_direct/u_slots/tail_active to u_core/u_fft/u_butterfly/b_im[14]
(-0.0004 ns). Of the 199 FFT endpoints under +0.3 ns, 181 start at bits of
c1_twiddle and 18 at tail_active. The other class under +0.3 ns is the tone
loop's NCO (u_core/u_tlp/nco_carry, nco_amplitude_difference).

No hold or removal endpoint misses in any mode or corner (C1, S150-E2).
The following table gives the hold endpoints under +0.3 ns at the fast
corner in function mode (C2), in ns.

===========  =====  =======
Class        Count  Worst
===========  =====  =======
SRAM write   432    +0.0456
Channelizer  2410   +0.0797
Canceller    3088   +0.0875
Other        4635   +0.0947
CORDIC       755    +0.1048
FFT          1161   +0.1284
Leaf gate    49     +0.1938
Total        12530  +0.0456
===========  =====  =======

Shift mode at the fast corner gives 12,615 endpoints with the same worst
path, among them 28 ports from host_data to u_core/u_pkt/u_receiver/data_q
(+0.1052 ns). Hold does not depend on the core period. The worst hold path,
u_core/u_cnl/tone_read_address[5] to A_ADDR[5] of the tone memory
u_core/u_tone0, has the release's +0.046 ns (S5).

4 Worst path of each class
==========================

The following table splits the worst setup path of each class in function
mode at the slow corner (C3), in ns. Cells counts the launching arc, and
Stages the cell arcs. The JSON report gives arrivals to four digits, so the
terms are good to about 1 ps.

===========  ======  =====  ======  =====  ======  =======  ======  =====  =====
Class        Slack   Cells  Stages  Wires  Launch  Capture  Skew    CRPR   Setup
===========  ======  =====  ======  =====  ======  =======  ======  =====  =====
FFT          -0.129  6.066  31      0.043  2.310   1.956    +0.354  0.199  0.333
Channelizer  -0.006  5.964  24      0.069  2.234   2.019    +0.215  0.122  0.347
Canceller    -0.003  5.998  29      0.041  2.281   1.984    +0.297  0.217  0.351
CORDIC       +0.063  5.973  34      0.022  2.241   1.982    +0.259  0.197  0.347
Other        +0.156  5.865  28      0.029  2.312   2.050    +0.262  0.182  0.337
SRAM read    +0.318  5.586  1       0.001  2.367   1.932    +0.435  0.198  0.326
Leaf gate    +0.392  5.389  20      0.029  2.273   1.714    +0.559  0.220  0.319
SRAM write   +1.054  6.013  23      0.070  2.154   1.817    +0.337  0.194  -0.814
Recovery     +3.922  1.805  7       0.217  2.277   1.927    +0.350  0.122  0.296
Root gate    +4.068  0.573  1       0.001  2.285   0.627    +1.657  0.122  0.290
===========  ======  =====  ======  =====  ======  =======  ======  =====  =====

The paths are given in the following table. Registers are named without
their cell suffix, and a pin is named only where it is no data pin.

===========  ===================================================  ========================================================
Class        Startpoint                                           Endpoint
===========  ===================================================  ========================================================
FFT          u_core/u_fft/u_control/c1_twiddle[0]                 u_core/u_fft/u_bank_1/words[3][21]
Channelizer  u_core/u_chn/u_sum/branch_ctx[42]                    u_core/u_direct/u_multiplier/sine[15]
Canceller    u_core/u_cnl/u_weights/scaled_mantissa_im[3]         u_core/u_cnl/u_weights/correlation_im[32]
CORDIC       u_core/u_tlp/u_cordic/rotate[5]                      u_core/u_tlp/u_cordic/x[6][24]
Other        u_core/u_tlp/filter_second                           u_core/u_tlp/nco_carry[0]
SRAM read    u_core/u_tone0/u_macro/B_DOUT[2]                     u_core/u_tone0/b_read_data[2]
Leaf gate    u_core/u_cnl/frame_ctx[31]                           u_core/u_cnl/u_issue/clockgate$_6/GATE
SRAM write   u_core/u_mbist/command_pattern                       u_core/u_tone0/u_macro/A_BIST_DIN[0]
Recovery     u_core/u_crg/u_reset_dp/stage2                       u_core/u_chn/u_sequencer/coef_mem_data[17]/RESET_B
Root gate    u_core/u_crg/chn_enable                              u_core/u_crg/u_gate_chn/u_cell/GATE
===========  ===================================================  ========================================================

Ports and crossings have still more room. The worst port path ends on
out_data[3] under its output delay of 8 ns (+3.840 ns), and the worst path
of the path delay group, which bounds the crossings, runs from the host
clock's packet FIFO to u_core/u_pkt/u_config/pending_near[2] at +1.844 ns
(C4).

The worst path of the FFT class reads as follows in the report of C1
(capacitance in pF). Both registers sit behind the FFT's root gate, the
launching one behind a leaf gate of u_control and the capturing one behind
a leaf gate of u_bank_1::

    1  0.0117  0.0909  0.1831  1.1876 ^ u_core/u_crg/u_gate_fft/u_cell/GCLK (sg13g2_slgcp_1)
    1  0.0057  0.0588  0.1854  2.1316 ^ u_core/u_fft/u_control/clockgate$_4/GCLK (sg13g2_slgcp_1)
               0.0499  0.0024  2.3101 ^ u_core/u_fft/u_control/c1_twiddle[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    3  0.0160  0.1267  0.3873  2.6974 ^ u_core/u_fft/u_control/c1_twiddle[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
               0.0830  0.0020  8.4185 ^ u_core/u_fft/u_bank_1/words[3][21]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    1  0.0117  0.0909  0.1656  7.6897 ^ u_core/u_crg/u_gate_fft/u_cell/GCLK (sg13g2_slgcp_1)
    1  0.0059  0.0574  0.1500  8.4998 ^ u_core/u_fft/u_bank_1/clockgate$_32/GCLK (sg13g2_slgcp_1)
               0.0556  0.0011  8.6228 ^ u_core/u_fft/u_bank_1/words[3][21]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                      -0.2000  8.4228   clock uncertainty
                       0.1994  8.6222   clock reconvergence pessimism
                      -0.3329  8.2893   library setup time
                              -0.1292   slack (VIOLATED)

The worst SRAM read has a single arc, the tone memory's access time (C3)::

               0.0789  0.0008  2.3669 ^ u_core/u_tone0/u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    1  0.0133  0.0820  5.5862  7.9531 ^ u_core/u_tone0/u_macro/B_DOUT[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)
               0.0615  0.0007  7.9538 ^ u_core/u_tone0/b_read_data[2]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
               0.0518  0.0010  8.5995 ^ u_core/u_tone0/b_read_data[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                      -0.2000  8.3995   clock uncertainty
                       0.1984  8.5979   clock reconvergence pessimism
                      -0.3262  8.2717   library setup time
                               0.3178   slack (MET)

5 The first attempt at the grade
================================

Only deep datapath logic binds. The FFT's bank writes miss by 0.129 ns, the
direct-bin multiplier by 0.006 ns and the canceller's weights by 0.003 ns,
and the CORDIC and the tone loop's NCO follow at +0.063 and +0.156 ns. Each
worst path has 5.9 to 6.1 ns of cells in 24 to 34 stages against a period
of 6.667 ns, and 0.02 to 0.07 ns of wire, so placement has little to give.
The netlist of E2 was synthesized and repaired for 7.272 ns. Synthesis at
the grade's period is therefore the main fix, for the cone of
c1_twiddle[0] above all, which starts 33 of the 36 misses and 181 of the
432 endpoints under +0.3 ns.

Skew costs every binding path as well. On the worst path the launching
register is reached 0.354 ns after the capturing one, and CRPR gives back
0.199 ns, which leaves 0.155 ns, more than the miss. The paths that leave
the bank registers have +3.09 ns (u_bank_1) and +3.18 ns (u_bank_0), and the
path into c1_twiddle[0] has +3.47 ns (C4). Useful skew, a later clock at the
banks' leaf gates or an earlier one at u_control, thus has room on the setup
side. Delaying the banks' clocks takes hold margin from the paths that
enter the banks, whose worst hold is +0.152 ns at the fast corner (a scan
input fed from the butterfly, C2), so the hold side must be judged with any
skew that is set.

The SRAM reads come next at +0.318 ns, with no logic to remove. The tone
memory's access time is 5.586 ns, and the read register's clock arrives
0.435 ns before the macro's. The read registers' outgoing paths have
+2.93 ns (C4), so a later clock at the read registers suits this class,
with the registers kept next to their macro. Their worst hold is +0.148 ns
at the fast corner (C2). The leaf-gate enables follow at
+0.392 ns, with a skew of +0.559 ns, since the gate's clock pin is reached
well ahead of its enable register. The root-gate enables have the
largest skew of all (+1.657 ns) but +4.068 ns of slack, so the placement of
the root gates and their enable registers needs no change for the grade.
Recovery, ports and crossings keep more than 1.8 ns.

6 Metal fill
============

The sign-off command reads the DEF, so it does not see the metal fill of
the GDS. Run F6 (Metal fill in the timing, section 7) measured the fill's
cost on the final layout of E2 in function mode at the slow corner. The
worst setup slack fell from +0.172 ns without fill to +0.014 ns with
grounded fill, a cost of about 0.16 ns. The grade therefore needs a
sign-off setup slack above that cost, not merely above zero. In C2, 218
endpoints lie under +0.16 ns (121 FFT, 42 channelizer, 41 canceller, 13
CORDIC and 1 other). The cost was measured at 7.272 ns on the paths that
bound there, and the binding paths here have short wires, so ``make
fill-timing`` must be repeated on the grade's layout.

7 Checks of the target
======================

The target was seen to fail, with exit status 2, on the following bad
inputs:

- a sign-off folder without the fast corner's SPEF::

      endpoint-classes: no SPEF build/classes150/missing_spef/parasitics/fast_1p32V_m40C.spef

- a layout that does not exist::

      endpoint-classes: no layout build/classes150/none/dufur_chip.def

- a sign-off report whose inputs hold another DEF checksum::

      endpoint-classes: build/classes150/other_layout did not judge build/flow/final/dufur_chip.def

- a SPEF cut off after 20 MB::

      [ERROR STA-1670] .../bad_spef/parasitics/slow_1p08V_125C.spef line 751365, syntax error

- the release's period (no ``GRADE``) against S150-E2::

      FAIL CORE_PERIOD is 7.272 ns, and the sign-off run timed 6.667 ns
      FAIL func_slow_1p08V_125C: worst setup slack +0.4758 ns, sign-off -0.1292 ns
      FAIL func_slow_1p08V_125C: 0 setup endpoints miss, 36 at sign-off

The typical corner, which the target leaves out by default, agreed with
S150-E2 in one trial session (+1.8662 ns setup, +0.1044 ns hold).

8 Not checked
=============

The following was left out.

- An endpoint whose paths fall into two path groups is classed by its worst
  path alone. In C3, 211 endpoints have a second group, most of them
  registers of the packet interface and the ADC capture unit that the host
  and ADC clocks reach under set_max_delay, so the crossing class shows
  fewer endpoints than there are crossing paths.
- The hold classes follow the unit names only. Most paths under +0.3 ns at
  the fast corner are single cell arcs into scan inputs.
- The room for useful skew was read for the FFT's c1_twiddle[0] and bank
  registers and the tone memory's read registers alone (C4), and not for
  their hold at the fast corner.
- No run included the metal fill.

9 Commands
==========

The runs were made from the repository's root, and their results lie under
$B, which is build/classes150. The Makefile includes flow/timing_classes.mk,
so the commands are given as ``make endpoint-classes``. C1 to C3 were run
before the include was added and named the file with ``-f`` instead, which
would now read it twice.

S150-E2, in build/grade_150/signoff/e2_slack::

    signoff run signoff/dufur_150.toml -D flow=build/flow -j 4 --only slack --out build/grade_150/signoff/e2_slack

C1 (36 s) and C2 (73 s), with four sessions of one thread each::

    make endpoint-classes GRADE=150 -j4 \
        CLASSES_LAYOUT=build/flow/final/dufur_chip.def CLASSES_SIGNOFF=build/grade_150/signoff/e2_slack \
        CLASSES_THRESHOLD=0.0 CLASSES_OUT=$B/threshold_0.0

    make endpoint-classes GRADE=150 -j4 \
        CLASSES_LAYOUT=build/flow/final/dufur_chip.def CLASSES_SIGNOFF=build/grade_150/signoff/e2_slack \
        CLASSES_THRESHOLD=0.3 CLASSES_OUT=$B/threshold_0.3

C3 (167 s)::

    make endpoint-classes GRADE=150 \
        CLASSES_MODES=func CLASSES_CORNERS=slow_1p08V_125C \
        CLASSES_LAYOUT=build/flow/final/dufur_chip.def CLASSES_SIGNOFF=build/grade_150/signoff/e2_slack \
        CLASSES_THRESHOLD=5.0 CLASSES_OUT=$B/threshold_5.0

Each session writes classes_MODE_CORNER.txt (the summary),
classes_MODE_CORNER.tsv (every endpoint under the threshold with its class
and terms) and paths_MODE_CORNER.rpt (the worst path of each class in full).
