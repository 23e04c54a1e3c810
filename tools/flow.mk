# Tool settings of the trieste_mps flow

SYNTHESIS   := gatesyn
LAYOUT_EXE  := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
NUM_CORES   ?= 8

# Hold repair options of the ECO stage
# laypnr's repair_timing -hold also pads ends that meet the hold margin
# narrowly (RSZ-9495), by up to 0.6 % of the area. -hold_missed_only keeps
# it to the ends under the margin, which the hold class reports count.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Synthesis
$(NETLIST): $(RTL_FILES) $(FUNC_SDC) $(GRADE_SDC) $(SYNTH_MARGIN_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_MARGIN_SDC=$(abspath $(SYNTH_MARGIN_SDC)) \
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/synth.log
	awk '$$1 ~ /_ASAP7_75t_/ { total++; vt = $$1; sub(/.*_ASAP7_75t_/, "", vt); count[vt]++ } \
	  END { for (vt in count) printf "threshold %-3s %6d cells %5.1f%%\n", vt, count[vt], 100 * count[vt] / total }' \
	  $@ | sort | tee $(SYNTH_DIR)/thresholds.txt

# Layout
# The netlist comes from synthesis above, so the flow's own synthesis
# steps are marked as done with -o. The ECO stage is a variant of its own.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

LAYOUT_MAKE    = $(call layout_make,base)
ECO_MAKE       = $(call layout_make,eco)
METAL_ECO_MAKE = $(call layout_make,metal_eco)

# Timing settings of the hand-off views, read by flow/handoff.tcl
export HANDOFF_TIMING_TCL := $(abspath tools/handoff_timing.tcl)

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with the inputs one level down.
EQ_DIR = $(realpath $(SYNTH_DIR))/equivalence

equivalence: $(RESULTS)/3_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	cd $(EQ_DIR) && $(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --remove-port 'scan_out' -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1 \
	  || { tail -20 reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/\boutput (\[15:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(RESULTS)/3_place.v > $(EQ_DIR)/inputs/placed.v
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core']" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(NUM_CORES)" \
	  "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status"; exit 1; }

# Equivalence of the polarity probe with its unchanged netlist
# Registers pair by name and may hold their partner's complement, which the
# checker allows only with plain clock and clear controls.
POLARITY_EQ_DIR    ?= $(realpath $(BUILD))/polarity/equivalence
POLARITY_CANDIDATE ?= $(BUILD)/polarity/probe.v

.PHONY: polarity-equivalence polarity-equivalence-selftest
polarity-equivalence: $(BUILD)/polarity/control.v $(POLARITY_CANDIDATE)
	rm -rf $(POLARITY_EQ_DIR) && mkdir -p $(POLARITY_EQ_DIR)/inputs
	cp $(BUILD)/polarity/control.v $(POLARITY_EQ_DIR)/inputs/control.v
	cp $(POLARITY_CANDIDATE) $(POLARITY_EQ_DIR)/inputs/probe.v
	printf '%s\n' \
	  "input_paths: ['inputs/control.v', 'inputs/probe.v']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "polarity: either" \
	  "controls: plain" \
	  "clock: ['clk_core']" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "control_rule: off" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: report.json" > $(POLARITY_EQ_DIR)/job.yaml
	@cd $(POLARITY_EQ_DIR) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; \
	  grep -o 'Verdict: [^:]*' check.log; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])).get("registers"); \
	    r and print("registers paired %d, of them complemented %d" % (r["paired"], r["turned_count"]))' report.json; \
	  test $$status -eq 0 || { echo "polarity equivalence: exit $$status"; exit 1; }

# The probe with a buffer in place of one register's inverter behind QN,
# which the checker must find not equivalent
POLARITY_BROKEN := $(BUILD)/polarity/selftest/probe_buffer.v

polarity-equivalence-selftest: $(BUILD)/polarity/probe.v
	@mkdir -p $(dir $(POLARITY_BROKEN))
	sed 's/INVx1_ASAP7_75t_R complement_inv_qn_0 /BUFx2_ASAP7_75t_R complement_inv_qn_0 /' $< > $(POLARITY_BROKEN)
	@grep -q 'BUFx2_ASAP7_75t_R complement_inv_qn_0 ' $(POLARITY_BROKEN)
	@eq_dir=$(realpath $(BUILD))/polarity/selftest/equivalence; \
	$(MAKE) --no-print-directory polarity-equivalence POLARITY_CANDIDATE=$(POLARITY_BROKEN) POLARITY_EQ_DIR=$$eq_dir; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$eq_dir/check.log; then \
	  echo "polarity equivalence self-test: the broken probe is rejected, 1 passed, 0 failed"; \
	else echo "polarity equivalence self-test: the broken probe was not rejected, 0 passed, 1 failed"; exit 1; fi
