# =============================================================================
# second_driver.tcl  Patch that gives a net a second driver
# =============================================================================

lappend eco_connections spare_bridge_030_nor2x1 Y _21470_
