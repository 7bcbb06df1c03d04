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
137.5 MHz core clock of release 1.0 and 120 cycles of the 150 MHz grade
(section 9). The channelizer spends 96 of those cycles on
multiply-accumulates at every lane count, and every later unit finishes its
share of a frame within 110 cycles.

The design is one level, ``dufur`` (``dufur_150`` for the 150 MHz grade),
signed off flat. The top module ``dufur_chip`` holds the pad ring and
instantiates ``dufur_core``.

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

The clk_core period in the table is that of release 1.0. The 150 MHz grade
runs clk_core at 6.667 ns, and every other clock as listed (section 9).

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

================  ========  =============================================  =======================================================
Reset             Clock     Asserted by                                    Clears
================  ========  =============================================  =======================================================
rst_core_n        clk_core  rst_n                                          Packet decoder, configuration, status, BIST, SRAM reads
rst_dp_n          clk_core  rst_n, datapath reset packet                   Channelizer, direct-bin unit, FFT, canceller, tone loop
rst_cap_adc_n     clk_adc   rst_n, capture reset packet, datapath reset    ADC input register, capture FIFO write side
rst_cap_core_n    clk_core  rst_n, capture reset packet, datapath reset    Capture FIFO read side
rst_host_n        clk_host  rst_n                                          Packet receiver, packet FIFO write side, BIST stop
rst_link_n        clk_host  rst_n, link reset packet, datapath reset       Output FIFO read side, link output
rst_frame_n       clk_core  rst_n, link reset packet, datapath reset       Frame builder, output FIFO write side
================  ========  =============================================  =======================================================

Each dual-clock FIFO is reset as one unit. A reset of either side is passed
to the other side through a reset synchronizer, so both pointers clear
together. After a capture reset the capture restarts with frame 0 at the
first sample taken after the release, and the output FIFO restarts with the
next whole frame.

While a domain is in reset its port accepts nothing. Samples that arrive
while the capture is in reset are lost, and each run of samples lost to a
full capture FIFO is counted in status. host_valid is ignored while rst_host_n is
asserted, and out_valid is low while rst_link_n is asserted. The state after
each reset and the first transfer after its release are given in section 6
of the Dufur-PM interface specification.

Where logic that a packet reset leaves alone hands an item to registers
that the reset clears, the hand-over stops while the reset is requested, so
that no item is taken at the edge after which the reset asserts. The
coefficient staging FIFO then offers no word, and the frame builder starts
no status frame (packet interface implementation, sections 4.3 and 9).

3 Units
=======

3.1 Unit list
-------------

The core is built from the units below. The lane count LANES is 3, the value
within 3 to 6 whose synthesized size comes nearest the planned 32,000 cells.
The cell counts by unit at LANES = 3 and 4 are recorded in runs/, in the
trial synthesis record.

=================  ========  ==================  ===========================================================
Unit               Instance  Module              Function
=================  ========  ==================  ===========================================================
Capture            u_cap     dufur_capture       ADC input register, 16-entry Gray-pointer FIFO in flip-flops
Channelizer        u_chn     dufur_channelizer   History writes, LANES MAC lanes, lane sum, coefficient halves
Direct bins        u_direct  dufur_direct_bins   Branch store, shared multipliers, direct bins, bin slots
FFT                u_fft     dufur_fft           16-point complex FFT, split stage
Canceller          u_cnl     dufur_canceller     Bin buffer, tone issue, state read, cancellation, weights
Tone loop          u_tlp     dufur_tone_loop     CORDIC arctangent, PI filter, NCO, fringe count, state write
Packet interface   u_pkt     dufur_packet        Receiver, packet FIFO, configuration, frame builder, link
Memory BIST        u_mbist   dufur_mbist         March C- through the macros' BIST ports
Clock and reset    u_crg     dufur_clock_reset   Root clock gates, test clock muxes, reset synchronizers
=================  ========  ==================  ===========================================================

The direct-bin unit holds everything that both bin paths use, so that the
FFT's branch stays stopped in frames with two or fewer tones. Its branch
store takes branches 0 to 15 of every frame with an enabled tone, its two
multipliers serve the FFT's rotations and split pairs as well as the direct
bins, and its bin slot sequencer and output registers, on the trunk, write
the bins of both paths.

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

3.4 Channelizer to the bin paths
--------------------------------

The channelizer sends 32 branch sums per frame, one every three cycles, in
branch order 0 to 31, to the direct-bin unit and the FFT. It chooses the
path of a frame once, from the tone count of the frame's context, and sends
the choice with branch 0. With three or more tones the frame takes the FFT
path, with one or two the direct-bin path, and with none neither path
computes. A fill frame takes neither path and requests no edge of either
branch. The channelizer also keeps the fill record, so that the first frame
with bins after a history fill is marked with branch 0. The fields sent with
branch 0 hold until branch 0 of the next frame.

================  =====  ===========  ============================================================
Signal            Bits   Direction    Meaning
================  =====  ===========  ============================================================
branch_valid      1      chn to bins  A branch sum is presented in this cycle
branch_index      5      chn to bins  Branch number b
branch_data       18     chn to bins  Two's complement branch sum v(b)
branch_ctx        64     chn to bins  Frame context, valid from branch 0
branch_fill       1      chn to bins  The frame has incomplete history and produces no bins
branch_fft        1      chn to bins  The frame takes the FFT path (three or more tones, no fill)
branch_restart    1      chn to bins  First frame with bins after a history fill
================  =====  ===========  ============================================================

The channelizer also raises the clock requests for the branch edges of each
path, two cycles ahead as section 6.1 requires. fft_branch_request asks for
the edges of branches 16 to 31 of a frame on the FFT path and the edge after
each odd one. direct_branch_request asks for the edges of branches 0 to 15
of a frame with an enabled tone, and on the direct-bin path for the edges of
branches 16 to 31 and the edge after each of branches 17 to 31.

3.5 Direct-bin unit and FFT
---------------------------

The FFT reads the branch store and uses the two multipliers of the
direct-bin unit, and takes its frame and tail timing from the unit's bin slot
sequencer. The sequencer's registers run on the trunk, so these signals are
valid whether or not either branch runs. The two paths never use a
multiplier in the same cycle, because a frame's multiplier work ends before
branch 16 of the next frame.

====================  =====  ============  ========================================================
Signal                Bits   Direction     Meaning
====================  =====  ============  ========================================================
frame_open            1      dir to fft    Branch 0 of a frame that is not a fill frame was taken
tail_active           1      dir to fft    The tail of a frame runs, from branch 31 to the last slot
tail_step             6      dir to fft    Tail step, 1 in the cycle after branch 31
tail_fft              1      dir to fft    The running tail is on the FFT path
bin_ctx               64     dir to fft    Context of the running tail, for the bins in use
store_even            18     dir to fft    Branch v(2n) for the stage-1 butterfly
store_odd             18     dir to fft    Branch v(2n + 1) for the stage-1 butterfly
multiplier_load       1      fft to dir    Load the multiplier operands
multiplier_swap       1      fft to dir    Swap the operands for the imaginary part
multiplier_first      23     fft to dir    First operand, real part of the difference
multiplier_second     23     fft to dir    Second operand, imaginary part of the difference
twiddle_load          1      fft to dir    Load the twiddle registers
twiddle_angle         5      fft to dir    Twiddle angle m
multiply              1      fft to dir    Load the product registers
multiplier_request    1      fft to dir    Requests the multiplier edges, two cycles ahead
first_product         41     dir to fft    Product of the first operand and C(m)
second_product        41     dir to fft    Product of the second operand and S(m)
pair_low              40     fft to dir    Bin k of the split pair, re and im
pair_high             40     fft to dir    Bin 16 - k of the split pair, re and im
pair_eight            40     fft to dir    Bin 8, re and im
====================  =====  ============  ========================================================

3.6 Bins to the canceller
-------------------------

The bin slot sequencer writes bins in pairs (k, 16 - k) for k = 0 to 8, one
bin per cycle and one pair every two cycles, always in the same slots
relative to the first pair. Bins that no enabled tone uses are not computed,
and their write strobe stays low in their slot. bin_first marks the slot of
pair 0 of every frame that is not a fill frame, whether or not a bin is
written and on either path, and exactly once per frame. The output registers
take the FFT's split outputs or the direct accumulators through one
multiplexer, selected by the path of the frame. The context is valid with
bin_first.

============  =====  ==========  ==================================================
Signal        Bits   Direction   Meaning
============  =====  ==========  ==================================================
bin_first     1      dir to cnl  Slot of pair 0 of a frame
bin_valid     1      dir to cnl  A bin is written in this cycle
bin_index     5      dir to cnl  Bin number k
bin_re        20     dir to cnl  Real part, two's complement
bin_im        20     dir to cnl  Imaginary part, two's complement
bin_ctx       64     dir to cnl  Frame context, valid with bin_first
bin_restart   1      dir to cnl  First frame with bins after a history fill
bin_soon      1      dir to crg  Requests the canceller clock for bin_first and each bin
first_soon    1      dir to crg  Requests the tone loop clock for bin_first
fft_busy      1      dir to pkt  A frame is between branch 0 and its last bin slot
============  =====  ==========  ==================================================

3.7 Tone loop to packet interface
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

3.8 Configuration to the datapath
---------------------------------

The packet interface drives the configuration registers of section 3 of the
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
multiply-accumulate cycles. The free cycles of each frame, 14 on release 1.0
and 24 on the 150 MHz grade, take coefficient writes. The channelizer
chooses the frame's path with branch 0. The direct-bin unit stores branches
0 to 15 of every frame with an enabled tone. On the FFT path the FFT
computes its first stage while branches 16 to 31 arrive and runs its program
after branch 31. On the direct-bin path the direct-bin unit takes a direct
step with each of branches 16 to 31. On both paths the bin slot sequencer
writes the first bin pair 32 cycles after branch 31 and the last 16 cycles
later, so each path finishes its share of the frame within 110 cycles. The
canceller issues each tone as soon as its own bin and its neighbors' bins
are written.

A frame's path holds in every unit until its last bin slot, even when the
next frame takes the other path. The FFT's tail of frame m runs while the
branch store takes branches 0 to 15 of frame m + 1, and the direct
accumulators of frame m hold until its last slot while frame m + 1 starts
its first stage.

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

The requests of the datapath gates are listed in the following table. Each
asks for the edges in which its unit computes something, so these branches
stop between branch arrivals, between operations and between the bins of
enabled tones. The FFT's branch stays stopped in every cycle in which no
frame on the FFT path is in flight, and in particular in every cycle of a
frame with two or fewer tones that does not overlap the tail of an FFT-path
frame. With no tone enabled neither the FFT nor the direct-bin branch runs.

==========  =====================  ============================================================
Gate        Request                Edges requested
==========  =====================  ============================================================
clk_direct  direct_branch_request  Branches 0 to 15 of a frame with an enabled tone, and on the
                                   direct-bin path branches 16 to 31 and the edge after each of
                                   branches 17 to 31
clk_direct  direct_request         The direct steps in flight, and the multiplier edges that
                                   the FFT requests by multiplier_request
clk_fft     fft_branch_request     Branches 16 to 31 on the FFT path, and the edge after each
                                   odd one, which starts a stage-1 butterfly
clk_fft     fft_request            Operations in flight and every tail step on the FFT path
clk_cnl     cnl_request            bin_soon, tones whose bin is written and which wait for
                                   issue, the canceller pipeline with its weight updates, the
                                   tone state reads (the address edges and both read data
                                   edges, raised from the state read pipeline), and the tone
                                   loop's phasor writes
clk_tlp     tlp_request            first_soon, each cancelled bin from the canceller and the
                                   edge after it, and the tone loop pipeline
==========  =====================  ============================================================

The bin slot sequencer of the direct-bin unit runs on the ungated trunk. It
holds the frame record, the tail counter, the path of the running tail, the
bin context and the bin output registers, so that bin_first and bin_ctx are
written in every frame that is not a fill frame, on either path and with no
tone enabled, while both bin branches are stopped. It raises bin_soon in the
two cycles before bin_first and each written bin and in its cycle, and
first_soon for bin_first alone. fft_busy is high from branch 0 to the last
bin slot of whichever path ran, including frames with no tone, and requests
no clock.

A BIST packet is held off by the datapath busy term, the OR of cap_busy,
chn_busy, fft_busy, cnl_busy and tlp_busy, and by the frame builder's FIFO
empty flag, which stays low from phase_done until the frame has left the
output FIFO. chn_busy covers every channelizer frame, fill frames included,
from the stored samples to the last branch. cnl_busy covers each written
tone until its state is read, and tlp_busy each cancelled bin until
phase_done. The terms overlap, so the datapath shows no idle cycle between
a frame's first sample and the end of its phase frame.
The canceller and the tone loop have separate gates. The canceller takes the
bins and the predicted phasors, and the tone loop takes bin_first, for its
gains, and each cancelled bin. The tone state's read port stays on the
canceller's clock, and the tone loop takes the read data from its register.

6.2 Power budget
----------------

Power is standard-cell power with the clock tree, relative to the full-load
workload of the same grade (eight tones at top-rated Doppler, canceller adapting). The idle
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

The two-tone figure rests on the direct-bin path. With two or fewer tones
enabled in every frame the 16-point FFT's branch is stopped in every cycle,
and after a change from three tones it stops when the last FFT-path tail
ends (section 6.1). Each enabled bin is computed in the direct-bin unit from the folded branch sums, about 30
multiplies per bin, against about 136 multiply equivalents for the FFT. The
direct-bin unit's branch runs only for the branch store writes, the direct
steps and the multiplier edges of the FFT, and the canceller and tone loop
branches run only for their own edges. The other levers are split-stage work
only for bins that enabled tones use, trivial twiddles skipped, operands held
while a unit is idle, an output frame that carries only enabled tones, and
capture and lane branches stopped in the free cycles.

The routed netlist of run E1 gave 74.9% at two tones (27.97 mW full load,
20.95 mW at two tones) and 14.3% idle (3.99 mW), with the direct-bin path
inside the FFT unit. The FFT's branch was open in 63% of the cycles at two
tones and took about 3.46 mW. Moving the direct-bin path into its own unit,
with separate canceller and tone loop gates, gave 71.5% routed (run W4), as
estimated. The packet interface's core-side registers, which were clocked in
every cycle, now sit behind clock gates of their own register groups, and
that removes about 2.4 mW from every workload, half of it in the trunk tree.
The routed netlist of the final layout of release 1.0 in release 1.6 (run
E6, power-ratios step of run M13) gives 68.8% at two tones (25.12 mW full
load, 17.28 mW at two tones) and 6.6% idle (1.67 mW). The figures by unit and clock class are in the run record on workload power and
datapath clock requests.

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
with 8,643 flip-flops) gives a start utilization of 52.98% on the same core.
The outline is frozen with it, as a die of 2419 um by 2419 um (5.852 mm2)
with the core from (355.20, 355.32) to (2064.00, 2063.88) um, and the
floorplan now takes this die and core as they stand instead of sizing them
from the netlist. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and must keep the start
utilization of the frozen core (2,919,587 um2) below 53%, which leaves about
580 um2 of start area above the E1 netlist.

The direct-bin unit was added after the freeze, for the two-tone power
limit, and removes more cells than it adds. The estimate made before the RTL
is itemized in the following table, in cell area before the scan swap. The
FFT of E1 held two copies of the frame context, one taken with branch 0 and
one with branch 31. The channelizer now holds branch_ctx until the next frame's
branch 0, so the copy taken with branch 0 goes, and the copy taken with
branch 31 moves to the sequencer as bin_ctx. The multiplexer in front of the
multiplier operands and the clk_tlp gate existed in E1 and only move.

==========================================================  ============
Item                                                        um2
==========================================================  ============
FFT frame context taken with branch 0, 64 flip-flops        -3,100
FFT need, bin, path and fill registers, 56 flip-flops       -2,700
FFT direct-step flags and indices, 15 flip-flops            -700
Butterfly operand path of the direct steps                  -400
Two 19-bit adders for the folded sums                       +1,700
clk_direct gate and its enable register                     +80
Path, restart, step and first_soon registers, 6 flip-flops  +300
Request logic and the decode of bin_ctx                     +600
Total                                                       about -4,200
==========================================================  ============

The floorplan measures the start utilization of the scan netlist on the
frozen core, with each flip-flop counted as its scan twin. The figures of
E1 and of this netlist, both from the flow's synthesis and floorplan, are
given in the following table, with the cell count after synthesis.

======================  ==========  ============  ===============  ===========
Netlist                 Cells       Flip-flops    Start area, um2  Utilization
======================  ==========  ============  ===============  ===========
E1 (frozen)             54,007      8,643         1,546,822        52.98%
Direct-bin unit         54,123      8,515         1,539,771        52.74%
Final (E2)              53,903      8,515         1,538,254        52.69%
======================  ==========  ============  ===============  ===========

The direct-bin unit is 7,051 um2 smaller in start area, 5,198 um2 in cells
and 1,858 um2 in scan twins, so the frozen core keeps its margin. The final
netlist adds the packet interface's register gates, and its start area is
8,568 um2 below that of E1.

The macros are placed R0 or MX, never rotated, with their pins facing the
logic that reads them, and the data flows from west to east. The derivation,
the macro plan and the power grid are given in the Dufur-PM floorplan and
power grid document, and the pad order in the Dufur-PM pinout.

9 Speed grades
==============

9.1 Grades
----------

Dufur-PM is made in two speed grades, which differ in the period of clk_core
alone. Release 1.0 runs the core clock at 137.5 MHz (7.272 ns), and the
150 MHz grade runs it at 150 MHz (6.667 ns). The RTL is frozen and the same
for both, and so are LANES, the macros, the die, the pad ring, the ADC, host
and scan clocks, the budgets of the ADC and host ports, and the packets,
registers and frames of the Dufur-PM interface specification. Every schedule
of this document that counts core cycles is the same at both grades, and
every other target of this specification holds for the 150 MHz grade at its
own clock.

9.2 Selecting a grade
---------------------

A build selects the grade by the make variable GRADE. ``make ... GRADE=150``
exports CORE_PERIOD=6.667 and writes every product of the build under
build/grade_150/, so the grade's layout is in build/grade_150/flow and that
of release 1.0 stays in build/flow. The constraints of both modes take the
core period from CORE_PERIOD, 7.272 ns when it is not set, and derive every
core-clock bound from it. These are the clock period, the max_delay on rst_n
and the bound on the Gray-pointer crossings.

The 150 MHz grade is signed off as level ``dufur_150`` by
signoff/dufur_150.toml, which sets CORE_PERIOD in both modes. Its locked
limits differ from those of release 1.0 only in the clk_core period in func
mode and the max_delay, both 6.667 ns, and the settings shared by both
grades are included unchanged. The grade's testbench runs from
design_150.json, which ``make design-files`` writes from design.json with
the core clock at 6.667 ns. The testbench itself is the same for both
grades. The files of each grade are given in the following table.

=====================  ===================  ========================
Item                   Release 1.0          150 MHz grade
=====================  ===================  ========================
Make                   ``make ...``         ``make ... GRADE=150``
CORE_PERIOD (ns)       7.272                6.667
Build folder           build/               build/grade_150/
Layout folder          build/flow           build/grade_150/flow
Sign-off level         dufur                dufur_150
Sign-off settings      signoff/dufur.toml   signoff/dufur_150.toml
Design file            design.json          design_150.json
=====================  ===================  ========================

9.3 Budgets that follow the period
----------------------------------

The budgets that change with the core period are given in the following
table. Cycle counts that do not change are listed for reference.

=========================================================  ============  =============
Budget                                                     Release 1.0   150 MHz grade
=========================================================  ============  =============
Core clock                                                 137.5 MHz     150 MHz
Core period                                                7.272 ns      6.667 ns
Core cycles in which a 32-sample frame arrives (800 ns)    110           120
Channelizer cycles per frame                               96            96
Free channelizer cycles per frame                          14            24
Tone loop latency bound of 26 cycles (section 5.3)         189 ns        173 ns
Gray pointers and asynchronous inputs, one core period     7.272 ns      6.667 ns
Wire, setup and skew after a macro read, to its register   about 1.4 ns  about 0.87 ns
=========================================================  ============  =============

The macro read path loses the most, because the macros' access time does
not scale with the period. The die and core of release 1.0 stand for the
grade as well. Its netlist, synthesized for the shorter period, fills the
frozen core to 53.39% at the start against 52.69% for release 1.0 (runs K3
and E2), and the
outline is not resized for it. The time from the last sample of a frame to its
phase frame is mostly core cycles, so it is about 8% shorter on the 150 MHz
grade.

9.4 Status interval
-------------------

STATUS_PERIOD counts core cycles, so the same value gives a shorter status
interval on the 150 MHz grade. The interval of each grade is given in
section 4.3 of the Dufur-PM interface specification, and the host programs
STATUS_PERIOD for the grade of its part.

9.5 Power and IR drop
---------------------

A branch that is opened only for its own work does the same work for a
frame at either clock, so its energy per frame does not change. The trunk
tree, the registers on the ungated trunk, and the capture and channelizer
branches, which run in every cycle while the capture runs, are clocked
120 times per frame on the 150 MHz grade against 110 on release 1.0. Their
power rises with the clock.

The idle and two-tone limits of section 6.2 are taken against the full-load
power of the same grade. The static IR drop must stay within
2% of the supply on each core rail at 1.25 times the grade's own full-load
power. The measured figures of section 6.2 are those of release 1.0.
