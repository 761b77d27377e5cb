# =============================================================================
# config.tcl  Layout settings of release 4.0
# =============================================================================
# Sourced after flow/config.tcl and the settings of releases 2.1 and 3.0 for
# release 4.0 alone. Each line replaces a setting of those files.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set period_pipe_ps       769.0

# Columns of the debug input register in the west strip, from the core
# edge, with the part's clock gate in a third column
set capture_column       1.0
set capture_column_pitch 1.6

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The north row moves down by 1.3 um, out of the centre band into the north
# band. In the trial route of the first layout of this release (make
# route-use) the north band carried 187 nets at 50% of its tracks and the
# centre band 108 at 36%, while M6 at T0's west edge was full from y = 128
# to 191 um and the route stage left one track over on one or two gcell
# edges there. These heights bring both bands to about 47%.
set band_heights         {north 9.9 south 14.0}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# M6 keeps no reserve. With the scheduler's entry formed at acceptance the
# route stage left one M6 edge at slice 4's west side (18.2, 62.7 um) one
# track over the 0.1 reserve, with free tracks under it (GRT-9010). The nets
# there are the debug input register's functional outputs on their way to
# the compare channel, which cross the west macros on M6 alone.
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.0 M7 0.2}
