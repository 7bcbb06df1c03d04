#!/usr/bin/env python3
# ============================================================================
# idle_memories.py
# SRAM selection counts over the idle window
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_activity import read_frames, status_window  # noqa: E402

PINS = ["A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN"]
MACROS = ["u_coef", "u_hist0", "u_hist1", "u_tone0", "u_tone1", "u_ofifo"]
ALLOWED = {"u_ofifo"}


def read_monitors(path):
    monitors = set()
    runs = []
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("SRAM MONITOR "):
                monitors.add(fields[2].split(".")[-2])
            elif line.startswith("SRAM RUN "):
                instance = fields[2].split(".")[-2]
                runs.append((instance, fields[3], int(fields[4]), int(fields[5]), float(fields[6])))
            elif line.startswith("SRAM END "):
                end = (int(fields[3]), float(fields[4]))
    return monitors, runs, end


# Cycles of a run that fall before and within the window, the run's cycles
# being one core period apart from its first
def split_run(length, first_ns, start_ns, period):
    if first_ns >= start_ns:
        return 0, length
    before = min(length, math.ceil((start_ns - first_ns) / period - 1e-6))
    return before, length - before


def main():
    parser = argparse.ArgumentParser(description="SRAM selection counts over the idle window")
    parser.add_argument("--log", required=True, help="log of the idle run with +frames and the monitors")
    parser.add_argument("--cases", required=True, help="case folder of the run")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    arguments = parser.parse_args()

    frames, _ = read_frames(arguments.log)
    monitors, runs, end = read_monitors(arguments.log)
    missing = [macro for macro in MACROS if macro not in monitors]
    if missing or end is None:
        sys.exit(f"idle-memories: FAIL, no monitor result for {', '.join(missing) or 'the end of the run'}")

    # The window opens as the power measurement's idle window does, at the
    # first periodic status frame after the last packet, and runs to the end
    start_ns, _ = status_window(frames, f"{arguments.cases}/host.hex")
    end_cycles, end_ns = end
    window_cycles = math.floor((end_ns - start_ns) / arguments.period) + 1

    counts = {(macro, pin): [0, 0] for macro in sorted(monitors) for pin in PINS + ["ANY"]}
    for instance, pin, _, length, first_ns in runs:
        before, within = split_run(length, first_ns, start_ns, arguments.period)
        counts[(instance, pin)][0] += before
        counts[(instance, pin)][1] += within

    print(f"idle-memories: window from {start_ns:.1f} ns (first status frame after the last packet) "
          f"to {end_ns:.1f} ns (end of the run), about {window_cycles} of {end_cycles} core cycles")
    print()
    print("Core cycles with MEN or BIST_MEN high, before the window (configuration) and within it")
    print(f"  {'instance':<9} {'configuration':>13} {'window':>8}  {'allowed':<8}"
          + "".join(f" {pin:>11}" for pin in PINS) + "   (window, by pin)")
    ordered = [macro for macro in MACROS if macro in monitors] + sorted(monitors - set(MACROS))
    offenders = []
    for macro in ordered:
        before, within = counts[(macro, "ANY")]
        allowed = macro in ALLOWED
        print(f"  {macro:<9} {before:>13} {within:>8}  {'yes' if allowed else 'no':<8}"
              + "".join(f" {counts[(macro, pin)][1]:>11}" for pin in PINS))
        if within and not allowed:
            offenders.append(f"{macro} ({within} cycles)")

    # First selection of each offender within the window
    shown = set()
    for instance, pin, _, length, first_ns in sorted(runs, key=lambda run: run[4]):
        if pin != "ANY" or instance in ALLOWED or instance in shown:
            continue
        before, within = split_run(length, first_ns, start_ns, arguments.period)
        if within:
            print(f"  {instance} first selected in the window at "
                  f"{first_ns + before * arguments.period:.1f} ns, for {within} cycles")
            shown.add(instance)

    print()
    selected = sum(counts[(macro, "ANY")][1] for macro in monitors if macro not in ALLOWED)
    print(f"FIGURE idle_selected_cycles {selected}")
    if offenders:
        print(f"idle-memories: FAIL, selected in the idle window: {', '.join(offenders)}")
        return 1
    print("idle-memories: PASS, no macro but u_ofifo selected in the idle window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
