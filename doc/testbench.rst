.. ============================================================================
.. testbench.rst
.. Self-checking top-level testbench of Dufur-PM
.. ============================================================================

=========
Testbench
=========

1 Design
========

The testbench ``dufur_tb`` instantiates ``dufur_chip`` once, as ``dut``, and
drives it only at its ports. It is written from the Dufur-PM chip
specification and the Dufur-PM interface specification. Every stimulus and
every expected output comes from case files that the reference model writes,
so the bench itself holds no arithmetic of the datapath. The bench runs in
Verilator (``--binary --timing``) and in the four-state simulator, reads its
case files with ``$readmemh`` and writes no files.

The bench is built from the modules in the following table.

=======================  =======================================================
Module                   Function
=======================  =======================================================
dufur_tb                 Clocks, run selection, dut, watchdog
dufur_tb_host_driver     Replays the host schedule on host_data, host_valid, rst_n
                         and test_mode
dufur_tb_adc_driver      Replays the ADC sample stream on adc_data
dufur_tb_link_monitor    Frames out_data by out_valid
dufur_tb_scoreboard      Compares frames with the expected ones, prints the verdict
=======================  =======================================================

1.1 Clocks and drive timing
---------------------------

The three clocks run free and are mutually asynchronous. Their first rising
edges are offset by amounts that share no common step with the periods, as
listed below. The core period is taken from ``+period_ns`` when it is given.

==========  ==========  ===============  ==================================
Clock       Period      First edge       Inputs driven
==========  ==========  ===============  ==================================
core_clk    7.272 ns    1.913 ns         none
adc_clk     25 ns       6.271 ns         adc_data, 5 ns after the edge
host_clk    20 ns       12.337 ns        host_data, host_valid, rst_n, 5 ns after the edge
==========  ==========  ===============  ==================================

out_data and out_valid are taken at the falling edge of host_clk. scan_en is
held at 0, and so is test_mode except in the test_mode run (section 1.5).

1.2 Host link driver
--------------------

The host schedule lists entries in time order. A packet entry names the
host_clk cycle at which its first nibble is driven, so that nibble is taken
at the following edge, and then gives the nibbles, opcode first. host_valid
is high for exactly the nibbles of the packet, and the driver fails the run
if a packet would follow the previous one without an idle cycle. Entries with
no nibbles are bench commands, which are listed in the following table.

==========  ==================================================================
Command     Action
==========  ==================================================================
1           rst_n low
2           rst_n high
3           End of the run and the final verdict
4           Fails unless at least N status frames have arrived
5           Fails unless at least N phase frames have arrived
6           Once a frame has sent N words, rst_n low for a quarter core_clk
            period between two rising edges (test mode)
7           Test mode for the whole run (section 1.5)
==========  ==================================================================

rst_n is low from time zero and is released by the first command. The first
packet after any release of rst_n is driven so that its first nibble is taken
at the third host_clk edge after rst_n rises, the earliest that the interface
specification (section 6) guarantees.

1.3 ADC driver
--------------

The sample stream holds one 14-bit sample for every rising edge of adc_clk
from time zero. Sample m is stable at edge m. The stream runs whether or not
the capture is running, so the chip chooses its first sample.

1.4 Link monitor and scoreboard
-------------------------------

A frame is the run of words taken while out_valid is 1. A frame of header
0xA008 is a status frame, and a frame whose header has 0x50 in bits 15 to 8
is a phase frame. Anything else fails the run. The monitor also fails the
run when out_valid is unknown, when out_valid is 1 while rst_n is low, when
a word of a frame is unknown or when a frame runs past 256 words.

A phase frame must be 2 + 3N words long for the N tones of its header mask.
Status frames are compared in order with a list of expected status frames.
Each entry gives a value and a mask for every word and a range of repeats,
so that periodic status frames can be counted within bounds. Fields that
depend on timing that the bench cannot know, such as the number of the last
frame that entered the channelizer, are masked.

A reset can cut a frame that is being sent. For 3 µs after a reset packet
for the datapath or the output link ends, a frame that is shorter than its
header requires is reported and set aside. rst_n acts at once, so after it
only a frame whose first word was taken before rst_n fell may be cut, and a
frame that begins later must be whole (interface specification, section 6).
At any other time a short frame fails the run.

1.5 Test mode
-------------

In test mode (test_mode = 1, scan_en = 0) the test clock muxes put the ADC
and host trees on core_clk and every reset synchronizer is bypassed (Dufur-PM
clocks, resets and test document, sections 1 and 3), so the chip works on
core_clk alone and rst_n acts without a clock edge. The host schedule then
counts core_clk cycles and drives its inputs a quarter period after the edge,
and the monitor takes the link at the falling edge of core_clk. out_data[13:0]
carries the scan outputs in test mode, so only out_data[15:14] of each word
is checked, and a frame of eight words whose first word shows 10 in those bits
is a status frame.

2 Case files
============

The case generator (model/dufur.py, ``make cases``) writes three files for
each run into tests/cases/RUN/. Every file begins with a comment line that
names the generator.

==========  ==================================================================
File        Content
==========  ==================================================================
adc.hex     One sample per line, 14-bit two's complement, by adc_clk edge
host.hex    Entry count, then host_clk cycle, nibble count and nibbles per entry
expect.hex  Capture segments with their candidate frames, the throughput
            window and the expected status frames
==========  ==================================================================

The generator builds each run as a schedule of packets, runs the chip model
over it (configuration registers, coefficient halves, swaps, BIST, resets
and status flags), and then runs the unit models (channelizer, FFT,
canceller and tone loop) over the sample stream for every candidate capture
start.

2.1 Stimulus
------------

The tones lie at bin k + d, with a bin spacing of 1.25 MHz at 40 MS/s. The
offset d follows 0.45 cos(2 pi f / 300) bin for frame f, which is top-rated
Doppler with a peak acceleration of 1.97e-4 bin per frame squared. The
offset is at its peak at the first phase frame of the run, and tones of even
and odd number move in opposite directions, so neighboring tones approach
each other to 1.1 bins. The amplitude of each tone is 7600 divided by the
number of tones (at most 3000), and a deterministic noise of up to 24 LSB is
added, so that the sum stays within 14 bits.

2.2 Capture alignment
---------------------

The chip starts a capture with the first sample after the start has crossed
into the ADC domain, which the bench cannot know exactly in advance. Each
capture start (a TONE_ENABLE write from zero, a datapath or capture reset
packet while tones are enabled) therefore opens a capture segment with 16
candidate start samples. The first candidate is the first ADC edge at least
60 ns after the last nibble of the starting packet, and the candidates cover
400 ns from there. The expectation file holds every phase frame of the
segment for every candidate.

The scoreboard keeps the set of candidates that have matched every phase
frame of the segment so far. The first phase frame of a segment normally
leaves one candidate, which the bench reports together with its ADC sample
index, and every later phase frame of the segment must then match that
candidate exactly, word for word. A frame that matches no remaining
candidate fails the run. A new segment is entered when a phase frame carries
the first frame number after the history fill (frame 9 at the chip's LANES = 3).

Configuration changes while tones run (swaps, enables, bin changes) are
placed so that their last nibble falls half a frame after a frame-aligned
host_clk edge, counted from the packet that started the capture. The frame
from which such a change applies is then the same for every candidate, as
long as the delay from the capture start to the first sample plus the delay
from a frame's last sample to its start in the channelizer stays below
425 ns. The generator checks that every change lies at least 150 ns from a
frame start of every candidate, with nominal latencies of 100 ns for a packet
to take effect, for a capture start to reach the first sample, and for a
frame to start after its last sample.

2.3 Ends of segments
--------------------

A segment ends at a reset, at rst_n, when TONE_ENABLE is cleared or at the
end of the run. The generator gives the number of phase frames that must
arrive, counting only frames whose last sample arrives at least 5 µs before
the segment ends, and the number of frames that may arrive. Within a segment
the frame numbers must follow each other without a gap. The segment that
contains an output link reset may miss up to six frames.

Clearing TONE_ENABLE stops the capture at once, and every frame whose 32
samples were taken in before the stop must still be sent (interface
specification, section 4.2). The clear is placed half a frame from the frame
boundaries, and the stop is taken to reach the sample stream as long after
its packet as the start did, so the number of such frames is the same for
every candidate and at least 150 ns from a boundary. The segment must then
deliver exactly these frames, and a command 10 µs after the clear checks that
they have all arrived. A segment stopped within its history fill sends no
phase frame and is left out of the expectation file.

2.4 BIST acceptance
-------------------

BIST_START is accepted only when no tone is enabled, the capture is stopped,
the datapath has finished its last frame and the output FIFO is empty
(interface specification, section 5). The generator takes the datapath as
busy only while the channelizer surely runs the last frame taken in before a
stop. It allows up to 150 ns from that frame's last sample to its start in the
channelizer and up to 150 ns from a packet taking effect to the stop reaching
the samples, and places a BIST_START that must be refused at least 50 ns
inside the 96 multiply-accumulate cycles that follow. It takes the datapath as
idle 5 µs after the stop, and a BIST_START between the two is an error of the
run's schedule.

3 Runs
======

Every run starts with rst_n low and releases it after ten host_clk cycles
(core_clk cycles in the test_mode run).
Except where stated, it then asks for a status frame at the first accepted
cycle, writes CONTROL, LOOP_GAIN and CANCEL_GAIN, loads the 96 prototype
coefficient words into the inactive half and swaps halves while no tone is
enabled. The runs are listed in the following table.

============  ==========================================  ==========================================  ==========================================
Run           Drives                                      Checks                                      Pass criterion
============  ==========================================  ==========================================  ==========================================
workload      Eight tones in bins 1, 3 ... 15, adapting,  Every phase frame, status frames            At least 294 phase frames, all matching
              300 frames (290 µs)                                                                     one candidate, figure printed
two_tones     Tones in bins 6 and 8 (neighbors),          Every phase frame (direct-bin mode)         At least 144 phase frames, all matching
              150 frames                                                                              one candidate
idle          Configured, no tone enabled,                Status frames, no phase frame               7 to 10 periodic status frames,
              STATUS_PERIOD = 1, 60 µs                                                                no phase frame
bist          BIST_START at the first accepted cycle,     BIST_PASS = 0x3F, BIST_DONE, RELOAD,        Status frames as expected, then at least
              a status request and ten coefficient        RELOAD cleared by the swap, overruns,       18 phase frames of two tones match
              writes during BIST, then a reload           phase frames after BIST
cold_start    Registers from reset, a short and an        Bad packet count, ACTIVE_HALF and           Status frames as expected, then at least
              unknown packet, two halves loaded while     SWAP_PENDING, every phase frame before      30 phase frames of four tones match
              idle, swap while running followed at once   and after both swaps
              by eight writes, second swap
resets        Datapath, capture and output link reset     New capture segment after each datapath     Four segments match, status frames
              packets in mid-traffic, then rst_n with a   or capture reset, whole frames after each   after each reset as expected
              packet while it is low; a status request    reset, the ignored packet, reconfiguration
              right after each reset
enables       Eight TONE_ENABLE changes at offsets 0 to   Header mask against length, consecutive     Every mask written appears, in order
              35 host cycles into a frame; enables and    frame numbers, masks in the order written,  and none skipped, for whole frames;
              bin changes refused for neighbors and for   CONFIG_REFUSED and its clearing             CONFIG_REFUSED set and cleared
              bins 16 and 31
traffic       Eight tones; 16 register writes, 96         Every phase frame, overruns and bad         Phase frames match across the swap, no
              coefficient writes and 16 more register     packets zero                                overrun, no bad packet
              writes back to back, then a swap
bist_refused  Two tones; BIST_START during traffic,       BIST_REFUSED set then cleared, BIST_BUSY    No gap and no mismatch in the phase
              right after TONE_ENABLE is cleared, and     and BIST_DONE clear, phase frames go on,    frames, all 20 frames taken in before
              within a history fill, then once the        frames taken in before the clear sent;      the clear sent within 10 µs, status
              datapath is idle                            BIST_DONE, BIST_PASS = 0x3F and RELOAD      frames as expected
                                                          after the last BIST
saturation    Three tones in bins 3, 8 and 13 through     Every phase frame, with about a fifth of    At least 24 phase frames, all matching
              the high-gain coefficient set, 30 frames    the branch sums saturated                   one candidate
test_mode     test_mode = 1, scan_en = 0, schedule on     Status frames in out_data[15:14], the       Two whole status frames and the cut
              core_clk; three status requests, the        frame cut by the pulse, no word after it    frame, nothing else
              second cut by an rst_n pulse
============  ==========================================  ==========================================  ==========================================

In the cold_start run the eight writes that follow the running swap must
wait until the swap is done and land in the half that becomes inactive, and
the second swap makes them active. A write that lands in the half going live
changes the phase frames after the first swap. A datapath reset keeps the
configuration (interface specification, section 6), and the resets run
checks that the status frames after it still show the active half. The run
loads the same words into both halves, so that the phase frames do not
depend on the half.

The bist_refused run clears TONE_ENABLE half a frame after a frame boundary
and sends BIST_START at once, while the channelizer runs the last frame taken
in. It then starts a capture again and clears it in the fourth frame of the
history fill, where no phase frame is on its way and only the channelizer is
busy, and sends BIST_START at once. Both must be refused. A third BIST_START,
5 µs after the capture stopped, must be accepted and report every macro as
passing, although the channelizer has run since reset. The frames taken in
before the first clear must all be sent within 10 µs.

The saturation run loads a coefficient set in which every tap lies within 16
LSB of 0x7FFF and no two words are equal, so that a branch sums nine frames at
a gain of about 72. Its Doppler swing is placed so that the offset crosses
zero at the first phase frame and the nine frames add up in phase, and about
a fifth of the branch sums then saturate at both ends of the 18-bit range
(Dufur-PM datapath numerics document, section 2.1).

The test_mode run holds test_mode at 1 and scan_en at 0 for the whole run
(section 1.5). Its second status frame is cut by an rst_n pulse of a quarter
core_clk period, timed between two rising edges once the frame has sent three
words. In test mode rst_n reaches every flip-flop without a synchronizer, so
the pulse must clear the output link as a full reset does, and nothing may be
sent until the next status request.

4 Figure
========

The workload run prints ``FIGURE tone_updates_per_frame N``, the number of
phase records received per input frame over its steady-state window. The
window runs from frame 32 (20 frames after the history fill) to the last
frame that must arrive, and N is the number of tone records in the phase
frames of that window divided by the number of frames in it. The goal is 8.
The run also prints ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``,
the times at which the first and last frames of the window were received,
for use as the power window.

5 Running
=========

``make bench`` builds the bench with Verilator, using the options of the
sign-off command, runs every case and then runs every case in the four-state
simulator. A run passes when its last line is BENCH PASS and no error or
failed assertion was printed. ``make cases`` writes tests/cases again from
the model. The kit's cell, pad and SRAM models are read through
tests/kit_models.f.

A run is selected by ``+test=NAME``. ``+cases=DIR`` reads the case files
from another folder than tests/cases, and ``+frames`` prints every frame
received with its time.

6 Not checked
=============

The following are not checked by this testbench:

- Samples lost to a full capture FIFO and output frames dropped for lack of
  FIFO space. Neither occurs in normal operation, and no run provokes them,
  so both counters are only checked to stay zero.
- The value of the last frame number in status frames, and FILLING while
  the capture is stopped or within a frame of the end of the history fill.
- Which of the candidates is right. The bench accepts any of the 16 capture
  starts, so a capture start that is off by a few samples from the nominal
  one passes.
- The phase values in the enables run, where changes fall at any offset in a
  frame.
- Scan shift. The chains exist only in the netlist, so the RTL has none to
  shift through, and the test_mode run checks only that the chip works on
  core_clk in test mode. Scan shift is simulated by the project's scan
  script on the netlist.
- BIST fault detection. Every macro model passes March C-, so a BIST that
  compared no read data would report the same result.
- The clock gating and the power of each run, which other scripts of the
  project measure. A clock request, root gate or busy flag that only keeps a
  clock running longer, or a register that is only loaded more often than
  needed, changes no output that the bench sees.

6.1 Mutant survivors
--------------------

The sign-off command's mutant draw of run S2 (the Dufur-PM sign-off run
record) leaves five survivors in the draw over all modules, one more than its
bar allows (25 of 30 caught against 26). Each was followed back to the ports
by reasoning, and none changes a port in any cycle after reset, so no port
test can catch it. The survivors are listed in the following table.

==========================================  =====================================================
Mutant                                      Why no port shows it
==========================================  =====================================================
u_tone0 a_read_pending never reset          A stray first read only loads the read register,
                                            which is overwritten before any tone reads it
u_fft u_combine pair_high loaded on every   The register is read only in the cycle after the
split cycle                                 load that the split stage requests
u_chn u_sum bit 20 left out of the          The three lane sums reach at most 3 x 3 x 2^13 x 2^15
saturation test                             over 2^12, below 2^19.2, so bit 20 always equals
                                            the sign and the changed test gives the same result
u_crg adc_run_hold never reset              The ADC clock may run for two more edges after reset,
                                            while the capture's run level is still low
BIST root gate test enable held at 1        The BIST clock runs while BIST is idle, which costs
                                            power only
==========================================  =====================================================

In the draw of control logic (16 of 20 against a bar of 14) the survivors
are the BIST's read command held low, which no macro model exposes since
every model passes March C- without reads, two valid flags that are never
reset, and an FFT tail flag that only keeps a pipeline stage running longer.
