#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Rebuilds the chip and runs the sign-off and the own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
FLOW_BUILD="${FLOW_BUILD:-build/flow}"
mkdir -p build/signoff
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/signoff/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  ${name}  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Layout from a clean flow folder
rm -rf "$FLOW_BUILD"
step layout            make gds FLOW_BUILD="$FLOW_BUILD" PNR_THREADS=8 SYNTH_THREADS=8

# The sign-off command, every check
step signoff           signoff run signoff/dufur.toml -D flow="$FLOW_BUILD" -j 8 --out build/signoff/full

# Own checks of what the command does not measure
step floorplan-targets make check-floorplan FLOW_BUILD="$FLOW_BUILD"
step gated-share       python3 scripts/gated_share.py "$FLOW_BUILD/final/dufur_chip.v"
step scan-shift        make scan-shift GL_NETLIST="$FLOW_BUILD/final/dufur_chip.v" GL_CHAINS="$FLOW_BUILD/stitch/scan_chains.txt"
step netlist-xcheck    make netlist-xcheck GL_NETLIST="$FLOW_BUILD/final/dufur_chip.v"
step power-ratios      make power POWER_STAGE=final FLOW_BUILD="$FLOW_BUILD" POWER_STRICT=1 POWER_THREADS=4
step ir-map            make ir-map FLOW_BUILD="$FLOW_BUILD" POWER_THREADS=4
step clock-insertion   make clock-insertion FLOW_BUILD="$FLOW_BUILD"
step idle-memories     make idle-memories

step fill-timing       make fill-timing FLOW_BUILD="$FLOW_BUILD" FILL_TIMING_STRICT=1 PNR_THREADS=4
step bist-netlist      make bist-netlist FLOW_BUILD="$FLOW_BUILD"
step bench-checks      make bench-checks
step reset-states      make reset-states

# Hand-off views of the final layout, checked against the sign-off run
step views             make views FLOW_BUILD="$FLOW_BUILD" PNR_THREADS=4
step views-check       make views-check FLOW_BUILD="$FLOW_BUILD" PNR_THREADS=4
step pinout-check      make pinout-check FLOW_BUILD="$FLOW_BUILD"

echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
((failed == 0))
