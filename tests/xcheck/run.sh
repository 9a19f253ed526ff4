#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh  Icarus four-state check of the control outputs
# ------------------------------------------------------------------
# Usage: tests/xcheck/run.sh [plusargs], from the repository root.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"
rtl="rtl/ortalis_pkg.sv $(ls rtl/*.sv | grep -v '/ortalis_pkg.sv$' | tr '\n' ' ')"

# Icarus warns about constant selects in always_comb; they are harmless here
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $rtl tests/xcheck/xcheck_tb.sv \
    2> >(grep -v "sorry: constant selects" >&2)
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
