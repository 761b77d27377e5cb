# =============================================================================
# shadow_result_late.sed  Shadow result registers one cycle late
# =============================================================================

# hit_3 and action_3 load one cycle after the way read, on result_valid_3
/^  pti_clock_gate u_gate_result_3 (/,/^  );/s/^    \.enable    (key_valid_2 | ~rst_n),$/    .enable    (result_valid_3 | ~rst_n),/
