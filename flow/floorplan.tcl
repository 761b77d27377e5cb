# =============================================================================
# floorplan.tcl  L-shaped die, core, rows and tracks
# =============================================================================

source [file dirname [info script]]/common.tcl

read_physical
read_timing_libraries
read_verilog $::env(PTI_NETLIST)
link_design $design_top

# -----------------------------------------------------------------------------
# Area of the netlist
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core is the die inset by the margin, so its area is
# (W - 2m)(H - 2m) - WH/4 with H = rW. The quadratic in W gives the width.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set r $outline_aspect
set a [expr {0.75 * $r}]
set b [expr {-2.0 * $m * (1.0 + $r)}]
set c [expr {4.0 * $m * $m - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set height [expr {$r * $width}]

# A quarter must take an upright trace macro with its bands, so a small
# netlist keeps the height and gets a narrower die of the same core area.
set macro_height [um [[[ord::get_db] findMaster $trace_macro] getHeight]]
set least_height [expr {2.0 * ($macro_height + 2.0 * $macro_halo + 8.0 + $m)}]
if {$height < $least_height} {
    puts "note: height raised from [format %.1f $height] to [format %.1f $least_height] um to fit a macro row in each quarter"
    set height $least_height
    set width [expr {($core_target + 2.0 * $m * ($height - 2.0 * $m)) / (0.75 * $height - 2.0 * $m)}]
}
set width [expr {$die_step_x * ceil($width / $die_step_x)}]
set height [expr {$die_step_y * ceil($height / $die_step_y)}]
# Since RTL freeze the outline stays put, and only the utilization follows
# the netlist
if {[info exists frozen_outline]} {
    puts "note: outline frozen at [lindex $frozen_outline 0] x [lindex $frozen_outline 1] um, [format %.3f $width] x [format %.3f $height] um would fit this netlist"
    lassign $frozen_outline width height
}
set mid_x [expr {$width / 2.0}]
set mid_y [expr {$height / 2.0}]

set die_polygon [list 0 0 $width 0 $width $mid_y $mid_x $mid_y $mid_x $height 0 $height]
set core_polygon [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$mid_y - $m}] \
    [expr {$mid_x - $m}] [expr {$mid_y - $m}] [expr {$mid_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - $mid_x * $mid_y}]
set die_area [expr {0.75 * $width * $height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set row_count [llength [$block getRows]]

file mkdir $out_dir/floorplan
set report [open $out_dir/floorplan/floorplan.rpt w]
foreach {label value} [list \
    "cells"                      $cell_count \
    "cell area (um2)"            [format %.1f $cell_area] \
    "macro area (um2)"           [format %.1f $macro_area] \
    "die bounding box (um)"      [format "%.3f x %.3f" $width $height] \
    "notch (um)"                 [format "%.3f x %.3f" $mid_x $mid_y] \
    "die area, L (um2)"          [format %.1f $die_area] \
    "core bounding box (um)"     [format "%.3f x %.3f" [expr {$width - 2 * $m}] [expr {$height - 2 * $m}]] \
    "core area, L (um2)"         [format %.1f $core_area] \
    "utilization"                [format %.3f $utilization] \
    "rows"                       $row_count] {
    set line [format "%-26s %s" $label $value]
    puts $line
    puts $report $line
}
close $report

save_stage floorplan
