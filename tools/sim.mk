# Simulator commands for the testbench and the clock unit testbench

SIM_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD     := $(SIM_ROOT)/build/tb
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 1.111

.PHONY: bench bench-verilator bench-poppy clocks clocks-verilator clocks-poppy

bench: bench-verilator bench-poppy

# Kit cells instantiated in the RTL
# The kit ships Verilog models of its RVT cells only. The copy renames them to the LVT names
# that the RTL instantiates, which have the same function.
SIM_CELLS := $(SIM_BUILD)/cells/seq_cells_lvt.v

$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# File lists from design.json, with the macro models that the sign-off configuration names
SIM_SIGNOFF_CONFIG ?= signoff/trieste_mps.common.toml

$(SIM_BUILD)/design.f $(SIM_BUILD)/runs.txt $(SIM_BUILD)/top.txt: $(SIM_ROOT)/design.json $(SIM_ROOT)/$(SIM_SIGNOFF_CONFIG) $(SIM_CELLS)
	mkdir -p $(SIM_BUILD)
	cd $(SIM_ROOT) && python3 -c 'import json, tomllib; d = json.load(open("design.json")); b = d["bench"]; \
	  models = [f for m in tomllib.load(open("$(SIM_SIGNOFF_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
	  open("$(SIM_BUILD)/design.f", "w").write("\n".join(d["files"] + models + ["$(SIM_CELLS)"] + b["files"]) + "\n"); \
	  open("$(SIM_BUILD)/runs.txt", "w").write("\n".join(b["plusargs"]) + "\n"); \
	  open("$(SIM_BUILD)/top.txt", "w").write(b["top"] + "\n")'

# Testbench in Verilator
# Runs take the random seed that sign-off gives them, so a figure here is the one sign-off judges.
SIM_VERILATOR_DIR  := $(SIM_BUILD)/verilator
SIM_VERILATOR_SEED ?= 1

$(SIM_VERILATOR_DIR)/bench: $(SIM_BUILD)/design.f $(wildcard $(SIM_ROOT)/rtl/*.sv $(SIM_ROOT)/rtl/*/*.sv $(SIM_ROOT)/tb/*.sv)
	mkdir -p $(SIM_VERILATOR_DIR)
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module $$(cat $(SIM_BUILD)/top.txt) -Mdir $(SIM_VERILATOR_DIR)/obj \
	  -o ../bench -f $(SIM_BUILD)/design.f > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

bench-verilator: $(SIM_VERILATOR_DIR)/bench
	@mkdir -p $(SIM_BUILD)/logs
	@cd $(SIM_ROOT); passed=0; failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_BUILD)/logs/$$name.verilator.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_DIR)/bench +verilator+seed+$(SIM_VERILATOR_SEED) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep '^FIGURE' $$log; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'verilator %-24s PASS %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'verilator %-24s FAIL %6.2f s, see %s\n' "$$name" "$$seconds" "$$log"; \
	    grep '^ERROR' $$log | head -5; \
	  fi; \
	done < $(SIM_BUILD)/runs.txt; \
	echo "verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Testbench in poppy, which compiles and runs in one call
bench-poppy: $(SIM_BUILD)/design.f
	@mkdir -p $(SIM_BUILD)/logs
	@cd $(SIM_ROOT); passed=0; failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_BUILD)/logs/$$name.poppy.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_BUILD)/design.f --top $$(cat $(SIM_BUILD)/top.txt) --timescale 1ns/1ps -nospecify \
	    --threads 1 --build-threads $(SIM_THREADS) --seed 1 $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  grep '^FIGURE' $$log; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'poppy     %-24s PASS %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'poppy     %-24s FAIL %6.2f s, see %s\n' "$$name" "$$seconds" "$$log"; \
	    grep '^ERROR' $$log | head -5; \
	  fi; \
	done < $(SIM_BUILD)/runs.txt; \
	echo "poppy: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Clock unit testbench
# Each simulator runs it twice: as it is, which must pass, and with +selftest, whose wrong
# clk_dfi expectation must make it fail.
SIM_CLOCKS_DIR := $(SIM_BUILD)/clocks

clocks: clocks-verilator clocks-poppy

$(SIM_CLOCKS_DIR)/clocks_tb: $(SIM_ROOT)/tb/clocks/files.f $(SIM_CELLS) $(wildcard $(SIM_ROOT)/rtl/*.sv $(SIM_ROOT)/tb/clocks/*.sv)
	mkdir -p $(SIM_CLOCKS_DIR)
	cd $(SIM_ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) --top-module mps_clocks_tb -Mdir $(SIM_CLOCKS_DIR)/obj -o ../clocks_tb \
	  -f tb/clocks/files.f $(SIM_CELLS) > $(SIM_CLOCKS_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_CLOCKS_DIR)/build.log; exit 1; }

clocks-verilator: $(SIM_CLOCKS_DIR)/clocks_tb
	@cd $(SIM_ROOT); \
	$(SIM_CLOCKS_DIR)/clocks_tb > $(SIM_CLOCKS_DIR)/verilator.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx PASS $(SIM_CLOCKS_DIR)/verilator.log; then echo "verilator clocks PASS"; \
	else echo "verilator clocks FAIL, see $(SIM_CLOCKS_DIR)/verilator.log"; exit 1; fi; \
	$(SIM_CLOCKS_DIR)/clocks_tb +selftest > $(SIM_CLOCKS_DIR)/verilator_selftest.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qx FAIL $(SIM_CLOCKS_DIR)/verilator_selftest.log; then echo "verilator clocks self-test PASS (the wrong expectation fails)"; \
	else echo "verilator clocks self-test FAIL: the wrong expectation was not caught"; exit 1; fi

clocks-poppy: $(SIM_ROOT)/tb/clocks/files.f $(SIM_CELLS)
	@mkdir -p $(SIM_CLOCKS_DIR)
	@cd $(SIM_ROOT); \
	poppy sim -f tb/clocks/files.f $(SIM_CELLS) --top mps_clocks_tb --timescale 1ns/1ps -nospecify \
	  > $(SIM_CLOCKS_DIR)/poppy.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx PASS $(SIM_CLOCKS_DIR)/poppy.log; then echo "poppy clocks PASS"; \
	else echo "poppy clocks FAIL, see $(SIM_CLOCKS_DIR)/poppy.log"; exit 1; fi; \
	poppy sim -f tb/clocks/files.f $(SIM_CELLS) --top mps_clocks_tb --timescale 1ns/1ps -nospecify +selftest \
	  > $(SIM_CLOCKS_DIR)/poppy_selftest.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qx FAIL $(SIM_CLOCKS_DIR)/poppy_selftest.log; then echo "poppy clocks self-test PASS (the wrong expectation fails)"; \
	else echo "poppy clocks self-test FAIL: the wrong expectation was not caught"; exit 1; fi
