#!/usr/bin/env python3
# ============================================================================
# spare_scripts.py
# Good and bad inputs for the spare ECO's scripts
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
LEF = [str(PLATFORM / "sg13g2_tech.lef"), str(PLATFORM / "sg13g2_stdcell.lef")]

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via_a + RECT Metal1 ( -100 -100 ) ( 100 100 ) ;
END VIAS
"""


def components(spare_x, spare_state="FIXED"):
    """Three logic cells and one cluster of a flip-flop, an inverter and a tie cell."""
    rows = [
        ("u_a", "sg13g2_inv_1", "PLACED", 10000, 10000),
        ("u_b", "sg13g2_nand2_1", "PLACED", 150000, 150000),
        ("u_c", "sg13g2_inv_1", "PLACED", 300000, 300000),
        ("spare_c00_dff_0", "sg13g2_sdfrbpq_1", spare_state, spare_x, 151200),
        ("spare_c00_inv_0", "sg13g2_inv_1", spare_state, spare_x + 20000, 151200),
        ("spare_c00_tie_0", "sg13g2_tielo", spare_state, spare_x + 24000, 151200),
    ]
    text = f"COMPONENTS {len(rows)} ;\n"
    for name, master, state, x, y in rows:
        text += f"    - {name} {master} + {state} ( {x} {y} ) N ;\n"
    return text + "END COMPONENTS\n"


def nets(routed):
    wiring = "\n      + ROUTED Metal2 ( 170000 153000 ) ( 175000 153000 )" if routed else ""
    return ("NETS 2 ;\n"
            "    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL\n"
            "      + ROUTED Metal2 ( 10000 12000 ) ( 150000 12000 ) ;\n"
            "    - spare_c00_low_0 ( spare_c00_tie_0 L_LO ) ( spare_c00_dff_0 D ) ( spare_c00_inv_0 A ) + USE SIGNAL"
            f"{wiring} ;\n"
            "END NETS\nEND DESIGN\n")


# A bad input must fail the check itself (exit 1), not its command line
def run(name, command, should_pass):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    expected = 0 if should_pass else 1
    verdict = "ok  " if result.returncode == expected else "MISS"
    print(f"{verdict}  {name}: exit {result.returncode}, expected {expected}")
    if result.returncode != expected:
        print(result.stdout[-2000:], result.stderr[-2000:])
    return result.returncode == expected


def main():
    work = Path(tempfile.mkdtemp(prefix="spare_scripts_"))
    patched = work / "patched.def"
    routed = work / "routed.def"
    unrouted = work / "unrouted.def"
    spread = work / "spread.def"
    loose = work / "loose.def"
    patched.write_text(HEAD + components(160000) + nets(False))
    routed.write_text(HEAD + components(160000) + nets(True))
    unrouted.write_text(HEAD + components(160000) + nets(False))
    spread.write_text(HEAD + components(60000).replace("( 80000 151200 )", "( 260000 151200 )") + nets(True))
    loose.write_text(HEAD + components(160000, "UNPLACED").replace("+ UNPLACED ( 160000 151200 ) N", "+ UNPLACED")
                     .replace("+ UNPLACED ( 180000 151200 ) N", "+ UNPLACED").replace("+ UNPLACED ( 184000 151200 ) N", "+ UNPLACED")
                     + nets(True))

    splice = [sys.executable, "flow/spare_splice.py", "--patched", str(patched), "--output", str(work / "out.def")]
    figures = [sys.executable, "scripts/spare_figures.py"]
    results = [
        run("splice of a routed spare net", splice + ["--routed", str(routed)], True),
        run("splice of an unrouted spare net", splice + ["--routed", str(unrouted)], False),
        run("figures of a compact cluster", figures + [str(routed), "--lef", *LEF], True),
        run("figures of a cluster 200 um wide", figures + [str(spread), "--lef", *LEF], False),
        run("figures of unplaced spares", figures + [str(loose), "--lef", *LEF], False),
    ]
    spliced = (work / "out.def").read_text() if (work / "out.def").exists() else ""
    results.append(run("spliced wiring present", ["grep", "-q", "ROUTED Metal2 ( 170000", str(work / "out.def")], True)
                   if spliced else False)
    shutil.rmtree(work)
    print(f"spare scripts: {sum(results)} of {len(results)} as expected")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
