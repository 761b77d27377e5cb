# =============================================================================
# finish.tcl  Final database, netlist and extracted timing
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

open_stage hold_eco
set_mode func
read_corner_libraries $final_corners
set ::clock_tree_built 1
define_shift_scenes $final_corners
set_layer_resistances

set report_dir $out_dir/final
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Checks and the final views
# -----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_supplies
check_macros

# The checker also judges cells, macros and supply wires against each other,
# which the router's own count leaves out.
drt::check_drc -output_file $report_dir/drc.rpt
set drc_count [count_markers $report_dir/drc.rpt]
puts "DRC markers on the final layout: $drc_count"

# Extraction drops the router's patches, so the views are written first.
save_stage final
write_verilog $out_dir/final/pti.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_mode_constraints $::env(PTI_FUNC_SDC) $::env(PTI_SHIFT_SDC)
report_corner_timing $report_dir
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
set handle [open $report_dir/summary.rpt a]
puts $handle [format "%-26s %10d" "drc markers" $drc_count]
close $handle
