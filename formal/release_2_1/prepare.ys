# =============================================================================
# prepare.ys  Flatten the 2.1 gate proof and cut its free inputs
# =============================================================================

hierarchy -check
proc
flatten
opt_expr -keepdc
opt_clean

# The pipe side of the bridge sees any request and payload, a superset of
# what the fabric side can send, so the fabric domain drops out of the proof
cutpoint w:u_dut.req w:u_dut.req_write w:u_dut.req_addr w:u_dut.req_wdata

# Gated clocks to enables, then the gate latches become wires
formalff -declockgate
select -assert-none t:$dlatch w:*.u_icg.enable_latched %ci1 %d
techmap -map transparent_latch.v t:$dlatch
opt_clean

# The latch input is undefined while the clock is high, when the latch is
# shut. Take the input of the low phase, which is what the edge samples.
opt_expr -mux_undef w:*.u_icg.enable_latched %ci1 t:$mux %i
opt_clean
select -assert-none w:*.u_icg.enable_latched %ci1 t:$mux %i

# Read data of the macro models, and every value the RTL leaves undefined,
# become free inputs at each step
cutpoint w:u_dut.*.u_macro.free_data
setundef -anyseq
opt_clean

# Every flip-flop left must run on pipe_clk
select -assert-none t:$*ff* %x:+[CLK] t:$*ff* %d w:pipe_clk %d
check -assert
