# =============================================================================
# eco_1_2_route.tcl  Routes the release 1.2 patch nets alone
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/eco_1_2_config.tcl
source $flow_dir/corners.tcl

open_stage $eco_patch_stage
set block [ord::get_db_block]
set report_dir $out_dir/$eco_route_stage
file mkdir $report_dir

set handle [open $out_dir/$eco_patch_stage/touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
foreach name $touched {
    set patch($name) 1
}

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------
# The router rips up and moves neighbours of a changed net, even FIXED ones.
# Every net outside the patch becomes a special net here, with its wires as
# special shapes that the router only avoids. This session's database is a
# scratch copy: only the patch nets' routes are taken from it.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists patch([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $held_shapes shapes"

# Patch nets start without wires
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "touched net $name is missing"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# -----------------------------------------------------------------------------
# Global and detailed route of the patch
# -----------------------------------------------------------------------------
set_routing_layers -signal $eco_signal_layers
log_begin $report_dir/global_route.log
global_route -guide_file $report_dir/pti.guide -verbose
log_end

detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer -droute_end_iter $route_end_iter -verbose 1
set drc_count [count_markers $report_dir/drc.rpt]
puts "eco: router DRC violations: $drc_count"

write_def $report_dir/scratch.def
if {$drc_count > 0} {
    stop "the patch route leaves $drc_count router DRC violations"
}
