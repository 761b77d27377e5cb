# =============================================================================
# path_groups.tcl  Worst setup paths at ss by function
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

# Any stage, by default the routed one. Release 1.0 hands off its final
# stage, releases 1.1 and 1.2 their patched ones.
if {[info exists ::env(PTI_STAGE)]} {
    set stage $::env(PTI_STAGE)
} elseif {[info exists ::env(PTI_ROUTED)]} {
    set stage $::env(PTI_ROUTED)
} else {
    set stage final
}
set ideal_stages {global_place scan_stitch spares place grt}
set tree_stages  {cts route hold_eco final eco_patch eco eco_1_2_patch eco_1_2}
if {$stage ni $ideal_stages && $stage ni $tree_stages} {
    stop "no timing set-up for stage $stage"
}
open_stage $stage

set report_dir [expr {[info exists ::env(PTI_PATH_GROUPS_DIR)] ? $::env(PTI_PATH_GROUPS_DIR) : "$out_dir/$stage"}]
file mkdir $report_dir
# The constraints' read log goes with the reports, so that timing a released
# database writes nothing into its build folder.
set out_dir $report_dir

# -----------------------------------------------------------------------------
# Timing set-up by stage
# -----------------------------------------------------------------------------
set_mode func
read_corner_libraries {ss}
set_layer_resistances
set sdc $::env(PTI_FUNC_SDC)

if {$stage in $ideal_stages} {
    # Ideal clocks, and port budgets from the clock edge
    set setup "ideal clocks, placement estimates"
    read_constraints $sdc
    estimate_parasitics -placement
} elseif {[[ord::get_db_block] designIsRouted]} {
    set setup "propagated clocks, extracted parasitics"
    set ::clock_tree_built 1
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
    read_constraints $sdc
    set_propagated_clock [all_clocks]
} else {
    # The port budgets take their reference register from the tree's
    # arrivals, so the constraints are read again once the estimates exist,
    # as the clock tree stage does.
    set setup "propagated clocks, placement estimates"
    set_wire_rc -clock -layer $clock_wire_layer
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Groups by endpoint
# -----------------------------------------------------------------------------
# Each group is named by the endpoints that close its paths. The inject
# gather ends at the inject output register, the capture compare at the
# slice mismatch bits and the check unit, the shadow compare at the shadow
# table's registers and its result port. The capture buffer is the slices'
# entry registers.
#
# An endpoint belongs to the first group in this list that matches it, so
# the slices' remaining registers after mismatch and entry bits are their
# read data, and other takes every endpoint that no named group holds:
# scan inputs, the lockup latch, gating checks and open outputs among them.
# A port: pattern matches ports, any other pattern instance pins.
set groups [list \
    "inject gather"           {u_inject_out.*/D port:inj_*} \
    "capture compare"         {u_slice_*.mismatch*/D u_check.*/D} \
    "shadow compare"          {u_shadow.*/D port:shr_*} \
    "AHB and bridge"          {u_ahb.*/D u_bridge_*/D port:ahb_*} \
    "expected read and store" {u_slice_*.u_sram.u_macro/* u_check.u_mask.u_macro/* u_store.*/D u_capture.*/D} \
    "scheduler"               {u_sched.*/D u_regs.*/D} \
    "capture buffer"          {u_slice_*.g_entry*.entry_data*/D} \
    "slice read data"         {u_slice_*.*/D} \
    "shadow macros"           {u_shadow.u_way*.u_macro/*} \
    "clock gate enables"      {*/ENA} \
    "reset synchronizers"     {u_pipe_reset.*/D u_fab_reset.*/D} \
    "other"                   {* port:*}]

proc group_of {name is_port} {
    global groups
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {$is_port && [string match port:* $pattern]} {
                if {[string match [string range $pattern 5 end] $name]} {
                    return $group
                }
            } elseif {!$is_port && ![string match port:* $pattern] && [string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Endpoints and their worst paths
# -----------------------------------------------------------------------------
# The timer's own endpoint list is the whole set, so that an endpoint
# without a constrained path still counts in its group.
set endpoints [sta::endpoints]
set endpoint_total [llength $endpoints]
foreach {group patterns} $groups {
    set members($group) {}
}
set other_pins {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    set is_port [$pin is_top_level_port]
    set group [group_of $name $is_port]
    if {$group eq ""} {
        stop "endpoint $name is in no group"
    }
    lappend members($group) $name
    if {$group eq "other"} {
        dict incr other_pins [expr {$is_port ? "port" : [lindex [split $name /] end]}]
    }
}

# One path for each endpoint and path group, so the worst of an endpoint is
# the least slack among its paths
set paths [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $endpoint_total]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
        set worst($name) [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

# -----------------------------------------------------------------------------
# Group figures
# -----------------------------------------------------------------------------
# The endpoint list takes every endpoint below this slack, zero unless set
set list_below [expr {[info exists ::env(PTI_LIST_BELOW)] ? $::env(PTI_LIST_BELOW) : 0.0}]

set classified 0
foreach {group patterns} $groups {
    set count [llength $members($group)]
    if {$count == 0} {
        stop "group $group matches no endpoint"
    }
    incr classified $count
    set timed 0
    set failing 0
    set listed {}
    set total 0.0
    set least {}
    foreach name $members($group) {
        if {![info exists worst($name)]} {
            continue
        }
        incr timed
        lassign $worst($name) slack startpoint
        unset worst($name)
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $name $startpoint]
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $list_below} {
            lappend listed [list $slack $name $startpoint]
        }
    }
    if {$timed == 0} {
        stop "group $group has no constrained path"
    }
    dict set figures $group [dict create endpoints $count untimed [expr {$count - $timed}] \
        worst $least failing $failing tns $total listed [lsort -real -index 0 $listed]]
}
if {[array size worst] > 0} {
    stop "[array size worst] path endpoints are not in the endpoint list, such as [lindex [array names worst] 0]"
}
if {$classified != $endpoint_total} {
    stop "groups hold $classified endpoints of $endpoint_total"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $report_dir/path_groups.rpt
set handle [open $report w]
proc emit {handle line} {
    puts $line
    puts $handle $line
}

emit $handle "stage $stage, $sdc, $setup"
emit $handle [format "%-24s %9s  %-44s %s" group "slack ps" endpoint startpoint]
dict for {group figure} $figures {
    lassign [dict get $figure worst] slack endpoint startpoint
    emit $handle [format "%-24s %9.1f  %-44s %s" $group $slack $endpoint $startpoint]
}

emit $handle ""
emit $handle [format "%-24s %9s %9s %9s %11s" group endpoints untimed "below 0" "tns ps"]
set below_total 0
set tns_total 0.0
set untimed_total 0
dict for {group figure} $figures {
    set below [dict get $figure failing]
    emit $handle [format "%-24s %9d %9d %9d %11.1f" $group [dict get $figure endpoints] \
        [dict get $figure untimed] $below [dict get $figure tns]]
    incr below_total $below
    incr untimed_total [dict get $figure untimed]
    set tns_total [expr {$tns_total + [dict get $figure tns]}]
}
emit $handle [format "%-24s %9d %9d %9d %11.1f" total $endpoint_total $untimed_total $below_total $tns_total]

set pins [lsort -stride 2 -index 1 -integer -decreasing $other_pins]
emit $handle ""
emit $handle "other by pin: [join [lmap {kind count} $pins {string cat $kind " " $count}] {, }]"
close $handle

set handle [open $report_dir/path_groups_below.rpt w]
puts $handle "stage $stage, $sdc, $setup, endpoints below [format %.1f $list_below] ps"
set listed_total 0
dict for {group figure} $figures {
    set listed [dict get $figure listed]
    if {[llength $listed] == 0} {
        continue
    }
    incr listed_total [llength $listed]
    puts $handle ""
    puts $handle [format "%s: %d endpoints, %d below zero, tns %.1f ps" $group [llength $listed] \
        [dict get $figure failing] [dict get $figure tns]]
    foreach entry $listed {
        lassign $entry slack endpoint startpoint
        puts $handle [format "  %9.1f  %-44s %s" $slack $endpoint $startpoint]
    }
}
if {$listed_total == 0} {
    puts $handle "no endpoint"
}
close $handle

# -----------------------------------------------------------------------------
# Slack gate
# -----------------------------------------------------------------------------
if {[info exists ::env(PTI_SLACK_GATE)] && $::env(PTI_SLACK_GATE)} {
    set below {}
    dict for {group figure} $figures {
        set slack [lindex [dict get $figure worst] 0]
        if {$slack < 0} {
            lappend below $group
            puts [format "below zero: %-24s %9.1f" $group $slack]
        }
    }
    if {[llength $below] > 0} {
        stop "slack gate: [llength $below] groups below zero at stage $stage"
    }
    puts "slack gate: every group at or above zero at stage $stage"
}
