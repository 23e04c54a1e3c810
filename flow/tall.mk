# Layout settings of the tall derivative

# The 900 MHz grade's settings hold, except for the outline and what
# follows it
include $(FLOW_DIR)outline_tall.mk
export CORE_ASPECT    = 0.5
export FOOTPRINT_TCL  = $(FLOW_DIR)pins_tall.tcl
export PIN_ORDER      = $(FLOW_DIR)pin_order_tall.txt

# Spare clusters that the lattice lays on the tall core
export SPARE_CLUSTERS = 39

# Line buffers in one column at the east edge (column), or in facing pairs
# at its two ends as in the wide outline (pairs, a trial)
export TALL_MACRO_PLAN ?= column
