#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift vectors for the netlist testbench
# ============================================================================

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

PATTERNS = ["zeros", "ones", "ones_held", "alternating", "walking_one"]
WALK_STEP = 43

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
RISING_FLOP = re.compile(r"^sg13g2_sdf\w*$")
LOW_LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
OUTPUT_MUX = re.compile(r"^sg13g2_mux2_\d+$")
LEAF_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
TREE_ROOT = re.compile(r"^u_core/u_crg/(u_(gate|mux)_\w+)/u_cell$")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_files(list_path):
    """Verilog files named in a simulator argument file."""
    files = []
    with open(list_path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text or text.startswith(("+", "-")):
                continue
            files.append(os.path.expandvars(text))
    return files


def read_outputs(paths):
    """Output pins of every module in the cell models."""
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                pins.update(name for name in re.findall(r"[A-Za-z_]\w*", body)
                            if name not in ("wire", "reg", "logic", "signed"))
            outputs[match.group(1)] = pins
    return outputs


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

def net_name(tokens, position):
    """Net text of one connection and the position after it."""
    token = tokens[position]
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = "%s[%s]" % (name, tokens[position + 1])
        position += 3
    return name, position


def read_netlist(path):
    """Instances of the flat top as {name: (master, {pin: net})}."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] != ")":
                    pins[pin], position = net_name(tokens, position)
            position += 1
        instances[name] = (master, pins)
    return instances


def driver_map(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    return drivers


class Trace:
    """Walks back from a net through buffers and inverters."""

    def __init__(self, instances, drivers):
        self.instances = instances
        self.drivers = drivers

    def source(self, net):
        """(instance, pin, buffers, inversions) of the first other driver."""
        buffers = 0
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, buffers, inversions
            name, pin = driver
            master, pins = self.instances[name]
            if BUFFER.match(master):
                buffers += 1
            elif INVERTER.match(master):
                inversions += 1
            else:
                return name, pin, buffers, inversions
            net = pins.get("A")
        return None, net, buffers, inversions

    def clock_tree(self, net):
        """Root of a clock net: the trunk, a root gate or a test clock mux."""
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, _ = driver
            if name == "pad_core_clk":
                return "trunk"
            root = TREE_ROOT.match(name)
            if root:
                return root.group(1)
            master, pins = self.instances[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A")
            elif LEAF_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

def read_chains(path):
    """Cells of each chain in shift order as (position, instance, tree, kind)."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance, tree, kind = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((position, instance.replace("\\", ""), tree, kind))
    return [chains[index] for index in sorted(chains)]


# ----------------------------------------------------------------------------
# Structure check
# ----------------------------------------------------------------------------

def place(source, pin):
    return "%s/%s" % (source, pin) if source else "net %s" % pin


def check_chain(index, cells, instances, trace):
    """Faults of one chain in the netlist, buffers on its links and its latency."""
    faults = []
    buffers = 0
    latency = 0
    previous = ("pad_adc_data_%d" % index, "p2c")
    for position, name, tree, kind in cells:
        if name not in instances:
            faults.append("%s is not in the netlist" % name)
            previous = (name, "Q")
            continue
        master, pins = instances[name]
        if kind == "flop" and not RISING_FLOP.match(master):
            faults.append("%s is a %s, not a scan flip-flop" % (name, master))
        if kind == "latch":
            # An active-low latch on the launching tree passes the bit in the
            # low phase, so the next tree takes it at its next rising edge and
            # the latch adds no cycle.
            if not LOW_LATCH.match(master):
                faults.append("%s is a %s, not an active-low lockup latch" % (name, master))
            clock = pins.get("GATE_N")
        else:
            latency += 1
            clock = pins.get("CLK")
        clock_tree = trace.clock_tree(clock)
        if clock_tree != tree:
            faults.append("%s is clocked from %s, not from %s" % (name, clock_tree, tree))
        scan_pin = "SCD" if kind == "flop" else "D"
        source, pin, link_buffers, inversions = trace.source(pins.get(scan_pin))
        buffers += link_buffers
        if (source, pin) != previous or inversions % 2:
            faults.append("position %s (%s) takes %s from %s%s, not from %s" % (
                position, name, scan_pin, place(source, pin), " inverted" if inversions % 2 else "",
                place(*previous)))
        previous = (name, "Q")

    # Chain end to the output mux and its pad
    pad = instances.get("pad_out_data_%d" % index)
    mux, pin, link_buffers, _ = trace.source(pad[1].get("c2p")) if pad else (None, None, 0, 0)
    buffers += link_buffers
    if mux is None or not OUTPUT_MUX.match(instances[mux][0]) or pin != "X":
        faults.append("out_data[%d] is not driven by a scan output mux" % index)
    else:
        select, select_pin, _, inversions = trace.source(instances[mux][1].get("S"))
        if (select, select_pin) != ("pad_test_mode", "p2c") or inversions % 2:
            faults.append("output mux %s is not selected by test_mode" % mux)
        source, pin, link_buffers, inversions = trace.source(instances[mux][1].get("A1"))
        buffers += link_buffers
        if (source, pin) != previous or inversions % 2:
            faults.append("output mux %s takes %s, not the chain end %s" % (
                mux, place(source, pin), place(*previous)))
    return faults, buffers, latency


def spares_on_chains(chains, instances, trace):
    """Spare flip-flops and those of them that a chain reaches."""
    spares = {name for name, (master, _) in instances.items()
              if name.startswith("spare_") and RISING_FLOP.match(master)}
    listed = {cell[1] for cells in chains for cell in cells}
    linked = spares & listed

    # Scan input of a spare from a chain cell or an adc_data pad
    for name in spares:
        source = trace.source(instances[name][1].get("SCD"))[0]
        if source in listed or (source or "").startswith("pad_adc_data_"):
            linked.add(name)

    # Scan input of a chain cell or an output mux from a spare
    for index, cells in enumerate(chains):
        inputs = [(name, "SCD" if kind == "flop" else "D") for _, name, _, kind in cells if name in instances]
        pad = instances.get("pad_out_data_%d" % index)
        mux = trace.source(pad[1].get("c2p"))[0] if pad else None
        if mux in instances:
            inputs.append((mux, "A1"))
        for name, pin in inputs:
            source = trace.source(instances[name][1].get(pin))[0]
            if source in spares:
                linked.add(source)
    return sorted(spares - linked), sorted(linked)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def pattern_bit(pattern, chain, step):
    if pattern in ("ones", "ones_held"):
        return 1
    if pattern == "alternating":
        return (step + chain) % 2
    if pattern == "walking_one":
        return 1 if step == 1 + WALK_STEP * chain else 0
    return 0


def write_vectors(path, chains, latencies, latches):
    """Stimulus and expected shift-out, one line a core_clk cycle."""
    longest = max(latencies)
    segment = (longest + 31) // 32 * 32
    if WALK_STEP * (len(chains) - 1) + 1 >= segment:
        sys.exit("walking offsets do not fit a segment of %d" % segment)
    checked = segment * len(PATTERNS)
    cycles = checked + longest + 2

    streams = []
    for chain in range(len(chains)):
        stream = [pattern_bit(PATTERNS[step // segment], chain, step % segment) for step in range(checked)]
        streams.append(stream + [0] * (cycles - checked))

    with open(path, "w") as handle:
        handle.write("%d %d %d %d\n" % (len(chains), cycles, len(PATTERNS), segment))
        for pattern in PATTERNS:
            handle.write("%s\n" % pattern)
        for chain in range(len(chains)):
            handle.write("%d %d %d\n" % (len(chains[chain]) - latches[chain], latches[chain], latencies[chain]))
        none = (1 << 4) - 1
        for cycle in range(cycles):
            stimulus = expected = mask = 0
            patterns = 0
            for chain in range(len(chains)):
                stimulus |= streams[chain][cycle] << chain
                step = cycle - latencies[chain]
                if 0 <= step < checked:
                    expected |= streams[chain][step] << chain
                    mask |= 1 << chain
                    patterns |= (step // segment) << (4 * chain)
                else:
                    patterns |= none << (4 * chain)
            handle.write("%04x %04x %04x %014x\n" % (stimulus, expected, mask, patterns))
    return segment, cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Checks the scan chains of a netlist against the chain list and writes the "
                    "shift vectors; exits 2 when the netlist differs from the list or a spare "
                    "flip-flop is on a chain.")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--netlist", required=True, help="flat netlist of dufur_chip")
    parser.add_argument("--models", default="tests/kit_models.f", help="argument file of the cell models")
    parser.add_argument("--out", required=True, help="vector file for the testbench")
    arguments = parser.parse_args()

    outputs = read_outputs(model_files(arguments.models))
    instances = read_netlist(arguments.netlist)
    trace = Trace(instances, driver_map(instances, outputs))
    chains = read_chains(arguments.chains)

    # Structure
    print("%-5s  %-6s  %-7s  %-7s  %-7s  %s" % ("chain", "flops", "latches", "buffers", "latency", "netlist"))
    latencies = []
    latches = []
    failed = 0
    for index, cells in enumerate(chains):
        faults, buffers, latency = check_chain(index, cells, instances, trace)
        latch_count = sum(1 for cell in cells if cell[3] == "latch")
        latencies.append(latency)
        latches.append(latch_count)
        print("%-5d  %-6d  %-7d  %-7d  %-7d  %s" % (
            index, len(cells) - latch_count, latch_count, buffers, latency,
            "as listed" if not faults else "%d faults" % len(faults)))
        for fault in faults[:5]:
            print("       %s" % fault)
        failed += bool(faults)

    # Spare flip-flops must stay off every chain
    free, linked = spares_on_chains(chains, instances, trace)
    print("spare flip-flops on no chain: %d" % len(free))
    if linked:
        print("spare flip-flops on a chain: %d" % len(linked))
        for name in linked[:5]:
            print("       %s" % name)

    segment, cycles = write_vectors(arguments.out, chains, latencies, latches)
    print("vectors: %d chains, %d cycles, segments of %d, patterns %s" % (
        len(chains), cycles, segment, " ".join(PATTERNS)))
    print("structure: %d passed, %d failed" % (len(chains) - failed, failed))
    return 2 if failed or linked else 0


if __name__ == "__main__":
    sys.exit(main())
