# Trieste-MPS

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller. It is a flat ASAP7 block with on-block 2:1 and
4:1 clock dividers, two 64-entry command queues, a write and a read line
buffer on eight SRAM macros, and a 1:4 DFI-style media port that moves one
64-byte line per media cycle. Every core cycle its picker issues the oldest
command that the media's partition rules allow. Its 339 clock gates clock
54% of the flops, so registers that hold their value take no clock edge. The
block comes in two speed grades from the same RTL. The 900 MHz grade is the
main product and moves 14.4 GB/s at the media port, and the 1000 MHz grade
moves 16.0 GB/s.

Release 1.4 makes both grades about 9% smaller than release 1.3 with the
same RTL and targets: synthesis maps cones with time to spare onto the kit's
small drives, and the layout shrinks logic after the clock tree where every
path keeps the grade's margin.

![Routed layout of trieste_mps, 900 MHz grade](doc/layout.png)

The 900 MHz grade's routed layout, from run `signoff-e03bf28`. The tall
derivative's layout is [doc/layout_tall.png](doc/layout_tall.png).

## Targets and results

The figures come from the record runs `signoff-e03bf28` (900 MHz),
`signoff-1000-a06bfcd` (1000 MHz, the same design and flow) and
`signoff-tall-45c9681` (the tall derivative, [runs/signoff_tall.rst](runs/signoff_tall.rst)). Each is the whole
`make signoff SIGNOFF_ARGS=--record` of its grade, followed by the own checks
on the same layout ([runs/signoff_1.4.rst](runs/signoff_1.4.rst),
[runs/signoff.csv](runs/signoff.csv)), with the area levers of
[runs/area_recovery_1.4.rst](runs/area_recovery_1.4.rst). The release runs
rebuilt both wide layouts byte for byte from a clean clone of commit 4178cb2 and
matched every figure ([runs/release_1.4.rst](runs/release_1.4.rst)), and
release 1.5's run (`release-tall-8a6a78f`, a clean clone of commit 8a6a78f)
rebuilt all three layouts byte for byte and matched every figure of the
derivative ([runs/release_1.5.rst](runs/release_1.5.rst)). Figures that
involve the SRAMs are estimates from the macros' typical-only views.

| target | limit (900 / 1000 MHz) | 900 MHz | 1000 MHz | tall (900 MHz) | judged by |
|---|---|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +136.7 ps (+321 ps at FF) | +89.2 ps (+252 ps at FF) | +112.4 ps (+319 ps at FF), band >= 75 ps | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +4.7 ps (SS), +8.0 ps (FF) | +8.2 ps (FF), +32.1 ps (SS) | +9.9 ps (FF), +34.4 ps (SS) | sign-off slack |
| setup, `shift` at SS (100 MHz) | >= 0 | +0.98 ns | +0.98 ns | +0.98 ns | sign-off slack |
| picker loop setup at SS | >= 75 / 40 ps | +137.4 ps | +90.3 ps | +142.2 ps | `make loop-slack` |
| gating (clock-gate enables), SS, TT and FF | >= 0 | setup +178.4 ps (dividers), hold +69.8 ps | setup +92.1 ps (dividers), hold +62.6 ps | setup +143.9 ps (dividers), hold +63.3 ps | sign-off slack, `make gating-slack` |
| final cell area | <= 13,844 / 13,765 um2 (release 1.3 less 5%) | 13,172.9 um2 (-9.6%) | 13,135.2 um2 (-9.3%) | 13,140.3 um2 (band <= 13,568) | sign-off `cell_area_um2` |
| synthesized standard-cell area | 4% under release 1.3's 11,599.7 / 11,634.6 um2 | 10,267.0 um2 (-11.5%) | 10,290.3 um2 (-11.6%) | the 900 MHz netlist | synthesis report, `make cell-census` |
| die area | smaller than release 1.3's 36,683 / 36,756 um2, <= 38,955 um2 | 34,060 um2 (258.498 x 131.76 um) | 34,102 um2 (258.822 x 131.76 um) | 34,054 um2 (131.382 x 259.2 um) | sign-off goals |
| sustained workload | >= 14.4 / 16.0 GB/s | 14.401 GB/s | 16.0 GB/s | 14.401 GB/s | bench `workload`, sign-off goal |
| idle read latency | <= 12 core cycles | 8 | 8 | 8 | bench `latency`, sign-off goal |
| power less the SRAMs, workload | <= 25.0 mW, and not above release 1.3's 20.35 / 21.64 mW | 18.66 mW (62.55 with the SRAMs' estimate) | 20.41 mW (65.95) | 18.55 mW (band <= 19.59; 62.43 with the SRAMs) | sign-off power, `scripts/power_groups.py` |
| insertion delay at SS, `clk_core` / `clk_h` / `clk_dfi` | <= 350 / 420 / 420 ps | 291 / 294 / 294 ps | 283 / 290 / 276 ps | 308 / 314 / 316 ps | `make clock-report` (sign-off SPEF) |
| skew within each clock at SS, gated and ungated sinks | <= 80 ps | 31.6 / 38.9 / 28.5 ps | 33.1 / 42.8 / 23.0 ps | 29.1 / 35.8 / 27.8 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps | 5.3 ps | 5.2 ps | 6.6 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, RTL and final netlist | yes, RTL and final netlist at 1.000 ns | yes, RTL and final netlist | `make check-clock-phase`, `make netlist-clock-phase` |
| every path among the three clocks timed | no exception between clocks | 9 pairs in `func`, one clock in `shift`, SS and FF | the same at the grade's periods | as the 900 MHz grade | `make crossing-table` |
| SLVT share of cells | <= 32% | 2.3% | 3.1% | 3.0% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.29% (16.0 mV) | 2.41% (16.9 mV) | 2.16% (15.1 mV) | sign-off ir |
| utilization at the floorplan, pins | 52%, edges and order | 52.0%, pins on their edges in order | 52.0%, the same | 52.0%, aspect 1:2.006, pins on the turned edges in order | `make check-floorplan` |
| synthesized cells | <= 150,000 | 72,616 (87,219 placed) | 72,977 (87,140 placed) | 72,616 (86,630 placed) | sign-off size |
| hold buffers | release 1.1's 4,503 (aim) | 4,481 | 3,950 | 4,119 | `scripts/hold_trace.py` |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| DRC, LVS | clean | clean | clean | clean | sign-off drc, lvs |
| scan | 16 chains | 16 chains, shifted | 16 chains, shifted | 16 chains, shifted | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 | 13 of 13 | 13 of 13 | `make xcheck` |
| spare cells | within 30 um of every control-unit register | 533, farthest 29.3 um | 533, farthest 29.9 um | 507, farthest 28.2 um | `make spare-check` |
| coverage | >= 90% lines and branches | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants; the 3 survivors proved invisible at the ports (`make mutant-proofs`) |
| oldest-eligible pick | every decided pick | 980 to 982 picks checked, 0 failures | the same at 1.000 ns | the 900 MHz RTL | `make pick-order-test` (run `pick-order-4583759`) |
| top check of the views | within 25 ps, hold margin | pass, largest -19.8 ps, 0 hold misses | pass, largest -19.9 ps, 0 hold misses | pass, largest -21.4 ps, 0 hold misses; two-block read 3 of 3 | `make top-check` |
| wire length | tall: <= 832 mm (wide's 793 mm plus 5%) | 793 mm | 760 mm | 813 mm | sign-off `wire_length_um` |

## Status

Release 1.5 signs off the tall derivative from RTL to GDS in both modes,
beside release 1.4's two wide grades, which its flow rebuilds byte for byte.
The records named below give every item in full.

Closed:

- The tall derivative: whole sign-off and the 11 own checks (run
  `signoff-tall-45c9681`), every target of the 900 MHz grade and every band
  of the derivative (cell area, wire, power, setup and loop margins, hold
  buffers), with the comparison to the wide layout
  ([runs/signoff_tall.rst](runs/signoff_tall.rst)) and the trial of its
  macro plan at placement and global route
  ([runs/tall_trial.rst](runs/tall_trial.rst)).
- Its metal-only proof: SIGNOFF PASS with `frozen` and equivalence (run
  `metal-eco-tall-deb74db`, [runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)).
- Its hand-off names: `trieste_mps_tall` in every view, the block's own GDS
  cells prefixed, the renamed netlist proved equal and the renamed GDS equal
  by XOR, and a wide and a tall block read into one top
  ([runs/handoff_names.rst](runs/handoff_names.rst)).
- Both wide grades rebuilt with the derivative's flow to release 1.4's final
  DEFs (MD5 `67158de2...` and `ae35574a...`).
- Release 1.4's two top-check misses (`scan_in[6]`, `scan_out[15]`), traced
  to the layout tool's delay calculation and the clock port's slower edge
  and fixed in the views: the top check passes on all three sets
  ([runs/view_scan_ports.rst](runs/view_scan_ports.rst)).
- The three surviving mutants of the sign-off's draw, each proved invisible
  at the ports by equivalence of the mutated unit with the unchanged one,
  with every assumption stated (`make mutant-proofs`, self-test on three
  visible changes, [runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- Every rule of the specification at the ports, on the RTL and both netlists
  of each grade, and the oldest-eligible pick in a bench of its own.

Open:

- Register polarity is not used: the sign-off's equiv and rtl checks fail on
  complemented registers ([runs/polarity_probe.rst](runs/polarity_probe.rst)).
- The tree change that moved port registers and memories ahead of their
  references cut the 900 MHz grade's hold buffers to 4,020 but took the
  1000 MHz grade's setup under its margin, so it is not in the flow.
- With the new views the scan outputs read up to 1.8 ps less hold and 8.0 ps
  less setup at a top than in the block, and in 152 to 565 arcs a view the
  delays behind the port cells are larger early than late. Neither is traced
  ([runs/view_scan_ports.rst](runs/view_scan_ports.rst)).
- The tall derivative's clocks arrive 17 to 21 ps later than the wide
  block's, its host inputs take 453 more hold buffers and its worst path
  (+112.4 ps, a flush request from the clock unit to the host link) was not
  compared with the wide layout; all are inside their limits and bands and
  untraced ([runs/signoff_tall.rst](runs/signoff_tall.rst)).
- The mutant proofs cover the RTL only, and two of them take 6 and 15
  minutes, so CI runs only the clock unit's rules and the read tag proof.
- The two-block read compares the kit cells of both blocks with each other,
  not with the kit, and the GDS rename takes a cell that already carries the
  prefix as renamed ([runs/handoff_names.rst](runs/handoff_names.rst)).
- DRC ran on the sign-off's windows only, and the SRAMs' timing, power and
  DRC figures are estimates from black boxes.
- The oldest-eligible test runs on the RTL only and leaves aging, reserved
  pairs, the even-cycle rule, forwarded reads and resets under traffic out.
- The picker model holds three lines to stay within its time limit.
- The metal-only ECO stage repairs no timing, and its self-test was not run
  on the tall layout. `make handoff` writes views of the released layouts
  only.
- Release 1.2's change that freed the shift-mode test enables was lost with
  its branch.

## Building and signing off

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the open
tools of this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps, and
the machine's sign-off command `signoff`, which judges the design. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off. Every target takes
`GRADE=1000` for the faster grade, which builds in `build/grade_1000`, or
`OUTLINE=tall` for the tall derivative, which builds in `build/tall` from the
900 MHz grade's synthesized netlist (`build/synth`).

| command | what it does |
|---|---|
| `make ci` | the landing checks (benches of both grades, mutants, synthesis, placement, equivalence, constraints, floorplan and the self-tests) |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's 11 own checks |
| `make handoff` | after `make signoff`: the hand-off set in `build/handoff` (`build/grade_1000/handoff`, `build/tall/handoff`), named and proved equal to the layout |
| `make top-check` | after `make handoff`: the hand-off views timed under a top against the block's own timing; with `TOP_PAIR_WIDE=build/handoff TOP_PAIR_TALL=build/tall/handoff` it first reads a wide and a tall block into one top |
| `make tall-pin-order` | the tall pin order checked against the wide order turned (`--check`), or written anew |
| `make loop-slack` | after `make signoff`: the picker loop's setup at SS against the grade's margin (75 / 40 ps) |
| `make endpoint-classes CLASS_STAGE=3_place` | worst setup by endpoint class on a stage's database (`4_cts` for the built tree) |
| `make cell-census`, `make unit-placement` | cells and inverters by kind, and the placement by unit, of the grade's netlists and DEF |
| `make pick-order-test` | the oldest-eligible pick test on the RTL at both periods, in both simulators |
| `make spare-check` | the spare cells of the final layout |
| `make metal-eco` | after `make signoff`: a metal-only change (`ECO_CHANGE`, by default the grade's proof `eco/proof_spares_GRADE.tcl` or `eco/proof_spares_tall.tcl`), as a variant with its own sign-off (`signoff/trieste_mps_metal_eco.toml`, `signoff/trieste_mps_1000_metal_eco.toml`, `signoff/trieste_mps_tall_metal_eco.toml`) |
| `make outline` | the outline from a new synthesis by the floorplan rule, into `flow/outline_GRADE.mk` (`flow/outline_tall.mk`) |
| `make gating-proof` | after `make signoff`: equivalence of the layout with release 1.1's synthesized netlist |
| `make gating-slack` | after `make signoff`: the worst clock-gate enable path by unit |
| `make mutant-proofs`, `make mutant-proofs-selftest` | the equivalence proofs of the three surviving mutants (about 20 minutes), and the same set-ups refusing three visible changes |
| `make model` | the model checks and the reference model (needs rumur) |

The sign-off itself is `signoff run signoff/trieste_mps.toml` or `signoff run
signoff/trieste_mps_1000.toml`, or `signoff run signoff/trieste_mps_tall.toml`
for the derivative, which `make signoff` runs after its rebuild.
Nothing stands in `signoff/pending` or `tb/pending`.

The test command, which CI runs through `.ci/run`, is `make ci`. It passed 34 of 34 steps on a clean clone of commit c8de81d with an empty `HOME` ([runs/release_1.5.rst](runs/release_1.5.rst)).

## Releases

To rebuild a release, check out its commit, link `build/` to an empty folder
and run `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`. Release 1.4 stays buildable from commit 4178cb2 in the same way,
once for each grade.

| release | commit | release run | record | adds | to rebuild |
|---|---|---|---|---|---|
| 1.5 | 8a6a78f | `release-tall-8a6a78f`; both wide grades rebuilt to 1.4's DEFs | [release_1.5](runs/release_1.5.rst) | the tall derivative `trieste_mps_tall`, views named by block, view fixes that clear 1.4's top-check misses, proofs of the three surviving mutants | the three commands with `OUTLINE=tall`, then `make eco`, `make handoff` and `make top-check` for each wide grade after `signoff run ... --only parasitics` (see the record) |
| 1.4 | 4178cb2 | `release-4178cb2`, `release-1000-4178cb2` | [release_1.4](runs/release_1.4.rst) | both grades 9% smaller in cell area (small drives, synthesis margins, recovery after the tree), dies of 34,060 and 34,102 um2, the 1000 MHz grade's margin back to +89 ps | the three commands, then again with `GRADE=1000` |
| 1.3 | 761b0ae | `release-761b0ae`, `release-1000-761b0ae` | [release_1.3](runs/release_1.3.rst) | the 1000 MHz grade, fewer hold buffers, views timed as the sign-off times | the three commands, then again with `GRADE=1000` |
| 1.2 | 51b9100 | `release-51b9100` | [release_1.2](runs/release_1.2.rst) | register clock gating, 34.6% less power without the SRAMs | the three commands |
| 1.1 | 9b7e057 | `release-9b7e057` | [release_1.1](runs/release_1.1.rst) | spare cells, the metal-only ECO stage, shift-mode views | the three commands (`make release-1.1-netlist` gives only its netlist) |
| 1.0 | c1446c0 | `release-c1446c0` | [release_1.0](runs/release_1.0.rst) | the 900 MHz block with review findings S5 to S7 fixed | the three commands, on a slower machine with `patience = 3` under `design = ...` in `signoff/trieste_mps.toml` (commit 1d1d8e3) |

## Documents

- [Specification](doc/plan.rst), with the clocking, speed grades, resets,
  floorplan, the tall derivative's rule and placement pictures
- [Interface](doc/interface.rst), with the ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst), with S5 to S7 found after the
  freeze, G1 and G2 for the clock gating, F1 to F5 for the 1000 MHz grade,
  A1 to A6 for the area recovery and T1 to T3 for the tall derivative
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Run records in [runs/](runs/)
