# Trieste-MPS sign-off settings of the 900 MHz grade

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
# Feed points stand for the package bumps. They sit on the M9 straps of the power grid, on every second
# strap pair, so 43.2 um apart in x and y. With the core's lower-left corner at (m, m), m = 2.16 um, they
# are, for every k and j that keep the point inside the core:
#   VDD  ["M9", m + 6.64 + 43.2 k, m + 6.64 + 43.2 j]
#   VSS  ["M9", m + 4.00 + 43.2 k, m + 4.00 + 43.2 j]
# The lists below are written by flow/feed_points.py from the final DEF, which also checks that every point
# lies on a strap of its own net. Run it again whenever the floorplan changes the die.
sources.VDD = [
  ["M9", 8.8, 8.8], ["M9", 8.8, 52], ["M9", 8.8, 95.2], ["M9", 52, 8.8], ["M9", 52, 52], ["M9", 52, 95.2],
  ["M9", 95.2, 8.8], ["M9", 95.2, 52], ["M9", 95.2, 95.2], ["M9", 138.4, 8.8], ["M9", 138.4, 52], ["M9", 138.4, 95.2],
  ["M9", 181.6, 8.8], ["M9", 181.6, 52], ["M9", 181.6, 95.2], ["M9", 224.8, 8.8], ["M9", 224.8, 52], ["M9", 224.8, 95.2],
]
sources.VSS = [
  ["M9", 6.16, 6.16], ["M9", 6.16, 49.36], ["M9", 6.16, 92.56], ["M9", 49.36, 6.16], ["M9", 49.36, 49.36], ["M9", 49.36, 92.56],
  ["M9", 92.56, 6.16], ["M9", 92.56, 49.36], ["M9", 92.56, 92.56], ["M9", 135.76, 6.16], ["M9", 135.76, 49.36], ["M9", 135.76, 92.56],
  ["M9", 178.96, 6.16], ["M9", 178.96, 49.36], ["M9", 178.96, 92.56], ["M9", 222.16, 6.16], ["M9", 222.16, 49.36], ["M9", 222.16, 92.56],
]
