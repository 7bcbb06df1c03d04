#!/usr/bin/env python3
# ============================================================================
# test_fft.py
# Accuracy and schedule tests of the FFT unit model
# ============================================================================

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fft  # noqa: E402

# Stated accuracy, in output LSB per component
FFT_BOUND = 4.5
DIRECT_BOUND = 2.5
RMS_BOUND = 0.5

LOW = -(1 << 17)
HIGH = (1 << 17) - 1
RANDOM_FRAMES = 1500

failures = []
checks = 0


def expect(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)


def reference(branches):
    return [sum(branches[n] * cmath.exp(-2j * math.pi * n * k / 32) for n in range(32)) / 8
            for k in range(17)]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def tone(rng, amplitude):
    frequency = rng.uniform(0.5, 15.5)
    phase = rng.uniform(0.0, 2 * math.pi)
    return [max(LOW, min(HIGH, round(amplitude * math.cos(2 * math.pi * frequency * n / 32 + phase))))
            for n in range(32)]


def worst_case(k, imaginary):
    # Sign of each branch's coefficient error in the direct sum, which
    # drives the twiddle error of bin k to its largest value.
    frame = []
    for n in range(32):
        if imaginary:
            error = -fft.sine(n * k) / 65536 + math.sin(2 * math.pi * n * k / 32)
        else:
            error = fft.cosine(n * k) / 65536 - math.cos(2 * math.pi * n * k / 32)
        frame.append(HIGH if error >= 0 else LOW)
    return frame


def frames(rng):
    named = [
        ("zero", [0] * 32),
        ("all high", [HIGH] * 32),
        ("all low", [LOW] * 32),
        ("alternating", [HIGH if n % 2 else LOW for n in range(32)]),
        ("impulse 0", [LOW] + [0] * 31),
        ("impulse 31", [0] * 31 + [HIGH]),
    ]
    for k in range(1, 16):
        named.append((f"square {k}", [HIGH if math.cos(2 * math.pi * k * n / 32) >= 0 else LOW
                                      for n in range(32)]))
        named.append((f"full-scale tone on bin {k}",
                      [round(HIGH * math.cos(2 * math.pi * k * n / 32 + 0.3)) for n in range(32)]))
        named.append((f"worst case re {k}", worst_case(k, False)))
        named.append((f"worst case im {k}", worst_case(k, True)))
    for index in range(RANDOM_FRAMES):
        kind = index % 3
        if kind == 0:
            named.append(("random", [rng.randint(LOW, HIGH) for _ in range(32)]))
        elif kind == 1:
            named.append(("full-scale tone", tone(rng, HIGH)))
        else:
            named.append(("extreme", [rng.choice((LOW, HIGH)) for _ in range(32)]))
    return named


# ----------------------------------------------------------------------------
# Accuracy of both paths against the DFT
# ----------------------------------------------------------------------------

def accuracy(rng):
    worst = {"fft": 0.0, "direct": 0.0}
    squares = {"fft": 0.0, "direct": 0.0}
    count = 0
    all_bins = list(range(1, 16))
    for name, branches in frames(rng):
        exact = reference(branches)
        try:
            paths = {"fft": fft.fft_bins(branches, all_bins),
                     "direct": fft.direct_bins(branches, all_bins)}
        except fft.WordOverflow as error:
            expect(False, f"{name}: {error}")
            continue
        random_frame = name == "random"
        if random_frame:
            count += 30
        for path, result in paths.items():
            bound = FFT_BOUND if path == "fft" else DIRECT_BOUND
            for k in all_bins:
                for got, want in ((result[k][0], exact[k].real), (result[k][1], exact[k].imag)):
                    error = abs(got - want)
                    worst[path] = max(worst[path], error)
                    if random_frame:
                        squares[path] += error * error
                    expect(error <= bound, f"{path} path, {name}, bin {k}: error {error:.3f} LSB")
    for path in worst:
        rms = math.sqrt(squares[path] / count)
        print(f"{path:6s} path: largest error {worst[path]:.3f} LSB, rms on random data {rms:.3f} LSB")
        expect(rms <= RMS_BOUND, f"{path} path rms {rms:.3f} LSB")


# ----------------------------------------------------------------------------
# Unit behaviour: path choice, bins returned and write schedule
# ----------------------------------------------------------------------------

def behaviour(rng):
    branches = [rng.randint(LOW, HIGH) for _ in range(32)]
    tone_bin = [1, 3, 5, 7, 9, 11, 13, 15]

    expect(fft.bins(branches, 0x00, tone_bin) == {}, "no tone gives no bins")

    one = fft.bins(branches, 0x04, tone_bin)
    expect(one == fft.direct_bins(branches, [5]), "one tone uses the direct path")

    two = fft.bins(branches, 0x81, tone_bin)
    expect(two == fft.direct_bins(branches, [1, 15]), "two tones use the direct path")

    three = fft.bins(branches, 0x0B, tone_bin)
    expect(sorted(three) == [1, 3, 7], "three tones give exactly their bins")
    expect(three == fft.fft_bins(branches, [1, 3, 7]), "three tones use the FFT path")

    eight = fft.bins(branches, 0xFF, [2, 4, 6, 8, 10, 12, 14, 1])
    expect(sorted(eight) == [1, 2, 4, 6, 8, 10, 12, 14], "eight tones give exactly their bins")

    expect(fft.schedule(0xFF, tone_bin) ==
           [(2, 1), (3, 15), (6, 3), (7, 13), (10, 5), (11, 11), (14, 7), (15, 9)],
           "schedule of the odd bins")
    expect([fft.slot_bin(slot) for slot in range(17)] ==
           [0, 16, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9, 8],
           "slot order")
    expect(fft.schedule(0x03, [8, 7, 0, 0, 0, 0, 0, 0]) == [(14, 7), (16, 8)],
           "pair 7 and bin 8 slots")


def main():
    rng = random.Random(20260)
    accuracy(rng)
    behaviour(rng)
    for message in failures[:20]:
        print("FAIL", message)
    print(f"test_fft: {checks - len(failures)} passed, {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
