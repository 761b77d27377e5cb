# =============================================================================
# used_input.tcl  Patch that takes a spare input a second time
# =============================================================================

lappend eco_connections spare_check_029_nor2x1 A net1865
