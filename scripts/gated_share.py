#!/usr/bin/env python3
# ============================================================================
# gated_share.py
# Share of flip-flops behind a clock gate in a netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib")
DEFAULT_LIBERTY = [
    os.path.join(LIBRARY_DIR, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(LIBRARY_DIR, "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
]


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.sequential = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.functions = {}


def read_liberty(path, cells):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                pin = match.group(2)
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
                continue
            if text.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
                continue
            if pin is None:
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match:
                direction = match.group(1)
                if direction == "output" and pin not in cell.outputs:
                    cell.outputs.append(pin)
                elif direction in ("input", "inout") and pin not in cell.inputs:
                    cell.inputs.append(pin)
                continue
            if text.startswith("clock_gate_clock_pin") and "true" in text:
                cell.gate_clock_pin = pin
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match:
                cell.functions[pin] = match.group(1).replace(" ", "")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def is_name(token):
    return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    if not match:
        width = 32
    else:
        width = int(match.group(1)) if match.group(1) else 32
    return [("'const", index) for index in range(width)]


def parse_range(tokens, position):
    """Reads [msb:lsb] or [bit] at tokens[position]; returns (range, next)."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return (msb, lsb), position + 5
        return (msb, msb), position + 3
    return None, position


def range_bits(name, bit_range):
    if bit_range is None:
        return [(name, None)]
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, module):
    """Returns (bits msb first, next position) for one expression."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if is_name(token):
        name = identifier(token)
        select, position = parse_range(tokens, position + 1)
        if select is not None:
            return range_bits(name, select), position
        return range_bits(name, module.ranges.get(name)), position
    return constant_bits(token), position + 1


def parse_statement(tokens, module):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        position = 1
        bit_range, position = parse_range(tokens, position)
        while position < len(tokens):
            if is_name(tokens[position]):
                name = identifier(tokens[position])
                module.ranges[name] = bit_range
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
            position += 1
        return
    if keyword == "assign":
        equal = tokens.index("=")
        left, _ = parse_expression(tokens[1:equal], 0, module)
        right, _ = parse_expression(tokens[equal + 1:], 0, module)
        module.assigns.append((left, right))
        return
    if not is_name(keyword):
        return

    # Instance: TYPE NAME ( .PIN(expr), ... )
    cell_type = identifier(keyword)
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = identifier(tokens[position])
    position += 2
    connections = {}
    while position < len(tokens) and tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            break
        pin = identifier(tokens[position + 1])
        position += 3
        if tokens[position] == ")":
            connections[pin] = []
            position += 1
            continue
        bits, position = parse_expression(tokens, position, module)
        connections[pin] = bits
        position += 1
    module.instances.append((cell_type, name, connections))


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(1)
        header, _, rest = body.partition(";")
        tokens = TOKEN.findall(header)
        module = Module(identifier(tokens[0]))
        module.ports = [identifier(token) for token in tokens[1:] if is_name(token)]
        statements = [TOKEN.findall(statement) for statement in rest.split(";")]
        for tokens in statements:
            if tokens and tokens[0] in ("input", "output", "inout", "wire", "reg"):
                parse_statement(tokens, module)
        for tokens in statements:
            if tokens and tokens[0] not in ("input", "output", "inout", "wire", "reg"):
                parse_statement(tokens, module)
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Drivers and clock tracing
# ----------------------------------------------------------------------------

def port_bits(module, port):
    return range_bits(port, module.ranges.get(port))


def build_drivers(module, modules, cells):
    drivers = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in port_bits(module, port):
                drivers[bit] = ("input", port, bit)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            drivers[target] = ("assign", source)
    for cell_type, name, connections in module.instances:
        if cell_type in modules:
            child = modules[cell_type]
            for port, bits in connections.items():
                if child.directions.get(port) != "output":
                    continue
                for bit, inner in zip(bits, port_bits(child, port)):
                    drivers[bit] = ("module", name, inner)
        elif cell_type in cells:
            for pin in cells[cell_type].outputs:
                for bit in connections.get(pin, []):
                    drivers[bit] = ("cell", name, pin)
    return drivers


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.instances = {}

    def module_drivers(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            self.drivers[name] = build_drivers(module, self.modules, self.cells)
            self.instances[name] = {inst[1]: inst for inst in module.instances}
        return self.drivers[name]

    def follow_pin(self, cell):
        """Input pin through which a clock passes a cell, or None at a source."""
        if cell.clock_gate:
            return cell.gate_clock_pin
        if cell.sequential or len(cell.outputs) != 1:
            return None
        if len(cell.inputs) == 1:
            return cell.inputs[0]
        function = cell.functions.get(cell.outputs[0], "")
        # Clock muxes stand at their functional arm (select low)
        if re.fullmatch(r"\(!S\*A0\)\+\(S\*A1\)", function):
            return "A0"
        return None

    def trace(self, stack, bit):
        """stack: list of (module name, instance path). Returns (source, gates)."""
        gates = []
        seen = 0
        while True:
            seen += 1
            if seen > 10000:
                return ("loop", gates)
            module_name, path = stack[-1]
            drivers = self.module_drivers(module_name)
            driver = drivers.get(bit)
            if driver is None:
                if bit[0] == "'const":
                    return ("constant", gates)
                return ("undriven " + join(path, format_bit(bit)), gates)
            kind = driver[0]
            if kind == "assign":
                bit = driver[1]
                continue
            if kind == "module":
                _, name, inner = driver
                cell_type = self.instances[module_name][name][0]
                stack = stack + [(cell_type, join(path, name))]
                bit = inner
                continue
            if kind == "input":
                _, port, inner = driver
                if len(stack) == 1:
                    return ("port " + format_bit(inner), gates)
                parent_name, parent_path = stack[-2]
                self.module_drivers(parent_name)
                instance_name = path.rsplit("/", 1)[-1]
                cell_type, _, connections = self.instances[parent_name][instance_name]
                child = self.modules[cell_type]
                index = port_bits(child, port).index(inner)
                connected = connections.get(port, [])
                if index >= len(connected):
                    return ("open " + join(path, port), gates)
                stack = stack[:-1]
                bit = connected[index]
                continue

            # Library cell
            _, name, pin = driver
            cell_type, _, connections = self.instances[module_name][name]
            cell = self.cells[cell_type]
            follow = self.follow_pin(cell)
            if cell.clock_gate:
                gates.append(join(path, name))
            if follow is None or not connections.get(follow):
                return (join(path, name) + "/" + pin, gates)
            bit = connections[follow][0]


def join(path, name):
    return name if not path else path + "/" + name


def format_bit(bit):
    name, index = bit
    return name if index is None else "%s[%d]" % (name, index)


def find_top(modules):
    used = set()
    for module in modules.values():
        for cell_type, _, _ in module.instances:
            used.add(cell_type)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit("no single top module: %s" % ", ".join(tops))
    return tops[0]


def walk_flops(modules, cells, top):
    """Yields (stack, flop path, clock bit) for every flip-flop under top."""
    pending = [[(top, "")]]
    while pending:
        stack = pending.pop()
        module_name, path = stack[-1]
        for cell_type, name, connections in modules[module_name].instances:
            if cell_type in modules:
                pending.append(stack + [(cell_type, join(path, name))])
                continue
            cell = cells.get(cell_type)
            if cell is None or not cell.sequential or cell.clock_gate:
                continue
            clock = connections.get("CLK") or connections.get("CK") or connections.get("GATE")
            if not clock:
                continue
            yield stack, join(path, name), clock[0]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def unit_of(path, depth):
    parts = path.split("/")[:-1]
    return "/".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(
        description="Share of flip-flops whose clock passes a clock gate; exits 1 under the minimum.")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth/dufur_chip.v")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeatable)")
    parser.add_argument("--top", help="top module (default: the one nobody instantiates)")
    parser.add_argument("--root", default="u_core/u_crg",
                        help="instance under which clock gates count as root gates")
    parser.add_argument("--depth", type=int, default=2, help="levels of the unit column")
    parser.add_argument("--minimum", type=float, default=0.90, help="share that must be gated")
    parser.add_argument("--list", action="store_true", help="list every ungated flip-flop")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or DEFAULT_LIBERTY:
        read_liberty(path, cells)
    modules = read_netlist(arguments.netlist)
    top = arguments.top or find_top(modules)
    tracer = Tracer(modules, cells)
    root = arguments.root.rstrip("/") + "/"

    # Trace every clock pin
    units = defaultdict(lambda: [0, 0, 0, 0])
    sources = defaultdict(int)
    root_gates = defaultdict(int)
    ungated = []
    total = [0, 0, 0, 0]
    spares = 0
    for stack, flop, clock in walk_flops(modules, cells, top):
        # Spare flip-flops have their clock tied low
        if flop.startswith("spare_"):
            spares += 1
            continue
        source, gates = tracer.trace(stack, clock)
        leaf = any(not gate.startswith(root) for gate in gates)
        rooted = any(gate.startswith(root) for gate in gates)
        counts = (1, int(leaf), int(rooted), int(leaf or rooted))
        for row in (units[unit_of(flop, arguments.depth)], total):
            for index, value in enumerate(counts):
                row[index] += value
        sources[source] += 1
        for gate in gates:
            if gate.startswith(root):
                root_gates[gate] += 1
        if not (leaf or rooted):
            ungated.append((flop, source))

    if total[0] == 0:
        sys.exit("no flip-flops found in %s" % arguments.netlist)

    print("Flip-flops behind clock gates in %s (top %s)" % (arguments.netlist, top))
    print("%d spare flip-flops left out" % spares)
    print()
    print("%-28s %8s %8s %8s %8s %7s" % ("unit", "flops", "leaf", "root", "gated", "share"))
    for unit in sorted(units):
        flops, leaf, rooted, gated = units[unit]
        print("%-28s %8d %8d %8d %8d %6.1f%%" % (unit, flops, leaf, rooted, gated, 100.0 * gated / flops))
    flops, leaf, rooted, gated = total
    print("%-28s %8d %8d %8d %8d %6.1f%%" % ("total", flops, leaf, rooted, gated, 100.0 * gated / flops))
    print()
    print("Clock sources")
    for source, count in sorted(sources.items(), key=lambda item: -item[1]):
        print("  %6d  %s" % (count, source))

    print()
    print("Flip-flops behind each root gate")
    for gate, count in sorted(root_gates.items()):
        print("  %6d  %s" % (count, gate))

    ungated_units = defaultdict(int)
    for flop, source in ungated:
        ungated_units[(unit_of(flop, 99), source)] += 1
    print()
    print("Ungated flip-flops by module instance and clock source")
    for (unit, source), count in sorted(ungated_units.items(), key=lambda item: -item[1]):
        print("  %6d  %-40s %s" % (count, unit, source))
    if arguments.list:
        for flop, source in sorted(ungated):
            print("  %s  <- %s" % (flop, source))

    share = gated / flops
    verdict = "meets" if share >= arguments.minimum else "FAILS"
    print()
    print("gated share %.4f, %s the minimum of %.2f" % (share, verdict, arguments.minimum))
    return 0 if share >= arguments.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
