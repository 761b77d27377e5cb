# =============================================================================
# pti_shift.sdc  Scan shift mode constraints of pti_top
# =============================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 cell libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Both clock ports carry the tester's 100 MHz scan clock in this mode. They
# are one synchronous clock, so every path between them is timed.
create_clock -name pipe_clk -period 10000 [get_ports pipe_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks pipe_clk]
set_clock_uncertainty -hold  8  [get_clocks pipe_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: chains shift, clock gates are open through their test input,
# the reset ports bypass their synchronizers and the SRAM enables are held low.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [get_ports {ann_* dbg_* inj_* shk_* shr_*}]
set_load 10 [get_ports {ahb_* scan_*}]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# pipe_clk interfaces
# -----------------------------------------------------------------------------
set pipe_outside [at_mean_arrival pipe_clk]

# Pipe and shadow ports, the pipe reset and chains 0 to 6
set pipe_inputs [get_ports {ann_* dbg_* shk_* pipe_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pipe_outside -max 2500 $pipe_inputs
set_input_delay {*}$pipe_outside -min 0    $pipe_inputs

# Every chain ends in the pipe domain
set pipe_outputs [get_ports {inj_* shr_* scan_out*}]
set_output_delay {*}$pipe_outside -max 2500 $pipe_outputs
set_output_delay {*}$pipe_outside -min 0    $pipe_outputs

# -----------------------------------------------------------------------------
# fab_clk interfaces
# -----------------------------------------------------------------------------
set fab_outside [at_mean_arrival fab_clk]

# AHB-Lite slave, the fabric reset, and chain 7, which starts in the fabric
# domain
set fab_inputs [get_ports {ahb_* fab_rst_n scan_in[7]} -filter "direction == input"]
set_input_delay {*}$fab_outside -max 2500 $fab_inputs
set_input_delay {*}$fab_outside -min 0    $fab_inputs

set fab_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fab_outside -max 2500 $fab_outputs
set_output_delay {*}$fab_outside -min 0    $fab_outputs
