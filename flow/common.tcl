# =============================================================================
# common.tcl  Shared set-up and queries of the layout stages
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $::env(KIT_DIR)/kit.tcl

set out_dir $::env(PTI_OUT)
set_thread_count $::env(PNR_THREADS)

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Loading and saving
# -----------------------------------------------------------------------------
proc read_physical {} {
    global kit_tech_lef kit_cell_lefs kit_macro_lefs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    foreach lef $kit_macro_lefs {
        read_lef $lef
    }
}

proc read_timing_libraries {} {
    global kit_libs kit_macro_libs
    foreach lib [concat $kit_libs(ss,LVT) $kit_libs(ss,SLVT) $kit_macro_libs] {
        read_liberty $lib
    }
}

proc open_stage {stage} {
    global out_dir
    set db $out_dir/$stage/pti.odb
    if {![file exists $db]} {
        stop "$db is missing: run the $stage stage first"
    }
    read_db $db
}

proc save_stage {stage} {
    global out_dir
    file mkdir $out_dir/$stage
    write_db $out_dir/$stage/pti.odb
    write_def $out_dir/$stage/pti.def
}

# SDC warnings about objects that match nothing fail the stage.
proc read_constraints {sdc} {
    global out_dir
    set log $out_dir/sdc_read.log
    log_begin $log
    read_sdc $sdc
    log_end
    set handle [open $log]
    set text [read $handle]
    close $handle
    set misses [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|does nothing).*$} $text]
    if {[llength $misses] > 0} {
        puts [join $misses "\n"]
        stop "constraints name objects that do not exist ([llength $misses] lines)"
    }
}

proc set_layer_resistances {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Die width W and height H, with the notch over x > W/2, y > H/2.
proc outline {} {
    global core_margin
    set die [[ord::get_db_block] getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    return [dict create width $width height $height margin $core_margin \
        mid_x [expr {$width / 2.0}] mid_y [expr {$height / 2.0}] \
        core_left $core_margin core_bottom $core_margin \
        core_right [expr {$width - $core_margin}] \
        core_top [expr {$height - $core_margin}] \
        notch_left [expr {$width / 2.0 - $core_margin}] \
        notch_bottom [expr {$height / 2.0 - $core_margin}]]
}

proc core_area {} {
    set shape [outline]
    set margin [dict get $shape margin]
    return [expr {([dict get $shape width] - 2 * $margin) * ([dict get $shape height] - 2 * $margin)
        - [dict get $shape mid_x] * [dict get $shape mid_y]}]
}

# Cells, taps and macros over the L core
proc utilization {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {$used / [core_area]}]
}

# -----------------------------------------------------------------------------
# Macros by role
# -----------------------------------------------------------------------------
# T0 to T7 hold the trace slices, S0 and S1 the shadow ways and M the masks.
proc pti_macros {} {
    global trace_macro mask_macro
    set roles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set kind [$master getName]
        if {$kind eq $trace_macro && [regexp {slice(?:_|\\?\[)(\d+)} $name -> slice]} {
            set role T$slice
        } elseif {$kind eq $trace_macro && [regexp {way(\d)} $name -> way]} {
            set role S$way
        } elseif {$kind eq $mask_macro} {
            set role M
        } else {
            stop "macro $name ($kind) has no place in the floorplan"
        }
        if {[dict exists $roles $role]} {
            stop "two macros claim role $role"
        }
        dict set roles $role $inst
    }
    foreach role {T0 T1 T2 T3 T4 T5 T6 T7 S0 S1 M} {
        if {![dict exists $roles $role]} {
            stop "no macro found for role $role"
        }
    }
    return $roles
}

# The macro pins are horizontal, so their centres must sit on the tracks of
# their layer.
proc pins_on_track {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            set shape [lindex [$mpin getGeometry] 0]
            set layer [$shape getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                return 0
            }
            set box [$iterm getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            return [expr {[lsearch -sorted -integer [$grid getGridY] $middle] >= 0}]
        }
    }
    return 0
}

# Macros must lie in the L core, on the manufacturing grid and on track,
# upright, fixed and apart from each other.
proc check_macros {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set shape [outline]
    set faults {}
    set boxes {}
    dict for {role inst} [pti_macros] {
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$role is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$role is not upright ([$inst getOrient])"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$role is off the manufacturing grid"
        }
        if {$x0 < [dict get $shape core_left] - 1e-6 || $y0 < [dict get $shape core_bottom] - 1e-6 ||
            $x1 > [dict get $shape core_right] + 1e-6 || $y1 > [dict get $shape core_top] + 1e-6} {
            lappend faults "$role leaves the core"
        }
        if {$x1 > [dict get $shape notch_left] + 1e-6 && $y1 > [dict get $shape notch_bottom] + 1e-6} {
            lappend faults "$role reaches into the notch"
        }
        if {![pins_on_track $inst]} {
            lappend faults "$role has pins off the routing tracks"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$role overlaps $other"
            }
        }
        lappend boxes $role $x0 $y0 $x1 $y1
    }
    if {[llength $faults] > 0} {
        puts [join $faults "\n"]
        stop "illegal macro placement"
    }
    puts "macros: 11 legal, upright and fixed"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        stop "$open supply pins are not on a supply net"
    }
    puts "supplies: every supply pin connected"
}

# -----------------------------------------------------------------------------
# Crossing nets over the macro columns
# -----------------------------------------------------------------------------
# A net crosses a macro when its pins lie on both sides of the macro in x and
# its pins' y range meets the macro's. Unplaced cells are left out.
proc crossing_counts {} {
    set block [ord::get_db_block]
    set macros [pti_macros]
    set spans {}
    dict for {role inst} $macros {
        if {![string match T* $role]} {
            continue
        }
        set box [$inst getBBox]
        lappend spans $role [$box xMin] [$box xMax] [$box yMin] [$box yMax]
        set count($role) 0
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isPlaced]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set box [$iterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            } else {
                set location [$inst getLocation]
                lappend xs [lindex $location 0]
                lappend ys [lindex $location 1]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMax] > [$box xMin] || [$box yMax] > [$box yMin]} {
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        foreach {role x0 x1 y0 y1} $spans {
            if {$x_low < $x0 && $x_high > $x1 && $y_low < $y1 && $y_high > $y0} {
                incr count($role)
            }
        }
    }
    return [array get count]
}

proc report_crossings {title counts} {
    global m6_usable_tracks crossing_target
    puts "$title"
    puts [format "  %-6s %8s %8s %8s" macro nets target m6_usable]
    foreach role {T0 T1 T2 T3 T4 T5 T6 T7} {
        set nets [dict get $counts $role]
        set flag [expr {$nets > $crossing_target ? "over" : ""}]
        puts [format "  %-6s %8d %8d %8d %s" $role $nets $crossing_target $m6_usable_tracks $flag]
    }
}
