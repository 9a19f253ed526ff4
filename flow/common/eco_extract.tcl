# ==============================================================================
# eco_extract.tcl  --  parasitics of the routed database for the ECO
# ==============================================================================

# The ECO judges timing on extracted parasitics, since the global router's
# estimates read the IHP worst path 0.34 ns better than extraction did (run
# R2). Extraction runs in a session of its own that writes no database: in
# the ECO's own session it dropped the router's patches from the wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source flow/common/extract_rc.tcl
extract_corners $::env(RESULTS_DIR)/5_route
