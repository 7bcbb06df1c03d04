.. ============================================================================
.. interface.rst
.. Ports, packets, registers and frames of Dufur-PM
.. ============================================================================

=======================================
Dufur-PM interface specification
=======================================

1 Ports
=======

Every signal passes through an sg13g2 I/O pad. The ports of ``dufur_chip``
are listed in the following table. Input delays are taken at the pin against
the named clock's edge at its pin.

=============  =====  ====  =====  ==========  =========================================
Port           Bits   Dir   Side   Clock       Timing and use
=============  =====  ====  =====  ==========  =========================================
adc_clk        1      in    West   clk_adc     Forwarded ADC clock, 40 MHz
adc_data       14     in    West   clk_adc     Sample, two's complement, 0 to 11 ns after the edge
host_clk       1      in    North  clk_host    Host link clock, 50 MHz
host_data      4      in    North  clk_host    Packet nibble, 2 to 9 ns after the edge
host_valid     1      in    North  clk_host    High while a packet is sent, 2 to 9 ns
out_data       16     out   East   clk_host    Frame word, 8 ns external budget, 10 pF
out_valid      1      out   East   clk_host    High for every word of a frame
core_clk       1      in    South  clk_core    Core clock, 137.5 or 150 MHz by grade
rst_n          1      in    South  none        Asynchronous reset, low active
test_mode      1      in    South  static      0 in operation
scan_en        1      in    South  static      0 in operation
=============  =====  ====  =====  ==========  =========================================

In test_mode, chain i shifts in from adc_data[i] and out to out_data[i] for
i = 0 to 13, and all chains shift on core_clk while scan_en is 1.

The chip is made in two speed grades, release 1.0 with a 137.5 MHz core clock
and the 150 MHz grade. They differ in the core clock alone (Dufur-PM chip
specification, section 9), so every port, packet, register and frame of this
document applies to both. Times that count core cycles scale with the
grade's core period.

2 Input link and packets
========================

2.1 Link
--------

A packet is a run of nibbles on host_data sampled at consecutive rising edges
of host_clk while host_valid is 1. The first nibble is the opcode and the
rest follow most significant nibble first. host_valid must be 0 for at least
one host_clk cycle between packets, which is the minimum packet spacing. The
link has no back-pressure. A packet whose length does not match its opcode,
or whose opcode is not listed, is discarded and counted as a bad packet.

2.2 Packets
-----------

The packets are listed in the following table. Lengths count the opcode. The
coefficient word carries LANES x 16 bits, so its length is given for the
chip's LANES = 3.

======  ==============  =======  ===============================================================
Opcode  Packet          Nibbles  Fields after the opcode
======  ==============  =======  ===============================================================
0x1     REG_WRITE       7        Register address (8 bits), data (16 bits)
0x2     COEF_WRITE      15       Word address (8 bits, 0 to 95), coefficient word (48 bits)
0x3     COEF_SWAP       1        none
0x4     RESET           2        Domains (4 bits): bit 0 datapath, bit 1 capture, bit 2 output link
0x5     BIST_START      1        none
0x6     STATUS_REQUEST  1        none
======  ==============  =======  ===============================================================

Complete packets enter an 8-entry packet FIFO that is drained by the core
in arrival order. A packet that arrives while the FIFO is full is discarded
and counted as an overrun. At the minimum packet spacing no overrun occurs
unless coefficient writes or swaps are held back, by a pending swap or a
running BIST, for longer than eight packets take to arrive, or unless
STATUS_REQUEST packets follow one another closer than 150 ns. A COEF_WRITE to
a word address above 95 is ignored.

2.3 Coefficient writes and swap
-------------------------------

The coefficient table holds two halves of 96 words. Word 3b + k of a half
holds the coefficients of branch b and step k, lane l in bits 16l + 15 to 16l
(section 2 of the Dufur-PM datapath numerics document). A COEF_WRITE always
goes to the inactive half. While no tone is enabled it is written at once,
and while frames run it is written in a free cycle of the channelizer. A
COEF_SWAP makes the inactive half active at the next frame boundary, or at
once while no tone is enabled. COEF_WRITE packets that arrive while a swap is
pending wait until the swap is done, so they always land in the half that is
inactive after the swap. The status frame reports the active half and whether
a swap is pending. After rst_n the active half is 0 and both halves hold
unknown values.

3 Registers
===========

Registers are 16 bits wide and are written by REG_WRITE. Their values are
returned in the status frame where listed. A write to an unlisted address is
ignored. The registers are listed in the following table.

=======  ==============  =========  ===================================================================
Address  Register        Reset      Fields
=======  ==============  =========  ===================================================================
0x00     TONE_ENABLE     0x0000     Bits 7:0, tone t enabled by bit t, bits 15:8 ignored
0x01     CONTROL         0x0001     Bit 0 canceller adaptation on
0x02     STATUS_PERIOD   0x0000     Periodic status frame every N x 1024 core cycles, 0 for none
0x08+t   TONE_BIN        0x0001+2t  Bits 4:0, bin of tone t (t = 0 to 7)
0x10     LOOP_GAIN       see below  Loop filter shifts, defined in the datapath numerics document
0x11     CANCEL_GAIN     see below  Canceller and amplitude shifts, defined there
=======  ==============  =========  ===================================================================

A write to TONE_ENABLE or to the TONE_BIN of an enabled tone is refused,
leaving every register unchanged and setting the refused flag in status,
when the resulting enabled tones do not all lie in bins 1 to 15 at least two
bins apart. A write to TONE_ENABLE while BIST runs is refused in the same way.

The capture runs while any tone is enabled. Setting TONE_ENABLE from zero
starts it, with frame 0 at the first sample that the ADC side takes once it
sees the start, and clearing it stops it at once. Samples already taken may
complete one more frame, which is processed with the mask of its start. The
mask and bins are latched into each frame's context when the channelizer
starts the frame.

4 Output link and frames
========================

4.1 Link
--------

out_data and out_valid change after the rising edge of host_clk. A frame is
sent only once it is completely written into the output FIFO. out_valid is 1
for every word of a frame, one word per host_clk cycle, and 0 for at least
one cycle between frames and while the link is in reset. A receiver takes the
first word after out_valid rises as a header. A frame that does not fit whole
into the 256-word FIFO is dropped and counted.

4.2 Phase frame
---------------

One phase frame is sent for every input frame that has a full history. Its
words are listed in the following table, with three words for each enabled
tone in ascending tone order, so its length is 2 + 3N for N enabled tones.

=========  ===========================================
Word       Content
=========  ===========================================
0          0x50 in bits 15:8, tone mask in bits 7:0
1          Frame number
2 + 3i     Phase bits 47:32 of the i-th enabled tone
3 + 3i     Phase bits 31:16
4 + 3i     Phase bits 15:0
=========  ===========================================

The phase is a 32-bit two's complement fringe count above a 16-bit fraction
of a cycle. A frame in which no tone is enabled is not sent.

4.3 Status frame
----------------

A status frame is sent after each STATUS_REQUEST packet and every
STATUS_PERIOD x 1024 core cycles. A periodic frame that is still waiting when
the next one falls due is sent once. A status frame is 8 words long. Counters count from
reset and saturate at 0xFFFF. The words are listed in the following table.

====  =======================================================================
Word  Content
====  =======================================================================
0     0xA0 in bits 15:8, 0x08 in bits 7:0
1     Flags (below)
2     TONE_ENABLE in bits 7:0, 0 in bits 15:8
3     Number of the last frame that entered the channelizer
4     Capture FIFO overflows, each a run of lost samples
5     Packet FIFO overruns
6     Bad packets
7     Output frames dropped (frames lost to a reset are not counted)
====  =======================================================================

The flag word holds the bits in the following table. Sticky bits are cleared
when the status frame that reports them is written.

=====  ================  =======================================================
Bit    Flag              Meaning
=====  ================  =======================================================
0      ACTIVE_HALF       Active coefficient half
1      SWAP_PENDING      A swap waits for the next frame boundary
2      RELOAD            BIST has run, coefficients must be reloaded
3      BIST_BUSY         0, since no status frame is written while BIST runs
4      BIST_REFUSED      A BIST_START was refused (sticky)
5      CONFIG_REFUSED    A TONE_ENABLE or TONE_BIN write was refused (sticky)
6      CAPTURE_RUN       The capture is running
7      FILLING           The history is not yet full
13:8   BIST_PASS         Pass of u_coef, u_hist0, u_hist1, u_tone0, u_tone1, u_ofifo
14     BIST_DONE         BIST_PASS is valid
15     0
=====  ================  =======================================================

The periodic interval counts core cycles, so its length in time depends on
the grade of the part. It is given for each grade and STATUS_PERIOD = N in
the following table. The host must program N for the grade of its part,
because the same N gives an interval about 8% shorter on the 150 MHz grade
than on release 1.0.

============  ===========  ========  ============  =============
Grade         Core period  Cycles    Time          Time, N = 134
============  ===========  ========  ============  =============
Release 1.0   7.272 ns     N x 1024  N x 7.447 µs  997.8 µs
150 MHz       6.667 ns     N x 1024  N x 6.827 µs  914.8 µs
============  ===========  ========  ============  =============

5 BIST
======

BIST_START takes effect after every earlier packet has taken effect. It is
accepted only when no tone is enabled, the capture is stopped, the datapath
has finished its last frame and the output FIFO is empty. Otherwise, and
while BIST runs, it is refused and BIST_REFUSED is set. An accepted BIST runs March C- on both ports of every macro, stops the
output link reader for its duration, and ends by clearing the output FIFO,
setting RELOAD and BIST_DONE and reporting BIST_PASS. RELOAD is cleared by the
next COEF_SWAP. While BIST runs, COEF_WRITE packets wait in the packet FIFO,
and a STATUS_REQUEST is answered once BIST has ended. A RESET packet is
not held by BIST and resets its domains as at any other time.
BIST and the macros' read registers are reset by rst_n alone, so the run
goes on to its end and BIST_PASS reports every macro as without the RESET.

6 Resets
========

The effect of each reset, the state after it and the first transfer after
its release are given in the following table. A reset packet takes effect
after it leaves the packet FIFO and is held for four core cycles.

=================  =====================================================  =====================================================
Reset              State after it                                         First transfer after release
=================  =====================================================  =====================================================
rst_n              Every register at its reset value, both FIFOs empty,   A packet whose first nibble is sampled at the third
                   coefficient contents unknown, capture stopped          host_clk edge after rst_n rises or later is received.
                                                                          host_valid must be 0 at the first two host_clk edges
                                                                          after rst_n rises
Datapath (bit 0)   Channelizer, direct-bin unit, FFT, canceller, tone     The capture restarts with a new frame 0 and a history
                   loop, capture and output link cleared; configuration,  fill; the next phase frame is the first after the fill
                   coefficient words, active half and a pending swap
                   kept
Capture (bit 1)    Capture FIFO empty, partial frame discarded            The capture restarts with a new frame 0 and a history
                                                                          fill; tones start again from their initial state
Output link        Output FIFO empty, frame being written dropped,        The first frame sent is the next one written whole
(bit 2)            out_valid 0                                            after the release
=================  =====================================================  =====================================================

While a domain is in reset its port accepts nothing: samples are lost,
host_valid is ignored and out_valid is 0. Configuration registers and the
packet receiver are reset by rst_n only.

The packet behind a RESET is executed without waiting for the reset to
reach its domains, and nothing that it asks for is lost to that reset. A
STATUS_REQUEST behind a RESET of the output link or the datapath, and a
periodic request that falls due meanwhile, is answered by a status frame
once the output link has left reset. A BIST_START behind such a RESET waits
until the output link is in reset, and is judged with the output FIFO empty.
A COEF_WRITE executed before a datapath RESET is written to the inactive
half, before the reset or after its release, whatever the spacing of the two
packets.

An output link reset, alone or as part of a datapath reset, reaches the pins
only at host_clk edges. The request is taken into the host domain by a
two-stage synchronizer, and out_valid and out_data go to 0 just after the
second or third rising edge of host_clk after the request's first core
cycle, within the clock-to-output window of the outputs. The link leaves
reset two host_clk edges after the synchronized request falls, and from the
next edge out_valid can rise again with the header of a whole frame. The
output FIFO's write side enters reset with the link and leaves it two core
cycles after the link. rst_n alone clears out_valid and out_data without a
clock.
