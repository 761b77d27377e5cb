# =============================================================================
# equiv_compare_valid.sed  Compare tag on every expected read request
# =============================================================================

# The compare tag follows every expected read request, granted or not: one
# bit of u_capture.compare_valid's next state
s/^      compare_valid <= expect_grant;$/      compare_valid <= expect_valid;/
