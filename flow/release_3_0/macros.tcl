# =============================================================================
# macros.tcl  Trace, shadow and mask macros placed from the data flow
# =============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

open_stage floorplan

set block [ord::get_db_block]
set shape [outline]
set macros [pti_macros]
set trace_master [[dict get $macros T0] getMaster]
set macro_width [um [$trace_master getWidth]]
set macro_height [um [$trace_master getHeight]]
set mask_height [um [[[dict get $macros M] getMaster] getHeight]]

proc snap {value step {mode round}} {
    return [expr {$step * [tcl::mathfunc::$mode [expr {$value / $step}]]}]
}

proc put_macro {inst x y orient} {
    global macro_grid_x macro_grid_y
    set x [snap $x $macro_grid_x ceil]
    set y [snap $y $macro_grid_y ceil]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Columns of the west arm
# -----------------------------------------------------------------------------
# From west to east: the port strip, the channel of T0, T0 and T1 back to
# back, the channel shared by T1 and T2, T2 and T3 back to back, and the
# channel of T3 beside the notch, which also holds the AHB slave. Each slice's
# logic faces its macro's pins. The south row repeats the columns, and its
# last channel opens towards the mask macro. The first two channels are set
# from the global route use of release 2.1, and the last takes the rest.
set core_left [dict get $shape core_left]
set notch_left [dict get $shape notch_left]
set last_channel [expr {$notch_left - $core_left - $strip_width - $first_channel - $middle_channel
    - 4 * $macro_width - 2 * $macro_pair_gap - 2 * $macro_grid_x}]
foreach {name width} [list "beside T0 with the strip" [expr {$strip_width + $first_channel}] \
        "of T1 and T2" $middle_channel "of T3" $last_channel] {
    puts [format "channel %-26s %6.2f um" $name $width]
    if {$width < $least_channel} {
        stop "west arm too narrow: channel $name [format %.2f $width] um, least $least_channel um"
    }
}

# Macros of a back-to-back pair stand one wide-metal spacing apart, because
# their M4 blockages and supply pins reach the macro edge and break the
# 0.072 um spacing when the grid snap leaves only 0.020 um between them.
set column_x(0) [expr {$core_left + $strip_width + $first_channel}]
set column_x(1) [expr {[snap $column_x(0) $macro_grid_x ceil] + $macro_width + $macro_pair_gap}]
set column_x(2) [expr {$column_x(1) + $macro_width + $middle_channel}]
set column_x(3) [expr {[snap $column_x(2) $macro_grid_x ceil] + $macro_width + $macro_pair_gap}]
set column_orient {R0 MY R0 MY}

# -----------------------------------------------------------------------------
# Rows and bands
# -----------------------------------------------------------------------------
set core_bottom [dict get $shape core_bottom]
set core_top [dict get $shape core_top]
set free_height [expr {$core_top - $core_bottom - 2 * $macro_height}]
set band_north [dict get $band_heights north]
set band_south [dict get $band_heights south]
set band_center [expr {$free_height - $band_north - $band_south}]
if {$band_center < 0} {
    stop "outer bands of [format %.2f [expr {$band_north + $band_south}]] um leave no centre band in [format %.2f $free_height] um"
}
set north_row_y [snap [expr {$core_top - $band_north - $macro_height}] $macro_grid_y floor]
set south_row_y [snap [expr {$core_bottom + $band_south}] $macro_grid_y ceil]

for {set column 0} {$column < 4} {incr column} {
    set orient [lindex $column_orient $column]
    put_macro [dict get $macros T$column] $column_x($column) $north_row_y $orient
    put_macro [dict get $macros T[expr {$column + 4}]] $column_x($column) $south_row_y $orient
}

# -----------------------------------------------------------------------------
# Mask and shadow macros
# -----------------------------------------------------------------------------
# M stands at the inner corner of the L, flush under the notch so that no
# short rows remain above it, with its pins facing the check logic to the west.
set row_east [expr {[um [[[dict get $macros T7] getBBox] xMax]]}]
set mask_x [expr {max($row_east + $min_channel, $notch_left)}]
set mask_y [snap [expr {[dict get $shape notch_bottom] - $mask_height}] $macro_grid_y floor]
put_macro [dict get $macros M] $mask_x $mask_y R0

# S0 and S1 stand on the south edge, mirrored so that their pins face the
# compare channel between them.
set mask_east [expr {$mask_x + $macro_width}]
set core_right [dict get $shape core_right]
set pair_width [expr {2 * $macro_width + $shadow_channel}]
set pair_x [expr {($mask_east + $core_right - $pair_width) / 2.0}]
if {$pair_x - $mask_east < $min_channel || $core_right - $pair_x - $pair_width < $min_channel} {
    stop "southeast quarter too narrow for the shadow pair"
}
put_macro [dict get $macros S0] $pair_x $core_bottom MY
put_macro [dict get $macros S1] [expr {$pair_x + $macro_width + $shadow_channel}] $core_bottom R0

check_macros

# -----------------------------------------------------------------------------
# Crossing bands
# -----------------------------------------------------------------------------
# The bands above and below each row stay free of cells, so the east-west
# nets of the eastern slices have room beside the M6 tracks over the macros.
set band_west [expr {$core_left + $strip_width}]
set north_top [expr {$north_row_y + $macro_height}]
set south_top [expr {$south_row_y + $macro_height}]
set north_east [um [[[dict get $macros T3] getBBox] xMax]]
set bands [list \
    north  $band_west $north_top   $north_east $core_top \
    center $band_west $south_top   $row_east   $north_row_y \
    south  $band_west $core_bottom $row_east   $south_row_y]
foreach {name x0 y0 x1 y1} $bands {
    create_blockage -region [list $x0 $y0 $x1 $y1]
    puts [format "band %-6s x %7.2f to %7.2f  y %7.2f to %7.2f  height %5.2f um" $name $x0 $x1 $y0 $y1 [expr {$y1 - $y0}]]
}

# Rows are cut out of the bands as well, so no tap or end cap lands under
# a blockage.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {name x0 y0 x1 y1} $bands {
        set cut_low [expr {[dbu $x0] - ([dbu $x0] - [$box xMin]) % $site_width}]
        set cut_high [expr {[dbu $x1] + ([$box xMin] - [dbu $x1]) % $site_width}]
        if {[$box yMin] >= [dbu $y1] || [$box yMax] <= [dbu $y0] ||
            [$box xMax] <= $cut_low || [$box xMin] >= $cut_high} {
            continue
        }
        set site [$row getSite]
        set orient [$row getOrient]
        set name [$row getName]
        set pieces [list ${name}_w [$box xMin] $cut_low ${name}_e $cut_high [$box xMax]]
        odb::dbRow_destroy $row
        foreach {piece start end} $pieces {
            set sites [expr {($end - $start) / $site_width}]
            if {$sites > 0} {
                odb::dbRow_create $block $piece $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
            }
        }
        break
    }
}

# -----------------------------------------------------------------------------
# Planned crossings
# -----------------------------------------------------------------------------
# Every net between a slice and the rest of the design is taken to run from
# the channel in front of the slice's macro to the west strip, so it crosses
# each macro of its row that lies between the two. Nets of over 64 pins are
# left out. The placed count in the place stage replaces this bound.
proc slice_of {name} {
    if {[regexp {slice(?:_|\\?\[)(\d+)} $name -> slice]} {
        return $slice
    }
    return -1
}

for {set slice 0} {$slice < 8} {incr slice} {
    set boundary($slice) 0
}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] > 64} {
        continue
    }
    set inside {}
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm $iterms {
        set slice [slice_of [[$iterm getInst] getName]]
        if {$slice < 0} {
            set outside 1
        } elseif {$slice ni $inside} {
            lappend inside $slice
        }
    }
    if {[llength $inside] == 1 && $outside} {
        incr boundary([lindex $inside 0])
    }
}

set channel_line {}
for {set slice 0} {$slice < 8} {incr slice} {
    set inst [dict get $macros T$slice]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set slice_channel($slice) [expr {[um [$box xMin]] - 1.0}]
    } else {
        set slice_channel($slice) [expr {[um [$box xMax]] + 1.0}]
    }
    lappend channel_line "T$slice $boundary($slice)"
}
puts "nets between each slice and the rest: [join $channel_line {, }]"

set planned {}
for {set target 0} {$target < 8} {incr target} {
    set box [[dict get $macros T$target] getBBox]
    set east [um [$box xMax]]
    set count 0
    set row [expr {$target / 4}]
    for {set slice [expr {4 * $row}]} {$slice < 4 * $row + 4} {incr slice} {
        if {$slice_channel($slice) > $east} {
            incr count $boundary($slice)
        }
    }
    dict set planned T$target $count
}
report_crossings "crossing nets per macro before placement, an upper bound with every slice net taken west" $planned

save_stage macros
