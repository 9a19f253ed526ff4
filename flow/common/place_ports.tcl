# ==============================================================================
# place_ports.tcl  --  port buffers, each in the region of its pin
# ==============================================================================

# Buffered after global placement, because the timing-driven placement
# removes every buffer that it finds.
buffer_ports

source flow/common/place_regions.tcl
