# =============================================================================
# pti_4_0_place.sdc  Placement constraints of release 4.0
# =============================================================================
# Times in ps. Placement times with ideal clocks, so these lines model the
# clock tree that the later stages build.

source constraints/pti_4_0_func.sdc

# -----------------------------------------------------------------------------
# Clock tree model
# -----------------------------------------------------------------------------
# An ideal latency on a gate's clock pin would also move every register
# behind the gate, so each register clock pin is held at zero first.
set_clock_latency 0 [all_registers -edge_triggered -clock_pins]

# The tree clocks each SRAM macro 50 ps ahead of the registers that feed it,
# which covers the macros' input hold. The lead comes off every path into a
# macro and adds to every path out of one.
set_clock_latency -50 [get_pins {u_slice_*.u_sram.u_macro/clk u_check.u_mask.u_macro/clk u_shadow.u_way*.u_macro/clk}]

# Clock gates sit higher in the tree than the registers that they clock, by
# the insertion of the subtree behind them, so their enables have that much
# less time. The figures are the mean lead over the registers at the slow
# corner in the tree stage of the first release 2.1 layout, by kind of gate,
# and for the capture gates of release 4.0 in its own first layout (make
# gate-leads): 86.5 to 89.4 ps for the eight parts of 128 registers and
# 48.3 ps for the tag's 12, against 170.7 ps for release 3.0's one gate.
# A macro's gate leads the macro pin by the gate and its driver, about 75 ps.
set_clock_latency -180 [get_pins {u_inject_out.u_out_gate.u_icg/CLK}]
set_clock_latency -95  [get_pins {u_slice_*.g_entry*.u_gate.u_icg/CLK u_slice_*.u_read_gate.u_icg/CLK}]
set_clock_latency -88  [get_pins {u_capture.g_part*.u_capture_gate.u_icg/CLK}]
set_clock_latency -48  [get_pins {u_capture.u_tag_gate.u_icg/CLK}]
set_clock_latency -90  [get_pins {u_check.g_log*.u_gate.u_icg/CLK u_shadow.u_gate_key_*.u_icg/CLK}]
set_clock_latency -75  [get_pins {u_check.g_stage*.u_*_gate.u_icg/CLK u_check.u_*_gate.u_icg/CLK}]
set_clock_latency -60  [get_pins {u_shadow.u_gate_result_*.u_icg/CLK}]

# The macro gates last, since the patterns above also match the mask's
set_clock_latency -125 [get_pins {u_slice_*.u_sram.u_clock_gate.u_icg/CLK u_check.u_mask.u_clock_gate.u_icg/CLK u_shadow.u_way*.u_clock_gate.u_icg/CLK}]

# Skew of the built tree, about 30 ps at the slow corner, on top of the
# specification's setup uncertainty
set_clock_uncertainty -setup 60  [get_clocks pipe_clk]
set_clock_uncertainty -setup 105 [get_clocks fab_clk]
