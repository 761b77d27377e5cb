# =============================================================================
# pins.tcl  Port placement by interface and slice
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set shape [outline]
set macros [pti_macros]

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the pins evenly over a stretch of one edge, taking the layers in
# turn and leaving free tracks between neighbours on a layer.
proc place_stretch {names edge from to layers} {
    global block tech shape pin_track_step
    set count [llength $names]
    set layer_count [llength $layers]
    foreach layer $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set tracks($layer) [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
        set last($layer) -1
        set on_layer($layer) [expr {($count + $layer_count - 1) / $layer_count}]
        set taken($layer) 0
    }
    set low [dbu $from]
    set high [dbu $to]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % $layer_count}]]
        set target [expr {$low + ($taken($layer) + 0.5) * ($high - $low) / double($on_layer($layer))}]
        set track [lsearch -sorted -integer -bisect $tracks($layer) [expr {round($target)}]]
        set track [expr {max($track, $last($layer) + $pin_track_step, 0)}]
        set position [lindex $tracks($layer) $track]
        if {$position eq "" || $position > $high} {
            stop "no room for $name on $layer between $from and $to um of the $edge edge"
        }
        set last($layer) $track
        incr taken($layer)
        incr index
        set at [um $position]
        switch $edge {
            west  { set location [list 0.0 $at] }
            north { set location [list $at [dict get $shape height]] }
            south { set location [list $at 0.0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------
# Control pins sit at the middle, with pipe_clk at the centre of the arm. Each
# slice's data bits face its own row, the slices that reach farthest east
# next to the outer bands, so their nets can leave the M6 tracks over the
# macros.
set control [concat [bus dbg_stage 0 3] [bus dbg_entry 0 7] dbg_valid ann_valid pipe_rst_n \
    pipe_clk inj_valid [bus inj_stage 0 3] [bus inj_entry 0 7]]
set middle [dict get $shape mid_y]
set control_half [expr {0.1 * [llength $control]}]
place_stretch $control west [expr {$middle - $control_half}] [expr {$middle + $control_half}] $west_pin_layers

set north_span [list [expr {$middle + $control_half + 1.0}] [expr {[dict get $shape height] - $pin_corner_keepout}]]
set south_span [list $pin_corner_keepout [expr {$middle - $control_half - 1.0}]]
foreach {row span order} [list north $north_span {3 2 1 0} south $south_span {4 5 6 7}] {
    lassign $span from to
    set step [expr {($to - $from) / 4.0}]
    set position 0
    foreach slice $order {
        set names {}
        for {set bit [expr {128 * $slice}]} {$bit < 128 * $slice + 128} {incr bit} {
            lappend names "dbg_data\[$bit\]" "inj_data\[$bit\]"
        }
        set top [expr {$to - $position * $step}]
        place_stretch $names west [expr {$top - $step}] $top $west_pin_layers
        incr position
    }
}

# -----------------------------------------------------------------------------
# North edge of the west arm
# -----------------------------------------------------------------------------
# The AHB pins end next to the notch, above the slave, and the scan and
# fabric clock pins continue to the west of them.
set north_pins [concat [ports_matching scan_*] fab_rst_n fab_clk [ports_matching ahb_*]]
set north_end [expr {[dict get $shape mid_x] - $pin_corner_keepout}]
set north_length [expr {0.07 * [llength $north_pins]}]
place_stretch $north_pins north [expr {$north_end - $north_length}] $north_end $edge_pin_layers

# -----------------------------------------------------------------------------
# South edge under the shadow pair
# -----------------------------------------------------------------------------
set way0 [[dict get $macros S0] getBBox]
set way1 [[dict get $macros S1] getBBox]
set channel_middle [expr {([um [$way0 xMax]] + [um [$way1 xMin]]) / 2.0}]
set south_pins [concat [ports_matching shk_*] [ports_matching shr_*]]
set south_half [expr {0.04 * [llength $south_pins]}]
place_stretch $south_pins south [expr {$channel_middle - $south_half}] [expr {$channel_middle + $south_half}] $edge_pin_layers

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    stop "ports without a pin: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"

save_stage pins
