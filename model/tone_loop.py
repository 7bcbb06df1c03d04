# ============================================================================
# tone_loop.py
# Bit-accurate model of the canceller and tone loop
# ============================================================================

import math

TONES = 8
BIN_WIDTH = 20

# Register reset values
LOOP_GAIN = 0x0021
CANCEL_GAIN = 0x0043

# Canceller formats
WEIGHT_WIDTH = 20
WEIGHT_APPLIED_SHIFT = 10
PRODUCT_SHIFT = 18
QUARTER_SHIFT = 2
PHASOR_WIDTH = 22
ERROR_WIDTH = 25
NORMAL_TOP = 18
MANTISSA_SHIFT = 11
SCALED_ERROR_WIDTH = 24

# CORDIC formats
ITERATIONS = 16
XY_WIDTH = 25
ANGLE_WIDTH = 20
ANGLE_MASK = (1 << ANGLE_WIDTH) - 1
ATAN = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_WIDTH))
             for i in range(ITERATIONS))
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
AMPLITUDE_SCALE = round((1 << 16) / CORDIC_GAIN ** 2)
AMPLITUDE_SHIFT = 6
ROTATE_SHIFT = 10

# NCO formats
WORD_MASK = (1 << 32) - 1
PHASE_SHIFT = 32 - ANGLE_WIDTH

# Cycles after bin_first searched for issues
SELECT_CYCLES = 48


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Bin schedule and tone issue
# ----------------------------------------------------------------------------

def bin_slot(k):
    """Cycle after bin_first in which the split stage writes bin k."""
    return 2 * k if k <= 8 else 2 * (16 - k) + 1


def neighbours(mask, tone_bin, tone):
    """Tones in bins k - 2 and k + 2 of tone's bin k, or None."""
    k = tone_bin[tone]
    lower = upper = None
    for other in range(TONES):
        if other == tone or not (mask >> other) & 1:
            continue
        if tone_bin[other] == k - 2:
            lower = other
        if tone_bin[other] == k + 2:
            upper = other
    return lower, upper


def issue_schedule(mask, tone_bin):
    """(tone, write cycle, issue cycle) in issue order, as the RTL selects."""
    enabled = [t for t in range(TONES) if (mask >> t) & 1]
    written = {}
    issued = []
    selected_last = False
    for cycle in range(SELECT_CYCLES):
        for t in enabled:
            if bin_slot(tone_bin[t]) == cycle:
                written[t] = cycle
        if selected_last:
            selected_last = False
            continue
        ready = []
        for t in enabled:
            if t in written and t not in [entry[0] for entry in issued]:
                lower, upper = neighbours(mask, tone_bin, t)
                if all(n is None or n in written for n in (lower, upper)):
                    ready.append((written[t], t))
        if ready:
            _, tone = min(ready)
            issued.append((tone, written[tone], cycle + 1))
            selected_last = True
    if len(issued) != len(enabled):
        raise ValueError("not every enabled tone was issued")
    return issued


# ----------------------------------------------------------------------------
# Arithmetic blocks
# ----------------------------------------------------------------------------

def cordic(x, y, z, rotate):
    for i in range(ITERATIONS):
        turn = (z >> (ANGLE_WIDTH - 1)) == 0 if rotate else y < 0
        if turn:
            x, y, z = x - (y >> i), y + (x >> i), (z - ATAN[i]) & ANGLE_MASK
        else:
            x, y, z = x + (y >> i), y - (x >> i), (z + ATAN[i]) & ANGLE_MASK
        assert fits(x, XY_WIDTH) and fits(y, XY_WIDTH)
    return x, y, z


def vector(re, im):
    """Angle (20-bit fraction of a cycle) and CORDIC magnitude of (re, im)."""
    if re < 0:
        x, y, z = -re, -im, 1 << (ANGLE_WIDTH - 1)
    else:
        x, y, z = re, im, 0
    x, _, z = cordic(x, y, z, False)
    return z, x


def rotate(amplitude, angle):
    """(amplitude, 0) turned by angle, with the CORDIC gain."""
    quadrant = angle >> (ANGLE_WIDTH - 2)
    start = ((amplitude, 0), (0, amplitude), (-amplitude, 0), (0, -amplitude))[quadrant]
    z = angle & ((1 << (ANGLE_WIDTH - 2)) - 1)
    x, y, _ = cordic(start[0], start[1], z, True)
    return x, y


def normalize(re, im):
    """Exponent x and 9-bit mantissa of a bin, r ~ m 2^(x - 7)."""
    top = BIN_WIDTH - 1
    spread = (re ^ (re >> top)) | (im ^ (im >> top))
    exponent = spread.bit_length() - 1 if spread else 0
    shift = NORMAL_TOP - exponent
    return (exponent,
            signed(re << shift, BIN_WIDTH) >> MANTISSA_SHIFT,
            signed(im << shift, BIN_WIDTH) >> MANTISSA_SHIFT)


def leak_product(weight, reference):
    """Weight times neighbour bin, in sixteenths of a bin LSB."""
    wr = weight[0] >> WEIGHT_APPLIED_SHIFT
    wi = weight[1] >> WEIGHT_APPLIED_SHIFT
    rr, ri = reference
    return (((wr * rr) >> PRODUCT_SHIFT) - ((wi * ri) >> PRODUCT_SHIFT),
            ((wr * ri) >> PRODUCT_SHIFT) + ((wi * rr) >> PRODUCT_SHIFT))


def weight_step(weight, error, reference, gain_shift):
    exponent, mr, mi = normalize(*reference)
    shift = NORMAL_TOP - exponent
    er = saturate(error[0] << shift, SCALED_ERROR_WIDTH)
    ei = saturate(error[1] << shift, SCALED_ERROR_WIDTH)
    qr = er * mr + ei * mi
    qi = ei * mr - er * mi
    return (saturate(weight[0] + round_shift(qr, gain_shift), WEIGHT_WIDTH),
            saturate(weight[1] + round_shift(qi, gain_shift), WEIGHT_WIDTH))


# ----------------------------------------------------------------------------
# Canceller and tone loop
# ----------------------------------------------------------------------------

class ToneLoop:

    def __init__(self):
        self.weights = [[(0, 0), (0, 0)] for _ in range(TONES)]
        self.phasor = [(0, 0)] * TONES
        self.state = [None] * TONES
        self.previous_mask = 0
        self.previous_first = 0
        self.restarting = False
        self.set_config(LOOP_GAIN, CANCEL_GAIN, True)

    def set_config(self, loop_gain, cancel_gain, adapt):
        self.loop_gain = loop_gain & 0xFFFF
        self.cancel_gain = cancel_gain & 0xFFFF
        self.adapt = bool(adapt)

    def restart(self):
        self.restarting = True

    def process_frame(self, bins, ctx):
        mask = ctx["mask"] & 0xFF
        tone_bin = list(ctx["bin"])
        first = mask & (0xFF if self.restarting else ~self.previous_mask)
        second = mask & self.previous_first & ~first
        self.restarting = False
        self.previous_mask = mask
        self.previous_first = first

        gains = (field(self.loop_gain, 0, 4), field(self.loop_gain, 4, 4),
                 field(self.cancel_gain, 0, 4), field(self.cancel_gain, 4, 4))
        records = []
        for tone, _, _ in issue_schedule(mask, tone_bin):
            if (first >> tone) & 1:
                self.weights[tone] = [(0, 0), (0, 0)]
            phase = self._tone(tone, bins, mask, tone_bin,
                               (first >> tone) & 1, (second >> tone) & 1, gains)
            records.append((tone, phase))
        return records

    def _tone(self, tone, bins, mask, tone_bin, first, second, gains):
        proportional, integral, weight_shift, amplitude_shift = gains
        k = tone_bin[tone]
        lower, upper = neighbours(mask, tone_bin, tone)
        own = bins[k]
        references = [bins[k - 2] if lower is not None else (0, 0),
                      bins[k + 2] if upper is not None else (0, 0)]
        weights = self.weights[tone]

        # Cancellation and decision-directed error
        products = [leak_product(weights[side], references[side]) for side in (0, 1)]
        leak = [(products[0][i] + products[1][i]) >> QUARTER_SHIFT for i in (0, 1)]
        cancelled = [4 * own[i] - leak[i] for i in (0, 1)]
        error = [4 * (own[i] - self.phasor[tone][i]) - leak[i] for i in (0, 1)]
        assert all(fits(v, ERROR_WIDTH) for v in error)

        # Weight update
        if self.adapt and not first and not second:
            for side, neighbour in enumerate((lower, upper)):
                if neighbour is not None:
                    weights[side] = weight_step(weights[side], error, references[side], weight_shift)

        # Angle, phase error and loop filter
        angle, magnitude = vector(*cancelled)
        measured = (magnitude * AMPLITUDE_SCALE) >> AMPLITUDE_SHIFT
        if first:
            predicted, frequency, fringe = angle << PHASE_SHIFT, 0, 0
            amplitude = measured
        else:
            word0, word1 = self.state[tone]
            predicted = word0 & WORD_MASK
            frequency = signed(word0 >> 32, 32)
            fringe = word1 & WORD_MASK
            old = word1 >> 32
            amplitude = old + ((measured - old) >> amplitude_shift)
        if second:
            proportional = integral = 0
        error_angle = signed(angle - (predicted >> PHASE_SHIFT), ANGLE_WIDTH) << PHASE_SHIFT

        total = predicted + (error_angle >> proportional)
        phase = total & WORD_MASK
        fringe = (fringe + (total >> 32)) & WORD_MASK
        frequency = saturate(frequency + (error_angle >> integral), 32)
        total = phase + frequency
        following = total & WORD_MASK
        fringe_next = (fringe + (total >> 32)) & WORD_MASK

        assert 0 <= amplitude <= WORD_MASK
        self.state[tone] = ((frequency & WORD_MASK) << 32 | following,
                            amplitude << 32 | fringe_next)

        # Predicted phasor for the tone's next frame
        x, y = rotate(amplitude >> ROTATE_SHIFT, following >> PHASE_SHIFT)
        self.phasor[tone] = (round_shift(x, 2), round_shift(y, 2))
        assert all(fits(v, PHASOR_WIDTH) for v in self.phasor[tone])

        return fringe << 16 | phase >> 16
