# =============================================================================
# global_route.tcl  Trial global route and congestion at the macro columns
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage place
read_timing_libraries
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $out_dir/grt
file mkdir $report_dir
log_begin $report_dir/global_route.log
global_route -allow_congestion -verbose -guide_file $report_dir/pti.guide \
    -congestion_report_file $report_dir/congestion.rpt
log_end

save_stage grt

# -----------------------------------------------------------------------------
# Congestion at the macro columns
# -----------------------------------------------------------------------------
# Counts the nets whose M6 guides pass over each trace macro, against the
# usable M6 tracks there, and the nets that take the bands beside the rows.
set areas {}
dict for {role inst} [pti_macros] {
    if {[string match T* $role]} {
        set box [$inst getBBox]
        lappend areas $role [expr {[$box xMin] + [dbu 1.0]}] [expr {[$box yMin] + [dbu 1.0]}] \
            [expr {[$box xMax] - [dbu 1.0]}] [expr {[$box yMax] - [dbu 1.0]}]
        set over($role) 0
    }
}
set handle [open $report_dir/pti.guide]
set net ""
while {[gets $handle line] >= 0} {
    if {$line eq "("} {
        array unset seen
        continue
    }
    if {$line eq ")"} {
        foreach role [array names seen] {
            incr over($role)
        }
        continue
    }
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$layer ne "M6"} {
        continue
    }
    foreach {role ax0 ay0 ax1 ay1} $areas {
        if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
            set seen($role) 1
        }
    }
}
close $handle

# Overflow as the router reported it
set handle [open $report_dir/global_route.log]
set routed [read $handle]
close $handle
set total [lindex [regexp -all -inline -line {^Total\s.*$} $routed] end]
if {![regexp {(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $total -> over_h over_v over_total]} {
    stop "no congestion summary in the global route log"
}

set report [open $report_dir/macro_columns.rpt w]
foreach line [list "overflow after global route: $over_total (horizontal $over_h, vertical $over_v)" "usage: $total"] {
    puts $line
    puts $report $line
}
set header [format "%-6s %10s %10s %10s" macro m6_nets usable share]
puts $header
puts $report $header
foreach role {T0 T1 T2 T3 T4 T5 T6 T7} {
    set line [format "%-6s %10d %10d %9.0f%%" $role $over($role) $m6_usable_tracks [expr {100.0 * $over($role) / $m6_usable_tracks}]]
    puts $line
    puts $report $line
}
close $report
