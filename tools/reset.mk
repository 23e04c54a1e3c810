# Synthesis and simulator commands of the reset tests

RESET_SIM_THREADS ?= 4

# The clock unit of the RTL under prefix $(1) as gatesyn's generic gates, written to $(2)
RESET_CLOCK_GATES = PLATFORM_DIR=$(PLATFORM_DIR) \
  CLOCK_GATES_FILES="$(1)rtl/mps_clocks.sv $(1)rtl/mps_clock_gate.sv $(1)rtl/mps_reset_sync.sv" \
  CLOCK_GATES_NETLIST=$(2) gatesyn tools/clock_gates.tcl

# poppy compiles and runs bench $(1) from file list $(2) in one call, in four states, with the
# kit's cell models and no specify blocks
RESET_RUN = poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(RESET_SIM_THREADS) --seed 1 -f $(2)
