#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs every integration check and counts the results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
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

# Models and unit benches
step model                make model-test
step unit-infra           make unit-infra
step unit-chn             make unit-chn
step unit-fft             make unit-fft
step unit-loop            make unit-loop
step unit-pkt             make unit-pkt

# Locked limits, design, bench, coverage and mutants under the sign-off command
step function             make function-signoff

# Bench assertions on internal signals, BIST fault detection, random power-up
step bench-checks         make bench-checks
step bist-faults          make bist-faults
step reset-states         make reset-states

# Flow through global placement
step place                make place
step gated-share          make gated-share
step equivalence          make equiv
step early                make early
step floorplan-targets    make check-floorplan

# The 150 MHz grade: its design file, bench at its period, and its flow
# through global placement
step design-files         make design-files-check
step function-150         make function-signoff GRADE=150 FUNCTION_CHECKS=lock,design,bench
step place-150            make place GRADE=150
step early-150            make early GRADE=150
step floorplan-150        make check-floorplan GRADE=150

# The spare levels: their configurations and the ECO's scripts
step spare-configs        make spare-configs
step spare-scripts        make spare-script-tests

echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
((failed == 0))
