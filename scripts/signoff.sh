#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Rebuilds both grades and runs sign-off and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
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

# Release 1.0 and the 150 MHz grade, each in its own build folder
levels=(dufur dufur_150)
declare -A grade=([dufur]="" [dufur_150]=150)
declare -A build=([dufur]=build [dufur_150]=build/grade_150)
declare -A layout_pid=()

# Both layouts from clean flow folders, side by side
layout_started=$SECONDS
for level in "${levels[@]}"; do
    rm -rf "${build[$level]}/flow"
    mkdir -p "${build[$level]}"
    make gds GRADE="${grade[$level]}" PNR_THREADS=8 SYNTH_THREADS=8 >"build/signoff/layout_${level}.log" 2>&1 &
    layout_pid[$level]=$!
done
for level in "${levels[@]}"; do
    wait "${layout_pid[$level]}"
    step "layout_${level}" test "$?" = 0
done
echo "      both layouts in $((SECONDS - layout_started)) s"

for level in "${levels[@]}"; do
    g="${grade[$level]}"
    b="${build[$level]}"
    flow="$b/flow"

    # The sign-off command, every check
    step "signoff_${level}"           signoff run "signoff/${level}.toml" -D flow="$flow" -j 8 --out "$b/signoff/full"

    # Own checks of what the command does not measure
    step "floorplan-targets_${level}" make check-floorplan GRADE="$g"
    step "gated-share_${level}"       python3 scripts/gated_share.py "$flow/final/dufur_chip.v"
    step "scan-shift_${level}"        make scan-shift GRADE="$g" GL_NETLIST="$flow/final/dufur_chip.v" GL_CHAINS="$flow/stitch/scan_chains.txt"
    step "netlist-xcheck_${level}"    make netlist-xcheck GRADE="$g" GL_NETLIST="$flow/final/dufur_chip.v"
    step "power-ratios_${level}"      make power GRADE="$g" POWER_STAGE=final POWER_STRICT=1 POWER_THREADS=4
    step "ir-map_${level}"            make ir-map GRADE="$g" POWER_STAGE=final POWER_THREADS=4
    step "clock-insertion_${level}"   make clock-insertion GRADE="$g"
    step "idle-memories_${level}"     make idle-memories GRADE="$g"

    step "fill-timing_${level}"       make fill-timing GRADE="$g" FILL_TIMING_STRICT=1 PNR_THREADS=4
    step "bist-netlist_${level}"      make bist-netlist GRADE="$g"
    step "bench-checks_${level}"      make bench-checks GRADE="$g"
    step "reset-states_${level}"      make reset-states GRADE="$g"

    # Hand-off views of the final layout, checked against the sign-off run
    step "views_${level}"             make views GRADE="$g" PNR_THREADS=4
    step "views-check_${level}"       make views-check GRADE="$g" PNR_THREADS=4
    step "pinout-check_${level}"      make pinout-check GRADE="$g"
done

echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
((failed == 0))
