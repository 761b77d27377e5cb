# =============================================================================
# pti_1200_place.sdc  Placement constraints of the 1.2 GHz grade
# =============================================================================
# Times in ps. Placement times with ideal clocks, so these lines model the
# clock tree that the later stages build.

source constraints/pti_1200_func.sdc

# -----------------------------------------------------------------------------
# Clock tree model
# -----------------------------------------------------------------------------
# The tree clocks each SRAM macro 50 ps ahead of the registers that feed it,
# which covers the macros' input hold. The lead comes off every path into a
# macro and adds to every path out of one.
set_clock_latency -50 [get_pins {u_slice_*.u_sram.u_macro/clk u_check.u_mask.u_macro/clk u_shadow.u_way*.u_macro/clk}]

# Skew of the built tree, about 30 ps at the slow corner, on top of the
# specification's setup uncertainty
set_clock_uncertainty -setup 60  [get_clocks pipe_clk]
set_clock_uncertainty -setup 105 [get_clocks fab_clk]
