# =============================================================================
# place.tcl  Placement repair, legalization and slow-corner timing
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage spares
read_timing_libraries
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
    repair_timing -setup
}
detailed_placement
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_macros
check_supplies

set report_dir $out_dir/place
file mkdir $report_dir
check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.rpt
set handle [open $report_dir/unconstrained.rpt]
set text [read $handle]
close $handle
# The timer also lists endpoints that only a set_max_delay bounds, so each
# listed endpoint counts only if no constrained path reaches it.
set unconstrained_count 0
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
        set listing [expr {$listing && [string trim $line] ne ""}]
        continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
    }
    if {[llength $object] == 0 || [llength [find_timing_paths -to $object]] == 0} {
        puts "unconstrained endpoint $name"
        incr unconstrained_count
    }
}
if {$unconstrained_count > 0} {
    stop "$unconstrained_count unconstrained endpoints"
}

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

set timing $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $timing
# The timer's own units are seconds
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set summary [open $report_dir/summary.rpt w]
foreach {label value} [list \
    "setup wns (ps)"      [format %.1f $worst] \
    "setup tns (ps)"      [format %.1f $total] \
    "wns of period"       [format %.1f%% [expr {100.0 * max(0.0, -$worst) / $period_pipe_ps}]] \
    "hold wns (ps)"       [format %.1f $hold] \
    "instances"           [llength [[ord::get_db_block] getInsts]] \
    "utilization"         [format %.3f [utilization]]] {
    set line [format "%-22s %s" $label $value]
    puts $line
    puts $summary $line
}
foreach group {input output pipe_clk fab_clk} {
    set paths [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
    foreach path $paths {
        set line [format "worst %-10s %8.1f ps  %s -> %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $summary $line
    }
}
close $summary

report_crossings "crossing nets per macro after placement" [crossing_counts]

save_stage place
write_verilog $out_dir/place/pti.v
