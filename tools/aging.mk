# Simulator commands of the aged wait test (tests/bench/aging_tb.sv)
#
# The Makefile's aging-test and aging-test-selftest targets run the test on an RTL variant in
# each simulator of AGING_SIMULATORS at each window depth of AGING_DEPTHS. Each command is
# called as $(call NAME,FILES,DIR,DEPTH): FILES is the variant's file list, DIR its build
# folder, DEPTH the block's WINDOW_DEPTH, which the bench passes on from its own parameter. A
# run exits non-zero when the test fails.

AGING_SIM_THREADS ?= 4
AGING_TOP         := aging_tb
AGING_SIMULATORS  := verilator poppy

# Verilator builds one binary per variant and depth, DIR/DEPTH/aging_tb, with the options that
# tools/sim.mk gives the bench
AGING_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(AGING_SIM_THREADS) --top-module $(AGING_TOP) -GWINDOW_DEPTH=$(3) -Mdir $(2)/$(3)/obj \
  -o ../$(AGING_TOP) -f $(1)

# The built binary, with the random seed that sign-off gives the bench
AGING_RUN_verilator = $(2)/$(3)/$(AGING_TOP) +verilator+seed+1

# poppy compiles and runs in one call, in four states, with no specify blocks
AGING_RUN_poppy = poppy sim --top $(AGING_TOP) -G WINDOW_DEPTH=$(3) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(AGING_SIM_THREADS) --seed 1 -f $(1)
