# =============================================================================
# part_gate_scan_low.sed  Part 3's capture gate without its test input
# =============================================================================

# Part 3's gate takes its test input low, so it stays shut in shift while
# its enable is low. The enable is unchanged and only the gated clock shows
# the fault.
s/^      \.scan_en   (scan_en),$/      .scan_en   (part == 3 ? 1'b0 : scan_en),/
