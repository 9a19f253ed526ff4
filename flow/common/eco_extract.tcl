# ==============================================================================
# eco_extract.tcl  --  parasitics of the routed database for the ECO
# ==============================================================================

# The ECO judges timing on extracted parasitics, since the global router's
# estimates read the IHP worst path 0.34 ns better than extraction did (run
# R2). Extraction runs in a session of its own that writes no database: in
# the ECO's own session it dropped the router's patches from the wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
