# Trieste-MPS sign-off settings of the tall derivative, whose modes and scan
# budgets are the 900 MHz grade's

design = "design.json"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "900" }

# Scan port budget in the functional mode, half the clk_core period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# IR drop in the functional mode, at the typical corner
[power]
mode = "func"
# Feed points stand for the package bumps, on every second M9 strap pair of
# the grid on the tall core, as in the wide outline (43.2 um apart in x and
# y, VDD at m + 6.64 um and VSS at m + 4.00 um from the core's corner). The
# lists below are written by flow/feed_points.py from the final DEF, which
# also checks that every point lies on a strap of its own net.
sources.VDD = [
  ["M9", 8.8, 8.8], ["M9", 8.8, 52], ["M9", 8.8, 95.2], ["M9", 8.8, 138.4], ["M9", 8.8, 181.6], ["M9", 8.8, 224.8],
  ["M9", 52, 8.8], ["M9", 52, 52], ["M9", 52, 95.2], ["M9", 52, 138.4], ["M9", 52, 181.6], ["M9", 52, 224.8],
  ["M9", 95.2, 8.8], ["M9", 95.2, 52], ["M9", 95.2, 95.2], ["M9", 95.2, 138.4], ["M9", 95.2, 181.6], ["M9", 95.2, 224.8],
]
sources.VSS = [
  ["M9", 6.16, 6.16], ["M9", 6.16, 49.36], ["M9", 6.16, 92.56], ["M9", 6.16, 135.76], ["M9", 6.16, 178.96], ["M9", 6.16, 222.16],
  ["M9", 49.36, 6.16], ["M9", 49.36, 49.36], ["M9", 49.36, 92.56], ["M9", 49.36, 135.76], ["M9", 49.36, 178.96], ["M9", 49.36, 222.16],
  ["M9", 92.56, 6.16], ["M9", 92.56, 49.36], ["M9", 92.56, 92.56], ["M9", 92.56, 135.76], ["M9", 92.56, 178.96], ["M9", 92.56, 222.16],
]
