# ==============================================================================
# grt_layers.tcl  --  ASAP7 global routing capacity
# ==============================================================================

# The detailed router's violations sat on M2 and M3 (pin access, end-of-line
# keep-out and shorts: 22,000 of 30,869 after its first pass in run R1), while
# global routing used M4 to M7 at 27% to 3%. M2 and M3 keep more room for pin
# access, so that global routing moves demand up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.20
