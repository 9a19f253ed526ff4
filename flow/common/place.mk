# ==============================================================================
# place.mk  --  placement settings shared by both kits
# ==============================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = flow/common/place_slices.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/place_scan.tcl
export PRE_IO_PLACEMENT_TCL          = flow/common/pins.tcl
# The pins then move to the committed pin-order files (pins_fixed.tcl),
# ahead of global placement: the pin placement step writes its database
# before its POST hook runs, so a change there is not kept.
export PRE_GLOBAL_PLACE_TCL          = flow/common/pins_fixed.tcl
export PIN_FILES_DIR                 = views/$(KIT)
export PRE_RESIZE_TCL                = flow/common/place_ports.tcl
export PRE_DETAIL_PLACE_TCL          = flow/common/place_regions.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/place_repair.tcl

# Buffers that timing-driven placement keeps join no fence group, and the west
# fence then never converges, so its repair stays virtual. Cell inflation
# for routability has the same effect on the fences.
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0
# The fixed tap array registers lower the core's uniform density, so a target
# derived from it sits below what the fenced west region needs with its pin
# density allowance, and that region never converges.
export PLACE_DENSITY          = 0.78
export DONT_BUFFER_PORTS      = 1
export TNS_END_PERCENT        = 20

# Nets of more than TREE_LIMIT loads whose buffers stand deeper than a
# balanced tree needs are rebuilt as one after design repair, ahead of
# legalization (scripts/fanout_tree.tcl). The depth check of make check
# (scripts/buffer_depth.tcl) holds the same rule.
export POST_RESIZE_TCL = flow/common/place_trees.tcl
export TREE_LIMIT      = 32
export TREE_BRANCH     = 8
