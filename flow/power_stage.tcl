# =============================================================================
# power_stage.tcl  Power of a layout stage at the typical corner
# =============================================================================

source [file dirname [info script]]/common.tcl
source $flow_dir/corners.tcl

set stage $::env(PTI_STAGE)
set ideal_stages {global_place scan_stitch spares place grt}
open_stage $stage

set report_dir $::env(PTI_POWER_DIR)
file mkdir $report_dir
set out_dir $report_dir

# -----------------------------------------------------------------------------
# Timing set-up by stage
# -----------------------------------------------------------------------------
# Typical corner, as sign-off's power. Placed stages keep ideal clocks and
# placement estimates, tree stages propagate the built clocks, and a routed
# stage is extracted.
set_mode func
read_corner_libraries {tt}
set_layer_resistances
if {$stage in $ideal_stages} {
    read_constraints $::env(PTI_FUNC_SDC)
    estimate_parasitics -placement
} elseif {[[ord::get_db_block] designIsRouted]} {
    set ::clock_tree_built 1
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
    read_constraints $::env(PTI_FUNC_SDC)
    set_propagated_clock [all_clocks]
} else {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer $clock_wire_layer
    read_constraints $::env(PTI_FUNC_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
# Toggle rates and duties of a sign-off run's workload, by port and by
# instance pin of its netlist, read from its activity file's assignments.
# The pins that this stage shares with that netlist take them, and the
# timer carries them through the cells that it lacks or adds. The rates are
# per second, the timer's density per ps.
set handle [open $::env(PTI_ACTIVITY)]
set read 0
while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
        set activity([subst -nocommands -novariables $key]) [list $rate $duty]
        incr read
    }
}
close $handle
if {$read == 0} {
    stop "no activity in $::env(PTI_ACTIVITY)"
}

set ports 0
set pins 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
        incr ports
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
        incr pins
    }
}
if {$ports == 0 || $pins == 0} {
    stop "no activity matched this stage ($ports ports, $pins pins)"
}
set missing [expr {$read - $ports - $pins}]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The macros' views carry no power, so the limits' estimate at full read
# rate is added for each instance, as sign-off adds it.
report_power > $report_dir/power.rpt
set handle [open $report_dir/power.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    stop "no total in $report_dir/power.rpt"
}
set macro_mw 0.0
foreach {master milliwatts} $::env(PTI_MACRO_MW) {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set macro_mw [expr {$macro_mw + $milliwatts}]
        }
    }
}
set cells_mw [expr {1e3 * $total}]
set summary [open $report_dir/power_summary.rpt w]
foreach {label value} [list \
    stage              $stage \
    "activity"         "$ports ports and $pins pins matched, $missing names not in this stage" \
    "cells (mW)"       [format %.3f $cells_mw] \
    "leakage (mW)"     [format %.3f [expr {1e3 * $leakage}]] \
    "macro estimate (mW)" [format %.3f $macro_mw] \
    "power (mW)"       [format %.3f [expr {$cells_mw + $macro_mw}]]] {
    set line [format "%-22s %s" $label $value]
    puts $line
    puts $summary $line
}
close $summary
