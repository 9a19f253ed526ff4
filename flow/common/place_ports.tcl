# ==============================================================================
# place_ports.tcl  --  port buffers, each in the region of its pin
# ==============================================================================

# Buffered after global placement, because the timing-driven placement
# removes every buffer that it finds. This hook runs ahead of the resize
# step's own dont-use list, which is set here first.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

source flow/common/place_regions.tcl
