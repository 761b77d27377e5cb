# =============================================================================
# macro_clock_slew.tcl  Slew at the gated macro clock pins
# =============================================================================

source [file dirname [file dirname [info script]]]/common.tcl
source $flow_dir/corners.tcl

set stage  $::env(PTI_STAGE)
set corner $::env(PTI_CORNER)
set mode   $::env(PTI_MODE)
set table  $::env(PTI_SLEWS)

open_stage $stage
set_mode $mode
read_corner_libraries [list $corner]
set_layer_resistances
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints [expr {$mode eq "shift" ? $::env(PTI_SHIFT_SDC) : $::env(PTI_FUNC_SDC)}]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Slews
# -----------------------------------------------------------------------------
# Each macro pin, its driver's input and the gate's output, rising and
# falling. A pin that the mode leaves without a clock stops the report.
proc slew_of {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
        stop "no slew at [get_full_name $pin]"
    }
    if {[llength [get_property $pin clocks]] == 0} {
        stop "no clock at [get_full_name $pin] in mode $::mode"
    }
    return [expr {max($rise, $fall)}]
}

set handle [open $table w]
puts $handle "corner\tmode\tmacro\tgate_out_ps\tmacro_pin_ps"
dict for {role inst} [pti_macros] {
    set pin [get_pins [$inst getName]/clk]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set buffer [$driver getInst]
    set gate_out [[[$buffer findITerm A] getNet] getFirstOutput]
    set gate_pin [get_pins [[$gate_out getInst] getName]/GCLK]
    puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f" $corner $mode $role [slew_of $gate_pin] [slew_of $pin]]
}
close $handle
puts "wrote $table"
