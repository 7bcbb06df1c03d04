#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds the placed chip to its floorplan and scan targets
# ============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PAD_WIDTH             = 80.0
PAD_DEPTH             = 180.0
BOND_AND_SEAL         = 140.0
RING_BAND             = 35.0
CORE_MARGIN           = BOND_AND_SEAL + PAD_DEPTH + RING_BAND
START_UTILIZATION_MAX = 53.0
HALO                  = 40.0
SIGNAL_LAYERS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS_MAX            = 14
SNAP                  = 4.0
SITE                  = "CoreSite"

# Outline frozen with the RTL (specification, section 8)
FROZEN_DIE            = 2419.0
FROZEN_CORE           = (355.20, 355.32, 2064.00, 2063.88)

# Planned orientation of each macro
MACROS = {
    "u_hist0": "R0",
    "u_hist1": "R0",
    "u_coef":  "MX",
    "u_tone0": "MX",
    "u_tone1": "MX",
    "u_ofifo": "R0",
}

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_lef(paths):
    """{master: (class, width, height)} and {site: (width, height)} from LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)[ \t]*\n(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and size:
                masters[name] = (kind[1], float(size[1]), float(size[2]))
        for name, body in re.findall(r"^SITE\s+(\S+)[ \t]*\n(.*?)^END\s+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
    return masters, sites


def sections(text, name):
    """The statements of a DEF section, each joined onto one line."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    return [" ".join(part.split()) for part in match[1].split(";\n") if part.strip()]


class Layout:
    def __init__(self, path, masters, row_height):
        text = Path(path).read_text(errors="replace")
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0, y0 = float(x) / self.units, float(y) / self.units
            width = int(count) * float(step) / self.units
            self.rows.append((x0, y0, x0 + width, y0 + row_height))
        self.insts = {}
        for line in sections(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)(.*)", line)
            name, master, rest = match[1].replace("\\", ""), match[2], match[3]
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            kind, width, height = masters.get(master, ("UNKNOWN", 0.0, 0.0))
            inst = {"master": master, "class": kind, "placed": bool(place), "halo": None}
            if place:
                orient = DEF_ORIENT[place[4]]
                if orient.endswith("90") or orient.endswith("270"):
                    width, height = height, width
                x, y = float(place[2]) / self.units, float(place[3]) / self.units
                inst.update(status=place[1], orient=orient, box=(x, y, x + width, y + height))
            if halo:
                inst["halo"] = [float(v) / self.units for v in halo.groups()]
            inst["area"] = width * height
            self.insts[name] = inst
        self.pins = {}
        for line in sections(text, "PINS"):
            name = re.match(r"- (\S+)", line)[1].replace("\\", "")
            self.pins[name] = {"use": (re.search(r"\+ USE (\S+)", line) or [None, "SIGNAL"])[1],
                               "layers": re.findall(r"\+ LAYER (\S+)", line)}
        self.nets = {}
        self.wire_layers = {}
        for line in sections(text, "NETS"):
            name = re.match(r"- (\S+)", line)[1].replace("\\", "")
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line)]
            self.wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", line))
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[inst, pin] = net

    def core(self):
        boxes = self.rows + [inst["box"] for inst in self.insts.values() if inst["class"] == "BLOCK" and inst["placed"]]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_pinout(path):
    """{side: [instance, ...]} in the pinout's order, from its tables."""
    text = Path(path).read_text()
    pads = {}
    for side in ("West", "North", "East", "South"):
        part = re.search(rf"^\d+(?:\.\d+)* {side} side\n-+\n(.*?)(?=^\d+(?:\.\d+)* \w+ side\n-+\n|\Z)", text, re.M | re.S)
        if not part:
            raise SystemExit(f"the pinout has no section for the {side.lower()} side")
        rows = [line.split() for line in part[1].splitlines() if re.match(r"^\d+\s+pad_\S+", line)]
        pads[side.lower()] = [row[1] for row in rows]
    return pads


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


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_of(layout, unit):
    found = [name for name, inst in layout.insts.items() if inst["class"] == "BLOCK" and re.search(rf"(^|/){unit}/", name)]
    return found[0] if len(found) == 1 else None


def cell_and_macro_area(layout):
    """Standard cells and macros of a layout, in um2, fill and decap cells left out."""
    cells = sum(inst["area"] for inst in layout.insts.values()
                if inst["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)_", inst["master"]))
    macros = sum(inst["area"] for inst in layout.insts.values() if inst["class"] == "BLOCK")
    return cells, macros


def ceil_to(value, step):
    return math.ceil(value / step - 1e-9) * step


def check_die(start, placed, pinout, site, results):
    """The frozen outline, beside the die that the netlist at the start would
    need: the larger of the die for the core at the start utilization and the
    die that the pads need."""
    cells, macros = cell_and_macro_area(start)
    site_width, site_height = site
    needed = (cells + macros) / (START_UTILIZATION_MAX / 100.0)
    side = math.sqrt(needed)
    core_width, core_height = ceil_to(side, site_width), ceil_to(side, site_height)
    corner_x, corner_y = ceil_to(CORE_MARGIN, site_width), ceil_to(CORE_MARGIN, site_height)
    die_core = math.ceil(max(corner_x + core_width, corner_y + core_height) + CORE_MARGIN - 1e-9)
    side_pads = max(len(pads) for pads in pinout.values())
    die_pads = side_pads * PAD_WIDTH + 2 * (PAD_DEPTH + BOND_AND_SEAL)
    die = max(die_core, die_pads)
    print(f"      start area {cells:,.0f} um2 of cells + {macros:,.0f} um2 of macros = {cells + macros:,.0f} um2")
    print(f"      core for {START_UTILIZATION_MAX:g}%: {cells + macros:,.0f} / {START_UTILIZATION_MAX / 100:.2f} = {needed:,.0f} um2, "
          f"side {side:.2f} um, on the grid {core_width:.2f} x {core_height:.2f} um")
    print(f"      core margin {BOND_AND_SEAL:g} + {PAD_DEPTH:g} + {RING_BAND:g} = {CORE_MARGIN:g} um, "
          f"die for the core {die_core:g} um")
    print(f"      die for the pads {side_pads} x {PAD_WIDTH:g} + 2 x ({PAD_DEPTH:g} + {BOND_AND_SEAL:g}) = {die_pads:g} um, "
          f"die max({die_core:g}, {die_pads:g}) = {die:g} um, against the frozen {FROZEN_DIE:g} um")

    results.check(die_pads <= FROZEN_DIE, f"the pads fit the frozen die ({die_pads:g} um of {FROZEN_DIE:g} um)")
    width, height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    results.check(abs(width - FROZEN_DIE) <= 1e-3 and abs(height - FROZEN_DIE) <= 1e-3,
                  f"die {width:.2f} x {height:.2f} um, the frozen {FROZEN_DIE:g} um square")
    core = placed.core()
    results.check(all(abs(a - b) <= 1e-3 for a, b in zip(core, FROZEN_CORE)),
                  f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um, the frozen core")
    inner = (placed.die[0] + CORE_MARGIN, placed.die[1] + CORE_MARGIN, placed.die[2] - CORE_MARGIN, placed.die[3] - CORE_MARGIN)
    results.check(all(abs(a - b) < SNAP for a, b in zip(core, inner)),
                  f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
                  f"the ring's inner area {inner[2] - inner[0]:g} um within {SNAP:g}")
    return core


def check_utilization(layout, core, results, label, bar):
    cells, macros = cell_and_macro_area(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * (cells + macros) / core_area
    words = (f"{label} utilization ({cells:,.0f} um2 of cells + {macros:,.0f} um2 of macros) / "
             f"{core_area:,.0f} um2 of core = {share:.2f}%")
    if bar is None:
        print(f"      {words}")
    else:
        results.check(share <= bar, f"{words}, at most {bar:g}%")


def check_macros(layout, core, results):
    boxes = {}
    for unit, orient in MACROS.items():
        name = macro_of(layout, unit)
        if name is None or not layout.insts[name]["placed"]:
            results.check(False, f"{unit}: one placed macro")
            continue
        inst = layout.insts[name]
        boxes[unit] = inst["box"]
        results.check(inst["orient"] == orient, f"{unit}: orientation {inst['orient']}, planned {orient}")
        results.check(inst["status"] in ("FIXED", "FIRM"), f"{unit}: fixed ({inst['status']})")
        halo = inst["halo"] or [0.0] * 4
        results.check(min(halo) >= HALO - 1e-3, f"{unit}: halo {min(halo):g} um, at least {HALO:g}")
        box = inst["box"]
        results.check(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                      f"{unit}: inside the core")
    turned = [name for name, inst in layout.insts.items() if inst["class"] == "BLOCK" and inst.get("orient") not in ("R0", "MX")]
    results.check(not turned, f"every macro R0 or MX ({len(turned)} otherwise)")
    others = [inst["box"] for inst in layout.insts.values() if inst["class"] == "BLOCK" and inst["placed"]]
    clashes = [(a, b) for i, a in enumerate(others) for b in others[i + 1:] if overlap(a, b)]
    results.check(not clashes, f"macros apart ({len(clashes)} overlaps)")
    if len(boxes) < len(MACROS):
        return boxes
    xc, yc = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    hist0, hist1, coef = boxes["u_hist0"], boxes["u_hist1"], boxes["u_coef"]
    tone0, tone1, fifo = boxes["u_tone0"], boxes["u_tone1"], boxes["u_ofifo"]
    results.check(core[3] - hist0[3] < 1 and core[3] - hist1[3] < 1 and hist1[0] > hist0[2],
                  "history pair on the north edge, u_hist1 east of u_hist0")
    results.check(abs(hist0[0] - core[0] - 60) < 1 and abs(hist1[0] - hist0[2] - 40) < 1,
                  f"history pair 60 um from the west edge ({hist0[0] - core[0]:.2f}) and 40 um apart ({hist1[0] - hist0[2]:.2f})")
    results.check(abs(hist0[1] - coef[3] - 250) < 1 and abs(coef[0] - hist0[0]) < 1,
                  f"u_coef under the west end of the history pair, {hist0[1] - coef[3]:.2f} um clear of its pins")
    results.check(tone0[1] - core[1] < 1 and tone1[1] - core[1] < 1 and abs((tone0[0] + tone1[2]) / 2 - xc) < 1
                  and abs(tone1[0] - tone0[2] - 100) < 1,
                  f"tone state pair on the south edge, centred, {tone1[0] - tone0[2]:.2f} um apart")
    results.check(core[2] - fifo[2] < 1 and abs((fifo[1] + fifo[3]) / 2 - yc) < 1,
                  "u_ofifo on the east edge at mid-height")
    return boxes


def check_keepouts(layout, results):
    halos = []
    for name, inst in layout.insts.items():
        if inst["class"] == "BLOCK" and inst["placed"]:
            x0, y0, x1, y1 = inst["box"]
            halos.append((name, (x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO)))
    rows = [row for row in layout.rows if any(overlap(row, box) for _, box in halos)]
    results.check(not rows, f"no placement row within {HALO:g} um of a macro ({len(rows)} found)")
    inside = [name for name, inst in layout.insts.items()
              if inst["class"] == "CORE" and inst["placed"] and any(overlap(inst["box"], box) for _, box in halos)]
    results.check(not inside, f"no cell inside a macro halo ({len(inside)} found{', such as ' + inside[0] if inside else ''})")


def check_pads(layout, pinout, results):
    x0, y0, x1, y1 = layout.die
    placed = {"west": [], "north": [], "east": [], "south": []}
    for name, inst in layout.insts.items():
        if inst["class"] != "PAD" or not name.startswith("pad_") or not inst["placed"]:
            continue
        bx0, by0, bx1, by1 = inst["box"]
        gaps = {"west": bx0 - x0, "east": x1 - bx1, "south": by0 - y0, "north": y1 - by1}
        side = min(gaps, key=gaps.get)
        along = (bx0 + bx1) / 2 if side in ("north", "south") else (by0 + by1) / 2
        placed[side].append((along, name))
    for side, wanted in pinout.items():
        found = [name for _, name in sorted(placed[side])]
        results.check(found == wanted, f"{side} side: {len(found)} pads in the pinout's order"
                      + ("" if found == wanted else f" (first difference at {next((i for i, pair in enumerate(zip(found, wanted)) if pair[0] != pair[1]), min(len(found), len(wanted)))})"))
    missing = set(sum(pinout.values(), [])) - {name for side in placed.values() for _, name in side}
    results.check(not missing, f"every pad of the pinout placed ({len(missing)} missing)")


def driver(layout, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            continue
        master = layout.insts.get(inst, {}).get("master", "")
        if pin in ("X", "Y", "Q", "Q_N", "p2c", "GCLK") or (pin.startswith("Q") and "sdf" in master):
            return inst, pin
    return None


def source(layout, net):
    """The cell that drives a net, through buffers and an even number of inverters."""
    seen = set()
    inversions = 0
    while net and net not in seen:
        seen.add(net)
        found = driver(layout, net)
        if found is None:
            return None
        inst, pin = found
        master = layout.insts[inst]["master"]
        if re.match(r"sg13g2_(buf|dlygate|inv)", master):
            inversions += master.startswith("sg13g2_inv")
            net = layout.net_of.get((inst, "A"))
            continue
        return None if inversions % 2 else (inst, pin)
    return None


def check_scan(layout, results):
    scan = [name for name, inst in layout.insts.items() if re.match(r"sg13g2_sdf", inst["master"])]
    gates = [name for name, inst in layout.insts.items() if inst["master"] == "sg13g2_slgcp_1"]
    plain = [name for name, inst in layout.insts.items() if re.match(r"sg13g2_df", inst["master"])]

    # Spare cells have their scan inputs tied low and stay off the chains
    flops = [name for name in scan if not name.startswith("spare_")]
    design_gates = [name for name in gates if not name.startswith("spare_")]
    print(f"      scan flip-flops: {len(flops)}")
    results.check(flops and not plain, f"every flip-flop a scan flip-flop ({len(plain)} plain left)")
    print(f"      scan rules leave out {len(scan) - len(flops)} spare flip-flops and {len(gates) - len(design_gates)} spare clock gates")
    enables = [name for name in flops + design_gates
               if (source(layout, layout.net_of.get((name, "SCE"))) or (None,))[0] != "pad_scan_en"]
    results.check(not enables, f"scan_en on every scan flip-flop and clock gate ({len(enables)} not)")
    stitched = [name for name in flops if (name, "SCD") in layout.net_of]
    if not stitched:
        print("      chains: not stitched yet")
        return
    previous = {}
    for name in stitched:
        found = source(layout, layout.net_of[name, "SCD"])
        while found and layout.insts[found[0]]["master"].startswith("sg13g2_dllr"):
            found = source(layout, layout.net_of.get((found[0], "D")))
        previous[name] = found[0] if found else None
    heads = [name for name, before in previous.items() if before and before.startswith("pad_adc_data")]
    following = {}
    for name, before in previous.items():
        following.setdefault(before, []).append(name)
    reached = set()
    for head in heads:
        name = head
        while name and name not in reached:
            reached.add(name)
            name = (following.get(name) or [None])[0]
    print(f"      chains: {len(heads)}, {len(reached)} of {len(flops)} scan flip-flops on them")
    results.check(0 < len(heads) <= CHAINS_MAX, f"{len(heads)} chains from the adc_data pads, at most {CHAINS_MAX}")
    results.check(len(reached) == len(flops), f"every scan flip-flop on a chain ({len(flops) - len(reached)} off)")


def check_layers(layout, setup, results):
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", setup)
    results.check(bool(setting) and [setting[1], setting[2]] == [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]],
                  f"flow routes signals on {setting[1]}-{setting[2] if setting else 'nothing'}, planned {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    high = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL" and set(pin["layers"]) - set(SIGNAL_LAYERS)]
    results.check(not high, f"signal ports on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} ({len(high)} above)")
    wires = [name for name, layers in layout.wire_layers.items() if layers - set(SIGNAL_LAYERS)]
    results.check(not wires, f"signal wires on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} ({len(wires)} above)")


def check_settings(floorplan, results):
    halo = re.search(r"^set halo\s+([\d.]+)", floorplan, re.M)
    results.check(bool(halo) and abs(float(halo[1]) - HALO) < 1e-6, f"flow halo {halo[1] if halo else 'unset'} um, planned {HALO:g}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Holds the placed chip to its floorplan and scan targets.")
    parser.add_argument("--start", required=True, help="DEF with scan flip-flops, before placement and repair")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    masters, sites = read_lef([platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef",
                               platform / "bondpad_70x70.lef", *sorted(srams.glob("RM_IHPSG13_*.lef"))])
    site = sites[SITE]

    results = Results()
    start = Layout(arguments.start, masters, site[1])
    placed = Layout(arguments.placed, masters, site[1])
    pinout = read_pinout(arguments.pinout)
    setup = (Path(arguments.flow) / "setup.tcl").read_text()
    floorplan = (Path(arguments.flow) / "floorplan.tcl").read_text()

    print("Die and core")
    core = check_die(start, placed, pinout, site, results)
    print("Utilization")
    # The frozen core fixed the start utilization at 53% for the frozen
    # netlist. A later netlist is reported against it, not held to it.
    check_utilization(start, start.core(), results, "start", None)
    check_utilization(placed, core, results, "placed", None)
    print("Macros")
    check_macros(placed, core, results)
    check_keepouts(placed, results)
    check_settings(floorplan, results)
    print("Pads")
    check_pads(placed, pinout, results)
    print("Scan")
    check_scan(placed, results)
    print("Routing layers")
    check_layers(placed, setup, results)

    if results.misses:
        print(f"FLOORPLAN FAIL: {len(results.misses)} targets missed")
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
