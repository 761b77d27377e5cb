# =============================================================================
# sim_netlist.mk  Simulator command of the netlist benches
# =============================================================================

NETLIST_SIMULATOR ?= poppy

# Runs the netlist bench with the include folder $(1), the source files $(2)
# and the plusargs $(3). The cell models carry no timing, so specify blocks
# are off, and the run exits non-zero on $fatal.
netlist_sim = $(NETLIST_SIMULATOR) sim --top pti_netlist_tb --timescale 1ns/1ps -nospecify \
              --threads $(CHECK_THREADS) -I $(1) $(2) $(3)

# Runs the bench top $(1) on the netlist and model files $(2) with the
# plusargs $(3), four-state from unknown values and without cell timing
netlist_tb_sim = $(NETLIST_SIMULATOR) sim --top $(1) --timescale 1ns/1ps -nospecify \
                 --threads $(SIM_THREADS) $(2) $(3)
