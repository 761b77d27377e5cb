# =============================================================================
# b_taller.tcl  Floorplan candidate B: one row taller, one step narrower
# =============================================================================
# Candidate A's splits one row taller, with the extra 1.08 um in the outer
# bands and the channel of T3 giving up the width. These are the settings of
# flow/release_3_0/config.tcl, frozen from this candidate.
set frozen_outline       {237.600 201.960}
set band_heights         {north 8.6 south 14.0}
