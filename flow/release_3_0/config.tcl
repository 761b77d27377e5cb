# =============================================================================
# config.tcl  Layout settings of release 3.0
# =============================================================================
# Sourced after flow/config.tcl and flow/release_2_1/config.tcl for release
# 3.0 alone. Each line replaces a setting of those files.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline of the smaller slot, frozen at the end of the floorplan trial on
# its candidate B. It is one row over the four-row bump floor of 200.88 um,
# and its width is the widest step that keeps the bounding box under
# 48,000 um2.
set frozen_outline       {237.600 201.960}
# Cells and macros of the synthesized netlist over the L core at the
# floorplan, as frozen with the outline
set target_utilization   0.565

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Channel beside T0 (east of the port strip) and the channel shared by T1
# and T2. The channel of T3 beside the notch takes the rest of the west arm.
set first_channel        4.2
set middle_channel       16.2
# Least channel of any kind. Every row piece beside a macro must then hold a
# tap, which the place stage checks.
set least_channel        14.4
# Heights of the outer bands, the centre band taking the rest
set band_heights         {north 8.6 south 14.0}

# -----------------------------------------------------------------------------
# Hold repair on the routed layout
# -----------------------------------------------------------------------------
# Share of each slew limit, in percent, that the design repair after the hold
# repair keeps in hand. Timed on OpenRCX's parasitics, the repair put hold
# cells beside the debug input ports whose routed wires to their flip-flops,
# about 50 um, read 332 ps of slew against the 320 ps limit (Run 31: Hold
# on the Sign-off Extraction).
set eco_slew_margin      10
