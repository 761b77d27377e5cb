# =============================================================================
# eco_1_2_config.tcl  Release 1.2 bridge change on spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
set eco_base_stage       eco
set eco_patch_stage      eco_1_2_patch
set eco_route_stage      eco_1_2_route
set eco_final_stage      eco_1_2

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# The patch nets are short and local, and the nets they touch have no wire
# above M3 in release 1.1, so the change is routed on M2 and M3 alone. Every
# other layer keeps the release 1.1 shapes, and the frozen check holds them.
set eco_signal_layers    M2-M3
set eco_bottom_layer     M2
set eco_top_layer        M3
set eco_held_layers      {M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}

# -----------------------------------------------------------------------------
# Bridge state register
# -----------------------------------------------------------------------------
# Synthesis kept the two-bit binary code of release 1.1 in two scan flops
# whose QN pins give the inverted state bits. Code 3 is free: in it the
# release logic sends the state to IDLE and keeps req, done and error low.
set eco_state_flops      {{u_bridge_fab.state[0]$_DFF_P_} {u_bridge_fab.state[1]$_DFF_P_}}
set eco_spare_group      spare_bridge

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# Nets of the release 1.1 layout that the patch reads, by what they carry
# (s0 and s1 are the state bits, IDLE is code 0, PENDING 1, REQUEST 2):
#   _05172_    ~s0, QN of state[0]
#   _05173_    ~s1, QN of state[1]
#   _13958_    IDLE and a transfer start
#   _21467_    next s0 = rst_n & (PENDING & ready & ack_sync | B2 of _34215_)
#   _21470_    next s1 of release 1.1
#
# SETTLE takes code 3. Pin B2 of the AO32 _34215_ moves from _13958_ to
# (IDLE & start) | SETTLE, so that IDLE goes to s0 = 1 and SETTLE stays at
# s0 = 1 under the same rst_n term. next s1 gains (next s0 & ~s0), which is
# rst_n & IDLE & start, since PENDING and SETTLE both have s0 = 1. So IDLE
# with a start goes to SETTLE, SETTLE to PENDING, and every other code keeps
# its release 1.1 next state. req, done, error and the payload enables read
# IDLE and REQUEST alone and keep their release 1.1 value in code 3.
set eco_connections {
    spare_bridge_031_nor2x1   A   _05172_
    spare_bridge_031_nor2x1   B   _05173_
    spare_bridge_031_nor2x1   Y   eco_bridge_settle
    spare_bridge_067_or2x2    A   _13958_
    spare_bridge_067_or2x2    B   eco_bridge_settle
    spare_bridge_067_or2x2    Y   eco_bridge_start_or_settle
    _34215_                   B2  eco_bridge_start_or_settle

    spare_bridge_055_ao22x1   A1  _21467_
    spare_bridge_055_ao22x1   A2  _05172_
    spare_bridge_055_ao22x1   B1  _21470_
    spare_bridge_055_ao22x1   B2  _21470_
    spare_bridge_055_ao22x1   Y   eco_bridge_state_1_d
    {u_bridge_fab.state[1]$_DFF_P_} D eco_bridge_state_1_d
}
