# ------------------------------------------------------------------
# Makefile  Testbench, model checks, fill error and four-state check
# ------------------------------------------------------------------
# Run from anywhere: make -f tb/Makefile bench (or make -C tb bench).

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT   := $(ROOT)/build/tb
SHELL := /bin/bash

PERIOD_NS ?= 0.8888
RTL       := $(ROOT)/rtl/ortalis_pkg.sv $(filter-out %/ortalis_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODEL     := $(ROOT)/model/ortalis_model.sv
BENCH     := $(ROOT)/tb/adc_stimulus_pkg.sv $(ROOT)/tb/ortalis_tb.sv
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND \
             -Wno-WIDTHTRUNC -Wno-TIMESCALEMOD -j 8

# One run per entry, as the sign-off bench runs them
RUNS := "+test=workload +seed=1" "+test=resets +seed=2" "+test=settings +seed=3" \
        "+test=backpressure +seed=4" "+test=o1 +seed=5" "+test=o2 +seed=6" "+test=o3 +seed=7" \
        "+test=l1 +seed=8" "+test=l2 +seed=9" "+test=l3 +seed=10" "+test=mixed +seed=11" \
        "+test=testmode +seed=12"

.PHONY: bench model-check fill-error xcheck xcheck-fails

# ------------------------------------------------------------------
# Testbench on the RTL
# ------------------------------------------------------------------
$(OUT)/bench/Vortalis_tb: $(RTL) $(MODEL) $(BENCH) $(ROOT)/tb/ortalis_tb_tests.svh
	@mkdir -p $(OUT)
	$(VERILATOR) -I$(ROOT)/rtl -I$(ROOT)/tb $(RTL) $(MODEL) $(BENCH) --top-module ortalis_tb \
	    -Mdir $(OUT)/bench > $(OUT)/bench.build.log 2>&1 || { tail -20 $(OUT)/bench.build.log; exit 1; }

bench: $(OUT)/bench/Vortalis_tb
	@cd $(ROOT); failed=0; start=$$(date +%s.%N); \
	for run in $(RUNS); do \
	    t0=$$(date +%s.%N); \
	    $(OUT)/bench/Vortalis_tb $$run +period_ns=$(PERIOD_NS) > $(OUT)/run.log 2>&1; \
	    last=$$(grep -v '^- ' $(OUT)/run.log | grep -v '^$$' | tail -n 1); \
	    printf '%-32s %-11s %6.2f s\n' "$$run" "$$last" $$(echo "$$(date +%s.%N) - $$t0" | bc); \
	    grep '^FIGURE' $(OUT)/run.log || true; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(OUT)/run.log; then \
	        grep '^ERROR' $(OUT)/run.log | head -5; failed=1; fi; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# ------------------------------------------------------------------
# Model formulas and schedule
# ------------------------------------------------------------------
model-check:
	@mkdir -p $(OUT)
	$(VERILATOR) $(ROOT)/rtl/ortalis_pkg.sv $(MODEL) $(ROOT)/tests/model/model_check.sv \
	    --top-module model_check -Mdir $(OUT)/model > $(OUT)/model.build.log 2>&1
	$(OUT)/model/Vmodel_check | grep '^MODEL'
	$(OUT)/model/Vmodel_check | grep -q '^MODEL PASS'

# ------------------------------------------------------------------
# Fill error on band-limited noise, about a minute
# ------------------------------------------------------------------
fill-error:
	@mkdir -p $(OUT)
	$(VERILATOR) -O3 $(ROOT)/rtl/ortalis_pkg.sv $(MODEL) $(ROOT)/tb/adc_stimulus_pkg.sv \
	    $(ROOT)/tb/fill_error.sv --top-module fill_error -Mdir $(OUT)/fill > $(OUT)/fill.build.log 2>&1
	$(OUT)/fill/Vfill_error | grep -v '^- '

# ------------------------------------------------------------------
# Four-state check, and its failure with a reset pin left high
# ------------------------------------------------------------------
xcheck:
	$(ROOT)/tests/xcheck/run.sh

xcheck-fails:
	! $(ROOT)/tests/xcheck/run.sh +no_core_reset
