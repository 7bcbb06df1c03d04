#!/usr/bin/env python3
# ============================================================================
# grade_design.py
# Design file of a speed grade from design.json
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the output file instead of writing it")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Only the core clock differs between grades
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.output) as file:
                committed = file.read()
        except OSError as error:
            sys.exit(f"grade_design: {error}")
        if committed != text:
            sys.exit(f"grade_design: {args.output} differs from {args.design} at {args.period} ns; run make design-files")
        print(f"grade_design: {args.output} is {args.design} at {args.period} ns")
        return
    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
