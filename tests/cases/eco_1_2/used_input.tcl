# =============================================================================
# used_input.tcl  Patch that takes a spare input a second time
# =============================================================================

lappend eco_connections spare_bridge_031_nor2x1 A _13958_
