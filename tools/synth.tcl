# =============================================================================
# synth.tcl  Slow-corner synthesis of one level with gatesyn
# =============================================================================

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
# Words are key=value. An empty sdc= serves a case that must stop at the link.
array set arg {sdc "" threads 1 vt lvt}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: argument '$word' is not key=value"
  }
  set arg($key) $value
}
foreach key {kit top files out netlist} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
if {$arg(vt) ni {lvt mixed}} { error "synth.tcl: vt= must be lvt or mixed" }

source $arg(kit)
file mkdir $arg(out)
set_thread_count $arg(threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first file sets the units (ps, fF), so the macros' ns views come last.
read_liberty $kit_libs(ss,LVT)
if {$arg(vt) eq "mixed"} {
  read_liberty $kit_libs(ss,SLVT)
}
read_liberty $kit_macro_libs
read_lef -tech $kit_tech_lef
read_lef $kit_cell_lefs
read_lef $kit_macro_lefs

# Weak cells are barred as in the kit's own flow, to ease congestion. Flops
# without a scan twin are barred, because every flop is swapped for a scan flop
# after the floorplan, and scan flops are inserted there, not here.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
  regsub {(//|#).*$} $line "" line
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "-*" $line] || [string match "+*" $line]} {
    error "synth.tcl: option '$line' in $arg(files) is not supported"
  }
  lappend sources $line
}
close $list
read_rtl -top $arg(top) -unit_per_file -no_guesses $sources

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, so sign-off and equivalence can pair
# them with the RTL.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers
link_design $arg(top)

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates kept"

# -----------------------------------------------------------------------------
# Constraints and synthesis
# -----------------------------------------------------------------------------
if {$arg(sdc) ne ""} {
  read_sdc -read_dir /opt/signoff $arg(sdc)
}

# Late derate 5% above the sign-off one, as margin for what layout adds
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $arg(out)/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $arg(netlist)
write_register_record $arg(out)/registers.tsv
report_results                    > $arg(out)/results.rpt
report_cell_usage -flat           > $arg(out)/cell_usage.rpt
report_estimate -path_count 4     > $arg(out)/estimate.rpt
report_checks -path_count 20      > $arg(out)/checks.rpt
report_wns                        > $arg(out)/wns.rpt
report_tns                        > $arg(out)/tns.rpt
report_memories                   > $arg(out)/memories.rpt

# -----------------------------------------------------------------------------
# Instance counts
# -----------------------------------------------------------------------------
# Every leaf instance counts once. Macros are counted apart from the standard
# cells, and the logic count leaves out buffers, inverters and tie cells,
# which layout rebuilds or adds anyway.
array set count {all 0 macros 0 cells 0 registers 0 clock_gates 0 buffers 0 inverters 0 ties 0 lvt 0 slvt 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(all)
  if {[get_property $cell is_macro]} {
    incr count(macros)
    continue
  }
  incr count(cells)
  if {[string match "*_SL" $master]} { incr count(slvt) } else { incr count(lvt) }
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
    incr count(registers)
  } elseif {[string match "ICG*" $master]} {
    incr count(clock_gates)
  } elseif {[string match "TIE*" $master]} {
    incr count(ties)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  }
}
set count(logic) [expr {$count(cells) - $count(buffers) - $count(inverters) - $count(ties)}]
set count(slvt_pct) [format %.1f [expr {$count(cells) ? 100.0 * $count(slvt) / $count(cells) : 0}]]

set report [open $arg(out)/counts.rpt w]
puts $report "# Leaf instances of $arg(top) after synthesis at the slow corner"
foreach {key label} {
  all         "All instances, macros included"
  macros      "SRAM macros"
  cells       "Standard cells"
  registers   "Flip-flops"
  clock_gates "Clock gates"
  buffers     "Buffers"
  inverters   "Inverters"
  ties        "Tie cells"
  logic       "Standard cells without buffers, inverters and ties"
  lvt         "LVT cells"
  slvt        "SLVT cells"
  slvt_pct    "SLVT share of standard cells (%)"
} {
  puts $report [format "%-52s %10s" $label $count($key)]
}
close $report
puts "synth.tcl: $count(all) instances, $count(macros) macros, SLVT $count(slvt_pct)% of cells"

# The specification allows SLVT on at most 32% of the cells
if {$count(slvt_pct) > 32.0} {
  puts "synth.tcl: error: SLVT share $count(slvt_pct)% is over 32%"
  exit 1
}
