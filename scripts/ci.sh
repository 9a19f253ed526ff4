#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh  Checks made at every landing
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1 (build/ci/$1.txt)"
        tail -20 "build/ci/$1.txt"
        failed=$((failed + 1))
    fi
}

# Function checks and the flow side by side
for level in asap7 ihp; do
    make place KIT=$level NUM_CORES=4 > build/ci/place_$level.txt 2>&1 &
    eval "place_$level=$!"
done

# The two function runs go one after the other. Run side by side, the
# mutation check of one once failed to start a bench script ("Text file
# busy").
for level in asap7 ihp; do
    signoff run signoff/ortalis_$level.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/$level.function > build/ci/function_$level.txt 2>&1
    result function_$level $?
done
for level in asap7 ihp; do
    eval "wait \$place_$level"; result place_$level $?
done

# Constraints on the placed database, floorplan and scan targets
for level in asap7 ihp; do
    platform=$([ $level = asap7 ] && echo asap7 || echo ihp-sg13g2)
    odb=build/$level/results/$platform/ortalis_cal/base/3_place.odb
    signoff run signoff/ortalis_$level.toml --early "$odb" \
        --out build/signoff/$level.early > build/ci/early_$level.txt 2>&1
    status=$?
    grep -q "^SIGNOFF PARTIAL" build/ci/early_$level.txt || status=1
    result early_$level $status
    make check KIT=$level > build/ci/floorplan_$level.txt 2>&1
    result floorplan_$level $?
    make check-slices KIT=$level > build/ci/slices_$level.txt 2>&1
    result slices_$level $?
done

# Scan shift through the placed netlist, the clock report's and the scan
# check's failure on bad inputs
for level in asap7 ihp; do
    platform=$([ $level = asap7 ] && echo asap7 || echo ihp-sg13g2)
    results=build/$level/results/$platform/ortalis_cal/base
    echo "read_db $results/3_place.odb; write_verilog build/ci/${level}_place.v" > build/ci/${level}_netlist.tcl
    openroad -no_init -no_splash -threads 1 -exit build/ci/${level}_netlist.tcl > build/ci/netlist_$level.txt 2>&1
    make scan-sim KIT=$level NETLIST=build/ci/${level}_place.v > build/ci/scan_$level.txt 2>&1
    result scan_$level $?
    make scan-sim-fails KIT=$level NETLIST=build/ci/${level}_place.v > build/ci/scan_fails_$level.txt 2>&1
    result scan_fails_$level $?
    make clock-report-fails KIT=$level NUM_CORES=2 > build/ci/clock_fails_$level.txt 2>&1
    result clock_fails_$level $?
done

# Four-state check of the control outputs
make -f tb/Makefile xcheck > build/ci/xcheck.txt 2>&1
result xcheck $?

# Configuration reads against the tables, at both kits' clocks
make read-review-bench > build/ci/read_review.txt 2>&1
result read_review $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
