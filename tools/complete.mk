# Simulator commands of the write completion test (tests/bench/write_complete_tb.sv)
#
# The Makefile's write-complete-test and write-complete-test-selftest targets run the test on an
# RTL variant in each simulator of WCOMP_SIMULATORS at each period of WCOMP_PERIODS. Each
# command is called as $(call NAME,FILES,DIR,PERIOD): FILES is the variant's file list, DIR its
# build folder, PERIOD the core clock period in ns. A run exits non-zero when the test fails.

WCOMP_SIM_THREADS ?= 4
WCOMP_TOP         := write_complete_tb
WCOMP_SIMULATORS  := verilator poppy

# Verilator builds one binary per variant, DIR/write_complete_tb, with the options that
# tools/sim.mk gives the bench
WCOMP_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(WCOMP_SIM_THREADS) --top-module $(WCOMP_TOP) -Mdir $(2)/obj -o ../$(WCOMP_TOP) -f $(1)

# The built binary, with the random seed that sign-off gives the bench
WCOMP_RUN_verilator = $(2)/$(WCOMP_TOP) +verilator+seed+1 +period_ns=$(3)

# poppy compiles and runs in one call, in four states, with no specify blocks
WCOMP_RUN_poppy = poppy sim --top $(WCOMP_TOP) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(WCOMP_SIM_THREADS) --seed 1 -f $(1) +period_ns=$(3)
