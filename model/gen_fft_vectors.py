#!/usr/bin/env python3
# ============================================================================
# gen_fft_vectors.py
# Writes the FFT unit bench frames and expected bins
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fft  # noqa: E402

LOW = -(1 << 17)
HIGH = (1 << 17) - 1
FULL_RATE = 110
RESET_CYCLE = 60

ODD_BINS = [1, 3, 5, 7, 9, 11, 13, 15]
EVEN_BINS = [2, 4, 6, 8, 10, 12, 14, 8]


def banner(name, description):
    rule = "// " + "=" * 76
    return f"{rule}\n// {name}\n// {description}\n{rule}\n"


def context(number, mask, tone_bin):
    value = number << 48 | mask << 40
    for tone, bin_number in enumerate(tone_bin):
        value |= bin_number << (5 * tone)
    return value


# ----------------------------------------------------------------------------
# Branch data
# ----------------------------------------------------------------------------

def clip(value):
    return max(LOW, min(HIGH, value))


def random_data(rng):
    return [rng.randint(LOW, HIGH) for _ in range(32)]


def extreme_data(rng):
    return [rng.choice((LOW, HIGH)) for _ in range(32)]


def tone_data(rng, tone_bin, mask):
    # Enabled tones near their bins, sharing full scale
    bins = [tone_bin[t] for t in range(8) if (mask >> t) & 1] or [5]
    amplitude = HIGH / len(bins)
    frame = [0.0] * 32
    for bin_number in bins:
        offset = rng.uniform(-0.45, 0.45)
        phase = rng.uniform(0.0, 2 * math.pi)
        for n in range(32):
            frame[n] += amplitude * math.cos(2 * math.pi * (bin_number + offset) * n / 32 + phase)
    return [clip(round(value)) for value in frame]


def full_scale_tone(bin_number, phase):
    return [clip(round(HIGH * math.cos(2 * math.pi * bin_number * n / 32 + phase))) for n in range(32)]


# ----------------------------------------------------------------------------
# Frame list
# ----------------------------------------------------------------------------

def frame_list(rng):
    frames = []

    def add(mask, tone_bin, data, fill=False, gap=FULL_RATE, reset=0):
        frames.append({"mask": mask, "bin": list(tone_bin), "data": data,
                       "fill": fill, "gap": gap, "reset": reset})

    # History fill
    add(0x01, ODD_BINS, random_data(rng), fill=True)
    add(0x01, ODD_BINS, random_data(rng), fill=True, gap=130)

    # One tone, direct
    add(0x01, [1] + ODD_BINS[1:], full_scale_tone(1, 0.4))
    add(0x10, ODD_BINS, extreme_data(rng), gap=160)
    add(0x02, [15, 8, 0, 0, 0, 0, 0, 0], full_scale_tone(8, 1.1))
    add(0x01, [8, 0, 0, 0, 0, 0, 0, 0], random_data(rng))

    # Two tones, direct
    add(0x81, ODD_BINS, tone_data(rng, ODD_BINS, 0x81))
    add(0x0C, [2, 4, 7, 9, 11, 13, 15, 1], tone_data(rng, [2, 4, 7, 9, 11, 13, 15, 1], 0x0C))
    add(0x48, ODD_BINS, extreme_data(rng))
    add(0x03, [8, 10, 0, 0, 0, 0, 0, 0], random_data(rng))

    # Three tones, FFT
    add(0x07, ODD_BINS, tone_data(rng, ODD_BINS, 0x07))
    add(0xA2, [2, 6, 9, 11, 13, 4, 14, 8], tone_data(rng, [2, 6, 9, 11, 13, 4, 14, 8], 0xA2))
    add(0x38, ODD_BINS, extreme_data(rng))

    # Eight tones, FFT, then seven tones on even bins with pair 8
    for _ in range(4):
        add(0xFF, ODD_BINS, tone_data(rng, ODD_BINS, 0xFF))
    add(0xFF, ODD_BINS, random_data(rng))
    add(0xFF, ODD_BINS, extreme_data(rng))
    add(0x7F, EVEN_BINS, random_data(rng))
    add(0x7F, EVEN_BINS, full_scale_tone(8, 0.0))

    # Path changes on back-to-back frames
    masks = [0xFF, 0x01, 0x07, 0x05, 0xFF, 0x80, 0x0F, 0x41, 0xFF, 0x03]
    for mask in masks:
        add(mask, ODD_BINS, rng.choice((random_data, extreme_data))(rng))

    # Bins outside 1 to 15 are never written
    add(0x03, [0, 5, 0, 0, 0, 0, 0, 0], random_data(rng))
    add(0x0F, [16, 3, 20, 9, 0, 0, 0, 0], random_data(rng))

    # No tone, then a reset during branches, then recovery
    add(0x00, ODD_BINS, random_data(rng))
    add(0xFF, ODD_BINS, random_data(rng), reset=RESET_CYCLE, gap=200)
    add(0xFF, ODD_BINS, random_data(rng))
    add(0x02, ODD_BINS, random_data(rng))

    # Random configurations at the full rate
    for _ in range(24):
        count = rng.choice((1, 2, 3, 4, 8))
        bins = rng.sample(ODD_BINS, 8)
        mask = sum(1 << t for t in rng.sample(range(8), count))
        add(mask, bins, rng.choice((random_data, extreme_data, lambda r: tone_data(r, bins, mask)))(rng))

    return frames


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases", "unit_fft")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(4517)
    frames = frame_list(rng)

    frame_lines = []
    expected_lines = []
    for index, frame in enumerate(frames):
        ctx = context(index, frame["mask"], frame["bin"])
        produces = not frame["fill"] and not frame["reset"]
        flags = frame["gap"] << 32 | frame["reset"] << 16 | int(frame["fill"]) << 1 | int(produces)
        frame_lines.append(f"{ctx:016x}")
        frame_lines.append(f"{flags:016x}")
        for value in frame["data"]:
            frame_lines.append(f"{value & 0x3FFFF:016x}")
        if not produces:
            continue
        result = fft.bins(frame["data"], frame["mask"], frame["bin"])
        for slot, bin_number in fft.schedule(frame["mask"], frame["bin"]):
            re, im = result[bin_number]
            expected_lines.append(f"{index:04x}{slot:02x}{bin_number:02x}{re & 0xFFFFF:05x}{im & 0xFFFFF:05x}")

    with open(os.path.join(folder, "frames.hex"), "w") as out:
        out.write(banner("frames.hex", "Unit bench frames, generated by model/gen_fft_vectors.py"))
        out.write("\n".join(frame_lines) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        out.write(banner("expected.hex", "Expected bins, generated by model/gen_fft_vectors.py"))
        out.write("\n".join(expected_lines) + "\n")
    with open(os.path.join(folder, "counts.hex"), "w") as out:
        out.write(banner("counts.hex", "Record counts, generated by model/gen_fft_vectors.py"))
        out.write(f"{len(frames):08x}\n{len(expected_lines):08x}\n")
    print(f"{len(frames)} frames, {len(expected_lines)} bins written to {os.path.relpath(folder, root)}")


if __name__ == "__main__":
    main()
