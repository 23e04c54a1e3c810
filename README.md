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

Release 1.6 mends four defects of release 1.5's RTL in both grades and the
tall derivative. Aged reads and aged writes of one tile pair now take turns,
so a stream of writes can no longer starve a read of their partition, and the
specification states a read wait bound beside the write bound. Every reset
enters the reset sequence through one sampling flop and stops the picker in
the cycle after its assertion, whatever the reset and the clock phase. The
ready outputs of the `clk_h` ports fall at once when `rst_h_n` falls, so no
transfer is taken by logic in reset.

![Routed layout of trieste_mps, 900 MHz grade](doc/layout.png)

The 900 MHz grade's routed layout, from run `signoff-1ee40fa`. The other
layouts are [doc/layout_1000.png](doc/layout_1000.png) and
[doc/layout_tall.png](doc/layout_tall.png).

## Targets and results

The figures come from the record runs `signoff-1ee40fa` (900 MHz),
`signoff-1000-1ee40fa` (1000 MHz, the same design and flow) and
`signoff-tall-1ee40fa` (the tall derivative). Each is the whole `make signoff
SIGNOFF_ARGS=--record` of its layout in a clean clone of commit 1ee40fa,
followed by the own checks on the same layout
([runs/signoff_1.6.rst](runs/signoff_1.6.rst),
[runs/signoff.csv](runs/signoff.csv)). The bands of the tall derivative are
the wide 900 MHz layout's figures plus the margins of
[runs/signoff_tall.rst](runs/signoff_tall.rst). Figures that involve the SRAMs
are estimates from the macros' typical-only views.

| target | limit (900 / 1000 MHz) | 900 MHz | 1000 MHz | tall (900 MHz) | judged by |
|---|---|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +138.7 ps (+282 ps at FF) | +65.2 ps (+238 ps at FF) | +115.1 ps (+289 ps at FF), band >= 75 ps | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +8.8 ps (FF), +25.4 ps (SS) | +9.0 ps (FF), +26.9 ps (SS) | +8.5 ps (FF), +31.7 ps (SS) | sign-off slack |
| setup, `shift` at SS (100 MHz) | >= 0 | +0.97 ns | +0.99 ns | +0.93 ns | sign-off slack |
| picker loop setup at SS | >= 75 / 40 ps | +157.0 ps | +76.3 ps | +132.9 ps | `make loop-slack` |
| gating (clock-gate enables), SS, TT and FF | >= 0 | setup +141.2 ps (dividers), hold +65.8 ps | setup +65.2 ps (dividers), hold +70.8 ps | setup +125.5 ps (dividers), hold +55.7 ps | sign-off slack, `make gating-slack` |
| final cell area | <= 13,844 / 13,765 um2 (release 1.3 less 5%) | 13,377.3 um2 | 13,417.9 um2 | 13,382.4 um2 (band <= 13,778) | sign-off `cell_area_um2` |
| synthesized standard-cell area | 4% under release 1.3's 11,599.7 / 11,634.6 um2 | 10,361 um2 (-10.7%) | 10,357 um2 (-11.0%) | the 900 MHz netlist | synthesis report |
| die area | smaller than release 1.3's 36,683 / 36,756 um2, <= 38,955 um2 | 34,060 um2 (258.498 x 131.76 um) | 34,102 um2 (258.822 x 131.76 um) | 34,054 um2 (131.382 x 259.2 um) | sign-off goals |
| sustained workload | >= 14.4 / 16.0 GB/s | 14.401 GB/s | 16.0 GB/s | 14.401 GB/s | bench `workload`, sign-off goal |
| idle read latency | <= 12 core cycles | 8 | 8 | 8 | bench `latency`, sign-off goal |
| wait of a read behind aged writes | the specification's read bound | 204 of 944 and 1,078 of 1,840 core cycles | the same RTL | the 900 MHz RTL | `make aging-test` (run `aging-1ee40fa`) |
| power less the SRAMs, workload | <= 25.0 mW, and not above release 1.3's 20.35 / 21.64 mW | 19.44 mW (63.32 with the SRAMs' estimate) | 21.42 mW (66.97) | 19.11 mW (band <= 20.41; 63.00 with the SRAMs) | sign-off power |
| insertion delay at SS, `clk_core` / `clk_h` / `clk_dfi` | <= 350 / 420 / 420 ps | 308 / 313 / 305 ps | 291 / 297 / 282 ps | 306 / 305 / 310 ps | `make clock-report` (sign-off SPEF) |
| skew within each clock at SS, gated and ungated sinks | <= 80 ps | 29.6 / 28.0 / 19.8 ps | 33.8 / 39.3 / 15.8 ps | 34.2 / 21.2 / 16.6 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps | 3.4 ps | 3.1 ps | 7.9 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, RTL and final netlist | yes, RTL and final netlist at 1.000 ns | yes, RTL and final netlist | `make check-clock-phase`, `make netlist-clock-phase` |
| every path among the three clocks timed | no exception between clocks | 9 pairs in `func`, one clock in `shift`, SS and FF | the same at the grade's periods | as the 900 MHz grade | `make crossing-table` |
| SLVT share of cells | <= 32% | 3.2% | 2.5% | 1.9% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.30% (16.1 mV) | 2.43% (17.0 mV) | 2.16% (15.1 mV) | sign-off ir |
| utilization at the floorplan, pins | 52%, edges and order | 52.3%, pins on their edges in order | 52.2%, the same | 52.3%, aspect 1:2.006, pins on the turned edges in order | `make check-floorplan` |
| synthesized cells | <= 150,000 | 73,077 (88,812 placed) | 73,037 (89,501 placed) | 73,077 (89,391 placed) | sign-off size |
| hold buffers | release 1.1's 4,503 (aim) | 4,963, missed | 5,566, missed | 5,523, missed | `scripts/hold_trace.py` |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| DRC, LVS | clean | clean | clean | clean | sign-off drc, lvs |
| scan | 16 chains | 16 chains, shifted | 16 chains, shifted | 16 chains, shifted | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 | 13 of 13 | 13 of 13 | `make xcheck` |
| spare cells | within 30 um of every control-unit register | 533, farthest 29.6 um | 533, farthest 29.1 um | 507, farthest 27.9 um | `make spare-check` |
| coverage | >= 90% lines and branches | 100% / 100% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants; 3 survivors proved invisible at the ports (`make mutant-proofs`), the fourth killed by `make aging-test` |
| write completion after the second beat | the specification's 5 / 7 core cycles, so slot time 10 / 12 | 576 of 576 delays exact | the same at 1.000 ns | the 900 MHz RTL | `make write-complete-test` (CI of commit 093243c, [runs/write_complete.rst](runs/write_complete.rst)) |
| oldest-eligible pick | every decided pick | 980 to 982 picks checked, 0 failures | the same at 1.000 ns | the 900 MHz RTL | `make pick-order-test` (CI of commit 7a4a82e) |
| top check of the views | within 25 ps, hold margin | pass, largest -21.5 ps, 0 hold misses | pass, largest -21.5 ps, 0 hold misses | pass, largest -21.3 ps, 0 hold misses; two-block read 3 of 3 | `make top-check` |
| wire length | tall: wide's plus 5% (850 mm) | 810 mm | 815 mm | 832 mm | sign-off `wire_length_um` |

## Status

Release 1.6 signs off all three layouts from RTL to GDS in both modes on the
mended RTL. The records named below give every item in full.

Closed:

- The four defects of release 1.5: a read starved by aged writes to its
  partition, the core reset's assertion reaching the reset sequence untimed,
  the late stop after `rst_h_n` and `rst_dfi_n`, and the readies that took a
  transfer under `rst_h_n`. Each has a test that fails on release 1.5's
  behaviour and passes now (`make aging-test`, `make reset-tests` and their
  self-tests), and the specification, interface, constraints and units pages
  and both models state the mended behaviour. The changed plan was reviewed
  from the requirements and the specification alone (design review entries
  S8 to S11 and M1 to M7).
- The whole sign-off and the 11 own checks of each layout (runs
  `signoff-1ee40fa`, `signoff-1000-1ee40fa`, `signoff-tall-1ee40fa`), with
  every target, margin and band of the derivative except the hold-buffer aim
  below ([runs/signoff_1.6.rst](runs/signoff_1.6.rst)).
- The hand-off set of each layout, named by block and proved equal to the
  layout, and the top check of each set, with a wide and a tall block read
  into one top.
- The fourth surviving mutant of the sign-off's draw, which the ports see, is
  killed by the aged wait test, and the other three stay proved invisible at
  the ports (`make mutant-proofs`,
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The document gaps and errors that a reader of the interface and the
  specification met, among them the wait bound of a read and the
  delays behind the picking rules.
- A one-line fault of the host link's write slot count, which the locked
  bench's 12 runs do not see and the ports show as a line completed 4 core
  cycles late, is killed by the write completion test (`make
  write-complete-test`; its self-test runs on that fault). The RTL is
  unchanged.

Open:

- Hold buffers are above release 1.1's 4,503, the aim: 4,963 at 900 MHz,
  5,566 at 1000 MHz and 5,523 in the tall derivative, against 4,481, 3,950
  and 4,119 before. The rise was not traced.
- The 1000 MHz grade's setup margin fell from +89.2 to +65.2 ps, on the
  `div_sync` path to the divider gate, whose input buffer the layout placed
  at the die's centre. Not traced. By the specification's spare formula that
  path allows a spare only 25 um away, below the 30 um lattice; every other
  path allows 30 um. At a top the same input reads 12.8 ps less hold than in
  the block ([doc/integration.rst](doc/integration.rst)).
- Pin coordinates moved against release 1.5 in every layout (edges and order
  are kept), so a top wired to 1.5's pins must be rewired.
- The fall of the readies under `rst_h_n` is asynchronous and no timed path
  bounds it. A transfer at a `clk_h` edge that comes within that fall is
  undefined, and the link partners must share `rst_h_n`. The reset
  sequence's sampling flops narrow the exposure to metastability but do not
  remove it (design review M4, M5).
- A command that the host link takes between a `rst_core_n` or `rst_dfi_n`
  assertion and the fall of `host_cmd_ready` is lost with the flush (M3).
- The picker model leaves out the older-read term of the wait bounds,
  its pair placement does not catch two of the broken turn rules, and it
  cannot tell the current write-first mode from the earlier one. Its cut to
  two lines that take writes is listed on the models page.
- The aged wait test does not push the read bound, and fresh writes beside
  aged reads are not checked.
- The write completion test runs on the RTL only and leaves out forwarded
  reads, longer or random gaps between beats, writes behind other traffic,
  resets during its rounds and the window depth of 16.
- The metal-only proofs (`eco/proof_spares_*.tcl`) were run on release 1.5's
  layouts and not on these; they run at commit 8a6a78f
  ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)). The metal-only ECO
  stage repairs no timing.
- Register polarity is not used: the sign-off's equiv and rtl checks fail on
  complemented registers ([runs/polarity_probe.rst](runs/polarity_probe.rst)).
- With the views the scan outputs read a few ps less hold and setup at a top
  than in the block, and in some arcs the delays behind the port cells are
  larger early than late. Neither is traced
  ([runs/view_scan_ports.rst](runs/view_scan_ports.rst)).
- The mutant proofs cover the RTL only, and two of them take 6 and 15
  minutes, so CI runs only the clock unit's rules and the read tag proof.
- The two-block read compares the kit cells of both blocks with each other,
  not with the kit, and the GDS rename takes a cell that already carries the
  prefix as renamed ([runs/handoff_names.rst](runs/handoff_names.rst)).
- DRC ran on the sign-off's windows only, and the SRAMs' timing, power and
  DRC figures are estimates from black boxes.
- The oldest-eligible test runs on the RTL only and leaves aging, reserved
  pairs, the even-cycle rule, forwarded reads and resets under traffic out.
- The tree change that moved port registers and memories ahead of their
  references is not in the flow, and release 1.2's change that freed the
  shift-mode test enables was lost with its branch.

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
| `make aging-test`, `make aging-test-selftest` | the aged wait test against the read and write wait bounds at both window depths, and its runs on the release 1.5 rule and on a stuck aged-partition bit |
| `make write-complete-test`, `make write-complete-test-selftest` | the write completion test against the specification's delay from a write's second beat to its line's completion, at both periods in both simulators, and its run on a write slot count that adds two in every `clk_h` cycle |
| `make reset-tests`, `make reset-tests-selftest` | the clock race, reset stop and reset ready tests, and their runs on release 1.5's clock unit and readies |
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

The test command, which CI runs through `.ci/run`, is `make ci`. It passed 40 of 40 steps in 2,373 s on a clean clone of commit 093243c with an empty `HOME`.

## Releases

To rebuild a release, check out its commit, link `build/` to an empty folder
and run `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`. Release 1.6 had no run with the release bars: commit 07d6dc7
holds its figures in `runs/signoff.csv`, which the bars compare. Release 1.5
is rebuilt from commit 8a6a78f and release 1.4 from commit 4178cb2 in the
same way, once for each layout.

| release | commit | release run | record | adds | to rebuild |
|---|---|---|---|---|---|
| 1.6 | 07d6dc7 (design and flow of 1ee40fa) | none: the record runs `signoff-1ee40fa`, `signoff-1000-1ee40fa` and `signoff-tall-1ee40fa`, each in a clean clone of 1ee40fa | [signoff_1.6](runs/signoff_1.6.rst) | the four RTL mends (turns of aged reads and writes with a read wait bound, one sampling flop per reset, the stop in the next cycle, readies that fall at once under `rst_h_n`) in every layout | the three commands, again with `GRADE=1000`, and with `OUTLINE=tall` |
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
  A1 to A6 for the area recovery, T1 to T3 for the tall derivative, and S8
  to S11 and M1 to M7 for the mends of release 1.6
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Run records in [runs/](runs/)
