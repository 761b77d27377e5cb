# =============================================================================
# eco_1_2_patch.tcl  Bridge patch on the release 1.1 netlist
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/eco_1_2_config.tcl
# Settings of a faulty case, for the check's own failure cases
if {[info exists ::env(PTI_ECO_CASE)]} {
    source $::env(PTI_ECO_CASE)
}

open_stage $eco_base_stage
set block [ord::get_db_block]
set report_dir $out_dir/$eco_patch_stage
file mkdir $report_dir

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

foreach name $eco_state_flops {
    if {[$block findInst $name] eq "NULL"} {
        stop "no state flip-flop $name in the base layout"
    }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
set touched {}
set created {}
set used_spares {}
foreach {inst_name pin net_name} $eco_connections {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stop "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stop "no pin $pin on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            stop "no net $net_name in the base layout"
        }
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }

    # Spares of the bridge group only. A spare input may only leave its tie
    # net, and a spare output is open.
    set old [$iterm getNet]
    if {[string match spare_* $inst_name]} {
        if {![string match ${eco_spare_group}_* $inst_name]} {
            stop "$inst_name is not a spare of the $eco_spare_group group"
        }
        if {[regexp {^(S?DF|DHL|DLL)} [[$inst getMaster] getName]]} {
            stop "$inst_name is a flip-flop, and the patch adds none"
        }
        if {[lsearch -exact $used_spares $inst_name] < 0} {
            lappend used_spares $inst_name
        }
        set is_output [$iterm isOutputSignal]
        if {$is_output && $old ne "NULL"} {
            stop "$inst_name/$pin already drives [$old getName]"
        }
        if {!$is_output && ($old eq "NULL" || ![string match spare_*_low_* [$old getName]])} {
            stop "$inst_name/$pin is not on a tie net"
        }
    }
    # An output may only drive a net of its own
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $other ne $iterm} {
                stop "$inst_name/$pin would drive $net_name, which [[$other getInst] getName] drives"
            }
        }
    }

    # A held cell or net refuses a change of its pins
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        set held_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_net
    }
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    lappend touched $net_name
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
if {[llength [$block getInsts]] != $cells_before} {
    stop "the patch changed the number of cells"
}
foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {[llength [$net getBTerms]] == 0 && ($drivers != 1 || $loads < 1)} {
        stop "net $net_name has $drivers drivers and $loads loads after the patch"
    }
}

set touched [lsort -unique $touched]
set handle [open $report_dir/touched_nets.txt w]
puts $handle [join $touched "\n"]
close $handle

set handle [open $report_dir/used_spares.txt w]
puts $handle [join [lsort $used_spares] "\n"]
close $handle

# -----------------------------------------------------------------------------
# Distances
# -----------------------------------------------------------------------------
# From each spare to every other cell on its patch nets, centre to centre
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set handle [open $report_dir/distances.rpt w]
puts $handle [format "%-26s %-34s %-28s %8s %8s %8s" spare net cell dx dy manhattan]
set farthest 0
foreach spare_name [lsort $used_spares] {
    set spare [$block findInst $spare_name]
    lassign [centre $spare] sx sy
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $touched [$net getName]] < 0} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[string match spare_* [$cell getName]]} {
                continue
            }
            lassign [centre $cell] cx cy
            set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
            set farthest [expr {max($farthest, $distance)}]
            puts $handle [format "%-26s %-34s %-28s %8.2f %8.2f %8.2f" $spare_name [$net getName] \
                "[$cell getName]/[[$other getMTerm] getName]" [expr {$cx - $sx}] [expr {$cy - $sy}] $distance]
        }
    }
}
puts $handle [format "farthest %.2f um" $farthest]
close $handle
puts [exec cat $report_dir/distances.rpt]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The patch adds no flip-flop, so the chains are those of release 1.1
file copy -force $out_dir/eco_patch/chains.txt $report_dir/chains.txt

puts "eco: [llength $used_spares] spare cells used, [llength $created] nets added, [llength $touched] nets touched"
puts "eco: $cells_before cells before and after, [llength [$block getNets]] nets (was $nets_before)"

save_stage $eco_patch_stage
write_verilog $report_dir/pti.v
