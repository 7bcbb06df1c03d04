.. ============================================================================
.. scan.rst
.. Scan chains and gate-level checks of the final netlist
.. ============================================================================

=================================
Scan and gate-level checks
=================================

1 Scan chains
=============

Every flip-flop of Dufur-PM is a scan flip-flop with an asynchronous reset
(sg13g2_sdfrbpq_1 or _2). The 8,515 flip-flops are stitched by location
after the first global placement into 14 chains. Chain i takes its scan
input from the pad of adc_data[i] and ends on an sg13g2_mux2_1 that drives
out_data[i] from the chain while test_mode is 1 and from the output link
otherwise. Every chain starts on flip-flops of the ADC clock tree, because
its scan input pad is timed on clk_adc in operation.

Shift mode is test_mode = 1 and scan_en = 1, with core_clk at 20 MHz
(clk_scan, 50 ns). The test clock muxes then put the ADC and host trees on
core_clk, scan_en opens every clock gate through its test enable, the reset
synchronizers are bypassed, and the packet resets are forced inactive, so
that only rst_n clears flip-flops.

A chain that passes from one clock tree to another does so through a lockup
latch (sg13g2_dllrq_1, RESET_B tied high). The latch is transparent while
the clock of the launching tree is low, so the next tree takes the bit at
its next rising edge whatever the skew between the trees. The latch adds no
shift cycle, and a chain's shift length equals its flip-flop count.

The chains of the final netlist of run E2 are listed in the following
table. Link buffers count the buffers and delay cells (59 of them delay
cells) that the repair steps placed on a chain's links and on its way to the
pad. The links also hold 64 inverters in pairs.

=====  ===========  =======  ============  ============================================
Chain  Flip-flops   Latches  Link buffers  Clock trees in shift order
=====  ===========  =======  ============  ============================================
0      608          2        7             u_gate_adc, u_mux_adc, u_gate_tlp
1      609          1        8             u_gate_adc, u_gate_cnl
2      609          2        14            u_gate_adc, u_gate_tlp, u_mux_host
3      607          2        7             u_gate_adc, u_mux_adc, u_gate_cnl
4      609          2        13            u_gate_adc, u_mux_adc, u_gate_cnl
5      607          1        8             u_gate_adc, trunk
6      608          3        9             u_gate_adc, u_gate_tlp, u_gate_mbist, u_gate_fft
7      609          2        14            u_gate_adc, trunk, u_mux_host
8      608          2        27            u_gate_adc, u_gate_direct, u_gate_cnl
9      609          3        19            u_gate_adc, u_gate_chn, u_gate_cap, trunk
10     607          2        30            u_gate_adc, u_gate_chn, u_gate_cnl
11     608          2        21            u_gate_adc, u_gate_direct, u_gate_fft
12     608          1        15            u_gate_adc, u_gate_chn
13     609          1        5             u_gate_adc, u_gate_fft
Total  8,515        26       197
=====  ===========  =======  ============  ============================================

The stitch step writes the chain list (one line for each flip-flop or latch
in shift order, with its clock tree) to ``stitch/scan_chains.txt`` in the
flow's build folder.

The spare layouts of release 1.2 add two spare flip-flops (sg13g2_sdfrbpq_1)
to each spare cell cluster, as given in the Dufur-PM integration notes,
section 8. They are on no chain. Their D, SCD, SCE, CLK and RESET_B are tied
low, so they stay in reset and never shift. A spare level takes the grade's
chain list. The structure check (section 2.1) prints the number of spare
flip-flops on no chain, and fails when one is in the list, takes its scan
input from a chain cell or an adc_data pad, or drives the scan input of a
chain cell or an output mux. The floorplan check leaves the spare cells out
of its scan rules and prints their count.

2 Scan shift simulation
=======================

2.1 Structure check
-------------------

``scripts/scan_shift.py`` reads the chain list and the final netlist. For
every cell of the list it follows the scan input (SCD of a flip-flop, D of
a latch) back through buffers, delay cells and inverters, and requires the
cell ahead in the list, or the adc_data[i] pad for the first cell, with no
inversion. It also requires each cell's clock to come from the clock tree
that the list names, each latch to be an active-low latch, and out_data[i]
to come from a mux selected by test_mode whose A1 input is the chain's last
cell. A netlist that differs from the list fails the check, and the
simulation still runs so that its table shows the effect.

2.2 Patterns
------------

The script then writes the stimulus and the expected shift-out for every
chain. The stimulus is cut into segments of 640 cycles, the longest chain
rounded up to a multiple of 32, so that each segment fills every chain. The
segments are listed in the following table in the order in which they are
shifted.

=====  ===========  ==================================================  ==================================================
Order  Pattern      Stimulus of chain i                                 Purpose
=====  ===========  ==================================================  ==================================================
1      zeros        0                                                   Stuck-at-one links, unknown cells
2      ones         1                                                   Stuck-at-zero links
3      ones_held    1, following ones                                   Every flip-flop, the configuration registers
                                                                        included, holds a one for at least a segment
4      alternating  (cycle + i) modulo 2                                Adjacent bits, links swapped between chains
5      walking_one  a single 1 at cycle 1 + 43 i of the segment         One bit through every cell, at an offset of
                                                                        its own in each chain
=====  ===========  ==================================================  ==================================================

The ones_held segment checks the design review's finding DR15. The packet
reset requests are scan flip-flops, so while the chain holds ones they
request a reset of the datapath, the capture and the output link. Because
test_mode masks them, no flip-flop may be cleared and the ones must come out
unchanged.

2.3 Procedure
-------------

The testbench ``tests/scan/scan_shift_tb.sv`` drives only the ports of
dufur_chip. It holds test_mode and scan_en at 1 throughout, runs core_clk
at 50 ns and the ADC and host clocks at their own rates, so that the test
clock muxes must select core_clk for the chains to shift. rst_n is held low
for four cycles and released at a falling edge. The stimulus bit of each
chain is then applied on adc_data[i] at every falling edge, and out_data[i]
is taken at the same falling edge, before the new bit is applied.

After n rising edges a chain of length L must show the bit applied before
edge n - L + 1. Every output whose bit lies within the five segments is
compared, unknown values included, and a flush of 611 cycles of zeros
pushes the last segment out. A run takes 3,811 shift cycles (190.6 us of
simulated time). The testbench prints a table of the mismatches of each chain and
pattern and fails when any output differs or a pattern was never compared.

3 Unknown-output check
======================

The testbench ``tests/scan/xcheck_tb.sv`` runs the final netlist in the
four-state simulator from unknown state, with the PDK's cell, pad and SRAM
models. test_mode and scan_en are 0 and the three clocks run at their
operating periods (7.272 ns or the 150 MHz grade's 6.667 ns, 25 ns and
20 ns), starting at different phases. rst_n is held low for 194.9 ns, which
takes 8 rising edges of adc_clk, 10 of host_clk and 27 of core_clk (29 on
the 150 MHz grade), and is released between edges. The ADC keeps sending samples and no packet arrives, so no tone is
enabled and no status period is set.

The checks are made at every falling edge of host_clk for 500 host cycles
after the release of rst_n, and are listed in the following table. The
last check sends one STATUS_REQUEST packet after that window, to show that
a frame read from the output FIFO macro is free of unknown bits as well.

=========================  ===============================================================
Check                      Requirement
=========================  ===============================================================
out_valid known            out_valid is 0 or 1 in every sampled cycle
out_data known             every bit of out_data is 0 or 1 in every sampled cycle
out_valid low when idle    out_valid stays 0, since an idle chip sends no frame
Status frame on request    one 8-word frame with header 0xA008 and no unknown bit
=========================  ===============================================================

4 Results
=========

Both checks were run on the final netlist of run E2, whose layout holds
64,720 placed cells, with the chain list of its stitch step. The simulator ran on two threads with the
specify blocks off, so that every cell switches at zero delay. The results
are given in the following table.

=================  ====================================================  ============  ========
Target             Result                                                Wall time     Verdict
=================  ====================================================  ============  ========
scan-shift         14 chains as listed, 5 patterns each, no mismatch     9 s           PASS
netlist-xcheck     500 host cycles with no unknown output, out_valid     1 s           PASS
                   low, status frame 0xA008 0x3F80 and six zero words
=================  ====================================================  ============  ========

The wall time of scan-shift includes 2 s for the structure check and the
vectors. With the specify blocks left on, the simulation gave the same
result in 58 s on the netlist of run B6. The shift lengths that the simulation found equal the
flip-flop counts, which confirms that the lockup latches add no cycle.

Each check was run once on a damaged copy of the netlist of B6 to show that
it fails. The copies and their results are listed in the following table.

=======================================================  ==============  ==============================================
Damage                                                   Check           Result
=======================================================  ==============  ==============================================
SCD of chain 3 position 300 and chain 9 position 200     scan-shift      Structure check 2 faults, chains 3 and 9 FAIL
swapped
SCD of chain 6 position 450 tied to 0                    scan-shift      Structure check 1 fault, chain 6 FAIL
                                                                         (640 mismatches in ones)
test_mode mask of the datapath packet reset removed      scan-shift      Structure check passes, 13 chains FAIL from
(A2 of u_core/_1524_ tied to 1)                                          the first ones segment on
RESET_B of u_pkt/u_link/link_data[5] tied high           netlist-xcheck  out_data unknown in 500 of 500 cycles, FAIL
=======================================================  ==============  ==============================================

The third copy reproduces DR15. Only chain 8 still passes, because none of
its flip-flops is on the datapath reset.

5 Running the checks
====================

``make scan-shift`` and ``make netlist-xcheck`` run the checks on the
netlist named by GL_NETLIST, by default the flow's final netlist in
``build/flow/final``. GL_CHAINS names the chain list (by default
``stitch/scan_chains.txt`` beside the netlist's folder) and GL_BUILD the
folder for vectors and logs (``build/gl``). GL_OPTIONS adds simulator
options, by default the tool layer's options for netlist runs
(SIM_NETLIST_OPTIONS), which turn the specify blocks off. Both targets end
non-zero on any failure.

6 Not covered
=============

The following items are not checked by these runs:

- Capture cycles (scan_en = 0 in test mode) and test patterns for stuck-at
  faults, for which no pattern generator has been run.
- Shift timing. Cells run at zero delay, and setup and hold in shift are
  judged by the sign-off command's shift mode.
- Unknown values inside the chip that do not reach out_data or out_valid.
- Outputs during traffic. Only the idle link and one status frame are run
  on the netlist here.
