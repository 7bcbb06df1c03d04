#!/usr/bin/env python3
# ============================================================================
# dufur_tb_runs.py
# Testbench runs added to the model's case generator
# ============================================================================

import argparse
import copy
import itertools
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import channelizer, dufur, fft, tone_loop  # noqa: E402

HOST = dufur.HOST_PERIOD
FILL = dufur.FILL_FRAMES
TONE_ENABLE = dufur.TONE_ENABLE

# Macros in the order of the BIST_PASS bits
MACROS = ["u_coef", "u_hist0", "u_hist1", "u_tone0", "u_tone1", "u_ofifo"]

# ----------------------------------------------------------------------------
# Chip model for the added runs
# ----------------------------------------------------------------------------

# A BIST run is taken to end this long after its packet, instead of the
# model's 150 us, so that a run can go on with traffic or another BIST. A run
# takes 37.4 us from its request.
BIST_SPAN_NS = 43000.0


class RunModel(dufur.ChipModel):
    """BIST spans of BIST_SPAN_NS, and BIST_START packets that may be refused or accepted."""

    def _datapath_idle(self, action):
        # The chip may take this packet either way. When it is refused, the
        # retry that follows is accepted, and when it is accepted, the retry
        # is refused. Either way the status after the retry is the same.
        if action.args.get("either"):
            self.bist_refused = True
            return False
        return super()._datapath_idle(action)

    def _bist(self, action):
        super()._bist(action)
        if self.bist_done and self.bist_end is not None and self.bist_end > action.effect:
            self.bist_end = min(self.bist_end, action.effect + BIST_SPAN_NS)


class FaultModel(RunModel):
    """BIST run k finds a stuck cell in macro k, and the seventh run none."""

    def _power_on(self, time):
        super()._power_on(time)
        self.bist_runs = 0
        self.bist_expected = 0x3F

    def _bist(self, action):
        end = self.bist_end
        super()._bist(action)
        if self.bist_end != end:
            failing = 1 << self.bist_runs if self.bist_runs < len(MACROS) else 0
            self.bist_expected = 0x3F & ~failing
            self.bist_runs += 1

    def snapshot(self, edge, time):
        request = super().snapshot(edge, time)
        if self.bist_done:
            request.words[1] = request.words[1] & ~dufur.BIST_PASS | self.bist_expected << 8
        return request


def bist_and_wait(run, statuses, **place):
    start = run.bist(**place).time
    run.status()
    ready = start + int(BIST_SPAN_NS / HOST)
    run.require_status(statuses, at=ready - 2)
    run.cursor = ready
    return start


# ----------------------------------------------------------------------------
# direct_bin
# ----------------------------------------------------------------------------

# Host cycles by which the datapath reset follows the middle of a frame, so
# that it lands at about branch 17 of the channelizer's frame
DATAPATH_OFFSET = 11


def run_direct_bin(words):
    run = dufur.Scenario("direct_bin", "tone count crossing two through capture resets, history fills and single "
                                       "frames; a datapath reset and BIST right after the last frame of two tones")
    run.reset_pin()
    run.status()

    # Every register but TONE_ENABLE stays at its reset value
    run.load(words["A"])
    run.swap()
    run.status()

    # Three tones on the FFT path, then capture resets whose history fills
    # see the count fall to two and rise to three again
    run.enable(0x07)
    run.reset(dufur.CAPTURE, frame=FILL + 12)
    run.reg(TONE_ENABLE, 0x05, frame=3)
    run.reset(dufur.CAPTURE, frame=FILL + 12)
    run.reg(TONE_ENABLE, 0x0D, frame=3)

    # One mask a frame: 3, 2, 3, 2 and 0 tones. Tone 2 comes back after a
    # single frame away and must start from its initial state.
    steps = [0x09, 0x0D, 0x0C]
    for number, mask in enumerate(steps):
        run.reg(TONE_ENABLE, mask, frame=FILL + 4 + number)
    stop = run.disable(frame=FILL + 4 + len(steps)).time
    run.status()
    run.require_phase(at=stop + int(2 * dufur.OUTPUT_LATENCY / HOST))

    # Accepted once the datapath is idle, and every macro passes
    run.cursor += int(dufur.DRAIN_NS / HOST)
    bist_and_wait(run, 4)

    # Both halves again, since BIST destroyed them and a datapath reset
    # follows
    run.load(words["A"])
    run.swap()
    run.load(words["A"])
    run.status()

    # Tones in bins 1 and 3 on the direct-bin path, a datapath reset in the
    # middle of a frame's branches, and a new history fill
    run.enable(0x03)
    run.reset(dufur.DATAPATH, frame=FILL + 12, offset=DATAPATH_OFFSET)
    stop = run.disable(frame=FILL + 4)

    # BIST_START a frame after the last frame's samples, while that frame may
    # still be on its way, and again once the datapath is surely idle
    run.bist(at=stop.time + len(stop.nibbles) + dufur.FRAME_HOST, either=True)
    run.cursor = stop.time + len(stop.nibbles) + int(dufur.DRAIN_NS / HOST)
    start = run.bist().time
    run.status()
    run.require_phase(at=stop.time + int(2 * dufur.OUTPUT_LATENCY / HOST))
    finish = start + int(dufur.BIST_END / HOST)
    run.require_status(6, at=finish)

    # Tones 0 and 1 again, with bin 1 at a rounding step in chosen frames
    # (step_signal)
    run.cursor = finish + 1
    run.load(words["A"])
    run.swap()
    run.load(words["A"])
    start = run.enable(STEP_MASK)
    first = dufur.first_adc_index_after(start.last_edge + dufur.CANDIDATE_LATENCY)
    stop = run.disable(frame=FILL + STEP_FRAMES + 1)
    run.require_phase(at=stop.time + int(2 * dufur.OUTPUT_LATENCY / HOST))
    run.end(at=run.cursor)
    run.tones = dufur._tones(0x0F)
    STEP_STARTS[run.name] = first
    return run


# ----------------------------------------------------------------------------
# Bins at a rounding step
# ----------------------------------------------------------------------------

# First ADC sample of the rounding-step segment, by run
STEP_STARTS = {}

# Tone 0 is weak, so that its bin one LSB off turns its phase visibly
WEAK_LEVEL = 40
STRONG_LEVEL = 3000
STEP_FRAMES = 64
STEP_SEARCH = 50000
STEP_MASK = 0x03
BIN_A = 1
BIN_B = 3


def faulty_real(branches, k):
    # Real part of bin k from an accumulator whose bit 6 inverts at every
    # clk_direct edge after the start. A two-tone frame gives it two idle
    # edges, then three edges for each pair and an even number before the
    # read, so one inversion stays after every pair but the last.
    v = branches
    value = (v[0] + v[16] if k % 2 == 0 else v[0] - v[16]) << fft.TWIDDLE_FRACTION
    for n in range(15, 0, -1):
        value += (v[n] + v[32 - n]) * fft.cosine(n * k)
        if n > 1:
            value ^= 64
    return fft.round_shift(value, fft.DIRECT_SHIFT)


def step_signal(samples, first, coefficients):
    # Tones from sample first on, and their noise within +-NOISE, chosen in
    # one frame of every capture start so that the faulty accumulator rounds
    # bin 1 the other way and tone 0's phase changes
    period = dufur.DOPPLER_PERIOD_FRAMES * dufur.FRAME_SAMPLES
    sweep = dufur.DOPPLER / dufur.FRAME_SAMPLES * period / (2.0 * math.pi)
    tones = []
    noise = []
    state = 7
    for n in range(len(samples) - first):
        doppler = sweep * math.sin(2.0 * math.pi * n / period)
        value = WEAK_LEVEL * math.cos(2.0 * math.pi * (BIN_A * n / dufur.FRAME_SAMPLES + doppler + 0.05))
        value += STRONG_LEVEL * math.cos(2.0 * math.pi * (BIN_B * n / dufur.FRAME_SAMPLES - doppler + 0.187))
        tones.append(int(round(value)))
        state = (1103515245 * state + 12345) & 0x7FFFFFFF
        noise.append((state >> 16) % (2 * dufur.NOISE + 1) - dufur.NOISE)

    # Each capture start's channelizer and tone loop, run up to the frame
    # before the one being tuned
    starts = []
    for _ in range(dufur.CANDIDATES):
        chan = channelizer.Channelizer(lanes=dufur.LANES)
        for address, word in enumerate(coefficients):
            chan.load_word(0, address, word)
        loop = tone_loop.ToneLoop()
        loop.restart()
        starts.append([chan, loop, 0])
    tone_bins = [1 + 2 * tone for tone in range(dufur.TONES)]
    context = dufur.FrameContext(0, STEP_MASK, tone_bins)

    def frame_samples(candidate, frame):
        base = candidate + dufur.FRAME_SAMPLES * frame
        return [tone + level for tone, level in zip(tones[base:base + dufur.FRAME_SAMPLES],
                                                   noise[base:base + dufur.FRAME_SAMPLES])]


    # Capture starts in turn, each until one of its frames can be tuned. The
    # last samples of the frames tried must follow each other, so that the
    # noise of one frame leaves the sums of the frames before it alone.
    found = [0] * dufur.CANDIDATES
    candidate = 0
    frame = dufur.FILL_FRAMES
    while frame < dufur.FILL_FRAMES + STEP_FRAMES:
        chan, loop, done = starts[candidate]
        for earlier in range(done, frame):
            branches, fill = chan.process_frame(frame_samples(candidate, earlier))
            if not fill:
                loop.process_frame(fft.bins(branches, STEP_MASK, tone_bins), context)
        starts[candidate][2] = frame

        # Branch sums that the noise of this frame can reach
        base = candidate + dufur.FRAME_SAMPLES * frame
        history = [list(row) for row in chan.history[:chan.frames - 1]]
        options = []
        for branch in range(channelizer.BRANCHES):
            total = 0
            for age in range(1, chan.frames):
                lane, step = divmod(age, channelizer.STEPS)
                if age - 1 < len(history):
                    total += chan.coefficient(0, channelizer.STEPS * branch + step, lane) * history[age - 1][branch]
            tap = chan.coefficient(0, channelizer.STEPS * branch, 0)
            choices = {}
            for level in sorted(range(-dufur.NOISE, dufur.NOISE + 1), key=lambda x: abs(x - noise[base + branch])):
                value = channelizer.round_and_saturate(total + tap * (tones[base + branch] + level))
                choices.setdefault(value, level)
            options.append(list(choices.items()))

        # The first that moves bin 1 across its step and changes the phase
        tuned = False
        for pick in itertools.islice(itertools.product(*options), STEP_SEARCH):
            branches = [value for value, _ in pick]
            bins = fft.bins(branches, STEP_MASK, tone_bins)
            faulty = dict(bins)
            faulty[BIN_A] = (faulty_real(branches, BIN_A), bins[BIN_A][1])
            if faulty[BIN_A] == bins[BIN_A]:
                continue
            expected = copy.deepcopy(loop).process_frame(bins, context)
            if copy.deepcopy(loop).process_frame(faulty, context) == expected:
                continue
            for branch, (_, level) in enumerate(pick):
                noise[base + branch] = level
            tuned = True
            break
        frame += 1
        if tuned:
            found[candidate] += 1
            candidate += 1
            if candidate == dufur.CANDIDATES:
                candidate = 0
                frame += 1
    if not all(found):
        missing = [start for start in range(dufur.CANDIDATES) if not found[start]]
        raise ValueError(f"no frame at a rounding step for capture starts {missing}")
    out = list(samples[:first])
    out += [max(-8192, min(8191, tone + level)) for tone, level in zip(tones, noise)]
    return out, found


# ----------------------------------------------------------------------------
# bist_faults
# ----------------------------------------------------------------------------

def run_bist_faults(words):
    run = dufur.Scenario("bist_faults", "BIST with a stuck cell in each macro in turn, then with none")
    run.reset_pin()
    for number in range(len(MACROS) + 1):
        bist_and_wait(run, 1 + number)
    run.end(at=run.cursor + 1)
    return run


RUNS = {
    "direct_bin": run_direct_bin,
    "bist_faults": run_bist_faults,
}

MODELS = {
    "direct_bin": RunModel,
    "bist_faults": FaultModel,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the added testbench cases of Dufur-PM")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args(argv)
    dufur.RUNS.update(RUNS)
    standard = dufur.ChipModel
    standard_signal = dufur.signal

    def signal(tones, length, peak_sample, seed=1):
        samples = standard_signal(tones, length, peak_sample, seed)
        if name in STEP_STARTS:
            samples, found = step_signal(samples, STEP_STARTS[name], dufur.coefficient_sets()["A"])
            print(f"{name}: frames at a rounding step for each capture start: {found}")
        return samples

    for name in options.runs:
        dufur.ChipModel = MODELS.get(name, standard)
        dufur.signal = signal
        try:
            run, model = dufur.write_case(os.path.join(options.out, name), name, options.processes)
        finally:
            dufur.ChipModel = standard
            dufur.signal = standard_signal
        segments = ", ".join(f"{s.minimum()} frames" for s in model.segments)
        print(f"{name}: {len(run.actions)} schedule entries, segments: {segments or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
