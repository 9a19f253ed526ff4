#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off and own checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
cores=${NUM_CORES:-6}
record=${RECORD:-}
release=${RELEASE:-}

# A release compares its figures with runs/signoff.csv, so it cannot write them
if [ -n "$record" ] && [ -n "$release" ]; then
    echo "signoff.sh: RECORD and RELEASE exclude each other; record in a run of its own first"
    exit 2
fi
levels=${LEVELS:-asap7 ihp}
passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1 ($logs/$1.txt)"
        tail -5 "$logs/$1.txt"
        failed=$((failed + 1))
    fi
}

# ------------------------------------------------------------------
# Both levels to GDS, side by side
# ------------------------------------------------------------------
# NUM_CORES_<level> sets one level's threads (default NUM_CORES, then 6), so
# that the two levels share the machine without oversubscribing it.
for level in $levels; do
    eval "level_cores=\${NUM_CORES_$level:-$cores}"
    make final KIT=$level NUM_CORES=$level_cores > "$logs/final_$level.txt" 2>&1 &
    eval "final_$level=$!"
done
for level in $levels; do
    eval "wait \$final_$level"; result final_$level $?
done

# ------------------------------------------------------------------
# Own checks on the final databases
# ------------------------------------------------------------------
for level in $levels; do
    platform=$([ $level = asap7 ] && echo asap7 || echo ihp-sg13g2)
    odb=build/$level/results/$platform/ortalis_cal/eco/6_final.odb
    make check KIT=$level CHECK_ODB=$odb > "$logs/floorplan_$level.txt" 2>&1
    result floorplan_$level $?
    make check-slices KIT=$level CHECK_ODB=$odb > "$logs/slices_$level.txt" 2>&1
    result slices_$level $?
    make clock-report KIT=$level > "$logs/clocks_$level.txt" 2>&1
    result clocks_$level $?
    make scan-sim KIT=$level > "$logs/scan_$level.txt" 2>&1
    result scan_$level $?
    make views KIT=$level > "$logs/views_$level.txt" 2>&1
    result views_$level $?
done
make -f tb/Makefile xcheck > "$logs/xcheck.txt" 2>&1
result xcheck $?

# ------------------------------------------------------------------
# Sign-off, every mode and corner
# ------------------------------------------------------------------
# The levels run one after the other: two mutation checks side by side once
# failed to start a bench script ("Text file busy").
for level in $levels; do
    signoff run signoff/ortalis_$level.toml ${record:+--record} ${release:+--release} \
        --out build/signoff/ortalis_$level > "$logs/signoff_$level.txt" 2>&1
    status=$?
    grep -q "^SIGNOFF PASS" "$logs/signoff_$level.txt" || status=1
    tail -1 "$logs/signoff_$level.txt"
    result signoff_$level $status
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
