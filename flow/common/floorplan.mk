# ==============================================================================
# floorplan.mk  --  floorplan settings shared by both kits
# ==============================================================================

# Outline, written by scripts/size_core.tcl from the synthesized netlist
-include $(WORK_HOME)/floorplan/core_area.mk

export POST_FLOORPLAN_TCL = flow/common/floorplan.tcl
export PDN_TCL            = flow/$(KIT)/pdn.tcl
