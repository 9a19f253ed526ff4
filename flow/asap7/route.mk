# ==============================================================================
# route.mk  --  routing and finishing settings for ASAP7
# ==============================================================================

export PRE_FINAL_REPORT_TCL = flow/asap7/final_rc.tcl

export PRE_GLOBAL_ROUTE_TCL = flow/asap7/grt_layers.tcl
