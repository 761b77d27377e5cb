# =============================================================================
# fab_flag.tcl  Flag flip-flop taken from the fab_clk spares
# =============================================================================

set eco_flag_flop spare_bridge_077_sdfhx1
set eco_connections [string map {spare_sched_076_sdfhx1 spare_bridge_077_sdfhx1} $eco_connections]
