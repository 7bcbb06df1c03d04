#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Rebuilds all four levels and runs sign-off and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff
results=build/signoff/steps.txt
: > "$results"
started=$SECONDS

# A step's verdict goes to the results file, since the levels run side by
# side in shells of their own
step() {
    local name="$1"
    shift
    local log="build/signoff/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  ${name}" >> "$results"
        echo "PASS  ${name}  ($((SECONDS - start)) s)"
    else
        echo "FAIL  ${name}" >> "$results"
        echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Release 1.0, the 150 MHz grade, and each with spare cells, in build
# folders of their own
declare -A grade=([dufur]="" [dufur_150]=150 [dufur_spare]="" [dufur_150_spare]=150)
declare -A spare=([dufur]="" [dufur_150]="" [dufur_spare]=1 [dufur_150_spare]=1)
declare -A build=([dufur]=build [dufur_150]=build/grade_150 [dufur_spare]=build/spare [dufur_150_spare]=build/grade_150_spare)

# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------

# Four levels share the machine, so each tool gets four threads
checks() {
    local level="$1"
    local g="${grade[$level]}"
    local s="${spare[$level]}"
    local b="${build[$level]}"
    local flow="$b/flow"
    local base="build${g:+/grade_$g}/flow"

    # The sign-off command, every check and the release bars. A run holds
    # about 10 GB with its DRC, so a grade's two levels take turns.
    step "signoff_${level}"           flock "build/signoff/grade${g}.lock" \
                                      signoff run "signoff/${level}.toml" -D flow="$flow" -j 4 --release --out "$b/signoff/full"

    # Own checks of what the command does not measure
    step "floorplan-targets_${level}" make check-floorplan GRADE="$g" SPARE="$s"
    step "gated-share_${level}"       python3 scripts/gated_share.py "$flow/final/dufur_chip.v"
    step "scan-shift_${level}"        make scan-shift GRADE="$g" SPARE="$s" GL_NETLIST="$flow/final/dufur_chip.v" GL_CHAINS="$base/stitch/scan_chains.txt"
    step "netlist-xcheck_${level}"    make netlist-xcheck GRADE="$g" SPARE="$s" GL_NETLIST="$flow/final/dufur_chip.v"
    step "power-ratios_${level}"      make power GRADE="$g" SPARE="$s" POWER_STAGE=final POWER_STRICT=1 POWER_THREADS=4
    step "ir-map_${level}"            make ir-map GRADE="$g" SPARE="$s" POWER_STAGE=final POWER_THREADS=4
    step "clock-insertion_${level}"   make clock-insertion GRADE="$g" SPARE="$s"
    step "idle-memories_${level}"     make idle-memories GRADE="$g" SPARE="$s"

    step "fill-timing_${level}"       make fill-timing GRADE="$g" SPARE="$s" FILL_TIMING_STRICT=1 PNR_THREADS=4
    step "fill-slack_${level}"        make fill-slack GRADE="$g" SPARE="$s" PNR_THREADS=4
    step "bist-netlist_${level}"      make bist-netlist GRADE="$g" SPARE="$s"
    step "bench-checks_${level}"      make bench-checks GRADE="$g" SPARE="$s"
    step "reset-states_${level}"      make reset-states GRADE="$g" SPARE="$s"

    # The spare clusters' figures
    if [[ -n "$s" ]]; then
        step "spare-figures_${level}" make spare-figures GRADE="$g" SPARE="$s"
    fi

    # Hand-off views of the final layout, checked against the sign-off run
    step "views_${level}"             make views GRADE="$g" SPARE="$s" PNR_THREADS=4
    step "views-check_${level}"       make views-check GRADE="$g" SPARE="$s" PNR_THREADS=4
    step "link-clear_${level}"        make link-clear GRADE="$g" SPARE="$s"
    step "pinout-check_${level}"      make pinout-check GRADE="$g" SPARE="$s"
    step "tm2-space_${level}"         make tm2-space GRADE="$g" SPARE="$s"
}

# ----------------------------------------------------------------------------
# Layouts and checks
# ----------------------------------------------------------------------------

# Each grade is rebuilt from a clean flow folder, and its spare layout is
# made from its final layout. A level's checks start once its layout is
# there, while the spare layout is being made.
grade_line() {
    local base="$1"
    local with_spares="$2"
    local g="${grade[$base]}"
    local checks_pid=""
    local spare_pid=""

    step "layout_${base}" make gds GRADE="$g" PNR_THREADS=4 SYNTH_THREADS=4
    if grep -qx "PASS  layout_${base}" "$results"; then
        checks "$base" &
        checks_pid=$!
        step "layout_${with_spares}" make gds GRADE="$g" SPARE=1 PNR_THREADS=4
        if grep -qx "PASS  layout_${with_spares}" "$results"; then
            checks "$with_spares" &
            spare_pid=$!
        fi
    fi
    wait $checks_pid $spare_pid
}

for level in "${!build[@]}"; do
    rm -rf "${build[$level]}/flow"
    mkdir -p "${build[$level]}"
done

grade_line dufur dufur_spare &
first=$!
grade_line dufur_150 dufur_150_spare &
second=$!
wait $first $second

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
if ((failed > 0)); then
    echo "failed: $(grep '^FAIL' "$results" | cut -c7- | tr '\n' ' ')"
fi
echo "signoff: ${passed} passed, ${failed} failed, $(((SECONDS - started) / 60)) min"
((failed == 0 && passed > 0))
