# =============================================================================
# c_released.tcl  Floorplan candidate C: the released splits
# =============================================================================
# Candidate A's outline with release 2.1's shares: bands of one, two and one
# parts, and a third of the free width beside T0 against two thirds in the
# middle, the channel of T3 at the 16.2 um floor.
set first_channel        6.56
set middle_channel       13.12
set band_heights         {north 7.14 south 7.14}
set frozen_outline       {238.464 200.880}
