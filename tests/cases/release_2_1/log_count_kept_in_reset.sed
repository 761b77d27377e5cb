# =============================================================================
# log_count_kept_in_reset.sed  Log count not cleared by the pipe reset
# =============================================================================

# The log count survives a pipe reset, so log entries loaded in the reset
# can be read after it
s/^    if (!rst_n || log_clear) begin$/    if (log_clear) begin/
