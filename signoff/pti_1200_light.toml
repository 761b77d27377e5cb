# =============================================================================
# pti_1200_light.toml  Light-load power window of the 1.2 GHz grade
# =============================================================================
# Run for the power check alone (make power-light RELEASE=2.0). Every entry
# that the check reads is that of signoff/pti_1200.toml, which cannot be
# included here because its own window would clash with this one.
include = ["signoff/pti_1200.limits.toml", "signoff/pti_power.toml"]
design  = "design_1200.json"
patience = 4

[files]
synth = "build/grade_1200/pti/synth/pti.v"
def   = "build/grade_1200/pti/final/pti.def"
gds   = "build/grade_1200/pti/final/pti.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pti_1200_func.sdc"]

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
# From the end of arming to the start of the stream: the two lone injections
# and the four lone lookups of the workload. The bench prints no figure for
# the end of arming, so its time in the workload run at 0.833 ns stands here
# and make power-light-window measures it again from the RTL.
[power]
from_ns = 66279.648
to_ns   = "stream_start_ns"
