# =============================================================================
# isolate_pins.tcl  Capture gate and part register pins on own nets
# =============================================================================

# Run by Yosys on both designs after the key points and the map. A pin of
# the nine capture gates or of the part registers shares its net with other
# pins and with logic, and eqy names a shared net after any one of its pins,
# so a change at one pin moved the cut of other partitions. Each pin is put
# on a net of its own behind an inverter. Both designs get the same
# inverters, so no comparison changes.

set pins {}
foreach gate [list u_capture.u_tag_gate.u_icg] {
  foreach pin {CLK ENA SE} {
    lappend pins [list $gate.$pin 1]
  }
}
for {set part 0} {$part < 8} {incr part} {
  foreach pin {CLK ENA SE} {
    lappend pins [list "u_capture.g_part\[$part\].u_capture_gate.u_icg.$pin" 1]
  }
  lappend pins [list "u_capture.g_part\[$part\].part_data_reg.D" 128]
  lappend pins [list "u_capture.g_part\[$part\].part_data_reg.CLK" 1]
}

# Selection patterns take brackets as character classes
yosys cd pti_top
foreach pin $pins {
  lassign $pin name width
  set pattern [string map {[ ? ] ?} $name]

  yosys rename $name $name.shared
  yosys select -assert-count 1 o:$pattern.shared
  yosys delete -port w:$pattern.shared
  yosys add -output $name $width
  yosys connect -nomap -nounset -set $name $name.shared
  yosys insbuf -buf {$_NOT_} A Y w:$pattern
}
yosys rename -hide w:*.shared
yosys cd ..

yosys select -assert-count 43 o:u_capture.u_tag_gate.* o:u_capture.g_part* %u
yosys check -assert
