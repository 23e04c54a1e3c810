# Simulator commands of the oldest-eligible pick test (tests/bench/pick_order_tb.sv)
#
# The Makefile's pick-order-test and pick-order-test-selftest targets run the test on an RTL
# variant in each simulator of PICK_SIMULATORS at each period of PICK_PERIODS. Each command
# is called as $(call NAME,FILES,DIR,PERIOD): FILES is the variant's file list, DIR its build
# folder, PERIOD the core clock period in ns. A run exits non-zero when the test fails.

PICK_SIM_THREADS ?= 4
PICK_TOP         := pick_order_tb
PICK_SIMULATORS  := verilator poppy

# Verilator builds one binary per variant, DIR/pick_order_tb, with the options that
# tools/sim.mk gives the bench
PICK_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(PICK_SIM_THREADS) --top-module $(PICK_TOP) -Mdir $(2)/obj -o ../$(PICK_TOP) -f $(1)

# The built binary, with the random seed that sign-off gives the bench
PICK_RUN_verilator = $(2)/$(PICK_TOP) +verilator+seed+1 +period_ns=$(3)

# poppy compiles and runs in one call, in four states, with no specify blocks
PICK_RUN_poppy = poppy sim --top $(PICK_TOP) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(PICK_SIM_THREADS) --seed 1 -f $(1) +period_ns=$(3)
