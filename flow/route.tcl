# =============================================================================
# route.tcl  Global and detailed routing with fillers
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

open_stage cts
set_mode func
read_corner_libraries $cts_corners
set ::clock_tree_built 1
read_constraints $::env(PTI_FUNC_SDC)
set_propagated_clock [all_clocks]
add_shift_mode $cts_corners $::env(PTI_SHIFT_SDC)
set_layer_resistances
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set report_dir $out_dir/route
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage: detailed routing of an overflowed route only
# moves the fault into DRC markers.
log_begin $report_dir/global_route.log
set failed [catch {global_route -guide_file $report_dir/pti.guide -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose} message]
log_end
if {$failed} {
    stop "global route failed: $message (see $report_dir/congestion.rpt)"
}
set handle [open $report_dir/global_route.log]
set routed [read $handle]
close $handle
set total [lindex [regexp -all -inline -line {^Total\s.*$} $routed] end]
if {![regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $total -> over_h over_v over_total]} {
    stop "no congestion summary in the global route log"
}
puts "overflow after global route: $over_total (horizontal $over_h, vertical $over_v)"
if {$over_total > 0} {
    stop "global route leaves $over_total overflow"
}

# -----------------------------------------------------------------------------
# Timing on global routes
# -----------------------------------------------------------------------------
# Hold is left to the repair after detailed routing. On estimated wires a
# few ps of miss here took over 2,000 buffers, which were mostly added again
# on the extracted wires.
estimate_parasitics -global_routing
if {[worst_slack -max -corner ss] < 0} {
    repair_timing -setup -setup_margin $route_setup_margin
    repair_design
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
file mkdir $report_dir/global
report_corner_timing $report_dir/global
set worst [worst_slack -max -corner ss]
if {$worst < -$route_wns_limit} {
    stop [format "setup misses by %.1f ps on global routes, more than the %.1f ps that detailed routing may start with" \
        [expr {-$worst}] $route_wns_limit]
}

# -----------------------------------------------------------------------------
# Fillers and antennas
# -----------------------------------------------------------------------------
# Fillers go in before detailed routing, so that no decap lands beside a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The ASAP7 LEFs carry no antenna rules, so this check has nothing to find.
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations on global routes: $antenna_count"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The time limit ends a route that does not converge, with its markers left.
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iter \
    -droute_time_limit $route_time_limit -verbose 1

# A marker that the router leaves on a signal net goes away when the net is
# routed afresh. Markers between fixed shapes alone name no net.
proc marked_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach item [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
        set net [[ord::get_db_block] findNet [string range $item 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

for {set round 1} {$round <= $route_cleanup_rounds} {incr round} {
    set nets [marked_nets $report_dir/drc.rpt]
    if {[llength $nets] == 0} {
        break
    }
    puts "cleanup round $round: [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iter \
        -droute_time_limit $route_time_limit -verbose 1
}
set drc_count [count_markers $report_dir/drc.rpt]
puts "router DRC violations: $drc_count"

save_stage route
write_verilog $out_dir/route/pti.v
set handle [open $report_dir/summary.rpt w]
puts $handle [format "%-24s %10s" "overflow" $over_total]
puts $handle [format "%-24s %10s" "router drc" $drc_count]
puts $handle [format "%-24s %10s" "antenna" $antenna_count]
close $handle
