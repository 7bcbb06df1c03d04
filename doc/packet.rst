.. ============================================================================
.. packet.rst
.. Packet interface implementation
.. ============================================================================

===============================
Packet interface implementation
===============================

1 Design
========

The packet interface (``u_pkt``, module ``dufur_packet``) takes configuration
packets from the 4-bit host input link, applies them to the configuration
registers, the coefficient port, the domain resets and the memory BIST, and
returns phase and status frames on the 16-bit output link. Its behaviour at
the ports is given in the Dufur-PM interface specification. This section
describes how it is built.

The receiver, the write side of the packet FIFO, the read side of the output
FIFO and the link output run on clk_host. Everything else runs on clk_core
from the ungated core trunk, so the status timer and the packet decoder work
while every unit clock is stopped. The sub-modules are listed in the
following table.

======================  ========  =================================================================
Module                  Clock     Function
======================  ========  =================================================================
dufur_pkt_receiver      host      Input registers, deframing, length check, error events
dufur_pkt_fifo          both      Eight-entry packet FIFO in flip-flops, Gray pointers
dufur_pkt_decoder       core      Execution order of packets, reset requests, BIST acceptance
dufur_pkt_config        core      Configuration registers, tone placement check, capture_run
dufur_pkt_coef          core      Coefficient staging FIFO, swap handshake, coef_pending
dufur_pkt_status        core      Status counters, sticky flags, RELOAD, periodic timer
dufur_pkt_framer        core      Phase record buffer, frame builder, output FIFO port A
dufur_pkt_link          host      Output FIFO port B reader, out_data and out_valid registers
======================  ========  =================================================================

Every flip-flop has an asynchronous reset. The host side is reset by
rst_host_n (receiver, packet FIFO write side, the reader's BIST stop
handshake) and rst_link_n (reader), the core side by rst_core_n (decoder,
registers, status, packet FIFO read side) and rst_frame_n (frame builder,
output FIFO write side).

Within the unit, each group of registers is clocked through a clock gate of
its own (dufur_clock_gate), which opens only in the cycles in which a
register of the group can change. The gates are listed in the following
table.

===============  ========  =====  ==========================================  ==================================================
Gate             Module    Clock  Registers                                   Open while
===============  ========  =====  ==========================================  ==================================================
u_gate_deframe   receiver  host   Deframer, payload, error toggles            valid_q or in_packet is high
u_gate_entry     fifo      host   Packet FIFO entries, write pointer          write_enable is high
u_gate_read      fifo      core   Packet FIFO read pointer                    A packet waits
u_gate_state     decoder   core   Reset requests and count, BIST request      A packet waits, a reset request is held, or
                                  and refusal                                 bist_request or bist_refused is high
u_gate_register  config    core   All but capture_run                         A packet waits, or placement_pending, refused or
                                                                              period_written is high
u_gate_staging   coef      core   Staging FIFO, swap state, request history   A packet waits, coef_pending is high or the
                                                                              request history is not 0
u_gate_count     status    core   Counters, previous error toggles            sample_lost, an error event or a frame drop
u_gate_timer     status    core   Periodic timer                              STATUS_PERIOD is not 0 or period_written is high
u_gate_record    framer    core   Phase record buffer                         phase_valid is high
u_gate_frame     framer    core   Frame builder, waiting frame, drop flags,   A record, phase_done or ofifo_clear arrives, a
                                  link_reset_due                              frame waits, is due or is being built, a link
                                                                              reset is requested, or status_commit or a drop
                                                                              flag is high
u_gate_read      link      host   Reader, read pipeline, link outputs         A frame is started or read, a word is in the read
                                                                              pipeline or on the link, or the synchronized
                                                                              stop request differs from link_stopped
===============  ========  =====  ==========================================  ==================================================

A packet waits while the core side of the packet FIFO shows an entry
(read_valid, the packet_valid input of u_config and u_coef). It stands in for
the decoded packet, which is read from the host-side entry registers through
a timing exception and so cannot time a gate. STATUS_PERIOD changes only
together with period_written, which clears the timer, so the timer stands at
0 while its gate is closed. Every gate is also open while its reset is
asserted, so that a two-state simulation that starts in reset, with no edge
of the reset, still clears the registers behind it. Synthesis adds leaf gates
behind these for registers with enables of their own, such as each tone's
record.

The synchronizers, capture_run, the status flags (sticky flags, RELOAD and
the pending status requests), the used word count of the frame builder and
the receiver's input registers stay on the ungated clocks. At rest, with
STATUS_PERIOD at 0, 52 flip-flops of the unit see clk_core and 33 see
clk_host.

2 Receiver
==========

host_data and host_valid are registered at the input with no logic in front
of the registers, which leaves the 11 ns between the 9 ns input delay and the
next edge to the pad and the wire. The deframer takes the first nibble of a
run as the opcode and shifts the following nibbles into a 72-bit payload
register, so the fields of every packet end up right-aligned. A nibble count
saturates at 31, above every legal length.

The packet is closed in the first cycle in which the registered host_valid
is 0. In that cycle its length is compared with the length of its opcode and
the packet is written into the packet FIFO, or counted as a bad packet, or
counted as an overrun when the FIFO is full. The next packet's opcode is
taken at the following edge, so one idle cycle between packets is enough.

Bad packets and overruns are passed to the core as toggles through a
two-flop synchronizer and counted there. Two events are at least two host
cycles (5.5 core cycles) apart, so no toggle is missed.

3 FIFOs
=======

The storage of the unit is listed in the following table.

=====================  ===========  ==========  ============================================================
Storage                Depth        Width       Implementation
=====================  ===========  ==========  ============================================================
Packet FIFO            8 packets    75 bits     Flip-flops written on clk_host, 4-bit Gray pointers
Coefficient staging    2 words      71 bits     Flip-flops on clk_core
Phase record buffer    8 tones      48 bits     Flip-flops on clk_core, one record per tone
Output FIFO            256 words    16 bits     u_ofifo, port A on clk_core, port B on clk_host, 9-bit Gray
=====================  ===========  ==========  ============================================================

A packet FIFO entry holds the opcode (3 bits) and the 72-bit payload, which
at LANES = 4 is the size of a COEF_WRITE. Entries are read on the core side
straight from the host-side registers, through an 8-to-1 multiplexer
selected by the read pointer. An entry is only read after its write pointer
has passed the synchronizer, so it has been stable for two core cycles.

The output FIFO carries two write-side pointers. The write pointer advances
with every word, and the commit pointer jumps to it when the last word of a
frame reaches the macro. Only the commit pointer is passed to the host side,
so the reader never sees part of a frame. The read pointer returned to the
core is registered once more after each read, so a word is released only
after the macro has taken its read address.

Each dual-clock FIFO is reset as one unit. The packet FIFO is reset by
rst_host_n and rst_core_n, which both follow rst_n alone. The output FIFO is
reset by rst_link_n and rst_frame_n. The clock-and-reset unit asserts
rst_link_n at a host_clk edge and rst_frame_n from it without a clock, and
releases rst_frame_n two core edges after rst_link_n, so that neither side
sees the other's pointers from before the reset.

4 Packet execution
==================

4.1 Order
---------

Packets are executed in arrival order. The packet at the head of the FIFO
leaves it when its condition in the following table holds, and every packet
behind it waits.

==============  ==============================================================  ============================
Packet          Executed when                                                   Core cycles when not held
==============  ==============================================================  ============================
REG_WRITE       No placement check is in progress                               2 (1 for other registers)
COEF_WRITE      A staging slot is free, no swap is pending, BIST is not active  1
COEF_SWAP       The staging FIFO is empty and no swap is pending                1, then the swap itself
RESET           The previous reset request has ended, even while BIST runs      4
BIST_START      Staging empty, no swap, no placement check, no status pending,  1
                no link reset on its way (section 9)
STATUS_REQUEST  BIST is not active and the previous request has been started    1
==============  ==============================================================  ============================

BIST is active from acceptance until bist_busy, bist_link_stop and
bist_link_stopped have all fallen. A RESET is not held by BIST, and the
BIST run goes on to its end unchanged, because nothing that it passes
through is cleared by a packet reset (Dufur-PM clocks, resets and test
document, section 5.1). A COEF_WRITE to a word address above 95 is
taken from the FIFO and ignored.

4.2 Configuration registers
---------------------------

CONTROL, STATUS_PERIOD, LOOP_GAIN and CANCEL_GAIN are written at the edge
that takes the packet from the FIFO. A write to TONE_ENABLE or TONE_BIN is
checked in the following cycle, and the decoder holds the next register
write and BIST_START for that cycle, so the check always sees the registers
that the earlier packets left.

The check keeps a conflict bit for each of the 28 pairs of tones, set when
their bins are less than two apart, and an in-range bit for each tone. A
TONE_BIN write compares the new bin with the other seven bins when it leaves
the FIFO, and is accepted when its tone is disabled, or when the new bin
lies in 1 to 15 and conflicts with no enabled tone. An accepted TONE_BIN
write updates the tone's seven conflict bits and its in-range bit. A
TONE_ENABLE write is accepted when every tone of the new mask is in range
and no two of them conflict, and is refused while BIST is active. A refused
write sets CONFIG_REFUSED and changes nothing.

capture_run is a register that follows TONE_ENABLE != 0 one cycle later. It
is 0 while BIST is active.

4.3 Coefficients and swap
-------------------------

A COEF_WRITE enters the two-word staging FIFO. coef_pending is high while the
staging FIFO holds a word or a swap is in progress, and requests the
channelizer clock. The channelizer clock runs from the second edge after its
request, so coef_valid is raised only once coef_pending has been high for
two cycles. A word is taken at every edge at which coef_valid and coef_ready
are both high.

coef_valid is held low while the decoder's reset_dp_request is high. The
datapath reset asserts just after the next edge and clears the channelizer's
coefficient port registers before the macro's write, so a word taken at that
edge would be lost. The word stays in the staging FIFO, which only rst_n
clears, and is taken once the channelizer has left reset. In test_mode, where
the request resets nothing, the word waits the four cycles of the request.

A COEF_SWAP waits until the staging FIFO is empty, so every word written
before it lands in the half that is inactive before the swap. The swap is
then handed over as follows:

1. coef_pending is raised and held.
2. Two cycles later, coef_swap is high for one cycle.
3. The channelizer raises coef_swap_pending at the edge that takes coef_swap,
   unless it swaps at that edge, and lowers it when the swap is done.
4. The swap is over in the first cycle after the pulse in which
   coef_swap_pending is low. COEF_WRITE packets held behind it then go on.

SWAP_PENDING in the status frame is high from step 1 to step 4. Only rst_n
clears the active half and a pending swap. A swap that is pending at a
datapath reset takes effect at the first frame start after the restart, or
at once while the capture is stopped.

4.4 Domain resets
-----------------

A RESET packet sets reset_dp_request, reset_cap_request and
reset_link_request from bits 0, 1 and 2 of its domain field for exactly four
core cycles. Bit 3 is ignored. A second RESET waits until the first has
ended.

4.5 BIST
--------

BIST_START is accepted when TONE_ENABLE is 0, the output FIFO is empty and
BIST is not active. The output FIFO counts as empty when the frame builder
is idle with no phase frame waiting and the read pointer seen on the core
side equals the write pointer. An accepted start raises bist_request until
bist_busy is seen. A refused start sets BIST_REFUSED. A BIST_START that
arrives while BIST is active is refused.

While BIST is active no frame is started, a phase frame whose phase_done
arrives is dropped and counted, and STATUS_REQUEST and COEF_WRITE packets
wait in the packet FIFO. The reader acknowledges bist_link_stop once its
read pipeline is empty, and raises the acknowledge through a synchronizer as
bist_link_stopped. Because the FIFO was empty at acceptance and nothing is
written while BIST is active, both pointers still show an empty FIFO when
BIST ends, and the words that BIST left in the macro are never read.
ofifo_clear returns the write side to its idle state. RELOAD is set when
bist_busy falls and is cleared by the next COEF_SWAP.

5 Minimum packet spacing
========================

The receiver needs one idle host cycle between packets (section 2). The
packet FIFO overruns only if packets arrive faster than the core drains them
for longer than eight packets take to arrive. The following table gives the
arrival period of each packet at the minimum spacing against its execution
time.

==============  =======  ===================  ==============================
Packet          Nibbles  Arrival period       Execution when not held
==============  =======  ===================  ==============================
REG_WRITE       7        160 ns, 22 cycles    2 cycles
COEF_WRITE      15       320 ns, 44 cycles    1 cycle into staging
COEF_SWAP       1        40 ns, 5.5 cycles    1 cycle
RESET           2        60 ns, 8.3 cycles    4 cycles
BIST_START      1        40 ns, 5.5 cycles    1 cycle
STATUS_REQUEST  1        40 ns, 5.5 cycles    1 cycle
==============  =======  ===================  ==============================

Every packet executes within its own arrival period, so the FIFO stays empty
at the minimum spacing unless a packet is held. A held packet fills the FIFO
after eight packets, which at the shortest packets is 8 x 40 ns = 320 ns
(44 core cycles) and at COEF_WRITE packets 2.56 us. The staging FIFO drains
one word per free channelizer cycle, 14 per frame, against at most three
COEF_WRITE packets per frame, so it never holds the decoder in steady
traffic.

The packets that can be held longer than 44 core cycles are COEF_WRITE
behind a pending swap or a running BIST, COEF_SWAP behind a pending swap (up
to one frame, 110 cycles), and STATUS_REQUEST during BIST. A STATUS_REQUEST
outside BIST waits at most for one phase frame and one status frame to be
started, about 40 cycles, so status requests sent at the minimum spacing in
a run of more than about fourteen can also fill the FIFO.

6 Status
========

The four counters (lost runs of samples, packet FIFO overruns, bad packets,
dropped frames) are 16 bits, count from rst_n and saturate at 0xFFFF. The
capture's sample_lost is one cycle high with the first sample after each
lost run, and each such cycle counts one.

The flag word is taken when word 1 of a status frame is stored for the
macro. BIST_REFUSED and CONFIG_REFUSED are cleared when that frame is
committed, except when the same event occurred again after the word was
taken. A status frame that is dropped clears nothing.

A status request is pending from its STATUS_REQUEST until the frame builder
starts its frame. The periodic timer counts core cycles in units of 1024
while STATUS_PERIOD is not 0 and restarts when STATUS_PERIOD is written, so
the first periodic frame is requested STATUS_PERIOD x 1024 cycles after the
write and the next ones at the same interval. A periodic request that finds
the previous periodic request still pending is merged with it. A pending
STATUS_REQUEST keeps a frame of its own.

7 Frame builder
===============

7.1 Sequence
------------

Phase records are stored by tone number as they arrive. At phase_done the
frame's mask, number and length 2 + 3N are latched, and the frame waits for
the builder. A frame whose mask is 0 is ignored, and a frame of which not
every enabled tone delivered a record since the previous phase_done (which
happens only across a reset of the frame builder) is not sent.

The builder runs one frame at a time, a waiting phase frame before a waiting
status frame. Its steps are listed in the following table, for a frame of L
words.

=======  ======  =================================================================
Step     Cycles  Action
=======  ======  =================================================================
Idle     1       Choose the frame and latch its length
Fit      1       Drop the frame unless used words + L <= 256, count the drop
Write    L       One word per cycle into the port A registers, ascending tone order
Commit   1       The last word reaches the macro and the commit pointer moves
=======  ======  =================================================================

A full-load phase frame (L = 26) is committed 29 core cycles (211 ns) after
the edge that samples phase_done, and a status frame 11 cycles after it is
started. The used word count is the write pointer less the synchronized read
pointer, registered one cycle before the fit step. It lags the reader, so
the fit test never passes a frame that does not fit.

7.2 Record timing
-----------------

The record buffer holds one frame. The first record of the next frame must
therefore arrive after the current frame is committed, which in the worst
case (a status frame just started) is 40 core cycles after phase_done. The
tone loop delivers the next frame's first record about 90 cycles after
phase_done, since frames are 110 cycles apart and a frame's records span at
most 18 cycles. An assertion in the frame builder flags a record that
arrives while a frame is still waiting or being written.

8 Output link
=============

The reader starts a frame when the committed pointer differs from its read
pointer and bist_link_stop is low. It issues one read address per host
cycle from a register. The macro takes the address at the next edge and its
read data register is loaded at the edge after, and link_data and
link_valid are loaded from there at the third edge. They leave flip-flops
with no logic behind them.

The reader learns the frame length from the header, which is back from the
macro in time to decide the fifth read. Every frame is at least five words
long, so the first four reads are issued before the header is decoded. A
header with 0x50 in bits 15:8 gives 2 + 3N words for N bits set in bits 7:0,
and 0xA008 gives 8. After the last read the reader leaves one cycle without
a read, which puts one cycle of out_valid low between frames.

A frame of L words thus occupies the link for L + 1 host cycles. The
throughput figures are given in the following table.

=========================================  ===============================
Quantity                                   Value
=========================================  ===============================
Full-load phase frame                      26 words, 27 host cycles
Host cycles per input frame (800 ns)       40
Link occupancy at full load                27 / 40 = 67.5%
Status frame                               8 words, 9 host cycles
Full-load frames held by the output FIFO   9 (234 of 256 words)
Latency, phase_done to first word          about 330 ns at full load
=========================================  ===============================

The latency is 211 ns to the commit, up to three host cycles through the
synchronizer and the start of the read, and three host cycles of read
pipeline. Because 13 host cycles of every 40 are free at full load, a status
frame fits into every frame period and the output FIFO does not fill in
operation. It fills only when frames are produced faster than one per 27
host cycles, as in the unit bench.

9 Resets
========

The state after each reset seen by the unit is listed in the following
table.

==============  ==============================================================================
Reset           Cleared in u_pkt
==============  ==============================================================================
rst_n           Everything: registers to their reset values, both FIFOs empty, counters 0
Datapath        Frame builder and reader (through rst_frame_n and rst_link_n), as link below
Capture         Nothing in u_pkt
Output link     Frame builder, record buffer, output FIFO pointers, reader, out_valid
==============  ==============================================================================

A reset of the output link drops the frame being written or sent. A frame
whose records straddle the release is not sent, and the first frame sent is
the first one whose records all arrive after the release. Status requests
and counters are on rst_core_n and survive it.

A RESET of the link or the datapath reaches the frame builder only through
the host domain: rst_frame_n asserts two or three host_clk edges after the
decoder raised the request, up to about 60 ns later, while the decoder
executes the next packet in the next core cycle. From the first cycle of the
request until rst_frame_n asserts, the frame builder starts no status frame.
It holds this in link_reset_due, which the request sets and only
rst_frame_n clears. A STATUS_REQUEST executed behind the RESET, and a
periodic request that falls due meanwhile, therefore stays pending through
the reset and is answered after the release. BIST_START, whose acceptance
reads the output FIFO's empty flag from the frame builder, waits while the
request is high or the synchronized link_reset_due is high, so that it is
judged while the frame builder is in reset and the FIFO is empty. No other
packet reaches the link or the frame builder. In test_mode a packet reset
resets no domain, so after a RESET of the link or the datapath no status
frame is started until rst_n.

10 Verification
===============

The unit bench drives the host link with its input delay of 9 ns, models
the output FIFO macro with its two-edge read latency, and models the
channelizer's coefficient port behind a root clock gate, the memory BIST
handshake and the tone loop. Every frame on the output link is checked
against the expected frame, and the macro model counts a write to a word
that was never read and a write that meets a read in flight. The runs are
listed in the following table.

=============================  ================================================================
Test                           What is checked
=============================  ================================================================
Reset values                   Every register, idle ports, first packet at the third host edge
Clock gates at rest            No edge behind any clock gate of the unit in 500 idle core cycles
Register writes                Each register, unlisted addresses ignored, status word 2
Refused placements             Adjacent, equal, bin 0, bin 16, bin 31, eight tones, legal moves
Coefficients and swap          Word and half of every write, immediate and delayed swap
Back-to-back packets           124 packets at the minimum spacing, no overrun, no bad packet
Bad packets                    Eleven malformed packets counted, none executed
Overrun                        Thirteen COEF_WRITE packets held, three counted as overruns
Phase frames                   1 to 8 tones in random record order, mask 0 not sent
Status frames                  Counters, flags, periodic interval, saturation
Throughput                     30 full-load frames at the frame rate, 26 link cycles each
Frame drop                     Output FIFO overfilled, drops counted, frames 27 cycles apart
Link reset                     Frame cut in mid-flight, first frame after release sent
Domain resets                  Request widths of four core cycles
BIST                           Refusals, acceptance, held packets, flags, no port access
Model case                     Packets encoded by the Python model, registers and words
rst_n in traffic               Reset values, counters and flags cleared, first packet received
=============================  ================================================================

``make unit-pkt`` runs the bench in the four-state simulator, then checks
every frame that crossed the link with the frame parser of the Python model
(``model/packets.py``). The model case is written by the same model with
``make unit-pkt-case``.
``make unit-pkt-verilator`` runs it in Verilator. Both pass with seed 1
(2,089 and 2,088 checks). Verilator also passes with seeds 2, 3, 4, 5, 7, 11
and 13, and the four-state simulator with seeds 2 and 3. Mutated copies of
the unit were run once to see the checks fail: a placement check that misses
adjacent bins, a reader without the gap between frames, coefficient words
offered before the channelizer clock runs, coefficient writes not held
behind a swap, a reset request of three cycles and a timer clock gate
left open at rest were each caught. A fit
test loosened by one to four words was not, because the reader drains about
nine words while a frame is written.
Trial synthesis of the unit alone at the slow corner gives 6,146 cells, of
which 1,757 are registers, against the 4,500 planned. The packet FIFO
(600 registers), the record buffer (384) and the staging FIFO (142) make up
most of it. The clock of 7.272 ns is met in that estimate, with the tone
placement check as the longest path. This figure is an estimate before
layout.
