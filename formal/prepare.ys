# =============================================================================
# prepare.ys  Flatten a miter and move clock gates onto enables
# =============================================================================

hierarchy -check
proc
flatten
opt_expr -keepdc
opt_clean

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

# Every flip-flop must now run on the miter's own clock
select -assert-none t:$*ff* %x:+[CLK] t:$*ff* %d w:clk %d

# Nothing may be left undriven
check -assert
