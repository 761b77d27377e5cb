# =============================================================================
# mask_gate_without_load.sed  Mask gate enable without the load term
# =============================================================================

# The mask gate loses the bridge load term
s/^  assign mask_clock_enable  = expect_pending | load_valid | ~rst_n;$/  assign mask_clock_enable  = expect_pending | ~rst_n;/
