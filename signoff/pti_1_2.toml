# =============================================================================
# pti_1_2.toml  Sign-off configuration of release 1.2
# =============================================================================
include = ["signoff/pti.limits.toml", "signoff/pti_power.toml"]
design  = "design_1_2.json"
patience = 4

# The reference netlist is the release 1.0 synthesis that the layout
# carries, with the next-state logic of the registers that releases 1.1 and
# 1.2 change taken from the synthesis of their RTL (make synth-1.2-incremental).
[files]
synth = "build/pti/synth_1_2_incremental/pti.v"
def   = "build/pti/eco_1_2/pti.def"
gds   = "build/pti/eco_1_2/pti.gds"

# =============================================================================
# Metal-only change on the release 1.1 layout
# =============================================================================
# The start is the release 1.1 layout, built from the release 1.1 inputs and
# checked against its committed digest before the change starts. The patch
# is routed on M2 and M3 with their vias, and every layer from V3 up is held.
# M1 is not listed, because a new VIA12 at a spare's pin has its bottom
# enclosure on M1. That enclosure lies inside the pin, and the layer check
# of the GDS (make eco-1.2-layers) shows the M1 mask unchanged.
[frozen]
start  = "build/pti/eco/pti.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes the bridge's next-state logic on spare cells in M2, M3 and their vias alone"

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
built     = "build/pti/eco_1_2/power_sources.toml"

# =============================================================================
# Hand-off views
# =============================================================================
# The release's views, which make handoff RELEASE=1.2 builds from its
# patched layout (make handoff-update RELEASE=1.2 copies them)
[[rebuilt]]
committed = "handoff/release_1_2/pti.lef"
built     = "build/pti/handoff_1_2/pti.lef"

[[rebuilt]]
committed = "handoff/release_1_2/pti_ss.lib"
built     = "build/pti/handoff_1_2/pti_ss.lib"

[[rebuilt]]
committed = "handoff/release_1_2/pti_tt.lib"
built     = "build/pti/handoff_1_2/pti_tt.lib"

[[rebuilt]]
committed = "handoff/release_1_2/pti_ff.lib"
built     = "build/pti/handoff_1_2/pti_ff.lib"

[[rebuilt]]
committed = "handoff/release_1_2/pti_func.sdc"
built     = "build/pti/handoff_1_2/pti_func.sdc"

[[rebuilt]]
committed = "handoff/release_1_2/pti_shift.sdc"
built     = "build/pti/handoff_1_2/pti_shift.sdc"

[[rebuilt]]
committed = "handoff/release_1_2/pti_pins.txt"
built     = "build/pti/handoff_1_2/pti_pins.txt"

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
