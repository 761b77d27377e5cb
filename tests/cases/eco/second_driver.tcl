# =============================================================================
# second_driver.tcl  Patch that gives a net a second driver
# =============================================================================

lappend eco_connections spare_check_030_nor2x1 Y _13639_
