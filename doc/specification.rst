.. ============================================================================
.. specification.rst
.. Dufur-PM chip specification
.. ============================================================================

=============================
Dufur-PM phase meter
=============================

1 Design
========

Dufur-PM is a multi-heterodyne phase meter for wafer-stage interferometry in
IHP SG13G2. An external 14-bit ADC samples up to eight beat tones at 40 MS/s
and forwards its clock. The chip splits each 32-sample frame into 17 bins
(0 to 16) with a polyphase filter bank and a real-input FFT, removes the
leakage of neighboring tones from each tone's bin, tracks each tone with a
time-shared phase-locked loop, and returns a 48-bit phase per enabled tone per
frame on a 16-bit output link. Configuration arrives as in-band packets on a
4-bit input link. Ports, registers, packets and frames are specified in the
Dufur-PM interface specification. The arithmetic of each unit is specified in
the Dufur-PM datapath numerics document.

A frame of 32 samples arrives every 800 ns, which is 110 cycles of the
137.5 MHz core clock. The channelizer spends 96 of those cycles on
multiply-accumulates at every lane count, and every later unit finishes its
share of a frame within 110 cycles.

The design is one level, ``dufur``, signed off flat. The top module
``dufur_chip`` holds the pad ring and instantiates ``dufur_core``.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The chip has three mutually asynchronous clocks, listed in the following
table. A fourth clock name, ``clk_scan``, is the core clock pin in shift mode.

============  ==========  =========  =====  ==============================================
Clock         Port        Period     Mode   Domain contents
============  ==========  =========  =====  ==============================================
clk_core      core_clk    7.272 ns   func   Datapath, configuration, BIST, output FIFO write
clk_adc       adc_clk     25 ns      func   ADC input register, capture FIFO write side
clk_host      host_clk    20 ns      func   Packet receiver, output FIFO read side, link
clk_scan      core_clk    50 ns      shift  Every flip-flop, through the test clock muxes
============  ==========  =========  =====  ==============================================

2.2 Modes
---------

In ``func`` mode (test_mode = 0) the chip runs and BIST is started by a
packet. Whenever test_mode is 1 a clock mux at the root of the ADC and host
trees selects core_clk, and in ``shift`` mode (test_mode = 1, scan_en = 1)
every chain shifts on clk_scan. In test_mode the packet resets are forced inactive and the reset
synchronizers are bypassed, so that only rst_n resets flip-flops.

2.3 Resets
----------

rst_n asserts asynchronously in every domain, and each domain releases it
through its own two-stage synchronizer. A packet can also reset one domain
alone. The reset nets of the core are listed in the following table.

================  ========  =============================================  ===========================================
Reset             Clock     Asserted by                                    Clears
================  ========  =============================================  ===========================================
rst_core_n        clk_core  rst_n                                          Packet decoder, configuration, status, BIST
rst_dp_n          clk_core  rst_n, datapath reset packet                   Channelizer, FFT, canceller, tone loop
rst_cap_adc_n     clk_adc   rst_n, capture reset packet, datapath reset    ADC input register, capture FIFO write side
rst_cap_core_n    clk_core  rst_n, capture reset packet, datapath reset    Capture FIFO read side
rst_host_n        clk_host  rst_n                                          Packet receiver, packet FIFO write side
rst_link_n        clk_host  rst_n, link reset packet, datapath reset       Output FIFO read side, link output
rst_frame_n       clk_core  rst_n, link reset packet, datapath reset       Frame builder, output FIFO write side
================  ========  =============================================  ===========================================

Each dual-clock FIFO is reset as one unit. A reset of either side is passed
to the other side through a reset synchronizer, so both pointers clear
together. The capture FIFO restarts at the next frame boundary of the ADC
stream, and the output FIFO restarts with the next whole frame.

While a domain is in reset its port accepts nothing. Samples that arrive
while the capture is in reset are lost, and each run of samples lost to a
full capture FIFO is counted in status. host_valid is ignored while rst_host_n is
asserted, and out_valid is low while rst_link_n is asserted. The state after
each reset and the first transfer after its release are given in section 6
of the Dufur-PM interface specification.

3 Units
=======

3.1 Unit list
-------------

The core is built from the units below. The lane count LANES is 3, the value
within 3 to 6 whose synthesized size comes nearest the first estimate of
about 32,000 cells. That estimate, made before synthesis, was replaced at
trial synthesis by about 54,000 cells at LANES = 3. The excess lies in the
canceller, whose bin buffer, weights and stored phasors are about 1,300
flip-flops, and in the tone loop, whose CORDIC is pipelined to meet the
26-cycle latency bound of section 5.3. The cell counts by unit at LANES = 3
and 4 are recorded in runs/, in the trial synthesis record.

=================  ========  ==================  ===========================================================
Unit               Instance  Module              Function
=================  ========  ==================  ===========================================================
Capture            u_cap     dufur_capture       ADC input register, 16-entry Gray-pointer FIFO in flip-flops
Channelizer        u_chn     dufur_channelizer   History writes, LANES MAC lanes, lane sum, coefficient halves
FFT                u_fft     dufur_fft           16-point complex FFT, split stage, direct bins
Canceller          u_cnl     dufur_canceller     Bin buffer, tone issue, state read, cancellation, weights
Tone loop          u_tlp     dufur_tone_loop     CORDIC arctangent, PI filter, NCO, fringe count, state write
Packet interface   u_pkt     dufur_packet        Receiver, packet FIFO, configuration, frame builder, link
Memory BIST        u_mbist   dufur_mbist         March C- through the macros' BIST ports
Clock and reset    u_crg     dufur_clock_reset   Root clock gates, test clock muxes, reset synchronizers
=================  ========  ==================  ===========================================================

The six SRAMs are instantiated in dufur_core beside the units (section 4).
Clock gates, clock muxes, synchronizers and SRAMs are used only through the
wrapper modules dufur_clock_gate, dufur_clock_mux, dufur_sync,
dufur_reset_sync and dufur_sram_*.

3.2 Frame context
-----------------

Each frame carries a context through every unit after the channelizer. It is
latched from the configuration registers when the channelizer starts the
frame, so a configuration change applies from one whole frame onward. The
context type ``frame_ctx_t`` is defined in the package ``dufur_pkg``.

=========  =====  ====================================================
Field      Bits   Meaning
=========  =====  ====================================================
number     16     Frames counted since the capture started, wrapping
mask       8      Enabled tones, bit t for tone t
bin        8 x 5  Bin of each tone, tone t in bits 5t+4 to 5t
=========  =====  ====================================================

3.3 Capture to channelizer
--------------------------

The capture hands over one sample per transfer in the core domain. The
channelizer always accepts.

===================  =====  ==========  ==================================================
Signal               Bits   Direction   Meaning
===================  =====  ==========  ==================================================
sample_valid         1      cap to chn  A sample is presented in this cycle
sample_data          14     cap to chn  Two's complement sample
sample_first         1      cap to chn  Sample 0 of a frame
sample_restart       1      cap to chn  First frame after a capture start or reset
sample_lost          1      cap to chn  Samples were lost to a full FIFO before this one
===================  =====  ==========  ==================================================

3.4 Channelizer to FFT
----------------------

The channelizer sends 32 branch sums per frame, one every three cycles, in
branch order 0 to 31. The context is valid with branch 0.

==============  =====  ==========  =======================================================
Signal          Bits   Direction   Meaning
==============  =====  ==========  =======================================================
branch_valid    1      chn to fft  A branch sum is presented in this cycle
branch_index    5      chn to fft  Branch number b
branch_data     18     chn to fft  Two's complement branch sum v(b)
branch_ctx      64     chn to fft  Frame context, valid with branch 0
branch_fill     1      chn to fft  The frame has incomplete history and produces no bins
==============  =====  ==========  =======================================================

3.5 FFT to canceller
--------------------

The split stage writes bins in pairs (k, 16 - k) for k = 0 to 8, one bin per
cycle and one pair every two cycles, always in the same slots relative to the
first pair. Bins that no enabled tone uses are not computed, and their write
strobe stays low in their slot. bin_first marks the slot of pair 0 whether or
not it is written. The context is valid with bin_first.

============  =====  ==========  ==================================================
Signal        Bits   Direction   Meaning
============  =====  ==========  ==================================================
bin_first     1      fft to cnl  Slot of pair 0 of a frame
bin_valid     1      fft to cnl  A bin is written in this cycle
bin_index     5      fft to cnl  Bin number k
bin_re        20     fft to cnl  Real part, two's complement
bin_im        20     fft to cnl  Imaginary part, two's complement
bin_ctx       64     fft to cnl  Frame context, valid with bin_first
bin_soon      1      fft to crg  Requests the canceller and tone loop clocks
============  =====  ==========  ==================================================

3.6 Tone loop to packet interface
---------------------------------

The tone loop hands each tone's phase to the frame builder as its state is
written, and marks the end of the frame after the last enabled tone.

===============  =====  ==========  ==================================================
Signal           Bits   Direction   Meaning
===============  =====  ==========  ==================================================
phase_valid      1      tlp to pkt  A phase record is presented in this cycle
phase_tone       3      tlp to pkt  Tone number
phase_value      48     tlp to pkt  Fringe count (47:16) and fraction (15:0)
phase_done       1      tlp to pkt  Every enabled tone of the frame has been presented
phase_ctx        64     tlp to pkt  Frame context, valid with phase_done
===============  =====  ==========  ==================================================

3.7 Configuration to the datapath
---------------------------------

The packet interface drives the configuration registers of section 5 of the
Dufur-PM interface specification straight to the units, in the core domain.
Coefficient words pass from the staging FIFO to the channelizer by a
valid and ready handshake (coef_valid, coef_ready, coef_address 7 bits,
coef_data LANES x 16 bits). A swap is requested by coef_swap and reported
done by coef_active, the active half.

4 Memories
==========

The macros at LANES = 3 and 4 are listed in the following table. At
LANES = 3 the coefficient word uses 48 of the 64 bits and u_hist1 serves
lane 2 alone. Every macro's
A_DLY and B_DLY are tied to 1.

====================================  ==================  ====================  ====================  =============================================
Macro                                 Instance            Port A                Port B                Use
====================================  ==================  ====================  ====================  =============================================
RM_IHPSG13_1P_256x64_c2_bm_bist       u_coef              clk_core, read/write  none                  Coefficients, two halves of 128 words
RM_IHPSG13_2P_256x32_c2_bm_bist       u_hist0, u_hist1    clk_core, read        clk_core, write       Sample history for lanes 0 and 1, lanes 2 and 3
RM_IHPSG13_2P_256x32_c2_bm_bist       u_tone0, u_tone1    clk_core, read        clk_core, write       Tone state, bits 31:0 and 63:32 of each word
RM_IHPSG13_2P_256x16_c2_bm_bist       u_ofifo             clk_core, write       clk_host, read        Output FIFO
====================================  ==================  ====================  ====================  =============================================

Each macro sits behind a wrapper whose read data goes straight into a
register at the macro's pins, with no logic between. Read data is therefore
valid two clock edges after the edge that takes the address. Memory enables
are low whenever a macro has no access. In the idle workload no macro but
u_ofifo is selected in any cycle. LANES of 5 or 6 adds a 256x32 coefficient
macro and a third history macro, and needs a new macro plan.

The tone state of tone t is two 64-bit words, at addresses 2t (NCO phase and
frequency) and 2t + 1 (fringe count and amplitude estimate). Both are read on
port A and written on port B in the tone's two-cycle issue slot.

5 Datapath timing
=================

5.1 Frame schedule
------------------

The channelizer starts frame m once its 32 samples are stored, and runs 96
multiply-accumulate cycles. The 14 free cycles of each frame take coefficient
writes. The FFT computes its first stage while the branch sums arrive,
writes its first bin pair 32 cycles after branch 31 and its last 16 cycles
later, and so finishes its share of the frame within 110 cycles. The split stage then writes the bin pairs, and the
canceller issues each tone as soon as its own bin and its neighbors' bins are
written.

5.2 Neighbors and issue order
-----------------------------

The neighbors of a tone in bin k are the enabled tones in bins k - 2 and
k + 2. Enabled tones must lie in bins 1 to 15 and at least two bins apart, so
that one guard bin separates neighbors. Leakage from tones farther away lies
in the filter's stopband and is not cancelled. A tone is ready when its own
bin and the bins of its neighbors are written. At most one tone is issued
every two cycles, and among ready tones the one whose own bin was written
first is issued first, the lower tone number breaking a tie.

5.3 Loop latency
----------------

The loop latency runs from the cycle in which a tone's own bin is written by
the split stage to the last cycle of that tone's state write, and must be 26
cycles or fewer. The budget is given in the following table.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
Wait for the neighbors' bins and an issue slot (worst)   6
Tone state read and capture register                     2
Canceller products and sum                               3
CORDIC vectoring, 16 iterations, 2 per cycle             8
Phase error and PI filter                                2
NCO update and fringe count                              2
State write, two words                                   2
Total (margin 1)                                         25
=======================================================  ======

With bins written in pairs (k, 16 - k), the worst wait occurs when tones in
bins 5, 7, 9 and 11 are all enabled, since they become ready together at pair
7. RTL assertions hold every tone to 26 cycles and the channelizer to 96
multiply-accumulate cycles per frame.

5.4 Tone start and history fill
-------------------------------

After the capture starts or restarts, the first 3 x LANES frames have
incomplete history. They are processed by the channelizer to fill the history
macros, flagged by branch_fill, and produce no bins and no phase frame. The
first frame of a tone (its mask bit set in this frame's context and clear in
the previous frame's, or the first frame after a fill) does not read its
state. It starts from the initial values of the Dufur-PM datapath numerics
document and its canceller weights are cleared.

6 Clock gating and power
========================

6.1 Clock gates
---------------

Clock gates are sg13g2_slgcp_1 cells behind the wrapper dufur_clock_gate,
with scan_en on the test enable. Each unit has a root gate placed beside the
core clock root, so an idle unit stops its whole branch. A root gate's enable
is a register beside the gate, clocked from the ungated trunk, which samples
the unit's request. A unit therefore asserts its request two cycles before
the first edge it needs, and the clock runs two edges past the request's end.
The ADC tree has a root gate that closes when no tone is enabled. Synthesis
infers leaf gates for register banks, and at least 90% of the flip-flops are
behind a gate.

The requests of the FFT, canceller and tone loop gates are listed in the
following table. Each asks for the edges in which its unit computes
something, so these branches stop between branch arrivals, between
operations and between the bins of enabled tones.

================  ==============  ===========================================================
Gates             Request         Edges requested
================  ==============  ===========================================================
clk_fft           branch_request  The edge that takes each branch, and the next one for
                                  branches 16 to 31, which start an operation
clk_fft           fft_request     Operations in flight, every tail step on the FFT path, and
                                  the slots of bin_first and of each written bin with the
                                  slot after
clk_cnl, clk_tlp  bin_soon        bin_first and each written bin, from two cycles before
clk_cnl, clk_tlp  cnl_busy        Tones whose bin is written and which wait for issue, and the
                                  canceller pipeline
clk_cnl, clk_tlp  tlp_busy        The tone loop pipeline
================  ==============  ===========================================================

On the direct-bin path the FFT waits about 26 cycles between its last direct
step and its first bin slot. Its tail counter runs on the ungated trunk, so
that the unit's branch stops during that wait and the counter raises the
request again for the bin slots. fft_busy is high from branch 0 to the last
bin slot and holds off BIST, but requests no clock.

6.2 Power budget
----------------

Power is standard-cell power with the clock tree, relative to the full-load
workload (eight tones at top-rated Doppler, canceller adapting). The idle
workload (configured, no tone enabled) must stay at 15% or less and the
two-tone workload at 70% or less. The budget below, in percent of full load,
is an estimate made before the RTL and is replaced by the measured figures of
the placed netlist.

============================================  =========  =========  =====
Unit                                          Full load  Two tones  Idle
============================================  =========  =========  =====
Core trunk to the root gates                  7          7          7
Packet receiver, status frames, host side     3          3          3
Capture                                       4          4          0
Channelizer lanes and history                 38         38         0
FFT, split stage, bin buffer                  22         6          0
Canceller and tone loop                       20         5          0
Frame builder and output FIFO                 6          3          1
Total                                         100        66         11
============================================  =========  =========  =====

The two-tone figure rests on the direct-bin mode of the FFT unit. With two or
fewer tones enabled the 16-point FFT is stopped and each enabled bin is
computed directly from the folded branch sums, about 30 multiplies per bin,
against about 136 multiply equivalents for the FFT. The other levers are a
canceller and tone loop that run only in the issue slots of enabled tones,
split-stage work only for bins that enabled tones use, trivial twiddles
skipped, operands held while a unit is idle, an output frame that carries only
enabled tones, and capture and lane branches stopped in the free cycles.

The placed trial netlist gives 74.9% at two tones and 14.1% idle (run W3),
so the two-tone limit is not met. The channelizer, capture, packet interface,
trunk and memory wrappers alone take half of the full-load power at two
tones. The measured figures by unit are in the run record on workload power
and datapath clock requests.

7 Test
======

Every flip-flop is a scan flip-flop. Chains are stitched by location after
the first global placement, with a lockup latch (sg13g2_dllrq_1) wherever a
chain passes from one clock tree to another. Chain i takes scan_in from
adc_data[i] and drives scan_out on out_data[i] when test_mode is 1, for up to
14 chains. No chain ends on the first stage of a synchronizer.

The memory BIST runs March C- on both ports of every macro through the
macros' own BIST pins, with every BIST clock on the core clock. A BIST packet
is accepted only when no tone is enabled, capture is stopped, the datapath
has finished its last frame and the output FIFO is empty, and is otherwise
refused with a status flag. The controller
holds every MEN and BIST_MEN low for a cycle on each side of a BIST_EN change
and stops the output FIFO reader through a synchronized request and
acknowledge. BIST destroys the macros' contents, so it ends by clearing the
FIFO pointers and flagging in status that coefficients must be reloaded. Tone
state needs no reload, because a tone's first frame does not read it.

8 Floorplan
===========

The die is square. The core is sized from the netlist at the floorplan at
53% utilization, with scan flip-flops and before the clock tree and repair,
and the die is the core plus 2 x (35 um core ring + 180 um pad + 140 um bond
pad and seal ring), or the 2320 um that the 21 east pads need, whichever is
larger. With the trial netlist the core sets the die at 2419 um (run P7).

The RTL is frozen at LANES = 3. The frozen netlist (run E1, 53,938 cells
with 8,643 flip-flops) gives a start utilization of 52.98% on the same core,
so the outline is a die of 2419 um by 2419 um (5.852 mm2) with the core from
(355.20, 355.32) to (2064.00, 2063.88) um. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and the
outline stays as it is unless such a change overfills the core.
The macros are placed R0 or MX, never rotated, with their pins facing the
logic that reads them, and the data flows from west to east. The derivation,
the macro plan and the power grid are given in the Dufur-PM floorplan and
power grid document, and the pad order in the Dufur-PM pinout.
