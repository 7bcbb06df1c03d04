#!/usr/bin/env python3
# ============================================================================
# test_equal_offsets.py
# Neighbor leakage with equal offsets from the bin centers
# ============================================================================

# Two tones two bins apart with the same offset from their bin centers turn by
# the same amount each frame, so the neighbor's leakage into a tone's bin is a
# stationary phasor that the decision-directed weight update cannot see. The
# bit-accurate chain (channelizer, FFT, tone loop) is run with and without the
# neighbor, and the tone's reported phase must agree within the bound that the
# prototype's stopband gives.

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import channelizer, coefficients, fft, tone_loop  # noqa: E402

LANES = 3
FRAMES = 400
SETTLE = 100
SAMPLE_RATE = 40e6
BIN_WIDTH = 1.25e6
AMPLITUDE = 3000.0

# One count is 2^-16 cycle. The stopband at 1.5 bins and more is -90.8 dB at
# LANES = 3, a leakage of 2.9e-5 of the neighbor, or 0.30 count at equal
# amplitude. The two runs round their 14-bit samples differently, which moves
# the phase by about a count, so the bound is 4 counts. A leakage of 1% of the
# tone would show as about 100 counts.
BOUND_COUNTS = 4


def run(tones, frames):
    chain = channelizer.Channelizer(lanes=LANES)
    words = coefficients.words_from_prototype(coefficients.prototype(LANES), LANES)
    for address, word in enumerate(words):
        chain.load_word(1, address, word)
    chain.swap()
    chain.restart()
    loop = tone_loop.ToneLoop()

    mask = 0
    tone_bin = [1 + 2 * tone for tone in range(8)]
    for tone, (centre, _) in enumerate(tones):
        mask |= 1 << tone
        tone_bin[tone] = centre

    phases = []
    restart = True
    for frame in range(frames):
        samples = []
        for n in range(32):
            index = 32 * frame + n
            value = 0.0
            for centre, offset in tones:
                frequency = (centre + offset) * BIN_WIDTH
                value += AMPLITUDE * math.cos(2 * math.pi * frequency * index / SAMPLE_RATE + 0.3 * centre)
            samples.append(int(round(value)))
        branches, fill = chain.process_frame(samples)
        if fill:
            continue
        if restart:
            loop.restart()
            restart = False
        ctx = {"number": frame, "mask": mask, "bin": tone_bin}
        bins = fft.bins(branches, mask, tone_bin)
        records = dict(loop.process_frame(bins, ctx))
        phases.append(records[0])
    return phases


def signed48(value):
    return value - (1 << 48) if value >= 1 << 47 else value


def main():
    failed = 0
    cases = [
        ("offsets +0.40 bin", (3, 0.40), (5, 0.40)),
        ("offsets +0.45 bin", (3, 0.45), (5, 0.45)),
        ("offsets -0.45 bin", (3, -0.45), (5, -0.45)),
    ]
    for name, tone, neighbor in cases:
        alone = run([tone], FRAMES)
        paired = run([tone, neighbor], FRAMES)
        worst = max(abs(signed48(a) - signed48(b)) for a, b in zip(alone[SETTLE:], paired[SETTLE:]))
        verdict = "pass" if worst <= BOUND_COUNTS else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {name}: tone in bin {tone[0]}, neighbor in bin {neighbor[0]}, "
              f"worst phase difference {worst} counts of 2^-16 cycle (bound {BOUND_COUNTS})")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
