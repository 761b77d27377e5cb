# =============================================================================
# path_groups.tcl  Worst setup paths at ss by function
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Release 1.0 hands off its final stage, release 1.1 the patched one
set routed_stage [expr {[info exists ::env(PTI_ROUTED)] ? $::env(PTI_ROUTED) : "final"}]
open_stage $routed_stage
set_mode func
read_corner_libraries {ss}
set ::clock_tree_built 1
set_layer_resistances
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints $::env(PTI_FUNC_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Groups by endpoint
# -----------------------------------------------------------------------------
# Each group is named by the endpoints that close its paths. The inject
# gather ends at the inject output register, the capture compare at the
# slice mismatch bits and the check unit, the shadow compare at the shadow
# table's registers and its result port.
proc group_endpoints {patterns} {
    set pins {}
    foreach pattern $patterns {
        if {[string match port:* $pattern]} {
            set pins [concat $pins [get_ports [string range $pattern 5 end]]]
        } else {
            set pins [concat $pins [get_pins -quiet $pattern]]
        }
    }
    return $pins
}

set groups [list \
    "inject gather"           {u_inject_out.*/D port:inj_*} \
    "capture compare"         {u_slice_*.mismatch*/D u_check.*/D} \
    "shadow compare"          {u_shadow.*/D port:shr_*} \
    "AHB and bridge"          {u_ahb.*/D u_bridge_*/D port:ahb_*} \
    "expected read and store" {u_slice_*.u_sram.u_macro/* u_check.u_mask.u_macro/* u_store.*/D u_capture.*/D} \
    "scheduler"               {u_sched.*/D u_regs.*/D}]

set report $out_dir/$routed_stage/path_groups.rpt
set handle [open $report w]
set header [format "%-24s %9s  %-44s %s" group "slack ps" endpoint startpoint]
puts $header
puts $handle $header
foreach {name patterns} $groups {
    set endpoints [group_endpoints $patterns]
    if {[llength $endpoints] == 0} {
        stop "group $name matches no endpoint"
    }
    # One path comes back for each clock or exception group, so the list is
    # sorted to take the worst of them
    set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        stop "group $name has no constrained path"
    }
    set line [format "%-24s %9.1f  %-44s %s" $name [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $handle $line
}
close $handle
