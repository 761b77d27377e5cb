# =============================================================================
# handoff.tcl  Abstract, timing models, parasitics and netlist
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

set view $::env(PTI_VIEW)
# Release 1.0 hands off its final stage, release 1.1 the patched one
set routed_stage [expr {[info exists ::env(PTI_ROUTED)] ? $::env(PTI_ROUTED) : "final"}]
set handoff_dir [expr {[info exists ::env(PTI_HANDOFF_DIR)] ? $::env(PTI_HANDOFF_DIR) : "$out_dir/handoff"}]
file mkdir $handoff_dir

open_stage $routed_stage
set_mode func
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Delivered views
# -----------------------------------------------------------------------------
# Views are compared with their committed copies, so their headers name the
# inputs relative to the working or build folder.
proc source_name {path} {
    global out_dir
    set path [file normalize $path]
    foreach base [list [file normalize $out_dir] [pwd]] {
        if {[string first $base/ $path] == 0} {
            return [string range $path [string length $base/] end]
        }
    }
    return [file tail $path]
}

# Copies a view under its header, in place of the comments that the writer
# put before its first statement (tool, version and the libraries it read).
# A line that names the build or working folder stops the step.
proc deliver_view {raw target header} {
    global out_dir
    set folders [list [file normalize $out_dir] [pwd]]
    set source [open $raw]
    set view [open $target.part w]
    puts $view $header
    set leading 1
    set in_comment 0
    while {[gets $source line] >= 0} {
        if {$in_comment} {
            set in_comment [expr {[string first */ $line] < 0}]
            continue
        }
        if {$leading} {
            if {[regexp {^\s*(#.*)?$} $line]} {
                continue
            }
            if {[regexp {^\s*/\*} $line]} {
                set in_comment [expr {[string first */ $line] < 0}]
                continue
            }
            set leading 0
        }
        foreach folder $folders {
            if {[string first $folder $line] >= 0} {
                close $source
                close $view
                stop "$target would name the folder $folder"
            }
        }
        puts $view $line
    }
    close $source
    close $view
    file rename -force $target.part $target
    file delete $raw
}

proc ruled_header {mark lines} {
    set rule [string repeat = 77]
    set text [list "$mark $rule"]
    foreach line $lines {
        lappend text "$mark $line"
    }
    lappend text "$mark $rule"
    return [join $text "\n"]
}

# Rectangles that tile a rectilinear polygon, in slabs between its vertex
# heights, with equal slabs above each other merged.
proc polygon_rects {points} {
    set edges {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {$x0 == $x1 && $y0 != $y1} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
    }
    set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set rects {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set crossings {}
        foreach edge $edges {
            lassign $edge x low high
            if {$low <= $bottom && $high >= $top} {
                lappend crossings $x
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            set merged 0
            for {set i 0} {$i < [llength $rects]} {incr i} {
                lassign [lindex $rects $i] rx0 ry0 rx1 ry1
                if {$rx0 == $left && $rx1 == $right && $ry1 == $bottom} {
                    lset rects $i [list $rx0 $ry0 $rx1 $top]
                    set merged 1
                    break
                }
            }
            if {!$merged} {
                lappend rects [list $left $bottom $right $top]
            }
        }
    }
    return $rects
}

# -----------------------------------------------------------------------------
# Abstract, netlist and constraints
# -----------------------------------------------------------------------------
if {$view eq "views"} {
    read_corner_libraries [lindex $handoff_corners 0]
    read_constraints $::env(PTI_FUNC_SDC)
    set_propagated_clock [all_clocks]
    add_shift_mode [lindex $handoff_corners 0] $::env(PTI_SHIFT_SDC)

    # The tool's abstract keeps its pins and supply pins. Its obstructions
    # cover the whole bounding box and are replaced by the L below. It stays
    # in the build folder as the bounding-box case of the abstract checks.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/abstract_box.lef

    # L outline and obstructed layers
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set outline_rects [polygon_rects [[$block getDieAreaPolygon] getPoints]]
    set top_level 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    # The kit's technology LEF leaves the OVERLAP layer commented out. A top
    # that reads it without that layer drops the OVERLAP shapes with a
    # warning and keeps the obstructions of the routing layers.
    set obstructed {OVERLAP}
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level} {
            lappend obstructed [$layer getName]
        }
    }

    set obs_lines {"  OBS"}
    foreach layer $obstructed {
        lappend obs_lines "    LAYER $layer ;"
        foreach rect $outline_rects {
            lassign $rect x0 y0 x1 y1
            lappend obs_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
                [um [expr {$x0 - [$die xMin]}]] [um [expr {$y0 - [$die yMin]}]] \
                [um [expr {$x1 - [$die xMin]}]] [um [expr {$y1 - [$die yMin]}]]]
        }
    }
    lappend obs_lines "  END"

    set source [open $handoff_dir/abstract_box.lef]
    set target [open $handoff_dir/abstract_l.lef w]
    set obs_blocks 0
    set skipping 0
    while {[gets $source line] >= 0} {
        if {$skipping} {
            set skipping [expr {![regexp {^\s*END\s*$} $line]}]
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            incr obs_blocks
            set skipping 1
            puts $target [join $obs_lines "\n"]
        } else {
            puts $target $line
        }
    }
    close $source
    close $target
    if {$obs_blocks != 1 || $skipping} {
        stop "abstract_box.lef has $obs_blocks obstruction sections, expected one closed section"
    }

    set database [source_name $out_dir/$routed_stage/pti.odb]
    deliver_view $handoff_dir/abstract_l.lef $handoff_dir/pti.lef [ruled_header "#" [list \
        "Abstract of $design_top, generated by flow/handoff.tcl from $database" \
        "OVERLAP and obstructions of [join [lrange $obstructed 1 end] {, }] cover the L outline only"]]

    write_verilog -remove_cells $physical_cells $handoff_dir/pti.v

    foreach {mode sdc} [list func $::env(PTI_FUNC_SDC) shift $::env(PTI_SHIFT_SDC)] {
        write_sdc -mode $mode $handoff_dir/written_$mode.sdc
        deliver_view $handoff_dir/written_$mode.sdc $handoff_dir/pti_$mode.sdc [ruled_header "#" [list \
            "Constraints of the $mode mode of $design_top, generated by flow/handoff.tcl" \
            "from [source_name $sdc] on $database"]]
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Shift mode timing model of one corner
# -----------------------------------------------------------------------------
# Written after the functional model of the same corner, whose parasitics it
# reads. scan_en and scan_mode stay under case analysis, so they carry no arc.
if {[regexp {^shift_(.+)$} $view -> corner]} {
    read_corner_libraries [list $corner]

    set source [open $::env(PTI_SHIFT_SDC)]
    set model_sdc $handoff_dir/model_shift_$corner.sdc
    set target [open $model_sdc w]
    puts $target "# Generated by flow/handoff.tcl from $::env(PTI_SHIFT_SDC), without set_driving_cell"
    while {[gets $source line] >= 0} {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $target $line
        }
    }
    # Only the chains carry data that the chip's test reads in shift, so the
    # other data ports get no arc and the model stays small. Their timing is
    # the functional model's.
    puts $target "set_disable_timing \[get_ports {ahb_* ann_* dbg_* inj_* shk_* shr_* pipe_rst_n fab_rst_n scan_en scan_mode}\]"
    close $source
    close $target

    set spef $handoff_dir/pti_$corner.spef
    if {![file exists $spef]} {
        stop "$spef is missing: write the $corner model first"
    }
    read_spef $spef
    read_constraints $model_sdc
    set_propagated_clock [all_clocks]

    write_timing_model -corner $corner -library_name pti_top_shift_$corner -cell_name pti_top \
        $handoff_dir/written_shift_$corner.lib

    # The model writer sets its own port delays and ignores disabled ports,
    # so the timing groups of every pin but the chains' and the clocks' are
    # dropped from its output.
    set source [open $handoff_dir/written_shift_$corner.lib]
    set target [open $handoff_dir/chains_shift_$corner.lib w]
    set pin ""
    set skip_depth 0
    set depth 0
    set dropped 0
    while {[gets $source line] >= 0} {
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        if {$skip_depth == 0} {
            regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
            if {[regexp {^\s*timing\(\)\s*\{} $line] && $pin ne ""
                    && ![regexp {^(scan_in|scan_out)\[\d+\]$|^(pipe_clk|fab_clk)$} $pin]} {
                set skip_depth [expr {$depth + 1}]
                incr dropped
            }
        }
        set depth [expr {$depth + $opened - $closed}]
        if {$skip_depth == 0} {
            puts $target $line
        } elseif {$depth < $skip_depth} {
            set skip_depth 0
        }
    }
    close $source
    close $target
    if {$depth != 0 || $skip_depth != 0} {
        stop "unbalanced braces in $handoff_dir/written_shift_$corner.lib"
    }
    puts "shift $corner: $dropped timing groups of quiet ports dropped"
    set header [ruled_header "  " [list \
        "Scan shift timing model of $design_top at the $corner corner, generated by flow/handoff.tcl" \
        "from [source_name $out_dir/$routed_stage/pti.odb] and [source_name $::env(PTI_SHIFT_SDC)] without set_driving_cell" \
        "scan_in and scan_out carry arcs; scan_en and scan_mode are held at 1 by case analysis" \
        "and every other port is left out of shift timing, so none of them carries an arc"]]
    deliver_view $handoff_dir/chains_shift_$corner.lib $handoff_dir/pti_shift_$corner.lib \
        "/* [string range $header 3 end] */"
    puts [format "shift %s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
    exit 0
}

# -----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# -----------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output. The model's constraints leave out set_driving_cell, which
# would put the port driver's delay into every arc.
set corner $view
read_corner_libraries [list $corner]

set source [open $::env(PTI_FUNC_SDC)]
set model_sdc $handoff_dir/model_$corner.sdc
set target [open $model_sdc w]
puts $target "# Generated by flow/handoff.tcl from $::env(PTI_FUNC_SDC), without set_driving_cell"
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target

set_layer_resistances

# ASAP7 has one set of extraction rules, so the slow, typical and fast
# parasitics come from the same rules.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $handoff_dir/pti_$corner.spef
read_spef $handoff_dir/pti_$corner.spef

# Read after the parasitics, so that the port budgets take their reference
# register from routed arrivals, as in the final stage
read_constraints $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name pti_top_$corner -cell_name pti_top $handoff_dir/written_$corner.lib
set header [ruled_header "  " [list \
    "Timing model of $design_top at the $corner corner, generated by flow/handoff.tcl" \
    "from [source_name $out_dir/$routed_stage/pti.odb] and [source_name $::env(PTI_FUNC_SDC)] without set_driving_cell"]]
deliver_view $handoff_dir/written_$corner.lib $handoff_dir/pti_$corner.lib "/* [string range $header 3 end] */"
puts [format "%s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
