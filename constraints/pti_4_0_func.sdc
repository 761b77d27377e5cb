# =============================================================================
# pti_4_0_func.sdc  Functional mode constraints of the 1.3 GHz grade
# =============================================================================
# Times in ps and capacitances in fF, the units of the ASAP7 cell libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name pipe_clk -period 769  [get_ports pipe_clk]
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks pipe_clk]
set_clock_uncertainty -hold  8  [get_clocks pipe_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan off: shift muxes, clock gate test inputs and the
# reset bypass are not functional paths.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# West edge, slot announce and debug bus
set west_inputs [get_ports {ann_* dbg_*}]
set_input_delay {*}$pipe_outside -max 400 $west_inputs
set_input_delay {*}$pipe_outside -min 0   $west_inputs

# West edge, inject bus
set west_outputs [get_ports inj_*]
set_output_delay {*}$pipe_outside -max 360 $west_outputs
set_output_delay {*}$pipe_outside -min 0   $west_outputs

# South edge, shadow key and result
set south_inputs [get_ports shk_*]
set_input_delay {*}$pipe_outside -max 450 $south_inputs
set_input_delay {*}$pipe_outside -min 0   $south_inputs

set south_outputs [get_ports shr_*]
set_output_delay {*}$pipe_outside -max 450 $south_outputs
set_output_delay {*}$pipe_outside -min 0   $south_outputs

# -----------------------------------------------------------------------------
# fab_clk interfaces
# -----------------------------------------------------------------------------
set fab_outside [at_mean_arrival fab_clk]

# North edge, AHB-Lite slave
set north_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fab_outside -max 1100 $north_inputs
set_input_delay {*}$fab_outside -min 0    $north_inputs

set north_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_outside -max 1100 $north_outputs
set_output_delay {*}$fab_outside -min 0    $north_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset port is asynchronous and reaches only the first stage of its own
# two-flop synchronizer while scan_mode is 0. The bound keeps the port's wire
# within one period of its clock, 769 ps at this grade, and hold is
# meaningless on an asynchronous input.
set_max_delay 769 -ignore_clock_latency -from [get_ports pipe_rst_n] -to [get_pins u_pipe_reset.meta*/D]
set_false_path -hold -from [get_ports pipe_rst_n]

# Same for the fabric reset, bounded by one fab_clk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_pins u_fab_reset.meta*/D]
set_false_path -hold -from [get_ports fab_rst_n]

# -----------------------------------------------------------------------------
# Crossings between pipe_clk and fab_clk
# -----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is either a two-flop synchronizer
# or bridge payload that is launched no later than its request or
# acknowledge and held stable while that signal travels. The receiving side
# samples the payload at least one of its own periods after the edge that
# first captures the signal, and that edge comes after the launch. A bound
# of one receiving period on every crossing, without clock latency, so
# keeps the payload ahead of its sampling edge. The faster receiver is
# pipe_clk, so both directions take its period, 769 ps at this grade. Hold
# has no meaning between unrelated clocks.
set_max_delay 769 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks fab_clk]

# Fabric to pipe, with the same bound and reason
set_max_delay 769 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pipe_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pipe_clk]
