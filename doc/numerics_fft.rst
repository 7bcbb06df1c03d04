.. ============================================================================
.. numerics_fft.rst
.. The 32-point real FFT, split stage and direct bins
.. ============================================================================

3 FFT and split stage
=====================

3.1 Transform
-------------

The FFT unit turns the 32 branch sums v(0) to v(31) of a frame into the bins
that the frame's enabled tones use. With the sign convention

.. math::

   X[k] = \sum_{n=0}^{31} v(n) \, e^{-j 2 \pi n k / 32}

a bin is written as B[k], close to X[k] / 8, with 20-bit two's complement
real and imaginary parts. Only bins 1 to 15 are ever written, since tones lie
in those bins.

The channelizer selects one of two paths for each frame from the tone count
of its context. With three or more tones enabled the FFT unit computes the 32-point real transform as a 16-point complex FFT of

.. math::

   z[n] = v(2n) + j \, v(2n+1), \qquad n = 0 \ldots 15

followed by a split stage that forms the pairs X[k] and X[16-k]. With one or
two tones enabled the 16-point FFT is stopped, and the direct-bin unit
computes each enabled bin on its own from folded branch sums (section 3.6). The two paths are
not equal bit for bit, but both keep the accuracy of section 3.7. A frame
with no tone enabled computes nothing.

3.2 Formats
-----------

All values are two's complement integers. A value "at 2^f" carries f
fraction bits. The formats are listed in the following table.

==========================  =====  ===========================================
Value                       Bits   Format
==========================  =====  ===========================================
Branch sum v(n)             18     Integer
Working word, re and im     22     Stage 1 input z[n] at 2^3, halved per stage
Twiddle C(m), S(m)          18     At 2^16, so 65536 stands for 1
Product                     41     23-bit operand times a twiddle
Direct accumulator          40     X at 2^16, plus the rounding half
Bin B[k], re and im         20     X[k] / 8
==========================  =====  ===========================================

Rounding is always to nearest with ties upward. For an integer x and a shift
s > 0,

.. math::

   \mathrm{rnd}(x, s) = \left\lfloor \frac{x + 2^{s-1}}{2^s} \right\rfloor

3.3 Twiddles
------------

Every twiddle of the unit is a power of W = e^{-j 2 pi / 32}, written

.. math::

   W^m = \frac{C(m) - j \, S(m)}{2^{16}}, \qquad
   C(m) = \mathrm{round}\left(2^{16} \cos \frac{2 \pi m}{32}\right), \qquad
   S(m) = C(m - 8)

The values for m = 0 to 8 are given in the following table. The other angles
follow by the quadrant symmetry of the cosine, so C(8 + i) = -C(8 - i),
C(16 + i) = -C(i) and C(24 + i) = C(8 - i) for i = 0 to 8.

=====  ======  =====  ======  =====  ======
m      C(m)    m      C(m)    m      C(m)
=====  ======  =====  ======  =====  ======
0      65536   3      54491   6      25080
1      64277   4      46341   7      12785
2      60547   5      36410   8      0
=====  ======  =====  ======  =====  ======

A rotation of a complex value d = d_r + j d_i by W^m uses the two products of
each part:

.. math::

   P_r = d_r C(m) + d_i S(m), \qquad P_i = d_i C(m) - d_r S(m)

The trivial twiddles W^0 = 1 and W^8 = -j are applied without a product.

3.4 16-point FFT
----------------

The FFT is radix-2 with decimation in frequency, computed in place on 16
working words w(0) to w(15). Word n starts as z[n] at 2^3:

.. math::

   w(n) = 8 \, v(2n) + j \, 8 \, v(2n + 1)

Stage s = 1 to 4 has the span h = 2^(4-s). For every start g = 0, 2h, 4h ...
below 16 and every i = 0 to h - 1, the butterfly on a = w(g + i) and
b = w(g + i + h) sets

.. math::

   w(g + i) = \mathrm{rnd}(a + b, \, 1), \qquad
   w(g + i + h) = \begin{cases}
     \mathrm{rnd}(a - b, \, 1) & m = 0 \\
     \mathrm{rnd}(-j \, (a - b), \, 1) & m = 8 \\
     \mathrm{rnd}(P, \, 17) & \text{otherwise, } P \text{ the rotation of } a - b \text{ by } W^m
   \end{cases}

with m = 16 i / h, and rnd applied to the real and imaginary parts alike.
The rotations are m = 2, 4, 6, 10, 12 and 14 in stage 1 and m = 4 and 12 in
stage 2. Stages 3 and 4 have only trivial twiddles.

Each stage halves, so the words after stage 4 hold Z[k] / 2 at the
bit-reversed place, w(r(k)) with r(k) the 4-bit reversal of k. The halving of
stage 1 is exact, because its inputs have three zero fraction bits. The
magnitude of a word never exceeds the largest magnitude of 8 z[n], 2^20.5,
by more than a few LSB, so no input can overflow the 22-bit words, and the
differences a - b fit 23 bits.

3.5 Split stage
---------------

Pair k = 1 to 7 takes P = w(r(k)) and Q = conj(w(r(16 - k))) and forms

.. math::

   s = P + Q, \qquad d = P - Q, \qquad R = \text{rotation of } d \text{ by } W^{k+8}

The two bins of the pair are then

.. math::

   \mathrm{Re} \, B[k] = \mathrm{rnd}(2^{16} s_r + R_r, 19), \qquad
   \mathrm{Im} \, B[k] = \mathrm{rnd}(2^{16} s_i + R_i, 19)

   \mathrm{Re} \, B[16-k] = \mathrm{rnd}(2^{16} s_r - R_r, 19), \qquad
   \mathrm{Im} \, B[16-k] = \mathrm{rnd}(R_i - 2^{16} s_i, 19)

which is X[k] = (Z[k] + conj Z[16-k]) / 2 + W^(k+8) (Z[k] - conj Z[16-k]) / 2
and X[16-k] = conj of the same with the sign of the second term changed,
scaled by 1/8. Bin 8 needs no rotation, since X[8] = conj Z[8]:

.. math::

   \mathrm{Re} \, B[8] = \mathrm{rnd}(2^{17} w_r(1), 19), \qquad
   \mathrm{Im} \, B[8] = \mathrm{rnd}(-2^{17} w_i(1), 19)

A pair is computed only when one of its bins is used, and only the used bins
are written.

3.6 Direct bins
---------------

With one or two tones enabled, bin k of each enabled tone is computed from
the folded sums t(n) = v(n) + v(32 - n) and u(n) = v(n) - v(32 - n),
n = 1 to 15:

.. math::

   A_r = 2^{16} \left( v(0) + (-1)^k v(16) \right) + 2^{18}
         + \sum_{n=1}^{15} t(n) \, C(nk)

   A_i = 2^{18} - \sum_{n=1}^{15} u(n) \, S(nk)

   B[k] = \left( \left\lfloor A_r / 2^{19} \right\rfloor, \;
                 \left\lfloor A_i / 2^{19} \right\rfloor \right)

The angles nk are taken modulo 32. The sums are exact in the 40-bit
accumulators, which start with the rounding half 2^18, so B[k] is
rnd(2^16 X[k], 19) with the twiddles of section 3.3. A direct bin takes 30
products. The FFT path takes 40 products for its 10 rotations and 4 for each
split pair in use.

3.7 Scaling and accuracy
------------------------

The scale 1/8 keeps every bin of every 18-bit input inside the 20-bit range.
For k = 1 to 15 a part of X[k] is at most 2^17 times the sum of the absolute
cosines or sines over the 32 angles, which is at most 20.3, so every part of
B[k] stays below 333,000 against the limit of 524,287. A full-scale tone
with branch sums of amplitude 2^17 on a bin centre gives a bin of magnitude
2^18, half the range.

The error of a bin against X[k] / 8 computed exactly comes from the twiddle
rounding and from the roundings of the datapath. The bounds in the following
table are the sum of the largest twiddle error that any input can reach
(2.45 LSB on the FFT path, 1.92 LSB on the direct path) and the largest error
that the roundings can add (1.91 and 0.5 LSB). The measured figures are from
the model test over 1,500 random, full-scale and extreme frames and the
inputs that drive the direct path's twiddle error of each bin to its limit.

=============  ================  ==================  ====================
Path           Bound, per part   Largest measured    Rms, random frames
=============  ================  ==================  ====================
FFT            4.5 LSB           2.59 LSB            0.39 LSB
Direct bins    2.5 LSB           2.08 LSB            0.36 LSB
=============  ================  ==================  ====================

3.8 Bin write schedule
----------------------

The bin slot sequencer of the direct-bin unit writes a frame's bins in 18
slots of one cycle each, counted from bin_first, on both paths. Pair p takes slots 2p and 2p + 1, and bin 8 slot 16, as the
following table shows. Bins 0 and 16 are never written, and slot 17 is
empty.

=====  ===  =====  ===  =====  ===  =====  ===
Slot   Bin  Slot   Bin  Slot   Bin  Slot   Bin
=====  ===  =====  ===  =====  ===  =====  ===
0      0    5      14   10     5    15     9
1      16   6      3    11     11   16     8
2      1    7      13   12     6    17     none
3      15   8      4    13     10
4      2    9      12   14     7
=====  ===  =====  ===  =====  ===  =====  ===

bin_valid is asserted in the slot of every bin that an enabled tone uses, and
in no other. bin_first and bin_ctx mark slot 0 of every frame that is not a
fill frame, even when no bin is written. A fill frame (branch_fill = 1)
produces no bin_first and starts no arithmetic. The timing relative to the
cycle in which branch 31 is presented is given in the following table, and
is the same on both paths.

==================================================  =========
Event                                               Cycle
==================================================  =========
bin_soon asserted                                   30 to 32, and c - 2 to c
                                                    for a bin written in cycle c
bin_first (slot 0)                                  32
Last bin (slot 16)                                  48
fft_busy released                                   49
==================================================  =========

fft_busy is asserted from the cycle after branch 0 of a frame that is not a
fill frame. Frames are 110 cycles apart on average and never less than 96,
the multiply-accumulate cycles of the channelizer, which starts a waiting
frame right after the previous one. Their branches are exactly three cycles
apart. At the shortest spacing the last slot of frame m (cycle 48 after its
branch 31) still comes before branch 16 of frame m + 1 (cycle 51), and the
FFT's last product (cycle 46) before the next stage-1 or direct product
(cycle 54), so a frame is accepted while the previous one writes its bins.
RTL assertions check that no branch 31 and no branch 16 arrives during a
tail.

3.9 Datapath
------------

Two 23 x 18 multipliers in the direct-bin unit, each with its own pipeline
stage between operand and product registers, serve every product of both
paths. A rotation or a split pair takes both multipliers for two cycles, the
real part first, and a direct step takes both for one cycle per tone,
t(n) C(nk) in one and u(n) S(nk) in the other. The 16 working words sit in
two banks of eight in the FFT unit, word n in bank
n[3] xor n[2] xor n[1] xor n[0], so that the two words of any butterfly are
read and written in different banks. A fixed program of 24 butterflies and 8
split pairs runs after branch 31. Stage 1 and the direct steps run while the
branches arrive: a stage-1 butterfly with each odd branch from 17, and a
direct step with each branch from 16. The branches 0 to 15 are held for them
in the branch store of the direct-bin unit. A direct step forms t(n) and u(n)
from the stored branch and the arriving one in two adders and loads them
straight into the multiplier operands, with the twiddle of the first tone,
and the second tone's twiddle follows one cycle later. Operands, products and
accumulators are loaded only when used, so nothing toggles in an idle unit or
a stopped FFT.
