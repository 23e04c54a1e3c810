# Simulator commands of the netlist clock phase testbench

PHASE_THREADS ?= 2

# Each command takes a file list and the testbench's plusargs after it, and exits 1 when the
# testbench reports an error. The annotated run keeps the specify blocks and their timing
# checks, so a late enable at a divider gate turns its clock unknown. The SDF file is given
# to the testbench as +sdf=FILE, which calls $sdf_annotate with the maximum delays.
PHASE_SIM_FLAGS = --top netlist_phase_tb --timescale 1ns/1ps --threads 1 --build-threads $(PHASE_THREADS) --seed 1
PHASE_SDF_SIM   = poppy sim $(PHASE_SIM_FLAGS) -f
PHASE_ZERO_SIM  = poppy sim $(PHASE_SIM_FLAGS) -nospecify -f

# Messages that mean the SDF file was not read, or that some of its entries found no cell or pin
PHASE_SDF_FAULTS = cannot read the SDF file|entr(y was|ies were) not applied
# Print the time in ps and the instance of each failed timing check in a log
PHASE_TIMING_FAILS = sed -n 's/.*timing check .* failed in \([^ ]*\) at tick \([0-9]*\) .*/\2 \1/p'
