# =============================================================================
# cts.tcl  Clock trees, gated macro clocks and timing repair
# =============================================================================

source [file dirname [file dirname [info script]]]/common.tcl
source $flow_dir/corners.tcl

open_stage place
set_mode func
read_corner_libraries $cts_corners
read_constraints $::env(PTI_FUNC_SDC)
set_layer_resistances
set_dont_use $dont_use_cells
unset_dont_use [concat $clock_root_buffer $clock_buffers $macro_clock_cells]

# The platform prices clock wires at 51 ohm/um, far above the M5 that the
# trunks take, and would build a deeper tree than needed.
set_wire_rc -clock -layer $clock_wire_layer

set report_dir $out_dir/cts
file mkdir $report_dir
keep_scan_enable_tree

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches meets a buffer first. Ports that already meet
# only buffers, inverters or delay cells, and unused inputs, are left alone.
proc meets_logic {net} {
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {pipe_clk fab_clk} || ![meets_logic $net]} {
        continue
    }
    set box [$bterm getBBox]
    set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name $name -net_name $name]
    incr port_buffers

    # Repair would otherwise take the buffer out again or wire logic past it
    set_dont_touch $buffer
    $net setDoNotTouch 1
}
puts "port buffers added: $port_buffers"
detailed_placement

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# Each macro clock pin hangs on its own gate. The tree builder would put the
# gates on a tree of their own and clock them far early, so their clock
# inputs leave the net until the register tree stands.
set macros [pti_macros]
set gates {}
dict for {role inst} $macros {
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $macro_gate_cell} {
        stop "macro $role is not driven by a $macro_gate_cell"
    }
    if {[llength [$net getITerms]] != 2} {
        stop "the gated clock of macro $role drives more than the macro"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "pipe_clk"} {
        stop "the clock gate of macro $role is not on pipe_clk"
    }
    if {[lsearch [dict values $gates] $gate] >= 0} {
        stop "macro $role shares its clock gate"
    }
    dict set gates $role $gate
    $clock_pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Fabric tree delay
# -----------------------------------------------------------------------------
# In shift mode both ports carry one tester clock, and every path between the
# domains is timed for hold. Delay cells at the fab_clk root bring its
# insertion up to that of pipe_clk, so those paths need no hold buffers.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set fab_pin [[$block findBTerm fab_clk] getBBox]
set fab_site [list [um [$fab_pin xCenter]] [expr {[um [$fab_pin yCenter]] - 2.0}]]
for {set stage 1} {$stage <= $fab_delay_stages} {incr stage} {
    set gap [expr {[mean_register_arrival pipe_clk] - [mean_register_arrival fab_clk]}]
    puts [format "fab_clk insertion %.1f ps behind pipe_clk" $gap]
    if {$gap < $fab_delay_step / 2.0} {
        break
    }
    set delay [insert_buffer -buffer_cell $fab_delay_cell -net [get_nets -of_objects [get_ports fab_clk]] \
        -location $fab_site -buffer_name fab_clk_delay -net_name fab_clk_delay]
    set_dont_touch $delay
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock gates and drivers
# -----------------------------------------------------------------------------
# Each gate sits beside its macro's clock pin, fed from an ungated tree net,
# and a buffer sized for the pin follows it. Every candidate net for the gate
# and then every buffer size is tried, and the one that puts the pins closest
# to macro_clock_lead ahead of the registers that feed them is kept. Arrivals
# are late ones at the slow corner.
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc feeding_registers {inst} {
    set found {}
    set inputs [get_pins -filter "direction == input" [$inst getName]/*]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock] ||
            [get_property [get_property $start instance] is_macro]} {
            continue
        }
        if {"pipe_clk" in [lmap clock [get_property $start clocks] {get_name $clock}]} {
            lappend found [get_full_name $start]
        }
    }
    return [lsort -unique $found]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Point beside the clock pin, on the channel side of the macro
proc clock_pin_site {inst} {
    set box [[$inst findITerm clk] getBBox]
    set macro [$inst getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
        set x [expr {[um [$macro xMin]] - 2.0}]
    } else {
        set x [expr {[um [$macro xMax]] + 2.0}]
    }
    return [list $x $y]
}

# Ungated tree nets for a macro: half of them those whose drivers lie
# nearest, half those whose arrival with an Elmore estimate of the wire comes
# nearest the aim. Nets later than the aim are left out.
proc candidate_nets {nets site count aim} {
    global clock_wire_ps_per_um2 macro_buffer_least_delay
    lassign $site x y
    set by_distance {}
    set by_arrival {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set arrival [late_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$arrival > $aim - $macro_buffer_least_delay} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set length [expr {abs([um $dx] - $x) + abs([um $dy] - $y)}]
        set estimate [expr {$arrival + 0.5 * $clock_wire_ps_per_um2 * $length * $length + $macro_buffer_least_delay}]
        lappend by_distance [list $length $net]
        lappend by_arrival [list [expr {abs($estimate - $aim)}] $net]
    }
    set half [expr {$count / 2 - 1}]
    set chosen [lmap item [lrange [lsort -real -index 0 $by_distance] 0 $half] {lindex $item 1}]
    foreach item [lsort -real -index 0 $by_arrival] {
        if {[llength $chosen] >= $count} {
            break
        }
        if {[lindex $item 1] ni $chosen} {
            lappend chosen [lindex $item 1]
        }
    }
    return $chosen
}

proc macro_lead {role inst} {
    global feeders
    return [expr {[mean_arrival [dict get $feeders $role]] - [late_arrival [$inst getName]/clk]}]
}

# Macros share tree nets, so a choice is judged by the squared misses of all
# of them together.
proc total_miss {} {
    global macros macro_clock_lead
    estimate_parasitics -placement
    set sum 0.0
    dict for {role inst} $macros {
        set sum [expr {$sum + ([macro_lead $role $inst] - $macro_clock_lead) ** 2}]
    }
    return $sum
}

set feeders {}
dict for {role inst} $macros {
    set pins [feeding_registers $inst]
    if {[llength $pins] == 0} {
        stop "no register feeds macro $role"
    }
    dict set feeders $role $pins
}

proc best_choice {setter choices} {
    set best ""
    set best_miss 1e12
    foreach choice $choices {
        {*}$setter $choice
        set miss [total_miss]
        if {$miss < $best_miss} {
            set best $choice
            set best_miss $miss
        }
    }
    {*}$setter $best
}

proc connect_gate {gate net} {
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
}

proc set_cell {buffer cell} {
    replace_cell [get_cells $buffer] $cell
}

# The gate moves beside the driver, on the side away from the macro, so that
# the gated net is a short stub.
proc gate_site {inst site} {
    lassign $site x y
    set macro [$inst getBBox]
    if {$x < [um [$macro xMin]]} {
        return [list [expr {$x - 2.0}] $y]
    }
    return [list [expr {$x + 2.0}] $y]
}

set tree_nets [ungated_tree_nets pipe_clk]
set drivers {}
dict for {role inst} $macros {
    set gate [dict get $gates $role]
    set site [clock_pin_site $inst]
    set aim [expr {[mean_arrival [dict get $feeders $role]] - $macro_clock_lead}]
    set candidates [candidate_nets $tree_nets $site $macro_clock_candidates $aim]
    [$gate findITerm CLK] connect [lindex $candidates 0]
    lassign [gate_site $inst $site] gate_x gate_y
    $gate setLocation [dbu $gate_x] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    set buffer [get_full_name [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [list [$inst getName]/clk] -location $site \
        -buffer_name clk_macro_$role -net_name clk_macro_$role]]
    dict set drivers $role [list $buffer $candidates]
}

# Later passes see the loads that earlier ones added to shared nets.
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    dict for {role inst} $macros {
        lassign [dict get $drivers $role] buffer candidates
        best_choice [list connect_gate [dict get $gates $role]] $candidates
        best_choice [list set_cell $buffer] $macro_clock_cells
    }
    puts [format "macro clock pass %d: rms miss %.1f ps" $pass [expr {sqrt([total_miss] / [dict size $macros])}]]
}
dict for {role inst} $macros {
    set_dont_touch [get_cells [lindex [dict get $drivers $role] 0]]
    set_dont_touch [get_cells [[dict get $gates $role] getName]]
}
detailed_placement

set handle [open $report_dir/macro_clocks.rpt w]
set header [format "%-6s %-36s %-22s %-22s %-30s %10s %10s %10s %8s" macro gate buffer cell tree_net gate_ps macro_ps feeders_ps lead_ps]
puts $header
puts $handle $header
estimate_parasitics -placement
dict for {role inst} $macros {
    set buffer [lindex [dict get $drivers $role] 0]
    set gate [[dict get $gates $role] getName]
    set lead [macro_lead $role $inst]
    set cell [[[$block findInst $buffer] getMaster] getName]
    set net [[[[dict get $gates $role] findITerm CLK] getNet] getName]
    set line [format "%-6s %-36s %-22s %-22s %-30s %10.1f %10.1f %10.1f %8.1f" $role $gate $buffer $cell $net \
        [late_arrival $gate/CLK] [late_arrival [$inst getName]/clk] [mean_arrival [dict get $feeders $role]] $lead]
    puts $line
    puts $handle $line
    if {abs($lead - $macro_clock_lead) > $macro_clock_tolerance} {
        puts "WARNING: macro $role clock lead [format %.1f $lead] ps is off the aim"
    }
}
close $handle

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(PTI_FUNC_SDC)
set_propagated_clock [all_clocks]
add_shift_mode $cts_corners $::env(PTI_SHIFT_SDC)
estimate_parasitics -placement

# The delay cells are free for hold repair alone. Free during setup repair
# too, they were taken for the downsizing of cells off every timed path, and
# a 0.67-times delay cell came to drive the scan_mode net of the reset logic,
# which case analysis holds constant in both modes, over 50 um at 356 ps of
# slew at SS, against the library's 320 ps.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_design
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
check_supplies
foreach iterm [[[$block findBTerm pipe_clk] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "pipe_clk port drives %s at %.1f %.1f" [[$iterm getInst] getName] [um $x] [um $y]]
}
report_corner_timing $report_dir

save_stage cts
write_verilog $out_dir/cts/pti.v
