#!/usr/bin/env python3
# ============================================================================
# spare_figures.py
# Spare cell clusters of a final layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

CLUSTER = re.compile(r"^spare_(c\d{2,})_")
FLOP = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
PHYSICAL = {"SPACER", "WELLTAP", "ENDCAP"}
TURNED = {"W", "E", "FW", "FE"}
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_lef(paths):
    """{master: (class, subclass, width, height)} from LEF files."""
    masters = {}
    for path in paths:
        name = None
        kind = subclass = size = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, kind, subclass, size = words[1], None, None, None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and kind is None:
                    kind = words[1].rstrip(";")
                    subclass = words[2] if len(words) > 2 and words[2] != ";" else None
                elif words[0] == "SIZE" and size is None and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" or words[0] == "OBS" or (words[0] == "END" and words[1:2] == [name]):
                    if size is not None:
                        masters[name] = (kind or "UNKNOWN", subclass, size[0], size[1])
                    name = None
    return masters


def statements(handle):
    """The statements of a DEF section, each joined onto one line."""
    parts = []
    for line in handle:
        text = line.strip()
        if text.startswith("END "):
            return
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, masters):
    """Cells and placement blockages of a DEF, read up to its nets."""
    units = None
    cells = {}
    blockages = []
    missing = Counter()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for statement in statements(handle):
                    words = statement.split()
                    name, master = words[1].replace("\\", ""), words[2]
                    if master not in masters:
                        missing[master] += 1
                        continue
                    kind, subclass, width, height = masters[master]
                    place = PLACEMENT.search(statement)
                    cell = {"master": master, "class": kind, "subclass": subclass, "status": None,
                            "area": width * height, "box": None}
                    if place:
                        x, y = int(place[2]) / units, int(place[3]) / units
                        if place[4] in TURNED:
                            width, height = height, width
                        cell.update(status=place[1], orient=place[4], box=(x, y, x + width, y + height))
                    elif "+ UNPLACED" in statement:
                        cell["status"] = "UNPLACED"
                    cells[name] = cell
            elif line.startswith("BLOCKAGES "):
                for statement in statements(handle):
                    if statement.startswith("- PLACEMENT"):
                        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                            blockages.append(tuple(int(value) / units for value in corners))
            elif line.startswith(("SPECIALNETS ", "NETS ")):
                break
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    if missing:
        sys.exit(f"{path}: {sum(missing.values())} cells of {len(missing)} masters missing from the LEF files, "
                 f"such as {missing.most_common(1)[0][0]}")
    return cells, blockages


def is_standard(cell):
    return cell["class"] == "CORE" and cell["subclass"] not in PHYSICAL


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Results:
    def __init__(self):
        self.misses = []

    def check(self, ok, text):
        print(f"{'ok  ' if ok else 'MISS'}  {text}")
        if not ok:
            self.misses.append(text)


def nearest_clusters(cells, centres):
    """Worst and mean Manhattan distance from a standard cell to a cluster."""
    worst, worst_name, total, count = -1.0, None, 0.0, 0
    for name, cell in cells.items():
        if not is_standard(cell) or cell["box"] is None or name.startswith("spare_"):
            continue
        x, y = centre(cell["box"])
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        total += distance
        count += 1
        if distance > worst:
            worst, worst_name = distance, name
    if not count:
        return None, None, 0.0, 0
    return worst, worst_name, total / count, count


def compare_start(cells, start_cells):
    """Standard cells added, removed and moved since the start layout."""
    before = {name: cell for name, cell in start_cells.items() if is_standard(cell)}
    after = {name: cell for name, cell in cells.items() if is_standard(cell)}
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    moved = [name for name in after if name in before and (after[name]["box"], after[name].get("orient"))
             != (before[name]["box"], before[name].get("orient"))]
    spare_added = [name for name in added if name.startswith("spare_")]
    area_before = sum(cell["area"] for cell in before.values())
    area_after = sum(cell["area"] for cell in after.values())
    fill_before = sum(cell["area"] for cell in start_cells.values() if cell["class"] == "CORE" and cell["subclass"] in PHYSICAL)
    fill_after = sum(cell["area"] for cell in cells.values() if cell["class"] == "CORE" and cell["subclass"] in PHYSICAL)

    print("Against the start layout")
    print(f"      standard cells {len(before):,} -> {len(after):,}: {len(spare_added):,} spare cells added, "
          f"{len(added) - len(spare_added):,} other cells added, {len(removed):,} removed, {len(moved):,} moved")
    print(f"      standard-cell area {area_before:,.0f} -> {area_after:,.0f} um2 ({area_after - area_before:+,.0f} um2)")
    print(f"      fill and decap area {fill_before:,.0f} -> {fill_after:,.0f} um2 ({fill_after - fill_before:+,.0f} um2)")
    already = [name for name in before if name.startswith("spare_")]
    if already:
        print(f"      the start layout already holds {len(already)} spare cells")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a final layout; exits 1 when a target is missed.")
    parser.add_argument("def_file", metavar="DEF", help="final DEF with spare cells")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell, pad and macro LEF files")
    parser.add_argument("--start", help="released DEF without spare cells, to report the added cells against")
    parser.add_argument("--max-cluster-span", type=float, default=60.0, help="largest cluster width or height in um")
    parser.add_argument("--max-distance", type=float, help="largest distance from a standard cell to a cluster in um")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    cells, blockages = read_def(arguments.def_file, masters)

    # Spare cells by cluster
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    clusters = defaultdict(list)
    loose = []
    for name in sorted(spares):
        match = CLUSTER.match(name)
        if match:
            clusters[match[1]].append(name)
        else:
            loose.append(name)
    unplaced = [name for name, cell in spares.items() if cell["status"] not in ("PLACED", "FIXED")]
    standard_area = sum(cell["area"] for cell in cells.values() if is_standard(cell) and cell["box"] is not None)
    spare_area = sum(cell["area"] for cell in spares.values())

    print(f"Spare cells of {arguments.def_file}")
    print(f"      clusters             {len(clusters)}")
    print(f"      spare cells          {len(spares)}")
    print(f"      spare area           {spare_area:,.1f} um2, {100.0 * spare_area / standard_area if standard_area else 0.0:.2f}% "
          f"of {standard_area:,.0f} um2 of placed standard cells (fill and decap left out)")

    # Masters
    print()
    print(f"      {'master':<22} {'cells':>6} {'area um2':>10}")
    by_master = Counter(cell["master"] for cell in spares.values())
    for master, count in sorted(by_master.items()):
        print(f"      {master:<22} {count:>6} {count * masters[master][2] * masters[master][3]:>10.1f}")

    # Clusters
    print()
    print(f"      {'cluster':<8} {'cells':>5} {'flops':>5} {'ties':>4} {'width':>7} {'height':>7}   centroid um")
    centres = []
    spans = []
    incomplete = []
    for tag in sorted(clusters, key=lambda text: int(text[1:])):
        names = clusters[tag]
        boxes = [spares[name]["box"] for name in names if spares[name]["box"] is not None]
        flops = sum(1 for name in names if FLOP.match(spares[name]["master"]))
        ties = sum(1 for name in names if TIE.match(spares[name]["master"]))
        if not flops or not ties:
            incomplete.append(tag)
        if not boxes:
            print(f"      {tag:<8} {len(names):>5} {flops:>5} {ties:>4}   not placed")
            continue
        width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        points = [centre(box) for box in boxes]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres.append((x, y))
        spans.append((max(width, height), width, height, tag))
        print(f"      {tag:<8} {len(names):>5} {flops:>5} {ties:>4} {width:>7.2f} {height:>7.2f}   ({x:.1f}, {y:.1f})")

    # Reach
    print()
    worst = None
    if centres:
        worst, worst_name, mean, count = nearest_clusters(cells, centres)
    if worst is not None:
        print(f"      distance to the nearest cluster over {count:,} standard cells: "
              f"worst {worst:.1f} um ({worst_name}), mean {mean:.1f} um")
    else:
        print("      distance to the nearest cluster: no placed cluster")

    if arguments.start:
        start_cells, _ = read_def(arguments.start, masters)
        print()
        compare_start(cells, start_cells)

    # Verdict
    print()
    results = Results()
    results.check(bool(spares), f"spare cells present ({len(spares)})")
    results.check(not unplaced, f"every spare cell placed or fixed ({len(unplaced)} not{', such as ' + unplaced[0] if unplaced else ''})")
    results.check(not loose, f"every spare cell in a cluster spare_c<NN>_ ({len(loose)} not{', such as ' + loose[0] if loose else ''})")
    results.check(bool(clusters) and not incomplete,
                  f"a flip-flop and a tie cell in every cluster "
                  + (f"({len(incomplete)} without{', such as ' + incomplete[0] if incomplete else ''})" if clusters else "(no cluster)"))
    widest = max(spans) if spans else None
    results.check(widest is not None and widest[0] <= arguments.max_cluster_span,
                  f"every cluster at most {arguments.max_cluster_span:g} um wide and tall "
                  + (f"(largest {widest[3]}, {widest[1]:.2f} x {widest[2]:.2f} um)" if widest else "(no placed cluster)"))

    # The routing channels are soft blockages, which keep out only the initial
    # placement, so the spares are held to them here.
    channel = [name for name, cell in spares.items() if cell["box"] and any(overlap(cell["box"], box) for box in blockages)]
    results.check(not channel, f"no spare cell in a routing channel or other placement blockage "
                               f"({len(channel)} found{', such as ' + channel[0] if channel else ''})")
    if arguments.max_distance is not None:
        results.check(worst is not None and worst <= arguments.max_distance,
                      f"worst distance to a cluster {worst if worst is not None else float('nan'):.1f} um, at most {arguments.max_distance:g} um")

    if results.misses:
        print(f"SPARE FIGURES FAIL: {len(results.misses)} targets missed")
        return 1
    print("SPARE FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
