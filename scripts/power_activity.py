#!/usr/bin/env python3
# ============================================================================
# power_activity.py
# Power windows and net activity from testbench runs
# ============================================================================

import argparse
import re
import sys

# Testbench host clock, as in the testbench description
HOST_PHASE_NS = 12.337
HOST_PERIOD_NS = 20.0

# Phase frames from this many frames after the history fill count as steady,
# the same rule as the workload's figure
SETTLE_FRAMES = 20


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def read_numbers(path):
    numbers = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0]
            numbers.extend(int(token, 16) for token in text.split())
    return numbers


def read_frames(path):
    frames = []
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"frame at ([0-9.]+) ns:((?: [0-9a-fA-F]{4})+)", line)
            if match:
                words = [int(word, 16) for word in match.group(2).split()]
                frames.append((float(match.group(1)), words))
                continue
            match = re.match(r"FIGURE (\S+) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return frames, figures


def phase_window(frames, expect):
    # Segment 0 header: fill frames, frames, candidates, minimum, ...
    numbers = read_numbers(expect)
    fill, minimum = numbers[2], numbers[5]
    first, last = fill + SETTLE_FRAMES, fill + minimum - 1
    arrival = {}
    for time, words in frames:
        if words[0] >> 8 == 0x50 and len(words) > 1:
            arrival.setdefault(words[1], time)
    if first not in arrival or last not in arrival:
        sys.exit(f"power_activity: phase frames {first} and {last} were not both received")
    return arrival[first], arrival[last]


def status_window(frames, host):
    # Entries after the count: host_clk cycle, nibble count, nibbles or command
    packets = []
    with open(host) as handle:
        for line in handle:
            fields = line.split("//", 1)[0].split()
            if len(fields) == 3 and int(fields[1], 16) > 0:
                packets.append(int(fields[0], 16))
    last_packet = HOST_PHASE_NS + (max(packets) + 1) * HOST_PERIOD_NS
    times = [time for time, words in frames if words[0] == 0xA008 and time > last_packet]
    if len(times) < 2:
        sys.exit("power_activity: fewer than two status frames after the last packet")
    return times[0], times[-1]


def window(arguments):
    frames, figures = read_frames(arguments.log)
    if "steady_from_ns" in figures and "steady_to_ns" in figures:
        start, end = figures["steady_from_ns"], figures["steady_to_ns"]
    elif any(words[0] >> 8 == 0x50 for _, words in frames):
        start, end = phase_window(frames, f"{arguments.cases}/expect.hex")
    else:
        start, end = status_window(frames, f"{arguments.cases}/host.hex")
    print(f"{start:.3f} {end:.3f}")


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def convert(arguments):
    scope = arguments.scope.split("/")
    stack = []
    duration = None
    timescale_ps = None
    nets = []
    with open(arguments.saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                match = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", text)
                timescale_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
            elif stack == scope + ["(NET"]:
                match = NET_LINE.match(text)
                if match:
                    nets.append((match.group(1), int(match.group(3)), int(match.group(4))))
    if duration is None or timescale_ps is None or not nets:
        sys.exit(f"power_activity: {arguments.saif} has no duration, time scale or nets under {arguments.scope}")

    # The dump opens at the window's start but counts time from zero, and
    # low time from zero too. High time and toggles are the window's own,
    # except that a net high at the start counts one toggle too many, which
    # is only known for a net that stays high.
    start = round(arguments.from_ns * 1000 / timescale_ps)
    end = round(arguments.to_ns * 1000 / timescale_ps)
    if abs(duration - end) > 1000 / timescale_ps:
        sys.exit(f"power_activity: dump ends at {duration * timescale_ps / 1000:.0f} ns, "
                 f"not at the window's end ({arguments.to_ns:.0f} ns)")
    length = duration - start
    seconds = length * timescale_ps * 1e-12

    with open(arguments.output, "w") as out:
        out.write(f"# {arguments.saif}, {arguments.from_ns:.0f} to {arguments.to_ns:.0f} ns: "
                  f"net, toggles per second, duty\n")
        for name, high, toggles in nets:
            if high >= length:
                toggles = 0
            # A bus bit is escaped in the dump, a bracket of a flat name is not
            name = name.replace("\\[", "[").replace("\\]", "]")
            out.write(f"{name} {toggles / seconds:.6g} {min(high / length, 1.0):.6g}\n")
    print(f"{len(nets)} nets over {seconds * 1e6:.3f} us written to {arguments.output}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power windows and net activity from testbench runs")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="steady window of a run, from its log with +frames")
    command.add_argument("--log", required=True)
    command.add_argument("--cases", required=True, help="case folder of the run")
    command.set_defaults(action=window)

    command = commands.add_parser("convert", help="net activity table from a windowed dump")
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", default="dufur_tb/dut")
    command.add_argument("--from-ns", type=float, required=True)
    command.add_argument("--to-ns", type=float, required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(action=convert)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
