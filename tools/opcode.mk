# Simulator commands of the reserved-opcode reset test (tests/bench/opcode_reset_tb.sv)
#
# The Makefile's opcode-reset-test and opcode-reset-test-selftest targets run the test on
# an RTL variant in each simulator of OPCODE_SIMULATORS. Each command is called as
# $(call NAME,FILES,DIR): FILES is the variant's file list, DIR its build folder. A run
# exits non-zero when the test fails.

OPCODE_SIM_THREADS ?= 4
OPCODE_TOP         := opcode_reset_tb
OPCODE_SIMULATORS  := verilator poppy

# Verilator builds one binary per variant, DIR/opcode_reset_tb, with the options that
# tools/sim.mk gives the bench; it takes several minutes. The Makefile runs this build
# before the runs.
OPCODE_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(OPCODE_SIM_THREADS) --top-module $(OPCODE_TOP) -Mdir $(2)/obj -o ../$(OPCODE_TOP) -f $(1)

# The built binary, with the random seed that sign-off gives the bench
OPCODE_RUN_verilator = $(2)/$(OPCODE_TOP) +verilator+seed+1

# poppy compiles and runs in one call, in four states, with the kit's cell models and no
# specify blocks
OPCODE_RUN_poppy = poppy sim --top $(OPCODE_TOP) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(OPCODE_SIM_THREADS) --seed 1 -f $(1)
