# =============================================================================
# clock_report.tcl  Clock arrivals at register and macro pins
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

set stage  $::env(PTI_STAGE)
set corner $::env(PTI_CORNER)
set table  $::env(PTI_ARRIVALS)

open_stage $stage
read_corner_libraries [list $corner]
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated like the tree builder
if {[[ord::get_db_block] designIsRouted]} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Each row is one clock pin: the arrival midway between early and late, as
# the port budgets count it, and the slew of the rising edge.
proc arrival_row {handle clock kind pin} {
    global corner
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$early eq "" || $late eq "" || $slew eq ""} {
        stop "no arrival at [get_full_name $pin]"
    }
    puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $corner $clock $kind \
        [get_full_name $pin] [expr {($early + $late) / 2.0}] $late $slew]
}

set handle [open $table w]
puts $handle "corner\tclock\tkind\tpin\tarrival_ps\tlate_ps\tslew_ps"
set macro_roles {}
dict for {role inst} [pti_macros] {
    dict set macro_roles [$inst getName] $role
}
foreach clock {pipe_clk fab_clk} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        if {[dict exists $macro_roles $name]} {
            arrival_row $handle $clock macro:[dict get $macro_roles $name] $pin
        } elseif {![string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
            arrival_row $handle $clock register $pin
        }
    }
}

# Registers whose data reaches each macro's inputs
dict for {name role} $macro_roles {
    set inputs [get_pins -filter "direction == input" $name/*]
    set seen {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} {
            continue
        }
        set cell [get_full_name [get_property $start instance]]
        if {[dict exists $seen $cell] || [dict exists $macro_roles $cell]} {
            continue
        }
        dict set seen $cell 1
        arrival_row $handle pipe_clk feeds:$role $start
    }
}
close $handle
puts "wrote $table"
