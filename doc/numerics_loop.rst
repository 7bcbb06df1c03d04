.. ============================================================================
.. numerics_loop.rst
.. Canceller, CORDIC, loop filter, NCO and tone state
.. ============================================================================

4 Canceller and tone loop
=========================

Each enabled tone is processed once per frame in a shared pipeline. The
canceller subtracts the leakage of the tones in bins k - 2 and k + 2 from
the tone's bin k with two complex weights, and updates the weights from the
difference between the cancelled bin and the phasor that the tone's own
state predicts. The tone loop measures the angle of the cancelled bin with a
CORDIC, filters the phase error with a PI filter, advances the NCO and counts
whole cycles. The output is the unwrapped NCO phase as a 48-bit record, a
32-bit fringe count above a 16-bit fraction of a cycle.

The model in model/tone_loop.py implements this section bit for bit. All
shifts of signed values are arithmetic, so a right shift rounds towards minus
infinity, and the notation sat_n() clamps to the n-bit two's complement
range.

4.1 Tone issue
--------------

The canceller keeps one 40-bit entry per tone in its bin buffer. A bin
written by the split stage is stored in the entry of the enabled tone that
owns that bin, and bins that no enabled tone owns are not stored. Bins 0 and
16 never hold a tone. The neighbours of a tone in bin k are the enabled tones
in bins k - 2 and k + 2.

A tone is ready when its own bin and the bins of its neighbours are written
in the current frame. Selection runs every cycle on the bins written up to
and including that cycle, and the selected tone is issued in the next cycle.
No tone is selected in the cycle after a selection, so tones are issued at
least two cycles apart. Among ready tones the one whose own bin was written
first is selected, and the lower tone number breaks a tie.

With the split stage writing bin k in cycle 2k and bin 16 - k in cycle
2k + 1 after bin_first (k = 0 to 8), a tone waits at most 6 cycles from its
own bin to its issue. The worst case is tones in bins 5, 7, 9 and 11, which
all become ready with bin 9 and are issued in the order of bins 5, 11, 7 and
9, with waits of 5, 6, 5 and 6 cycles.

4.2 Pipeline and loop latency
-----------------------------

The steps of one tone are listed in the following table, in cycles after its
issue cycle I. A new tone can enter every second cycle, and every resource is
used by one tone in each of its two cycles.

===============  ========================================================
Cycle            Step
===============  ========================================================
I                Lower neighbour's bin and weight fetched
I + 1            Lower leak products. Upper neighbour's bin and weight
                 fetched. Own bin and predicted phasor fetched, and
                 4 (b - h) formed
I + 2            Lower products summed. Upper leak products
I + 3            Cancelled bin c and error e formed
I + 4            CORDIC input and pre-rotation
I + 4 to I + 7   Lower weight update: scale, product, round, accumulate.
                 Written at the end of I + 7
I + 5 to I + 8   Upper weight update, written at the end of I + 8
I + 5 to I + 12  CORDIC iterations, two per cycle
I + 11           State word 0 read address (not in a tone's first frame)
I + 12           State word 1 read address
I + 13           Phase error and amplitude scaling (word 0 in the read
                 register)
I + 14           PI filter, amplitude difference (word 1 in the read
                 register)
I + 15           NCO advance, fringe count of the new phase, amplitude
                 update
I + 16           State word 0 written. Fringe count of the next
                 prediction. Rotation for the next predicted phasor enters
                 the CORDIC, or in I + 17 when a vectoring enters in I + 16
I + 17           State word 1 written, phase record presented
I + 18           phase_done, after the last tone of the frame
I + 26           Predicted phasor written into the canceller, or in I + 27
===============  ========================================================

The loop latency of a tone is the number of cycles from the cycle in which
the split stage writes its own bin to the cycle in which its state word 1 is
written. It is the wait of section 4.1 plus 17, so at most 23 cycles against
the specification's limit of 26. An assertion in dufur_tone_loop checks the
limit of 26 for every tone in every simulation. The unit bench measures the
figures in the following table.

==========================================  ==============================
Tones enabled                               Latency, cycles
==========================================  ==============================
Bins 5, 7, 9 and 11 (worst wait)            22, 22, 23, 23
Bins 1 and 3                                22 and 20
Eight tones in bins 1, 3 ... 15             22 (bins 1 to 7), 23 (9 to 15)
==========================================  ==============================

4.3 Formats
-----------

The fixed-point formats are listed in the following table. A value with F
fraction bits has its LSB at 2^-F of the unit given.

====================  =====  ========  ===============  ===============================
Quantity              Bits   Signed    Unit, fraction   Range
====================  =====  ========  ===============  ===============================
Bin b, reference r    20     yes       bin LSB, 0       -2^19 to 2^19 - 1
Weight w (stored)     20     yes       1, 32            -2^-13 to 2^-13 - 2^-32
Weight w_a (applied)  10     yes       1, 22            w >> 10
Leak product          12     yes       bin LSB, 4       each real product >> 18
Cancelled bin c       23     yes       bin LSB, 2       no overflow
Predicted phasor h    22     yes       bin LSB, 0       no overflow
Error e               25     yes       bin LSB, 2       no overflow
Scaled error s        24     yes       2^x, 20          saturated
Mantissa m            9      yes       2^x, 7           -256 to 255
CORDIC x, y           25     yes       bin LSB, 2       no overflow
CORDIC angle z        20     no        cycle, 20        modulo 1
NCO phase p           32     no        cycle, 32        modulo 1
Frequency f           32     yes       cycle/frame, 32  saturated, -0.5 to 0.5
Fringe count n        32     yes       cycle, 0         modulo 2^32
Amplitude A           32     no        bin LSB / K, 12  no overflow
====================  =====  ========  ===============  ===============================

4.4 Cancellation
----------------

For a tone with own bin b, neighbour bins r_0 (lower) and r_1 (upper) and
weights w_0 and w_1, each real product of an applied weight and a bin is
truncated to sixteenths of a bin LSB, and the four of each neighbour are
combined as a complex product:

.. math::

   P_j = \left( \lfloor a_r r_r / 2^{18} \rfloor - \lfloor a_i r_i / 2^{18} \rfloor ,\;
                \lfloor a_r r_i / 2^{18} \rfloor + \lfloor a_i r_r / 2^{18} \rfloor \right),
   \qquad a = w_j \gg 10,\; r = r_j

   L = (P_0 + P_1) \gg 2

   c = 4 b - L, \qquad e = 4 (b - h) - L

A missing neighbour contributes a zero bin. The cancelled bin c and the
error e carry two fraction bits, and h is the predicted phasor of section
4.7, kept per tone in the canceller. The largest leak term is
4 x 2 x 2^-13 x 2^19 x 2, about 2^10 quarter LSB, so none of these values
overflows its format.

4.5 CORDIC
----------

One CORDIC serves both the angle of the cancelled bin (vectoring) and the
predicted phasor (rotation). It runs 16 iterations, two per pipeline stage,
with the angle constants a_i = round(2^20 atan(2^-i) / 2 pi) listed in the
following table.

====  ======  ====  ======  ====  ======  ====  ======
i     a_i     i     a_i     i     a_i     i     a_i
====  ======  ====  ======  ====  ======  ====  ======
0     131072  4     10417   8     652     12    41
1     77376   5     5213    9     326     13    20
2     40884   6     2607    10    163     14    10
3     20753   7     1304    11    81      15    5
====  ======  ====  ======  ====  ======  ====  ======

Iteration i turns the vector counter-clockwise when d_i is true and
clockwise otherwise:

.. math::

   x' = x \mp (y \gg i), \qquad y' = y \pm (x \gg i), \qquad z' = z \mp a_i

where d_i is y < 0 in vectoring and z >= 0 (bit 19 clear) in rotation, and z
is taken modulo 2^20. The gain after 16 iterations is K = 1.646760258.

In vectoring the input is the cancelled bin c. When c_r < 0 the start is
(-c_r, -c_i) with z = 2^19 (half a cycle), otherwise (c_r, c_i) with z = 0.
The angle alpha is the final z and the magnitude is the final x, about K
times the magnitude of c.

In rotation the input is an amplitude v and an angle q of 20 bits. The top
two bits of q select the start (v, 0), (0, v), (-v, 0) or (0, -v), and z
starts at the lower 18 bits of q. The result is (x, y), about K v e^(j 2 pi q).

4.6 Phase error, loop filter and NCO
------------------------------------

The state of a tone holds the predicted NCO phase p for its next frame, the
frequency f, the fringe count n of p and the amplitude A. With kp and ki the
shift fields of LOOP_GAIN, a frame updates the state as follows:

.. math::

   \varepsilon = \mathrm{wrap}_{20}(\alpha - (p \gg 12)) \ll 12

   t_1 = p + (\varepsilon \gg k_p), \qquad \varphi = t_1 \;\mathrm{mod}\; 2^{32}, \qquad
   n_\varphi = n + \lfloor t_1 / 2^{32} \rfloor

   f' = \mathrm{sat}_{32}(f + (\varepsilon \gg k_i))

   t_2 = \varphi + f', \qquad p' = t_2 \;\mathrm{mod}\; 2^{32}, \qquad
   n' = n_\varphi + \lfloor t_2 / 2^{32} \rfloor

wrap_20 takes the difference modulo 2^20 as a signed value, so epsilon lies
between -0.5 and 0.5 cycle. p is unsigned and f signed, and each floor is
-1, 0 or +1, which carries into the fringe count. The phase record is the
unwrapped phase phi:

.. math::

   \mathrm{phase\_value} = n_\varphi \cdot 2^{16} + (\varphi \gg 16)

Fringe counts wrap modulo 2^32. The state written back is (p', f', n', A').

4.7 Amplitude estimate and predicted phasor
-------------------------------------------

The CORDIC magnitude x is scaled so that the amplitude is in units of 1/K of
a bin LSB with 12 fraction bits, and smoothed with the shift ka of
CANCEL_GAIN:

.. math::

   M = \lfloor 24167 \, x / 2^6 \rfloor, \qquad A' = A + ((M - A) \gg k_a)

24167 is round(2^16 / K^2). At the end of each frame the tone's predicted
phasor for its next frame is computed by a CORDIC rotation of the amplitude
A' >> 10 by the angle p' >> 12, and rounded to bin LSB:

.. math::

   h = \left( \lfloor (x + 2) / 4 \rfloor ,\; \lfloor (y + 2) / 4 \rfloor \right)

h is therefore the amplitude estimate at the NCO phase predicted for the next
frame, with the CORDIC gain cancelled by the scale of A.

4.8 Weight update
-----------------

The update uses the decision-directed error e of section 4.4, the cancelled
bin less the predicted phasor. A neighbour bin r is normalized by its
exponent x, the highest bit position in which either component differs from
its sign bit (0 when both are 0 or -1), and its 9-bit mantissa:

.. math::

   m = (r \ll (18 - x)) \gg 11

   s = \mathrm{sat}_{24}(e \ll (18 - x))

   q = \left( s_r m_r + s_i m_i ,\; s_i m_r - s_r m_i \right) = s \, \overline{m}

   w' = \mathrm{sat}_{20}\left( w + \left\lfloor \frac{q + 2^{k_w - 1}}{2^{k_w}} \right\rfloor \right)

The shift r << (18 - x) never overflows 20 bits, and for kw = 0 the step is
q itself. In real terms the step is mu e conj(r) / 4^x with
mu = 2^-(kw + 5), and the squared magnitude of r over 4^x lies between 1 and
8, so the adaptation rate changes by no more than a factor 8 with the
neighbour's level. Each weight is updated only when cfg_adapt is 1
in the frame, the neighbour on that side exists, and the frame is neither
the tone's first nor its second.

The weights are bounded at 2^-13 (1.2e-4) per component. A neighbour at an
offset d within 0.45 bin reaches the tone's bin at 2 + d bins from its
centre, where the prototype of section 1.3 leaves at most 3.1e-5 of the
neighbour's own gain (288-tap set, d = -0.345) and 1.5e-5 at 384 taps. The
bound is therefore four times the largest expected leakage, and a weight at
its bound can remove at most 2^-13 of any signal in the neighbour's bin.

When a neighbour's bin holds more of the tone's own leakage than of the
neighbour's own signal, the error has no restoring force along the tone's
own leakage, and the weight wanders within its bound. The bound keeps the
tone's loss below 2^-13 times its own leakage, so the tone is never
cancelled.

4.9 First frame and restart
---------------------------

A tone's first frame is a frame whose context has its mask bit set while the
previous context seen by the canceller had it clear, and every frame with
bin_restart set. bin_restart is valid with bin_first and marks the first
frame with bins after a history fill. After rst_dp_n the previous mask is
zero, so every tone starts fresh.

In a tone's first frame its state is not read and its two weights are set to
zero at bin_first. The frame starts from p = alpha << 12, f = 0, n = 0 and
A' = M, so epsilon is zero and the record is the measured angle with a
fringe count of zero. In the tone's second frame both loop shifts are taken
as zero, so f' becomes the measured phase step and phi the measured angle.
From the third frame the shifts of LOOP_GAIN apply. A tone at any offset
within 0.45 bin is therefore locked from its second frame, since the
measured step is its offset in cycles per frame and is ambiguous only at
0.5. The weights are updated from the third frame.

The configuration inputs cfg_adapt, cfg_cancel_gain and cfg_loop_gain are
sampled at bin_first and apply to every tone of that frame.

4.10 Registers
--------------

The gain registers of the Dufur-PM interface specification, section 3, hold
the fields in the following table. Bits 15 to 8 of both are ignored.

===========  =====  ========  ======================================  =====
Register     Bits   Field     Meaning                                 Reset
===========  =====  ========  ======================================  =====
LOOP_GAIN    3:0    kp        Proportional gain 2^-kp                 1
LOOP_GAIN    7:4    ki        Integral gain 2^-ki                     2
CANCEL_GAIN  3:0    kw        Weight step mu = 2^-(kw + 5)            3
CANCEL_GAIN  7:4    ka        Amplitude smoothing 2^-ka               4
===========  =====  ========  ======================================  =====

The reset values are LOOP_GAIN = 0x0021 and CANCEL_GAIN = 0x0043
(LOOP_GAIN_RESET and CANCEL_GAIN_RESET in dufur_pkg).

4.11 Tone state
---------------

The state of tone t is two 64-bit words in u_tone0 (bits 31 to 0) and
u_tone1 (bits 63 to 32), laid out as in the following table.

=======  ========  ========  ===========================================
Address  Bits      Field     Content
=======  ========  ========  ===========================================
2t       31:0      p         NCO phase predicted for the next frame
2t       63:32     f         Frequency, cycles per frame, signed
2t + 1   31:0      n         Fringe count of p, signed
2t + 1   63:32     A         Amplitude estimate
=======  ========  ========  ===========================================

The unwrapped predicted phase is n + p / 2^32 cycles. The other 240 words of
the macros are never accessed. Their content after reset is unknown, and is
never used because a tone's first frame does not read its state.

4.12 Loop behaviour
-------------------

The loop predicts p for the next frame and corrects it by epsilon, so the
error transfer from the tone's phase to epsilon is

.. math::

   E(z) = \frac{(z - 1)^2}{(z - 1)^2 + K_p (z - 1) + K_i z}

with Kp = 2^-kp and Ki = 2^-ki. At the reset gains (Kp = 1/2, Ki = 1/4) the
poles have a magnitude of 0.71. A tone moving at constant offset is tracked
without error, and the rated acceleration of 2e-4 bin per frame squared
leaves a reported phase lag of (1 - Kp) 2e-4 / Ki = 4e-4 cycle. Lock is lost
only when epsilon reaches half a cycle.

The model test runs the cases in the following table on synthetic bins, with
the leakage of every tone within 4.6 bins taken from an independent
derivation of the 384-tap prototype of section 1.3. The figures are those of
the run of model/test_tone_loop.py.

==================================================  ======================================
Case                                                Result
==================================================  ======================================
Eight tones in bins 1 to 15, offsets swept over     Lock held for 3000 frames, phase error
+-0.45 bin at the rated acceleration, adapting      at most 6.5e-4 cycle, 7.6e-5 from the
                                                    floating-point loop
Weak tone 48 dB below both neighbours, leakage      Leakage error 10 times smaller with
at 0.8 of the weight bound                          adaptation, weights within 0.7% of
                                                    the leakage
Tone at 5.45 bins, own leakage 1e-3 in bin 7,       Float plain update keeps 0.95 of the
neighbour four times stronger there                 tone, decision-directed weight within
                                                    a relative 2e-6 of the leakage, model
                                                    amplitude within 4e-5 of the tone
Same with a faint neighbour (a third of the         Float plain update cancels the tone,
own leakage)                                        decision-directed update keeps it
                                                    within 4e-5 over 2000 frames
Acquisition at offsets -0.45 to 0.45 bin            Error at most 1.4e-4 cycle from the
                                                    second frame
==================================================  ======================================
