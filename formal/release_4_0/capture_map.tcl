# =============================================================================
# capture_map.tcl  Release 2.1 capture key points under 4.0 names
# =============================================================================

# Run by Yosys on the key points of a release 2.1 design, after the key point
# script. Release 4.0 holds capture_data[128*i+j] of release 2.1 as
# g_part[i].part_data[j], behind a gate of its own for each part, and clocks
# capture_stage and capture_entry through u_tag_gate.

set capture u_capture
set old_gate $capture.u_capture_gate.u_icg

yosys delete -port w:$capture.capture_data_reg.*
yosys delete -port w:$old_gate.CLK w:$old_gate.ENA w:$old_gate.SE

# -----------------------------------------------------------------------------
# Part registers
# -----------------------------------------------------------------------------
# Next value and present value by slice. Every part register takes the clock
# pin of the one register, which release 4.0 gives to the part's own gate.
for {set part 0} {$part < 8} {incr part} {
  set low      [expr {128 * $part}]
  set high     [expr {$low + 127}]
  set register "$capture.g_part\[$part\].part_data_reg"

  yosys add -output $register.D 128
  yosys connect -nomap -nounset -set $register.D "$capture.capture_data_reg.D\[$high:$low\]"

  yosys add -input $register.Q 128
  yosys connect -nomap -nounset -set "$capture.capture_data_reg.Q\[$high:$low\]" $register.Q

  yosys add -output $register.CLK 1
  yosys connect -nomap -nounset -set $register.CLK $capture.capture_data_reg.CLK
}

# -----------------------------------------------------------------------------
# Capture gates
# -----------------------------------------------------------------------------
# The clock, enable and test pins of the one gate are compared with those of
# each of the nine. Its output becomes the tag gate's, which clocks the same
# stage and entry registers. The part gates' outputs clock nothing here.
set gates [list $capture.u_tag_gate.u_icg]
for {set part 0} {$part < 8} {incr part} {
  lappend gates "$capture.g_part\[$part\].u_capture_gate.u_icg"
}

foreach gate $gates {
  foreach pin {CLK ENA SE} {
    yosys add -output $gate.$pin 1
    yosys connect -nomap -nounset -set $gate.$pin $old_gate.$pin
  }
}

yosys cd pti_top
yosys rename $old_gate.GCLK $capture.u_tag_gate.u_icg.GCLK
yosys cd ..
foreach gate [lrange $gates 1 end] {
  yosys add -input $gate.GCLK 1
}

# -----------------------------------------------------------------------------
# Ports only
# -----------------------------------------------------------------------------
yosys rename -hide w:* i:* %d o:* %d
yosys opt_clean
yosys select -assert-none w:$capture.capture_data_reg.* w:$old_gate.*
yosys check -assert
