#!/usr/bin/env python3
# ============================================================================
# own_runs.py
# Bench runs of domain resets and packets around them
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tb"))
from model import dufur  # noqa: E402
import dufur_tb_runs  # noqa: E402

HOST = dufur.HOST_PERIOD
FILL = dufur.FILL_FRAMES

# ----------------------------------------------------------------------------
# link_resets
# ----------------------------------------------------------------------------

# Resets of each kind, and their last nibbles in host cycles from the middle
# of a frame. The link shows a 26-word frame for 27 of every 40 host cycles,
# so offsets 5 cycles apart put most of them inside a frame at either grade.
# The datapath resets take the same steps, 2 cycles on, in another order.
LINK_RESETS = 8
LINK_OFFSETS = [(5 * number + 20) % 40 - 20 for number in range(LINK_RESETS)]
DATAPATH_OFFSETS = [-18 + 5 * (3 * number % LINK_RESETS) for number in range(LINK_RESETS)]

# Frames after the start of each capture at which the resets land
LINK_FRAME = FILL + 4
DATAPATH_FRAME = FILL + 13


def run_link_resets(words):
    run = dufur.Scenario("link_resets", "eight tones, output link and datapath resets at offsets within phase "
                                        "frames, whole frames after each")
    run.reset_pin()

    # Cold start of the integration notes, with both halves loaded, since
    # the datapath resets that follow need them
    run.reg(dufur.CONTROL, 1)
    run.reg(dufur.STATUS_PERIOD, 0)
    run.reg(dufur.LOOP_GAIN, dufur.LOOP_GAIN_VALUE)
    run.reg(dufur.CANCEL_GAIN, dufur.CANCEL_GAIN_VALUE)
    for tone in range(dufur.TONES):
        run.reg(dufur.TONE_BIN + tone, 1 + 2 * tone)
    run.load(words["A"])
    run.swap()
    run.load(words["A"])
    run.enable(0xFF)
    run.status()

    # One output link reset in each capture segment, with a status request
    # right after it, then a datapath reset that starts the next segment
    for link_offset, datapath_offset in zip(LINK_OFFSETS, DATAPATH_OFFSETS):
        run.reset(dufur.LINK, frame=LINK_FRAME, offset=link_offset)
        run.status()
        run.reset(dufur.DATAPATH, frame=DATAPATH_FRAME, offset=datapath_offset)
    run.status(frame=FILL + 6)
    run.end(frames=FILL + 12)
    run.tones = dufur._tones(0xFF)
    return run


# ----------------------------------------------------------------------------
# bist_resets
# ----------------------------------------------------------------------------

# Points of a BIST run, in host cycles from its BIST_START: the link stop
# (the RESET follows at once), element M2 (r1, w0) of the first and of the
# second March pass at either grade, and the last steps at 137.5 MHz and at
# 150 MHz. The two packets pass the same synchronizers, so the delay between
# them holds to a few core cycles. Elements that read ones are taken because
# a read path cleared to zero by the reset shows there.
ENTRY = 2
FIRST_PASS = 364
SECOND_PASS = 1250
END_137 = 1867
END_150 = 1712

# Domain and point of each BIST run
BIST_RESETS = [
    (dufur.LINK, ENTRY),
    (dufur.DATAPATH, FIRST_PASS),
    (dufur.CAPTURE, SECOND_PASS),
    (dufur.DATAPATH | dufur.CAPTURE | dufur.LINK, END_137),
    (dufur.DATAPATH | dufur.CAPTURE | dufur.LINK, ENTRY),
    (dufur.LINK, FIRST_PASS),
    (dufur.DATAPATH, SECOND_PASS),
    (dufur.CAPTURE, END_150),
]


def run_bist_resets(words):
    run = dufur.Scenario("bist_resets", "BIST runs in sequence, each with a domain reset at a point of the run, "
                                        "every macro passing")
    run.reset_pin()
    for number, (domains, delay) in enumerate(BIST_RESETS):
        start = run.bist().time
        run.reset(domains, at=start + delay)
        run.status()
        ready = start + int(dufur_tb_runs.BIST_SPAN_NS / HOST)
        run.require_status(1 + number, at=ready - 2)
        run.cursor = ready
    run.end(at=run.cursor + 1)
    return run


# ----------------------------------------------------------------------------
# reset_status
# ----------------------------------------------------------------------------

# Host cycles from BIST_START to the COEF_WRITE that BIST holds in the packet
# FIFO, about 1,100 core cycles at either grade. The RESET and the
# STATUS_REQUEST follow at the minimum spacing and wait behind it, so the
# three are executed in consecutive core cycles once BIST has ended.
HELD_AFTER = 400

# Host cycles allowed for the answer to a request that nothing holds
ANSWER = 100


def run_reset_status(words):
    run = dufur.Scenario("reset_status", "STATUS_REQUEST right behind output link and datapath RESETs, held "
                                           "behind BIST and at the minimum spacing, each answered")
    run.reset_pin()
    answered = 0
    for domains in (dufur.LINK, dufur.DATAPATH):
        # Executed in consecutive core cycles behind a held COEF_WRITE
        start = run.bist().time
        run.coef(0, words["A"][0], at=start + HELD_AFTER)
        run.reset(domains)
        run.status()
        answered += 1
        ready = start + int(dufur_tb_runs.BIST_SPAN_NS / HOST)
        run.require_status(answered, at=ready - 2)
        run.cursor = ready

        # At the minimum spacing, with nothing held
        run.reset(domains)
        run.status()
        answered += 1
        run.cursor = run.require_status(answered, at=run.cursor + ANSWER) + 1
    run.end(at=run.cursor + 1)
    return run


# ----------------------------------------------------------------------------
# coef_reset
# ----------------------------------------------------------------------------

# Packets between the held COEF_WRITE and the datapath RESET in the three
# BIST runs, and the word that each COEF_WRITE carries. The REG_WRITEs go to
# an unlisted address, so they change nothing.
BETWEEN = [1, 0, 2]
HELD_WORDS = [75, 11, 52]
UNLISTED = 0x20

# Tones and phase frames after the history fill of each segment
COEF_MASK = 0x05
COEF_FRAMES = 6


def run_coef_reset(words):
    run = dufur.Scenario("coef_reset", "COEF_WRITE held behind BIST, then zero to two packets and a datapath "
                                         "RESET in consecutive core cycles, phases from all 96 words")
    run.reset_pin()
    run.configure(adapt=1)
    answered = 0
    for between, address in zip(BETWEEN, HELD_WORDS):
        start = run.bist().time
        run.coef(address, words["A"][address], at=start + HELD_AFTER)
        for _ in range(between):
            run.reg(UNLISTED, 0)
        run.reset(dufur.DATAPATH)
        run.status()
        answered += 1
        ready = start + int(dufur_tb_runs.BIST_SPAN_NS / HOST)
        run.require_status(answered, at=ready - 2)
        run.cursor = ready

        # The other 95 words and the swap that makes their half active, then
        # the other half, since BIST destroyed both and the chip model asks
        # for both after a datapath reset
        for other, word in enumerate(words["A"]):
            if other != address:
                run.coef(other, word)
        run.swap()
        run.load(words["A"])
        run.enable(COEF_MASK)
        stop = run.disable(frame=FILL + COEF_FRAMES)
        run.require_phase(at=stop.time + int(2 * dufur.OUTPUT_LATENCY / HOST))
        run.cursor += int(dufur.DRAIN_NS / HOST)
    run.end(at=run.cursor)
    run.tones = dufur._tones(COEF_MASK)
    return run


RUNS = {
    "link_resets": run_link_resets,
    "bist_resets": run_bist_resets,
    "reset_status": run_reset_status,
    "coef_reset": run_coef_reset,
}

MODELS = {
    "bist_resets": dufur_tb_runs.RunModel,
    "reset_status": dufur_tb_runs.RunModel,
    "coef_reset": dufur_tb_runs.RunModel,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the reset runs of the Dufur-PM testbench")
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
