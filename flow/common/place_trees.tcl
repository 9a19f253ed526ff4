# ==============================================================================
# place_trees.tcl  --  fanout trees after design repair
# ==============================================================================

source scripts/fanout_tree.tcl
set_dont_use $::env(DONT_USE_CELLS)
set added [build_fanout_trees $::env(TREE_BUFFER_PATTERN) $::env(TREE_CELL) $::env(TREE_LIMIT) \
    $::env(TREE_LEAF) $::env(TREE_BRANCH) $::env(TREE_SPACING_UM)]

# The new trees' long branches can break slew or capacitance limits
if {[llength $added] > 0} {
    estimate_parasitics -placement
    repair_design_helper
}
