# =============================================================================
# port_timing.tcl  Flat port timing of the routed block, one corner
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

set corner $::env(PTI_CORNER)
set sdc    $::env(PTI_TIMING_SDC)
set table  $::env(PTI_PORT_TABLE)

# Release 1.0 hands off its final stage, release 1.1 the patched one
set routed_stage [expr {[info exists ::env(PTI_ROUTED)] ? $::env(PTI_ROUTED) : "final"}]
set handoff_dir [expr {[info exists ::env(PTI_HANDOFF_DIR)] ? $::env(PTI_HANDOFF_DIR) : "$out_dir/handoff"}]

open_stage $routed_stage
set_mode func
set ::clock_tree_built 1
read_corner_libraries [list $corner]

# The views' own parasitics, read ahead of the constraints so that the port
# budgets take their reference register from routed arrivals
set spef $handoff_dir/pti_$corner.spef
if {![file exists $spef]} {
    stop "$spef is missing: build the hand-off views first"
}
read_spef $spef
read_constraints $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# Path end methods and port loads come in seconds and farads, properties in
# the library units (ps and fF)
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc ff {farads} {
    return [expr {$farads * 1e15}]
}

proc value {field} {
    if {![string is double -strict $field]} {
        return $field
    }
    return [format "%.3f" $field]
}

proc property {object name} {
    set result [get_property $object $name]
    if {$result eq ""} {
        stop "no $name at [get_full_name $object]"
    }
    return $result
}

# -----------------------------------------------------------------------------
# Clocks and budget references
# -----------------------------------------------------------------------------
# The register that the SDC's port budgets count from is found again by the
# same helper, so that each input delay can be split from its reference.
set clock_rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set clock_port($name) [get_full_name [lindex [get_property $clock sources] 0]]
    set reference [lindex [at_mean_arrival $name] end]
    set reference_arrival($name,early) [property $reference arrival_min_rise]
    set reference_arrival($name,late) [property $reference arrival_max_rise]
    set port [get_ports $clock_port($name)]
    set clock_slew($name,early) [property $port slew_min_rise]
    set clock_slew($name,late) [property $port slew_max_rise]
    lappend clock_rows [list $name $clock_port($name) [get_property $clock period] [get_full_name $reference]]
}

# -----------------------------------------------------------------------------
# Port rows
# -----------------------------------------------------------------------------
# One row a port, check and data edge. A setup check captures on the clock's
# early side and a hold check on its late side. An output launches on the
# other side from the one its reference register captures on.
proc port_row {direction port check edge path_end} {
    global reference_arrival clock_start
    set name [get_full_name $port]
    set slack [get_property $path_end slack]
    set required [ps [$path_end required]]
    set crpr [ps [$path_end crpr]]
    set margin [ps [$path_end margin]]
    set target [ps [$path_end target_clk_arrival]]
    set side [expr {$check in {setup max max_delay} ? "max" : "min"}]
    set slew [property $port slew_${side}_$edge]

    if {$direction eq "input"} {
        set start [lindex [get_property $path_end points] 0]
        if {[get_full_name [get_property $start pin]] ne $name} {
            stop "path from $name starts at [get_full_name [get_property $start pin]]"
        }
        set arrival [property $start arrival]
        set load "-"
    } else {
        set arrival [ps [$path_end data_arrival_time]]
        set load [expr {[ff [sta::port_ext_pin_cap $port $side]] + [ff [sta::port_ext_wire_cap $port $side]]}]
    }

    if {$check eq "max_delay"} {
        return [list $direction $name $check $edge - [expr {$required + $margin}] 0.0 0.0 - \
            $arrival $slew - - $load $required $slack $crpr]
    }

    set clock [get_name [get_property $path_end endpoint_clock]]
    set capture [expr {$side eq "max" ? "early" : "late"}]
    set launch [expr {$side eq "max" ? "late" : "early"}]
    lappend clock_start($clock,$capture) [ps [[[$path_end target_clk_path] start_path] arrival]]
    if {$side eq "max"} {
        set uncertainty [expr {$target + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $target - $margin - $crpr}]
    }
    if {$direction eq "input"} {
        set reference $reference_arrival($clock,$launch)
        set delay [expr {$arrival - $reference}]
        set clock_side $capture
    } else {
        set reference $reference_arrival($clock,$capture)
        set delay [expr {$side eq "max" ? $margin : 0.0 - $margin}]
        set clock_side $launch
    }
    return [list $direction $name $check $edge $clock [ps [$path_end target_clk_time]] $uncertainty \
        $delay $reference $arrival $slew $clock,$clock_side $clock,$clock_side $load $required $slack $crpr]
}

set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}

set clock_ports [lmap name [array names clock_port] {set clock_port($name)}]
set rows {}
set counts [dict create input 0 output 0 unconstrained 0]
foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction in {power ground}} {
        continue
    }
    if {$direction ni {input output}} {
        stop "port $name is $direction, which the table has no rows for"
    }
    set found 0
    foreach side {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set path_ends [find_timing_paths -${edge}_from $port -path_delay $side]
            } else {
                set path_ends [find_timing_paths -${edge}_to $port -path_delay $side]
            }
            foreach path_end $path_ends {
                if {[$path_end is_path_delay]} {
                    set check [expr {$side eq "max" ? "max_delay" : "min_delay"}]
                } elseif {$direction eq "input"} {
                    set check [$path_end check_role]
                } else {
                    set check $side
                }
                lappend rows [port_row $direction $port $check $edge $path_end]
                incr found
            }
        }
    }
    if {$found == 0} {
        lappend rows [list $direction $name none - - - - - - - - - - - - - -]
        dict incr counts unconstrained
    } else {
        dict incr counts $direction
    }
}

# -----------------------------------------------------------------------------
# Clock arrival at each clock port
# -----------------------------------------------------------------------------
# A driving cell on a clock port delays the clock before the tree. The port's
# own arrival property leaves that delay out, so it is read from the start of
# the capture clock paths, which must agree.
foreach key [array names clock_start] {
    set values [lsort -real $clock_start($key)]
    if {[lindex $values end] - [lindex $values 0] > 0.001} {
        stop "clock $key reaches its port at [lindex $values 0] to [lindex $values end] ps"
    }
    set clock_arrival($key) [lindex $values 0]
}

set handle [open $table.part w]
puts $handle "# port timing of pti_top, corner $corner, constraints $sdc"
foreach row $clock_rows {
    lassign $row name port period reference
    foreach side {early late} {
        if {![info exists clock_arrival($name,$side)]} {
            stop "no path captures on the $side side of $name"
        }
    }
    puts $handle [format "# clock %s port %s period %.3f reference %s early %.3f late %.3f port_early %.3f port_late %.3f" \
        $name $port $period $reference $reference_arrival($name,early) $reference_arrival($name,late) \
        $clock_arrival($name,early) $clock_arrival($name,late)]
}
puts $handle "direction port check edge clock edge_time uncertainty delay reference arrival slew clock_arrival clock_slew load required slack crpr"
foreach row $rows {
    set fields [lmap field $row {value $field}]
    set clock_key [lindex $row 11]
    if {$clock_key ne "-"} {
        lset fields 11 [value $clock_arrival($clock_key)]
        lset fields 12 [value $clock_slew($clock_key)]
    }
    puts $handle [join $fields " "]
}
close $handle
file rename -force $table.part $table

puts [format "port timing %s: %d inputs, %d outputs, %d without a timed path, in %s" \
    $corner [dict get $counts input] [dict get $counts output] [dict get $counts unconstrained] $table]
