# =============================================================================
# pti_1_2.toml  Sign-off configuration of release 1.2
# =============================================================================
include = ["signoff/pti.limits.toml", "signoff/pti_power.toml"]
design  = "design_1_2.json"
patience = 4

[files]
synth = "build/release_1_1/pti/synth/pti.v"
def   = "build/release_1_1/pti/final/pti.def"
gds   = "build/release_1_1/pti/final/pti.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pti_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pti_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, the lockup latch and the scan port gates are added by the layout flow"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite burst type, protection and the SEQ/NONSEQ bit are not needed by a slave that takes every beat as a single transfer"

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where chain 7 passes from the fab_clk domain to the pipe_clk domain"

# =============================================================================
# Power
# =============================================================================
# The bump feed points come from scripts/bump_sources.py on the final layout
[power]
from_ns = "stream_start_ns"
to_ns   = "stream_end_ns"

[[rebuilt]]
committed = "signoff/pti_power.toml"
built     = "build/release_1_1/pti/final/power_sources.toml"

# =============================================================================
# Hand-off views
# =============================================================================
# Release 1.2 is the release 1.1 layout, so its views are those of release
# 1.1 (make handoff-update copies them)
[[rebuilt]]
committed = "handoff/pti.lef"
built     = "build/release_1_1/pti/handoff/pti.lef"

[[rebuilt]]
committed = "handoff/pti_ss.lib"
built     = "build/release_1_1/pti/handoff/pti_ss.lib"

[[rebuilt]]
committed = "handoff/pti_tt.lib"
built     = "build/release_1_1/pti/handoff/pti_tt.lib"

[[rebuilt]]
committed = "handoff/pti_ff.lib"
built     = "build/release_1_1/pti/handoff/pti_ff.lib"

[[rebuilt]]
committed = "handoff/pti_shift_ss.lib"
built     = "build/release_1_1/pti/handoff/pti_shift_ss.lib"

[[rebuilt]]
committed = "handoff/pti_shift_tt.lib"
built     = "build/release_1_1/pti/handoff/pti_shift_tt.lib"

[[rebuilt]]
committed = "handoff/pti_shift_ff.lib"
built     = "build/release_1_1/pti/handoff/pti_shift_ff.lib"

[[rebuilt]]
committed = "handoff/pti_func.sdc"
built     = "build/release_1_1/pti/handoff/pti_func.sdc"

[[rebuilt]]
committed = "handoff/pti_shift.sdc"
built     = "build/release_1_1/pti/handoff/pti_shift.sdc"

[[rebuilt]]
committed = "handoff/pti_pins.txt"
built     = "build/release_1_1/pti/handoff/pti_pins.txt"

# =============================================================================
# Crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["pipe_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "each reset port passes its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_fab.req", "u_bridge_pipe.ack", "u_bridge_pipe.ready"]
reason = "bridge request, acknowledge and pipe-side ready, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_fab.req_write", "u_bridge_fab.req_addr", "u_bridge_fab.req_wdata"]
to     = ["u_bridge_pipe.acc_write", "u_bridge_pipe.acc_addr", "u_bridge_pipe.acc_wdata"]
reason = "bridge payload, held while the request is high and loaded on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_pipe.ack_rdata"]
to     = ["u_bridge_fab.xfer_rdata"]
reason = "read data, held while the acknowledge is high and loaded when the synchronized acknowledge is seen"
