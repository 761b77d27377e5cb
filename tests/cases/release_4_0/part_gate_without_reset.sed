# =============================================================================
# part_gate_without_reset.sed  Part 5's capture gate without the reset term
# =============================================================================

# Part 5's gate opens on accept alone, so it stays shut through a pipe reset
# without a capture: the enable pin of one of the nine gates
s/^      \.enable    (capture_gate_enable),$/      .enable    (part == 5 ? accept : capture_gate_enable),/
