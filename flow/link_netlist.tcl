# =============================================================================
# link_netlist.tcl  Netlist linked against the run-time kit
# =============================================================================

source [file dirname [info script]]/common.tcl

read_physical
read_timing_libraries
read_verilog $::env(PTI_NETLIST)
link_design $::env(PTI_NETLIST_TOP)
puts "link_netlist: $::env(PTI_NETLIST_TOP) linked, [llength [[ord::get_db_block] getInsts]] instances"
