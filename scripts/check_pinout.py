#!/usr/bin/env python3
# ============================================================================
# check_pinout.py
# Pinout document against the pad ring of the DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SIDES = ["West", "North", "East", "South"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, masters):
    """Die, placed pad-ring cells, port directions and the nets on pad pins."""
    scale = 1000.0
    die = None
    cells = {}
    ports = {}
    nets = {}
    section = None
    net = None
    entry = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                section = line.split()[0]
                net = None
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 entry, re.S)
                entry = ""
                if found and found.group(2) in masters:
                    name, master, x, y, orient = found.groups()
                    cells[name] = (master, float(x) / scale, float(y) / scale, orient)
            elif section == "PINS":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                name = re.match(r"\s*-\s+(\S+)", entry)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
                use = re.search(r"\+\s+USE\s+(\S+)", entry)
                entry = ""
                if name:
                    ports[name.group(1)] = (direction.group(1) if direction else "",
                                            use.group(1) if use else "SIGNAL")
            elif section in ("NETS", "SPECIALNETS"):
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net is None:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    if instance in cells:
                        nets[(instance, pin)] = net
                if line.rstrip().endswith(";") or "+" in line:
                    net = None
    return die, cells, ports, nets


def footprint(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    return x, y, x + width, y + height


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"West": x0, "South": y0, "East": die[0] - x1, "North": die[1] - y1}
    side = min(distances, key=distances.get)
    return side, distances[side]


def along(box, side):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if side in ("North", "South") else (y0 + y1) / 2


def layout_ring(def_path, lef_files):
    sizes = read_sizes(lef_files)
    pad_masters = {name for name in sizes if name.startswith("sg13g2_IOPad")}
    bond_masters = {name for name in sizes if name.startswith("bondpad")}
    if not pad_masters or not bond_masters:
        sys.exit("check_pinout: the LEF files hold no pad or bond pad cells")
    die, cells, ports, nets = read_def(def_path, pad_masters | bond_masters)
    if die is None:
        sys.exit(f"check_pinout: no DIEAREA in {def_path}")

    bonds = []
    for name, cell in cells.items():
        if cell[0] in bond_masters:
            box = footprint(cell, sizes)
            bonds.append((name, box, side_of(box, die)[0]))

    ring = {side: [] for side in SIDES}
    faults = []
    for name, cell in cells.items():
        if cell[0] not in pad_masters:
            continue
        box = footprint(cell, sizes)
        side, outer = side_of(box, die)
        centre = along(box, side)
        bond = [entry for entry in bonds if entry[2] == side and abs(along(entry[1], side) - centre) < 0.5]
        if len(bond) != 1:
            faults.append(f"{name}: {len(bond)} bond pads centred on it")
            signal, inset = "", None
        else:
            bond_name, bond_box, _ = bond[0]
            signal = nets.get((bond_name, "pad"), "")
            depth = {"West": bond_box[0] + bond_box[2], "East": 2 * die[0] - bond_box[0] - bond_box[2],
                     "South": bond_box[1] + bond_box[3], "North": 2 * die[1] - bond_box[1] - bond_box[3]}
            inset = depth[side] / 2
            if (name, "pad") in nets and nets[(name, "pad")] != signal:
                faults.append(f"{name}: pad pin on {nets[(name, 'pad')]}, bond pad on {signal}")
        direction, use = ports.get(signal, ("", ""))
        kind = "supply" if use in ("POWER", "GROUND") else DIRECTIONS.get(direction, direction.lower())
        ring[side].append({"instance": name, "cell": cell[0], "signal": signal, "dir": kind,
                           "centre": centre, "inset": inset, "outer": outer})
    for side in SIDES:
        ring[side].sort(key=lambda pad: pad["centre"])
    return die, ring, faults


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def read_tables(doc_path):
    """Each simple table of the document, under the title above it."""
    lines = Path(doc_path).read_text().splitlines()
    tables = []
    title = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.match(r"^[=\-]{3,}$", lines[index + 1]) and line.strip() \
                and not re.match(r"^[= ]+$", line):
            title = line.strip()
        if re.match(r"^=+( +=+)+ *$", line):
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
            rules = [index]
            rows = []
            index += 1
            while index < len(lines) and len(rules) < 3:
                if lines[index] == line.rstrip() or re.match(r"^=+( +=+)+ *$", lines[index]):
                    rules.append(index)
                elif lines[index].strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = spans[number + 1][0] if number + 1 < len(spans) else None
                        cells.append(lines[index][start:stop].strip())
                    rows.append(cells)
                index += 1
            tables.append((title, rows[0], rows[1:]))
            continue
        index += 1
    return tables


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the pinout document with the pad ring of a DEF.")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pad and bond pad cells")
    args = parser.parse_args()

    for path in [args.doc, args.def_path] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_pinout: {path} is missing")

    die, ring, faults = layout_ring(args.def_path, args.lef)
    tables = read_tables(args.doc)

    # Pad order of each side
    compared = 0
    for side in SIDES:
        found = [(header, rows) for title, header, rows in tables if title.endswith(f"{side} side")]
        if len(found) != 1:
            faults.append(f"{side} side: {len(found)} pad tables in the document")
            continue
        header, documented = found[0]
        column = {name: number for number, name in enumerate(header)}
        missing = {"No.", "Instance", "Cell", "Signal", "Dir", "Centre"} - set(column)
        if missing:
            faults.append(f"{side} side: no column {', '.join(sorted(missing))}")
            continue
        if len(documented) != len(ring[side]):
            faults.append(f"{side} side: {len(documented)} pads documented, {len(ring[side])} in the layout")
        for number, (row, pad) in enumerate(zip(documented, ring[side]), start=1):
            where = f"{side} {number}"
            expected = {"No.": str(number), "Instance": pad["instance"], "Cell": pad["cell"],
                        "Signal": pad["signal"], "Dir": pad["dir"]}
            for name, value in expected.items():
                if row[column[name]] != value:
                    faults.append(f"{where}: {name} is {row[column[name]]!r} in the document, {value!r} in the layout")
            try:
                centre = float(row[column["Centre"]])
            except ValueError:
                centre = None
            if centre is None or abs(centre - pad["centre"]) > 0.5:
                faults.append(f"{where} ({pad['instance']}): centre {row[column['Centre']]} in the document, "
                              f"{pad['centre']:g} in the layout")
            compared += 1

    # Pads of each kind on each side
    kinds = {"Signal": lambda pad: pad["dir"] != "supply"}
    for supply in ("VDD", "VSS", "IOVDD", "IOVSS"):
        kinds[supply] = lambda pad, supply=supply: pad["dir"] == "supply" and pad["signal"] == supply
    kinds["Total"] = lambda pad: True
    counts = [(header, rows) for title, header, rows in tables if "Side" in header and "Total" in header]
    if len(counts) != 1:
        faults.append(f"{len(counts)} tables of pad counts in the document")
    else:
        header, rows = counts[0]
        for row in rows:
            side = row[header.index("Side")]
            if side not in ring:
                continue
            for kind, test in kinds.items():
                if kind in header:
                    count = sum(1 for pad in ring[side] if test(pad))
                    if row[header.index(kind)] != str(count):
                        faults.append(f"{side} side: {row[header.index(kind)]} {kind} pads counted in the document, "
                                      f"{count} in the layout")

    # Ring geometry
    insets = {round(pad["inset"], 3) for side in SIDES for pad in ring[side] if pad["inset"] is not None}
    outers = {round(pad["outer"], 3) for side in SIDES for pad in ring[side]}
    geometry = {"Die side": die[0] if die[0] == die[1] else None,
                "Pad row from the die edge": outers.pop() if len(outers) == 1 else None,
                "Bond pad centre from the die edge": insets.pop() if len(insets) == 1 else None}
    found = [(header, rows) for title, header, rows in tables if header[:2] == ["Quantity", "Value"]]
    if len(found) != 1:
        faults.append(f"{len(found)} tables of ring dimensions in the document")
    else:
        for quantity, value, *rest in found[0][1]:
            if quantity in geometry:
                actual = geometry[quantity]
                if actual is None or abs(float(value) - actual) > 0.5:
                    faults.append(f"{quantity}: {value} in the document, {actual} in the layout")

    for fault in faults:
        print(f"FAIL {fault}")
    pads = sum(len(ring[side]) for side in SIDES)
    if faults:
        print(f"pinout-check: {len(faults)} differences between {args.doc} and {args.def_path}")
        return 1
    print(f"pinout-check: {compared} of {pads} pads agree with {args.def_path} "
          f"(die {die[0]:g} um, bond pads {geometry['Bond pad centre from the die edge']:g} um inside its edge)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
