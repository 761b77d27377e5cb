# =============================================================================
# pdn.tcl  Taps and power grid from M1 rails to M9 pins
# =============================================================================

source [file dirname [info script]]/common.tcl

open_stage pins
read_timing_libraries
set_layer_resistances

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
proc strap {grid layer settings args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset] {*}$args
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# M5 straps cross each macro's M4 supply pins and join the M6 straps above.
set macro_names {}
dict for {role inst} [pti_macros] {
    lappend macro_names [$inst getName]
}
define_pdn_grid -name macros -voltage_domains CORE -macro -instances $macro_names \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        stop "power grid check of $net: $result"
    }
}
check_macros

save_stage pdn
