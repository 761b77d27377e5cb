# =============================================================================
# config.tcl  Layout settings of the PTI, by stage
# =============================================================================

set design_top       pti_top
set site_name        asap7sc7p5t
set platform_dir     $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is an L: the bounding box with its northeast quarter removed.
set target_utilization   0.50
# Outline frozen at RTL freeze: die bounding box width and height in um. The
# L's die area is 40,731 um2 and its core 38,724 um2.
set frozen_outline       {259.200 209.520}
set outline_aspect       [expr {210.0 / 260.0}]
set core_margin          2.160
# Die width steps keep half the width on sites and on M3 and M5 tracks,
# height steps keep half the height on an even row.
set die_step_x           0.864
set die_step_y           1.080
set signal_layers        M2-M7
set clock_layers         M4-M7
set signal_layer_top     M7

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set trace_macro          fakeram_256x128
set mask_macro           fakeram_256x64
set macro_halo           2.0
# The macro grid's own halo stays inside the row halo, so the rails beside a
# macro still meet the core straps
set macro_grid_halo      1.0
# Width of the west strip that holds the port registers
set strip_width          12.0
# Least channel between a macro and the next macro or core edge. Row pieces
# under about 14 um beside a macro get no tap, so channels stay above that.
set min_channel          16.2
# Shares of the free west arm height for the bands above, between and below
# the two macro rows
set band_weights         {north 1.0 center 2.0 south 1.0}
set shadow_channel       20.0
set macro_grid_x         0.108
set macro_grid_y         0.048
set macro_pair_gap       0.072
# Usable M6 tracks over one trace macro after the router's adjustment
set m6_usable_tracks     980
set crossing_target      700

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set west_pin_layers      {M4 M6}
set edge_pin_layers      {M5 M7}
set pin_corner_keepout   4.0
set pin_track_step       2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25
set rail_width           0.018
set rail_pitch           0.540
set m5_strap             {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap             {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set m7_strap             {width 0.544 spacing 0.160 pitch 10.800 offset 2.000}
# M8 and M9 carry most of the drop from the bumps. Their straps are at the
# 2 um width limit of both layers and the 1 um wide-metal spacing, so only
# the pitch adds metal. A 16 um pad covers two or three straps of its net.
set m8_strap             {width 2.000 spacing 1.000 pitch 6.000 offset 2.000}
set m9_strap             {width 2.000 spacing 1.000 pitch 6.000 offset 2.000}
set macro_m5_strap       {width 0.120 spacing 0.072 pitch 2.160 offset 1.000}
# Closer vias break V6 spacing and the M9 wire rules
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114
# The platform gives M8 and M9 no resistance, which stops the grid check
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains          8
set scan_twin            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch         DLLx1_ASAP7_75t_L
set scan_out_gate        AND2x2_ASAP7_75t_L
set scan_enable_buffer   BUFx4_ASAP7_75t_L
set scan_enable_leaf     24
set scan_enable_branch   12
# Stitching order follows horizontal bands of this height, in a snake
set scan_band_height     10.8
# Synchronizer flip-flops, by instance name
set sync_patterns        {{(^|[./])u_(pipe|fab)_reset[./]} {(^|[./])u_\w*sync\w*[./]}}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density        0.62
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* *_SL}
set place_repair_timing  1
set period_pipe_ps       909.0

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One group beside each unit that later changes are most likely to touch,
# about 1% of the instances in all. AO22 with an inverter makes the 2:1 mux
# that the library lacks. Group, register name pattern and flop clocks.
set spare_groups {
    sched    {^u_sched\.}                       {pipe_clk}
    capture  {^u_capture\.}                     {pipe_clk}
    check    {^u_check\.}                       {pipe_clk}
    shadow   {^u_shadow\.}                      {pipe_clk}
    bridge   {^u_bridge_(pipe|fab)\.}           {pipe_clk fab_clk}
}
set spare_mix            {NAND2x1_ASAP7_75t_L 16  NOR2x1_ASAP7_75t_L 16  INVx1_ASAP7_75t_L 12
                          BUFx2_ASAP7_75t_L 8  AO22x1_ASAP7_75t_L 8  AND2x2_ASAP7_75t_L 4
                          OR2x2_ASAP7_75t_L 4  XOR2x1_ASAP7_75t_L 4  OAI22x1_ASAP7_75t_L 4
                          SDFHx1_ASAP7_75t_L 4}
set spare_tie_cell       TIELOx1_ASAP7_75t_L
set spare_tie_pin        L
set spare_cells_per_tie  8
set spare_column_pitch   2.0

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set layer_adjustment     {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts_corners          {ss ff}
set port_buffer_cell     BUFx2_ASAP7_75t_L
set clock_wire_layer     M5
# SLVT tree cells cut the insertion delay, and with it the 5% derate gap
# between early and late arrivals that every port hold check pays
set clock_root_buffer    BUFx24_ASAP7_75t_SL
set clock_buffers        {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Delay cells that bring the fab_clk insertion up to that of pipe_clk, and
# the delay of one at the slow corner in ps
set fab_delay_cell       BUFx4f_ASAP7_75t_L
set fab_delay_step       20.0
set fab_delay_stages     12

# Macro clock pins run this far ahead of the registers that feed them, which
# covers the macros' 50 ps input hold
set macro_clock_lead     50.0
set macro_clock_tolerance 10.0
set macro_clock_buffer   BUFx4f_ASAP7_75t_SL
set macro_clock_cells    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                          BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# Tree nets tried for each macro buffer, and rounds over all macros
set macro_clock_candidates 24
set macro_clock_passes   3
# Least delay of a macro clock buffer with its wire in ps, and the r times c
# of an M5 clock wire in ps per square micron
set macro_buffer_least_delay 8.0
set clock_wire_ps_per_um2 0.0033

set cts_setup_margin     10.0
set cts_hold_margin      5.0
# Delay cells for hold, barred in placement with the other *xp* cells
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent  40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# M6 is the only horizontal layer over the macros. Its reserve is cut to
# half that of the trial route, which left one edge over T5 one track beyond
# the reserve with free tracks under it (GRT-9010). Detailed routing of the
# same design cleared every marker within ten rounds.
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.2}
set route_congestion_iterations 100
set route_setup_margin   5.0
# Detailed routing starts only when setup on global routes misses by less
set route_wns_limit      20.0
set route_end_iter       64
set route_time_limit     5400
set route_cleanup_rounds 2
# Fillers of both flavors, since a gap takes the implant of its neighbours
set filler_cells         {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                          DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                          DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Hold repair on the routed layout
# -----------------------------------------------------------------------------
# The block keeps at least 10 ps of hold for the chip top, and sign-off
# has read up to 2 ps below the router's extraction.
set eco_corners          {ss ff}
set eco_hold_margin      13.0

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
set final_corners        {ss tt ff}

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
set handoff_corners      {ss tt ff}
set physical_cells       {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                          DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
                          DECAPx10_ASAP7_75t_L DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
                          DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
