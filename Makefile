# Implementation of trieste_mps

DESIGN       := trieste_mps
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Speed grade: 900 (the main product) or 1000, each with its own sign-off
# level and build folder. The constraints and the flow take it from the
# environment.
GRADE ?= 900
export GRADE
ifeq ($(GRADE),900)
LEVEL := $(DESIGN)
BUILD := build
else ifeq ($(GRADE),1000)
LEVEL := $(DESIGN)_$(GRADE)
BUILD := build/grade_$(GRADE)
else
$(error GRADE must be 900 or 1000)
endif
SYNTH_DIR    := $(BUILD)/synth

# Outline: wide (the main product, both grades) or tall, the 900 MHz
# grade's netlist in a 1:2 outline, signed off as its own level and built
# in its own folder
OUTLINE ?= wide
export OUTLINE
ifeq ($(OUTLINE),tall)
ifneq ($(GRADE),900)
$(error OUTLINE=tall takes the 900 MHz grade only)
endif
LEVEL := $(DESIGN)_tall
BUILD := build/tall
else ifneq ($(OUTLINE),wide)
$(error OUTLINE must be wide or tall)
endif

# Settings that follow the outline: layout, pin order and sign-off
ifeq ($(OUTLINE),tall)
LAYOUT_SETTINGS  := flow/tall.mk flow/outline_tall.mk
PIN_ORDER_FILE   := flow/pin_order_tall.txt
SIGNOFF_SETTINGS := signoff/tall.toml
else
LAYOUT_SETTINGS  := flow/grade_$(GRADE).mk flow/outline_$(GRADE).mk
PIN_ORDER_FILE   := flow/pin_order.txt
SIGNOFF_SETTINGS := signoff/grade_$(GRADE).toml
endif
WORK_HOME    := $(abspath $(BUILD)/flow)
RESULTS      := $(WORK_HOME)/results/asap7/$(DESIGN)/base
REPORTS      := $(WORK_HOME)/reports/asap7/$(DESIGN)/base
LOGS         := $(WORK_HOME)/logs/asap7/$(DESIGN)/base
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v

# Sources from design.json, constraints of both modes
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC  ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
GRADE_SDC := constraints/grades.sdc
SYNTH_MARGIN_SDC := constraints/synthesis.sdc
# Suffix of the grade's run names and pictures, empty for the 900 MHz grade
GRADE_SUFFIX := $(if $(filter 900,$(GRADE)),,_$(GRADE))$(if $(filter tall,$(OUTLINE)),_tall)

# Design file of the grade, whose clock period every bench run of the grade takes
DESIGN_FILE := $(if $(filter 900,$(GRADE)),design.json,design_$(GRADE).json)
PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
SLOW_LIBS   = $(sort $(wildcard $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))))
DONT_USE_CELLS := *x1p*_ASAP7* HB*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: synth floorplan place cts grt route final gds eco metal-eco feed-points handoff signoff equivalence check-floorplan check-floorplan-selftest picture clean

include tools/flow.mk

# Registers that store their complement, read from the synthesis register
# record, for scan dumps and metal-only fixes
COMPLEMENTED := $(SYNTH_DIR)/$(DESIGN)_complemented_registers.txt

synth: $(NETLIST) $(COMPLEMENTED)

$(COMPLEMENTED): $(NETLIST) scripts/complemented_registers.py
	python3 scripts/complemented_registers.py $(SYNTH_DIR)/$(DESIGN).registers.tsv --out $@

.PHONY: complemented-registers-selftest
complemented-registers-selftest:
	tests/cases/complemented_registers_cases.sh $(BUILD)/selftest/complemented

# Stages of the layout
# A stage runs again when its netlist, constraints or settings change in
# content. Each stage keeps its database in $(RESULTS).
FLOORPLAN_INPUTS := flow/config.mk $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/pins.tcl $(PIN_ORDER_FILE) flow/macro_plan.tcl flow/macros.tcl \
  flow/scan_swap.tcl flow/clock_cells.tcl flow/pdn.tcl flow/write_floorplan_def.tcl flow/parasitics.tcl
PLACE_INPUTS     := flow/global_place_post.tcl flow/loop_region.tcl flow/picker_region.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/port_buffers.tcl \
  flow/spares.tcl flow/write_place_def.tcl flow/clock_slack.tcl flow/clock_gates.tcl
CTS_INPUTS       := flow/cts_pre.tcl flow/cts_post.tcl flow/area_recovery.tcl flow/hold_classes.tcl flow/scan_restitch.tcl flow/clock_slack.tcl flow/modes.tcl constraints/shift.sdc \
  flow/clock_gates.tcl
ROUTE_INPUTS     := flow/global_route.tcl flow/hold_classes.tcl flow/global_route_post.tcl flow/modes.tcl flow/mode_pins.tcl \
  flow/port_buffers.tcl
FINAL_INPUTS     := flow/final_report.tcl

# Remove a stage's first database when the digest of its inputs changes
define refresh
	@mkdir -p $(WORK_HOME)/digests
	@cat $(2) | sha256sum > $(WORK_HOME)/digests/$(1).new
	@if ! cmp -s $(WORK_HOME)/digests/$(1).new $(WORK_HOME)/digests/$(1); then \
	  echo "$(1): inputs changed"; rm -f $(RESULTS)/$(3); \
	  mv $(WORK_HOME)/digests/$(1).new $(WORK_HOME)/digests/$(1); \
	else rm -f $(WORK_HOME)/digests/$(1).new; fi
endef

stage-inputs: $(NETLIST)
	@mkdir -p $(RESULTS)
	@if ! cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || ! cmp -s $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc \
	  || ! cmp -s $(GRADE_SDC) $(RESULTS)/grades.sdc; then \
	  echo "netlist or constraints changed"; \
	  cp $(NETLIST) $(RESULTS)/1_2_yosys.v; cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc; cp $(GRADE_SDC) $(RESULTS)/grades.sdc; \
	  rm -f $(RESULTS)/1_synth.odb; fi
	$(call refresh,floorplan,$(FLOORPLAN_INPUTS),2_1_floorplan.odb)
	$(call refresh,place,$(PLACE_INPUTS),3_1_place_gp_skip_io.odb)
	$(call refresh,cts,$(CTS_INPUTS),4_1_cts.odb)
	$(call refresh,route,$(ROUTE_INPUTS),5_1_grt.odb)
	$(call refresh,final,$(FINAL_INPUTS),6_1_fill.odb)

floorplan: stage-inputs
	$(LAYOUT_MAKE) floorplan

place: stage-inputs
	$(LAYOUT_MAKE) place

cts: stage-inputs
	$(LAYOUT_MAKE) cts

route: stage-inputs
	$(LAYOUT_MAKE) route

# Global route alone, to judge a layout before detailed routing
grt: stage-inputs
	$(LAYOUT_MAKE) grt

final gds: stage-inputs
	$(LAYOUT_MAKE) finish

$(RESULTS)/3_place.v $(RESULTS)/3_place.def: place

# Outline by the floorplan rule for the current netlist: the floorplan
# stage reports the rows and sites that the rule derives, and the generator
# checks them against the locked die area and writes them into OUTLINE_MK.
# With CORE_ROWS= CORE_SITES= on the command line the stages run on the
# derived outline without writing it.
OUTLINE_MK ?= $(lastword $(LAYOUT_SETTINGS))

.PHONY: outline
outline: floorplan
	python3 flow/outline.py $(REPORTS)/2_floorplan_size.rpt --limits signoff/$(LEVEL).limits.toml \
	  --name $(LEVEL) --write $(OUTLINE_MK)

# ECO on the routed design, as a variant of its own
ECO_RESULTS     := $(WORK_HOME)/results/asap7/$(DESIGN)/eco
ECO_REPORTS     := $(WORK_HOME)/reports/asap7/$(DESIGN)/eco
ECO_SLEW_MARGIN := 5
ECO_INPUTS      := eco/eco.tcl flow/hold_classes.tcl flow/modes.tcl flow/mode_pins.tcl flow/port_buffers.tcl tools/flow.mk

eco: final
	$(MAKE) --no-print-directory feed-points

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(ECO_INPUTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE=$(RESULTS)/6_final.odb ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)
	$(ECO_MAKE) do-6_report do-gds
	@cat $(ECO_REPORTS)/7_eco_before.rpt $(ECO_REPORTS)/7_eco_after.rpt

# Metal-only ECO of the signed-off layout, as a variant of its own
# The stage starts from the layout that make signoff judges and never
# rebuilds it, so run make signoff first.
METAL_ECO_RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/metal_eco
METAL_ECO_REPORTS := $(WORK_HOME)/reports/asap7/$(DESIGN)/metal_eco
METAL_ECO_SOURCE  ?= $(ECO_RESULTS)/6_final.odb
ECO_CHANGE        ?= eco/proof_spares_$(if $(filter tall,$(OUTLINE)),tall,$(GRADE)).tcl

.PHONY: metal-eco
metal-eco:
	@test -s $(METAL_ECO_SOURCE) || { echo "metal-eco: no $(METAL_ECO_SOURCE), run make signoff first"; exit 1; }
	@test -s $(ECO_CHANGE) || { echo "metal-eco: no change file $(ECO_CHANGE)"; exit 1; }
	rm -f $(METAL_ECO_RESULTS)/6_1_fill.* $(METAL_ECO_RESULTS)/6_final.*
	@mkdir -p $(METAL_ECO_REPORTS) && date +%s > $(METAL_ECO_REPORTS)/7_metal_eco.start
	$(METAL_ECO_MAKE) run RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=7_metal_eco \
	  METAL_ECO_SOURCE=$(abspath $(METAL_ECO_SOURCE)) ECO_CHANGE=$(abspath $(ECO_CHANGE))
	$(METAL_ECO_MAKE) do-6_report do-gds
	@echo "Whole stage with the final report and the GDS: $$(( $$(date +%s) - $$(cat $(METAL_ECO_REPORTS)/7_metal_eco.start) )) s" \
	  >> $(METAL_ECO_REPORTS)/7_metal_eco.rpt
	@cat $(METAL_ECO_REPORTS)/7_metal_eco.rpt
	@for file in odb def v gds; do test -s $(METAL_ECO_RESULTS)/6_final.$$file || { echo "metal-eco: no 6_final.$$file"; exit 1; }; done

# Nets beside a spare cluster with slack to spare, for a change file
SPARE_CLUSTER   ?= r0c0
SPARE_RADIUS_UM ?= 10
SPARE_SETUP_PS  ?= 150
SPARE_HOLD_PS   ?= 30
SPARE_NETS      ?= 20

.PHONY: metal-eco-candidates
metal-eco-candidates:
	@mkdir -p $(METAL_ECO_REPORTS)
	@$(METAL_ECO_MAKE) run RUN_SCRIPT=$(abspath eco/candidates.tcl) RUN_LOG_NAME_STEM=7_metal_eco_candidates \
	  METAL_ECO_SOURCE=$(abspath $(METAL_ECO_SOURCE)) SPARE_CLUSTER=$(SPARE_CLUSTER) SPARE_RADIUS_UM=$(SPARE_RADIUS_UM) \
	  SPARE_SETUP_PS=$(SPARE_SETUP_PS) SPARE_HOLD_PS=$(SPARE_HOLD_PS) SPARE_NETS=$(SPARE_NETS) \
	  > $(METAL_ECO_REPORTS)/candidates_$(SPARE_CLUSTER).log 2>&1 \
	  || { tail -20 $(METAL_ECO_REPORTS)/candidates_$(SPARE_CLUSTER).log; exit 1; }
	@sed -n '/^Spares of cluster/,$$p' $(METAL_ECO_REPORTS)/candidates_$(SPARE_CLUSTER).log

# The stage's own guards, fed bad change files
.PHONY: metal-eco-selftest
metal-eco-selftest:
	tests/cases/metal_eco_cases.sh $(METAL_ECO_SOURCE) $(BUILD)/metal_eco_selftest

# Hold the IR feed points of the sign-off to the straps of the final layout
feed-points: $(ECO_RESULTS)/6_final.gds
	python3 flow/feed_points.py $(ECO_RESULTS)/6_final.def --check $(SIGNOFF_SETTINGS)

# Views for integrating the block, each mode and corner in a session of
# its own. The views, the latency report and the hand-off SPEF carry the
# sign-off's parasitics, so run handoff after signoff. Each view takes the
# delays behind its port cells from the timer that the sign-off runs. The port reference
# report gives the clock arrivals that the port budgets count from, in each
# mode and corner.
HANDOFF          := $(BUILD)/handoff
HANDOFF_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)/parasitics
HANDOFF_THREADS  ?= 2
SCAN_CHAINS      := 16
HANDOFF_FILES    := $(addprefix $(HANDOFF)/$(LEVEL),.gds .lef .v _slow.lib _fast.lib _shift_slow.lib \
  _shift_fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc _clock_latency.txt _port_reference.txt \
  _complemented_registers.txt)

handoff: eco $(COMPLEMENTED)
	@for spef in SS FF; do \
	  test -s $(HANDOFF_SPEF_DIR)/$$spef.spef || \
	    { echo "handoff: no $(HANDOFF_SPEF_DIR)/$$spef.spef, run make signoff first"; exit 1; }; \
	  test $(HANDOFF_SPEF_DIR)/$$spef.spef -nt $(ECO_RESULTS)/6_final.odb || \
	    { echo "handoff: $(HANDOFF_SPEF_DIR)/$$spef.spef is older than the layout, run make signoff again"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	cp $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF)/$(LEVEL)_slow.spef
	cp $(HANDOFF_SPEF_DIR)/FF.spef $(HANDOFF)/$(LEVEL)_fast.spef
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF)/work/func_model.sdc
	grep -v set_driving_cell $(SHIFT_SDC) > $(HANDOFF)/work/shift_model.sdc
	cp $(GRADE_SDC) $(HANDOFF)/work/grades.sdc
	for mode in func shift; do for corner in slow fast; do \
	  view=$(LEVEL)_$$corner.lib; test $$mode = func || view=$(LEVEL)_$${mode}_$$corner.lib; \
	  sdf=$(abspath $(HANDOFF))/work/delays_$${mode}_$$corner.sdf; \
	  echo "handoff: sign-off delays of $$mode at $$corner, log in $(HANDOFF)/work/delays_$${mode}_$$corner.log"; \
	  CORNER=$$(test $$corner = slow && echo SS || echo FF) HANDOFF_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_MODEL_SDC=$(HANDOFF)/work/$${mode}_model.sdc HANDOFF_SDF=$$sdf \
	  BLOCK_NETLIST=$(ECO_RESULTS)/6_final.v BLOCK_SPEF=$(HANDOFF)/$(LEVEL)_$$corner.spef \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_delays.tcl \
	    > $(HANDOFF)/work/delays_$${mode}_$$corner.log 2>&1 \
	    || { grep '^ERROR' $(HANDOFF)/work/delays_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF)/work/delays_$${mode}_$$corner.log; \
	  $(ECO_MAKE) run NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(abspath flow/handoff.tcl) \
	    RUN_LOG_NAME_STEM=8_handoff_$${mode}_$$corner CORNERS=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_NAME=$(LEVEL) HANDOFF_SOURCE=$(ECO_RESULTS)/6_final.odb \
	    HANDOFF_MODEL_SDC=$(abspath $(HANDOFF)/work/$${mode}_model.sdc) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF)/$(LEVEL)_$$corner.spef) \
	    HANDOFF_SDF=$$sdf HANDOFF_VIEW=$(abspath $(HANDOFF))/$$view || exit 1; \
	  test -s $(HANDOFF)/$$view || { echo "handoff: no $$view written"; exit 1; }; \
	  rm -f $$sdf; \
	done; done
	@for corner in slow fast; do \
	  python3 scripts/view_arcs.py $(HANDOFF)/$(LEVEL)_shift_$$corner.lib \
	    --require scan_in=$(SCAN_CHAINS) --require scan_out=$(SCAN_CHAINS) > $(HANDOFF)/work/arcs_shift_$$corner.txt; \
	  status=$$?; tail -1 $(HANDOFF)/work/arcs_shift_$$corner.txt; \
	  test $$status -eq 0 || { grep '^FAIL\|^ERROR' $(HANDOFF)/work/arcs_shift_$$corner.txt; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(COMPLEMENTED) $(HANDOFF)/$(LEVEL)_complemented_registers.txt
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_RESULTS)/6_final.def \
	  CLOCK_SPEF_DIR=$(HANDOFF_SPEF_DIR) OWN=$(HANDOFF)/work
	cp $(HANDOFF)/work/clock_report.txt $(HANDOFF)/$(LEVEL)_clock_latency.txt
	@echo "handoff: port reference arrivals, logs in $(HANDOFF)/work"
	@status=0; for mode in func shift; do for view in slow:SS fast:FF; do \
	  corner=$${view#*:}; \
	  MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_NETLIST=$(HANDOFF)/$(LEVEL).v BLOCK_SPEF=$(HANDOFF)/$(LEVEL)_$${view%:*}.spef \
	  REFERENCE_OUT=$(HANDOFF)/work/reference_$${mode}_$$corner.txt \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_reference.tcl \
	    > $(HANDOFF)/work/reference_$${mode}_$$corner.log 2>&1 \
	    || { grep '^ERROR' $(HANDOFF)/work/reference_$${mode}_$$corner.log; status=1; }; \
	done; done; test $$status -eq 0
	@{ echo "Port reference arrivals of $(LEVEL) in ps, from $(LEVEL).v and the hand-off SPEF"; echo; \
	  printf '%-6s %-6s %-9s %10s %10s %10s %10s  %s\n' mode corner clock "input max" "input min" \
	    "output max" "output min" register; \
	  cat $(HANDOFF)/work/reference_func_SS.txt $(HANDOFF)/work/reference_func_FF.txt \
	    $(HANDOFF)/work/reference_shift_SS.txt $(HANDOFF)/work/reference_shift_FF.txt; \
	} > $(HANDOFF)/$(LEVEL)_port_reference.txt
	@cat $(HANDOFF)/$(LEVEL)_port_reference.txt
	$(MAKE) --no-print-directory view-names view-equivalence view-xor
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Port timing of the hand-off views under a top, against the block's own
# timing with the sign-off's parasitics, in each mode and corner: the worst
# slack of each port group, and the hold of every port against the block's
# without clock reconvergence credit. Run it after handoff.
TOP_CHECK         := $(BUILD)/top_check
TOP_CHECK_NETLIST ?= $(ECO_RESULTS)/6_final.v
TOP_CHECK_SPEF    ?= $(BUILD)/signoff/$(LEVEL)/parasitics
TOP_CHECK_THREADS ?= 2

.PHONY: top-check top-check-selftest
top-check: $(if $(TOP_PAIR_WIDE)$(TOP_PAIR_TALL),top-pair)
	@mkdir -p $(TOP_CHECK) && rm -f $(TOP_CHECK)/*.tsv
	@status=0; for corner in SS FF; do for mode in func shift; do for side in block top; do \
	  run=$${side}_$${mode}_$$corner; \
	  echo "top check: $$side in $$mode at $$corner, log in $(TOP_CHECK)/$$run.log"; \
	  TOP_CHECK_SIDE=$$side TOP_CHECK_MODE=$$mode CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(LEVEL) BLOCK_NETLIST=$(TOP_CHECK_NETLIST) BLOCK_SPEF=$(TOP_CHECK_SPEF)/$$corner.spef \
	  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) TOP_CHECK_OUT=$(TOP_CHECK)/$$run.tsv \
	    openroad -no_init -no_splash -threads $(TOP_CHECK_THREADS) -exit scripts/top_check.tcl \
	    > $(TOP_CHECK)/$$run.log 2>&1 || { grep '^ERROR' $(TOP_CHECK)/$$run.log; status=1; }; \
	done; done; done; \
	python3 scripts/top_check_table.py $(TOP_CHECK) --report $(TOP_CHECK)/top_check.txt && test $$status -eq 0

top-check-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_NAME=$(LEVEL) tests/cases/top_check_cases.sh $(HANDOFF) $(TOP_CHECK) $(TOP_CHECK)/selftest

# Block names of the hand-off views
# The wide sets of both grades name the block trieste_mps and the tall set
# trieste_mps_tall. Every cell of the GDS that is neither a kit cell nor an
# SRAM takes the block's name as a prefix, so that the GDS of a wide and a
# tall block merge without a clash. The renamed views are checked against
# the signed-off netlist and GDS.
VIEW_NAME   := $(DESIGN)$(if $(filter tall,$(OUTLINE)),_tall)
VIEW_PREFIX := $(VIEW_NAME)_
KIT_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_CELLS  := fakeram7_64x256 fakeram7_64x28
VIEW_XOR_REFERENCE ?= $(ECO_RESULTS)/6_final.gds
VIEW_XOR_SELFTEST  := $(BUILD)/views/xor_selftest

.PHONY: view-names view-xor view-xor-selftest gds-names-selftest handoff-names-selftest top-pair top-pair-selftest
view-names:
	python3 scripts/rename_views.py $(HANDOFF) --level $(LEVEL) --name $(VIEW_NAME) --design $(DESIGN)
	$(KLAYOUT_PYTHON) scripts/rename_gds.py $(HANDOFF)/$(LEVEL).gds --name $(VIEW_NAME) --prefix $(VIEW_PREFIX) \
	  --kit-gds $(KIT_GDS) --keep $(SRAM_CELLS)

view-xor:
	@mkdir -p $(HANDOFF)/work
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(VIEW_XOR_REFERENCE) $(HANDOFF)/$(LEVEL).gds --threads $(HANDOFF_THREADS) \
	  --report $(HANDOFF)/work/gds_xor.txt > $(HANDOFF)/work/gds_xor.log 2>&1; status=$$?; \
	  tail -3 $(HANDOFF)/work/gds_xor.log; test $$status -eq 0

view-xor-selftest:
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tests/cases/gds_xor_cases.sh $(VIEW_XOR_REFERENCE) $(HANDOFF)/$(LEVEL).gds $(VIEW_XOR_SELFTEST)

gds-names-selftest:
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tests/cases/gds_names_cases.sh $(BUILD)/views/gds_names_selftest

# Naming and the two-block read on small wide and tall sets, without a layout
handoff-names-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) KIT_GDS="$(KIT_GDS)" \
	  tests/cases/handoff_names_cases.sh $(BUILD)/views/handoff_names_selftest

include tools/views.mk

# A wide and a tall hand-off set read into one top: both abstracts and
# timing views, both netlists and the GDS merge
TOP_PAIR ?= $(BUILD)/top_pair

top-pair:
	@test -n "$(TOP_PAIR_WIDE)" && test -n "$(TOP_PAIR_TALL)" || \
	  { echo "top-pair: give both TOP_PAIR_WIDE and TOP_PAIR_TALL"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) KIT_GDS="$(KIT_GDS)" SRAM_CELLS="$(SRAM_CELLS)" \
	  scripts/top_pair.sh $(TOP_PAIR_WIDE) $(TOP_PAIR_TALL) $(TOP_PAIR)

top-pair-selftest:
	@test -n "$(TOP_PAIR_WIDE)" && test -n "$(TOP_PAIR_TALL)" || \
	  { echo "top-pair-selftest: give both TOP_PAIR_WIDE and TOP_PAIR_TALL"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) KIT_GDS="$(KIT_GDS)" SRAM_CELLS="$(SRAM_CELLS)" \
	  tests/cases/top_pair_cases.sh $(TOP_PAIR_WIDE) $(TOP_PAIR_TALL) $(TOP_PAIR)/selftest

# Whole sign-off of the final layout, then the project's own checks
# The sign-off command stands on a line of its own, without $(MAKE), so
# that make -n only prints it. A failure is noted in a file, and the last
# line fails once every check has run.
OWN_CHECKS      := clock-report vt-share scan-shift xcheck check-floorplan check-clock-phase \
  netlist-clock-phase
SIGNOFF_FAILED  := $(BUILD)/signoff/$(LEVEL).failed
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS    ?=
# Name of the run in the check times (build/signoff/check_times.txt)
SIGNOFF_RUN     ?= signoff$(GRADE_SUFFIX:_%=-%)-$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

signoff: eco
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	signoff run signoff/$(LEVEL).toml --out $(BUILD)/signoff/$(LEVEL) -j 8 $(SIGNOFF_ARGS) || echo sign-off >> $(SIGNOFF_FAILED)
	@python3 scripts/check_times.py $(BUILD)/signoff/$(LEVEL)/report.json --run $(SIGNOFF_RUN) \
	  > $(BUILD)/signoff/check_times.txt || echo check-times >> $(SIGNOFF_FAILED); cat $(BUILD)/signoff/check_times.txt
	@for check in $(OWN_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check CLOCK_DEF=$(ECO_RESULTS)/6_final.def \
	    CLOCK_SPEF_DIR=$(BUILD)/signoff/$(LEVEL)/parasitics VT_DESIGN=$(ECO_RESULTS)/6_final.v SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	    || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if test -e $(SIGNOFF_FAILED); then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: the sign-off and $(words $(OWN_CHECKS)) own checks passed"


# Release 1.1's synthesized netlist
# The gated design is proved equal to it by the sign-off's equivalence
# check, in a configuration of its own. The release's tree is taken from
# git and synthesized by its own Makefile.
RELEASE_1_1         := 9b7e057
RELEASE_1_1_DIR     := $(BUILD)/release_1.1
RELEASE_1_1_NETLIST := $(RELEASE_1_1_DIR)/build/synth/$(DESIGN).v

.PHONY: release-1.1-netlist gating-proof

release-1.1-netlist: $(RELEASE_1_1_NETLIST)

$(RELEASE_1_1_NETLIST):
	rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) synth NUM_CORES=$(NUM_CORES)

gating-proof: $(RELEASE_1_1_NETLIST)
	signoff run signoff/trieste_mps_gating_proof.toml --only equiv --out $(BUILD)/signoff/gating_proof -j 4

# Floorplan and scan targets on the placed design
CHECK_ENV = DESIGN_DEF=$(RESULTS)/3_place.def SYNTH_NETLIST=$(abspath $(NETLIST)) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(abspath flow/config.mk) PIN_ORDER=$(abspath $(PIN_ORDER_FILE))

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Tall pin order against the wide order turned, and its bad copies
.PHONY: tall-pin-order tall-pin-order-selftest
tall-pin-order:
	python3 flow/turn_pin_order.py flow/pin_order.txt --check flow/pin_order_tall.txt

tall-pin-order-selftest:
	tests/cases/turn_pin_order_cases.sh $(BUILD)/selftest/turn_pin_order

check-floorplan-selftest: $(RESULTS)/3_place.def
	$(if $(filter tall,$(OUTLINE)),tests/cases/moved_pin_tall.sh,tests/cases/moved_macro.sh) $(RESULTS)/3_place.def $(BUILD)/flow/selftest

# Picture of the layout
LAYOUT_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/3_place.def))

picture:
	mkdir -p $(BUILD)/flow/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE=$(abspath $(BUILD)/flow/picture/layout.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# Picture of the placed cells by unit, with the SRAMs
PLACEMENT_DEF  ?= $(RESULTS)/3_place.def
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: placement-picture
placement-picture:
	$(KLAYOUT_PYTHON) flow/placement_picture.py $(PLACEMENT_DEF) --out doc/placement$(GRADE_SUFFIX).png \
	  --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Cells, spread, pins and nets of each unit in a placed DEF, into
# $(BUILD)/placement, with the units of UNIT_DETAIL broken down by register
UNIT_DEF    ?= $(RESULTS)/3_place.def
UNIT_NAME   ?= $(basename $(notdir $(UNIT_DEF)))
UNIT_DETAIL ?= u_host_link u_picker
UNIT_LEFS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

.PHONY: unit-placement unit-placement-selftest
unit-placement:
	@mkdir -p $(BUILD)/placement
	python3 scripts/unit_placement.py $(UNIT_DEF) --lef $(UNIT_LEFS) --macros 8 \
	  $(addprefix --detail ,$(UNIT_DETAIL)) --report $(BUILD)/placement/$(UNIT_NAME).txt \
	  --json $(BUILD)/placement/$(UNIT_NAME).json

unit-placement-selftest:
	tests/cases/unit_placement_cases.sh $(BUILD)/selftest/unit_placement

clean:
	rm -rf $(WORK_HOME) $(SYNTH_DIR)

# ---------------------------------------------------------------------------
# Project sign-off scripts
# Each check reads the newest layout in $(RESULTS), writes under $(OWN) and
# exits non-zero on a miss or when it cannot run. Each *-selftest target
# feeds its check bad inputs that it must reject.

OWN          := $(BUILD)/own
OWN_THREADS  := 4
CLOCK_DEF    ?= $(RESULTS)/6_final.def
VT_DESIGN    ?= $(firstword $(wildcard $(RESULTS)/6_final.v $(RESULTS)/3_place.v) $(NETLIST))
SCAN_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)
OWN_CELLS    := $(OWN)/cells/asap7_cells.v
SIMULATOR_THREADS := $(OWN_THREADS)

include tools/scan.mk

.PHONY: own-checks own-selftests clock-report clock-report-selftest vt-share vt-share-selftest \
  scan-shift scan-shift-selftest xcheck xcheck-selftest

own-checks: clock-report vt-share scan-shift xcheck

own-selftests: clock-report-selftest vt-share-selftest scan-shift-selftest xcheck-selftest \
  netlist-clock-phase-selftest clock-probes-selftest spare-check-selftest

# Clock latency at SS and FF, one session each, side by side. With
# CLOCK_SPEF_DIR each corner reads the sign-off's SPEF of that corner, as
# signoff and handoff do; without it the SPEF beside the DEF, or an
# estimate from the placement.
CLOCK_SPEF_DIR ?=

clock-report:
	@mkdir -p $(OWN)
	@echo "clock report on $(CLOCK_DEF)$(if $(CLOCK_SPEF_DIR), with the SPEF in $(CLOCK_SPEF_DIR))"
	@pids=""; for corner in SS FF; do \
	  CORNER=$$corner LAYOUT_DEF=$(CLOCK_DEF) FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) \
	  PARASITICS_TCL=flow/parasitics.tcl CLOCK_REPORT=$(OWN)/clock_report_$$corner.txt \
	    openroad -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl > $(OWN)/clock_report_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	  grep '^ERROR' $(OWN)/clock_report_$$corner.log; \
	  cat $(OWN)/clock_report_$$corner.txt 2>/dev/null || status=1; echo; \
	done; \
	cat $(OWN)/clock_report_SS.txt $(OWN)/clock_report_FF.txt > $(OWN)/clock_report.txt 2>/dev/null || status=1; \
	echo "clock report: written to $(OWN)/clock_report.txt"; \
	exit $$status

clock-report-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	  tests/cases/clock_report_cases.sh $(CLOCK_DEF) $(RESULTS)/3_place.def $(OWN)/clock_selftest

# Paths among the clocks in both modes at SS and FF, with the sign-off's parasitics
CROSSING_NETLIST ?= $(ECO_RESULTS)/6_final.v
CROSSING_SPEF    ?= $(BUILD)/signoff/$(LEVEL)/parasitics
CROSSING_TABLE   ?= $(BUILD)/crossings/crossing_table.txt
CROSSING_THREADS ?= 2
CROSSING_JOBS    ?= 2
OWN_CHECKS       += crossing-table

.PHONY: crossing-table crossing-table-selftest

crossing-table:
	CROSSING_THREADS=$(CROSSING_THREADS) CROSSING_JOBS=$(CROSSING_JOBS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FUNC_SDC=$(FUNC_SDC) scripts/crossing_table.sh $(CROSSING_NETLIST) $(CROSSING_SPEF) $(CROSSING_TABLE) \
	  $(BUILD)/crossings/work

crossing-table-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/crossing_table_cases.sh $(CROSSING_NETLIST) $(CROSSING_SPEF) \
	  $(BUILD)/crossings/selftest

# Spare cells of the final layout by kind, their reach and their ties
SPARE_DEF  ?= $(ECO_RESULTS)/6_final.def
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
OWN_CHECKS += spare-check
# The plan that flow/config.mk states, clusters on the outline and their
# reach, unless make's command line gives it as it gives the flow
SPARE_CLUSTERS ?= $(lastword $(shell sed -n 's/^export SPARE_CLUSTERS *= *//p' $(LAYOUT_SETTINGS)))
SPARE_REACH_UM ?= $(shell sed -n 's/^export SPARE_REACH_UM *= *//p' flow/grade_$(GRADE).mk)
SPARE_PLAN     := --clusters $(SPARE_CLUSTERS) --reach-um $(SPARE_REACH_UM)

.PHONY: spare-check spare-check-selftest

# Gating slack of the register and divider gates, by unit, from a sign-off run
GATING_RUN ?= $(BUILD)/signoff/$(LEVEL)

.PHONY: gating-slack gating-slack-selftest

gating-slack:
	@mkdir -p $(OWN)
	@python3 scripts/gating_slack.py $(GATING_RUN) > $(OWN)/gating_slack.txt; status=$$?; \
	cat $(OWN)/gating_slack.txt; exit $$status

gating-slack-selftest:
	tests/cases/gating_slack_cases.sh $(GATING_RUN) $(BUILD)/selftest/gating_slack

spare-check:
	@mkdir -p $(OWN)
	@python3 scripts/spare_check.py $(SPARE_DEF) --lef $(SPARE_LEFS) $(SPARE_PLAN) > $(OWN)/spare_check.txt; status=$$?; \
	cat $(OWN)/spare_check.txt; exit $$status

spare-check-selftest:
	SPARE_PLAN="$(SPARE_PLAN)" tests/cases/spare_check_cases.sh $(SPARE_DEF) $(OWN)/spare_selftest $(SPARE_LEFS)

# Setup slack of the picker loop at SS with the sign-off's parasitics,
# against the grade's margin: the 75 ps that the 30 um spare reach rests on
# at 900 MHz, the loop's own 40 ps at 1000 MHz
LOOP_MARGIN_PS ?= $(if $(filter 900,$(GRADE)),75,40)
LOOP_NETLIST   ?= $(ECO_RESULTS)/6_final.v
LOOP_SPEF      ?= $(BUILD)/signoff/$(LEVEL)/parasitics/SS.spef
OWN_CHECKS     += loop-slack
OWN_CHECKS     += gating-slack

.PHONY: loop-slack loop-slack-selftest

loop-slack:
	@mkdir -p $(OWN)/loop
	@LOOP_MARGIN_PS=$(LOOP_MARGIN_PS) LOOP_REPORT=$(OWN)/loop_slack.txt LOOP_WORK=$(OWN)/loop PLATFORM_DIR=$(PLATFORM_DIR) \
	  FUNC_SDC=$(FUNC_SDC) BLOCK_NETLIST=$(LOOP_NETLIST) BLOCK_SPEF=$(LOOP_SPEF) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/loop_slack.tcl > $(OWN)/loop/loop_slack.log 2>&1; \
	status=$$?; grep -i '^error' $(OWN)/loop/loop_slack.log; cat $(OWN)/loop_slack.txt 2>/dev/null; \
	test $$status -eq 0 && grep -q '^loop slack: .*: pass$$' $(OWN)/loop_slack.txt

loop-slack-selftest:
	tests/cases/loop_slack_cases.sh $(LOOP_NETLIST) $(LOOP_SPEF) $(OWN)/loop_selftest

# Threshold share of the standard cells
vt-share:
	@mkdir -p $(OWN)
	python3 scripts/vt_share.py $(VT_DESIGN) --report $(OWN)/vt_share.txt

vt-share-selftest:
	tests/cases/vt_share_cases.sh $(VT_DESIGN) $(OWN)/vt_selftest

# Cell models of every threshold for the simulator
$(OWN_CELLS): scripts/scan_shift.py
	python3 scripts/scan_shift.py cells --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# Scan shift through the 16 chains of the stitched netlist
SCAN_MODELS := $(OWN_CELLS) rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram7_64x28.sv

scan-shift: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv > $(OWN)/scan/files.f
	@python3 scripts/scan_shift.py trace $(SCAN_NETLIST) --out $(OWN)/scan/chains.txt; trace=$$?; \
	echo "shift simulation of $(SCAN_NETLIST), log in $(OWN)/scan/shift.log"; \
	$(SCAN_SHIFT_SIM) $(OWN)/scan/files.f +chains=$(OWN)/scan/chains.txt > $(OWN)/scan/shift.log 2>&1; shift=$$?; \
	grep -E '^(shift mode|chain|scan shift)|ERROR' $(OWN)/scan/shift.log; \
	test $$trace -eq 0 && test $$shift -eq 0 && grep -q '^scan shift: 16 passed, 0 failed' $(OWN)/scan/shift.log

scan-shift-selftest: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan_selftest
	@printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv > $(OWN)/scan_selftest/files.f
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" tests/cases/scan_shift_cases.sh $(SCAN_NETLIST) $(OWN)/scan_selftest/files.f \
	  $(OWN)/scan_selftest

# Four-state run of the RTL through the reset sequence
XCHECK_FILES := $(OWN)/xcheck/files.f

$(XCHECK_FILES): design.json $(OWN_CELLS)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	printf '%s\n' rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram7_64x28.sv $(OWN_CELLS) tb/xcheck/xcheck_tb.sv >> $@

xcheck: $(XCHECK_FILES)
	@echo "four-state run of the RTL, log in $(OWN)/xcheck/xcheck.log"
	@$(XCHECK_SIM) $(XCHECK_FILES) > $(OWN)/xcheck/xcheck.log 2>&1; status=$$?; \
	grep -v -i 'warning' $(OWN)/xcheck/xcheck.log; \
	test $$status -eq 0 && grep -q '^xcheck: 13 passed, 0 failed' $(OWN)/xcheck/xcheck.log

xcheck-selftest: $(XCHECK_FILES)
	XCHECK_SIM="$(XCHECK_SIM)" tests/cases/xcheck_cases.sh $(XCHECK_FILES) $(OWN)/xcheck_selftest

# Clocks in phase at the tree ends of the final netlist, with the routed delays at SS
PHASE         := $(BUILD)/phase
PHASE_NETLIST ?= $(ECO_RESULTS)/6_final.v
PHASE_DEF     ?= $(basename $(PHASE_NETLIST)).def
PHASE_SPEF    ?= $(BUILD)/signoff/$(LEVEL)/parasitics/SS.spef
PHASE_SDF     := $(PHASE)/$(DESIGN)_SS.sdf
PHASE_FILES   := $(PHASE)/files.f

include tools/phase.mk

PHASE_ENV = PHASE_SDF_SIM="$(PHASE_SDF_SIM)" PHASE_ZERO_SIM="$(PHASE_ZERO_SIM)" \
  PHASE_SDF_FAULTS="$(PHASE_SDF_FAULTS)" PHASE_TIMING_FAILS="$(PHASE_TIMING_FAILS)"

.PHONY: netlist-clock-phase netlist-clock-phase-selftest netlist-clock-phase-inputs

netlist-clock-phase-inputs: $(OWN_CELLS)
	@mkdir -p $(PHASE)
	python3 scripts/clock_probes.py $(PHASE_NETLIST) $(PHASE_DEF) --out $(PHASE)/probes.txt --ungated $(PHASE)/ungated.txt
	@echo "SDF at SS with $(PHASE_SPEF), log in $(PHASE)/sdf.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS DESIGN=$(DESIGN) NETLIST=$(PHASE_NETLIST) FUNC_SDC=$(FUNC_SDC) \
	  SPEF=$(PHASE_SPEF) SDF=$(PHASE_SDF) PROBES=$(PHASE)/probes.txt PROBE_UNGATED=$(PHASE)/ungated.txt \
	  PROBE_TABLE=$(PHASE)/probe_table.txt \
	  PROBE_INCLUDE=$(PHASE)/clock_probes.svh \
	  sta -no_init -no_splash -threads $(PHASE_THREADS) -exit scripts/netlist_sdf.tcl > $(PHASE)/sdf.log 2>&1; \
	status=$$?; sed -n '/^clock /,$$p' $(PHASE)/sdf.log; grep '^ERROR' $(PHASE)/sdf.log; \
	test $$status -eq 0 && test -s $(PHASE_SDF)
	@printf '%s\n' +incdir+$(PHASE) $(SCAN_MODELS) $(PHASE_NETLIST) tb/clocks/netlist_phase_tb.sv > $(PHASE_FILES)

netlist-clock-phase: netlist-clock-phase-inputs
	@$(PHASE_ENV) scripts/netlist_phase.sh $(PHASE_FILES) $(PHASE_SDF) $(PHASE)/annotated.log +period_ns=$(PERIOD_NS); annotated=$$?; \
	$(PHASE_ENV) scripts/netlist_phase.sh $(PHASE_FILES) none $(PHASE)/zero_delay.log +period_ns=$(PERIOD_NS); zero=$$?; \
	if [ $$annotated -eq 0 ] && [ $$zero -eq 0 ]; then echo "netlist clock phase: 2 passed, 0 failed"; \
	else echo "netlist clock phase: FAIL (annotated exit $$annotated, zero-delay exit $$zero)"; exit 1; fi

# Probes forced onto a gated leaf and other bad inputs of the probe choice
.PHONY: clock-probes-selftest
clock-probes-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) tests/cases/clock_probes_cases.sh $(PHASE_NETLIST) $(PHASE_DEF) $(PHASE_SPEF) \
	  $(PHASE)/probes_selftest

# Divider gates cut in copies of the netlist
netlist-clock-phase-selftest: netlist-clock-phase-inputs
	@$(PHASE_ENV) tests/cases/netlist_phase_cases.sh $(PHASE_NETLIST) $(PHASE_FILES) $(PHASE_SDF) $(PHASE)/selftest

# ---------------------------------------------------------------------------
# Area census and register polarity

CENSUS       := $(BUILD)/census
CENSUS_SYNTH ?= $(NETLIST)
CENSUS_FINAL ?= $(ECO_RESULTS)/6_final.v
CENSUS_LIBS   = $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: cell-census cell-census-selftest polarity-defs complement-registers-selftest

# Cells by kind and inverters by their neighbours, synthesized and final
cell-census:
	@mkdir -p $(CENSUS)
	python3 scripts/cell_census.py $(CENSUS_SYNTH) --liberty $(CENSUS_LIBS) --chains $(CENSUS)/synth_chains.txt \
	  > $(CENSUS)/synth.txt
	python3 scripts/cell_census.py $(CENSUS_FINAL) --liberty $(CENSUS_LIBS) --chains $(CENSUS)/final_chains.txt \
	  > $(CENSUS)/final.txt
	@grep -E '^  (standard cells|all cells)' $(CENSUS)/synth.txt $(CENSUS)/final.txt
	@echo "census written to $(CENSUS)/synth.txt and $(CENSUS)/final.txt"

cell-census-selftest:
	tests/cases/cell_census_cases.sh $(CENSUS)/selftest $(CENSUS_LIBS)

# Unplaced DEFs of a netlist and of its copy with one unit's registers
# complemented, on the grade's die, for the sign-off's logic checks
# (signoff/trieste_mps_polarity_probe.toml)
POLARITY           := $(BUILD)/polarity
POLARITY_NETLIST   ?= $(NETLIST)
POLARITY_REGISTERS ?= u_csr.*
# The die is the outline's core of rows (0.27 um) and sites (0.054 um) with
# the 2.16 um margin of flow/config.mk
OUTLINE_ROWS       := $(shell sed -n 's/^export CORE_ROWS *= *//p' $(lastword $(LAYOUT_SETTINGS)))
OUTLINE_SITES      := $(shell sed -n 's/^export CORE_SITES *= *//p' $(lastword $(LAYOUT_SETTINGS)))
POLARITY_DIE       := $(shell awk 'BEGIN { printf "0 0 %.3f %.3f", $(OUTLINE_SITES) * 0.054 + 4.32, $(OUTLINE_ROWS) * 0.27 + 4.32 }')
POLARITY_CORE      := $(shell awk 'BEGIN { printf "2.16 2.16 %.3f %.3f", $(OUTLINE_SITES) * 0.054 + 2.16, $(OUTLINE_ROWS) * 0.27 + 2.16 }')

polarity-defs: $(POLARITY)/control.def $(POLARITY)/probe.def

$(POLARITY)/control.v: $(POLARITY_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(POLARITY)/probe.v: $(POLARITY)/control.v scripts/complement_registers.py scripts/cell_census.py
	python3 scripts/complement_registers.py $< --liberty $(CENSUS_LIBS) --registers '$(POLARITY_REGISTERS)' --out $@

complement-registers-selftest:
	tests/cases/complement_registers_cases.sh $(POLARITY)/selftest $(CENSUS_LIBS)

$(POLARITY)/%.def: $(POLARITY)/%.v flow/netlist_def.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_FILES="$(CENSUS_LIBS)" DESIGN_NAME=$(DESIGN) NETLIST=$< DEF=$@ \
	  DIE_AREA="$(POLARITY_DIE)" CORE_AREA="$(POLARITY_CORE)" \
	  $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit flow/netlist_def.tcl > $(@:.def=_def.log) 2>&1 \
	  || { tail -20 $(@:.def=_def.log); exit 1; }
	@grep '^netlist_def:' $(@:.def=_def.log)

# ---------------------------------------------------------------------------
# Landing checks and models

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: ci early check-clock-phase bench-selftest model

# The checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# Design file of the 1000 MHz grade against design.json, and its bad copies
.PHONY: grade-design grade-design-selftest
grade-design:
	python3 scripts/grade_design.py 1000 --check

grade-design-selftest:
	tests/cases/grade_design_cases.sh $(BUILD)/selftest/grade_design

# Constraints and taps of the placed design, in every mode and corner
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early -j 4

# Clocks in phase on the first core edge after the sync pulse
check-clock-phase:
	$(MAKE) -f tools/sim.mk clocks

# Divider pulse checker of the testbench, fed a pulse out of phase
bench-selftest:
	$(MAKE) --no-print-directory -f tools/sim.mk $(abspath $(BUILD))/tb/verilator/bench
	tests/cases/div_sync_cases.sh $(BUILD)/tb/verilator/bench $(BUILD)/tb/selftest

# Model checks and the reference model, outside CI
model:
	$(MAKE) -C model model
	$(MAKE) -C model reference

# ---------------------------------------------------------------------------
# Reserved-opcode counter through a host reset
#
# A bench of its own (tests/bench/opcode_reset_tb.sv) on the locked bench's package and
# drivers: reserved commands, OPCODE_ERROR_COUNT, rst_h_n alone, the counter read as 0 after
# it and as 1 after one more reserved command. opcode-reset-test runs it on the RTL of
# design.json in each simulator and passes when every run passes. opcode-reset-test-selftest
# runs it on a copy of the RTL with tests/cases/opcode_no_reset.patch applied (the counter's
# gate without its host reset term) and passes when every run fails on the counter read
# after rst_h_n. The simulators' commands are in tools/opcode.mk; the one that compiles
# ahead builds each variant once, in several minutes.

OPCODE_DIR    := $(abspath $(BUILD))/opcode
OPCODE_CELLS  := $(abspath $(BUILD))/tb/cells/seq_cells_lvt.v
OPCODE_PATCH  := tests/cases/opcode_no_reset.patch
OPCODE_BENCH  := tests/bench/opcode_reset.f
OPCODE_CONFIG := signoff/trieste_mps.common.toml
OPCODE_INPUTS := design.json $(OPCODE_CONFIG) $(OPCODE_BENCH) $(OPCODE_CELLS) $(shell cat $(OPCODE_BENCH))

include tools/opcode.mk

# File list of a variant: the RTL of design.json under the prefix given, the macro models
# that the sign-off configuration names, the kit's cells and the test's bench files
OPCODE_FILE_LIST = python3 -c 'import json, sys, tomllib; prefix = sys.argv[1]; d = json.load(open("design.json")); \
  models = [f for m in tomllib.load(open("$(OPCODE_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
  bench = [l.strip() for l in open("$(OPCODE_BENCH)") if l.strip()]; \
  print("\n".join([prefix + f for f in d["files"]] + models + ["$(OPCODE_CELLS)"] + bench))'

# Run variant $(1) in every simulator, each run judged as $(2) (pass, or fail on the counter)
OPCODE_RUNS = passed=0; failed=0; \
  $(foreach sim,$(OPCODE_SIMULATORS),if tests/bench/opcode_reset_run.sh "$(sim) $(1)" $(2) $(OPCODE_DIR)/$(1)/$(sim).log \
    $(call OPCODE_RUN_$(sim),$(OPCODE_DIR)/$(1)/files.f,$(OPCODE_DIR)/$(1)); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;)

.PHONY: opcode-reset-test opcode-reset-test-selftest

$(OPCODE_CELLS):
	$(MAKE) --no-print-directory -f tools/sim.mk $@

$(OPCODE_DIR)/rtl/files.f: $(OPCODE_INPUTS) $(RTL_FILES)
	@mkdir -p $(@D)
	$(OPCODE_FILE_LIST) "" > $@

# The copy of the RTL with the mutant; a patch that does not apply stops the self-test
$(OPCODE_DIR)/mutant/files.f: $(OPCODE_INPUTS) $(RTL_FILES) $(OPCODE_PATCH)
	@rm -rf $(@D)/src
	@mkdir -p $(@D)/src
	@for f in $(RTL_FILES); do mkdir -p $(@D)/src/$$(dirname $$f) && cp $$f $(@D)/src/$$f || exit 1; done
	patch -p1 --batch --forward -d $(@D)/src < $(OPCODE_PATCH)
	$(OPCODE_FILE_LIST) $(@D)/src/ > $@

$(OPCODE_DIR)/%/$(OPCODE_TOP): $(OPCODE_DIR)/%/files.f
	@echo "building the test on the $* variant, log in $(@D)/build.log"
	@start=$$(date +%s); \
	$(call OPCODE_BUILD,$<,$(@D)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"

opcode-reset-test: $(OPCODE_DIR)/rtl/files.f $(OPCODE_DIR)/rtl/$(OPCODE_TOP)
	@$(call OPCODE_RUNS,rtl,pass) \
	echo "opcode reset test on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

opcode-reset-test-selftest: $(OPCODE_DIR)/mutant/files.f $(OPCODE_DIR)/mutant/$(OPCODE_TOP)
	@$(call OPCODE_RUNS,mutant,fail) \
	echo "opcode reset test self-test, the test failing on the mutant: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Oldest-eligible pick
#
# A bench of its own (tests/bench/pick_order_tb.sv) on the locked bench's package and
# drivers that judges every pick on the media port against the oldest eligible command of its
# queue. pick-order-test runs it on the RTL of design.json in each simulator at both core
# periods and passes when every run passes. pick-order-test-selftest runs it on a copy of the
# RTL with tests/cases/pick_by_group.patch applied (the picker takes the first group of window
# entries with an eligible entry) and passes when every run fails on a pick-order check. The
# simulators' commands are in tools/pick.mk.

PICK_DIR     := $(abspath $(BUILD))/pick
PICK_PATCH   := tests/cases/pick_by_group.patch
PICK_BENCH   := tests/bench/pick_order.f
PICK_PERIODS := 1.111 1.000
PICK_INPUTS  := design.json $(OPCODE_CONFIG) $(PICK_BENCH) $(OPCODE_CELLS) $(shell cat $(PICK_BENCH))

include tools/pick.mk

# File list of a variant, made as the opcode test's is
PICK_FILE_LIST = python3 -c 'import json, sys, tomllib; prefix = sys.argv[1]; d = json.load(open("design.json")); \
  models = [f for m in tomllib.load(open("$(OPCODE_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
  bench = [l.strip() for l in open("$(PICK_BENCH)") if l.strip()]; \
  print("\n".join([prefix + f for f in d["files"]] + models + ["$(OPCODE_CELLS)"] + bench))'

# Run variant $(1) in every simulator at every period, each run judged as $(2)
PICK_RUNS = passed=0; failed=0; \
  $(foreach sim,$(PICK_SIMULATORS),$(foreach period,$(PICK_PERIODS), \
    if tests/bench/pick_order_run.sh "$(sim) $(period) ns $(1)" $(2) $(PICK_DIR)/$(1)/$(sim)_$(period).log \
      $(call PICK_RUN_$(sim),$(PICK_DIR)/$(1)/files.f,$(PICK_DIR)/$(1),$(period)); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;))

.PHONY: pick-order-test pick-order-test-selftest

$(PICK_DIR)/rtl/files.f: $(PICK_INPUTS) $(RTL_FILES)
	@mkdir -p $(@D)
	$(PICK_FILE_LIST) "" > $@

# The copy of the RTL with the mutant; a patch that does not apply stops the self-test
$(PICK_DIR)/mutant/files.f: $(PICK_INPUTS) $(RTL_FILES) $(PICK_PATCH)
	@rm -rf $(@D)/src
	@mkdir -p $(@D)/src
	@for f in $(RTL_FILES); do mkdir -p $(@D)/src/$$(dirname $$f) && cp $$f $(@D)/src/$$f || exit 1; done
	patch -p1 --batch --forward -d $(@D)/src < $(PICK_PATCH)
	$(PICK_FILE_LIST) $(@D)/src/ > $@

$(PICK_DIR)/%/$(PICK_TOP): $(PICK_DIR)/%/files.f
	@echo "building the test on the $* variant, log in $(@D)/build.log"
	@start=$$(date +%s); \
	$(call PICK_BUILD,$<,$(@D)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"

pick-order-test: $(PICK_DIR)/rtl/files.f $(PICK_DIR)/rtl/$(PICK_TOP)
	@$(call PICK_RUNS,rtl,pass) \
	echo "pick order test on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

pick-order-test-selftest: $(PICK_DIR)/mutant/files.f $(PICK_DIR)/mutant/$(PICK_TOP)
	@$(call PICK_RUNS,mutant,fail) \
	echo "pick order test self-test, the test failing on the mutant: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Write completion
#
# A bench of its own (tests/bench/write_complete_tb.sv) on the locked bench's package and
# drivers that checks the specification's delay from a write's second beat to the line's
# completion at the media port, with four beats owed, over a sweep of offsets from the reset.
# write-complete-test runs it on the RTL of design.json in each simulator at both core periods
# and passes when every run passes. write-complete-test-selftest runs it on a copy of the RTL
# with tests/cases/mutant_write_slot_count.patch applied (the host link's count of write slots
# adds two in every clk_h cycle) and passes when every run fails on a write completion check.
# The simulators' commands are in tools/complete.mk.

WCOMP_DIR     := $(abspath $(BUILD))/write_complete
WCOMP_PATCH   := tests/cases/mutant_write_slot_count.patch
WCOMP_BENCH   := tests/bench/write_complete.f
WCOMP_PERIODS := 1.111 1.000
WCOMP_INPUTS  := design.json $(OPCODE_CONFIG) $(WCOMP_BENCH) $(OPCODE_CELLS) $(shell cat $(WCOMP_BENCH))

include tools/complete.mk

# File list of a variant, made as the opcode test's is
WCOMP_FILE_LIST = python3 -c 'import json, sys, tomllib; prefix = sys.argv[1]; d = json.load(open("design.json")); \
  models = [f for m in tomllib.load(open("$(OPCODE_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
  bench = [l.strip() for l in open("$(WCOMP_BENCH)") if l.strip()]; \
  print("\n".join([prefix + f for f in d["files"]] + models + ["$(OPCODE_CELLS)"] + bench))'

# Run variant $(1) in every simulator at every period, each run judged as $(2)
WCOMP_RUNS = passed=0; failed=0; \
  $(foreach sim,$(WCOMP_SIMULATORS),$(foreach period,$(WCOMP_PERIODS), \
    if tests/bench/write_complete_run.sh "$(sim) $(period) ns $(1)" $(2) $(WCOMP_DIR)/$(1)/$(sim)_$(period).log \
      $(call WCOMP_RUN_$(sim),$(WCOMP_DIR)/$(1)/files.f,$(WCOMP_DIR)/$(1),$(period)); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;))

.PHONY: write-complete-test write-complete-test-selftest

$(WCOMP_DIR)/rtl/files.f: $(WCOMP_INPUTS) $(RTL_FILES)
	@mkdir -p $(@D)
	$(WCOMP_FILE_LIST) "" > $@

# The copy of the RTL with the mutant; a patch that does not apply stops the self-test
$(WCOMP_DIR)/mutant/files.f: $(WCOMP_INPUTS) $(RTL_FILES) $(WCOMP_PATCH)
	@rm -rf $(@D)/src
	@mkdir -p $(@D)/src
	@for f in $(RTL_FILES); do mkdir -p $(@D)/src/$$(dirname $$f) && cp $$f $(@D)/src/$$f || exit 1; done
	patch -p1 --batch --forward -d $(@D)/src < $(WCOMP_PATCH)
	$(WCOMP_FILE_LIST) $(@D)/src/ > $@

$(WCOMP_DIR)/%/$(WCOMP_TOP): $(WCOMP_DIR)/%/files.f
	@echo "building the test on the $* variant, log in $(@D)/build.log"
	@start=$$(date +%s); \
	$(call WCOMP_BUILD,$<,$(@D)) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"

write-complete-test: $(WCOMP_DIR)/rtl/files.f $(WCOMP_DIR)/rtl/$(WCOMP_TOP)
	@$(call WCOMP_RUNS,rtl,pass) \
	echo "write completion test on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

write-complete-test-selftest: $(WCOMP_DIR)/mutant/files.f $(WCOMP_DIR)/mutant/$(WCOMP_TOP)
	@$(call WCOMP_RUNS,mutant,fail) \
	echo "write completion test self-test, the test failing on the mutant: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Reset tests
#
# reset-tests runs three benches of tests/bench on the RTL of design.json: the clock unit's
# reset sequence as generic gates whose flops see their inputs late (clock race), the stop
# at the ports after each reset (reset stop) and the port readies under rst_h_n (reset ready).
# reset-tests-selftest runs the same benches on copies of the RTL with the release 1.5 clock
# unit (tests/cases/clocks_reset_unsampled.patch) and readies
# (tests/cases/readies_registered.patch), and passes when every run fails for its reason.

RESET_DIR     := $(abspath $(BUILD))/reset
RESET_BENCHES := tests/bench/clock_race.f tests/bench/reset_stop.f tests/bench/reset_ready.f
RESET_INPUTS  := design.json $(OPCODE_CONFIG) $(OPCODE_CELLS) tools/clock_gates.tcl $(RESET_BENCHES) \
  $(foreach list,$(RESET_BENCHES),$(shell cat $(list)))

include tools/reset.mk

# File list of bench $(2) on the RTL under prefix $(1), made as the opcode test's is
RESET_FILE_LIST = python3 -c 'import json, sys, tomllib; prefix = sys.argv[1]; d = json.load(open("design.json")); \
  models = [f for m in tomllib.load(open("$(OPCODE_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
  bench = [l.strip() for l in open(sys.argv[2]) if l.strip()]; \
  print("\n".join([prefix + f for f in d["files"]] + models + ["$(OPCODE_CELLS)"] + bench))'

# Copy of the RTL with patch $(2) under $(1)/src; a patch that does not apply stops the target
RESET_COPY = rm -rf $(1)/src && mkdir -p $(1)/src && \
  for f in $(RTL_FILES); do mkdir -p $(1)/src/$$(dirname $$f) && cp $$f $(1)/src/$$f || exit 1; done && \
  patch -p1 --batch --forward -d $(1)/src < $(2)

# Netlist and file lists of variant $(1), whose RTL lies under prefix $(2)
RESET_LISTS = cd $(CURDIR) && mkdir -p $(RESET_DIR)/$(1) && \
  echo "synthesizing the $(1) clock unit to generic gates" && \
  $(call RESET_CLOCK_GATES,$(2),$(RESET_DIR)/$(1)/clocks.gates.v) > $(RESET_DIR)/$(1)/clock_gates.log 2>&1 && \
  printf '%s\n' $(RESET_DIR)/$(1)/clocks.gates.v $(2)rtl/mps_clock_gate.sv $(OPCODE_CELLS) $$(cat tests/bench/clock_race.f) \
    > $(RESET_DIR)/$(1)/race.f && \
  $(RESET_FILE_LIST) "$(2)" tests/bench/reset_stop.f > $(RESET_DIR)/$(1)/stop.f && \
  $(RESET_FILE_LIST) "$(2)" tests/bench/reset_ready.f > $(RESET_DIR)/$(1)/ready.f

# Run each test TEST:VARIANT of $(1), judged as $(2)
RESET_RUNS = passed=0; failed=0; \
  for entry in $(1); do \
    test=$${entry%%:*}; variant=$${entry\#*:}; \
    case $$test in race) top=clock_race_tb ;; stop) top=reset_stop_tb ;; *) top=reset_ready_tb ;; esac; \
    if tests/bench/reset_run.sh $$test "$$variant" $(2) $(RESET_DIR)/$$variant/$$test.log \
      $(call RESET_RUN,$$top,$(RESET_DIR)/$$variant/$$test.f); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done;

.PHONY: reset-tests reset-tests-selftest

$(RESET_DIR)/rtl/lists.done: $(RESET_INPUTS) $(RTL_FILES)
	@$(call RESET_LISTS,rtl,) || { tail -20 $(RESET_DIR)/rtl/clock_gates.log; exit 1; }
	@touch $@

$(RESET_DIR)/clocks/lists.done: $(RESET_INPUTS) $(RTL_FILES) tests/cases/clocks_reset_unsampled.patch
	@$(call RESET_COPY,$(RESET_DIR)/clocks,tests/cases/clocks_reset_unsampled.patch)
	@$(call RESET_LISTS,clocks,$(RESET_DIR)/clocks/src/) || { tail -20 $(RESET_DIR)/clocks/clock_gates.log; exit 1; }
	@touch $@

$(RESET_DIR)/readies/lists.done: $(RESET_INPUTS) $(RTL_FILES) tests/cases/readies_registered.patch
	@$(call RESET_COPY,$(RESET_DIR)/readies,tests/cases/readies_registered.patch)
	@$(call RESET_LISTS,readies,$(RESET_DIR)/readies/src/) || { tail -20 $(RESET_DIR)/readies/clock_gates.log; exit 1; }
	@touch $@

reset-tests: $(RESET_DIR)/rtl/lists.done
	@$(call RESET_RUNS,race:rtl stop:rtl ready:rtl,pass) \
	echo "reset tests on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

reset-tests-selftest: $(RESET_DIR)/clocks/lists.done $(RESET_DIR)/readies/lists.done
	@$(call RESET_RUNS,race:clocks stop:clocks ready:readies,fail) \
	echo "reset tests self-test, each test failing on its patch: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Aged read and write waits
#
# A bench of its own (tests/bench/aging_tb.sv) on the locked bench's package and drivers that
# measures at the ports how long an aged read waits behind writes to its partition and how long
# a ready write waits behind aged reads to its tile pair, against the specification's wait
# bounds, and whether fresh reads to other tile pairs pass aged reads at the idle read latency.
# aging-test runs it on the RTL of design.json in each simulator at both window depths and
# passes when every run passes. aging-test-selftest runs it on two patched copies of the RTL and
# passes when every run fails for its reason: tests/cases/aging_without_turn.patch (the read
# window closed wherever a ready aged write waits, with no turn) on the read bound, and
# tests/cases/aged_partition_stuck.patch (read entry 6 counted as holding pair 11 while it holds
# an aged read) on the fresh read check. The simulators' commands are in tools/aging.mk.

AGING_DIR    := $(abspath $(BUILD))/aging
AGING_PATCH  := tests/cases/aging_without_turn.patch
AGING_STUCK  := tests/cases/aged_partition_stuck.patch
AGING_BENCH  := tests/bench/aging.f
AGING_DEPTHS := 32 16
AGING_INPUTS := design.json $(OPCODE_CONFIG) $(AGING_BENCH) $(OPCODE_CELLS) $(shell cat $(AGING_BENCH))

include tools/aging.mk

# File list of a variant, made as the opcode test's is
AGING_FILE_LIST = python3 -c 'import json, sys, tomllib; prefix = sys.argv[1]; d = json.load(open("design.json")); \
  models = [f for m in tomllib.load(open("$(OPCODE_CONFIG)", "rb")).get("macro", []) for f in m.get("model", [])]; \
  bench = [l.strip() for l in open("$(AGING_BENCH)") if l.strip()]; \
  print("\n".join([prefix + f for f in d["files"]] + models + ["$(OPCODE_CELLS)"] + bench))'

# Run variant $(1) in every simulator at every depth, each run judged as $(2)
AGING_RUNS = passed=0; failed=0; \
  $(foreach sim,$(AGING_SIMULATORS),$(foreach depth,$(AGING_DEPTHS), \
    if tests/bench/aging_run.sh "$(sim) depth $(depth) $(1)" $(2) $(AGING_DIR)/$(1)/$(sim)_$(depth).log \
      $(call AGING_RUN_$(sim),$(AGING_DIR)/$(1)/files.f,$(AGING_DIR)/$(1),$(depth)); \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;))

.PHONY: aging-test aging-test-selftest

$(AGING_DIR)/rtl/files.f: $(AGING_INPUTS) $(RTL_FILES)
	@mkdir -p $(@D)
	$(AGING_FILE_LIST) "" > $@

# Copy of the RTL under $(1)/src with patch $(2); a patch that does not apply stops the self-test
AGING_COPY = rm -rf $(1)/src && mkdir -p $(1)/src && \
  for f in $(RTL_FILES); do mkdir -p $(1)/src/$$(dirname $$f) && cp $$f $(1)/src/$$f || exit 1; done && \
  patch -p1 --batch --forward -d $(1)/src < $(2) && \
  $(AGING_FILE_LIST) $(1)/src/ > $(1)/files.f

# The copy with the old rule, and the copy with the stuck pair bit
$(AGING_DIR)/mutant/files.f: $(AGING_INPUTS) $(RTL_FILES) $(AGING_PATCH)
	@mkdir -p $(@D)
	$(call AGING_COPY,$(@D),$(AGING_PATCH))

$(AGING_DIR)/stuck/files.f: $(AGING_INPUTS) $(RTL_FILES) $(AGING_STUCK)
	@mkdir -p $(@D)
	$(call AGING_COPY,$(@D),$(AGING_STUCK))

# Build the ahead-compiled bench of a variant at every depth
$(AGING_DIR)/%/built: $(AGING_DIR)/%/files.f
	@for depth in $(AGING_DEPTHS); do \
	  echo "building the test on the $* variant at WINDOW_DEPTH $$depth, log in $(@D)/$$depth/build.log"; \
	  mkdir -p $(@D)/$$depth; start=$$(date +%s); \
	  $(call AGING_BUILD,$<,$(@D),$$depth) > $(@D)/$$depth/build.log 2>&1 || { tail -30 $(@D)/$$depth/build.log; exit 1; }; \
	  echo "built in $$(( $$(date +%s) - start )) s"; \
	done
	@touch $@

aging-test: $(AGING_DIR)/rtl/files.f $(AGING_DIR)/rtl/built
	@$(call AGING_RUNS,rtl,pass) \
	echo "aging test on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

aging-test-selftest: $(AGING_DIR)/mutant/built $(AGING_DIR)/stuck/built
	@$(call AGING_RUNS,mutant,fail=read_bound) \
	total_passed=$$passed; total_failed=$$failed; \
	$(call AGING_RUNS,stuck,fail=fresh_read) \
	passed=$$((passed + total_passed)); failed=$$((failed + total_failed)); \
	echo "aging test self-test, the test failing on the old rule and on the stuck pair bit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Surviving mutants of the sign-off's draw
#
# mutant-proofs proves each survivor (tests/cases/mutant_*.patch) equal to the unchanged RTL
# at its unit's ports under the unit's input rules (tests/formal/*_rules.sv), after
# clock-rules-proof has proved those rules on the clock unit. An entry is
# unit:patch:rules:lemma; an entry with a lemma is proved by induction with the lemma and every
# other register of both copies asserted equal, one without by pdr. mutant-proofs-selftest runs
# the same set-ups on a visible change at each mutant's place, and the clock unit proof on three
# looser set-ups, and passes when every one is refused with a counterexample. An undecided proof
# or a time-out fails either target.

MUTANT_DIR      := $(abspath $(BUILD))/mutants
MUTANT_TIMEOUT  ?= 3600
MUTANT_PROOFS   := mps_host_link:read_tag_toggle:host_link:- \
  mps_host_link:write_slot_push:host_link:write_slot \
  mps_line_match:count_first_flush:line_match:-
MUTANT_CONTROLS := mps_host_link:read_tag_stored:host_link:- \
  mps_host_link:write_slot_never:host_link:write_slot \
  mps_line_match:count_first_stuck:line_match:-

# Prove every entry of $(1), each expected to $(2) (pass, or fail)
MUTANT_RUNS = passed=0; failed=0; \
  for entry in $(1); do \
    set -- $$(echo $$entry | tr : ' '); unit=$$1; name=$$2; rules=$$3; lemma=$$4; \
    options=""; \
    if [ "$$lemma" != "-" ]; then \
      options="--lemma tests/formal/$${lemma}_lemma.sv --equal-registers --engine induction"; \
    fi; \
    if python3 scripts/mutant_proof.py --unit $$unit --patch tests/cases/mutant_$$name.patch \
         --rules tests/formal/$${rules}_rules.sv $$options --expect $(2) --timeout $(MUTANT_TIMEOUT) \
         --out $(MUTANT_DIR)/$$name; \
    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  done;

# Run the clock unit proof as task $(1), judged by the verdict $(2)
CLOCK_RULES_RUN = rm -rf $(MUTANT_DIR)/clock_rules_$(1); mkdir -p $(MUTANT_DIR); \
  (cd tests/formal && sby -f clock_rules.sby $(1) -d $(MUTANT_DIR)/clock_rules_$(1)) > $(MUTANT_DIR)/clock_rules_$(1).log 2>&1; \
  verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(MUTANT_DIR)/clock_rules_$(1).log); \
  echo "clock rules, task $(1): $${verdict:-no verdict}, expected $(2), log in $(MUTANT_DIR)/clock_rules_$(1).log"; \
  [ "$$verdict" = "$(2)" ]

.PHONY: mutant-proofs mutant-proofs-selftest clock-rules-proof clock-rules-proof-selftest

clock-rules-proof:
	@$(call CLOCK_RULES_RUN,proof,PASS)

clock-rules-proof-selftest:
	@$(call CLOCK_RULES_RUN,unheld,FAIL)
	@$(call CLOCK_RULES_RUN,loose_phase0,FAIL)
	@$(call CLOCK_RULES_RUN,loose_jump,FAIL)

mutant-proofs: clock-rules-proof
	@$(call MUTANT_RUNS,$(MUTANT_PROOFS),pass) \
	echo "mutant proofs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

mutant-proofs-selftest: clock-rules-proof-selftest
	@$(call MUTANT_RUNS,$(MUTANT_CONTROLS),fail) \
	echo "mutant proofs self-test, each visible change refused: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Worst setup at SS by endpoint class on a stage's database: register data
# by clock pair, gate enables, div_sync, ports by interface and the picker
# loop. CLASS_STAGE=3_place times ideal clocks, 4_cts and later the tree.
CLASS_STAGE ?= 3_place
CLASS_DB    ?= $(RESULTS)/$(CLASS_STAGE).odb
CLASS_NAME  ?= $(CLASS_STAGE)
.PHONY: endpoint-classes
endpoint-classes:
	@mkdir -p $(BUILD)/classes
	CLASS_DB=$(CLASS_DB) CLASS_SDC=$(CLASS_DB:.odb=.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLASS_PARASITICS=$(abspath flow/parasitics.tcl) CLASS_REPORT=$(BUILD)/classes/$(CLASS_NAME).txt \
	  CLASS_CLOCKS=$(if $(filter 3_place,$(CLASS_STAGE)),ideal,propagated) \
	  $(LAYOUT_EXE) -no_init -threads 2 -exit scripts/endpoint_classes.tcl > $(BUILD)/classes/$(CLASS_NAME).log 2>&1 \
	  || { tail -20 $(BUILD)/classes/$(CLASS_NAME).log; exit 1; }
	@cat $(BUILD)/classes/$(CLASS_NAME).txt
