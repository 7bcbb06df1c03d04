.. ============================================================================
.. numerics_channelizer.rst
.. Samples, coefficients and the polyphase channelizer
.. ============================================================================

1 Samples and coefficients
==========================

1.1 Samples
-----------

A sample is a 14-bit two's complement integer from -8192 to 8191. Frames are
numbered from the capture start, frame 0 being the first after a start or
restart, and x(f, n) is sample n of frame f, where n = 0 is the first sample
captured. Samples of frames before frame 0 count as zero in every branch sum.

1.2 Coefficients
----------------

A coefficient is a 16-bit two's complement integer. The prototype low-pass
filter has 32 x 3 x LANES taps (384 at LANES = 4), written p(i) for
i = 0 to 96 x LANES - 1 in window order, where i = 0 weights the oldest
sample of the window. With F = 3 x LANES frames in the window, sample n of
frame f - j is weighted by p(32 (F - 1 - j) + n).

Each half of the coefficient table holds 96 words of LANES x 16 bits. Word
3b + k of a half serves step k of branch b, and its fields are given in the
following table.

===================  ===============================================
Bits                 Content
===================  ===============================================
16l + 15 to 16l      p(32 (F - 1 - 3l - k) + b), lane l = 0 to LANES - 1
===================  ===============================================

Half h occupies addresses 128h to 128h + 95 of u_coef, and words 96 to 127
of a half are written by COEF_WRITE addresses 96 to 127 but never read. At
LANES = 3 bits 63 to 48 are written as zero.

1.3 Prototype filter
--------------------

The prototype is a windowed sinc with its cutoff at half a bin spacing
(0.625 MHz), so its zeros fall every 32 samples:

.. math::

   p(i) = \mathrm{round}\left(c \,
          \frac{\sin(\pi t / 32)}{\pi t / 32} \, w_{8.5}(i)\right),
   \qquad t = i - \frac{96 \cdot \mathrm{LANES} - 1}{2}

where w is the Kaiser window with beta = 8.5 and c scales the sum of all taps
to 32 x 2^15. Every polyphase branch (the taps p(32j + b) of one b) then sums
to 2^15 within 3 LSB. The set is made by the design script
model/coefficients.py, which also writes the test file of the set at
LANES = 4 for the unit bench. The chip is built at LANES = 3 (288 taps), the
lane count whose synthesized size comes nearest the first estimate of
32,000 cells (runs table, trial synthesis).

The response of the quantized set at LANES = 3, as printed by
model/coefficients.py --lanes 3, is given in the following table. Offsets are from the bin centre in bins of 1.25 MHz, and levels are
relative to the gain at the centre.

==============================================  ===========
Figure                                          Value
==============================================  ===========
Passband ripple, offsets within +-0.25 bin      0.032 dB
Gain at 0.375 bin                               -1.03 dB
Gain at 0.45 bin (top-rated Doppler)            -3.30 dB
Gain at 0.5 bin                                 -6.02 dB
Stopband, 1 bin and more                        -89.6 dB
Stopband, 1.5 bins and more                     -90.8 dB
Stopband, 2 bins and more                       -94.9 dB
==============================================  ===========

The stopband is set by the 16-bit quantization of the coefficients, since
the window alone reaches below -110 dB. The same design at other lane counts
gives the stopband figures in the following table.

=====  ======  ==================  ====================
LANES  Taps    Stopband, 2 bins    Stopband, 1.5 bins
=====  ======  ==================  ====================
3      288     -94.9 dB            -90.8 dB
4      384     -96.5 dB            -96.5 dB
5      480     -94.3 dB            -91.8 dB
6      576     -93.8 dB            -93.8 dB
=====  ======  ==================  ====================

2 Polyphase channelizer
=======================

2.1 Branch sums
---------------

For frame m the channelizer forms 32 branch sums. Lane l takes the frames of
age 3l, 3l + 1 and 3l + 2, so that with q(b, k, l) the lane-l field of word
3b + k of the active half,

.. math::

   s(b) = \sum_{k=0}^{2} \sum_{l=0}^{\mathrm{LANES}-1}
          q(b, k, l) \; x(m - 3l - k, \, b)

   v(b) = \mathrm{sat}_{18}\left( \left\lfloor
          \frac{s(b) + 2^{11}}{2^{12}} \right\rfloor \right)

The sum s(b) is exact (33 bits at LANES = 4, 32 at LANES = 3). It is rounded half up at bit 12
and saturated to the 18-bit range -131072 to 131071. With the coefficient
set of section 1.3, a branch has a gain of 8 at DC, so a full-scale tone at
a bin centre gives a branch amplitude of about 65528, half the 18-bit range.
The sum of the absolute coefficients of any branch is at most 50955 at
LANES = 3 and 57047 at LANES = 4, so no
14-bit input can reach saturation with this set. Saturation is reached only
with coefficient sets of larger gain.

2.2 Bins
--------

The FFT unit computes the real DFT of the branch sums,

.. math::

   V(k) = \sum_{b=0}^{31} v(b) \, e^{-j 2 \pi k b / 32},
   \qquad k = 0 \ldots 16

Bin k is then the input mixed down by k x 1.25 MHz and filtered by the
prototype, with the window starting at sample 0 of frame m - F + 1. A tone of
amplitude A at (k + d) x 1.25 MHz, with d within +-0.5, appears in bin k as a
phasor of magnitude :math:`(A/2) \, |P(d)| / 2^{12}`, where P is the
response of the prototype, and the phasor turns by d cycles from one frame
to the next. At a bin centre a full-scale tone (A = 8191) gives
:math:`|V(k)|` of about 16 x 8 x 8191 = 1048448, which the FFT unit must
scale into its 20-bit bins.

2.3 Frame schedule
------------------

A frame starts once its 32 samples are stored and runs 96 multiply-accumulate
cycles, whatever the lane count. In cycle c = 3b + k of the frame (c = 0 to
95) one coefficient word, address 128h + c, and one word of every history
macro are read, and lane l multiplies its field of the coefficient word by
x(m - 3l - k, b). A lane adds the three products of a branch, and the
lane partial sums of branch b are added, rounded and saturated once every
three cycles. The timing relative to the edge that starts the frame is given
in the following table.

========================================  ========================================================
Event                                     Cycle of the frame
========================================  ========================================================
Read address of step c at the macros      c
Read data in the wrapper registers        c + 2
Lane operands registered                  c + 3
Partial products registered               c + 4
Lane accumulator updated                  c + 5
Lane partial sums added                   3b + 8
branch_valid for branch b                 3b + 9
branch_soon                               7 to 102
fft_branch_request, FFT path              3b + 8 for b of 16 or more, and 3b + 9 for odd b from 17
direct_branch_request, any path           3b + 8 for b of 15 or less
direct_branch_request, direct-bin path    3b + 8 for b of 16 or more, and 3b + 9 for b from 17
========================================  ========================================================

With the write queue empty and no frame running, the edge that starts the
frame is the third after the edge that takes sample 31, so branch 0 is
presented after the twelfth edge from sample 31 and branch 31 after the
105th. branch_soon is
high from two cycles before branch 0 until branch 31 is presented, and stays
high across frames that follow each other without a gap. branch_ctx,
branch_fill, the path bit branch_fft and the restart bit branch_restart are
valid from branch 0 until branch 0 of the next frame. Fill frames and frames
with no enabled tone request neither bin path.

The next frame can start in cycle 96 at the earliest. At 40 MS/s the frames
start 110 cycles apart on average, so the coefficient port is free in 14
cycles of every frame and takes 14 words per frame.

2.4 History macros
------------------

History macro m (u_hist0, u_hist1) serves lanes 2m and 2m + 1. Its 256 words
form eight slots of 32 words. Slots are numbered by a 3-bit counter that
advances with every frame completed and is not cleared by a capture restart,
and s(f) denotes the slot of frame f. The word at address 32g + b of macro m,
for the frame f with s(f) = g, holds the fields in the following table.

=========  ====================================================
Bits       Content
=========  ====================================================
13 to 0    x(f - 6m, b)
15 to 14   Zero
29 to 16   x(f - 6m - 3, b)
31 to 30   Zero
=========  ====================================================

In cycle 3b + k of frame m, macro m' is read at address
32 ((s(m) - 6m' - k) mod 8) + b, and the two halves of that one word feed
lane 2m' (low half) and lane 2m' + 1 (high half). Lane l then sees frame
m - 3l - k as required.

Port B writes each sample twice, with the bit mask selecting the half. Macro
0 is written from the capture stream: sample n of a frame in slot g goes to
the low half of word 32g + n and then to the high half of word
32 ((g + 3) mod 8) + n. Macro m' + 1 is written with the samples that lane
2m' + 1 reads at its oldest tap: the word read in cycle 3b + 2 of frame m
carries x(m - 6m' - 5, b) in its high half, which is written to the low half
of word 32 ((s(m) - 6m' - 5) mod 8) + b in cycle 3b + 6 and to the high half
of word 32 ((s(m) - 6m' - 2) mod 8) + b in cycle 3b + 7. That sample is read
from macro m' + 1 from the next frame on. The samples passed on are those
after the fill masking of section 2.5, so the taps before frame 0 hold
zero in every macro.

While frame m runs, macro 0 is read in slots s(m), s(m) - 1 and s(m) - 2 and
written in slots s(m) + 1 and s(m) + 4, or s(m) + 2 and s(m) + 5 when the
next frame is already complete. Macro m' + 1 is read in slots s(m) - 6m',
s(m) - 6m' + 1 and s(m) - 6m' + 2 and written in slots s(m) - 6m' + 3 and
s(m) - 6m' + 6. A read and a write therefore never meet on one word, and an
RTL assertion checks this in every cycle.

2.5 Frames, numbering and fill
------------------------------

sample_first marks sample 0 of a frame. With sample_restart also set, the
frame is frame 0 of a new capture, otherwise it follows the previous frame.
A frame that a new sample_first cuts short is discarded. Its samples are
overwritten by the next frame, which takes its slot and its number, so the
frame numbers count the frames processed since the capture started. Samples
that arrive before the first sample_first, or after sample 31 of a frame,
are ignored, and sample_lost has no effect on the channelizer.

The frame context (number, cfg_tone_mask, cfg_tone_bin) is latched at the
start of the frame. The first 3 x LANES frames of a capture are processed
with the taps that reach before frame 0 forced to zero, so their branch
sums follow section 2.1 exactly. They are flagged by branch_fill, and
filling is high while the last frame started was one of them. filling is
also high after reset until the first frame starts. frame_number_latest
is the number of the last frame started.

Up to one complete frame can wait for the one before it to finish, and it
then starts in cycle 96 of the running frame. A frame must not complete while
another waits. Each sample takes two write cycles of port B, and a write
queue of four samples absorbs a burst of up to seven samples on successive
cycles. RTL assertions check both limits.

2.6 Coefficient writes and swap
-------------------------------

A coefficient word is taken when coef_valid and coef_ready are both high at
an edge, and it is written to address 128 (1 - h) + coef_address, h being
the active half. coef_ready is high in every cycle whose following cycle has
no coefficient read, so writes use the free cycles between frames while
frames run and go in at once while the channelizer is idle. coef_ready is low
while a swap is pending.

A coef_swap pulse sets coef_swap_pending. The swap then takes effect at the
start of the next frame, which reads the new half from cycle 0, or as soon as
no frame is running or waiting while capture_run is low. coef_active is the
active half. A coef_swap that arrives while a swap is pending is ignored, so
the packet interface must hold a second swap until coef_swap_pending falls.

The active half and a pending swap are cleared only by rst_n. A swap that
is pending at a datapath reset takes effect at the first frame start after
the restart, or at once while the capture is stopped. The coefficient words
stay in u_coef, and the status frame shows the active half after the reset.

2.7 Lane counts
---------------

The lane count sets the number of taps and macros as in the following table.

=====  ====  ===============  ================  ===================
LANES  Taps  History macros   Coefficient word  Fill frames
=====  ====  ===============  ================  ===================
3      288   2                48 bits           9
4      384   2                64 bits           12
5      480   3                80 bits           15
6      576   3                96 bits           18
=====  ====  ===============  ================  ===================

With an odd lane count the last history macro serves one lane, and only its
low halves are written and read. LANES of 5 and 6 need a second coefficient
macro for lanes 4 and 5, which the present macro plan and port list do not
have. The RTL elaborates at those counts with the coefficients of lanes 4
and 5 forced to zero, and they need a new macro plan before use.
