# =============================================================================
# eco_1_2_finish.tcl  Release 1.2 database, netlist and new path timing
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_1_2_config.tcl

read_physical
read_def $out_dir/$eco_route_stage/pti.def
set_mode func
read_corner_libraries $final_corners
set ::clock_tree_built 1
define_shift_scenes $final_corners
set_layer_resistances

set report_dir $out_dir/$eco_final_stage
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Checks and views
# -----------------------------------------------------------------------------
check_placement -verbose
check_supplies
check_macros

drt::check_drc -output_file $report_dir/drc.rpt
set drc_count [count_markers $report_dir/drc.rpt]
puts "DRC markers on the patched layout: $drc_count"

save_stage $eco_final_stage
write_verilog $report_dir/pti.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_mode_constraints $::env(PTI_FUNC_SDC) $::env(PTI_SHIFT_SDC)
report_corner_timing $report_dir
set handle [open $report_dir/summary.rpt a]
puts $handle [format "%-26s %10d" "drc markers" $drc_count]
close $handle

# Worst setup and hold through each net that the patch made, in every scene
set new_nets {}
foreach {inst_name pin net_name} $eco_connections {
    if {[string match eco_* $net_name] && [lsearch -exact $new_nets $net_name] < 0} {
        lappend new_nets $net_name
    }
}
set handle [open $report_dir/new_paths.rpt w]
puts $handle [format "%-26s %-10s %10s %10s" net scene "setup ps" "hold ps"]
foreach net_name $new_nets {
    foreach scene [scene_names] {
        set pins [get_pins -of_objects [get_nets $net_name]]
        set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -scene $scene] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -scene $scene] 0] slack]
        puts $handle [format "%-26s %-10s %10.1f %10.1f" $net_name $scene $setup $hold]
    }
}
close $handle
puts [exec cat $report_dir/new_paths.rpt]

report_checks -through [get_pins -of_objects [get_nets eco_bridge_start_or_settle]] -path_delay max -scene ss \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/state_0_ss.rpt
report_checks -through [get_pins -of_objects [get_nets eco_bridge_state_1_d]] -path_delay max -scene ss \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/state_1_ss.rpt
report_checks -through [get_pins -of_objects [get_nets eco_bridge_start_or_settle]] -path_delay min -scene ff \
    -digits 1 > $report_dir/state_0_ff.rpt
report_checks -through [get_pins -of_objects [get_nets eco_bridge_state_1_d]] -path_delay min -scene ff \
    -digits 1 > $report_dir/state_1_ff.rpt

# The request's crossing to the pipe side keeps its bound
report_checks -from [get_pins {u_bridge_fab.req$_DFF_P_/CLK}] -to [get_clocks pipe_clk] -path_delay max -scene ss \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/request_crossing_ss.rpt
