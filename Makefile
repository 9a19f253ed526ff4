# ==============================================================================
# Makefile  --  Ortalis-CAL implementation flow on ASAP7 and IHP SG13G2
# ==============================================================================

KIT       ?= asap7
TAPS      ?=
RTL_DIR   ?= rtl
NUM_CORES ?= 4
OR_SEED   ?= 17

ifeq ($(filter $(KIT),asap7 ihp),)
$(error KIT must be asap7 or ihp)
endif
include flow/$(KIT)/floorplan.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/$(KIT)
STAMPS     = $(BUILD)/stamps
RESULTS    = $(BUILD)/results/$(PLATFORM_$(KIT))/ortalis_cal/base
LOGS       = $(BUILD)/logs/$(PLATFORM_$(KIT))/ortalis_cal/base

PLATFORM_asap7 = asap7
PLATFORM_ihp   = ihp-sg13g2

# The platform sets its own DONT_USE_CELLS, so ASAP7 takes the list from the
# command line. DFFHQx4 has no scan twin and would stop the scan swap.
DONT_USE_asap7 = DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
DONT_USE_ihp   =

# ABC maps ASAP7 to LVT and RVT only. Timing repair then takes SLVT where a
# path needs it, which keeps the SLVT share under the leakage cap.
SYNTH_DONT_USE_asap7 = DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL"
SYNTH_DONT_USE_ihp   =

ORFS_VARS = DESIGN_CONFIG=flow/$(KIT)/config.mk KIT=$(KIT) RTL_DIR=$(RTL_DIR) TAPS=$(TAPS) \
            WORK_HOME=$(BUILD) FLOW_VARIANT=base OR_SEED=$(OR_SEED) $(DONT_USE_$(KIT))
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# A stage runs again when the hash of its inputs, its settings and the stamp of
# the stage before it changes. File dates are not used.
RTL_FILES     = $(sort $(wildcard $(RTL_DIR)/*.sv))
KIT_FILES     = flow/common/config.mk flow/$(KIT)/config.mk
YOSYS_INPUTS  = $(KIT_FILES) $(RTL_FILES) flow/$(KIT)/clock_gate.v \
                flow/common/synth.mk flow/$(KIT)/synth.mk
SYNTH_INPUTS  = $(STAMPS)/yosys constraints/ortalis_$(KIT).sdc scripts/size_table.tcl scripts/units.tcl
FLOOR_INPUTS  = $(STAMPS)/synth flow/common/floorplan.mk flow/$(KIT)/floorplan.mk \
                scripts/units.tcl scripts/size_core.tcl scripts/scan_cells.tcl scripts/scan_swap.tcl \
                flow/common/floorplan.tcl flow/common/regions.tcl flow/$(KIT)/pdn.tcl
PLACE_INPUTS  = $(STAMPS)/floorplan flow/common/place.mk flow/$(KIT)/place.mk scripts/units.tcl \
                flow/common/place_slices.tcl scripts/place_slices.tcl \
                flow/common/place_scan.tcl scripts/scan_stitch.tcl scripts/scan_cells.tcl \
                flow/common/pins.tcl flow/common/place_ports.tcl flow/common/place_regions.tcl \
                flow/common/place_repair.tcl flow/common/regions.tcl

# stage NAME, input files, commands, settings of this stage alone
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo '$(ORFS_VARS)$(4)'; cat $(2); } | sha1sum | cut -c1-40 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	    echo "$(KIT) $(1): up to date"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    start=$$(date +%s); \
	    ( $(3) ) && \
	    echo "$$hash" > $(STAMPS)/$(1) && \
	    echo "$(KIT) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt; \
	fi
endef

.PHONY: all yosys synth floorplan place check check-slices ci clean
all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
yosys:
	$(call stage,yosys,$(YOSYS_INPUTS),\
	    $(ORFS) $(SYNTH_DONT_USE_$(KIT)) do-yosys-canonicalize do-yosys,\
	    $(SYNTH_DONT_USE_$(KIT)))

synth: yosys
	$(call stage,synth,$(SYNTH_INPUTS),\
	    cp constraints/ortalis_$(KIT).sdc $(RESULTS)/1_2_yosys.sdc && \
	    $(ORFS) do-1_synth && \
	    RESULTS_DIR=$(RESULTS) KIT=$(KIT) $(OPENROAD) scripts/size_table.tcl \
	        > $(LOGS)/size_table.log)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
floorplan: synth
	$(call stage,floorplan,$(FLOOR_INPUTS),\
	    mkdir -p $(BUILD)/floorplan && \
	    RESULTS_DIR=$(RESULTS) KIT=$(KIT) DESIGN_NAME=ortalis_cal OUT=$(BUILD)/floorplan \
	        $(OPENROAD) scripts/size_core.tcl > $(LOGS)/size_core.log && \
	    $(ORFS) do-floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),\
	    $(ORFS) do-place)

check:
	@env KIT=$(KIT) ODB=$(RESULTS)/3_place.odb LIMITS=signoff/ortalis_$(KIT).limits.toml \
	    $$($(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): \(.*\)/\1=\2/p') \
	    $(OPENROAD) scripts/check_floorplan.tcl

check-slices:
	@ODB=$(RESULTS)/3_place.odb SITES=$(RESULTS)/slice_sites.csv $(OPENROAD) scripts/check_slices.tcl

# ------------------------------------------------------------------------------
# Checks at every landing
# ------------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
