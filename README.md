# Trieste-MPS

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller: a flat ASAP7 block with on-block 2:1 and 4:1
clock dividers, two 64-entry command queues, a write and a read line buffer on
eight SRAM macros, and a 1:4 DFI-style media port that moves one 64-byte line
per media cycle. Every core cycle its picker issues the oldest command that
the media's partition rules allow. Registers that hold their value take no
clock edge: 339 clock gates clock 54% of its flops. The block comes in two
speed grades from the same RTL: 900 MHz, the main product, which moves
14.4 GB/s at the media port, and 1000 MHz, which moves 16.0 GB/s.

![Layout of trieste_mps, 900 MHz grade](doc/layout.png)

## Release 1.3

Release 1.3 is commit 761b0ae. A clean clone of it, with an empty build folder,
ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check` for the 900 MHz grade and then the same with `GRADE=1000` (runs
`release-761b0ae` and `release-1000-761b0ae`, recorded in
[runs/release_1.3.rst](runs/release_1.3.rst)). Both grades
gave **SIGNOFF PASS** with the release bars, 29 checks passed in `func` and
`shift` at SS, TT and FF (the record's 17 figures among them), all 11
project checks passed on the same layout, and each hand-off set has 13
files. The top check passed on the 900 MHz grade's views and failed on seven input hold comparisons, by 0.01 to
0.09 ps, on
the 1000 MHz grade's (Status, Open). Every figure below equals the release
runs', whose layouts are byte for byte those of the record runs. CI
(`.ci/run` with an empty `HOME`, clean clone of d409e74) passed 21 of 21
steps in 1,227 s.

Release 1.3 adds the 1000 MHz speed grade and closes release 1.2's open items
on hold repair and the views. The RTL, the testbench (locked as release 1.1
left it), the specification's rules and the 900 MHz grade's locked limits are
those of release 1.2.

Changed since 1.2:

- The speed grade is one input of the flow. `GRADE=1000` on make builds the
  1000 MHz grade into `build/grade_1000`: the sign-off level
  `trieste_mps_1000` with its own locked limits (1.000 / 2.000 / 4.000 ns,
  port budgets 1.60 ns media, 1.00 ns host, 1.10 ns AXI4-Lite, 0.50 ns
  `div_sync`), the design file `design_1000.json` at 1.000 ns, an outline
  from its own synthesis (488 rows x 4,922 sites, a die of 270.108 x
  136.080 um) and its own hand-off set `trieste_mps_1000*`. Both grades read
  the period and budgets from one table (`constraints/grades.sdc`), and the
  900 MHz constraints read back equal to release 1.2's. Synthesis at
  1,000 ps closed the picker loop without an RTL change (+44.7 ps on the
  worst `clk_core` path at placement); the loop region and SLVT on the loop
  were tried and not kept ([runs/grade_1000_trial.rst](runs/grade_1000_trial.rst)).
- Hold repair: each SRAM's clock buffer hangs where the memory's clock meets
  the mean clock of its feeders, the scan chains follow the clock leaves
  latest first, and the ECO stage repairs only ends under its margin (it had
  padded ends that already met it). The 900 MHz grade's hold buffers fell
  from 7,480 to 5,760 and its setup rose from +60 to +75 ps
  ([runs/hold_classes_1.2.rst](runs/hold_classes_1.2.rst),
  [runs/eco_hold_repair.rst](runs/eco_hold_repair.rst)).
- Views: the hand-off session times the inputs of a gate on one net one by
  one, as the sign-off does. That removed the 17.9 ps setup error of
  `host_rdata_ready` and 6 ps of hold error on the AXI4-Lite inputs. The
  views' clock-to-output arcs read up to 0.65 ps more hold than the block,
  from the clock pin's ideal ramp, so the top check counts 1.0 ps of output
  hold margin and the integration notes ask the top for it
  ([runs/view_hold.rst](runs/view_hold.rst)).
- New checks: `make loop-slack` holds the picker loop to 40 ps of setup,
  gating slack is an own check of `make signoff`, and `make
  pick-order-test` checks every pick against the oldest-eligible rule,
  which the locked bench does not check.
- The 900 MHz layout moved after placement (tree, hold repair, scan order),
  so its record was renewed in run `signoff-89c4db8`, and its latency report
  and port reference arrivals are new ([runs/signoff_1.3.rst](runs/signoff_1.3.rst)).

Signed off: both grades of the block `trieste_mps` from RTL to GDS in both
modes, the 900 MHz grade in run `signoff-89c4db8` and the 1000 MHz grade in
run `signoff-1000-ca8b1cd` (figures below), each again in the release run on
the same layout, and each grade's hand-off set from `make handoff`: GDS, LEF
abstract, routed netlist with the spares, Liberty of `func` and `shift` at SS
and FF, the sign-off's SPEF at both corners, the SDC of both modes, the
per-clock latency report and the port reference arrivals. The [integration
notes](doc/integration.rst) say which files belong to which grade.

Open: the items under Status below.

To rebuild release 1.2: `git checkout 51b9100`, link `build/` to an empty
folder, then `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check`.

## Targets and results

Figures of the record runs: `signoff-89c4db8` (900 MHz, commit 89c4db8) and
`signoff-1000-ca8b1cd` (1000 MHz, commit ca8b1cd, the same design and flow),
each the whole `make signoff SIGNOFF_ARGS=--record` of its grade, built from
an empty layout folder and followed by the project's own checks on the same
layout ([runs/signoff_1.3.rst](runs/signoff_1.3.rst), figures in
`runs/signoff.csv`). The release runs rebuilt both layouts and matched these
figures (Release 1.3). SRAM timing and power rest on the macros'
typical-only views, so figures that involve them are estimates.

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
| insertion delay at SS, `clk_core` | <= 350 ps | 291 ps | 296 ps | `make clock-report` (sign-off SPEF) |
| insertion delay at SS, `clk_h` / `clk_dfi` | <= 420 ps | 298 / 287 ps | 306 / 293 ps | `make clock-report` |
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

The RTL was frozen at commit a56d9e8 and signed off in run `signoff-08726ae`.
A reading of that design found three faults (design review S5 to S7), which
changed the specification and the RTL (release 1.0). Release 1.1 added spare
cells, the metal-only ECO stage and views of both modes. Release 1.2 added
register clock gating (design review G1 and G2). Release 1.3 adds the
1000 MHz speed grade, reviewed before its design work (design review F1 to
F5).

Closed:

- Every rule of the specification at the ports, in the locked testbench's 12
  runs on the RTL and on both netlists of each grade, at each grade's period,
  with 100% line and branch coverage and 29 of 30 and 18 of 20 mutants
  caught. A bench of its own checks every pick against the oldest-eligible
  rule, and fails on a picker that takes its entries by group.
- Both grades: setup, hold and gating slack in `func` and `shift` at SS, TT
  and FF on the extracted layout, port budgets, clock slew, electrical
  rules, crossings, equivalence of the final netlist with the RTL,
  placement, routing with no router violation, the power grid, IR drop, the
  goals (die area, 14.4 and 16.0 GB/s, latency 8), DRC and LVS.
- The picker loop at 1000 MHz, with 64.3 ps at sign-off and the RTL
  unchanged.
- The power target in both grades: 20.35 and 21.64 mW less the SRAMs,
  against 25.0 mW.
- The project's own checks in both grades: clock insertion, skew and offsets
  with gated and ungated sinks, the clocks in phase after `div_sync` in the
  RTL and on the grade's final netlist, the timing of every pair of clocks,
  SLVT share, the floorplan at 52% with the pin order, a scan shift through
  all 16 chains, a four-state reset run, the spare cells, the loop slack and
  the gating slack.
- Release 1.2's top check misses: the views now time the shared inputs of a
  gate as the sign-off does, and the output margin is 1.0 ps.
- Release 1.2's hold buffers: each class is counted with its cause, and two
  causes are fixed. The ECO stage's extra buffers came from the router's
  padding of ends that already met the margin, which the stage no longer
  asks for.

Open:

- Hold buffers stay above release 1.1's 4,503: 5,760 at 900 MHz and 4,707 at
  1000 MHz. The input-port class is not fixed (the port registers sit on
  leaves up to 12.6 ps after the register that their budgets count from),
  and the SRAM class is reduced only; why the two grades differ by 18% is
  not traced.
- The 1000 MHz grade's setup margin is +37.3 ps, on a path from the read
  queue to the line match that the hold fixes cost 39 ps (cause not
  traced). With it the spare reach is 11 um at the least margin and 25 um on
  the picker loop, so a metal-only fix farther from its spare needs
  base-layer changes in that grade (integration notes).
- The DRC deck ran on the windows that the sign-off command draws, and the
  SRAM macros are black boxes with a typical timing view only, so their
  timing, power and DRC figures are estimates.
- The top check of the 1000 MHz grade's views fails on seven input hold
  comparisons, where the views read 0.01 to 0.09 ps more hold than the
  block's own timing. The integration notes ask the top for 0.1 ps of hold
  margin at every input of that grade; the check's limit is unchanged.
- Three mutants of the sign-off's draw survive, as in release 1.1; none is
  proved harmless.
- The oldest-eligible test leaves aging, reserved pairs, the even-cycle rule,
  forwarded reads and resets under traffic out, and runs on the RTL only.
- The picker model holds three lines to stay within its time limit.
- The metal-only ECO stage repairs no timing, and its proof was not repeated
  on release 1.3's layouts. `make handoff` writes the views of the released
  layouts only.
- A flow change of release 1.2's session that freed the shift-mode test
  enables only where the timer leaves registers untimed was lost with its
  branch and is not in this release.

The whole sign-off commands are `signoff run signoff/trieste_mps.toml` and
`signoff run signoff/trieste_mps_1000.toml`; `make signoff` (with `GRADE=1000`
for the faster grade) rebuilds everything from a clean checkout first and
then runs the project's own checks. Nothing stands in `signoff/pending` or
`tb/pending`. The run records are in [runs/](runs/).

## Release 1.2

Release 1.2 is commit 51b9100. A clean clone of it, with an empty build
folder, ran `make signoff SIGNOFF_ARGS=--release`, `make handoff` and `make
top-check` (run `release-51b9100`, recorded in
[runs/release_1.2.rst](runs/release_1.2.rst)): **SIGNOFF PASS** with the
release bars, 29 checks passed in `func` and `shift` at SS, TT and FF (the
record's 17 figures among them), all 9 project checks passed on the same
layout, and the hand-off set has 13 files. The top check of the views failed
on two of its points, a pessimistic setup view of one host input and 0.15 ps
of hold on one scan output beyond the output margin, both closed in release
1.3. Every figure of its record equals the release run's, whose layout is
byte for byte that of run `signoff-6613cd6`. Later commits add records, documents, a test of the
reserved-opcode counter with its CI steps, and a pin-order item of the
floorplan check; the design, the flow and the constraints are those of
51b9100. Its figures are in [runs/signoff_gating.rst](runs/signoff_gating.rst).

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
with register clock gating, in run `signoff-6613cd6` and
again in the release run on the same layout, and the hand-off set of `make
handoff`: GDS, LEF abstract, routed netlist with the spares, Liberty of `func`
and `shift` at SS and FF, the sign-off's SPEF at both corners, the SDC of both
modes, the new per-clock latency report and the port reference arrivals,
with the top check's two misses. The
[integration notes](doc/integration.rst) say how to use them.

Its open items are listed in its record; release 1.3 closed the top check's
two misses, traced the hold buffers and the ECO stage's padding, and keeps
the rest (Status).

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

## Floorplan

![Placed cells of trieste_mps by unit, with the eight SRAMs and the spare clusters](doc/placement.png)

The placed cells of the 900 MHz grade, coloured by unit, with the 43 spare
clusters as black marks (`make placement-picture`); placement is the same in
release 1.2 and in run `signoff-89c4db8`. The write buffer's and the read
buffer's SRAMs stand at the north-west and north-east corners with the media
port's registers beside them under its data pins, the partition state and
the read window lie in the west, the write window in the centre-west around
the queues' small SRAMs, the line match fills most of the east half, and the
host link runs along the south edge and up beside the read buffer. The
1000 MHz grade's pictures are [doc/placement_1000.png](doc/placement_1000.png)
and [doc/layout_1000.png](doc/layout_1000.png): its read window lies in the
south-west and its write window in the centre. The integration notes
describe the pins, the power grid, the spares by region and the hand-off
views.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
open tools on this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which judges the design. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off. Every target takes `GRADE=1000` for the faster grade, which
builds in `build/grade_1000`.

| command | what it does |
|---|---|
| `make ci` | the landing checks: bench of both grades, mutants, synthesis, placement, equivalence, early constraints, floorplan, clock-phase and bench self-tests, the reserved-opcode and oldest-eligible tests |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's 11 own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per mode and corner, netlist, the sign-off's SPEF, SDC, the clock latency and the port reference arrivals in `build/handoff` (`build/grade_1000/handoff`) |
| `make top-check` | after `make handoff`: the hand-off views timed under a top against the block's own timing |
| `make loop-slack` | after `make signoff`: the picker loop's setup at SS against 40 ps |
| `make pick-order-test` | the oldest-eligible pick test on the RTL at both periods, in both simulators |
| `make spare-check` | the spare cells of the final layout: count by kind, ties, open outputs, reach from the control units |
| `make metal-eco ECO_CHANGE=eco/FILE.tcl` | after `make signoff`: a metal-only change of the signed-off layout, as a variant with its own sign-off configuration (`signoff/trieste_mps_metal_eco.toml`) |
| `make outline` | derives the outline from a new synthesis by the floorplan rule into `flow/outline_GRADE.mk` |
| `make gating-proof` | after `make signoff`: the sign-off's equivalence check of the layout against release 1.1's synthesized netlist (`make release-1.1-netlist`) |
| `make gating-slack` | after `make signoff`: the worst clock-gate enable path by unit at SS, TT and FF |
| `make model` | the model checks and the reference model (needs rumur) |

The test command, which CI runs, is `make ci`.

## Documents

- [Specification](doc/plan.rst), with the clocking, speed grades, resets and floorplan
- [Interface](doc/interface.rst): ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst), with S5 to S7 found after the freeze, G1 and G2 for the clock gating, F1 to F5 for the 1000 MHz grade
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Runs: [runs/](runs/)
