# =============================================================================
# shadow_result_early.sed  Shadow result pipeline one cycle early
# =============================================================================

# hit_4 and action_4 load in the cycle of the way compare, so the first
# lookup after a reset takes the result registers loaded in the reset
/^  pti_clock_gate u_gate_result_4 (/,/^  );/s/^    \.enable    (result_valid_3 | ~rst_n),$/    .enable    (key_valid_2 | ~rst_n),/
