# =============================================================================
# eco_config.tcl  Release 1.1 stage-error change on the spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# The patch is routed on M2 to M6. M7 to M9, the vias from V6 up and the
# base layers keep the release 1.0 shapes, and the frozen check holds them.
set eco_signal_layers    M2-M6
set eco_bottom_layer     M2
set eco_top_layer        M6
set eco_held_layers      {V6 M7 V7 M8 V8 M9}

# -----------------------------------------------------------------------------
# Flag register
# -----------------------------------------------------------------------------
# STATUS.STAGE_ERROR lives in a spare flip-flop of the scheduler group. It
# must hang on the pipe_clk tree, and joins chain 7 between the two test
# count registers that share its clock leaf.
set eco_flag_flop        spare_sched_076_sdfhx1
set eco_flag_clock       pipe_clk
set eco_chain            7
set eco_chain_after      {u_regs.test_count[3]$_DFFE_PP_}
set eco_chain_before     {u_regs.test_count[2]$_DFFE_PP_}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# Nets of the release 1.0 layout that the patch reads, by what they carry.
# The equivalence check against the resynthesized release 1.1 netlist proves
# the result.
#   net1865, net2083            OR to ~capture_clear (CLEAR[0] write)
#   net4148                     capture enable clear or pipe reset
#   port_dbg_valid3829          dbg_valid after its port buffer
#   net5777                     dbg_stage[3] after its first hold buffer
#   port_dbg_stage_2_3828       dbg_stage[2] after its port buffer
#   _13184_                     counter clear or pipe reset (CLEAR[2])
#   _13639_                     low when STATUS is addressed
#   _14774_                     read data bit 5 ahead of the bridge's hold mux
#   _01286_                     chain 7 link out of test_count[3]
#   scan_enable_0_211_net       scan enable of that link
#
# Cell, pin and net of every connection the patch makes. Nets named eco_* are
# new. An input of a spare leaves its tie net.
set eco_connections {
    spare_capture_016_nor2x1  A   net1865
    spare_capture_016_nor2x1  B   net2083
    spare_capture_016_nor2x1  Y   eco_capture_clear
    spare_capture_017_nor2x1  A   eco_capture_clear
    spare_capture_017_nor2x1  B   net4148
    spare_capture_017_nor2x1  Y   eco_capture_ready
    spare_capture_000_nand2x1 A   port_dbg_valid3829
    spare_capture_000_nand2x1 B   eco_capture_ready
    spare_capture_000_nand2x1 Y   eco_valid_n
    spare_capture_001_nand2x1 A   net5777
    spare_capture_001_nand2x1 B   port_dbg_stage_2_3828
    spare_capture_001_nand2x1 Y   eco_stage_low_n
    spare_capture_064_or2x2   A   eco_stage_low_n
    spare_capture_064_or2x2   B   eco_valid_n
    spare_capture_064_or2x2   Y   eco_stage_error_set_n

    spare_sched_076_sdfhx1    D   eco_stage_error_d
    spare_sched_076_sdfhx1    SI  _01286_
    spare_sched_076_sdfhx1    SE  scan_enable_0_211_net
    spare_sched_076_sdfhx1    QN  eco_stage_error_n
    spare_sched_060_and2x2    A   eco_stage_error_n
    spare_sched_060_and2x2    B   eco_stage_error_set_n
    spare_sched_060_and2x2    Y   eco_stage_error_keep_n
    spare_sched_031_nor2x1    A   _13184_
    spare_sched_031_nor2x1    B   eco_stage_error_keep_n
    spare_sched_031_nor2x1    Y   eco_stage_error_d
    {u_regs.test_count[2]$_DFFE_PP_} SI eco_stage_error_n

    spare_check_029_nor2x1    A   _13639_
    spare_check_029_nor2x1    B   eco_stage_error_n
    spare_check_029_nor2x1    Y   eco_status_stage_error
    spare_check_067_or2x2     A   _14774_
    spare_check_067_or2x2     B   eco_status_stage_error
    spare_check_067_or2x2     Y   eco_read_data_5
    _27523_                   A1  eco_read_data_5
}
