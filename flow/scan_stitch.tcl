# =============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set shape [outline]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to
# its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The RTL ties scan_out low, through a tie cell and port buffers that
# drive nothing once the port is taken away.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        set readers [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
        if {$readers > 0} {
            return
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

proc place_near {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan flip-flops by domain
# -----------------------------------------------------------------------------
set pipe_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch $port {
        pipe_clk { lappend pipe_flops $inst }
        fab_clk  { lappend fab_flops $inst }
        default  { stop "[$inst getName] is clocked from neither pipe_clk nor fab_clk" }
    }
}

proc is_sync {inst} {
    global sync_patterns
    foreach pattern $sync_patterns {
        if {[regexp $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Horizontal bands from north to south, walked east and west in turn.
proc snake_order {insts} {
    global scan_band_height shape
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int(([dict get $shape height] - [um $y]) / $scan_band_height)}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Flip-flops behind one clock gate share a subtree of the clock tree, so
# the neighbours of a chain are kept in one gate's group. A chain step
# between two gates' subtrees met hold in shift only through a delay cell
# at nearly every scan input. A group is also split at the trace macro
# pairs, so that no chain step crosses a macro within a group. The core
# east of the pairs comes first, next to the fabric flip-flops of chain 7,
# then the middle channel and the west channel, and the groups of each in
# snake order of their centres.
set pair_edges {}
foreach role {T0 T2} {
    lappend pair_edges [um [[[dict get [pti_macros] $role] getBBox] xMin]]
}

proc chain_region {inst} {
    global pair_edges
    lassign [$inst getLocation] x y
    set region 0
    foreach edge $pair_edges {
        if {[um $x] > $edge} {
            incr region
        }
    }
    return $region
}

proc clock_gate_of {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

proc gate_group_order {insts} {
    global scan_band_height shape
    set groups {}
    foreach inst $insts {
        dict lappend groups [list [chain_region $inst] [clock_gate_of $inst]] $inst
    }
    set keyed {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set band [expr {int(([dict get $shape height] - [um $y]) / $scan_band_height)}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list [lindex $key 0] $band $along $key]
    }
    set ordered {}
    set sorted [lsort -index 0 -integer -decreasing [lsort -index 1 -integer [lsort -index 2 -real [lsort -index 3 $keyed]]]]
    foreach item $sorted {
        set ordered [concat $ordered [snake_order [dict get $groups [lindex $item 3]]]]
    }
    return $ordered
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Lengths differ by at most one flip-flop. Chain 7 takes the fabric flip-
# flops first and then the northernmost pipe flip-flops, which lie next to
# the AHB slave.
set total [expr {[llength $pipe_flops] + [llength $fab_flops]}]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
set last_chain [expr {$scan_chains - 1}]
if {[llength $fab_flops] > $length($last_chain)} {
    stop "[llength $fab_flops] fabric flip-flops do not fit in chain $last_chain"
}

set pipe_order [gate_group_order $pipe_flops]
set fab_order [gate_group_order $fab_flops]
set pipe_share [expr {$length($last_chain) - [llength $fab_flops]}]
set members($last_chain) [concat $fab_order [lrange $pipe_order 0 [expr {$pipe_share - 1}]]]
set next $pipe_share
for {set chain 0} {$chain < $last_chain} {incr chain} {
    set members($chain) [lrange $pipe_order $next [expr {$next + $length($chain) - 1}]]
    incr next $length($chain)
}

# No chain may end on a synchronizer, whose first stage must drive nothing
# but its second. The last other flip-flop of the chain moves to the end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set list $members($chain)
    if {![is_sync [lindex $list end]]} {
        continue
    }
    for {set index [expr {[llength $list] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_sync [lindex $list $index]]} {
            break
        }
    }
    if {$index < 0 || ($chain == $last_chain && $index < [llength $fab_flops])} {
        stop "chain $chain has no pipe flip-flop to end on"
    }
    set moved [lindex $list $index]
    set members($chain) [concat [lreplace $list $index $index] [list $moved]]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
set scan_mode_net [port_net scan_mode]
set and_master [$db findMaster $scan_out_gate]
set latch_master [$db findMaster $lockup_latch]
file mkdir $out_dir/scan
set listing [open $out_dir/scan/chains.txt w]
puts $listing "# Scan chains of the PTI, written by the scan stitch stage"
puts $listing "# Every SDFH inverts: its QN shifts out the complement of its SI."
puts $listing "# The lockup latch of chain 7 is a row of its own and does not invert."
puts $listing "# chain position instance"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # scan_in passes an AND with scan_mode too, so in func case analysis
    # holds every scan input pin and no scan port needs a budget.
    set in_gate [odb::dbInst_create $block $and_master scan_in_gate_$chain]
    [$in_gate findITerm A] connect [port_net "scan_in\[$chain\]"]
    [$in_gate findITerm B] connect $scan_mode_net
    set previous_net [odb::dbNet_create $block scan_in_gated_$chain]
    [$in_gate findITerm Y] connect $previous_net
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    place_near $in_gate [um [$pin_box xMin]] [expr {[dict get $shape core_top] - 2.0}]
    set position 0
    set previous ""
    foreach inst $members($chain) {
        if {$chain == $last_chain && $previous ne "" && [lsearch -exact $fab_flops $previous] >= 0 &&
            [lsearch -exact $fab_flops $inst] < 0} {
            # The fabric part hands over through a latch that is open while
            # fab_clk is low, so the pipe flip-flop after it sees no race in shift.
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous getLocation] x y
            place_near $latch [um $x] [um $y]
            puts $listing "$chain $position [$latch getName]"
            incr position
            set previous_net $latch_net
        }
        [$inst findITerm SI] connect $previous_net
        puts $listing "$chain $position [$inst getName]"
        incr position
        set previous_net [output_net $inst QN]
        set previous $inst
    }

    # scan_out is the chain's tail gated by scan_mode, so it stays 0 in func
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_dead_drivers $old_net
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_mode_net
    set out_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $out_net
    $out_bterm connect $out_net
    set pin_box [$out_bterm getBBox]
    place_near $gate [um [$pin_box xMin]] [expr {[dict get $shape core_top] - 1.0}]
}
close $listing

# -----------------------------------------------------------------------------
# scan_en buffer tree
# -----------------------------------------------------------------------------
# Placement repair may already have buffered the net. Those buffers are
# taken out, and the loads are grouped anew in snake order, so that each
# buffer drives a compact patch.
set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set buffer_master [$db findMaster $scan_enable_buffer]
set loads {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
            odb::dbInst_destroy $inst
        } elseif {[[$iterm getMTerm] getName] eq "SE" && $parity == 0} {
            lappend loads $iterm
        } else {
            stop "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan enable"
        }
    }
    if {$net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
puts "scan_en: [llength $loads] loads"
set level 0
while {[llength $loads] > $scan_enable_branch || $level == 0} {
    set group_size [expr {$level == 0 ? $scan_enable_leaf : $scan_enable_branch}]
    set by_inst {}
    foreach iterm $loads {
        dict set by_inst [$iterm getInst] $iterm
    }
    set ordered [snake_order [dict keys $by_inst]]
    set drivers {}
    for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
        set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
        set index [llength $drivers]
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_${level}_${index}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            set iterm [dict get $by_inst $inst]
            $iterm disconnect
            $iterm connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        place_near $buffer [um [expr {$sum_x / [llength $group]}]] [um [expr {$sum_y / [llength $group]}]]
        [$buffer findITerm A] connect $enable_net
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
puts "scan_en: tree of $level levels, [llength $loads] buffers on the port"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unconnected
    }
}
if {$unconnected > 0} {
    stop "$unconnected scan inputs left open"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts [format "chain %d  %5d flip-flops  tail %s" $chain [llength $members($chain)] [[lindex $members($chain) end] getName]]
}
puts "scan: [llength $pipe_flops] pipe and [llength $fab_flops] fabric flip-flops on $scan_chains chains"

global_connect
check_supplies

save_stage scan_stitch
