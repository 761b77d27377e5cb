# =============================================================================
# spare_flop.tcl  Patch that takes a spare flip-flop
# =============================================================================

lappend eco_connections spare_bridge_077_sdfhx1 D _21470_
