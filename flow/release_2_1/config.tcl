# =============================================================================
# config.tcl  Layout settings of release 2.1
# =============================================================================
# Sourced after flow/config.tcl for release 2.1 alone. Each line replaces a
# release setting.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set period_pipe_ps       833.0

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------
# Each macro clock pin is driven by a buffer behind its own gate. The least
# delay of gate and driver with their wires sets which tree nets can reach
# the aim.
set macro_gate_cell          ICGx1_ASAP7_75t_L
set macro_buffer_least_delay 60.0

# Drivers of four times and up. The tuning picks a cell for the lead alone,
# and with the two- and three-times buffers among its choices the 25 fF
# macro pin saw up to 53 ps of slew at TT, against the 60 ps that sign-off
# allows.
set macro_clock_buffer   BUFx4f_ASAP7_75t_SL
set macro_clock_cells    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
