# =============================================================================
# sim_netlist.mk  Simulator command of the netlist benches
# =============================================================================

NETLIST_SIMULATOR ?= poppy

# Runs the netlist bench with the include folder $(1), the source files $(2)
# and the plusargs $(3). The cell models carry no timing, so specify blocks
# are off, and the run exits non-zero on $fatal.
netlist_sim = $(NETLIST_SIMULATOR) sim --top pti_netlist_tb --timescale 1ns/1ps -nospecify \
              --threads $(CHECK_THREADS) -I $(1) $(2) $(3)
