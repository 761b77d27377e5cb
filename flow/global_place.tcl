# =============================================================================
# global_place.tcl  First timing-driven global placement
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_swap
read_timing_libraries
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_dont_use $dont_use_cells

# scan_en gets its own tree once the chains are stitched
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

global_placement -timing_driven -density $place_density

save_stage global_place
