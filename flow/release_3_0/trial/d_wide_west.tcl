# =============================================================================
# d_wide_west.tcl  Floorplan candidate D: wider channel beside T0
# =============================================================================
# Candidate A with 0.8 um moved from the channel of T3 to the channel beside
# T0, where the nets that cross T0 climb to M6
set first_channel        5.0
set frozen_outline       {238.464 200.880}
set band_heights         {north 8.1 south 13.46}
