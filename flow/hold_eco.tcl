# =============================================================================
# hold_eco.tcl  Hold repair at the fast corner on the routed layout
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

open_stage route
set_mode func
read_corner_libraries $eco_corners
set ::clock_tree_built 1
set_layer_resistances
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

set report_dir $out_dir/hold_eco
file mkdir $report_dir

# Read before extraction, the port budgets took a reference register that
# put the routed block's hold at ff 6 ps above sign-off's reading.
define_shift_scenes $eco_corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
# A release may time the repair on OpenRCX's parasitics of the routed layout,
# which replace the router's own on every net that the file holds.
if {[info exists ::env(PTI_HOLD_SPEF)]} {
    read_spef $::env(PTI_HOLD_SPEF)
    puts "parasitics of the repair: $::env(PTI_HOLD_SPEF)"
}
read_mode_constraints $::env(PTI_FUNC_SDC) $::env(PTI_SHIFT_SDC)

file mkdir $report_dir/before
report_corner_timing $report_dir/before
puts [format "hold wns before the repair: %.1f ps" [worst_slack -min]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set placed([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A release whose settings give eco_cell_sizes, pairs of an instance and a
# master, gives those cells their new size ahead of the repair.
if {[info exists eco_cell_sizes]} {
    foreach {name master_name} $eco_cell_sizes {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            stop "eco_cell_sizes names $name or $master_name, which the layout lacks"
        }
        # Scan enable buffers are kept from the repair; the size change
        # lifts that for its own swap alone.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $master]} {
            stop "$name cannot take the master $master_name"
        }
        $inst setDoNotTouch $kept
        puts "eco: $name is now $master_name"
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
# A release whose settings give eco_slew_margin keeps that share of each slew
# limit in hand, for the wires of new cells that the repair only estimates.
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
} else {
    repair_design
}

# Only new and resized cells move, so the routed cells keep their wires.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed($name)] || $placed($name) ne [[$inst getMaster] getName]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "cells added or resized: [llength $added]"

# Every net that touches a new or resized cell lost a pin or moved
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Fillers and detailed route
# -----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iter \
    -droute_time_limit $route_time_limit -verbose 1
set drc_count [count_markers $report_dir/drc.rpt]
puts "router DRC violations: $drc_count"
if {$drc_count > 0} {
    stop "the repair leaves $drc_count router DRC violations"
}

save_stage hold_eco
write_verilog $out_dir/hold_eco/pti.v

# -----------------------------------------------------------------------------
# Timing after the repair
# -----------------------------------------------------------------------------
extract_parasitics -for_timing
report_corner_timing $report_dir
puts [format "hold wns after the repair: %.1f ps" [worst_slack -min]]
