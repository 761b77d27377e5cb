# =============================================================================
# other_group.tcl  Patch that takes a spare of another group
# =============================================================================

lappend eco_connections spare_check_030_nor2x1 A _05172_
