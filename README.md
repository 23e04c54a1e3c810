# Trieste-MPS

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller: a flat ASAP7 block at 900 MHz with on-block 2:1
and 4:1 clock dividers, two 64-entry command queues, a write and a read line
buffer on eight SRAM macros, and a 1:4 DFI-style media port that moves one
64-byte line per 225 MHz cycle (14.4 GB/s). Every core cycle its picker issues
the oldest command that the media's partition rules allow. Registers that
hold their value take no clock edge: 339 clock gates clock 54% of its flops.

![Layout of trieste_mps](doc/layout.png)

## Release 1.2

Release 1.2 is commit 51b9100. A clean clone of it, with an empty build
folder, ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check` (run `release-51b9100`, recorded in
[runs/release_1.2.rst](runs/release_1.2.rst)): **SIGNOFF PASS** with the
release bars, 29 checks passed in `func` and `shift` at SS, TT and FF (the
record's 17 figures among them), all 9 project checks passed on the same
layout, and the hand-off set has 13 files. The top check of the views failed
on two of its points, a pessimistic setup view of one host input and 0.15 ps
of hold on one scan output beyond the output margin (Status, Open). Every
figure below equals the release run's, whose layout is byte for byte that of
run `signoff-6613cd6`. Later commits add records, documents, a test of the
reserved-opcode counter with its CI steps, and a pin-order item of the
floorplan check; the design, the flow and the constraints are those of
51b9100.

Release 1.2 adds register clock gating to release 1.1 (specification,
Register clock gating). The function at every port, the testbench (now locked
as release 1.1 left it), the specification's rules and the locked limits are
those of release 1.1.

Changed since 1.1:

- Register clock gating: every group of at least 8 flops in one clock domain
  that loads under one enable from flops, in the line match, both windows,
  the read queue, the CSR, the host link, the media port and the write
  buffer, takes its clock through a gate of its own (339 gates, 10,931 of
  20,237 flops). The picker loop's state, the port registers, the divider
  counter, the reset synchronizers and registers that load every cycle stay
  ungated, with the reason for each class in the specification. The hold
  muxes of the gated flops are gone: 91,415 synthesized cells became 74,388.
- Power: the block's power less the SRAMs' share fell from 31.25 mW to
  20.44 mW on the workload, 34.6% below release 1.1 against a target of 20%;
  registers halved (19.91 to 9.91 mW), the clock network fell from 7.92 to
  6.70 mW, and other logic rose from 3.42 to 3.82 mW. The whole block takes
  64.35 mW, of which the SRAMs' estimate is 43.91 mW
  ([runs/signoff_gating.rst](runs/signoff_gating.rst),
  [runs/power_release_1.1.rst](runs/power_release_1.1.rst)).
- Outline: derived anew from the first gated synthesis by the floorplan rule,
  a die of 269.568 x 136.08 um (36,683 um2, release 1.1 38,954 um2) around a
  core of 265.248 x 131.76 um at 52.0%. Every pin keeps release 1.1's edge and
  order. The spare lattice holds 43 clusters (559 cells) on the new core.
- Clock tree: the gates are nodes of their clock's tree, placed at their
  flops and copied where the flops spread (770 gates with the copies), with
  at most one buffer level below each. Insertion at SS is now 293 / 305 /
  291 ps on `clk_core` / `clk_h` / `clk_dfi` (267 / 278 / 272 ps in release
  1.1), so a top must take the new latency report.
- Equivalence with release 1.1: the gated layout's final netlist is proved
  equal to release 1.1's synthesized netlist by the sign-off's equivalence
  check, the gates as enables (`make gating-proof`, 20,238 registers, nothing
  undecided; [runs/gating_rtl.rst](runs/gating_rtl.rst)).
- Hand-off views: no input's hold view is more optimistic than the block's
  own timing (the host inputs' views read up to 6 ps too much in release
  1.1), the outputs keep a hold margin that the top must take, and the top
  check compares hold port by port and fails on an optimistic view
  ([runs/view_hold.rst](runs/view_hold.rst)).
- The metal-only ECO proof was repeated on the new layout (30 spares in the
  north, centre and south): its variant's whole sign-off, run
  `metal-eco-51b9100`, gave **SIGNOFF PASS** with `frozen` (0 base-layer,
  pin, port or outline changes) and equivalence. The `frozen` check's count of added
  cells is traced to the first connection of the spare tie-high cells
  ([runs/metal_eco_proof.rst](runs/metal_eco_proof.rst)).

Signed off: the block `trieste_mps` from RTL to GDS at 900 MHz in both modes,
with register clock gating, in run `signoff-6613cd6` (figures below) and
again in the release run on the same layout, and the hand-off set of `make
handoff`: GDS, LEF abstract, routed netlist with the spares, Liberty of `func`
and `shift` at SS and FF, the sign-off's SPEF at both corners, the SDC of both
modes, the new per-clock latency report and the port reference arrivals,
with the top check's two misses listed under Status. The
[integration notes](doc/integration.rst) say how to use them.

Open: the items under Status below.

To rebuild release 1.1: `git checkout 9b7e057`, link `build/` to an empty
folder, then `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`. `make release-1.1-netlist` synthesizes release 1.1's tree from git
for the gating proof without changing the working tree.

## Release 1.1

Release 1.1 is commit 9b7e057. A clean clone of it, with an empty build
folder, ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check` (run `release-9b7e057`, recorded in
[runs/release_1.1.rst](runs/release_1.1.rst)): **SIGNOFF PASS** with the
release bars, 29 checks passed in `func` and `shift` at SS, TT and FF (the
record's 17 figures among them), all 9 project checks passed on the same
layout, the hand-off set has 13 files, and the views agreed with the block's
own port timing within 20.9 ps in `func` and 7.0 ps in `shift` (limit 25 ps).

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
with the spares, in run `signoff-0bcd151`, and the hand-off
set of `make handoff`: GDS, LEF abstract, routed netlist with the spares,
Liberty of `func` and `shift` at SS and FF, the sign-off's SPEF at both
corners, the SDC of both modes, the per-clock latency report and the port
reference arrivals. The [integration notes](doc/integration.rst) say how to
use them, where the spares are and how to request a metal-only ECO.

Its open items were release 1.0's, less what 1.1 closed; release 1.2 closed
the host input view's hold error and traced the `frozen` count.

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

Figures of run `signoff-6613cd6`: the whole `make signoff` of commit 6613cd6
(the gated RTL, its outline and flow), built from a clean clone (synthesis,
the layout flow and the ECO stage), judged by `signoff run` with `--record`
and followed by the project's own checks on the same layout. The run is
recorded in [runs/signoff_gating.rst](runs/signoff_gating.rst) and its figures
in `runs/signoff.csv`. SRAM timing and power rest on the macros' typical-only
views, so figures that involve them are estimates.

| target | limit | measured | judged by |
|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +60 ps (+312 ps at FF) | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +9.9 ps (`func` and `shift` at FF), +32 ps (SS) | sign-off slack |
| gating (clock-gate enables), SS, TT and FF | >= 0 | setup +166 ps at SS, hold +64 ps at FF, worst by unit in the record | sign-off slack, `make gating-slack` |
| setup, `shift` at SS (100 MHz) | >= 0 | +1.10 ns | sign-off slack |
| sustained workload | >= 14.4 GB/s | 14.401 GB/s | bench `workload` |
| idle read latency | <= 12 core cycles | 8 | bench `latency` |
| power less the SRAMs, workload | <= 25.00 mW (release 1.1 less 20%) | 20.44 mW (64.35 mW with the SRAMs' estimate) | sign-off power, `scripts/power_groups.py` |
| insertion delay at SS, `clk_core` | <= 350 ps | 293 ps (mean 277) | `make clock-report` (sign-off SPEF) |
| insertion delay at SS, `clk_h` / `clk_dfi` | <= 420 ps | 305 / 291 ps | `make clock-report` |
| skew within each clock at SS, gated and ungated sinks | <= 80 ps | 32 / 46 / 27 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps (plan) | 5.8 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, at all four phases, in the RTL and on the final netlist with SDF delays, probes on ungated leaves | `make check-clock-phase`, `make netlist-clock-phase` |
| every path among the three clocks timed | no exception between clocks | 9 pairs timed in `func`, one clock in `shift`, at SS and FF | `make crossing-table` |
| SLVT share of cells | <= 32% | 2.5% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.51% (17.6 mV) | sign-off ir |
| die area | <= 38,955 um2 | 36,683 um2 (269.568 x 136.08 um) | sign-off goals |
| utilization at the floorplan | 52% | 52.0%, core 265.2 x 131.8 um | `make check-floorplan` |
| synthesized cells | <= 150,000 (1.5 x planned) | 74,388 (90,957 placed, 559 of them spares) | sign-off size |
| signal layers | M1 to M7 | M2 to M7, M8/M9 power only | sign-off routing |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| scan | 16 chains, each in one clock tree | 16 chains of 1,131 to 1,301 flops through gated and ungated leaves; 43 spare flops off the chains | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 known | `make xcheck` |
| equal to release 1.1 | every register, gates as enables | 20,238 registers, 990 outputs, 1,208 macro inputs proved | `make gating-proof` (sign-off equiv) |
| spare cells | each kind within 30 um of every control-unit register (plan) | 559 in 43 clusters, farthest 29.7 um, no floating input, no loaded output | `make spare-check` |
| metal-only ECO | base layers unchanged, logic proved | proof change on 30 spares of the 1.2 layout: SIGNOFF PASS with `frozen` and equivalence (run `metal-eco-51b9100`) | variant's sign-off |
| coverage | >= 90% lines and branches | 100% / 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |

## Status

The RTL was frozen at commit a56d9e8 and signed off in run `signoff-08726ae`.
A reading of that design found three faults (design review S5 to S7), which
changed the specification and the RTL (release 1.0). Release 1.1 added spare
cells, the metal-only ECO stage and views of both modes. Release 1.2 adds
register clock gating, which was reviewed before its RTL (design review G1
and G2): no enable follows the grant or the line match of the same cycle, and
the outline was derived anew so that the floorplan keeps 52% utilization.

Closed:

- Every rule of the specification at the ports, in the locked testbench's 12
  runs on the gated RTL and on both netlists from random starts, with 100%
  line and branch coverage and 29 of 30 and 18 of 20 mutants caught. A
  testbench assertion fails any `div_sync` pulse out of phase, and `make
  bench-selftest` shows it failing.
- The gated design equals release 1.1: the sign-off's equivalence check
  proves the final netlist against release 1.1's synthesized netlist with the
  gates as enables. Of 13 hand mutants of the new enables, the bench catches
  8 and the equivalence tool refuses the other 5 against release 1.1's
  netlist ([runs/gating_rtl.rst](runs/gating_rtl.rst)). One of those five,
  the reserved-opcode counter kept through `rst_h_n`, is a behaviour that a
  port shows and the locked bench does not test: `make opcode-reset-test`, a
  bench of its own on the locked bench's drivers, catches it, and CI runs it.
- The message model, the picker model and the reference model follow the
  RTL's rules, with 14 broken variants caught.
- Setup, hold and gating slack in `func` and `shift` at SS, TT and FF on the
  extracted layout, port budgets, clock slew, electrical rules, crossings,
  equivalence of the final netlist with the RTL, placement, routing with no
  router violation, the power grid, 2.51% static IR drop, the die-area goal,
  DRC and LVS.
- The power target: 34.6% below release 1.1 less the SRAMs, on the same
  workload and activity method. The sign-off's power figure takes each net's
  simulated activity, gated clock nets included, so it measures the gating
  (release 1.1's record shows this on the divider gates).
- The project's own checks: clock insertion, skew and offsets per clock with
  gated and ungated sinks, the clocks in phase after `div_sync` in the RTL and
  on the final netlist, the timing of every pair of clocks in both modes, SLVT
  share, the floorplan and scan targets at 52% on the new outline, a scan
  shift through all 16 chains, a four-state run with no unknown control output
  after reset, and the spare cells.
- Hand-off views whose inputs' hold is no more optimistic than the block's own
  timing at any port, mode and corner (the host inputs read up to 6 ps too
  much in release 1.1), with a top check that compares every port and fails
  on an optimistic view (`make top-check-selftest`).
- The metal-only ECO stage on the new layout, and the `frozen` check's count
  of added cells, traced to the spare tie-high cells that the proof connects
  for the first time.

The whole sign-off run `signoff-6613cd6` gave **SIGNOFF PASS** in both modes,
and every project check passed on the same layout. Nothing stands in
`signoff/pending` or `tb/pending`.

Open:

- Hold buffers rose from 4,503 to 7,480, most of the new ones at input ports
  and scan inputs. The port budgets count from each clock's mean arrival,
  which the earlier gated sinks pull ahead of the ungated port registers by
  3 to 6 ps, so input hold paths have that much less. That explains part of
  the rise; the rest is not traced. Setup margin fell from +157 to +60 ps, on
  the picker loop.
- The DRC deck ran on 76 of the die's 378 windows, drawn by the sign-off
  command, and the SRAM macros are black boxes with a typical timing view
  only, so their timing, power and DRC figures are estimates.
- Three mutants of the sign-off's draw survive, as in release 1.1. The
  verification page gives, for each, the reason no port sees it; none is
  proved.
- The top check of release 1.2's hand-off set fails on two points (run
  `release-51b9100`, integration notes). The slow functional view's setup arc of
  `host_rdata_ready` is 17.9 ps larger than the block's own path, so the host
  inputs' group reads 33.9 ps less setup slack at the top than in the block,
  against the check's 25 ps; the error is on the safe side and its cause is
  not traced. And `scan_out[11]` reads 0.15 ps more hold at the top than in
  the block beyond the 0.5 ps output margin that the top must keep, because
  the views' clock-to-output arcs carry no derate; the integration notes ask
  the top for 0.7 ps at the scan outputs. Every other port agrees, and every
  input's hold view is now no more optimistic than the block.
- Hold repair in the ECO stage inserted buffers with no end under its margin;
  the cause is not known (hold classes record).
- The picker model holds three lines to stay within its time limit.
- The metal-only ECO stage repairs no timing, and the router may move a
  neighbour's wires, which the stage reports. `make handoff` writes the views
  of the released layout only, not of a variant.

The whole sign-off command is `signoff run signoff/trieste_mps.toml`; `make
signoff` rebuilds everything from a clean checkout first and then runs the
project's own checks. The run records are in [runs/](runs/).

## Floorplan

![Placed cells of trieste_mps by unit, with the eight SRAMs and the spare clusters](doc/placement.png)

The placed cells of run `signoff-6613cd6`, coloured by unit, with the 43 spare
clusters as black marks (`make placement-picture`). The write buffer's and the
read buffer's SRAMs stand at the north-west and north-east corners with the
media port's registers beside them under its data pins, the partition state
and the read window lie in the west, the write window in the centre-west
around the queues' small SRAMs, the line match fills most of the east half,
and the host link runs along the south edge and up beside the read buffer.
The integration notes describe the pins, the power grid, the spares by region
and the hand-off views.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
open tools on this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which judges the design. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the landing checks: bench, mutants, synthesis, placement, equivalence, early constraints, floorplan, clock-phase and bench self-tests, the reserved-opcode reset test |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, the sign-off's SPEF, SDC, the clock latency and the port reference arrivals in `build/handoff` |
| `make top-check` | after `make handoff`: the hand-off views timed under a top against the block's own timing |
| `make spare-check` | the spare cells of the final layout: count by kind, ties, open outputs, reach from the control units |
| `make metal-eco ECO_CHANGE=eco/FILE.tcl` | after `make signoff`: a metal-only change of the signed-off layout, as a variant with its own sign-off configuration (`signoff/trieste_mps_metal_eco.toml`) |
| `make outline` | derives the outline from a new synthesis by the floorplan rule into `flow/outline.mk` |
| `make gating-proof` | after `make signoff`: the sign-off's equivalence check of the layout against release 1.1's synthesized netlist (`make release-1.1-netlist`) |
| `make gating-slack` | after `make signoff`: the worst clock-gate enable path by unit at SS, TT and FF |
| `make model` | the model checks and the reference model (needs rumur) |

The test command, which CI runs, is `make ci`.

## Documents

- [Specification](doc/plan.rst), with the clocking, resets and floorplan
- [Interface](doc/interface.rst): ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst), with S5 to S7 found after the freeze and G1, G2 for the clock gating
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Runs: [runs/](runs/)
