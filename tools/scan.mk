# Simulator commands of the scan shift and four-state testbenches

SIMULATOR_THREADS ?= 4

# Each command takes a file list and the testbench's plusargs after it, and exits 1 when the
# testbench reports an error. Both run in four states from an unknown start, with no random
# start values. The cell models' specify blocks are left out, so the gates switch in zero time
# and their zero-limit timing checks cannot turn a clock gate's latch unknown.
SIMULATOR_FLAGS  = --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(SIMULATOR_THREADS) --seed 1
SCAN_SHIFT_SIM   = poppy sim --top scan_shift_tb $(SIMULATOR_FLAGS) -f
XCHECK_SIM       = poppy sim --top xcheck_tb $(SIMULATOR_FLAGS) -f
