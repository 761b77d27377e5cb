# =============================================================================
# spares.tcl  Spare cells for metal-only changes
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Unit centres
# -----------------------------------------------------------------------------
# Synthesis keeps the unit's name on its registers only, so a group goes to
# the mean location of the unit's registers after global placement.
proc unit_centre {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        stop "no instance matches $pattern"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stop "no cell $name in the libraries"
    }
    return $master
}

proc clock_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no net on the clock port $port"
    }
    return [$bterm getNet]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
set held {}
set report {}

foreach {group pattern clocks} $spare_groups {
    lassign [unit_centre $pattern] centre_x centre_y registers

    # One column of cells a tie cell, in a block around the centre
    set cells {}
    foreach {cell count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $cell
        }
    }
    set columns [expr {([llength $cells] + $spare_cells_per_tie - 1) / $spare_cells_per_tie}]
    set pitch_x [dbu $spare_column_pitch]
    set origin_x [expr {$centre_x - $columns * $pitch_x / 2}]
    set origin_y [expr {$centre_y - $spare_cells_per_tie * $row_height / 2}]

    set tie_net NULL
    set flops 0
    set position 0
    foreach cell $cells {
        set column [expr {$position / $spare_cells_per_tie}]
        set row [expr {$position % $spare_cells_per_tie}]
        set x [expr {$origin_x + $column * $pitch_x}]
        set y [expr {$origin_y + $row * $row_height}]

        if {$row == 0} {
            set tie [odb::dbInst_create $block [master_of $spare_tie_cell] [format "spare_%s_tie_%02d" $group $column]]
            $tie setLocation [expr {$x + $pitch_x / 2}] $y
            $tie setPlacementStatus PLACED
            # A net may not share its name with an instance in the netlist
            set tie_net [odb::dbNet_create $block [format "spare_%s_low_%02d" $group $column]]
            [$tie findITerm $spare_tie_pin] connect $tie_net
            lappend held $tie $tie_net
            incr created
        }

        set kind [string tolower [lindex [split $cell _] 0]]
        set inst [odb::dbInst_create $block [master_of $cell] [format "spare_%s_%03d_%s" $group $position $kind]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr created
        incr position

        # Inputs tied low, outputs open. A flop takes the clock of its group in
        # turn, so its clock pin is on the tree when a change needs it.
        set is_flop [string match SDF* $cell]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$is_flop && [$mterm getName] eq "CLK"} {
                $iterm connect [clock_net [lindex $clocks [expr {$flops % [llength $clocks]}]]]
                continue
            }
            $iterm connect $tie_net
        }
        # A spare flop stays free of dont_touch, which the tree builder
        # refuses on a clock sink
        if {$is_flop} {
            incr flops
        } else {
            lappend held $inst
        }
    }
    lappend report [format "%-8s %4d cells  centre (%.1f, %.1f) um  from %d registers of %s" \
        $group [llength $cells] [um $centre_x] [um $centre_y] $registers $pattern]
}

# Held once every pin is connected, since a held cell can't be connected
foreach object $held {
    $object setDoNotTouch 1
}

foreach line $report {
    puts "spares: $line"
}
puts "spares: $created instances with tie cells, [llength [$block getInsts]] instances in the block"

global_connect
check_supplies

save_stage spares
