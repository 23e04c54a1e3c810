# Implementation of trieste_mps

DESIGN       := trieste_mps
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
WORK_HOME    := $(abspath $(BUILD)/flow)
RESULTS      := $(WORK_HOME)/results/asap7/$(DESIGN)/base
REPORTS      := $(WORK_HOME)/reports/asap7/$(DESIGN)/base
LOGS         := $(WORK_HOME)/logs/asap7/$(DESIGN)/base
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v

# Sources from design.json, constraints of the functional mode
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC  ?= constraints/func.sdc

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_64x28.lib
SLOW_LIBS   = $(sort $(wildcard $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*))))
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: synth floorplan place cts route final gds eqcheck check-floorplan check-floorplan-selftest picture clean

include tools/flow.mk

synth: $(NETLIST)

# Stages of the layout
# A stage runs again when its netlist, constraints or settings change in
# content. Each stage keeps its database in $(RESULTS).
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macro_plan.tcl flow/macros.tcl \
  flow/scan_swap.tcl flow/clock_cells.tcl flow/pdn.tcl flow/write_floorplan_def.tcl flow/parasitics.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/write_place_def.tcl flow/clock_slack.tcl
CTS_INPUTS       := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_slack.tcl
ROUTE_INPUTS     := flow/global_route.tcl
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
	@if ! cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || ! cmp -s $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc; then \
	  echo "netlist or constraints changed"; \
	  cp $(NETLIST) $(RESULTS)/1_2_yosys.v; cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc; \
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

final gds: stage-inputs
	$(LAYOUT_MAKE) finish

$(RESULTS)/3_place.v $(RESULTS)/3_place.def: place

eqcheck: equivalence

# Floorplan and scan targets on the placed design
CHECK_ENV = DESIGN_DEF=$(RESULTS)/3_place.def SYNTH_NETLIST=$(abspath $(NETLIST)) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(abspath flow/config.mk)

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-selftest: $(RESULTS)/3_place.def
	tests/cases/moved_macro.sh $(RESULTS)/3_place.def $(BUILD)/flow/selftest

# Picture of the layout
LAYOUT_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/3_place.def))

picture:
	mkdir -p $(BUILD)/flow/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE=$(abspath $(BUILD)/flow/picture/layout.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl

clean:
	rm -rf $(WORK_HOME) $(SYNTH_DIR)
