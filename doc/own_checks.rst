.. ============================================================================
.. own_checks.rst
.. Checks of the targets that sign-off does not measure
.. ============================================================================

==========
Own checks
==========

Four targets of the Dufur-PM chip specification are not measured by the
sign-off command: the core clock insertion delay from the pad (section 8),
the selection of memories in the idle workload (section 4), the idle and
two-tone power against full load, and the static IR drop at full load as a
map (section 6). Each has a check of its own, which prints its figures and
exits non-zero on a miss. The first two are run by make from
tests/own/own.mk, the power and IR checks from flow/power.mk.

The same make file runs the testbench with assertions on the RTL's internal
signals, from random power-up states, and with faults in the SRAMs for BIST
to find, on the RTL and on the final netlist (sections 5 to 7). The sign-off
bench may not reach inside the design, so these assertions are bound in
here. The scan chains, unknown outputs and clock gating of the final netlist
are checked as well (sections 8 and 9). On the spare levels of release 1.2
the spare cell clusters are measured too (section 10), and on the 150 MHz
grade's spare level the sign-off's slack with grounded fill (section 11).
The clear of the output pins by a reset is timed on each level's views
(section 12), and the space beside wide TopMetal2 lines is measured on each
level's GDS (section 13).

1 Core clock insertion
======================

1.1 Measurement
---------------

The insertion delay is measured at the slow corner (1.08 V, 125 C) on the
final layout, in OpenROAD's timer with the function-mode constraints and
propagated clocks. It runs from the input pin of the core_clk pad cell
(pad_core_clk/pad, sg13g2_IOPadIn) to the clock pin of every sink of
clk_core, for the rising edge at both ends. The sinks are the clock pins of
flip-flops, latches, macros (functional and BIST clocks) and clock gates.

The pad cell's own delay is counted. The board's driver is not, although it
sets the slew at the pad's input (sg13g2_buf_4 in the constraints). Note that
the sign-off command's clock latency figure is a mean arrival at the
registers, counted from the clock's edge at the port, so it includes that
driver (about 0.3 ns at the slow corner) and is not the latest sink. The
latency reports of the flow's own stages count from the port too, and there
the layout tool's timer gives the driver about 2.4 ns, so they show about
4 ns where this check finds 2 ns.

Parasitics are taken in the following order:

1. The slow-corner SPEF of a sign-off run whose exported layout is identical
   to the one checked.
2. Extraction of the routed wires with the platform's rules, with the
   capacitance scaled by 1.12 as the sign-off command takes max RC at the
   slow corner.
3. An estimate from placement, for a layout without wires.

The limit is applied to the delay with the constraints' 5% late derate.
The nominal delay is printed beside it. The skew of each tree is the spread
of nominal insertion delays among its flip-flops.

The same check finds the root gates by query, as the clock gates of u_crg
that clk_core reaches, and fails unless each lies within 30 µm (Manhattan)
of the core centre, where the trunk ends and the clock-tree script places
them. The limits are listed in the following table.

=========================================  ==========
Quantity                                   Limit
=========================================  ==========
Pad pin to any clk_core sink, late derate  3.5 ns
Root gate from the core centre             30 µm
=========================================  ==========

1.2 Result
----------

``make clock-insertion`` was run on the final layouts of release 1.6, E6
and K9, as steps of run M13. Its parasitics are the slow-corner SPEF of the
sign-off runs R22 and R23, which exported those very layouts. The results
are listed in the following table.

==============================  ================  ================
Quantity                        E6                K9
==============================  ================  ================
Parasitics                      Sign-off SPEF     Sign-off SPEF
clk_core sinks                  9,040             9,040
Pad cell delay (late)           0.137 ns          0.137 ns
Insertion, late derate, max     2.304 ns          2.072 ns
Insertion, nominal, max         2.194 ns          1.973 ns
Insertion, late derate, min     0.686 ns          0.432 ns
Skew clk_core (7,554 flops)     0.290 ns          0.301 ns
Skew clk_adc (306 flops)        0.154 ns          0.126 ns
Skew clk_host (660 flops)       0.082 ns          0.092 ns
Root gates from the centre      6.0 to 17.3 µm    6.5 to 21.2 µm
Verdict                         Pass              Pass
==============================  ================  ================

The latest sinks are the read data registers of u_ofifo's port A on E6
(a_read_data[14], 2.304 ns) and of u_tone1's port A on K9
(a_read_data[31], 2.072 ns), and the earliest are the root clock
gates. All seven root gates, u_gate_direct included, stand in one column
at the core centre on both layouts. No sink is over the limit.
The check was seen to fail on the placed layout before the clock tree
(release 1.3's netlist), where the latest sink lies 28.2 ns from the pad and
the seven root gates lie 172 to 516 µm from the centre.

2 Idle memory selection
=======================

2.1 Measurement
---------------

The testbench's idle run (``+test=idle``) is simulated on the RTL in
Verilator. A monitor is bound into each SRAM wrapper and watches the macro's
MEN and BIST_MEN pins of both ports. It samples them at every falling edge of
the ungated core clock, so an enable that is high while the macro's clock
gate is closed is still counted. A cycle in which any of these pins is high
or unknown counts as selected.

The idle window opens at the first periodic status frame after the last
packet, as the idle window of the power measurement does, and closes at the
end of the run. Cycles before the window belong to the configuration, which
loads the coefficients into u_coef and sends status frames through u_ofifo.
They are reported and not judged. Port B of u_ofifo is in the host domain
and is sampled at core clock edges too, for the report only.

===================================  ======
Quantity                             Limit
===================================  ======
Selected cycles in the window,       0
every macro but u_ofifo
===================================  ======

The idle run must also pass the testbench's own checks.

2.2 Result
----------

``make idle-memories`` was run on the RTL of run E2. The window ran
from 39,542 ns to the end of the run at 92,697 ns, about 7,310 of 12,747
core cycles. The selected cycles are listed in the following table.

========  =============  ======  =====  ==========  =====  ==========
Instance  Configuration  Window  A_MEN  A_BIST_MEN  B_MEN  B_BIST_MEN
========  =============  ======  =====  ==========  =====  ==========
u_coef    96             0       0      0           0      0
u_hist0   0              0       0      0           0      0
u_hist1   0              0       0      0           0      0
u_tone0   0              0       0      0           0      0
u_tone1   0              0       0      0           0      0
u_ofifo   60             210     56     0           154    0
========  =============  ======  =====  ==========  =====  ==========

The pin columns count the window only. The 96 configuration cycles of u_coef
are the 96 coefficient writes, and the 56 writes of u_ofifo in the window are
seven status frames of eight words. The check passes.

The check was seen to fail on two altered copies of the RTL, while the idle
run itself passed on both. With port A of the 256x32 wrapper enabled
whenever its reset is released, u_hist0, u_hist1, u_tone0 and u_tone1 were
each selected in all 7,310 cycles of the window. With the port B enable of
u_tone0 also taken from the output FIFO's write enable, u_tone0 was selected
in 56 cycles of the window.

3 Workload power ratios
=======================

3.1 Measurement
---------------

The testbench runs workload (eight tones, full load), two_tones and idle
are simulated on the gate-level netlist with the cells' Liberty functions,
and every net's activity is dumped over the steady-state window of each run.
The window opens only with test_mode and scan_en at 0 and stops the run if
either changes. The power of the standard cells with the clock tree is then
computed at the typical corner for each run, and the two ratios against full
load are compared with 15% and 70%.

``make power`` measures the placed design with an estimated clock tree.
``make power POWER_STAGE=final`` measures the routed design: its netlist
with the built tree, and wires extracted from the routing with the
platform's rules. The clock tree cells keep their simulated activity. The
check stops when the database holds no routed wires, when a driver has no
parasitics, or when a driven net has no activity. Macros and pads are
reported apart and are not part of the ratios.

3.2 Result
----------

``make power POWER_STAGE=final`` was run on the final layouts E6 and K9 as
steps of run M13. The standard-cell power with the clock tree is given in
the following table.

=====================  ==============  ==============  ==========================
Workload               E6              K9              Ratio to full load
=====================  ==============  ==============  ==========================
Full load              25.12 mW        25.35 mW        -
Two tones              17.28 mW        17.24 mW        68.8% and 68.0% (limit 70%)
Idle                   1.67 mW         1.71 mW         6.6% and 6.8% (limit 15%)
=====================  ==============  ==============  ==========================

Both ratios are met on both grades, so the target also passes with
``POWER_STRICT=1``. On E6 the clock tree takes 6.82 mW at full load, 0.93 mW
of it on the trunk, and without it two tones would be 65.3% and idle 3.0%.
Every one of the 64,886 driven nets of E6's routed netlist got simulated
activity. The report also gives the macros and pads apart, and E6's totals
are listed in the following table in mW.

==========================  =========  =========  ======
Part                        Full load  Two tones  Idle
==========================  =========  =========  ======
Standard cells              25.12      17.28      1.67
SRAMs                       18.84      17.30      0.12
Pads                        17.72      5.33       0.30
Chip                        61.68      39.91      2.08
==========================  =========  =========  ======

The pads' figure holds their 3.3 V side and the board load of the
constraints. The clock tree and the other standard cells are split by unit
and clock branch in the breakdown report beside the power report. On the
layout of release 1.2.1 (E2), where u_gate_direct stood away from the root,
two tones took 68.4% (16.98 of 24.82 mW); with the gate at the root the
direct-bin branch's tree takes 0.43 mW with two tones on E6.

4 Full-load IR map
==================

``make ir-map`` runs the static drop analysis of the routed design on VDD
and VSS at 1.25 times each instance's full-load power, taken from the power
check, with the five VDD and five VSS pads' bond pads as the only sources.
The specification's limit is 2% of the supply on each core rail at that
load. The analysis is static and leaves out the package, the bond wires and
the pads' own current, and it treats each bond pad as an ideal source. It
draws runs/ir_map.png, writes the worst drop of each rail and where it lies,
and fails when a rail exceeds the limit.

On the final layout E6, as a step of run M13, the analysis draws 31.41 mW
in the standard cells and 23.54 mW in the SRAMs, 1.25 times the figures of
section 3.2, and leaves out the pads' 22.15 mW. The worst drop of each rail
is given in the following table at the typical corner (1.20 V).

====  =========  =========  ==========  ==================  =======
Rail  Worst      Share      Mean        Worst at (µm)       Verdict
====  =========  =========  ==========  ==================  =======
VDD   16.73 mV   1.39%      5.48 mV     1244.7, 1681.7      Pass
VSS   11.83 mV   0.99%      5.13 mV     1240.4, 1678.1      Pass
====  =========  =========  ==========  ==================  =======

Both rails' worst drop lies north of the core centre, within 5 µm of each
other, at a clock buffer on VDD and at a cell of u_chn's branch summer on
VSS. At full load the sign-off command's own analysis of R22 gives 0.49% on
VDD and 0.51% on VSS.

5 Testbench assertions
======================

5.1 Measurement
---------------

``make bench-checks`` builds the testbench on the RTL in Verilator with the
assertions of tests/own/dufur_own_checks.sv bound into dufur_chip,
dufur_clock_reset, dufur_core and the three SRAM wrappers, and runs every run
of the bench followed by bist_faults. The assertions are listed in the
following table. Each instance prints a line beginning with OWN when it
starts and its counts at the end, and a run whose assertions did not start
fails.

===============  ==============================================================================
Assertion        Rule
===============  ==============================================================================
BIST gate        A clk_mbist edge at core edge M needs bist_request or mbist_busy in cycle
                 M - 2, and the enable register in cycle M needs one of them in cycle M - 1
ADC gate         No clk_adc edge from a reset of the ADC domain until capture_run is seen on
                 clk_adc_root, and none more than 5 root edges after capture_run was last seen
                 (two synchronizer stages and three held)
FFT gate         No clk_fft edge and fft_enable low in every core cycle with no frame on the
                 FFT path in flight, counted from its branch 0 (branch_fft set) to 19 cycles
                 after its bin_first (the last pair 16 cycles on, its second bin and two edges
                 past the request)
bin_first        Every frame that enters with branch 0 and no branch_fill leaves with exactly
                 one bin_first, in order and with the number and mask that it entered with
Idle selection   In the idle run, from 2 µs after the last packet to the end, no MEN or
                 BIST_MEN of any macro but u_ofifo is high at a falling core clock edge
Output link      At the chip's ports, out_valid and every out_data bit change only in the time
                 step of a host_clk rise, or within ``+link_window_ns`` of it in a netlist run,
                 from the first fall of rst_n and not while it is low or in test mode. Reset
                 packets executed while out_valid is 1 are counted by kind (datapath, output
                 link), and link_resets needs three of each
===============  ==============================================================================

The signals are those of the Dufur-PM chip specification (sections 3 and 6)
and of the clocks, resets and test document (section 2), so the assertions
hold across changes inside the units. The FFT assertion follows the rule of
section 6.1 that the FFT's branch stays stopped while no frame on the FFT
path is in flight, which covers every cycle of a frame with two or fewer
tones that does not overlap an FFT tail.

The output link assertion follows the interface specification (section
4.1), which lets out_data and out_valid change only after the rising edge of
host_clk, also when a reset packet clears the link. The sign-off bench takes
the link at the falling edge of host_clk and cannot see a change between two
rising edges. A reset packet is taken as executed when reset_dp_request or
reset_link_request rises (packet interface implementation, section 4.4).

5.2 Result
----------

On the RTL of commit e1bc175 all thirteen runs pass, and they pass again
on the released RTL in run M2 and in CI. The counts of the
workload, two_tones, direct_bin and idle runs are given in the following
table.

==========  ==============  ==================  ===================  ===================
Run         clk_mbist and   Frames with one     Frames on the FFT    Cycles with the FFT
            clk_adc edges   bin_first           path                 gate held closed
==========  ==============  ==================  ===================  ===================
workload    0, 9,922        299                 299                  5,472
two_tones   0, 5,122        149                 0                    21,998
direct_bin  10,291, 3,018   46                  17                   38,224
idle        0, 0            0                   0                    12,716
==========  ==============  ==================  ===================  ===================

In the idle run each of u_coef, u_hist0, u_hist1, u_tone0 and u_tone1 was
watched for 8,116 core cycles and never selected. Each assertion was seen to
fail on an altered copy of the RTL, as the Dufur-PM testbench records in its
section 7.

The output link assertion fails on the release 1.2.1 RTL, where a reset
packet for the output link or the datapath clears out_valid and out_data at
a core clock edge. In link_resets it fails at 74.656 µs with ``out_valid 1 to
0, out_data 0000 to 0000, 3.928 ns after the host_clk rise at 74652.337 ns``,
and at 150 MHz at 74.657 µs, 4.504 ns after the same rise. It also fails the
resets run at 81.259 µs with ``out_valid 0 to 0, out_data d7c8 to 0000, 6.904
ns after the host_clk rise at 81252.337 ns``, where the reset clears the word
that the link holds between frames, and direct_bin at 215.857 µs. Both runs
pass without it. With no limit on errors all 16 resets of link_resets change
the pins, between 0.26 and 8.79 ns after a rise over the two grades, so a
window as wide as the clock-to-output time of a netlist would hide most of
them. The count was
seen to fail on the resets run's cases given as link_resets, with ``0
datapath and 0 output link resets executed within a frame, 3 of each
needed``.

On RTL with the two faults of release 1.2.1 mended, all fifteen runs pass at
both grades. The link_resets run gives the counts in the following table.

=========  ===========  =============================  =============================
Grade      Pin changes  Datapath resets, out_valid 1   Output link resets, out_valid 1
=========  ===========  =============================  =============================
137.5 MHz  2,133        6 of 8                         5 of 8
150 MHz    2,173        5 of 8                         6 of 8
=========  ===========  =============================  =============================

6 Reset states from power-up
============================

``make reset-states`` runs every run of the bench but test_mode with
``+power_up=50``, so that rst_n stays high for 1 µs from the simulator's
starting state before the schedule begins with its reset. The starts are
all ones and four random seeds of Verilator (``+verilator+rand+reset+2``).
Each run then compares, from the first status frame on, what the interface
specification (section 6) gives as the state after rst_n: the registers'
reset values, shown in status and in every phase frame of runs that keep
them (cold_start, direct_bin), both FIFOs empty, the capture stopped and
out_valid low. The assertions of section 5 are bound in as well, and all
assertions rest until rst_n falls.

A start from reset alone cannot show a register that lost its reset but
starts at zero, and in Verilator an asynchronous reset behind a stopped
clock gate acts only on an edge of its reset net. The power-up gives every
reset net that edge, since each synchronizer has released before rst_n
falls. All 55 runs pass on the RTL of commit e1bc175 and again on the
released RTL in run M2. The check was seen to
fail on a copy whose TONE_ENABLE keeps its value in reset, which passes from
the zero start.

7 BIST fault detection
======================

``make bist-faults`` runs bist_faults with ``+bist_faults`` on the RTL
(Dufur-PM testbench, sections 1.6 and 3). BIST runs seven times, and the
testbench's SRAM models hold a stuck cell in u_coef, u_hist0, u_hist1,
u_tone0, u_tone1 and u_ofifo in turn during the first six. Each status frame
must show BIST_DONE with exactly the failing macro's bit of BIST_PASS clear,
and the seventh 0x3F. The target prints ``BIST did not name the macro with
the stuck cell`` when it fails.

``make bist-netlist`` runs the bist run and then bist_faults on the final
netlist (build/flow/final/dufur_chip.v, or BIST_NETLIST) in the four-state
simulator, with the kit's cell and pad models and the testbench's SRAM
models, from unknown flip-flops. It fails when the netlist is missing. On the
final netlist of run E2 the bist run passed with its 23 phase frames and 3
status frames, and bist_faults with its seven status frames, in 8 s
together, so BIST both passes and finds a stuck cell in every macro on the
final netlist.

8 Scan shift and unknown outputs
================================

``make scan-shift`` and ``make netlist-xcheck`` are described in the
Dufur-PM scan and gate-level checks document. On the final netlist of run E2
with its chain list, the structure check found all 14 chains as listed
(8,515 flip-flops and 26 lockup latches), and every chain shifted the five
patterns without a mismatch, in 9 s. The unknown-output check passed its
four checks, 500 host cycles with no unknown output and a status frame on
request, in 1 s.

On a spare level the chain list is the grade's. The structure check then
prints the number of spare flip-flops on no chain, and fails when a chain
reaches a spare flip-flop.

9 Gated flip-flops
==================

scripts/gated_share.py traces the clock of every flip-flop of a netlist back
to its clock port and counts those whose clock passes a clock gate, a leaf
gate of a unit or a root gate of the clock unit. It exits non-zero below a
share of 0.90. On the final netlist of run E2 the share is
98.3%, 8,371 of 8,515 flip-flops, as the following table gives for the
units below full gating.

==========  ==========  ======  =====
Unit        Flip-flops  Gated   Share
==========  ==========  ======  =====
u_crg       29          0       0.0%
u_direct    731         718     98.2%
u_fft       1,044       1,043   99.9%
u_ofifo     34          16      47.1%
u_pkt       1,565       1,482   94.7%
Chip        8,515       8,371   98.3%
==========  ==========  ======  =====

Of the 144 ungated flip-flops, 29 lie in the clock unit with its reset
synchronizers, 83 in the packet unit with its FIFOs' synchronizers, 18 in
the output FIFO's wrapper, 13 in u_direct and 1 in u_fft. The script lists them
by instance and clock.

Spare flip-flops (instances spare_c<NN>_dff_<k>) have their clock tied low.
The script leaves them out of the count and prints how many it left out.

10 Spare clusters
=================

10.1 Measurement
----------------

``make spare-figures SPARE=1`` (GRADE=150 for the grade) reads the final
DEF of a spare level with the kit's technology, cell, pad and bond pad LEF
and the macros' LEF. It prints the following figures:

- the number of clusters and of spare cells, and the spare cells by master
  with their area,
- the spare area, and its share of the placed standard cells,
- each cluster's cells, flip-flops and tie cells, its width and height, and
  the centroid of its cells,
- the worst and mean Manhattan distance from a standard cell to the centroid
  of its nearest cluster, with fill, decap and tap cells and the spares left
  out,
- the cells added, removed and moved since the grade's final DEF, and the
  change in standard-cell and fill area.

The target fails on any of the faults in the following table, and when a
cell's master is missing from the LEF files.

==============================  ==========================================
Fault                           Rule
==============================  ==========================================
Spare cell not placed           Every spare cell placed or fixed
Spare cell outside a cluster    Every spare named spare_c<NN>_
Incomplete cluster              A flip-flop and a tie cell in each cluster
Wide cluster                    At most 60 µm wide and 60 µm tall
Spare cell in a channel         None in a routing channel or other
                                placement blockage
==============================  ==========================================

The routing channels are soft blockages, which keep out only the first
placement, so the spares are held to them here.

``make check-floorplan SPARE=1`` holds the final layout of a spare level to
the floorplan targets, with the start utilization of the grade. Its two scan
rules (scan_en on every scan flip-flop and clock gate, and every scan
flip-flop on a chain) leave out the spare cells and print how many they left
out.

10.2 Result
-----------

The figures of both spare levels are given in the runs record of release
1.2.

11 Sign-off slack with grounded fill
====================================

11.1 Measurement
----------------

``make fill-slack`` runs the sign-off command's own slack check on a final
layout whose metal fill is written into the DEF as grounded metal, as run F9
timed the 150 MHz grade (Dufur-PM integration notes, section 7). The fill
timing writes that DEF, and the layout's GDS and synthesized netlist are
linked beside it. The check runs with the level's sign-off configuration,
and the target fails when the filled DEF is missing, holds no grounded fill,
or the check does not pass.

===========================================  ===========
Quantity                                     Limit
===========================================  ===========
Sign-off slack check, grounded fill in DEF   PASS
===========================================  ===========

The target is a step of ``make signoff`` on every level and must pass
there.

11.2 Result
-----------

The following table gives the worst setup and hold slack of each level in
ns, as steps of run M13 (runs F31 to F34, record of release 1.6).

===============  ======  ============  ============  ===
Level            Layout  Setup         Hold          Run
===============  ======  ============  ============  ===
dufur            E6      +0.536        +0.071        F31
dufur_150        K9      +0.159        +0.070        F32
dufur_spare      Q11     +0.536        +0.071        F33
dufur_150_spare  Q12     +0.158        +0.070        F34
===============  ======  ============  ============  ===

12 Reset clear of the output pins
=================================

12.1 Measurement
----------------

An output link or datapath reset clears out_valid and out_data through the
clear pins of the output registers, from the host_clk edge at which the
link's reset synchronizer raises the request (Dufur-PM interface
specification, section 6). The sign-off command's timing and the views'
checks leave preset and clear arcs out, so ``make link-clear``
(scripts/link_clear_timing.tcl, in OpenSTA) times this path on the
hand-off views of each corner: the views' netlist, the SPEF and Liberty of
the corner, and the views' function-mode SDC with propagated clocks and
clear arcs enabled. It reports the latest and the earliest clear over all
17 outputs, from the host_clk pin, and the setup slack against the
receiver's 8 ns external delay, which leaves 12 ns of the 20 ns host_clk
period.

Before the three corners, the target times the fast corner once more with
the external delay replaced by 19.5 ns, which leaves 0.5 ns that no path
from a clock edge through a pad can meet, and requires the script to fail
there with a negative slack. A probe that passes, or ends for any other
reason, fails the target, so the failing branch is seen to judge on every
run.

===========================================  ==================
Quantity                                     Limit
===========================================  ==================
Clear slack against the 8 ns external delay  not negative
Probe against a 19.5 ns external delay       must fail
===========================================  ==================

The target is a step of ``make signoff`` on every level, after the views.

12.2 Result
-----------

``make link-clear`` ran on the views of every level as a step of run M13.
The latest and earliest clear after the host_clk edge at its pin, in ns at
each corner, the setup slack at the slow corner against the 8 ns external
delay, and the probe's slack at the fast corner against 19.5 ns are given
in the following table. The probe failed on every level, as it must, and
every level passed.

=====  ========  ======  =======  ======  ===========  ======
Level  Clear     Slow    Typical  Fast    Slack, slow  Probe
=====  ========  ======  =======  ======  ===========  ======
E6     latest    9.31    5.53     3.64    +2.49        -3.34
       earliest  8.03    4.76     3.14
K9     latest    9.13    5.42     3.56    +2.67        -3.26
       earliest  7.82    4.63     3.04
Q11    latest    9.31    5.53     3.64    +2.49        -3.34
       earliest  8.03    4.76     3.14
Q12    latest    9.13    5.42     3.56    +2.67        -3.26
       earliest  7.82    4.63     3.04
=====  ========  ======  =======  ======  ===========  ======

13 Space beside wide TopMetal2 lines
====================================

13.1 Measurement
----------------

The kit's recommended rule TM2.bR asks for 5.0 µm between TopMetal2 lines
where one of them is wider than 5.0 µm and the two run side by side for
more than 50.0 µm, outside inductor regions. The sign-off's DRC leaves the
kit's recommended rules out. ``make tm2-space`` reads the final GDS in
KLayout, merges the drawn TopMetal2 shapes (134/0) less any IND region
(27/0), and finds the facing edges closer than 5.0 µm whose common
projection is more than 50.0 µm. A pair counts where one of its edges runs
along a part wider than 5.0 µm, found by shrinking and growing the merged
shapes by 2.5 µm, for more than 50.0 µm. Each marker is printed with its gap
and centre, and the target fails on any marker, on a missing top cell and
on a GDS without TopMetal2.

=====================================  ======
Quantity                               Limit
=====================================  ======
TM2.bR markers in dufur_chip           0
=====================================  ======

The kit's own TopMetal2 table, run alone with its recommended rules on, was
tried first and reported no marker on a ring with 3 µm between its lines
(run Y1), so it cannot stand in for this check. The kit's other recommended
rules cover MIM capacitors and npn transistors, which the design has none
of, and the exit metal of bond pads (Pad.fR), whose markers where the kit's
bond pad meets its I/O cell the sign-off notes and does not count. They are
not run by the project.

13.2 Result
-----------

``make tm2-space`` ran on the GDS of every level as a step of run M13 and
found 217 merged TopMetal2 polygons and no pair of edges closer than 5.0 µm
over more than 50.0 µm on each, so every level passed with 0 markers. On
release 1.5's GDS of E5, whose ring lines stand 3 µm apart, it failed with
the following two markers (run Y2)::

    tm2-space: TM2.bR space 3.00 um < 5 um at (1209.60, 2080.38) over 1738.80 x 3.00 um
    tm2-space: TM2.bR space 3.00 um < 5 um at (1209.60, 338.82) over 1738.80 x 3.00 um
    tm2-space: 2 markers of TM2.bR in dufur_chip

14 Running
==========

The targets and their main variables are listed in the following table.

=================  ===========================  ==================================================
Target             Variable                     Meaning
=================  ===========================  ==================================================
clock-insertion    FLOW_BUILD                   Flow folder whose final/dufur_chip.def is checked
                   CLOCK_INSERTION_LAYOUT       Another DEF, or a database of the layout tool
                   CLOCK_INSERTION_RUN          Timer command, OpenROAD by default
                   CLOCK_INSERTION_SIGNOFF      Sign-off run folders searched for a matching SPEF
                   CLOCK_INSERTION_SPEF         A SPEF to read instead
idle-memories      IDLE_MEMORIES_RTL            RTL files, the design's by default
bench-checks       BENCH_CHECKS_RTL             RTL files, the design's by default
reset-states       BENCH_CHECKS_RTL             As for bench-checks
                   RESET_STATE_STARTS           ones and Verilator seeds, ones 1 2 3 4 by default
bist-faults        BENCH_CHECKS_RTL             As for bench-checks
bist-netlist       BIST_NETLIST                 Netlist, FLOW_BUILD/final/dufur_chip.v by default
power              POWER_STAGE                  place (default) or final
                   POWER_STRICT                 1 fails the target on a missed ratio
                   POWER_THREADS                Threads of the netlist simulation
ir-map             FLOW_BUILD                   Flow folder whose final database is analysed
gated-share        FLOW_BUILD                   Flow folder whose synthesized netlist is counted
spare-figures      SPARE                        1, as the target belongs to the spare levels
                   SPARE_BASE                   Flow folder of the start layout, the grade's by
                                                default
fill-slack         FILL_SLACK_BUILD             Folder of the filled DEF and the sign-off run,
                                                BUILD/fill_slack by default
link-clear         VIEWS_BUILD                  Views folder, FLOW_BUILD/views by default
                   LINK_CLEAR_PROBE             External delay of the probe, 19.5 ns
tm2-space          TM2_SPACE_GDS                GDS, FLOW_BUILD/final/dufur_chip.gds by default
=================  ===========================  ==================================================

The clock, memory, bench and BIST targets write their logs and reports
under build/own (bench_checks and bist_netlist for the last four),
the power targets under build/power and build/power_final. The clock check
lists every sink with its delays in clock_insertion_sinks.tsv. The sign-off
log of fill-slack is signoff.log in its folder.
