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
case files with ``$readmemh`` and writes no files. Its own models of the three
SRAM macros check the macro pins and can hold a stuck cell for BIST
(section 1.6).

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
dufur_tb_sram            Models of the SRAM macros, with pin checks and a stuck
                         cell for BIST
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

rst_n falls 0.5 ns after time zero, before any clock edge, and is released
by the first command. The fall gives every asynchronous reset an edge,
whatever level the simulator starts rst_n at. The first packet after any
release of rst_n is driven so that its first nibble is taken at the third
host_clk edge after rst_n rises, the earliest that the interface
specification (section 6) guarantees.

With ``+power_up=N`` rst_n stays high for the first N host_clk cycles, and the
whole schedule and the ADC stream move by that time. The chip then runs from
the simulator's starting state until rst_n falls, and nothing is judged
before that. The link monitor ignores the link, and the assertions of the RTL
and of the bench are switched off with ``$assertoff`` until rst_n falls. N must
be a multiple of 5, so that the ADC stream moves by whole samples.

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

1.6 SRAM models
---------------

The bench replaces the kit's wrappers of the three macros with its own
modules of the same names and pins, which instantiate the kit's behavioural
core unchanged. Each wrapper adds the checks and the fault listed in the
following table. The checks watch the macro pins at the rising edges of the
BIST clock, so they act in RTL and netlist runs alike.

==========================  ===========================================================
Item                        Rule or action
==========================  ===========================================================
Enables at BIST_EN changes  MEN and BIST_MEN of both ports low at the macro edges on both
                            sides of a BIST_EN change (Dufur-PM chip specification,
                            section 7)
BIST clock at rest          At most 64 BIST clock edges in a row with BIST_EN low. The
                            link stop before a BIST run and the FIFO clear and link
                            release after it give 12, two runs in a row 22, and a BIST
                            root gate left open gives one every core cycle
Stuck cell                  With ``+bist_faults``, BIST run k (k = 0 to 5) finds bit
                            (7k + 3) mod W of address 37k + 11 stuck at k mod 2 in macro k,
                            in the order of BIST_PASS, for a word of W bits. Later runs
                            find no fault
==========================  ===========================================================

The macro's index comes from its instance name, which holds u_coef, u_hist0,
u_hist1, u_tone0, u_tone1 or u_ofifo in the RTL and in the netlists. A stuck
cell replaces the bit in every write to its address, on both ports and from
both the functional and the BIST pins. A BIST_EN level taken at the first
BIST clock edge, or a high level shorter than 16 edges, is the state before
reset and is not judged.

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

The runs direct_bin and bist_faults are written by the bench's own script
(tb/dufur_tb_runs.py, run by ``make cases`` after the model), which adds them
to the model's list of runs and writes them with the same model. It changes
two rules of the chip model for them. An accepted BIST is taken to end 43 µs
after its packet instead of 150 µs, so that traffic or another BIST can
follow, and a BIST_START marked as undecided is taken as refused, with the
retry after it accepted (section 3). In bist_faults each BIST reports the
macro that holds the stuck cell as failing. The script also writes the ADC
stream of the last segment of direct_bin, whose noise it chooses (section 3).

The runs link_resets, bist_resets, reset_status and coef_reset are written
by tests/own/own_runs.py, which ``make cases`` runs last. It adds them to the
model's list of runs in the same way, and all but link_resets take the
43 µs BIST span of the bench's own script. A RESET packet during BIST needs no rule of its own in the chip model,
which resets the packet's domains and leaves the BIST result alone.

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

Every run starts with rst_n low from 0.5 ns and releases it after ten
host_clk cycles (core_clk cycles in the test_mode run).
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
direct_bin    Registers from reset; tone count crossing   Every phase frame on both paths and         Six segments match, every frame taken
              two in the history fills of two capture     across each change, tones restarting after  in before each clear sent, both BISTs
              resets; 3, 2, 3, 2 and 0 tones a frame      a fill and after a frame away, BIST         accepted and passing, status frames as
              each; BIST; a datapath reset at branch 17   accepted after each clear, BIST_PASS =      expected
              of a two-tone frame; BIST_START a frame     0x3F, the refused or accepted first
              after the clear, and again; then a weak     BIST_START, bin 1 rounded at its rounding
              tone 0 and tone 1 with bin 1 at a           step
              rounding step, 65 phase frames
link_resets   Cold start with eight tones in bins 1, 3    Every phase frame, a new capture segment    Nine segments match, each with its minimum
              ... 15; in each of eight capture segments   after each datapath reset, whole frames     of phase frames, status frames as
              an output link reset and then a datapath    again after each reset, status frames;      expected; with the own checks, no pin
              reset, at offsets 5 host cycles apart over  with the own checks, the output pins and    change between host_clk rises and at least
              the frame period, and a status request      the resets that land within a frame         three resets of each kind with out_valid 1
              after each link reset
bist_resets   Eight BIST runs 43 µs apart from reset,     BIST_DONE, BIST_PASS = 0x3F and RELOAD      Eight status frames as expected, each
              each with a RESET of the datapath, the      after every BIST run, whatever the reset    within 43 µs of its BIST_START
              capture, the output link or all three at
              the link stop, in element M2 of the first
              or second March pass or in the last steps,
              and a status request
reset_status  Two BIST runs from reset, each with a       A status frame for every STATUS_REQUEST     Four status frames as expected, two
              COEF_WRITE, a RESET of the output link or   behind a RESET                              within 43 µs of their BIST_START and two
              of the datapath and a STATUS_REQUEST                                                    within 2 µs of their request
              during BIST; after each run the same
              RESET and STATUS_REQUEST at the minimum
              spacing
coef_reset    Three BIST runs from reset, each with a     Every phase frame, computed from all 96     Three segments of six phase frames of two
              COEF_WRITE, one, none or two REG_WRITEs     words of the active half                    tones match, three status frames as
              and a datapath RESET during BIST; then                                                  expected
              the other words, a swap, the other half
              and two tones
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

The direct_bin run checks the choice between the direct-bin path (two or
fewer tones) and the FFT path, which the channelizer makes once for each
frame. It leaves every register but TONE_ENABLE at its reset value and
enables tones 0 to 2 (bins 1, 3 and 5). Two capture resets follow, each 12
frames after the previous start, and in the fourth frame of each history
fill the mask changes to tones 0 and 2, then to tones 0, 2 and 3. After that
fill the mask changes at every frame, from three tones to tones 0 and 3, back
to three, to tones 2 and 3 and then to none, so that each of the last four
masks holds for a single frame at the ADC's frame spacing and tone 2 returns
after one frame away. Every phase frame is compared word for word, so a tone
that does not restart from its initial state after a fill or after a frame
away, a frame computed on the wrong path and a frame whose context belongs to
its neighbor all fail. A BIST_START 5 µs after the clear must be accepted and
report every macro as passing.

The run then loads both halves again and enables tones 0 and 1 (bins 1 and
3) on the direct-bin path. Twelve frames after the history fill a datapath
reset lands at branch 17 of the channelizer's frame, and the phase frames
must start again with the first frame after a new history fill. Four frames
after that fill the mask is cleared, and BIST_START follows one frame (110
core cycles) after the clear, while the last frame may still be on its way. The
interface specification allows it to be refused or accepted, and a second
BIST_START 5 µs after the clear does the other, so the status frame that
follows is the same either way (BIST_DONE, BIST_PASS = 0x3F, RELOAD and
BIST_REFUSED). The last phase frame must arrive whole, and the RTL of this
writing refuses the first BIST_START and accepts the second.

The last segment of the run checks the rounding of the direct bins. It loads
both halves again and enables tones 0 and 1 for 64 frames after the history
fill. From its first candidate start the ADC stream carries its own signal:
tone 1 at an amplitude of 3000 and tone 0 at 40, both at top-rated Doppler,
and deterministic noise within 24 LSB. Tone 0 is weak so that a bin that is
off by one LSB turns its phase by several LSB of the phase frame. The script
chooses the noise of one frame at a time, for each of the 16 candidate starts
in turn, so that the real sum of bin 1 lies a few times 64 LSB from its
rounding step at bit 19. A frame is taken when a sum whose bit 6 is inverted
at every clk_direct edge after the start rounds the other way, and the tone
loop model then gives another phase. Every candidate start has one or two such
frames. Each frame taken ends after the one before it, so choosing its noise
leaves the sums of the frames already taken unchanged, and the script fails
if a candidate start has none.

The link_resets run checks the output link across the resets that clear it.
out_data and out_valid change only after a rising edge of host_clk
(interface specification, section 4.1), and a reset of the output link or of
the datapath sets out_valid to 0 (section 6), so that change must wait for a
host_clk edge too. The run configures the chip as the integration notes give
it for a cold start (section 3), writing every register of step 3 and the
TONE_BIN of all eight tones (bins 1, 3 ... 15), except that it loads the 96
words into both halves, since datapath resets follow. Once 26-word phase
frames run, each of eight capture segments takes an output link reset four
frames after its history fill and a status request right after it, then a
datapath reset nine frames later, which starts the next segment. A full-load
frame holds the link for 27 of the 40 host cycles of a frame period. The
resets of successive segments step through the frame period 5 host cycles
apart, so that five or six of each kind land while out_valid is 1 at either
grade. Within a segment the phase frames must go on whole after the link reset,
within the allowance of six missing frames, and every segment must match one
capture start and deliver its minimum of frames. The last segment runs 12
frames past its fill with no reset. The run ends at 226 µs.

The sign-off bench takes the link at the falling edge of host_clk, so it
cannot see a pin that changes between two rising edges, and a frame cut by
the reset is set aside (section 1.4). The own link assertion (Dufur-PM own
checks, section 5) watches the pins at every change. It also counts the reset
packets executed while out_valid is 1, and fails link_resets when fewer than
three of either kind were.

The bist_resets run checks that a RESET packet during BIST leaves BIST alone.
A RESET packet takes effect after it leaves the packet FIFO, as at any other
time (interface specification, section 6), and an accepted BIST runs March
C- on both ports of every macro and reports BIST_PASS (section 5). BIST runs
on rst_n alone, so a fault-free chip reports 0x3F whatever reset came during
the run. The run asks for BIST eight times from reset, 43 µs apart as
bist_faults does, sends a RESET packet after each BIST_START and then a status
request, which is answered once BIST has ended. Each domain, and all three at
once, is reset twice, at the points of the following table. The delay counts
host cycles from the BIST_START. Both packets pass the same synchronizers, so
the delay between their effects holds to a few core cycles. The points follow
the step and element lengths of the Dufur-PM clocks, resets and test document
(section 5), and were seen to land as listed at both grades. Element M2 reads
ones, so a read path that a reset clears to zero shows there.

====  =====  ===========  ========================================================
Run   Delay  Domains      Point of the BIST run
====  =====  ===========  ========================================================
1     2      Output link  Link stop, right after the BIST_START
2     364    Datapath     First pass, element M2 (about 1,000 core cycles in)
3     1250   Capture      Second pass, element M2
4     1867   All three    Last steps at 137.5 MHz, after the run at 150 MHz
5     2      All three    Link stop
6     364    Output link  First pass, element M2
7     1250   Datapath     Second pass, element M2
8     1712   Capture      Last steps at 150 MHz, element M4 of the second pass at
                          137.5 MHz
====  =====  ===========  ========================================================

Each status frame must show BIST_DONE, BIST_PASS = 0x3F and RELOAD. The run
ends at 345 µs.

The reset_status run checks that a STATUS_REQUEST right behind a RESET of
the output link or the datapath is answered (interface specification,
section 6). It asks for BIST twice from reset, 43 µs apart. During each
BIST run, 400 host cycles after the BIST_START, it sends a COEF_WRITE,
which BIST holds in the packet FIFO (section 5), then a RESET of the output
link in the first run and of the datapath in the second, and a
STATUS_REQUEST, at the minimum spacing. The three wait behind the held
packet and are executed in consecutive core cycles once BIST has ended.
After each BIST run the same RESET and a STATUS_REQUEST follow at the
minimum spacing with nothing held. Every STATUS_REQUEST must be answered:
the first of each pair within 43 µs of its BIST_START, the second within
2 µs. The run ends at 92 µs.

The coef_reset run checks that a COEF_WRITE executed right before a datapath
RESET is written to the inactive half (interface specification, sections
2.3 and 6). It asks for BIST three times from reset. During each BIST run,
400 host cycles after the BIST_START, it sends a COEF_WRITE, which BIST
holds in the packet FIFO, then one, none or two REG_WRITEs to the unlisted
address 0x20, a RESET of the datapath and a STATUS_REQUEST, at the minimum
spacing. Once BIST has ended the packets are executed in consecutive core
cycles, so the RESET follows the COEF_WRITE by two, one and three cycles.
The held words are 75, 11 and 52. The other 95 words, a COEF_SWAP and the
other half follow, then tones 0 and 2 for six phase frames after the
history fill. The chip model computes the phases from all 96 words, so a
word that was not written gives a phase frame that matches no capture
start. The run ends at 396 µs.

None of the four reset runs is in the sign-off list of runs, which holds
twelve at most. The bench targets run them (section 5), and so do the own
checks with their assertions and from random power-up states.

The bist_faults run is not in the sign-off list of runs, which is full. It
asks for BIST seven times, 43 µs apart, with a status request after each.
With ``+bist_faults`` the SRAM models (section 1.6) hold a stuck cell in
u_coef, u_hist0, u_hist1, u_tone0, u_tone1 and u_ofifo in turn, and each
status frame must show BIST_DONE and BIST_PASS with exactly the bit of that
macro clear. The seventh BIST finds no fault and must report 0x3F. Without
``+bist_faults`` the run fails at its first status frame, so it shows that
BIST detects a fault and names the macro. The own checks run it on the RTL
and on the final netlist (Dufur-PM own checks, section 7).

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
the model, and then the runs of tb/dufur_tb_runs.py and tests/own/own_runs.py.
With ``CASES_OUT=DIR`` it writes them to DIR instead, to be compared with
tests/cases. The kit's cell and pad models are read through
tests/kit_models.f, and the SRAM macros are the bench's own models
(tb/dufur_tb_sram.sv) around the kit's behavioural cores.
The sign-off command uses the same models only where the configuration names
tb/dufur_tb_sram.sv as the model of each [[macro]].

The plusargs of the bench are listed in the following table.

==================  ============================================================
Plusarg             Meaning
==================  ============================================================
+test=NAME          The run, from the case folder NAME
+cases=DIR          Case folders in DIR instead of tests/cases
+period_ns=P        Core clock period
+frames             Prints every frame received with its time
+power_up=N         rst_n high for N host_clk cycles before the schedule (section 1.2)
+bist_faults        BIST run k finds a stuck cell in macro k (section 1.6)
==================  ============================================================

The assertions that need the RTL's internal signals are bound in by the own
checks (Dufur-PM own checks, section 5), which also run every case from
random power-up states and run bist_faults on the RTL and the final
netlist.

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
- BIST fault detection, in the sign-off list of runs. The bist_faults run
  shows it, and the own checks run it (section 3).
- The clock gating and the power of each run at the ports. A clock request,
  root gate or busy flag that only keeps a clock running longer, or a
  register that is only loaded more often than needed, changes no output. The
  SRAM models check the BIST clock at the macro pins (section 1.6), and the
  own checks assert the BIST, ADC and FFT root gates inside the RTL.
- Test mode with tones enabled. The ADC tree then runs on core_clk, one
  sample every core cycle against 32 samples in 110 cycles, and the
  channelizer's sample queue overflows about 30 cycles after the capture
  starts (RTL assertion queue_overflow), so no run enables a tone in test
  mode.

6.1 Mutant survivors
--------------------

The direct-bin unit moved the sign-off command's mutant draw, whose choice
follows the text of each expression. Run signoff-fn (lock, design, bench,
coverage and mutants on the RTL of commit e1bc175 with the packet interface
edits of the working tree, its folder build/bench/signoff-fn) caught 25 of 30
over all modules, one fewer than the bar of 26, and 17 of 20 in control
logic, against a bar of 14. Three mutants of each draw were proved
equivalent and replaced. Each survivor was followed back to the ports by
reasoning, and none changes a port in any cycle after reset, so no port test
can catch it, except mutant 31, which needs a sum at a rounding step. The
last segment of the direct_bin run places one there for every candidate
start (section 3). With it, run signoff-fn of the rounding-step stimulus
(the same stages on the RTL of commit 76c76ce, its folder
build/mut31/signoff-fn) caught 26 of 30 over all modules
and 17 of 20 in control logic. Mutant 31 was caught by direct_bin, and the
other four survivors of the following table and the three of the control
draw survived again. The survivors of the first draw over all modules are
listed in the following table.

==============================================  =====================================================
Mutant                                          Why no port shows it
==============================================  =====================================================
5: u_tone0 a_read_pending never reset           A stray first read only loads the read register,
                                                which is overwritten before any tone reads it,
                                                since a tone's first frame does not read its state
16: u_fft u_combine pair_high loaded on every   The bin slot after the split edge takes the register
clock edge                                      before any later FFT edge can change it
19: u_direct step_one never reset               A stray first step only loads the product registers
                                                and the accumulators, which branch 16 of every
                                                direct-path frame loads again before they are read
30: u_crg adc_run_hold never reset              Both ADC edges that release the ADC domain's reset
                                                shift zeros through the hold. Only test mode, which
                                                bypasses that release, could show it, and the
                                                capture cannot run in test mode (section 6)
31: u_direct accumulator_a_re bit 6 inverted    The error is a few times 64 LSB, far below the bin's
on every edge but the start                     rounding point at bit 19, so it changes a bin only
                                                when the sum lies that close to a rounding step,
                                                about one bin in a few thousand. About 220 bins
                                                of all runs passed through accumulator a. Caught
                                                by direct_bin since its rounding-step segment
==============================================  =====================================================

In the draw of control logic the survivors are the BIST's read command held
low (99), which no sign-off run exposes, and two valid flags that are never
reset (103, u_tlp nco_stage_valid, and 109, u_chn pipe_last). The
bist_faults run fails on mutant 99, as a repeat of the draw's mutant runs
with the bench's SRAM models showed, but it is not in the sign-off list of
runs. With the SRAM models and that run in the sign-off configuration the
control draw would reach 18 of 20, and the draw over all modules would stay
at 25, since none of its five survivors touches a macro pin.

7 Checks seen to fail
=====================

Each check added with the direct-bin unit was run once on an altered copy of
the RTL, made in a build folder and never in rtl/, and failed as listed in
the following table. The copies were of commit e1bc175, and the patches
under tests/own/faults make three of the changes again.

======================================  ==============================================  ==============================================
Check                                   Altered input                                   First failure
======================================  ==============================================  ==============================================
SRAM model, enables at BIST_EN          u_mbist lowers BIST_EN at the edge that issues  bist at 37.66 µs, u_ofifo: memory enable high
changes                                 the last March command                          next to a BIST_EN change (1 to 0)
SRAM model, BIST clock at rest          Test enable of u_gate_mbist tied to 1           Every run at 0.467 µs: BIST clock runs for
                                        (bist_gate_open.patch)                          more than 64 edges with BIST_EN low
bist_faults run                         BIST read command held at 0                     bist_faults at 38.1 µs: BIST_PASS 0x3F where
                                        (bist_no_read.patch)                            0x3E was expected; bist still passes
Own BIST gate assertion                 Test enable of u_gate_mbist tied to 1           Every run at 0.231 µs: clk_mbist runs with no
                                                                                        BIST request or run two cycles before
Own ADC gate assertion, after reset     ADC enable register loaded with 1               idle at 0.306 µs: clk_adc runs after a reset
                                                                                        before capture_run is seen
Own ADC gate assertion, after a stop    ADC enable register also holds itself           bist_refused at 55.5 µs: clk_adc runs 6 edges
                                                                                        after capture_run, 5 allowed
Own FFT gate assertion, enable          fft_enable also takes direct_request            two_tones at 40.3 µs: FFT gate enable is 1
                                        (fft_gate_direct.patch)                         with no frame on the FFT path (frame 9)
Own FFT gate assertion, clock           Test enable of u_gate_fft tied to 1             two_tones at 0.231 µs: clk_fft runs with no
                                                                                        frame on the FFT path
Own bin_first assertion                 bin_ctx taken only for frames on the FFT path   direct_bin at 57.7 µs: bin_first carries
                                                                                        frame 20, expected frame 9; workload passes
Own idle selection assertion            A_MEN of the 256x32 macros ORed with the        idle at 33.7 µs, u_hist0: macro selected in
                                        wrapper's reset                                 the idle window
Reset states from power-up              TONE_ENABLE keeps its value in reset            cold_start passes from the zero start, fails
                                                                                        from random start 1 (TONE_ENABLE 0x71 after
                                                                                        reset)
direct_bin run, frame context           bin_ctx taken only for frames on the FFT path   direct_bin at 58.4 µs: phase frame number 20
                                        (sign-off bench, without own assertions)        does not follow 20
direct_bin run, tone restart            Canceller ignores bin_restart                   direct_bin at 58.3 µs: phase frame 9 of
                                                                                        segment 1 matches no capture start
direct_bin run, rounding step           Bit 6 of accumulator_a_re inverted at every     direct_bin at 373.4 µs: phase frame 22 of
                                        edge but the start (mutant 31)                  segment 5 matches no capture start
======================================  ==============================================  ==============================================

Every check passes on the RTL of commit e1bc175, and the bench's twelve runs
also on the RTL with the packet interface edits of the working tree at the
time of run signoff-fn. On the released RTL the bench, the bind checks and
the random power-up runs pass in runs M2 and M3 of the closure record. The rounding-step check was run on a copy of the RTL
of commit 76c76ce. The last segment started at ADC sample 14136
(candidate 4), and frame 22 is the first frame in which the model with the
same fault gives another phase for that candidate.

The two reset runs were written for two faults of the release 1.2.1 RTL, and
fail on it at both grades as listed in the following table, with the times at
137.5 MHz and at 150 MHz. Both pass, in the bench targets and the own checks,
on RTL in which the two faults are mended.

============================  ======================================================================
Check                         First failure on the release 1.2.1 RTL
============================  ======================================================================
link_resets, own link         At 74.656 µs (74.657 µs): out_valid 1 to 0, 3.928 ns (4.504 ns) after
assertion                     the host_clk rise at 74652.337 ns, at an output link reset. The
                              bench alone passes, with 11 frames cut by resets
bist_resets                   Status frame 2 at 81.1 µs (78.0 µs): BIST_PASS 0x00 after a datapath
                              reset in the first March pass, where 0x3F was expected
============================  ======================================================================

On that RTL a datapath reset during BIST gives BIST_PASS 0x01 in element M2
or M4 of the second pass, and an output link reset gives 0x1F in the same
elements of either pass. A capture reset, and every reset at the link stop
or in the last steps, leaves 0x3F.

The reset_status run was written for a fault of the release 1.3 RTL, in
which the frame builder took a status request between the RESET's execution
and its own reset, which then cut the frame. On that RTL it fails at both
grades and in both simulators with ``BENCH FAIL 0 status frames by now,
expected at least 1`` at 43217.3 ns, and it passes on release 1.4's RTL
(runs H1 and H2 of the release 1.4 record).

The coef_reset run fails on the RTL of release 1.4 at both grades and in
both simulators with ``BENCH FAIL phase frame 9 of capture segment 0 matches
no capture start`` at 114802.3 ns (114702.3 ns at 150 MHz), in the segment
with one REG_WRITE between the COEF_WRITE and the RESET. It passes on
release 1.5's RTL (runs H3 and H4 of the release 1.5 record).
