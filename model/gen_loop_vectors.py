#!/usr/bin/env python3
# ============================================================================
# gen_loop_vectors.py
# Writes the canceller and tone loop unit bench vectors
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tone_loop  # noqa: E402
from test_tone_loop import EDGE, WEIGHT_LIMIT, Scene, Tone, constant, quantize, sweep  # noqa: E402

GENERATOR = "model/gen_loop_vectors.py"
FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_loop")

# Stimulus and expectation words, kind in bits 127 to 124
CASE = 1
FRAME = 2
BIN = 3
END = 4
RECORD = 5
DONE = 6
STATE = 7
WEIGHTS = 8

NOMINAL_GAP = 110


def context_word(number, mask, bins):
    word = (number & 0xFFFF) << 48 | (mask & 0xFF) << 40
    for t in range(8):
        word |= (bins[t] & 0x1F) << (5 * t)
    return word


class Case:

    def __init__(self, number, title):
        self.number = number
        self.title = title
        self.loop = tone_loop.ToneLoop()
        self.stimulus = [(CASE << 124 | number, f"case {number}: {title}")]
        self.expected = [(CASE << 124 | number, f"case {number}: {title}")]
        self.frame_number = 0

    def frame(self, mask, bins, values, gap=NOMINAL_GAP, restart=False,
              loop_gain=tone_loop.LOOP_GAIN, cancel_gain=tone_loop.CANCEL_GAIN, adapt=True):
        """One frame; values maps bin index to (re, im) for every bin of an enabled tone."""
        ctx = context_word(self.frame_number, mask, bins)
        word = FRAME << 124 | gap << 104 | loop_gain << 88 | cancel_gain << 72
        word |= int(restart) << 65 | int(adapt) << 64 | ctx
        self.stimulus.append((word, None))
        used = sorted({bins[t] for t in range(8) if (mask >> t) & 1})
        for k in used:
            re, im = values[k]
            self.stimulus.append((BIN << 124 | k << 40 | (re & 0xFFFFF) << 20 | (im & 0xFFFFF), None))

        if restart:
            self.loop.restart()
        self.loop.set_config(loop_gain, cancel_gain, adapt)
        context = {"number": self.frame_number, "mask": mask, "bin": bins}
        records = self.loop.process_frame({k: values[k] for k in used}, context)
        for tone, phase in records:
            for word in (0, 1):
                data = self.loop.state[tone][word]
                self.expected.append((STATE << 124 | (2 * tone + word) << 64 | data, None))
            self.expected.append((RECORD << 124 | tone << 48 | phase, None))
        if mask:
            self.expected.append((DONE << 124 | ctx, None))
            for tone in range(8):
                word = WEIGHTS << 124 | tone << 80
                for position, (re, im) in enumerate(self.loop.weights[tone]):
                    word |= (re & 0xFFFFF) << (60 - 40 * position) | (im & 0xFFFFF) << (40 - 40 * position)
                self.expected.append((word, None))
        self.frame_number += 1

    def scene(self, scene, **options):
        mask = scene.context(0)["mask"]
        bins = scene.context(0)["bin"]
        for values, _ in scene.frames:
            self.frame(mask, bins, {k: quantize(v) for k, v in values.items()}, **options)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def full_load(case):
    tones = []
    for t in range(8):
        sign = 1 if t % 2 == 0 else -1
        tones.append(Tone(t, 1 + 2 * t, 2 ** 13 * (1.0, 0.5, 1.5, 0.25)[t % 4], sweep(sign, t * math.pi / 8)))
    case.scene(Scene(tones, 300, noise=1.0, seed=11))


def worst_wait(case):
    tones = [Tone(t, 5 + 2 * t, 2 ** 14, constant(EDGE * (-1) ** t)) for t in range(4)]
    case.scene(Scene(tones, 80, noise=1.0, seed=12))


def low_bins(case):
    tones = [Tone(0, 1, 2 ** 12, constant(-EDGE)), Tone(1, 3, 2 ** 13, constant(0.3))]
    case.scene(Scene(tones, 80, noise=1.0, seed=13))


def adjacent(case):
    layout = [(0, 2), (1, 4), (2, 7), (3, 9), (4, 12), (5, 14)]
    tones = [Tone(t, k, 2 ** 13, sweep((-1) ** t, t)) for t, k in layout]
    case.scene(Scene(tones, 120, noise=1.0, seed=14))


def weak_tone(case):
    tones = [Tone(1, 5, 2 ** 17, constant(EDGE)),
             Tone(2, 7, 2 ** 9, constant(-0.2)),
             Tone(3, 9, 2 ** 17, constant(-EDGE))]
    probe = Scene(tones, 1, noise=0.0)
    largest = max(abs(probe.leak(tones[1], u, 0)) for u in (tones[0], tones[2]))
    case.scene(Scene(tones, 300, noise=0.25, leak_scale=0.8 * WEIGHT_LIMIT / largest, seed=15),
               cancel_gain=0x0041)


def changes(case, rng):
    """Enables, disables, restarts, gains and adaptation changing between frames."""
    layouts = [[1, 3, 5, 7, 9, 11, 13, 15], [2, 4, 7, 9, 12, 14, 1, 15], [15, 13, 11, 9, 7, 5, 3, 1]]
    offsets = [rng.uniform(-EDGE, EDGE) for _ in range(8)]
    amplitudes = [rng.choice((2 ** 10, 2 ** 13, 2 ** 16)) for _ in range(8)]
    phase = [rng.random() for _ in range(8)]
    bins = layouts[0]
    mask = 0xFF
    loop_gain, cancel_gain, adapt = tone_loop.LOOP_GAIN, tone_loop.CANCEL_GAIN, True
    for n in range(220):
        restart = False
        gap = rng.choice((96, 109, 110, 110, 111, 130))
        if n % 40 == 39:
            restart = True
            gap = 250
        if n % 25 == 7:
            bins = rng.choice(layouts)
        if n % 9 == 4:
            mask ^= 1 << rng.randrange(8)
            mask |= 1 << rng.randrange(8)
        if n % 30 == 15:
            loop_gain = rng.choice((0x0000, 0x0010, 0x0021, 0x0032, 0x00FF, 0xFF21))
            cancel_gain = rng.choice((0x0000, 0x0043, 0x0020, 0x00F0, 0x000F, 0xAB43))
            adapt = rng.random() < 0.7
        used = [bins[t] for t in range(8) if (mask >> t) & 1]
        if any(abs(a - b) < 2 for i, a in enumerate(used) for b in used[i + 1:]):
            mask = 0x55
            used = [bins[t] for t in range(8) if (mask >> t) & 1]
            if any(abs(a - b) < 2 for i, a in enumerate(used) for b in used[i + 1:]):
                bins = layouts[0]
        values = {}
        for t in range(8):
            if (mask >> t) & 1:
                value = amplitudes[t] * complex(math.cos(2 * math.pi * phase[t]), math.sin(2 * math.pi * phase[t]))
                value += complex(rng.gauss(0, 2), rng.gauss(0, 2))
                values[bins[t]] = quantize(value)
        for t in range(8):
            phase[t] += offsets[t]
        case.frame(mask, bins, values, gap=gap, restart=restart,
                   loop_gain=loop_gain, cancel_gain=cancel_gain, adapt=adapt)


def random_bins(case, rng):
    """Full-scale random bins and extreme gains, for saturation and wrap paths."""
    for n in range(150):
        mask = rng.choice((0xFF, 0x0F, 0xF0, 0x81, 0x3C))
        bins = [1 + 2 * t for t in range(8)]
        values = {}
        for k in bins:
            scale = rng.choice((1, 2 ** 4, 2 ** 12, 2 ** 19))
            values[k] = (rng.randrange(-scale, scale), rng.randrange(-scale, scale))
        loop_gain = rng.randrange(256)
        cancel_gain = rng.randrange(256)
        case.frame(mask, bins, values, gap=rng.choice((96, 110, 111)),
                   loop_gain=loop_gain, cancel_gain=cancel_gain, adapt=rng.random() < 0.9)


def edge_values(case):
    """Extreme bins: largest magnitudes, both signs, so the formats reach their ends."""
    extremes = (-(1 << 19), (1 << 19) - 1, 0, -1, 1)
    bins = [1 + 2 * t for t in range(8)]
    n = 0
    for re in extremes:
        for im in extremes:
            values = {k: ((re if k % 4 == 1 else -1 - re), (im if k % 8 < 4 else im // 2)) for k in bins}
            case.frame(0xFF, bins, values, cancel_gain=0x0000 if n % 2 else 0x0040, loop_gain=n % 256)
            n += 1


def main():
    rng = random.Random(2024)
    builders = [
        ("eight tones in bins 1 to 15 at top-rated Doppler, adapting", full_load),
        ("tones in bins 5, 7, 9 and 11, worst issue wait", worst_wait),
        ("tones in bins 1 and 3", low_bins),
        ("tones in adjacent odd and even bins 2, 4, 7, 9, 12, 14", adjacent),
        ("weak tone between strong neighbours, leakage near the weight bound", weak_tone),
        ("enables, restarts, frame gaps and gains changing", lambda c: changes(c, rng)),
        ("random full-scale bins and random gains", lambda c: random_bins(c, rng)),
        ("extreme bin values", edge_values),
    ]
    stimulus = []
    expected = []
    for number, (title, build) in enumerate(builders):
        case = Case(number, title)
        build(case)
        stimulus += case.stimulus
        expected += case.expected
        records = sum(1 for word, _ in case.expected if word >> 124 == RECORD)
        print(f"case {number}: {case.frame_number} frames, {records} records, {title}")
    stimulus.append((END << 124, None))
    expected.append((END << 124, None))

    os.makedirs(FOLDER, exist_ok=True)
    for name, words, what in (("stimulus.hex", stimulus, "Bench input words"),
                              ("expected.hex", expected, "Expected state words, phase records and weights")):
        with open(os.path.join(FOLDER, name), "w") as handle:
            handle.write(f"// {what} of the canceller and tone loop unit bench\n")
            handle.write(f"// Generated by {GENERATOR}, do not edit\n")
            for word, comment in words:
                if comment:
                    handle.write(f"// {comment}\n")
                handle.write(f"{word:032x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
