# =============================================================================
# global_place.tcl  Global placement with the capture parts by their pins
# =============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/common.tcl

open_stage scan_swap
read_timing_libraries
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_dont_use $dont_use_cells

# scan_en gets its own tree once the chains are stitched
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1

# -----------------------------------------------------------------------------
# Debug input register by its pins
# -----------------------------------------------------------------------------
# Each slice's 128 bits of the debug input register go to the west strip
# beside their dbg_data pins, with their clock gate at the middle of the
# part, and the stage and entry tag beside the dbg_stage and dbg_entry
# pins. A gate then clocks one short column of registers, so the tree below
# it stays shallow, and its enable from the dbg_* pins runs along the strip
# alone. The register's output to its slice has about 380 ps to spare.
set block [ord::get_db_block]
set shape [outline]
set strip_x [expr {[dict get $shape core_left] + $capture_column}]

proc pin_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "no port $name"
    }
    set box [$bterm getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database keeps the netlist's escaped brackets in instance names
proc find_register {name} {
    return [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
}

proc put_by_pin {inst_name pin_name x} {
    set inst [find_register $inst_name]
    if {$inst eq "NULL"} {
        stop "no instance $inst_name"
    }
    $inst setLocation [dbu $x] [dbu [pin_y $pin_name]]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
    return [pin_y $pin_name]
}

# Registers in two columns, even bits in the first, so that the column
# holds a register for every second pin track
set moved 0
set held {}
for {set part 0} {$part < 8} {incr part} {
    set sum 0.0
    for {set bit 0} {$bit < 128} {incr bit} {
        set x [expr {$strip_x + ($bit % 2) * $capture_column_pitch}]
        set y [put_by_pin "u_capture.g_part\[$part\].part_data\[$bit\]\$_DFF_P_" \
            "dbg_data\[[expr {$part * 128 + $bit}]\]" $x]
        set sum [expr {$sum + $y}]
        incr moved
    }
    set gate [find_register "u_capture.g_part\[$part\].u_capture_gate.u_icg"]
    if {$gate eq "NULL"} {
        stop "no capture gate of part $part"
    }
    $gate setLocation [dbu [expr {$strip_x + 2 * $capture_column_pitch}]] [dbu [expr {$sum / 128}]]
    $gate setPlacementStatus FIRM
    lappend held $gate
}

set sum 0.0
foreach {register pin count} {capture_stage dbg_stage 4 capture_entry dbg_entry 8} {
    for {set bit 0} {$bit < $count} {incr bit} {
        set x [expr {$strip_x + ($bit % 2) * $capture_column_pitch}]
        set sum [expr {$sum + [put_by_pin "u_capture.$register\[$bit\]\$_DFF_P_" "$pin\[$bit\]" $x]}]
        incr moved
    }
}
set gate [$block findInst u_capture.u_tag_gate.u_icg]
if {$gate eq "NULL"} {
    stop "no tag gate"
}
$gate setLocation [dbu [expr {$strip_x + 2 * $capture_column_pitch}]] [dbu [expr {$sum / 12}]]
$gate setPlacementStatus FIRM
lappend held $gate
puts "debug input register: $moved registers and 9 gates placed by their pins"

# -----------------------------------------------------------------------------
# Global placement around them
# -----------------------------------------------------------------------------
# The register and its gates are held while the rest is placed, so that the
# placer's buffers on the dbg_* nets land between the pins and the strip.
# Placed after the move, two buffers of each of 11 nets stood in the middle
# channel and crossed T0 twice where its west edge has no M6 track to spare.
# The legalizer then sets the held cells on rows.
global_placement -timing_driven -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

save_stage global_place
