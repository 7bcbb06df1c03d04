#!/usr/bin/env bash
# ============================================================================
# spare_eco.sh
# Places and routes the spare clusters until the router closes
# ============================================================================
set -euo pipefail

build="$FLOW_BUILD"
work="$build/spare"
rounds="${SPARE_ROUNDS:-12}"
mkdir -p "$work"

# A cell beside a violation that the router leaves is placed elsewhere in
# the next round, and the places that failed add up
: > "$work/avoided.txt"
for ((round = 1; round <= rounds; round++)); do
    FLOW_INPUT="$SPARE_START" SPARE_AVOID="$work/avoided.txt" $PNR_RUN flow/spare.tcl > "$work/place_$round.log" 2>&1 \
        || { tail -n 20 "$work/place_$round.log"; exit 1; }
    grep '^spare:' "$work/place_$round.log"

    FLOW_INPUT="$work/dufur_chip.def" $PNR_RUN flow/spare_route.tcl > "$work/route_$round.log" 2>&1 \
        || { tail -n 20 "$work/route_$round.log"; exit 1; }
    summary=$(grep '^spare_route: [0-9]* violations' "$work/route_$round.log") \
        || { tail -n 20 "$work/route_$round.log"; echo "spare_eco: round $round did not finish"; exit 1; }
    echo "round $round: $summary"

    if [[ "$summary" == "spare_route: 0 violations"* ]]; then
        python3 flow/spare_splice.py --patched "$work/dufur_chip.def" --routed "$work/routed.def" --output "$work/spliced.def"
        exit 0
    fi
    if [[ ! -s "$work/avoid.txt" ]]; then
        echo "spare_eco: violations that no spare cell is blamed for"
        exit 1
    fi
    cat "$work/avoid.txt" >> "$work/avoided.txt"
done
echo "spare_eco: violations left after $rounds rounds"
exit 1
