# Layout settings of the 900 MHz grade

# Outline from the grade's synthesis; 'make outline' derives it anew
include $(FLOW_DIR)outline_900.mk

# Spare clusters lie on a lattice that keeps every point of the core
# within this distance, in x plus y, of a cluster
export SPARE_REACH_UM = 30
# Clusters that the lattice lays on the outline, which the spare check holds
# the layout to; the step stops if the lattice gives another count, so set
# it anew with a new outline (release 1.1's 277.5 x 140.4 um die: 46,
# release 1.2's 269.6 x 136.1 um die: 43, release 1.4's 258.5 x 131.8 um
# die: 41)
export SPARE_CLUSTERS = 41

# Picker control region, built before the full global placement (PICKER_REGION=1)
PICKER_REGION ?= 0
export PICKER_REGION_DENSITY = 0.5
export PRE_GLOBAL_PLACE_TCL = $(if $(filter 1,$(PICKER_REGION)),$(FLOW_DIR)picker_region.tcl)
