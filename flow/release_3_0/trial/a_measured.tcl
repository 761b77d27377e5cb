# =============================================================================
# a_measured.tcl  Floorplan candidate A: four-row bump floor
# =============================================================================
# The bump floor's height of 200.88 um and the widest width step under
# 48,000 um2, with the band split set from release 2.1's measured use
set frozen_outline       {238.464 200.880}
set target_utilization   0.566
set band_heights         {north 8.1 south 13.46}
