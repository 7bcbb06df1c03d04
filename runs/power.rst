.. ============================================================================
.. power.rst
.. Workload power and the datapath clock requests
.. ============================================================================

==========================================
Workload power and datapath clock requests
==========================================

1 Runs
======

Each run below changed the RTL, went through ``make place`` (synthesis to
detailed placement, 3 threads) and then ``make power`` on that placement
(three netlist simulations of the workload, two-tone and idle runs, then the
power analysis at the typical corner with the estimated clock tree). W0 is
the RTL as it stood, measured the same way on an earlier placement. Power is
standard-cell power with the clock tree in mW, and the ratios are of the
full-load figure of the same run.

===  ======================================  =========  =========  =====  =========  ====
Run  Change                                  Full load  Two tones  Idle   Two tones  Idle
===  ======================================  =========  =========  =====  =========  ====
W0   RTL as it stood                         28.99      23.22      3.80   80.1%      13.1%
W1   FFT clock only for its own work         29.17      22.89      4.28   78.5%      14.7%
W2   Canceller and tone clocks per bin       29.05      22.16      4.06   76.3%      14.0%
W3   FFT bin slots per bin, halves held      29.31      21.97      4.13   74.9%      14.1%
W4   Direct-bin unit, own cnl and tlp gates  28.15      20.21      4.46   71.8%      15.9%
W5   W4 with the packet register gates       25.64      17.53      1.88   68.4%      7.3%
===  ======================================  =========  =========  =====  =========  ====

The two-tone limit of 70% is missed by every run, and the idle limit of 15%
is met by every run. Each unit below includes its own branch of the clock
tree. The open share is the fraction of core cycles in which the root gate's
enable is high in the two-tone run.

===  =========  =========  ==========  =========  ==========  ==========  =====
Run  FFT full   FFT two    FFT open    Tone full  Tone two    Tone open   Trunk
===  =========  =========  ==========  =========  ==========  ==========  =====
W0   6.82       5.14       100%        7.50       3.79        44.5%       1.85
W1   6.35       4.11       70.9%       7.61       3.93        44.5%       2.27
W2   6.54       4.21       70.9%       7.50       3.31        35.5%       2.05
W3   6.63       3.88       62.7%       7.59       3.35        35.5%       2.16
===  =========  =========  ==========  =========  ==========  ==========  =====

"Tone" is the canceller and tone loop together. The channelizer takes 8.0 to
8.2 mW in both workloads of every run. The trunk grew by 0.2 to 0.4 mW from
W0. Part of that is the FFT's tail counter, which W1 put on the trunk, and
part is the spread between placements, since W2 and W3 carry the same trunk
logic as W1 and read 2.05 and 2.16 mW. This growth is most of the rise of
the idle ratio.

2 Changes
=========

2.1 W1, FFT requests
--------------------

In W0 the FFT root gate was open in every cycle of both workloads: the
channelizer requested it for all 96 multiply-accumulate cycles, and fft_busy
held it from branch 0 to the last bin slot. The request now asks for the
edges that compute something. The channelizer's branch_request gives the edge
that takes each branch, and the next one for branches 16 to 31. The FFT's
fft_request covers the operations in its pipeline, every tail step on the FFT
path and the bin slots. On the direct-bin path the unit stops for the 26
cycles between its last direct step and its first slot. Its tail counter
therefore runs on the ungated trunk, which also drives fft_busy, now kept only
for the datapath-busy flag. The program ROM is held at its idle word on the
direct path, so that the bank read ports stop toggling, and the product sum
of the combine stage is held at zero outside rotations and splits. The FFT
fell by 1.03 mW at two tones and by 0.47 mW at full load, so the ratio moved
by 1.6 points only.

2.2 W2, canceller and tone loop requests
----------------------------------------

The canceller's request held both clocks from bin_first until the last tone
was issued, and bin_soon covered slots -3 to 16 whatever the enabled bins. The
FFT now raises bin_soon only in the two cycles before bin_first and each
written bin and in its cycle, and the canceller asks for its clock while a
tone whose bin is written waits for issue, instead of while any enabled tone
is not yet issued. The shared gate of the two units is open in 35.5% of the
cycles at two tones, against 44.5%, and 45.5% at full load.

2.3 W3, FFT bin slots and butterfly halves
------------------------------------------

On the direct path the tail request now covers the slot of bin_first and of
each written bin and the slot after it, which clears the strobes, instead of
all 18 slots. The inputs of the rounding halves of the butterfly are held at
zero outside butterfly writes, because on the direct path every direct step
toggled them and, through the write multiplexers, the data pins of all 16
working words. The FFT gate is open in 62.7% of the cycles at two tones and
the banks fell from 0.31 to 0.19 mW.

3 Cause of the remaining gap
============================

At two tones the channelizer, capture, packet interface, trunk, clock and
reset unit and memory wrappers take 14.7 mW, half of the full-load figure,
and do the same work in both workloads. The 70% limit leaves 5.8 mW for the
FFT, canceller and tone loop, which take 7.2 mW in W3. The FFT is the larger
part. Its direct path needs edges in every cycle from branch 16 to 31 plus
four, because two tones take two multiplier cycles per three-cycle branch
step. Its 30 multiplier cycles per frame are more than the 28 that the FFT
path takes for eight tones in odd bins, since that path skips every trivial
twiddle and splits only the four pairs in use. The canceller and tone loop
run about 27 cycles per tone, so two tones issued two cycles apart keep them
open for 39 cycles against 50 for eight.

Three levers remain that these runs did not take:

- Separate requests for the canceller and tone loop, so that the canceller
  stops between its state read and the phasor write. The clock and reset
  unit's bench holds both gates to one shared request.
- A second gate inside the FFT for the working words and split registers,
  which the direct path never uses. It needs scan_en at the FFT.
- Clock power of the packet interface's core side, on the ungated trunk in
  every workload.

Together they are estimated at 0.5 to 1 mW at two tones, which would not
reach 70% either, so the limit needs a change of the budget or of the
architecture.

4 Checks
========

Each run passed ``make unit-fft unit-chn unit-loop unit-infra unit-pkt``,
``make bench-verilator`` and ``make equiv`` on its own placement. The
four-state ``make bench-sim`` was run on W2 and W3, whose RTL contains W1,
but not on W1 alone. W3 ran the 11 cases that the bench now has, in both
simulators, the other runs the nine that it had then. Every case of every run
is bit for bit with the model. The synthesized netlist of W3 has 93.2% of its
flip-flops behind a clock gate.

Two mutated copies checked that the bench sees the requests. Without the
slot after each bin in the FFT request, two_tones and bist_refused failed on
the canceller's assertion that no tone waits at bin_first. Without the
canceller's term for a written tone that waits, every case passed, because
the issue order grants a ready tone in the cycle after the previous issue,
so issue_valid already holds the clock. The term is kept for a later issue
order that does not.

Not run: clock tree, routing and sign-off of these netlists. Placement
slack is read with ideal clocks, and the new trunk flip-flops in the FFT and
the gating paths of the new requests are not yet timed with a real tree.
Power is at the typical corner with the estimated tree, and the macros are
not in the totals.

5 Breakdown of run E1
=====================

The routed layout of run E1 (RTL of commit 6196818, unchanged up to commit
901c755) was measured with ``make power POWER_STAGE=final`` at the typical
corner, with extracted wires and the activity of the three netlist runs over
their steady windows. The target now writes power_breakdown.rpt beside
power.rpt. Every cell is counted in one unit and one class:

- Tree: clock buffers, inverters and the two test clock muxes, with the nets
  they drive.
- Gates: root and leaf clock gates, with the nets they drive.
- Clock pins: the internal power of the registers in a second pass of the
  timer in which every register D and Q net keeps its duty but has no
  toggles, so that only the clock edge is charged.
- Registers: the rest of the registers' power.
- Logic: every other standard cell.
- Leakage of every class.

A leaf gate and the tree under it are counted in the unit of the gate, and a
root gate and the tree under it in the unit of its branch. The clk_host tree
is counted in u_pkt and the ADC trees in u_cap. The ungated core tree from
the pad to the root gates, leaf gates and registers is the trunk. SRAMs and
pads are reported apart and are not part of the ratios.

5.1 Units and classes
---------------------

The full-load workload is broken down in the following table, in mW.

================  ======  ======  ==========  =========  ======  =======  ======
Unit              Tree    Gates   Clock pins  Registers  Logic   Leakage  Total
================  ======  ======  ==========  =========  ======  =======  ======
u_chn             2.118   0.662   1.256       1.761      2.356   0.001    8.155
u_fft             1.313   0.843   0.423       1.257      2.183   0.003    6.022
u_cnl             0.976   0.503   0.376       0.547      0.916   0.004    3.323
u_tlp             0.863   0.492   0.471       0.708      0.999   0.003    3.536
u_pkt             0.298   0.280   1.371       0.124      0.073   0.002    2.149
u_cap             0.371   0.031   0.333       0.122      0.105   0.000    0.962
u_mbist           0.000   0.002   0.000       0.000      0.090   0.000    0.092
u_crg             0.000   0.000   0.065       0.003      0.007   0.000    0.075
Memory wrappers   0.253   0.188   0.401       0.496      0.197   0.001    1.536
Glue              0.000   0.000   0.006       0.001      0.147   0.000    0.153
Trunk             1.963   0.000   0.000       0.000      0.000   0.000    1.963
Standard cells    8.155   3.001   4.703       5.021      7.072   0.014    27.966
================  ======  ======  ==========  =========  ======  =======  ======

The two-tone workload is broken down in the following table, in mW.

================  ======  ======  ==========  =========  ======  =======  ======
Unit              Tree    Gates   Clock pins  Registers  Logic   Leakage  Total
================  ======  ======  ==========  =========  ======  =======  ======
u_chn             2.118   0.662   1.256       1.744      2.371   0.001    8.152
u_fft             0.975   0.638   0.285       0.517      1.051   0.003    3.469
u_cnl             0.662   0.338   0.154       0.114      0.175   0.004    1.448
u_tlp             0.516   0.270   0.131       0.185      0.261   0.003    1.366
u_pkt             0.281   0.270   1.342       0.044      0.026   0.002    1.966
u_cap             0.371   0.031   0.333       0.110      0.096   0.000    0.942
u_mbist           0.000   0.002   0.000       0.000      0.077   0.000    0.079
u_crg             0.000   0.000   0.065       0.004      0.007   0.000    0.076
Memory wrappers   0.238   0.178   0.379       0.435      0.148   0.001    1.378
Glue              0.000   0.000   0.005       0.001      0.109   0.000    0.116
Trunk             1.963   0.000   0.000       0.000      0.000   0.000    1.963
Standard cells    7.124   2.389   3.951       3.154      4.322   0.014    20.954
================  ======  ======  ==========  =========  ======  =======  ======

The idle workload is broken down in the following table, in mW.

================  ======  ======  ==========  =========  ======  =======  ======
Unit              Tree    Gates   Clock pins  Registers  Logic   Leakage  Total
================  ======  ======  ==========  =========  ======  =======  ======
u_chn             0.000   0.002   0.000       0.000      0.000   0.001    0.003
u_fft             0.000   0.006   0.012       0.000      0.000   0.003    0.021
u_cnl             0.000   0.002   0.001       0.000      0.000   0.004    0.007
u_tlp             0.000   0.002   0.001       0.000      0.000   0.003    0.006
u_pkt             0.249   0.255   1.279       0.020      0.006   0.002    1.811
u_cap             0.039   0.003   0.000       0.013      0.010   0.000    0.065
u_mbist           0.000   0.002   0.000       0.000      0.000   0.000    0.002
u_crg             0.000   0.000   0.061       0.000      0.000   0.000    0.061
Memory wrappers   0.000   0.008   0.021       0.000      0.000   0.001    0.030
Glue              0.000   0.000   0.001       0.000      0.023   0.000    0.024
Trunk             1.963   0.000   0.000       0.000      0.000   0.000    1.963
Standard cells    2.250   0.280   1.376       0.034      0.040   0.013    3.994
================  ======  ======  ==========  =========  ======  =======  ======

The clock network (tree, gates and clock pins) takes 15.9 of 28.0 mW at full
load, 13.5 of 21.0 mW at two tones and 3.9 of 4.0 mW idle. A register that
holds its value costs about 21 fJ a clock edge at its clock pin, or 2.9 uW
at 137.5 MHz.

5.2 Clock branches
------------------

The branches are listed in the following table. Open is the share of core
clock edges that the root gate passes, from the toggles of its output against
those of its clock pin. The share of time that its enable register is high
agrees with it to 0.1 points in every run. Flops counts the registers on the
branch, and direct those behind no leaf gate. Power is at two tones, in mW,
with the clock pins of the direct and leaf-gated registers together.

================  =====  =====  =====  ======  =====  =====  =====  =====  =====
Branch            Tree   Gates  Flops  Direct  Open   Open   Tree   Gates  Clock
                  cells                        full   two    two    two    pins
================  =====  =====  =====  ======  =====  =====  =====  =====  =====
clk_core, trunk   516    130    973    396     -      -      2.002  0.284  1.238
clk_chn           561    222    1061   39      100%   100%   2.350  0.810  1.600
clk_fft           873    395    1896   18      82.7%  62.7%  0.969  0.631  0.262
clk_cnl           1015   443    2243   93      45.5%  35.5%  0.667  0.351  0.158
clk_tlp           722    291    1419   20      45.5%  35.5%  0.516  0.280  0.132
clk_cap           33     6      43     18      100%   100%   0.137  0.030  0.076
clk_mbist         37     6      52     31      0%     0%     0.000  0.002  0.000
clk_adc           59     1      313    313     100%   100%   0.196  0.001  0.273
clk_adc, root     20     0      11     11      -      -      0.039  0.000  0.011
clk_host          116    1      658    186     -      -      0.248  0.001  0.201
================  =====  =====  =====  ======  =====  =====  =====  =====  =====

Every root gate is closed in the idle run, where the trunk, the ADC root and
the host tree alone run. The trunk's tree serves the packet interface almost
alone. Of its 1.96 mW, shared out by the sinks under each tree cell, 1.77 mW
go to u_pkt (0.37 mW to the 102 leaf gates of the frame builder, 0.35 to the
staging registers of u_coef, 0.39 to u_config and 0.33 to u_status), 0.11 mW
to the 17 registers of u_crg and 0.02 mW to the root gates.

5.3 FFT blocks
--------------

The FFT's blocks are listed in the following table, in mW, each with the
leaf gates and trees under its own gates. The twiddle ROM u_twiddle has no
hierarchy of its own in the netlist and counts in u_multiplier. The branch
tree is the tree under the root gate, and outside are cells outside the FFT's
hierarchy that feed it, such as repair buffers.

==============  =====  =========  =========  ============
Block           Flops  Full load  Two tones  Two tones,
                                             clock part
==============  =====  =========  =========  ============
u_input         306    0.303      0.238      0.104
u_multiplier    160    1.078      0.994      0.281
u_combine       350    0.451      0.580      0.258
u_output        47     0.146      0.047      0.020
u_control       251    0.295      0.204      0.166
u_bank_0        352    0.569      0.093      0.091
u_bank_1        352    0.571      0.091      0.091
u_butterfly     88     0.735      0.172      0.070
Own logic       0      0.619      0.109      0.000
Outside         1      0.180      0.123      0.000
Branch tree     -      1.075      0.816      0.816
Total           1907   6.022      3.469      1.898
==============  =====  =========  =========  ============

At two tones the multiplier, combine stage and branch store (u_input) take
1.81 mW, which is the direct-bin work. The banks and butterfly take 0.36 mW,
0.25 mW of it the clock of their leaf gates while the branch is open.

5.4 Packet interface
--------------------

The packet interface's 1.69 mW at two tones (1.56 mW idle, without the tree)
is almost all clock. 1.10 mW are the clock pins of 374 registers on the
trunk that stand behind no gate: the coefficient staging registers of u_coef
(119, 0.35 mW), u_config (92, 0.27 mW), u_status (88, 0.26 mW), the frame
builder (48, 0.14 mW), the read side of the packet FIFO (16), the decoder (8),
a synchronizer (2) and one register outside the blocks. About 0.2 mW are the
clock pins of the host domain's registers (receiver, link and the FIFO's
write side), 0.27 mW the 125 leaf gates, whose clock pins switch in every
cycle, and 0.07 mW the data. The trunk's tree to these registers and gates
adds 1.77 mW.

The RTL gives most of these registers gates of their own (u_gate_staging,
u_gate_register, u_gate_count, u_gate_timer, u_gate_state, u_gate_record,
u_gate_frame, u_gate_read and u_gate_deframe), but the netlist of E1 holds
none of them. Synthesis left them out, and of the explicit gates of the
packet interface only u_packet_fifo/u_gate_entry remains.

5.5 Levers
----------

The levers below are estimated from the figures of E1. A two-tone cut alone
lowers the ratio by 3.6 points a mW, and a cut of the shared part, which the
full load takes too, by 0.9 points a mW. The 70% limit needs 1.38 mW less at
two tones alone. Savings are in mW, and each ratio is that of the lever
alone.

=====  ==============================================  ==================  =========  =========  =====
Lever  Change                                          Class               Two tones  Full load  Ratio
=====  ==============================================  ==================  =========  =========  =====
a      Direct-bin path in a unit of its own with the   FFT tree, gates,    1.0        0.0        71.4%
       branch store, FFT branch closed                 clock pins, logic
b      Separate canceller and tone loop requests       Tree, gates,        0.6        0.7        74.4%
                                                       clock pins
c      Lane subtrees stopped in free cycles, one gate  Tree, clock pins    0.4        0.4        74.6%
       a capture FIFO entry
d      Trunk registers of u_pkt behind gates           Clock pins, trunk   2.2        2.2        72.8%
                                                       tree
e      Frame builder's leaf gates behind its own       Gates, trunk tree   0.5        0.5        74.5%
       gates
f      Read data registers of the memory wrappers      Clock pins,         0.9        1.0        74.4%
       removed                                         registers
=====  ==============================================  ==================  =========  =========  =====

For lever a the FFT's 3.47 mW at two tones fall to its leakage, and the new
unit takes about 2.4 mW: the multipliers, combine stage and branch store as
they run now (1.81 mW), its part of the control (0.1 mW) and a branch tree
for about 200 leaf gates (0.44 mW). At full load the FFT path does the same
work.

Lever b was measured on E1's RTL in a simulation of the same windows, whose
shared request is high in 35.45% of the cycles at two tones and 45.45% at
full load, as the gate of E1. A canceller request of bin_soon and cnl_busy
would be high in 22.7% and 32.7% of the cycles, and a tone loop request of
tlp_busy, raised two cycles early, in 23.6% and 34.5%. The tree under each
root gate, its leaf gates and its direct clock pins scale with the open
share, so the two branches save 0.63 mW at two tones and 0.66 mW at full
load, and the ratio hardly moves.

The trunk's branch cannot be gated as a whole, but its tree follows the
registers under it, so lever c covers only the channelizer and ADC branches.
The channelizer's branch feeds the history writes in every cycle of a frame,
so only the lanes' subtrees can stop in the 14 free cycles, and the capture
FIFO's 256 entry registers on clk_adc have no leaf gate. Lever d keeps the
timer of u_status running and takes 70% of that block. Levers d and e are
the RTL's own gates of section 5.4 kept through synthesis. Lever f needs a
change of the wrapper rule in section 4 of the Dufur-PM chip specification
and of the channelizer's read timing.

All six together give about 15.3 mW at two tones and 23.2 mW at full load,
66.0%, and without lever f 67.0%. Levers a, d and e alone give 68.3%, and
idle falls to about 1.3 mW (5.1%).

6 Release figures of run E1
===========================

``make power POWER_STAGE=final POWER_RUN=E1`` now also lists each SRAM and
each kind of pad with the Liberty views that the kit holds for it, and the
whole chip. Every SRAM and pad cell of the design has typical, slow and fast
views, so none is marked as an estimate for a missing corner. The SRAMs'
Liberty gives a fixed energy per access, and the output pads' figure holds
their 3.3 V side with the 10 pF board load of the constraints. The figures
at the typical corner are given in the following table, in mW.

=============================  =========  =========  =====
Part                           Full load  Two tones  Idle
=============================  =========  =========  =====
Standard cells                 27.966     20.954     3.994
Clock tree, within the above   8.151      7.120      2.247
SRAMs, six macros              19.051     17.383     0.118
Pads (25 inputs, 17 outputs)   17.714     5.332      0.295
Chip                           64.730     43.670     4.407
=============================  =========  =========  =====

``make ir-map`` now analyses the drop at 1.25 times each instance's
full-load power and fails unless both rails stay within 2% of 1.2 V. The
package, the bond wires and the pads' own current are left out, each supply
bond pad is an ideal source, and the drop is static. On E1 the analysis draws
35.0 mW of standard cells and 23.8 mW of SRAMs, with the results in the
following table.

====  =====  =====  =====  ==================  =========================================
Rail  Worst  Share  Mean   Worst at x, y       Pin
      (mV)          (mV)   (um)
====  =====  =====  =====  ==================  =========================================
VDD   14.31  1.19%  5.92   1242.0, 1667.3      u_core/u_chn/u_sum/_0733_
VSS   11.48  0.96%  5.50   1242.7, 1814.1      u_core/u_chn/g_lane[2].u_lane/product_high[1]
====  =====  =====  =====  ==================  =========================================

Both rails pass. The worst pins lie in the channelizer's logic just east of
the coefficient macro, between it and the history pair, about 650 um from the
nearest supply bond pad. runs/ir_map.png still shows the earlier analysis at
full load and is to be drawn again on the final layout.

Each changed check was seen to fail. The drop check failed with the powers
scaled by 3 (2.86% and 2.30%, after drawing the picture), with a scale that
is not a number, and with an instance table cut to its first 1,000 lines.
The power target failed without the breakdown report's path, and a copy of
the breakdown without the host clock's pad stopped on the two clock cells
that then lie on no known branch.

7 Fourth attempt, runs W4 and W5
================================

The breakdown of section 5 put the two-tone-only levers first. Run W4 is
commit e1bc175, in which the direct-bin path leaves the FFT unit for a unit
of its own (u_direct) on its own root gate, the FFT branch stays closed in
every cycle of a frame with two or fewer tones, and the canceller and tone
loop gates take separate requests. Run W5 is commit 6777778, which adds the
packet interface's register gates (lever d of section 5.5) to W4. Both were
measured like W0 to W3, at placement with the estimated clock tree, each
with its own full-load figure. W4 was also routed through the ECO stage of
the flow and measured with ``make power POWER_STAGE=final`` on its extracted
wires.

The figures in mW are given in the following table.

==========================  =========  =========  =====  =========  =====
Run                         Full load  Two tones  Idle   Two tones  Idle
==========================  =========  =========  =====  =========  =====
W3, placed                  29.31      21.97      4.13   74.9%      14.1%
W4, placed                  28.15      20.21      4.46   71.8%      15.9%
W4, routed                  26.87      19.21      4.01   71.5%      14.9%
W5, placed                  25.64      17.53      1.88   68.4%      7.3%
==========================  =========  =========  =====  =========  =====

The direct-bin unit takes 1.99 mW at two tones in W4, with its branch tree
0.71 mW, where the FFT's 3.88 mW of W3 stood. Of it the multiplier pair
takes 0.94 mW and the accumulators 0.45 mW, the work of the direct bins that
stays. The FFT takes 0.05 mW at two tones and its branch tree none. The bin
slot sequencer runs on the trunk, and the trunk tree of the W4 placement
read 2.45 mW against 2.16 mW in W3, which raised idle above its limit. In
W5 the packet interface falls from 1.82, 1.67 and 1.55 mW to 0.54, 0.32 and
0.27 mW in the three workloads, and the trunk tree from 2.45 to 1.14 mW,
since about 460 of its sinks now sit behind gates. Both limits are met at
placement in W5, with 1.6 points of margin at two tones. The routed figures
of the final layout are given in the README's table of targets.

