# Trieste-MPS

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller: a flat ASAP7 block at 900 MHz with on-block 2:1
and 4:1 clock dividers, two 64-entry command queues, a write and a read line
buffer on eight SRAM macros, and a 1:4 DFI-style media port that moves one
64-byte line per 225 MHz cycle (14.4 GB/s). Every core cycle its picker issues
the oldest command that the media's partition rules allow.

![Layout of trieste_mps](doc/layout.png)

## Targets and results

Figures from the layout of the frozen RTL (commit a56d9e8), built from a clean
checkout by `make eco` and judged, with the bench of commit 08726ae, by the
whole `signoff run` recorded in [runs/signoff_final.rst](runs/signoff_final.rst)
(run `signoff-08726ae`).
SRAM timing and power rest on the macros' typical-only views, so figures that
involve them are estimates.

| target | limit | measured | judged by |
|---|---|---|---|
| setup, `func` at SS (all three clocks) | >= 0 | +57 ps (+313 ps at FF) | sign-off slack |
| hold, `func` and `shift` at SS, TT and FF | >= 0 | +8 ps (FF), +30 ps (SS) | sign-off slack |
| setup, `shift` at SS (100 MHz) | >= 0 | +1.10 ns | sign-off slack |
| sustained workload | >= 14.4 GB/s | 14.401 GB/s | bench `workload` |
| idle read latency | <= 12 core cycles | 8 | bench `latency` |
| insertion delay at SS, `clk_core` | <= 350 ps | 278 ps (mean 270) | `make clock-report` |
| insertion delay at SS, `clk_h` / `clk_dfi` | <= 420 ps | 298 / 294 ps | `make clock-report` |
| skew within each clock at SS | <= 80 ps | 17 / 37 / 25 ps | `make clock-report` |
| offset between mean arrivals at SS | <= 40 ps (plan) | 10.5 ps | `make clock-report` |
| clocks in phase after `div_sync` | first core edge | yes, at all four phases | `make check-clock-phase` |
| SLVT share of cells | <= 32% | 0.9% | `make vt-share` |
| static IR drop per rail | <= 3% | 2.63% (18.4 mV) | sign-off ir |
| utilization at the floorplan | 52% | 52.0%, core 273.1 x 136.1 um | `make check-floorplan` |
| synthesized cells | <= 150,000 (1.5 x planned) | 90,344 (107,841 placed) | sign-off size |
| signal layers | M1 to M7 | M2 to M7, M8/M9 power only | sign-off routing |
| DRC, LVS | clean | clean | sign-off drc, lvs |
| scan | 16 chains, each in one clock tree | 16 chains of 1,131 to 1,301 flops | `make scan-shift` |
| control outputs known after reset | no X | 13 of 13 known | `make xcheck` |
| coverage | >= 90% lines and branches | 99.7% / 99.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |

## Status

The RTL is frozen at commit a56d9e8: a core of 273.1 x 136.1 um (37,168 um2)
in a die of 277.5 x 140.4 um (38,954 um2) at 52.0% starting utilization,
with 90,344 synthesized cells and 20,245 flops. Since the freeze only the
bench, the documents and the scripts around them have changed.

Closed:

- Every rule of the specification at the ports, in 12 bench runs on the RTL
  and on both netlists from random starts, with 99.7% line and 99.5% branch
  coverage and 29 of 30 and 18 of 20 mutants caught.
- Setup and hold in `func` and `shift` at SS, TT and FF on the extracted
  layout, port budgets, clock slew, electrical rules, crossings, equivalence
  of the final netlist with the RTL, placement, routing with no router
  violation, the power grid, 2.63% static IR drop, DRC and LVS.
- The project's own checks: clock insertion, skew and offsets per clock, the
  clocks in phase after `div_sync`, SLVT share, the floorplan and scan
  targets, a scan shift through all 16 chains and a four-state run with no
  unknown control output after reset.

The whole sign-off run `signoff-08726ae` gave **SIGNOFF PASS** in both
modes, and every project check passed on the same layout. Nothing stands in
`signoff/pending` or `tb/pending`.

Open:

- A write held off below the watermark by reads to other tile pairs is
  bounded by the watermark only, since aging orders the commands of one tile pair
  (specification, Picking).
- The picker model and the reference model still age reads only, so the
  aging of writes rests on the bench alone.
- The DRC deck ran on a fifth of the die's windows, drawn by the sign-off
  command, and the SRAM macros are black boxes with a typical timing view
  only, so their timing, power and DRC figures are estimates.
- Three mutants survive: each changes state that no port can see, but no
  proof has shown that.

The whole sign-off command is `signoff run signoff/trieste_mps.toml`; `make
signoff` rebuilds everything from a clean checkout first and then runs the
project's own checks. The run records are in [runs/](runs/).

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
open tools on this machine's kind (Verilator, Yosys, OpenROAD, KLayout), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which judges the design. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make ci` | the landing checks: bench, mutants, synthesis, placement, equivalence, early constraints, floorplan and clock-phase checks |
| `make synth`, `make place`, `make final` | synthesis, layout through placement, layout to GDS |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, the sign-off's SPEF, SDC and the port reference arrivals in `build/handoff` |
| `make model` | the two model checks and the reference model (needs rumur) |

The test command, which CI runs, is `make ci`.

## Documents

- [Specification](doc/plan.rst), with the clocking, resets and floorplan
- [Interface](doc/interface.rst): ports, registers and outcomes
- [Units](doc/units.rst)
- [Constraints](doc/constraints.rst)
- [Verification](doc/verification.rst) and [models](doc/models.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [The project's own sign-off scripts](doc/signoff_scripts.rst)
- Runs: [runs/](runs/)
