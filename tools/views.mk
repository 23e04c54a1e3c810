# Equivalence of the renamed hand-off netlist with the signed-off netlist

# The two netlists differ in the top module's name alone, so registers pair
# by name and are compared from the first frame. Scan stays live on both
# sides because nothing is held. The checker refuses paths through links
# and inputs in its own folder, hence the real folder and inputs/.
VIEW_EQ_GOLDEN    ?= $(ECO_RESULTS)/6_final.v
VIEW_EQ_CANDIDATE ?= $(HANDOFF)/$(LEVEL).v
VIEW_EQ_NAME      ?= $(VIEW_NAME)
VIEW_EQ_DIR       ?= $(shell mkdir -p $(BUILD)/views && realpath $(BUILD)/views)/equivalence

.PHONY: view-equivalence view-equivalence-selftest
view-equivalence:
	@test -s $(VIEW_EQ_GOLDEN) || { echo "view equivalence: no $(VIEW_EQ_GOLDEN)"; exit 1; }
	@test -s $(VIEW_EQ_CANDIDATE) || { echo "view equivalence: no $(VIEW_EQ_CANDIDATE)"; exit 1; }
	rm -rf $(VIEW_EQ_DIR) && mkdir -p $(VIEW_EQ_DIR)/inputs
	cp $(VIEW_EQ_GOLDEN) $(VIEW_EQ_DIR)/inputs/golden.v
	cp $(VIEW_EQ_CANDIDATE) $(VIEW_EQ_DIR)/inputs/candidate.v
	@printf '%s\n' \
	  "input_paths: ['inputs/golden.v', 'inputs/candidate.v']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(VIEW_EQ_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "clock: ['clk_core']" \
	  "control_rule: off" \
	  "budget_wall_s: 1200" \
	  "threads: 4" \
	  "report_json: report.json" > $(VIEW_EQ_DIR)/job.yaml
	@cd $(VIEW_EQ_DIR) && eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' check.log; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; g = r.get("registers"); \
	    print("view equivalence: %d compare points, %s registers paired, %d differences%s" \
	    % (c["compare_points_compared"], g["paired"] if g else "no", c["differences_found"], \
	    ", first at " + c["differences"][0]["candidate"] if c["differences"] else ""))' report.json; \
	  test $$status -eq 0 || { echo "view equivalence: exit $$status, log in $(VIEW_EQ_DIR)/check.log"; exit 1; }

# A renamed copy of the golden netlist must pass, and the same copy with one
# AND2 made an OR2 must be refused as not equivalent
VIEW_EQ_SELFTEST = $(shell mkdir -p $(BUILD)/views && realpath $(BUILD)/views)/equivalence_selftest

view-equivalence-selftest:
	@test -s $(VIEW_EQ_GOLDEN) || { echo "view equivalence self-test: no $(VIEW_EQ_GOLDEN)"; exit 1; }
	@mkdir -p $(VIEW_EQ_SELFTEST)
	sed '0,/^module $(DESIGN) (/s//module trieste_mps_tall (/' $(VIEW_EQ_GOLDEN) > $(VIEW_EQ_SELFTEST)/renamed.v
	python3 tests/cases/swap_cell.py $(VIEW_EQ_SELFTEST)/renamed.v $(VIEW_EQ_SELFTEST)/swapped.v \
	  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
	@passed=0; failed=0; \
	echo "case  renamed copy"; \
	if $(MAKE) --no-print-directory view-equivalence VIEW_EQ_CANDIDATE=$(VIEW_EQ_SELFTEST)/renamed.v \
	  VIEW_EQ_NAME=trieste_mps_tall VIEW_EQ_DIR=$(VIEW_EQ_SELFTEST)/renamed; then \
	  echo "ok    renamed copy proved equal"; passed=$$((passed + 1)); \
	else echo "wrong renamed copy not proved equal"; failed=$$((failed + 1)); fi; \
	echo "case  renamed copy with one cell swapped"; \
	$(MAKE) --no-print-directory view-equivalence VIEW_EQ_CANDIDATE=$(VIEW_EQ_SELFTEST)/swapped.v \
	  VIEW_EQ_NAME=trieste_mps_tall VIEW_EQ_DIR=$(VIEW_EQ_SELFTEST)/swapped; \
	if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(VIEW_EQ_SELFTEST)/swapped/check.log; then \
	  echo "ok    swapped cell refused"; passed=$$((passed + 1)); \
	else echo "wrong swapped cell not refused as not equivalent"; failed=$$((failed + 1)); fi; \
	echo "view equivalence self-test: $$passed passed, $$failed failed"; test $$failed -eq 0
