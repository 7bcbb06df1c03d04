# ============================================================================
# fft.py
# Bit-accurate model of the FFT unit
# ============================================================================

# Formats
BRANCH_WIDTH = 18
WORD_WIDTH = 22
BIN_WIDTH = 20
OPERAND_WIDTH = 23
TWIDDLE_FRACTION = 16
INPUT_SHIFT = 3
BIN_SHIFT = 3
SPLIT_SHIFT = TWIDDLE_FRACTION + INPUT_SHIFT
DIRECT_SHIFT = TWIDDLE_FRACTION + BIN_SHIFT
ACCUMULATOR_WIDTH = 40

# Bin write schedule, in cycles after the cycle of branch 31
FIRST_AFTER_LAST_BRANCH = 32
LAST_AFTER_LAST_BRANCH = 48
SLOTS = 17

# Tones from which the FFT path is taken
FFT_TONES = 3

# Rounded 2^16 cos(2 pi m / 32) for m = 0 to 8
COSINE = (65536, 64277, 60547, 54491, 46341, 36410, 25080, 12785, 0)


class WordOverflow(ArithmeticError):
    pass


def cosine(m):
    m %= 32
    quadrant = m >> 3
    step = m & 7
    if quadrant == 0:
        return COSINE[step]
    if quadrant == 1:
        return -COSINE[8 - step]
    if quadrant == 2:
        return -COSINE[step]
    return COSINE[8 - step]


def sine(m):
    return cosine(m - 8)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def check(value, width, where):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise WordOverflow(f"{where}: {value} does not fit {width} bits")
    return value


def bit_reverse(k):
    return int(f"{k:04b}"[::-1], 2)


def slot_bin(slot):
    if slot % 2 == 0:
        return slot // 2
    return 16 - (slot - 1) // 2


def used_bins(mask, tone_bin):
    return sorted({tone_bin[t] for t in range(8)
                   if (mask >> t) & 1 and 1 <= tone_bin[t] <= 15})


def tone_count(mask):
    return bin(mask & 0xFF).count("1")


# ----------------------------------------------------------------------------
# Twiddle product, W = W32^m = C - jS
# ----------------------------------------------------------------------------

def twiddle_terms(d, m):
    c = cosine(m)
    s = sine(m)
    return d[0] * c + d[1] * s, d[1] * c - d[0] * s


# ----------------------------------------------------------------------------
# 16-point FFT of z[n] = v[2n] + j v[2n+1], decimation in frequency
# ----------------------------------------------------------------------------

def butterfly(a, b, m, stage):
    s = (a[0] + b[0], a[1] + b[1])
    d = (a[0] - b[0], a[1] - b[1])
    for part in d:
        check(part, OPERAND_WIDTH, f"stage {stage} operand")
    upper = (round_shift(s[0], 1), round_shift(s[1], 1))
    if m == 0:
        lower = (round_shift(d[0], 1), round_shift(d[1], 1))
    elif m == 8:
        lower = (round_shift(d[1], 1), round_shift(-d[0], 1))
    else:
        re, im = twiddle_terms(d, m)
        lower = (round_shift(re, TWIDDLE_FRACTION + 1),
                 round_shift(im, TWIDDLE_FRACTION + 1))
    for word in upper + lower:
        check(word, WORD_WIDTH, f"stage {stage}")
    return upper, lower


def fft16(branches):
    words = [(branches[2 * n] << INPUT_SHIFT, branches[2 * n + 1] << INPUT_SHIFT)
             for n in range(16)]
    span = 8
    for stage in range(1, 5):
        for start in range(0, 16, 2 * span):
            for j in range(span):
                m = 16 * j // span
                upper, lower = butterfly(words[start + j], words[start + j + span], m, stage)
                words[start + j] = upper
                words[start + j + span] = lower
        span //= 2
    return words


# ----------------------------------------------------------------------------
# Split stage, pair (k, 16-k) from Z[k] and Z[16-k]
# ----------------------------------------------------------------------------

def split_pair(words, k):
    p = words[bit_reverse(k)]
    if k == 8:
        s = (2 * p[0], 2 * p[1])
        b = (0, 0)
    else:
        q = words[bit_reverse(16 - k)]
        q = (q[0], -q[1])
        s = (p[0] + q[0], p[1] + q[1])
        d = (p[0] - q[0], p[1] - q[1])
        for part in s + d:
            check(part, OPERAND_WIDTH, f"split {k} operand")
        b = twiddle_terms(d, k + 8)
    low = (round_shift((s[0] << TWIDDLE_FRACTION) + b[0], SPLIT_SHIFT),
           round_shift((s[1] << TWIDDLE_FRACTION) + b[1], SPLIT_SHIFT))
    high = (round_shift((s[0] << TWIDDLE_FRACTION) - b[0], SPLIT_SHIFT),
            round_shift(-(s[1] << TWIDDLE_FRACTION) + b[1], SPLIT_SHIFT))
    for word in low + high:
        check(word, BIN_WIDTH, f"split {k}")
    return low, high


def fft_bins(branches, wanted):
    words = fft16(branches)
    result = {}
    for k in range(1, 9):
        if k in wanted or 16 - k in wanted:
            low, high = split_pair(words, k)
            if k in wanted:
                result[k] = high if k == 8 else low
            if 16 - k in wanted and k != 8:
                result[16 - k] = high
    return result


# ----------------------------------------------------------------------------
# Direct bins from folded branch sums
# ----------------------------------------------------------------------------

def direct_bin(branches, k):
    v = branches
    start = v[0] + v[16] if k % 2 == 0 else v[0] - v[16]
    re = start << TWIDDLE_FRACTION
    im = 0
    for n in range(15, 0, -1):
        total = v[n] + v[32 - n]
        difference = v[n] - v[32 - n]
        re += total * cosine(n * k)
        im -= difference * sine(n * k)
        check(re, ACCUMULATOR_WIDTH, "direct re")
        check(im, ACCUMULATOR_WIDTH, "direct im")
    out = (round_shift(re, DIRECT_SHIFT), round_shift(im, DIRECT_SHIFT))
    for word in out:
        check(word, BIN_WIDTH, f"direct {k}")
    return out


def direct_bins(branches, wanted):
    return {k: direct_bin(branches, k) for k in wanted}


# ----------------------------------------------------------------------------
# Unit behaviour
# ----------------------------------------------------------------------------

def bins(branches, mask, tone_bin):
    if len(branches) != 32 or len(tone_bin) != 8:
        raise ValueError("32 branch sums and 8 tone bins are needed")
    for value in branches:
        check(value, BRANCH_WIDTH, "branch")
    wanted = used_bins(mask, tone_bin)
    count = tone_count(mask)
    if count == 0 or not wanted:
        return {}
    if count >= FFT_TONES:
        return fft_bins(branches, wanted)
    return direct_bins(branches, wanted)


def schedule(mask, tone_bin):
    """Bins written, as (cycles after bin_first, bin), in write order."""
    wanted = used_bins(mask, tone_bin)
    return [(slot, slot_bin(slot)) for slot in range(SLOTS) if slot_bin(slot) in wanted]
