#!/usr/bin/env python3
# ============================================================================
# spare_splice.py
# Splices the spare nets' routing into the patched DEF
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def read_sections(path):
    """Lines before NETS, the NETS entries by name in order, lines after, and the VIAS text."""
    head, nets, order, tail = [], {}, [], []
    vias = []
    part = "head"
    current = None
    with open(path) as text:
        for line in text:
            if part == "head":
                head.append(line)
                if line.startswith("NETS "):
                    part = "nets"
                elif line.startswith("VIAS ") or vias and not vias[-1].startswith("END VIAS"):
                    vias.append(line)
            elif part == "nets":
                if line.startswith("END NETS"):
                    tail.append(line)
                    part = "tail"
                    continue
                match = ENTRY.match(line)
                if current is None:
                    if not match:
                        sys.exit(f"spare_splice: {path}: no net entry at: {line.rstrip()}")
                    current = match.group(1)
                    order.append(current)
                    nets[current] = []
                nets[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
            else:
                tail.append(line)
    if part != "tail":
        sys.exit(f"spare_splice: {path} has no complete NETS section")
    return head, nets, order, tail, "".join(vias)


def main():
    parser = argparse.ArgumentParser(description="Splices the spare nets' routing into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF with the spare cells placed and their nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the spare nets alone")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare nets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    head, nets, order, tail, vias = read_sections(arguments.patched)
    _, routed, _, _, routed_vias = read_sections(arguments.routed)

    # The routing may name only vias that the patched DEF defines
    if routed_vias != vias:
        sys.exit("spare_splice: the routed DEF defines other vias than the patched one")

    spares = [name for name in order if name.startswith(arguments.prefix)]
    if not spares:
        sys.exit(f"spare_splice: no net named {arguments.prefix}* in {arguments.patched}")

    unrouted = []
    for name in spares:
        if name not in routed:
            sys.exit(f"spare_splice: net {name} is missing from {arguments.routed}")
        entry = routed[name]
        if not any("ROUTED" in line for line in entry):
            unrouted.append(name)
        if any("ROUTED" in line for line in nets[name]):
            sys.exit(f"spare_splice: net {name} is routed already in {arguments.patched}")
        pins = lambda lines: sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(lines).split("+")[0]))
        if pins(entry) != pins(nets[name]):
            sys.exit(f"spare_splice: net {name} joins other pins in the two DEFs")
        nets[name] = entry
    if unrouted:
        sys.exit(f"spare_splice: {len(unrouted)} spare nets have no routing, such as {unrouted[0]}")

    with open(arguments.output, "w") as output:
        output.writelines(head)
        for name in order:
            output.writelines(nets[name])
        output.writelines(tail)
    print(f"spare_splice: {len(spares)} spare nets spliced into {len(order)} nets, {arguments.output}")


if __name__ == "__main__":
    main()
