# =============================================================================
# eco_patch.tcl  Stage-error patch on the release 1.0 netlist
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/eco_config.tcl
# Settings of a faulty case, for the check's own failure cases
if {[info exists ::env(PTI_ECO_CASE)]} {
    source $::env(PTI_ECO_CASE)
}

open_stage final
set block [ord::get_db_block]
set report_dir $out_dir/eco_patch
file mkdir $report_dir

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# -----------------------------------------------------------------------------
# Flag register on the pipe_clk tree
# -----------------------------------------------------------------------------
# Walks from a clock pin through tree buffers and clock gates to a port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flag [$block findInst $eco_flag_flop]
if {$flag eq "NULL"} {
    stop "no flag flip-flop $eco_flag_flop in the base layout"
}
set root [clock_root [$flag findITerm CLK]]
if {$root ne $eco_flag_clock} {
    stop "$eco_flag_flop is clocked from '$root', not from $eco_flag_clock"
}
puts "eco: $eco_flag_flop clocked from $root through [[[$flag findITerm CLK] getNet] getName]"

# The chain link that the flag joins must be the one the settings name
set after [$block findInst $eco_chain_after]
set before [$block findInst $eco_chain_before]
if {$after eq "NULL" || $before eq "NULL"} {
    stop "the chain link $eco_chain_after to $eco_chain_before is not in the base layout"
}
if {[[$after findITerm QN] getNet] ne [[$before findITerm SI] getNet]} {
    stop "$eco_chain_before is not fed by $eco_chain_after in the base layout"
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

    # A spare input may only leave its tie net, and a spare output is open
    set old [$iterm getNet]
    if {[string match spare_* $inst_name]} {
        if {[lsearch -exact $used_spares $inst_name] < 0} {
            lappend used_spares $inst_name
        }
        set is_output [$iterm isOutputSignal]
        if {$is_output && $old ne "NULL"} {
            stop "$inst_name/$pin already drives [$old getName]"
        }
        if {!$is_output && $pin ne "CLK" && ($old eq "NULL" || ![string match spare_*_low_* [$old getName]])} {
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
foreach net_name $created {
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
    if {$drivers != 1 || $loads < 1} {
        stop "new net $net_name has $drivers drivers and $loads loads"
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
# Scan chains
# -----------------------------------------------------------------------------
# The chain list of the scan stitch with the flag inserted after its link
set source [open $out_dir/scan/chains.txt]
set rows [split [string trimright [read $source] "\n"] "\n"]
close $source
set target [open $report_dir/chains.txt w]
set inserted 0
set shift 0
foreach row $rows {
    if {[string match "#*" $row]} {
        puts $target $row
        continue
    }
    lassign [split $row " "] chain position name
    if {$chain == $eco_chain} {
        set position [expr {$position + $shift}]
    }
    puts $target "$chain $position $name"
    if {$chain == $eco_chain && [string map {"\\" ""} $name] eq $eco_chain_after} {
        puts $target "$chain [expr {$position + 1}] $eco_flag_flop"
        set shift 1
        incr inserted
    }
}
close $target
if {$inserted != 1} {
    stop "$eco_chain_after is not in chain $eco_chain of the chain list"
}

puts "eco: [llength $used_spares] spare cells used, [llength $created] nets added, [llength $touched] nets touched"
puts "eco: $cells_before cells before and after, [llength [$block getNets]] nets (was $nets_before)"

save_stage eco_patch
write_verilog $report_dir/pti.v
