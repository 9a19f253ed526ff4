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
FINAL      = $(BUILD)/results/$(PLATFORM_$(KIT))/ortalis_cal/eco
LOGS       = $(BUILD)/logs/$(PLATFORM_$(KIT))/ortalis_cal/base

PLATFORM_asap7 = asap7
PLATFORM_ihp   = ihp-sg13g2

# The platform sets its own DONT_USE_CELLS, so each kit takes the list from
# the command line. DFFHQx4 has no scan twin and would stop the scan swap.
# IHP adds sg13g2_buf_1 to the platform's list: repair had strung five of
# them at 70 to 160 fF each on an entry select net, the worst path of run R2.
DONT_USE_asap7 = DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"
DONT_USE_ihp   = DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1"

# ABC maps ASAP7 to LVT and RVT only. Timing repair then takes SLVT where a
# path needs it, which keeps the SLVT share under the leakage cap.
SYNTH_DONT_USE_asap7 = DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL"
SYNTH_DONT_USE_ihp   = DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1"

ORFS_VARS = DESIGN_CONFIG=flow/$(KIT)/config.mk KIT=$(KIT) RTL_DIR=$(RTL_DIR) TAPS=$(TAPS) \
            WORK_HOME=$(BUILD) FLOW_VARIANT=base OR_SEED=$(OR_SEED) $(DONT_USE_$(KIT))
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS) NUM_CORES=$(NUM_CORES)
ORFS_ECO  = $(ORFS) FLOW_VARIANT=eco
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# A stage runs again when the hash of its inputs, its settings and the stamp of
# the stage before it changes. File dates are not used.
RTL_FILES     = $(sort $(wildcard $(RTL_DIR)/*.sv))
KIT_FILES     = flow/common/config.mk flow/$(KIT)/config.mk
YOSYS_INPUTS  = $(KIT_FILES) $(RTL_FILES) flow/$(KIT)/clock_gate.v $(wildcard flow/$(KIT)/synth.tcl) \
                flow/common/synth.mk flow/$(KIT)/synth.mk
SYNTH_INPUTS  = $(STAMPS)/yosys constraints/ortalis_$(KIT).sdc scripts/size_table.tcl scripts/units.tcl
FLOOR_INPUTS  = $(STAMPS)/synth flow/common/floorplan.mk flow/$(KIT)/floorplan.mk \
                scripts/units.tcl scripts/size_core.tcl scripts/scan_cells.tcl scripts/scan_swap.tcl \
                flow/common/floorplan.tcl flow/common/regions.tcl flow/$(KIT)/pdn.tcl \
                flow/common/layer_rc.tcl \
                $(wildcard flow/$(KIT)/make_tracks.tcl) $(wildcard flow/$(KIT)/floorplan_*.tcl)
PLACE_INPUTS  = $(STAMPS)/floorplan flow/common/place.mk flow/$(KIT)/place.mk scripts/units.tcl \
                flow/common/place_trees.tcl scripts/fanout_tree.tcl \
                flow/common/place_slices.tcl scripts/place_slices.tcl flow/common/place_array.tcl \
                flow/common/place_scan.tcl scripts/scan_stitch.tcl scripts/scan_cells.tcl \
                flow/common/pins.tcl flow/common/place_ports.tcl flow/common/place_regions.tcl \
                flow/common/place_repair.tcl flow/common/regions.tcl scripts/remove_chains.tcl \
                flow/common/pins_fixed.tcl $(wildcard views/$(KIT)/ortalis_cal_pins_*.csv) \
                $(wildcard flow/$(KIT)/place_*.tcl)
CTS_INPUTS    = $(STAMPS)/place flow/common/cts.mk flow/$(KIT)/cts.mk constraints/ortalis_$(KIT).sdc \
                flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/clock_split.tcl \
                flow/common/clock_trim.tcl \
                scripts/scan_cells.tcl scripts/remove_chains.tcl
GRT_INPUTS    = $(STAMPS)/cts flow/common/route.mk flow/$(KIT)/route.mk \
                $(wildcard flow/$(KIT)/grt_layers.tcl)
ROUTE_INPUTS  = $(STAMPS)/grt
ECO_INPUTS    = $(STAMPS)/route flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/extract_rc.tcl flow/common/clock_split.tcl
ECO2_INPUTS   = $(STAMPS)/eco flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/extract_rc.tcl
LAST_ECO      = $(if $(filter 1,$(ECO2_$(KIT))),eco2,eco)
FINAL_INPUTS  = $(STAMPS)/$(LAST_ECO) $(wildcard flow/$(KIT)/final_rc.tcl)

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

.PHONY: all yosys synth synth-timing floorplan place cts grt route eco eco2 final check check-depth check-slices clock-report clock-report-fails correlate pictures ci signoff clean
all: final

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

# Slow-corner timing of the synthesized netlist, with ideal clocks and no
# wires: the worst path of each miss class and its depth in cells, to judge
# what synthesis makes of the adders before any layout.
synth-timing: yosys
	@mkdir -p $(BUILD)/synth_timing
	@env NETLIST=$(RESULTS)/1_2_yosys.v LIBS="$(call orfs_value,$(SLOW_LIBS_$(KIT)))" \
	    SDC=constraints/ortalis_$(KIT).sdc OUT=$(BUILD)/synth_timing \
	    sta -no_init -no_splash -exit scripts/synth_timing.tcl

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

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: place
	$(call stage,cts,$(CTS_INPUTS),\
	    $(ORFS) do-cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Setup is repaired at global route to a margin of its own: on the IHP
# database of run R2, global-route estimates read the worst path 0.50 ns
# better than sign-off, and extraction with sign-off's capacitance factor
# read it equal (make correlate, runs/r3_closure.rst).
# ASAP7 repairs to 40 ps there: in run R7 the extraction after detailed
# routing read the worst path 17.6 ps below its global-route estimate, and
# the single ECO round then sizes to 30 ps on that extraction.
GRT_SETUP_MARGIN_asap7 ?= 40
GRT_SETUP_MARGIN_ihp   ?= 0.50

grt: cts
	$(call stage,grt,$(GRT_INPUTS),\
	    $(ORFS) SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN_$(KIT)) do-grt,\
	    SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN_$(KIT)))

# DRT_ITER_<kit> caps the detailed router's passes for trials (the last
# pass counted from 0). Empty means the router's own limit, which a release
# build keeps.
DRT_ITER_asap7 ?=
DRT_ITER_ihp   ?=
# The router writes its violations after every pass (5_route_drc.rpt-N), so
# that a run can be judged by where its first passes leave them.
DRT_ARGS = DETAILED_ROUTE_ARGS="-or_seed $(OR_SEED) -verbose 1 -drc_report_iter_step 1 \
           $(if $(DRT_ITER_$(KIT)),-droute_end_iter $(DRT_ITER_$(KIT)))"

route: grt
	$(call stage,route,$(ROUTE_INPUTS),\
	    $(ORFS) $(DRT_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DRT_ARGS))

# ------------------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------------------
# The ECO works in a flow variant of its own, so that the routed database of
# the base variant stays as the router left it.
# The ECO times on parasitics extracted from the routed database, with
# sign-off's capacitance factor per corner, which read the IHP worst path of
# run R2 exactly as sign-off did (-1.708 ns). It splits clock nets over
# ECO_CLOCK_FANOUT loads (IHP's Liberty limit of 8; 0 for none), repairs
# slew, capacitance and fanout, sizes cells for setup when ECO_SETUP is 1, to
# ECO_SETUP_MARGIN in the library's time unit, and repairs hold. ECO_ITER caps
# the router's passes over the changed nets (empty: the router's own limit),
# and ECO_REROUTE = 1 routes every signal net again (see eco.tcl).
# IHP sizes for setup to 0.05 ns: on the routed database of run R6 one
# endpoint missed by 0.105 ns (reference_index to level_read), and the ECO
# resized two cells and rerouted 38 nets, which sign-off read at +0.00005 ns.
# In run R2, with 1,919 resized cells on a congested placement, the router
# had not cleared the result after nine passes, and in run R5 the sizing
# stopped with signal 11 in its unbuffer move after ten iterations at -0.884
# ns; neither held on the R6 database, where only two cells changed.
# ECO_REPAIR_DESIGN = 0 leaves out repair_design (see eco.tcl), and
# ECO_DONT_USE lists buffers that it may not insert.
# One round is run on each level:
#   ASAP7  slew, capacitance and fanout; setup by sizing to 30 ps; hold to
#          20 ps
#   IHP    clock nets split at 8 loads; setup by sizing to 0.05 ns; hold to
#          0.10 ns
ECO_SETUP_asap7        ?= 1
ECO_SETUP_ihp          ?= 1
ECO_SETUP_MARGIN_asap7 ?= 30
ECO_SETUP_MARGIN_ihp   ?= 0.05
ECO_CLOCK_FANOUT_asap7 ?= 0
ECO_CLOCK_FANOUT_ihp   ?= 8
ECO_ITER_asap7         ?=
ECO_ITER_ihp           ?=
ECO_REROUTE_asap7      ?= 0
ECO_REROUTE_ihp        ?= 0
ECO_REPAIR_DESIGN_asap7 ?= 1
ECO_REPAIR_DESIGN_ihp   ?= 0
ECO_DONT_USE_asap7     ?=
ECO_DONT_USE_ihp       ?=
ECO_ARGS = ECO_SETUP=$(ECO_SETUP_$(KIT)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(KIT)) \
           ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN_$(KIT)) ECO_DONT_USE="$(ECO_DONT_USE_$(KIT))" \
           ECO_CLOCK_FANOUT=$(ECO_CLOCK_FANOUT_$(KIT)) ECO_REROUTE=$(ECO_REROUTE_$(KIT)) \
           DETAILED_ROUTE_END_ITERATION=$(ECO_ITER_$(KIT))

eco: route
	$(call stage,eco,$(ECO_INPUTS),\
	    mkdir -p $(FINAL) && cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL)/ && \
	    $(ORFS_ECO) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract && \
	    $(ORFS_ECO) $(ECO_ARGS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    cp $(FINAL)/5_route.odb $(FINAL)/5_4_eco.odb && cp $(FINAL)/5_route.sdc $(FINAL)/5_4_eco.sdc,$(ECO_ARGS))

# A second ECO round (ECO2_<kit> = 1) on the first round's routed result,
# with parasitics extracted from it. The first round times the nets that its
# repair_design changes on their old parasitics: on ASAP7 in run R7 it took
# 16 of the 20 loads of u_estimate/g_entry[29].entry_select onto new
# buffers, read its scan path to g_entry[30].level_entry[9]/SI with the old
# 23 fF (+33.3 ps of hold) and left it at -4.7 ps at the fast corner, and
# sign-off read setup -22.1 ps on the reset tree, as did the flow's own
# extraction of the final database (make correlate). The second round sizes
# and repairs hold only, on fresh extraction, and starts each time from the
# first round's saved database (5_4_eco.odb). With the fanout trees built
# at placement, release 1.2 runs without it.
ECO2_asap7 ?= 0
ECO2_ihp   ?= 0
ECO2_SETUP_MARGIN_asap7 ?= 5
ECO2_ARGS = ECO_SETUP=1 ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN_$(KIT)) ECO_REPAIR_DESIGN=0 ECO_DONT_USE="" \
            ECO_CLOCK_FANOUT=0 ECO_REROUTE=0 DETAILED_ROUTE_END_ITERATION=$(ECO_ITER_$(KIT))

eco2: eco
ifeq ($(ECO2_$(KIT)),1)
	$(call stage,eco2,$(ECO2_INPUTS),\
	    cp $(FINAL)/5_4_eco.odb $(FINAL)/5_route.odb && cp $(FINAL)/5_4_eco.sdc $(FINAL)/5_route.sdc && \
	    $(ORFS_ECO) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract && \
	    $(ORFS_ECO) $(ECO2_ARGS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_6_eco2 && \
	    cp $(FINAL)/5_route.odb $(FINAL)/5_6_eco2.odb && cp $(FINAL)/5_route.sdc $(FINAL)/5_6_eco2.sdc,$(ECO2_ARGS))
endif

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ------------------------------------------------------------------------------
final: eco2
	$(call stage,final,$(FINAL_INPUTS),\
	    $(ORFS_ECO) do-finish && $(ORFS_ECO) do-gds)

# ------------------------------------------------------------------------------
# Checks of a stage's database
# ------------------------------------------------------------------------------
CHECK_ODB ?= $(RESULTS)/3_place.odb

check:
	@env KIT=$(KIT) ODB=$(CHECK_ODB) LIMITS=signoff/ortalis_$(KIT).limits.toml \
	    $$($(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): \(.*\)/\1=\2/p') \
	    $(OPENROAD) scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-depth

# Buffer strings on nets of many loads, by the rule of the placement's
# fanout trees (TREE_* in flow/*/place.mk)
check-depth:
	@mkdir -p $(LOGS)
	@env KIT=$(KIT) ODB=$(CHECK_ODB) \
	    $$($(ORFS) print-TREE_LIMIT print-TREE_LEAF print-TREE_BRANCH print-TREE_SPACING_UM | \
	       sed -n 's/^TREE_\([A-Z_]*\): \(.*\)/\1=\2/p') \
	    $(OPENROAD) scripts/buffer_depth.tcl > $(LOGS)/buffer_depth.log 2>&1; \
	status=$$?; sed -n "/^net /,+10p" $(LOGS)/buffer_depth.log; grep "^buffer_depth" $(LOGS)/buffer_depth.log; \
	grep -q "^buffer_depth: passed" $(LOGS)/buffer_depth.log && [ $$status = 0 ]

check-slices:
	@ODB=$(CHECK_ODB) SITES=$(RESULTS)/slice_sites.csv $(OPENROAD) scripts/check_slices.tcl

# ------------------------------------------------------------------------------
# Checks at every landing
# ------------------------------------------------------------------------------
ci:
	scripts/ci.sh

# Both levels from a clean build to GDS, then sign-off and the own checks
signoff:
	scripts/signoff.sh

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Clock skew and insertion delay
# ------------------------------------------------------------------------------
CORNER_LIBS_asap7 = slow:WC_NLDM_LIB_FILES typical:TC_NLDM_LIB_FILES fast:BC_NLDM_LIB_FILES
CORNER_LIBS_ihp   = slow:SLOW_LIB_FILES typical:TYP_LIB_FILES fast:FAST_LIB_FILES
CLOCK_ODB  ?= $(FINAL)/6_final.odb
CLOCK_SPEF ?= $(if $(findstring 6_final,$(CLOCK_ODB)),$(FINAL)/6_final.spef)

clock-report:
	@status=0; \
	for entry in $(CORNER_LIBS_$(KIT)); do \
	    corner=$${entry%%:*}; variable=$${entry#*:}; \
	    libs=$$($(ORFS) print-$$variable | sed -n "s/^$$variable: //p"); \
	    platform_dir=$$($(ORFS) print-PLATFORM_DIR | sed -n 's/^PLATFORM_DIR: //p'); \
	    [ -n "$$libs" ] || { echo "FAIL  no Liberty for $$corner"; status=1; continue; }; \
	    env KIT=$(KIT) CORNER=$$corner LIBS="$$libs" ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) \
	        WIRE_CAP_SCALE="$(call orfs_value,WIRE_CAP_SCALE)" \
	        SDC=constraints/ortalis_$(KIT).sdc PLATFORM_DIR=$$platform_dir \
	        $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The placed database has no clock tree, so the report must fail on it
clock-report-fails:
	@if $(MAKE) --no-print-directory clock-report CLOCK_ODB=$(RESULTS)/3_place.odb > $(LOGS)/clock_report_fails.log 2>&1; then \
	    echo "clock-report-fails: the report passed a database without a clock tree"; exit 1; \
	else \
	    grep -E "FAIL|failed" $(LOGS)/clock_report_fails.log | head -3; echo "clock-report-fails: failed as it must"; \
	fi

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# Placed picture with unit legend, congestion map at global route and, once
# there is a GDS, the routed picture, all in doc/images
PICTURE_GDS ?= $(wildcard $(FINAL)/6_final.gds)

pictures:
	scripts/pictures.sh $(KIT) $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(PICTURE_GDS)

# ------------------------------------------------------------------------------
# Slack by parasitics source
# ------------------------------------------------------------------------------
# The worst setup slack of one database at the slow corner, from placement
# and global-route estimates and from extraction with sign-off's capacitance
# factor, to set the flow's margins against sign-off's figure.
CORRELATE_ODB ?= $(FINAL)/6_final.odb
SLOW_LIBS_asap7 = WC_NLDM_LIB_FILES
SLOW_LIBS_ihp   = SLOW_LIB_FILES

correlate:
	@test -s $(CORRELATE_ODB) || { echo "correlate: no database $(CORRELATE_ODB)"; exit 1; }
	@mkdir -p $(BUILD)/correlate
	@for method in placement global_route extract extracted; do \
	    env KIT=$(KIT) CORNER=slow METHOD=$$method ODB=$(CORRELATE_ODB) OUT=$(BUILD)/correlate \
	        LIBS="$(call orfs_value,$(SLOW_LIBS_$(KIT)))" SDC=constraints/ortalis_$(KIT).sdc \
	        PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) RCX_RULES=$(call orfs_value,RCX_RULES) \
	        WIRE_CAP_SCALE="$(call orfs_value,WIRE_CAP_SCALE)" GRT_LAYERS_TCL=$(wildcard flow/$(KIT)/grt_layers.tcl) \
	        MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	        $(OPENROAD) scripts/correlate.tcl > $(BUILD)/correlate/$$method.log 2>&1 || \
	        { echo "correlate: $$method failed, see $(BUILD)/correlate/$$method.log"; exit 1; }; \
	    [ $$method != extract ] || continue; \
	    slack=$$(sed -n 's/^worst slack max //p' $(BUILD)/correlate/$$method.log); \
	    tns=$$(sed -n 's/^tns max //p' $(BUILD)/correlate/$$method.log); \
	    [ -n "$$slack" ] && [ -n "$$tns" ] || { echo "correlate: no slack in $(BUILD)/correlate/$$method.log"; exit 1; }; \
	    printf "correlate: %-5s %-12s setup %10s  tns %12s\n" $(KIT) $$method $$slack $$tns; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# VIEW_STAGE=place takes a placed database for trial runs. It writes no SPEF
# and no GDS, and its Liberty rests on placement estimates with ideal clocks.
VIEW_ODB      ?= $(FINAL)/6_final.odb
VIEW_GDS      ?= $(FINAL)/6_final.gds
VIEW_STAGE    ?= final
VIEWS          = $(BUILD)/views
VIEW_CORNERS   = slow fast typ
VIEW_MODES     = func shift
VIEW_EDGES     = west east north south
VIEW_OPENROAD  = openroad -no_init -no_splash -threads 4 -exit

# Platform variable that lists each corner's libraries
VIEW_LIBS_asap7_slow = SLOW_LIB_FILES
VIEW_LIBS_asap7_fast = FAST_LIB_FILES
VIEW_LIBS_asap7_typ  = TC_NLDM_LIB_FILES
VIEW_LIBS_ihp_slow   = SLOW_LIB_FILES
VIEW_LIBS_ihp_fast   = FAST_LIB_FILES
VIEW_LIBS_ihp_typ    = TYP_LIB_FILES

orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
view_libs  = $(call orfs_value,$(VIEW_LIBS_$(KIT)_$(1)))

VIEW_ENV   = KIT=$(KIT) VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) VIEW_STAGE=$(VIEW_STAGE) \
             SDC=constraints/ortalis_$(KIT).sdc \
             PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_$(KIT))
VIEW_FILES = ortalis_cal.lef ortalis_cal.v \
             $(VIEW_MODES:%=ortalis_cal_%.sdc) \
             $(VIEW_CORNERS:%=ortalis_cal_%.lib) \
             $(VIEW_EDGES:%=ortalis_cal_pins_%.csv) \
             $(if $(filter final,$(VIEW_STAGE)),ortalis_cal.gds $(VIEW_CORNERS:%=ortalis_cal_%.spef))

.PHONY: views views-check
views:
	@case "$(VIEW_STAGE)" in final|place) ;; *) echo "views: VIEW_STAGE must be final or place"; exit 1 ;; esac
	@test -s $(VIEW_ODB) || { echo "views: no database $(VIEW_ODB)"; exit 1; }
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 view-slow view-fast && \
	$(MAKE) --no-print-directory view-typ && \
	$(MAKE) --no-print-directory -j2 $(VIEW_MODES:%=view-mode-%) && \
	if [ "$(VIEW_STAGE)" = final ]; then cp $(VIEW_GDS) $(VIEWS)/ortalis_cal.gds; \
	else echo "views: stage place, no SPEF and no GDS written, Liberty rests on placement estimates"; fi && \
	echo "$(KIT) views $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
	@$(MAKE) --no-print-directory views-check
	@[ "$(VIEW_STAGE)" != final ] || python3 scripts/port_timing.py $(KIT) $(VIEWS)
	@[ "$(VIEW_STAGE)" != final ] || $(MAKE) --no-print-directory parent-check

# One session for each corner, with the Liberty of mode func
view-%:
	@$(VIEW_ENV) SIGNOFF_MODE=func CORNER=$* LIB_FILES="$(call view_libs,$*)" RCX_RULES=$(call orfs_value,RCX_RULES) \
	    $(VIEW_OPENROAD) scripts/write_corner_views.tcl > $(LOGS)/views_$*.log 2>&1 || \
	    { echo "views: $* failed, see $(LOGS)/views_$*.log"; exit 1; }
	@grep "^views:" $(LOGS)/views_$*.log || echo "views: $* written"

# One session for each mode, on the SPEF of every corner. The session of mode
# func also writes the abstract, the netlist and the pin order.
view-mode-%:
	@$(VIEW_ENV) SIGNOFF_MODE=$* CORNERS="$(VIEW_CORNERS)" \
	    $(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)="$(call view_libs,$(corner))") \
	    $(VIEW_OPENROAD) scripts/write_views.tcl > $(LOGS)/views_$*.log 2>&1 || \
	    { echo "views: mode $* failed, see $(LOGS)/views_$*.log"; exit 1; }
	@grep "^views:" $(LOGS)/views_$*.log

# The abstract must allow R0 and MX (SYMMETRY X) in its macro, ahead of the pins
views-check:
	@missing=0; \
	for file in $(VIEW_FILES); do \
	    [ -s $(VIEWS)/$$file ] || { echo "views: $(VIEWS)/$$file missing or empty"; missing=1; }; \
	done; \
	awk '/^MACRO ortalis_cal$$/ { macro = 1 } macro && /^  PIN / { exit } macro && /^  SYMMETRY X ;$$/ { found = 1 } \
	     END { exit !found }' $(VIEWS)/ortalis_cal.lef 2>/dev/null || \
	    { echo "views: $(VIEWS)/ortalis_cal.lef declares no SYMMETRY X, so MX is not allowed"; missing=1; }; \
	[ $$missing = 0 ] && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS), stage $(VIEW_STAGE), SYMMETRY X"

# ------------------------------------------------------------------------------
# Views in a parent
# ------------------------------------------------------------------------------
# The abstract and the slow and fast models of each kit's views go into a
# small parent, as the products place them: four instances on ASAP7, two of
# them mirrored, and one on IHP. The parent is floorplanned, placed, pinned,
# routed globally and timed against the block's own port budgets
# (scripts/parent_check.tcl). PARENT_LEF takes another abstract, and
# PARENT_SHIFT moves the last instance west by that many micrometres.
PARENT               = $(BUILD)/parent
PARENT_LEF          ?= $(VIEWS)/ortalis_cal.lef
PARENT_SHIFT        ?=
PARENT_ORIENTS_asap7 = MX MX R0 R0
PARENT_ORIENTS_ihp   = R0
PARENT_SPACE_asap7   = 10
PARENT_SPACE_ihp     = 40
PARENT_OPENROAD      = timeout 900 openroad -no_init -no_splash -threads 2 -exit

.PHONY: parent-check parent-check-fails
parent-check:
	@rm -rf $(PARENT) && mkdir -p $(PARENT)
	@env KIT=$(KIT) VIEWS=$(VIEWS) OUT=$(PARENT) BLOCK_LEF=$(PARENT_LEF) SHIFT_UM=$(PARENT_SHIFT) \
	    ORIENTS="$(PARENT_ORIENTS_$(KIT))" PARENT_SPACE_UM=$(PARENT_SPACE_$(KIT)) \
	    TECH_LEF=$(call orfs_value,TECH_LEF) CELL_LEFS="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	    SLOW_LIBS="$(call view_libs,slow)" FAST_LIBS="$(call view_libs,fast)" \
	    SITE=$(call orfs_value,PLACE_SITE) MAKE_TRACKS=$(call orfs_value,MAKE_TRACKS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_$(KIT)) IO_PLACER_H=$(IO_PLACER_H) IO_PLACER_V=$(IO_PLACER_V) \
	    MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	    $(PARENT_OPENROAD) scripts/parent_check.tcl > $(PARENT)/parent_check.log 2>&1; \
	status=$$?; \
	grep "^parent:" $(PARENT)/parent_check.log; \
	if [ $$status != 0 ] || ! grep -q "^parent: passed" $(PARENT)/parent_check.log; then \
	    tail -3 $(PARENT)/parent_check.log | grep -v "^parent:"; \
	    echo "parent-check: failed, see $(PARENT)/parent_check.log"; exit 1; \
	fi

# Three broken inputs, each of which the check must fail: an abstract without
# the pin cal_valid, an abstract without SYMMETRY, and the last instance moved
# west by half its width, onto its neighbour (ASAP7) or off the core (IHP).
PARENT_FAILS            = $(BUILD)/parent_fails
PARENT_FAIL_SHIFT_asap7 = 62
PARENT_FAIL_SHIFT_ihp   = 707

parent-check-fails:
	@test -s $(VIEWS)/ortalis_cal.lef || { echo "parent-check-fails: no abstract $(VIEWS)/ortalis_cal.lef"; exit 1; }
	@rm -rf $(PARENT_FAILS) && mkdir -p $(PARENT_FAILS)
	@sed '/^  PIN cal_valid$$/,/^  END cal_valid$$/d' $(VIEWS)/ortalis_cal.lef > $(PARENT_FAILS)/no_pin.lef
	@sed '/^  SYMMETRY /d' $(VIEWS)/ortalis_cal.lef > $(PARENT_FAILS)/no_symmetry.lef
	@status=0; \
	for case in no_pin no_symmetry overlap; do \
	    if [ $$case = overlap ]; then args="PARENT_SHIFT=$(PARENT_FAIL_SHIFT_$(KIT))"; else args="PARENT_LEF=$(PARENT_FAILS)/$$case.lef"; fi; \
	    if $(MAKE) --no-print-directory parent-check PARENT=$(PARENT_FAILS)/$$case $$args > $(PARENT_FAILS)/$$case.log 2>&1; then \
	        echo "parent-check-fails: $$case passed the check"; status=1; \
	    else \
	        echo "parent-check-fails: $$case failed as it must:"; grep "^parent: FAIL" $(PARENT_FAILS)/$$case.log | head -3; \
	    fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
NETLIST     ?= $(FINAL)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.csv

.PHONY: scan-sim scan-sim-fails
scan-sim:
	scripts/scan_sim.sh $(KIT) $(NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_sim

scan-sim-fails:
	tb/scan/fails.sh $(KIT) $(NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_sim_fails

# ------------------------------------------------------------------------------
# Segment read and reset sweep bench
# ------------------------------------------------------------------------------
# The extra bench of sign-off, built with the flags of tb/Makefile and run at
# the clocks of both kits. RTL_DIR and READ_OUT take another copy of the RTL.
READ_OUT    ?= build/read_stage
READ_RTL     = $(RTL_DIR)/ortalis_pkg.sv $(filter-out %/ortalis_pkg.sv,$(RTL_FILES))
READ_BENCH   = model/ortalis_model.sv tb/adc_stimulus_pkg.sv tests/read_stage_tb.sv
READ_RUNS    = "+test=read_stage +seed=1" "+test=read_stage +seed=2" "+test=reset_sweep +seed=3"
READ_CLOCKS  = "+fab_period_ns=2.5 +period_ns=0.8888" "+fab_period_ns=20 +period_ns=5.464"
READ_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTHEXPAND \
                 -Wno-WIDTHTRUNC -Wno-TIMESCALEMOD -j 8

.PHONY: read-stage-bench
$(READ_OUT)/Vread_stage_tb: $(READ_RTL) $(READ_BENCH)
	@mkdir -p $(READ_OUT)
	$(READ_VERILATOR) -I$(RTL_DIR) -Itb $(READ_RTL) $(READ_BENCH) --top-module read_stage_tb \
	    -Mdir $(READ_OUT) > $(READ_OUT)/build.log 2>&1 || { tail -20 $(READ_OUT)/build.log; exit 1; }

read-stage-bench: $(READ_OUT)/Vread_stage_tb
	@failed=0; start=$$(date +%s.%N); \
	for clocks in $(READ_CLOCKS); do \
	    for run in $(READ_RUNS); do \
	        t0=$$(date +%s.%N); \
	        $(READ_OUT)/Vread_stage_tb $$run $$clocks > $(READ_OUT)/run.log 2>&1; \
	        last=$$(grep -v '^- ' $(READ_OUT)/run.log | grep -v '^$$' | tail -n 1); \
	        printf '%-26s %-38s %-11s %5.2f s\n' "$$run" "$$clocks" "$$last" $$(echo "$$(date +%s.%N) - $$t0" | bc); \
	        grep -E '^reads with|^  (offset|gain)|^reset sweep|^header to last' $(READ_OUT)/run.log || true; \
	        if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(READ_OUT)/run.log; then \
	            grep '^ERROR' $(READ_OUT)/run.log | head -5; failed=1; fi; \
	    done; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# ------------------------------------------------------------------------------
# Read review bench
# ------------------------------------------------------------------------------
# Reads the tables inside the design, so it runs here and not in sign-off.
# Verilator runs the two-state cases at both kits' clocks, Icarus the
# four-state case. The second target passes only when every mutant fails.
.PHONY: read-review-bench read-review-bench-fails
read-review-bench:
	tests/read_review.sh bench $(RTL_DIR)

read-review-bench-fails:
	tests/read_review.sh fails
