# Outline of trieste_mps: CORE_ROWS and CORE_SITES freeze the core.
# Frozen with the RTL at a56d9e8: a 273.132 x 136.08 um core in a
# 277.452 x 140.4 um die, which the sign-off holds to 38,955 um2.
# 'make outline' replaces this file with the outline that flow/outline.py
# derives from the floorplan report of the current synthesis.
export CORE_ROWS  = 504
export CORE_SITES = 5058
