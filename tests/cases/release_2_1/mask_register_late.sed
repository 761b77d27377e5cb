# =============================================================================
# mask_register_late.sed  Mask register one cycle late
# =============================================================================

# The mask register loads one cycle after the mask read, on masked_valid
/^  pti_clock_gate u_mask_gate (/,/^  );/s/^    \.enable    (compare_valid | ~rst_n),$/    .enable    (masked_valid | ~rst_n),/
