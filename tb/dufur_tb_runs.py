#!/usr/bin/env python3
# ============================================================================
# dufur_tb_runs.py
# Testbench runs added to the model's case generator
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import dufur  # noqa: E402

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
    run.end(at=finish + 1)
    run.tones = dufur._tones(0x0F)
    return run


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
    for name in options.runs:
        dufur.ChipModel = MODELS.get(name, standard)
        try:
            run, model = dufur.write_case(os.path.join(options.out, name), name, options.processes)
        finally:
            dufur.ChipModel = standard
        segments = ", ".join(f"{s.minimum()} frames" for s in model.segments)
        print(f"{name}: {len(run.actions)} schedule entries, segments: {segments or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
