# =============================================================================
# corners.tcl  Timing corners of the clock tree and later stages
# =============================================================================

# The macros have a typical view only, so every corner takes that one.
proc read_corner_libraries {corners} {
    global kit_libs kit_macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $kit_libs($corner,LVT) $kit_libs($corner,SLVT) $kit_macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# The shift mode joins the functional one, so that repairs see both. The
# functional mode stays the mode of commands.
proc add_shift_mode {corners sdc} {
    global kit_libs kit_macro_libs
    set_mode shift
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        define_scene ${corner}_shift -mode shift \
            -liberty [concat $kit_libs($corner,LVT) $kit_libs($corner,SLVT) $kit_macro_libs]
    }
    set_mode func
}

# The same two modes for a session that extracts before it reads the
# constraints: the scenes exist first, so that extraction reaches both, and
# the port budgets then take their reference register from routed arrivals.
proc define_shift_scenes {corners} {
    global kit_libs kit_macro_libs
    set_mode shift
    foreach corner $corners {
        define_scene ${corner}_shift -mode shift \
            -liberty [concat $kit_libs($corner,LVT) $kit_libs($corner,SLVT) $kit_macro_libs]
    }
    set_mode func
}

proc read_mode_constraints {func_sdc shift_sdc} {
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    set_mode shift
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

# Setup and hold of each scene, with size, into summary.rpt of a stage
proc report_corner_timing {report_dir} {
    set summary [open $report_dir/summary.rpt w]
    set lines {}
    foreach scene [scene_names] {
        lappend lines [format "%-26s %10.1f" "setup wns $scene (ps)" [worst_slack -max -scene $scene]]
        lappend lines [format "%-26s %10.1f" "setup tns $scene (ps)" [total_negative_slack -max -scene $scene]]
        lappend lines [format "%-26s %10.1f" "hold wns $scene (ps)" [worst_slack -min -scene $scene]]
        lappend lines [format "%-26s %10.1f" "hold tns $scene (ps)" [total_negative_slack -min -scene $scene]]
    }
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {![$master isBlock]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    lappend lines [format "%-26s %10d" "instances without fill" $cells]
    lappend lines [format "%-26s %10.1f" "cell area (um2)" $area]
    lappend lines [format "%-26s %10.3f" "utilization with fill" [utilization]]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary

    set paths $report_dir/timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
}

# Markers in a report of the router's checker
proc count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# The scan enable tree of the stitching stage is constant in both timed
# modes, so repair would shrink its buffers and inverters for area until its
# edges break the slew limit. They are kept as they stand.
proc keep_scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set kept 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            $inst setDoNotTouch 1
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "scan enable tree: $kept buffers kept"
}
