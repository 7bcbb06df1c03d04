.. ============================================================================
.. clocking.rst
.. Clock tree, resets, crossings and memory BIST
.. ============================================================================

==========================
Clocks, resets and test
==========================

1 Clock structure
=================

The core clock enters at core_clk and drives an ungated trunk, clk_core. The
trunk feeds the root clock gates, their enable registers, the core-side reset
synchronizers, the core side of the packet interface and port A of the output
FIFO. Every other core-domain register sits behind one of seven root gates,
which are placed beside the trunk's root buffer so that an idle unit stops its
whole branch. The ADC and host clocks each pass a test clock mux that selects
core_clk when test_mode is 1, and the ADC clock then passes its own root gate.
The clock and reset unit (u_crg) holds every gate, mux and reset synchronizer.

The clock nets of the core and their sinks are listed in the following table.

==========  ===================================  ===============================================
Net         Source                               Sinks
==========  ===================================  ===============================================
clk_core    core_clk                             u_pkt core side, u_ofifo port A, enable registers,
                                                 core reset synchronizers, bin slot sequencer of
                                                 u_direct
clk_cap     u_crg.u_gate_cap                     u_cap read side
clk_chn     u_crg.u_gate_chn                     u_chn, u_coef, u_hist0, u_hist1
clk_direct  u_crg.u_gate_direct                  u_direct datapath, branch store, multipliers
clk_fft     u_crg.u_gate_fft                     u_fft
clk_cnl     u_crg.u_gate_cnl                     u_cnl, u_tone0 and u_tone1 port A
clk_tlp     u_crg.u_gate_tlp                     u_tlp, u_tone0 and u_tone1 port B
clk_mbist   u_crg.u_gate_mbist                   u_mbist, BIST clock pins of every macro
clk_adc     u_crg.u_mux_adc, u_crg.u_gate_adc    u_cap write side
clk_host    u_crg.u_mux_host                     u_pkt host side, u_ofifo port B, host reset
                                                 synchronizers
==========  ===================================  ===============================================

The ADC reset synchronizer and the ADC gate's own enable logic run on the
ungated mux output (clk_adc_root), so that the ADC domain can leave reset and
start while its gate is closed.

2 Clock gates
=============

2.1 Root gates
--------------

Each root gate is an sg13g2_slgcp_1 cell behind dufur_clock_gate, with scan_en
on its test enable, so that every gate is open while scan shifts. Its enable
comes from a register on the ungated trunk placed beside it, which samples the
OR of the unit requests. A request that is high in core cycle N is taken by
the enable register at edge N + 1, and the gated clock gives edge N + 2. A
request of L cycles therefore gives exactly L gated edges, two cycles after it.
A unit can not request its own start from inside its gated domain, so starts
come from upstream. The bin slots are the exception: the bin slot sequencer
of the direct-bin unit runs on the trunk, writes bin_first and the bin
outputs there, and requests the bin branches for their tail steps. The edges that each request asks for are given in section 6.1 of the
Dufur-PM chip specification.

The gates and their requests are given in the following table.

==========  =============  ========================================================================
Clock       Enable         Requests (ORed)
==========  =============  ========================================================================
clk_cap     cap_enable     capture_run, cap_busy
clk_chn     chn_enable     capture_run, coef_pending, chn_busy, mbist_busy
clk_direct  direct_enable  direct_request (direct_branch_request, direct steps, multiplier_request)
clk_fft     fft_enable     fft_branch_request, fft_request
clk_cnl     cnl_enable     cnl_request (bin_soon, cnl_busy, phasor_soon), mbist_busy
clk_tlp     tlp_enable     tlp_request (first_soon, cancel_soon, tlp_busy), mbist_busy
clk_mbist   mbist_enable   bist_request, mbist_busy
clk_adc     adc_enable     capture_run, synchronized on clk_adc_root, held for three edges
==========  =============  ========================================================================

The channelizer and tone clocks also open during BIST, because the read data
registers of their macros sit on those clocks and return the BIST reads.

2.2 ADC gate
------------

capture_run is synchronized by two flip-flops on clk_adc_root. The ADC enable
register takes the synchronizer output ORed with two delayed copies, so the
ADC clock starts two ADC edges after the synchronizer sees the run and stops
three edges after it sees the stop. The capture unit synchronizes capture_run
again on the gated clock, and its synchronizer may resolve one edge later than
the gate's. The three extra edges let the capture unit see the stop, write
its last sample and lower its activity flag before the clock stops. The ADC
tree is therefore stopped whenever no tone is enabled.

3 Resets
========

rst_n asserts every reset at once, without a clock. Each reset net is
released by its own two-stage synchronizer on the clock of the domain it
clears, as listed in the following table. The packet reset requests are
core-domain levels of four cycles, which u_crg registers on the trunk, so
that each reset source is one flip-flop. The datapath and capture requests
assert their resets from that register without a clock, so a capture reset
asserts both sides of the capture FIFO at the same instant, and each side
then releases on its own clock.

The output link's request (link request or datapath request) drives output
pins, so it is first taken into the host domain by u_sync_link_reset, two
flip-flops on clk_host. rst_link_n then asserts just after the second or
third host_clk edge after the request rises, and out_valid and out_data fall
within their clock-to-output time of that edge, like any other change of the
link. rst_link_n is released two host_clk edges after the synchronized
request falls, and the reader can start a frame at the next edge. The output
FIFO's write side follows the read side: u_reset_frame takes rst_link_n as
its asynchronous input, so rst_frame_n asserts without a clock a few gate
delays after rst_link_n and releases two core edges after it. The reader
therefore never compares its pointer with the writer's pointer from before
the reset, and the writer never with the reader's.

================  =================  ============  ===============================================
Reset             Synchronizer       Clock         Asserted by
================  =================  ============  ===============================================
rst_core_n        u_reset_core       clk_core      rst_n
rst_dp_n          u_reset_dp         clk_core      rst_n, datapath request
rst_cap_adc_n     u_reset_cap_adc    clk_adc_root  rst_n, capture request, datapath request
rst_cap_core_n    u_reset_cap_core   clk_core      rst_n, capture request, datapath request
rst_host_n        u_reset_host       clk_host      rst_n
rst_link_n        u_reset_link       clk_host      rst_n, link and datapath requests on clk_host
rst_frame_n       u_reset_frame      clk_core      rst_link_n
================  =================  ============  ===============================================

When test_mode is 1 every synchronizer is bypassed, so that rst_n reaches the
flip-flops directly, and the packet requests are masked after their
registers. The request registers are scan flip-flops, and the mask keeps ones
shifted through them from resetting the datapath in mid-shift. test_mode
changes only while rst_n is asserted, because the bypass mux would otherwise
see its select and an input change together.

4 Clock-domain crossings
========================

4.1 Crossings
-------------

Every crossing of the core and its scheme are listed in the following table.
Crossings inside the packet interface are owned by that unit and listed
there by name only.

=========================================  ===============  =====================================================
Signal                                     From, to         Scheme
=========================================  ===============  =====================================================
capture_run                                core, ADC        Level, two flip-flops in u_crg (gate) and in u_cap
Capture write pointer (5 bits)             ADC, core        Gray code, two flip-flops per bit
Capture read pointer (5 bits)              core, ADC        Gray code, two flip-flops per bit
Capture FIFO entries (16 x 16 bits)        ADC, core        Written before the pointer that covers them
Capture activity flag                      ADC, core        Level, two flip-flops
rst_n                                      pad, all         Asynchronous assert, synchronized release
Packet reset requests                      core, ADC        Registered, asynchronous assert, synchronized release
Output link reset request                  core, host       Level of four core cycles, two flip-flops
rst_link_n                                 host, core       Asynchronous assert, synchronized release
link_reset_due, cleared by rst_frame_n     host, core       Inside u_pkt, two flip-flops (u_sync_reset_due)
Packet FIFO, output FIFO pointers          host and core    Inside u_pkt
BIST link stop and acknowledge             core, host       Inside u_pkt, four-phase handshake
test_mode, scan_en                         pad, all         Static in operation
=========================================  ===============  =====================================================

The output FIFO macro is written on clk_core through port A and read on
clk_host through port B, so the macro itself is the data crossing of that
FIFO. BIST reaches port B only to write, with its read enable tied low, so no
BIST signal is sampled on clk_host.

4.2 Capture FIFO
----------------

The capture unit registers adc_data on clk_adc. While it sees capture_run, it
writes each registered sample into a 16-entry FIFO of flip-flops as
{lost, first, sample} and advances a sample index of five bits. first is set
on index 0, so frame 0 starts with the first sample after capture_run is seen
in the ADC domain. When the FIFO is full the sample is dropped, the index
still advances, and the next written sample carries lost = 1, so frame marks
keep their places.

The core side presents one sample per transfer whenever the FIFO holds one,
with sample_first and sample_lost copied from the entry. sample_restart is
set from the first frame start after a core-side reset or a rise of
capture_run and holds until the next frame start. cap_busy stays high while
the FIFO holds samples, while a sample is presented, and while the ADC side
is active, so that the read clock runs until the last sample of a run has
been presented.

5 Memory BIST
=============

5.1 Sequence
------------

The BIST controller (u_mbist) runs March C- through the BIST pins of every
macro, with every BIST clock on clk_mbist. Its steps are listed in the
following table, with their lengths in core cycles.

=====  ==================================================  ====================
Step   Action                                              Cycles
=====  ==================================================  ====================
1      Accept bist_request, set bist_busy, raise           1
       bist_link_stop
2      Wait for bist_link_stopped                          Set by u_pkt
3      Raise BIST_EN of every macro, one idle cycle        1
4      March C- on port A of every macro                   2560
5      March C- on port B of the two-port macros           2560
6      Idle cycles, last read checked, BIST_EN lowered     3
7      Idle cycle, then one cycle of ofifo_clear           2
8      Lower bist_link_stop, wait for the acknowledge to   Set by u_pkt
       fall, then set bist_done and clear bist_busy
=====  ==================================================  ====================

The run takes 5143 core cycles (37.4 us) from request to bist_done when
u_pkt answers each handshake edge within six cycles, of which 5120 are the
two March passes. Every MEN and BIST_MEN is low for at least one macro edge
on each side of a BIST_EN change. BIST_EN is raised only after the output
link has stopped, and the output FIFO is cleared before the link is released.

Everything that a BIST run passes through is reset by rst_n alone: u_mbist
and the root-gate enables on rst_core_n, the read registers and read flags
of every SRAM wrapper on rst_core_n, and the reader's stop synchronizer and
acknowledge on rst_host_n. A RESET packet during BIST therefore resets its
domains without touching the run, which ends with the result it would have
had without the packet.

5.2 March C-
------------

The elements are applied to all macros at once, on addresses 0 to 255, with
all-zero and all-one words and every mask bit set. They are listed in the
following table.

=======  ==========  ================
Element  Order       Operations
=======  ==========  ================
M0       Ascending   w0
M1       Ascending   r0, w1
M2       Ascending   r1, w0
M3       Descending  r0, w1
M4       Descending  r1, w0
M5       Ascending   r0
=======  ==========  ================

In the first pass every operation uses port A. In the second pass the
two-port macros u_hist0, u_hist1, u_tone0 and u_tone1 use port B for reads and
writes. The read data register of u_ofifo port B is on clk_host, so in the
second pass u_ofifo is written through port B and read back through port A.
Its port B read path is therefore exercised by the output link and not by
BIST.

A read is taken by the macro at edge N, is in the wrapper's read data
register after edge N + 1, and is compared at edge N + 2 against the expected
word. A mismatch sets the macro's fail flag, and bist_pass is the inverse of
the six flags in the order u_coef, u_hist0, u_hist1, u_tone0, u_tone1,
u_ofifo. bist_pass is valid while bist_done is 1.

6 Verification
==============

The unit testbench drives u_crg, u_cap, u_mbist and the six memory wrappers
with the kit's SRAM models, and was run in the four-state simulator and in
Verilator with the same results. Its tests are listed in the following
table.

==========  ====================================================================
Test        Checks
==========  ====================================================================
reset       Assertion without a clock, release after two edges in each domain,
            request mapping of the reset table, capture resets asserted
            together, test-mode bypass and request masking
gates       Closed gates without requests, five edges for a five-cycle request
            starting two cycles later, each request opening its gates, ADC gate
            stop, scan_en and test-mode clock selection
capture     No sample lost or repeated over start, stop, restart, capture and
            datapath resets in traffic and a full reset, frame marks and restart
            marks, then losses marked while the core clock is slowed below the
            ADC rate, with frame marks in place
bist        March C- passes on all six macros, MEN rule, link stop around every
            output FIFO access, one FIFO clear, clocks stopped after the run
bist_fault  Stuck-at cells in u_coef and u_tone1 and a coupling fault in
            u_hist1 that only the descending elements find fail exactly those
            three macros
==========  ====================================================================
