#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Standard cells of a hierarchical netlist, by unit
# ============================================================================

import re
import sys
from collections import defaultdict

UNITS = ["u_cap", "u_chn", "u_direct", "u_fft", "u_cnl", "u_tlp", "u_pkt", "u_mbist", "u_crg"]
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_modules(path):
    modules = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                modules[name] = []
                continue
            if line.startswith("endmodule"):
                name = None
                continue
            match = INSTANCE.match(line) if name else None
            if match and match.group(1) not in KEYWORDS:
                modules[name].append((match.group(1), match.group(2)))
    return modules


def count(modules, name, totals):
    for master, _ in modules.get(name, []):
        if master in modules:
            count(modules, master, totals)
        elif master.startswith("sg13g2_IOPad") or master.startswith("RM_IHPSG13"):
            totals["fixed"] += 1
        else:
            totals["cells"] += 1
            if BUFFERS.match(master):
                totals["buffers"] += 1
            if re.match(r"^sg13g2_s?df|^sg13g2_dllr", master):
                totals["flops"] += 1


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py NETLIST")
    modules = read_modules(sys.argv[1])
    if "dufur_core" not in modules:
        sys.exit("cell_count: no module dufur_core in " + sys.argv[1])
    core = dict((instance, master) for master, instance in modules["dufur_core"])
    rows = []
    for unit in UNITS:
        if unit not in core:
            sys.exit("cell_count: no instance " + unit + " in dufur_core")
        totals = defaultdict(int)
        count(modules, core[unit], totals)
        rows.append((unit, totals))
    whole = defaultdict(int)
    count(modules, "dufur_chip", whole)
    print(f"{'unit':<10}{'cells':>8}{'buffers':>9}{'flops':>8}")
    for unit, totals in rows:
        print(f"{unit:<10}{totals['cells']:>8}{totals['buffers']:>9}{totals['flops']:>8}")
    listed = sum(totals["cells"] for _, totals in rows)
    print(f"{'other':<10}{whole['cells'] - listed:>8}")
    print(f"{'total':<10}{whole['cells']:>8}{whole['buffers']:>9}{whole['flops']:>8}")
    print(f"{'logic':<10}{whole['cells'] - whole['buffers']:>8}  (total less buffers and inverters)")


if __name__ == "__main__":
    main()
