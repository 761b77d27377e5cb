# =============================================================================
# way_gate_without_load.sed  Way gate enable without the load term
# =============================================================================

# The way gates lose the bridge load term, so a table load is written with
# both gates shut
s/^  assign way_clock_enable = key_valid_1 | load_valid | ~rst_n;$/  assign way_clock_enable = key_valid_1 | ~rst_n;/
