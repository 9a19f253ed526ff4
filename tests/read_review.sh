#!/usr/bin/env bash
# ------------------------------------------------------------------
# read_review.sh  Read review bench runs and failing mutants
# ------------------------------------------------------------------
# Usage: tests/read_review.sh bench [RTL_DIR], or tests/read_review.sh fails
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-bench}
rtl_dir=${2:-rtl}
asap7="+fab_period_ns=2.5 +period_ns=0.8888"
ihp="+fab_period_ns=20 +period_ns=5.464"

for tool in verilator iverilog vvp timeout bc; do
    command -v "$tool" > /dev/null || { echo "read-review: $tool not found"; exit 1; }
done

# Simulator, plusargs and clocks of each run. The ratio runs take a core
# period of 1.5 and 1.2 fabric periods, outside both kits.
runs=(
    "verilator|+test=segment +seed=1|$asap7"
    "verilator|+test=coefficient +seed=2|$asap7"
    "verilator|+test=resets +seed=3|$asap7"
    "verilator|+test=ratio +seed=4|+fab_period_ns=2.5 +period_ns=3.75"
    "verilator|+test=ratio +seed=6|+fab_period_ns=2.5 +period_ns=3"
    "icarus|+test=unknown +seed=5|$asap7"
    "verilator|+test=segment +seed=1|$ihp"
    "verilator|+test=coefficient +seed=2|$ihp"
    "verilator|+test=resets +seed=3|$ihp"
    "verilator|+test=ratio +seed=4|+fab_period_ns=20 +period_ns=30"
    "verilator|+test=ratio +seed=6|+fab_period_ns=20 +period_ns=24"
    "icarus|+test=unknown +seed=5|$ihp"
)

# ----------------------------------------------------------------
# Build
# ----------------------------------------------------------------
build() {
    local rtl=$1 out=$2 simulators=$3 files
    mkdir -p "$out"
    files="$rtl/ortalis_pkg.sv $(ls "$rtl"/*.sv | grep -v '/ortalis_pkg.sv$' | tr '\n' ' ')"
    [[ $simulators == *verilator* ]] && { verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        -Wno-TIMESCALEMOD -j 4 -I"$rtl" $files tests/read_review_tb.sv --top-module read_review_tb \
        -Mdir "$out/verilator" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; return 1; }; }

    # Icarus warns about constant selects in always_comb; they are harmless here
    [[ $simulators == *icarus* ]] && { iverilog -g2012 -o "$out/review.vvp" -s read_review_tb $files \
        tests/read_review_tb.sv > "$out/icarus.log" 2>&1 || { grep -v "sorry: constant selects" "$out/icarus.log" \
        | tail -20; return 1; }; }
    return 0
}

# ----------------------------------------------------------------
# One run, whose verdict is its last line
# ----------------------------------------------------------------
run() {
    local out=$1 simulator=$2 plusargs=$3 clocks=$4 log=$5 t0
    t0=$(date +%s.%N)
    if [ "$simulator" = verilator ]; then
        timeout 600 "$out/verilator/Vread_review_tb" $plusargs $clocks > "$log" 2>&1
    else
        timeout 600 vvp -n "$out/review.vvp" $plusargs $clocks > "$log" 2>&1
    fi
    echo "$(date +%s.%N) - $t0" | bc > "$log.seconds"
}

verdict() {
    grep -v -e '^- ' -e '\$finish called' -e '^$' "$1" | tail -n 1
}

# ----------------------------------------------------------------
# bench: every run must pass
# ----------------------------------------------------------------
if [ "$mode" = bench ]; then
    out=build/read_review
    start=$(date +%s.%N)
    rm -f "$out"/run_*.log*
    build "$rtl_dir" "$out" verilator,icarus || exit 1

    # The Icarus runs take longest, so they run beside the Verilator runs
    for i in "${!runs[@]}"; do
        IFS='|' read -r simulator plusargs clocks <<< "${runs[$i]}"
        [ "$simulator" = icarus ] && run "$out" "$simulator" "$plusargs" "$clocks" "$out/run_$i.log" &
    done
    for i in "${!runs[@]}"; do
        IFS='|' read -r simulator plusargs clocks <<< "${runs[$i]}"
        [ "$simulator" = verilator ] && run "$out" "$simulator" "$plusargs" "$clocks" "$out/run_$i.log"
    done
    wait

    failed=0
    for i in "${!runs[@]}"; do
        IFS='|' read -r simulator plusargs clocks <<< "${runs[$i]}"
        log=$out/run_$i.log
        result=$(verdict "$log")
        printf '%-9s %-26s %-37s %-11s %6.2f s\n' "$simulator" "$plusargs" "$clocks" "$result" "$(cat "$log.seconds")"
        grep -v -e '^- ' -e '\$finish called' -e '^test ' -e '^ERROR' -e '^BENCH' -e '^outside' "$log" | sed 's/^/    /'
        if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
            grep '^ERROR' "$log" | head -5
            failed=1
        fi
    done
    printf 'build and all runs %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
    exit $failed
fi

# ----------------------------------------------------------------
# fails: each mutant must fail each of its runs
# ----------------------------------------------------------------
# live     read_data at E + 1 from the segment table's value, the contents after E
# stamp    the stamp one edge late
# busy     a second access issued in the cycle before the acknowledge rises
# unknown  the stamp register loaded by writes only, unknown after the first read
mutants=(
    "live|ortalis_access.sv|s/access_region\[REGION_SEGMENT\]}} \& segment_extended)/access_region[REGION_SEGMENT]}} \& segment_value)/|verilator,+test=segment +seed=1"
    "stamp|ortalis_access.sv|s/stamp <= edge_count;/stamp <= edge_count + 16'd1;/|verilator,+test=segment +seed=1;verilator,+test=resets +seed=3"
    "busy|ortalis_access.sv|s/ \& ~reading \& ~finishing;/ \& ~reading;/|verilator,+test=coefficient +seed=2;verilator,+test=resets +seed=3"
    "unknown|ortalis_access.sv|s/if (writing . reading) begin/if (writing) begin/|icarus,+test=unknown +seed=5"
)

if [ "$mode" != fails ]; then
    echo "read-review: unknown mode $mode"
    exit 1
fi

start=$(date +%s.%N)
status=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file expression mutant_runs <<< "$entry"
    out=build/read_review_fails/$name
    rm -rf "$out"
    mkdir -p "$out/rtl"
    cp rtl/*.sv "$out/rtl/"
    sed -i "$expression" "$out/rtl/$file"
    if cmp -s "rtl/$file" "$out/rtl/$file"; then
        echo "read-review-fails: mutant $name no longer applies to rtl/$file"
        status=1
        continue
    fi
    build "$out/rtl" "$out" "$mutant_runs" || { echo "read-review-fails: mutant $name does not build"; status=1; continue; }
    IFS=';' read -r -a list <<< "$mutant_runs"
    for item in "${list[@]}"; do
        IFS=',' read -r simulator plusargs <<< "$item"
        for clocks in "$asap7" "$ihp"; do
            run "$out" "$simulator" "$plusargs" "$clocks" "$out/run.log"
            result=$(verdict "$out/run.log")
            if [ "$result" = "BENCH FAIL" ]; then
                printf 'mutant %-8s %-9s %-26s %-37s failed as it must\n' "$name" "$simulator" "$plusargs" "$clocks"
                grep '^summary' "$out/run.log" | sed 's/^/    /'
                grep '^ERROR' "$out/run.log" | head -2 | sed 's/^/    /'
            else
                printf 'mutant %-8s %-9s %-26s %-37s ended with "%s"\n' "$name" "$simulator" "$plusargs" "$clocks" \
                    "$result"
                status=1
            fi
        done
    done
done
printf 'builds and all runs %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
exit $status
