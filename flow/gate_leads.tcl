# =============================================================================
# gate_leads.tcl  Clock gate leads over their registers after the tree
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

open_stage cts
set_mode func
read_corner_libraries {ss}
set_layer_resistances
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints $::env(PTI_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Registers behind each gate
# -----------------------------------------------------------------------------
# A gate's lead is the mean rising clock arrival at the register clock pins
# that its gated clock reaches, through the tree's buffers, less the arrival
# at its own clock pin. Macro clock pins are left out, since their gates
# are tuned to their own aim.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

set report_dir $::env(PTI_GATE_LEADS_DIR)
file mkdir $report_dir
set handle [open $report_dir/gate_leads.rpt w]
puts $handle [format "%-52s %9s %9s %9s %7s" gate "gate ps" "regs ps" "lead ps" regs]
set pattern [expr {[info exists ::env(PTI_GATE_PATTERN)] ? $::env(PTI_GATE_PATTERN) : "*"}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} {
        continue
    }
    set sinks [clock_sinks [$gclk getNet]]
    if {[llength $sinks] == 0} {
        continue
    }
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [arrival [get_pins $sink]]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set own [arrival [get_pins [$inst getName]/CLK]]
    puts $handle [format "%-52s %9.1f %9.1f %9.1f %7d" [$inst getName] $own $mean [expr {$mean - $own}] [llength $sinks]]
}
close $handle
puts "wrote $report_dir/gate_leads.rpt"
