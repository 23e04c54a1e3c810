# Layout settings of the 1000 MHz grade

# Outline from the grade's synthesis; 'make outline GRADE=1000' derives it anew
include $(FLOW_DIR)outline_1000.mk

# Spare clusters on the same lattice rule as the 900 MHz grade
export SPARE_REACH_UM = 30
export SPARE_CLUSTERS = 41

# Picker loop region, built before the full global placement (LOOP_REGION=1)
LOOP_REGION ?= 0
export LOOP_REGION_DENSITY = 0.5
export PRE_GLOBAL_PLACE_TCL = $(if $(filter 1,$(LOOP_REGION)),$(FLOW_DIR)loop_region.tcl)
