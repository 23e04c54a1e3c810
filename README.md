# Trieste-MPS

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller: a flat ASAP7 block at 900 MHz with on-block 2:1
and 4:1 clock dividers, two 64-entry command queues, a write and a read line
buffer on eight SRAM macros, and a 1:4 DFI-style media port that moves one
64-byte line per 225 MHz cycle (14.4 GB/s). Every core cycle its picker issues
the oldest command that the media's partition rules allow.

![Layout of trieste_mps](doc/layout.png)

## Release 1.1

Release 1.1 is commit 9b7e057. A clean clone of it, with an empty build
folder, ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check` (run `release-9b7e057`, recorded in
[runs/release_1.1.rst](runs/release_1.1.rst)): **SIGNOFF PASS** with the
release bars, 29 checks passed in `func` and `shift` at SS, TT and FF (the
record's 17 figures among them), all 9 project checks passed on the same
layout, the hand-off set has 13 files, and the views agreed with the block's
own port timing within 20.9 ps in `func` and 7.0 ps in `shift` (limit 25 ps).
Every figure below equals the release run's. Later commits change documents
and records only.

Release 1.1 adds to release 1.0 what chip integration needs for tape-out:
spare cells with a metal-only ECO stage, and hand-off views of both modes. The
RTL, the specification's rules, the testbench, the locked limits and the die's
outline are those of release 1.0.

Changed since 1.0:

- Spare cells: 598 in 46 clusters of 13 LVT cells (two each of `INVx2`,
  `NAND2x1` and `NOR2x1`, one each of `AOI21x1`, `OAI21x1`, `AO22x1`,
  `BUFx4` and `SDFHx1`, a tie-low cell for their inputs and a spare tie-high),
  placed by the flow on a 27.3 um lattice so that every register of the
  control units has a spare of each kind within 30 um; `make spare-check`
  counts and measures them (specification, Floorplan, Spare cells).
- A metal-only ECO stage: `make metal-eco ECO_CHANGE=eco/FILE.tcl` connects
  spares on the signed-off routed database with metal and vias alone and
  writes a variant with a sign-off configuration of its own, whose `frozen`
  check holds the base layers, pins, ports and outline. A neutral proof
  change connected 30 spares of every kind in three regions
  ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)). The proof layout is
  not released.
- Hand-off views of both modes: Liberty views of `shift` at SS and FF beside
  those of `func`, the top check compares every port group in both modes,
  and the clock latency report is timed with the sign-off's parasitics
  ([runs/handoff_views.rst](runs/handoff_views.rst)).
- The sign-off's patience is set for this design, and `make signoff` writes
  each check's time ([runs/check_times.csv](runs/check_times.csv)).
- The layout moved around the spares, so the clock arrivals at the ports
  moved too: at SS `clk_h` now lies 3.6 ps and `clk_dfi` 9.8 ps after
  `clk_core` (13.1 and 1.1 ps on release 1.0's layout timed with the
  sign-off's parasitics; its own report, from the layout tool's extraction,
  read 11.7 and 0.5 ps). A top balanced to release 1.0 must take the new
  latency report.

Signed off: the block `trieste_mps` from RTL to GDS at 900 MHz in both modes,
with the spares, in run `signoff-0bcd151` (figures below), and the hand-off
set of `make handoff`: GDS, LEF abstract, routed netlist with the spares,
Liberty of `func` and `shift` at SS and FF, the sign-off's SPEF at both
corners, the SDC of both modes, the per-clock latency report and the port
reference arrivals. The [integration notes](doc/integration.rst) say how to
use them, where the spares are and how to request a metal-only ECO.

Open: the items under Status below.

## Release 1.0

Release 1.0 is commit c1446c0, signed off in run `release-c1446c0`
([runs/release_1.0.rst](runs/release_1.0.rst)): **SIGNOFF PASS** with the
release bars, 29 checks passed, every project check passed on the same layout,
and the views agreed with the block's port timing within 19.3 ps. It has no
spare cells and no shift-mode views.

Its sign-off was repeated on a second machine: a clean checkout of commit
84169fe (the same design and flow as c1446c0), built with an empty build
folder on another machine of this kind, ran `make signoff
SIGNOFF_ARGS=--release` and got **SIGNOFF FAIL**. Its layout equalled the
release's to the last digit (setup 0.090927 ns, hold 0.009748 ns, 91,415
cells, 38,954 um2, 14.401 GB/s, 75.05 mW), 24 checks and every own check
passed, but the sign-off's timing audit of `func` at SS had not finished
after its 60-minute time-out, so clocks, sdc, constrained and exceptions
failed, and the record lacked four figures. That machine ran every check
about three times slower than this one (mutants 3,439 s, against 1,069 s in
run `signoff-08726ae` and 1,511 s in run `release-c1446c0`). That time-out
was the only failure. Commit 1d1d8e3 sets the sign-off's patience for this
design (each time-out three times as long, with the reason in the
configuration); no check is relaxed.

To rebuild release 1.0: `git checkout c1446c0`, link `build/` to an empty
folder, then `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`. On a machine slower than this one, first add the line
`patience = 3` under `design = ...` in `signoff/trieste_mps.toml`, as commit
1d1d8e3 does.

## Targets and results

Figures of run `signoff-0bcd151`: the whole `make signoff` of commit 0bcd151
(RTL last changed at 2afaeeb, spares in the layout), built from a clean clone
(synthesis, the layout flow and the ECO stage), judged by `signoff run` with
`--record` and followed by the project's own checks on the same layout. The
run is recorded in [runs/signoff_spares.rst](runs/signoff_spares.rst) and its
figures in `runs/signoff.csv`. SRAM timing and power rest on the macros'
typical-only views, so figures that involve them are estimates.

| target | limit | measured | judged by |
|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +157 ps (+305 ps at FF) | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +5.8 ps (`shift` at FF), +9.7 ps (`func` at FF), +33 ps (SS) | sign-off slack |
| setup, `shift` at SS (100 MHz) | >= 0 | +1.10 ns | sign-off slack |
| sustained workload | >= 14.4 GB/s | 14.401 GB/s | bench `workload` |
| idle read latency | <= 12 core cycles | 8 | bench `latency` |
| insertion delay at SS, `clk_core` | <= 350 ps | 267 ps (mean 257) | `make clock-report` (sign-off SPEF) |
| insertion delay at SS, `clk_h` / `clk_dfi` | <= 420 ps | 278 / 272 ps | `make clock-report` |
| skew within each clock at SS | <= 80 ps | 17 / 28 / 12 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps (plan) | 9.8 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, at all four phases, in the RTL and on the final netlist with SDF delays | `make check-clock-phase`, `make netlist-clock-phase` |
| every path among the three clocks timed | no exception between clocks | 9 pairs timed in `func`, one clock in `shift`, at SS and FF | `make crossing-table` |
| SLVT share of cells | <= 32% | 3.1% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.62% (18.4 mV) | sign-off ir |
| die area | <= 38,955 um2 | 38,954 um2 (277.452 x 140.4 um) | sign-off goals |
| utilization at the floorplan | 52% | 52.2%, core 273.1 x 136.1 um | `make check-floorplan` |
| synthesized cells | <= 150,000 (1.5 x planned) | 91,415 (104,403 placed, 598 of them spares) | sign-off size |
| signal layers | M1 to M7 | M2 to M7, M8/M9 power only | sign-off routing |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| scan | 16 chains, each in one clock tree | 16 chains of 1,131 to 1,301 flops; 46 spare flops off the chains | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 known | `make xcheck` |
| spare cells | each kind within 30 um of every control-unit register (plan) | 598 in 46 clusters, farthest 27.5 um, no floating input, no loaded output | `make spare-check` |
| metal-only ECO | base layers unchanged, logic proved | proof change on 30 spares: SIGNOFF PASS with `frozen` and equivalence (run `metal-eco-0bcd151`) | variant's sign-off |
| coverage | >= 90% lines and branches | 99.9% / 99.7% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |

## Status

The RTL was frozen at commit a56d9e8 and signed off in run `signoff-08726ae`.
A reading of that design found three faults (design review S5 to S7): partition
times lost by a reset of `clk_h` alone, no check of a `div_sync` pulse out of
phase, and a write held off for ever below the watermark by reads to other
tile pairs. Each got a test that failed on the frozen RTL, the specification
and the RTL were fixed (commits b6f50cc and 2afaeeb), and the models follow the
new rules. The die keeps the freeze's outline: 277.452 x 140.4 um
(38,954 um2) around a core of 273.132 x 136.08 um, at 52.2% utilization with
91,415 synthesized cells and 20,237 flops. The scan chains are ordered by
clock leaf after the tree is built, which cut the hold buffers of the frozen
RTL's layout from 8,133 to 4,847 ([runs/hold_classes.rst](runs/hold_classes.rst));
the layout with spares has 4,503 (release 1.0's had 5,802). The spares moved
the layout: setup went from +91 to +157 ps and the worst hold from +9.7 to
+5.8 ps, on an input path in `shift` that no spare touches.

Closed:

- Every rule of the specification at the ports, in 12 bench runs on the RTL
  and on both netlists from random starts, with 99.9% line and 99.7% branch
  coverage and 29 of 30 and 18 of 20 mutants caught. A testbench assertion
  fails any `div_sync` pulse out of phase, and `make bench-selftest` shows it
  failing.
- The message model, the picker model (with the write wait bound) and the
  reference model follow the RTL's rules, with 14 broken variants caught.
- Setup and hold in `func` and `shift` at SS, TT and FF on the extracted
  layout, port budgets, clock slew, electrical rules, crossings, equivalence
  of the final netlist with the RTL, placement, routing with no router
  violation, the power grid, 2.62% static IR drop, the die-area goal, DRC and
  LVS.
- The project's own checks: clock insertion, skew and offsets per clock from
  the sign-off's parasitics, the clocks in phase after `div_sync` in the RTL
  and on the final netlist, the timing of every pair of clocks in both modes,
  SLVT share, the floorplan and scan targets, a scan shift through all 16
  chains, a four-state run with no unknown control output after reset, and
  the spare cells (count, ties, open outputs, reach). `make spare-check-selftest`
  shows the spare check failing on six bad layouts.
- Spare cells and the metal-only ECO stage: the proof change connected 30
  spares of every kind in three regions (north under the media port, the
  centre among the windows, the south by the host link) with metal alone, and
  the variant's whole sign-off, run `metal-eco-0bcd151`, gave **SIGNOFF PASS**
  with `frozen` (0 base-layer, pin, port or outline changes) and equivalence
  among its 29 checks ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)).
- Hand-off views of both modes: the top check compares every port group, the
  scan ports in `shift` among them, within the 25 ps limit.

The whole sign-off run `signoff-0bcd151` gave **SIGNOFF PASS** in both modes,
and every project check passed on the same layout. Nothing stands in
`signoff/pending` or `tb/pending`.

Open:

- The DRC deck ran on a fifth of the die's windows, drawn by the sign-off
  command, and the SRAM macros are black boxes with a typical timing view
  only, so their timing, power and DRC figures are estimates.
- Three mutants survive. The verification page gives, for each, the reason no
  port sees it; none is proved.
- The hand-off views' clock-to-output arcs carry no derate, so the top must
  derate the block instance (integration notes). The host input view reads
  about 7 ps more hold slack and 4 ps less setup slack at SS than the block's
  own timing; the integration notes ask for 7 ps of hold margin on those
  inputs at the top.
- Hold repair in the ECO stage inserted buffers with no end under its margin;
  the cause is not known (hold classes record).
- The picker model holds three lines to stay within its time limit.
- The metal-only ECO stage repairs no timing: a change file must choose nets
  with slack, and the stage only reports the slack after the change. The
  router may move a neighbour's wires, which the stage reports. `make
  handoff` writes the views of the released layout only, not of a variant.
- The spare check holds the plan's cluster count and reach as constants.

The whole sign-off command is `signoff run signoff/trieste_mps.toml`; `make
signoff` rebuilds everything from a clean checkout first and then runs the
project's own checks. The run records are in [runs/](runs/).

## Floorplan

![Placed cells of trieste_mps by unit, with the eight SRAMs and the spare clusters](doc/placement.png)

The placed cells of run `signoff-0bcd151`, coloured by unit, with the 46 spare
clusters as black marks (`make placement-picture`). The read window lies in
the south-west with the write window above it, the line match fills most of
the east half, the host link runs along the south-east edge and beside the
write buffer, the partition state sits at the west edge, and the media port
lies along the north edge beside the buffer SRAMs, under its data pins. The
integration notes describe the pins, the power grid, the spares by region and
the hand-off views.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
open tools on this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which judges the design. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the landing checks: bench, mutants, synthesis, placement, equivalence, early constraints, floorplan, clock-phase and bench self-tests |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, the sign-off's SPEF, SDC, the clock latency and the port reference arrivals in `build/handoff` |
| `make top-check` | after `make handoff`: the hand-off views timed under a top against the block's own timing |
| `make spare-check` | the spare cells of the final layout: count by kind, ties, open outputs, reach from the control units |
| `make metal-eco ECO_CHANGE=eco/FILE.tcl` | after `make signoff`: a metal-only change of the signed-off layout, as a variant with its own sign-off configuration (`signoff/trieste_mps_metal_eco.toml`) |
| `make model` | the model checks and the reference model (needs rumur) |

The test command, which CI runs, is `make ci`.

## Documents

- [Specification](doc/plan.rst), with the clocking, resets and floorplan
- [Interface](doc/interface.rst): ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst), with S5 to S7 found after the freeze
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Runs: [runs/](runs/)
