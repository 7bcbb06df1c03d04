#!/usr/bin/env python3
# ============================================================================
# test_channelizer.py
# Frequency response and rules of the channelizer model
# ============================================================================

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients  # noqa: E402
from channelizer import Channelizer, round_and_saturate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEX_PATH = os.path.join(ROOT, "tests", "cases", "coefficients.hex")

# Figures stated in the datapath numerics document, section 1.3
STOP_1P5_DB = -96.5
STOP_2_DB = -96.5
RIPPLE_DB = 0.001
BRANCH_GAIN = 8

# Gain and phase of a quantized tone, relative to the expected phasor
TONE_TOLERANCE = 2e-4
ROTATION_TOLERANCE = 1e-4

# A branch sum rounds by at most half an LSB, so a bin by at most 16 LSB
ROUNDING_BOUND = 16.0


def loaded(lanes=4, half=0, words=None):
    channelizer = Channelizer(lanes)
    if words is None:
        words = coefficients.read_hex(HEX_PATH)
    for address, word in enumerate(words):
        channelizer.load_word(half, address, word)
    if channelizer.active_half != half:
        channelizer.swap()
    return channelizer


def run_frames(channelizer, signal, count):
    """Bins of the frames with full history; signal(n) gives sample n."""
    channelizer.restart()
    bins = []
    for frame in range(count):
        samples = [signal(32 * frame + position) for position in range(32)]
        branches, fill = channelizer.process_frame(samples)
        if not fill:
            bins.append((frame, np.fft.rfft(branches)))
    return bins


def clip(value):
    return max(-8192, min(8191, value))


def expected_phasor(taps, amplitude, phase, offset, frame):
    """Positive-frequency part of bin k for a tone at k + offset."""
    frames = len(taps) // 32
    first = 32 * (frame - frames + 1)
    gain = sum(tap * complex(math.cos(2 * math.pi * offset * index / 32),
                             math.sin(2 * math.pi * offset * index / 32))
               for index, tap in enumerate(taps))
    turn = 2 * math.pi * offset * first / 32 + phase
    return amplitude / 2 * gain / 4096 * complex(math.cos(turn), math.sin(turn))


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_coefficient_file():
    words = coefficients.read_hex(HEX_PATH)
    assert len(words) == 96, "96 words expected, found %d" % len(words)
    designed = coefficients.words_from_prototype(coefficients.prototype(4), 4)
    assert words == designed, "coefficients.hex differs from the design"


def test_coefficient_figures():
    taps = coefficients.prototype_from_words(coefficients.read_hex(HEX_PATH), 4)
    result = coefficients.figures(taps)
    assert result["stop_2_db"] <= STOP_2_DB, result["stop_2_db"]
    assert result["stop_1p5_db"] <= STOP_1P5_DB, result["stop_1p5_db"]
    assert result["ripple_0p25_db"] <= RIPPLE_DB, result["ripple_0p25_db"]
    assert abs(result["branch_sum_min"] - 32768) <= 8
    assert abs(result["branch_sum_max"] - 32768) <= 8
    worst = result["branch_abs_max"] * 8192
    assert round_and_saturate(worst) < 131071, "a 14-bit input can clip"


def test_direct_channel_formula():
    """Bin k of the branch sums is the input mixed down by k x 1.25 MHz and filtered."""
    for lanes in (3, 4):
        taps = coefficients.prototype(lanes)
        words = coefficients.words_from_prototype(taps, lanes)
        channelizer = loaded(lanes, 0, words)
        generator = random.Random(lanes)
        stream = [generator.randint(-8192, 8191) for _ in range(32 * 40)]
        channelizer.restart()
        frames = 3 * lanes
        for frame in range(40):
            branches, fill = channelizer.process_frame(stream[32 * frame:32 * frame + 32])
            if fill:
                continue
            first = 32 * (frame - frames + 1)
            window = np.array(stream[first:first + len(taps)], dtype=float)
            index = np.arange(len(taps)) + first
            measured = np.fft.rfft(branches)
            for k in range(17):
                mixer = np.exp(-2j * np.pi * k * index / 32)
                direct = np.sum(np.array(taps) * window * mixer) / 4096
                error = abs(measured[k] - direct)
                assert error <= ROUNDING_BOUND, (lanes, frame, k, error)


def test_tone_gain_and_rotation():
    channelizer = loaded()
    taps = coefficients.prototype_from_words(coefficients.read_hex(HEX_PATH), 4)
    amplitude = 8000
    phase = 0.7
    for k in range(1, 16):
        for offset in (-0.45, -0.25, 0.0, 0.2, 0.4):
            frequency = (k + offset) / 32

            def signal(n):
                return clip(int(round(amplitude * math.cos(2 * math.pi * frequency * n + phase))))

            bins = run_frames(channelizer, signal, 20)
            assert len(bins) == 8
            previous = None
            for frame, spectrum in bins:
                expected = expected_phasor(taps, amplitude, phase, offset, frame)
                error = abs(spectrum[k] - expected) / abs(expected)
                assert error <= TONE_TOLERANCE, (k, offset, frame, error)
                if previous is not None:
                    turn = np.angle(spectrum[k] / previous) / (2 * math.pi)
                    miss = (turn - offset + 0.5) % 1.0 - 0.5
                    assert abs(miss) <= ROTATION_TOLERANCE, (k, offset, frame, turn)
                previous = spectrum[k]


def test_bin_centre_gain():
    channelizer = loaded()
    amplitude = 8190
    bins = run_frames(channelizer, lambda n: (amplitude, 0, -amplitude, 0)[n % 4], 16)
    for _, spectrum in bins:
        expected = 16 * BRANCH_GAIN * amplitude
        assert abs(abs(spectrum[8]) - expected) / expected < 2e-4, abs(spectrum[8])


def test_neighbour_rejection():
    """Tones at fs/3, fs/4 and fs/6 have exact 14-bit samples.

    Bins k-2 and k+2 then hold the filter's leakage and the output rounding
    only, without the quantization of the tone itself."""
    channelizer = loaded()
    amplitude = 8190
    half = amplitude // 2
    patterns = {
        4: (amplitude, 0, -amplitude, 0),
        6: (amplitude, half, -half, -amplitude, -half, half),
        3: (amplitude, -half, -half),
    }
    stop_near = 10 ** (STOP_1P5_DB / 20)
    stop_far = 10 ** (STOP_2_DB / 20)
    for period, pattern in patterns.items():
        for shift in range(period):
            tone = 32.0 / period
            k = int(round(tone))
            bins = run_frames(channelizer, lambda n: pattern[(n + shift) % period], 24)
            for _, spectrum in bins:
                peak = abs(spectrum[k])
                for neighbour in (k - 2, k + 2):
                    level = abs(spectrum[neighbour]) / peak
                    assert level <= stop_near, (period, neighbour, 20 * math.log10(level))
                for other in range(17):
                    if abs(other - tone) < 2.0:
                        continue
                    bound = stop_far * peak + ROUNDING_BOUND
                    assert abs(spectrum[other]) <= bound, (period, other, abs(spectrum[other]))


def test_fill_and_numbers():
    for lanes in (3, 4):
        channelizer = loaded(lanes, 0, coefficients.words_from_prototype(
            coefficients.prototype(lanes), lanes))
        flags = []
        numbers = []
        for _ in range(3 * lanes + 3):
            _, fill = channelizer.process_frame([100] * 32)
            flags.append(fill)
            numbers.append(channelizer.number)
        assert flags == [True] * (3 * lanes) + [False] * 3
        assert numbers == list(range(3 * lanes + 3))
        channelizer.restart()
        _, fill = channelizer.process_frame([100] * 32)
        assert fill and channelizer.number == 0


def test_history_before_restart_is_zero():
    channelizer = loaded()
    for _ in range(20):
        channelizer.process_frame([5000] * 32)
    channelizer.restart()
    first, _ = channelizer.process_frame([0] * 32)
    assert first == [0] * 32


def test_rounding_and_saturation():
    channelizer = Channelizer(4)
    channelizer.load_word(0, 0, 2048)
    for sample, expected in ((1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1), (-2, -1)):
        channelizer.restart()
        branches, _ = channelizer.process_frame([sample] + [0] * 31)
        assert branches[0] == expected, (sample, branches[0])

    full = sum(0x8000 << (16 * lane) for lane in range(4))
    for address in range(96):
        channelizer.load_word(0, address, full)
    channelizer.restart()
    for _ in range(12):
        branches, _ = channelizer.process_frame([-8192] * 32)
    assert branches == [131071] * 32
    channelizer.restart()
    for _ in range(12):
        branches, _ = channelizer.process_frame([8191] * 32)
    assert branches == [-131072] * 32


def test_swap_takes_the_other_half():
    channelizer = loaded()
    generator = random.Random(7)
    frames = [[generator.randint(-8192, 8191) for _ in range(32)] for _ in range(14)]
    for frame in frames[:13]:
        before, _ = channelizer.process_frame(frame)
    for address in range(96):
        channelizer.load_word(1, address, 0)
    repeat = loaded()
    for frame in frames[:13]:
        same, _ = repeat.process_frame(frame)
    assert before == same
    channelizer.swap()
    assert channelizer.active_half == 1
    after, _ = channelizer.process_frame(frames[13])
    assert after == [0] * 32


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
