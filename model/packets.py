#!/usr/bin/env python3
# ============================================================================
# packets.py
# Host packets, output frames and their parser
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

LANES = 4

OP_REG_WRITE = 0x1
OP_COEF_WRITE = 0x2
OP_COEF_SWAP = 0x3
OP_RESET = 0x4
OP_BIST_START = 0x5
OP_STATUS_REQUEST = 0x6

RESET_DATAPATH = 0x1
RESET_CAPTURE = 0x2
RESET_LINK = 0x4

COEF_WORDS = 96


def packet_length(opcode, lanes=LANES):
    """Nibbles of a packet, opcode included, or None for an unlisted opcode."""
    lengths = {
        OP_REG_WRITE: 7,
        OP_COEF_WRITE: 3 + 4 * lanes,
        OP_COEF_SWAP: 1,
        OP_RESET: 2,
        OP_BIST_START: 1,
        OP_STATUS_REQUEST: 1,
    }
    return lengths.get(opcode)


def _nibbles(value, count):
    return [(value >> (4 * i)) & 0xF for i in reversed(range(count))]


def reg_write(address, data):
    return [OP_REG_WRITE] + _nibbles(address, 2) + _nibbles(data, 4)


def coef_write(address, word, lanes=LANES):
    """word holds lane l in bits 16l+15 to 16l."""
    return [OP_COEF_WRITE] + _nibbles(address, 2) + _nibbles(word, 4 * lanes)


def coef_word(coefficients):
    """Coefficient word from one 16-bit two's complement value per lane."""
    word = 0
    for lane, value in enumerate(coefficients):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def coef_swap():
    return [OP_COEF_SWAP]


def reset(domains):
    return [OP_RESET, domains & 0xF]


def bist_start():
    return [OP_BIST_START]


def status_request():
    return [OP_STATUS_REQUEST]


def link_cycles(packets, gap=1):
    """(valid, nibble) for each host_clk cycle; gap idle cycles after each."""
    cycles = []
    for packet in packets:
        cycles += [(1, nibble) for nibble in packet]
        cycles += [(0, 0)] * gap
    return cycles


def parse_packets(cycles, lanes=LANES):
    """Split (valid, nibble) cycles into packets as the receiver does.

    Returns a list of (opcode, fields) for good packets and (None, nibbles)
    for bad ones, where fields is a dict of the packet's fields.
    """
    runs = []
    run = []
    for valid, nibble in list(cycles) + [(0, 0)]:
        if valid:
            run.append(nibble & 0xF)
        elif run:
            runs.append(run)
            run = []
    packets = []
    for run in runs:
        opcode = run[0]
        if packet_length(opcode, lanes) != len(run):
            packets.append((None, run))
            continue
        value = 0
        for nibble in run[1:]:
            value = (value << 4) | nibble
        if opcode == OP_REG_WRITE:
            fields = {"address": value >> 16, "data": value & 0xFFFF}
        elif opcode == OP_COEF_WRITE:
            fields = {"address": value >> (16 * lanes), "word": value & ((1 << (16 * lanes)) - 1)}
        elif opcode == OP_RESET:
            fields = {"domains": value}
        else:
            fields = {}
        packets.append((opcode, fields))
    return packets


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

TONE_ENABLE = 0x00
CONTROL = 0x01
STATUS_PERIOD = 0x02
TONE_BIN = 0x08
LOOP_GAIN = 0x10
CANCEL_GAIN = 0x11

TONES = 8


def reset_registers(loop_gain=0x0000, cancel_gain=0x0000):
    return {
        "tone_enable": 0x00,
        "control": 0x0001,
        "status_period": 0x0000,
        "tone_bin": [1 + 2 * t for t in range(TONES)],
        "loop_gain": loop_gain,
        "cancel_gain": cancel_gain,
    }


def placement_legal(mask, bins):
    """Enabled tones in bins 1 to 15 and at least two bins apart."""
    used = [bins[t] for t in range(TONES) if (mask >> t) & 1]
    if any(b < 1 or b > 15 for b in used):
        return False
    used.sort()
    return all(high - low >= 2 for low, high in zip(used, used[1:]))


def apply_reg_write(registers, address, data, bist_running=False):
    """Apply one REG_WRITE; returns False when it is refused."""
    mask = registers["tone_enable"]
    bins = list(registers["tone_bin"])
    if address == TONE_ENABLE:
        mask = data & 0xFF
        if bist_running or not placement_legal(mask, bins):
            return False
        registers["tone_enable"] = mask
    elif TONE_BIN <= address < TONE_BIN + TONES:
        tone = address - TONE_BIN
        bins[tone] = data & 0x1F
        if (mask >> tone) & 1 and not placement_legal(mask, bins):
            return False
        registers["tone_bin"] = bins
    elif address == CONTROL:
        registers["control"] = data & 0x0001
    elif address == STATUS_PERIOD:
        registers["status_period"] = data
    elif address == LOOP_GAIN:
        registers["loop_gain"] = data
    elif address == CANCEL_GAIN:
        registers["cancel_gain"] = data
    return True


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

PHASE_HEADER = 0x50
STATUS_HEADER = 0xA0
STATUS_WORDS = 8

FLAG_ACTIVE_HALF = 0
FLAG_SWAP_PENDING = 1
FLAG_RELOAD = 2
FLAG_BIST_BUSY = 3
FLAG_BIST_REFUSED = 4
FLAG_CONFIG_REFUSED = 5
FLAG_CAPTURE_RUN = 6
FLAG_FILLING = 7
FLAG_BIST_PASS = 8
FLAG_BIST_DONE = 14

FLAG_NAMES = {
    "active_half": FLAG_ACTIVE_HALF,
    "swap_pending": FLAG_SWAP_PENDING,
    "reload": FLAG_RELOAD,
    "bist_busy": FLAG_BIST_BUSY,
    "bist_refused": FLAG_BIST_REFUSED,
    "config_refused": FLAG_CONFIG_REFUSED,
    "capture_run": FLAG_CAPTURE_RUN,
    "filling": FLAG_FILLING,
    "bist_done": FLAG_BIST_DONE,
}


def phase_frame(mask, number, phases):
    """phases maps tone number to its 48-bit phase; the frame lists the
    enabled tones in ascending order. A frame with no tone is not sent."""
    if mask & 0xFF == 0:
        return []
    words = [(PHASE_HEADER << 8) | (mask & 0xFF), number & 0xFFFF]
    for tone in range(TONES):
        if (mask >> tone) & 1:
            phase = phases[tone] & ((1 << 48) - 1)
            words += [(phase >> 32) & 0xFFFF, (phase >> 16) & 0xFFFF, phase & 0xFFFF]
    return words


def flag_word(bist_pass=0, **flags):
    word = (bist_pass & 0x3F) << FLAG_BIST_PASS
    for name, value in flags.items():
        if value:
            word |= 1 << FLAG_NAMES[name]
    return word


def status_frame(flags, tone_enable, frame_number, lost, overruns, bad, dropped):
    counters = [min(value, 0xFFFF) for value in (lost, overruns, bad, dropped)]
    return [(STATUS_HEADER << 8) | STATUS_WORDS, flags & 0xFFFF, tone_enable & 0xFF, frame_number & 0xFFFF] + counters


def frame_length(header):
    """Words of the frame that starts with this header, or None."""
    if header >> 8 == PHASE_HEADER:
        return 2 + 3 * bin(header & 0xFF).count("1")
    if header == (STATUS_HEADER << 8) | STATUS_WORDS:
        return STATUS_WORDS
    return None


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_frame(words):
    """One whole frame as a dict; raises ValueError when it is malformed."""
    if not words:
        raise ValueError("empty frame")
    length = frame_length(words[0])
    if length is None:
        raise ValueError("unknown header %04x" % words[0])
    if len(words) != length:
        raise ValueError("frame of %d words, header says %d" % (len(words), length))
    if words[0] >> 8 == PHASE_HEADER:
        mask = words[0] & 0xFF
        phases = {}
        index = 2
        for tone in range(TONES):
            if (mask >> tone) & 1:
                phase = (words[index] << 32) | (words[index + 1] << 16) | words[index + 2]
                phases[tone] = phase
                index += 3
        return {
            "kind": "phase",
            "mask": mask,
            "number": words[1],
            "phases": phases,
            "fringes": {tone: _signed(phase >> 16, 32) for tone, phase in phases.items()},
            "fractions": {tone: phase & 0xFFFF for tone, phase in phases.items()},
        }
    flags = words[1]
    frame = {"kind": "status", "flag_word": flags}
    for name, bit in FLAG_NAMES.items():
        frame[name] = (flags >> bit) & 1
    frame["bist_pass"] = (flags >> FLAG_BIST_PASS) & 0x3F
    frame["tone_enable"] = words[2] & 0xFF
    frame["frame_number"] = words[3]
    frame["lost"] = words[4]
    frame["overruns"] = words[5]
    frame["bad"] = words[6]
    frame["dropped"] = words[7]
    return frame


def parse_link(cycles):
    """Split (out_valid, out_data) cycles into frames, one per run of
    out_valid, and parse each."""
    frames = []
    run = []
    for valid, data in list(cycles) + [(0, 0)]:
        if valid:
            run.append(data & 0xFFFF)
        elif run:
            frames.append(parse_frame(run))
            run = []
    return frames


# ----------------------------------------------------------------------------
# Self-test and link dump check
# ----------------------------------------------------------------------------

def _self_test():
    rng = random.Random(7)
    packets = [
        reg_write(0x08, 0x0005),
        coef_write(95, coef_word([-1, 2, -3, 4])),
        coef_swap(),
        reset(RESET_DATAPATH | RESET_LINK),
        bist_start(),
        status_request(),
        [0x7],
        [OP_REG_WRITE, 1, 2],
    ]
    assert reg_write(0x10, 0xA5C3) == [1, 1, 0, 0xA, 5, 0xC, 3]
    assert len(coef_write(0, 0)) == packet_length(OP_COEF_WRITE) == 19
    parsed = parse_packets(link_cycles(packets))
    assert parsed[0] == (OP_REG_WRITE, {"address": 0x08, "data": 0x0005})
    assert parsed[1] == (OP_COEF_WRITE, {"address": 95, "word": 0x0004FFFD0002FFFF})
    assert parsed[2] == (OP_COEF_SWAP, {})
    assert parsed[3] == (OP_RESET, {"domains": 5})
    assert [p[0] for p in parsed[4:]] == [OP_BIST_START, OP_STATUS_REQUEST, None, None]

    assert placement_legal(0xFF, [1, 3, 5, 7, 9, 11, 13, 15])
    assert not placement_legal(0x03, [1, 2, 5, 7, 9, 11, 13, 15])
    assert not placement_legal(0x03, [3, 3, 5, 7, 9, 11, 13, 15])
    assert not placement_legal(0x01, [0, 3, 5, 7, 9, 11, 13, 15])
    assert not placement_legal(0x80, [1, 3, 5, 7, 9, 11, 13, 16])
    assert placement_legal(0x05, [1, 2, 3, 7, 9, 11, 13, 15])
    registers = reset_registers()
    assert apply_reg_write(registers, TONE_BIN + 2, 31)
    assert not apply_reg_write(registers, TONE_ENABLE, 0x04)
    assert not apply_reg_write(registers, TONE_ENABLE, 0x01, bist_running=True)
    assert apply_reg_write(registers, TONE_ENABLE, 0x03) and registers["tone_enable"] == 0x03

    for _ in range(200):
        mask = rng.randrange(1, 256)
        number = rng.randrange(1 << 16)
        phases = {t: rng.randrange(1 << 48) for t in range(TONES)}
        words = phase_frame(mask, number, phases)
        frame = parse_frame(words)
        assert frame["mask"] == mask and frame["number"] == number
        assert all(frame["phases"][t] == phases[t] for t in frame["phases"])
        assert len(words) == 2 + 3 * bin(mask).count("1")
    assert phase_frame(0, 1, {}) == []

    flags = flag_word(bist_pass=0x2D, active_half=1, reload=1, bist_done=1)
    words = status_frame(flags, 0xA5, 0x1234, 5, 70000, 2, 1)
    assert words[0] == 0xA008 and words[5] == 0xFFFF
    frame = parse_frame(words)
    assert frame["bist_pass"] == 0x2D and frame["reload"] and not frame["swap_pending"]
    link = [(0, 0)] + [(1, w) for w in words] + [(0, 0)] + [(1, w) for w in phase_frame(1, 9, {0: 5})]
    assert [f["kind"] for f in parse_link(link)] == ["status", "phase"]
    try:
        parse_frame(words[:7])
    except ValueError:
        pass
    else:
        raise AssertionError("short frame accepted")
    print("packets: self-test passed")


def _check_dump(path):
    """Parse a dump of the output link, one 'valid data' line per host cycle."""
    cycles = []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) == 2:
                cycles.append((int(fields[0]), int(fields[1], 16)))
    frames = parse_link(cycles)
    for frame in frames:
        if frame["kind"] == "phase":
            rebuilt = phase_frame(frame["mask"], frame["number"], frame["phases"])
        else:
            rebuilt = status_frame(frame["flag_word"], frame["tone_enable"], frame["frame_number"],
                                   frame["lost"], frame["overruns"], frame["bad"], frame["dropped"])
        assert parse_frame(rebuilt) == frame
    phase = sum(1 for frame in frames if frame["kind"] == "phase")
    print("packets: %d frames parsed from %s, %d phase and %d status" % (len(frames), path, phase, len(frames) - phase))


CASE_SEED = 2024


def write_case(directory):
    """Packets for the unit bench, with the registers and coefficient words
    they must leave behind."""
    rng = random.Random(CASE_SEED)
    registers = reset_registers()
    packets = []
    refused = 0
    bad = 0
    coefficients = []

    def write(address, data):
        nonlocal refused
        packets.append(reg_write(address, data))
        if not apply_reg_write(registers, address, data):
            refused = 1

    write(LOOP_GAIN, rng.randrange(1 << 16))
    write(CANCEL_GAIN, rng.randrange(1 << 16))
    write(CONTROL, 0xFFFE)
    bins = rng.sample(range(1, 16, 2), TONES)
    for tone in range(TONES):
        write(TONE_BIN + tone, bins[tone])
    mask = rng.randrange(1, 256)
    write(TONE_ENABLE, mask)
    enabled = [t for t in range(TONES) if (mask >> t) & 1]
    tone = enabled[0]
    write(TONE_BIN + tone, registers["tone_bin"][tone] ^ 0x10)
    write(STATUS_PERIOD, 0)
    for _ in range(3):
        address = rng.randrange(COEF_WORDS)
        lanes = [rng.randrange(-(1 << 15), 1 << 15) for _ in range(LANES)]
        packets.append(coef_write(address, coef_word(lanes)))
        coefficients.append((address, lanes))
    packets.append([OP_REG_WRITE, 0, 1, 2, 3, 4])
    bad += 1

    banner = ("// " + "=" * 76 + "\n// %s\n// Generated by model/packets.py --case, do not edit\n// " + "=" * 76 + "\n")
    with open(directory + "/pkt_model_nibbles.hex", "w") as case:
        case.write(banner % "pkt_model_nibbles.hex")
        for valid, nibble in link_cycles(packets):
            case.write("%02X\n" % ((valid << 4) | nibble))
        case.write("FF\n")
    with open(directory + "/pkt_model_expect.hex", "w") as case:
        case.write(banner % "pkt_model_expect.hex")
        words = [registers["tone_enable"]] + registers["tone_bin"]
        words += [registers["control"], registers["loop_gain"], registers["cancel_gain"], registers["status_period"]]
        words += [refused, bad, len(coefficients)]
        for address, lanes in coefficients:
            words += [address] + [value & 0xFFFF for value in lanes]
        for word in words:
            case.write("%04X\n" % word)


def main():
    parser = argparse.ArgumentParser(description="Dufur-PM packets and frames")
    parser.add_argument("--check-link", metavar="DUMP", help="parse every frame of an output link dump")
    parser.add_argument("--case", metavar="DIR", help="write the unit bench's packet case into DIR")
    arguments = parser.parse_args()
    if arguments.check_link:
        _check_dump(arguments.check_link)
    elif arguments.case:
        write_case(arguments.case)
    else:
        _self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
