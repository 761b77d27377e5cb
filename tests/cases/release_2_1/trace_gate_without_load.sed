# =============================================================================
# trace_gate_without_load.sed  Trace gate enable without the load term
# =============================================================================

# The trace gates lose the bridge load term, so a load of a trace row is
# written with the gate shut
s/^  assign trace_clock_enable = inject_read | expect_pending | load_valid | ~rst_n;$/  assign trace_clock_enable = inject_read | expect_pending | ~rst_n;/
