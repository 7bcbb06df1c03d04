#!/usr/bin/env python3
# ============================================================================
# retimed_registers.py
# Registers that synthesis merged or re-encoded
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

RECORD_NAME = "registers.tsv"
COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]

# Fates of the register record. Kept, copied and unread bits pair with the
# RTL or leave the comparison, and made bits carry no RTL name.
PAIRED = {"kept", "alike", "copied"}
UNREAD = {"twin"}
CHANGED = {"merged", "moved", "unknown"}
FATES = PAIRED | UNREAD | CHANGED | {"removed", "made"}
POLARITIES = {"same", "inverted", "-"}

INDEX = re.compile(r"^(.*)\[(\d+)\]$")


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def record_path(path):
    if os.path.isdir(path):
        path = os.path.join(path, RECORD_NAME)
    if not os.path.isfile(path):
        raise RecordError(f"{path}: no register record")
    return path


def read_record(path):
    header = False
    rows = []
    with open(path, encoding="utf-8", errors="replace") as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                if line.lstrip("# ").split("\t") == COLUMNS:
                    header = True
                continue
            if not header:
                raise RecordError(f"{path}:{number}: register line before the column header")
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                raise RecordError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["fate"] not in FATES:
                raise RecordError(f"{path}:{number}: unknown fate '{row['fate']}'")
            if row["polarity"] not in POLARITIES:
                raise RecordError(f"{path}:{number}: unknown polarity '{row['polarity']}'")
            if row["source"] in ("", "-") and row["fate"] != "made":
                raise RecordError(f"{path}:{number}: no source name")
            rows.append(row)
    if not header:
        raise RecordError(f"{path}: no column header, so this is not a register record")
    if not rows:
        raise RecordError(f"{path}: the record lists no register")
    return rows


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

def reason_of(row):
    fate = row["fate"]
    if fate in CHANGED:
        return fate
    if fate == "removed" and row["detail"] != "unused":
        return "removed, " + row["detail"]
    return None


def signoff_name(source):
    return source.replace("/", ".")


# Bits of a vector or array give way to its name where all of them are listed
def collapse(names, universe):
    names = set(names)
    universe = set(universe)
    while True:
        members = defaultdict(set)
        for name in universe:
            match = INDEX.match(name)
            if match:
                members[match.group(1)].add(name)
        whole = {base for base, bits in members.items() if bits <= names}
        if not whole:
            return sorted(names)
        for base in whole:
            names -= members[base]
            universe -= members[base]
            names.add(base)
            universe.add(base)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Registers that synthesis merged or re-encoded")
    parser.add_argument("record", help="register record, or the synthesis folder that holds it")
    parser.add_argument("--toml", action="store_true",
                        help="print a registers list for [[retimed]], vectors joined")
    arguments = parser.parse_args()

    try:
        path = record_path(arguments.record)
        rows = read_record(path)
    except (OSError, RecordError) as error:
        print(f"retimed_registers: {error}", file=sys.stderr)
        return 1

    # Bits that no RTL register pairs with
    listed = {}
    for row in rows:
        reason = reason_of(row)
        if reason is not None:
            listed[signoff_name(row["source"])] = reason

    # Output
    if arguments.toml:
        universe = [signoff_name(row["source"]) for row in rows if row["fate"] != "made"]
        names = collapse(listed, universe)
        print("registers = [" + ", ".join(f'"{name}"' for name in names) + "]")
    else:
        for name in sorted(listed):
            print(f"{name}\t{listed[name]}")

    fates = Counter(row["fate"] for row in rows)
    summary = ", ".join(f"{count} {fate}" for fate, count in sorted(fates.items()))
    print(f"retimed_registers: {path}: {len(rows)} bits ({summary}), {len(listed)} listed",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
