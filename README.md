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

![Routed layout of trieste_mps, 900 MHz grade](doc/layout.png)

The 900 MHz grade's routed layout, from run `signoff-89c4db8`.

## Targets and results

The figures come from the record runs `signoff-89c4db8` (900 MHz) and
`signoff-1000-ca8b1cd` (1000 MHz, the same design and flow). Each is the whole
`make signoff SIGNOFF_ARGS=--record` of its grade from an empty layout folder,
followed by the own checks on the same layout
([runs/signoff_1.3.rst](runs/signoff_1.3.rst),
[runs/signoff.csv](runs/signoff.csv)). The release runs rebuilt both layouts
byte for byte ([runs/release_1.3.rst](runs/release_1.3.rst)). Figures that
involve the SRAMs are estimates from the macros' typical-only views.

| target | limit (900 / 1000 MHz) | 900 MHz | 1000 MHz | judged by |
|---|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +74.6 ps (+302 ps at FF) | +37.3 ps (+250 ps at FF) | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +8.2 ps (FF), +24.3 ps (SS) | +9.4 ps (FF), +27.6 ps (SS) | sign-off slack |
| setup, `shift` at SS (100 MHz) | >= 0 | +1.10 ns | +0.99 ns | sign-off slack |
| picker loop setup at SS | >= 40 ps (1000 MHz plan) | +85.5 ps | +64.3 ps | `make loop-slack` |
| gating (clock-gate enables), SS, TT and FF | >= 0 | setup +174.3 ps (dividers), hold +60.8 ps | setup +86.3 ps (dividers), hold +64.1 ps | sign-off slack, `make gating-slack` |
| sustained workload | >= 14.4 / 16.0 GB/s | 14.401 GB/s | 16.0 GB/s | bench `workload`, sign-off goal |
| idle read latency | <= 12 core cycles | 8 | 8 | bench `latency`, sign-off goal |
| power less the SRAMs, workload | <= 25.0 mW | 20.35 mW (64.25 with the SRAMs' estimate) | 21.64 mW (67.19) | sign-off power, `scripts/power_groups.py` |
| insertion delay at SS, `clk_core` / `clk_h` / `clk_dfi` | <= 350 / 420 / 420 ps | 291 / 298 / 287 ps | 296 / 306 / 293 ps | `make clock-report` (sign-off SPEF) |
| skew within each clock at SS, gated and ungated sinks | <= 80 ps | 31.5 / 43.1 / 24.0 ps | 32.3 / 31.8 / 24.1 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps | 1.7 ps | 8.1 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, RTL and final netlist | yes, RTL and final netlist at 1.000 ns | `make check-clock-phase`, `make netlist-clock-phase` |
| every path among the three clocks timed | no exception between clocks | 9 pairs in `func`, one clock in `shift`, SS and FF | the same at the grade's periods | `make crossing-table` |
| SLVT share of cells | <= 32% | 2.9% | 3.3% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.51% (17.6 mV) | 2.63% (18.4 mV) | sign-off ir |
| die area | <= 38,955 um2 | 36,683 um2 (269.568 x 136.08 um) | 36,756 um2 (270.108 x 136.08 um) | sign-off goals |
| utilization at the floorplan, pins | 52%, edges and order | 52.0%, 59 items | 52.0%, 59 items | `make check-floorplan` |
| synthesized cells | <= 150,000 | 74,388 (89,013 placed) | 74,635 (87,732 placed) | sign-off size |
| hold buffers | release 1.1's 4,503 (aim) | 5,760 | 4,707 | `scripts/hold_trace.py` |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |
| scan | 16 chains | 16 chains, shifted | 16 chains, shifted | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 | 13 of 13 | `make xcheck` |
| spare cells | within 30 um of every control-unit register | 559, farthest 29.1 um | 559, farthest 28.1 um | `make spare-check` |
| coverage | >= 90% lines and branches | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| oldest-eligible pick | every decided pick | 980 to 982 picks checked, 0 failures | the same at 1.000 ns | `make pick-order-test` (run `pick-order-4583759`) |
| top check of the views | within 25 ps, hold margin | pass, 0 misses, largest -23.0 ps | 7 input hold misses of 0.01 to 0.09 ps (Status), largest -17.5 ps | `make top-check` |

## Status

Release 1.3 signs off both grades from RTL to GDS in both modes, with each
grade's hand-off set. The release record
([runs/release_1.3.rst](runs/release_1.3.rst), Release notes) gives every
item below in full.

Closed:

- Every rule of the specification at the ports, on the RTL and both netlists
  of each grade, and the oldest-eligible pick in a bench of its own.
- The whole sign-off of both grades and the project's 11 own checks.
- The picker loop at 1000 MHz with the RTL unchanged, and the power target in
  both grades.
- Release 1.2's two top-check misses, and the causes of its hold buffers, two
  of them fixed.

Open:

- Hold buffers stay above release 1.1's 4,503. The input-port class is not
  fixed, the SRAM class is only reduced, and the grades' 18% difference is
  not traced.
- The 1000 MHz grade lost 39 ps of setup to the hold fixes (cause not
  traced), so a metal-only fix there reaches 11 um from its spare at the
  least margin and 25 um on the picker loop.
- DRC ran on the sign-off's windows only, and the SRAMs' timing, power and
  DRC figures are estimates from black boxes.
- The 1000 MHz top check misses seven input hold comparisons by 0.01 to
  0.09 ps, so the top is asked for 0.1 ps of input hold margin.
- Three mutants of the sign-off's draw survive, none proved harmless.
- The oldest-eligible test runs on the RTL only and leaves aging, reserved
  pairs, the even-cycle rule, forwarded reads and resets under traffic out.
- The picker model holds three lines to stay within its time limit.
- The metal-only ECO stage repairs no timing, and its proof was not repeated
  on release 1.3's layouts. `make handoff` writes views of the released
  layouts only.
- Release 1.2's change that freed the shift-mode test enables was lost with
  its branch.

## Building and signing off

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the open
tools of this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps, and
the machine's sign-off command `signoff`, which judges the design. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off. Every target takes
`GRADE=1000` for the faster grade, which builds in `build/grade_1000`.

| command | what it does |
|---|---|
| `make ci` | the landing checks (benches of both grades, mutants, synthesis, placement, equivalence, constraints, floorplan and the self-tests) |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's 11 own checks |
| `make handoff` | after `make signoff`: the hand-off set in `build/handoff` (`build/grade_1000/handoff`) |
| `make top-check` | after `make handoff`: the hand-off views timed under a top against the block's own timing |
| `make loop-slack` | after `make signoff`: the picker loop's setup at SS against 40 ps |
| `make pick-order-test` | the oldest-eligible pick test on the RTL at both periods, in both simulators |
| `make spare-check` | the spare cells of the final layout |
| `make metal-eco ECO_CHANGE=eco/FILE.tcl` | after `make signoff`: a metal-only change, as a variant with its own sign-off |
| `make outline` | the outline from a new synthesis by the floorplan rule, into `flow/outline_GRADE.mk` |
| `make gating-proof` | after `make signoff`: equivalence of the layout with release 1.1's synthesized netlist |
| `make gating-slack` | after `make signoff`: the worst clock-gate enable path by unit |
| `make model` | the model checks and the reference model (needs rumur) |

The sign-off itself is `signoff run signoff/trieste_mps.toml` or `signoff run
signoff/trieste_mps_1000.toml`, which `make signoff` runs after its rebuild.
Nothing stands in `signoff/pending` or `tb/pending`.

The test command, which CI runs through `.ci/run`, is `make ci`.

## Releases

To rebuild a release, check out its commit, link `build/` to an empty folder
and run `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`.

| release | commit | release run | record | adds | to rebuild |
|---|---|---|---|---|---|
| 1.3 | 761b0ae | `release-761b0ae`, `release-1000-761b0ae` | [release_1.3](runs/release_1.3.rst) | the 1000 MHz grade, fewer hold buffers, views timed as the sign-off times | the three commands, then again with `GRADE=1000` |
| 1.2 | 51b9100 | `release-51b9100` | [release_1.2](runs/release_1.2.rst) | register clock gating, 34.6% less power without the SRAMs | the three commands |
| 1.1 | 9b7e057 | `release-9b7e057` | [release_1.1](runs/release_1.1.rst) | spare cells, the metal-only ECO stage, shift-mode views | the three commands (`make release-1.1-netlist` gives only its netlist) |
| 1.0 | c1446c0 | `release-c1446c0` | [release_1.0](runs/release_1.0.rst) | the 900 MHz block with review findings S5 to S7 fixed | the three commands, on a slower machine with `patience = 3` under `design = ...` in `signoff/trieste_mps.toml` (commit 1d1d8e3) |

## Documents

- [Specification](doc/plan.rst), with the clocking, speed grades, resets,
  floorplan and placement pictures
- [Interface](doc/interface.rst), with the ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst), with S5 to S7 found after the
  freeze, G1 and G2 for the clock gating, and F1 to F5 for the 1000 MHz grade
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Run records in [runs/](runs/)
