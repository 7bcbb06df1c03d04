#!/usr/bin/env python3
# ============================================================================
# equiv_prepare.py
# Inputs and job file of the eqcheck equivalence step
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys
from pathlib import Path

STATEMENT_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def liberty_cells(paths):
    cells = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        cells.update(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
    return cells


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--pad-lib", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--scan-cell", action="append", default=[])
    parser.add_argument("--scan-data-pin", default="SCD")
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    args = parser.parse_args()

    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # Pad Liberty read as logic
    # The checker boxes every cell marked pad_cell, so a constant on scan_en
    # would stop at its pad and the scan flip-flops would see it free. The
    # copy drops that one attribute and keeps every function.
    libraries = [os.path.realpath(path) for path in args.lib]
    for path in args.pad_lib:
        source = Path(os.path.realpath(path))
        target = inputs / (source.stem + ".logic.lib")
        lines = source.read_text(errors="replace").splitlines(keepends=True)
        target.write_text("".join(line for line in lines if not re.match(r"\s*pad_cell\s*:", line)))
        libraries.append(str(target))
    known = liberty_cells(libraries)

    # Candidate copy
    # Bond pads have no Liberty view and sit on the port nets, so they are
    # dropped. The scan data pins are open until the chains are stitched, and
    # the checker refuses an open input, so they are tied low. With scan_en
    # held at 0 no flip-flop reads them.
    text = Path(args.netlist).read_text()
    statements = text.split(";")
    tied = 0
    dropped = 0
    physical = set()
    kept = []
    for statement in statements:
        match = re.match(r"(\s*)(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[2] in STATEMENT_WORDS:
            kept.append(statement)
            continue
        master = match[2]
        pins = match[4]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.drop):
            dropped += 1
            continue
        if master not in known and pins.strip() == "":
            physical.add(master)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.scan_cell):
            pin = args.scan_data_pin
            if re.search(rf"\.{pin}\s*\(\s*\)", pins):
                statement = re.sub(rf"\.{pin}\s*\(\s*\)", f".{pin}(1'b0)", statement)
                tied += 1
            elif not re.search(rf"\.{pin}\s*\(", pins):
                statement = statement.rstrip()[:-1] + f",\n    .{pin}(1'b0))"
                tied += 1
        kept.append(statement)
    candidate = inputs / f"{top}.v"
    candidate.write_text(";".join(kept))
    print(f"candidate: {dropped} bond pads dropped, {tied} open scan data pins tied low, "
          f"physical cells ignored: {' '.join(sorted(physical)) or 'none'}")

    # Hints of the synthesis run
    hints = []
    if args.hints and Path(args.hints, "hints.lec").is_file():
        shutil.rmtree(inputs / "hints", ignore_errors=True)
        shutil.copytree(os.path.realpath(args.hints), inputs / "hints")
        hints = ["in/hints"]
    else:
        print(f"no hints in {args.hints}, the search goes without them")

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{top}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"ignored_cells: {quoted(sorted(physical))}",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
