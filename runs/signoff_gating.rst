Whole sign-off of the gated design
==================================

Run ``signoff-6613cd6``: a clean clone of commit 6613cd6, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record``. The commit holds the RTL
with register clock gating (339 register gates in nine unit instances,
10,931 flops behind them), the outline derived anew from its first synthesis,
the flow's gate placement and split, and the IR feed points of the new die.
Synthesis, the layout flow, the ECO stage, the whole sign-off with
``--record`` and the project's nine own checks ran on one layout. The same
layout, byte for byte in its final DEF and netlist, was built in the working
tree and used for ``make gating-proof`` and the metal-only ECO proof.

Verdict
-------

::

   PASS  placement    4 of 4 items passed, 33 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  slack        42 of 42 items passed, 530 s
   PASS  bench        15 of 15 items passed, 834 s
   PASS  gatesim      24 of 24 items passed, 1029 s
   PASS  power        3 of 3 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  clocks       16 of 16 items passed, 2022 s
   SIGNOFF PASS trieste_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 9 own checks passed

Every check's time is in ``runs/check_times.csv``. The record was renewed,
because the gating moved the recorded figures (table below).

How the layout was reached
--------------------------

The first gated synthesis gave 74,396 cells and 17,970 um2 of cells and
macros, and ``make outline`` derived 488 rows of 4,912 sites from it by the
floorplan rule, a die of 269.6 x 136.1 um (36,683 um2, release 1.1 38,954).
The spare lattice then holds 43 clusters, which ``SPARE_CLUSTERS`` now states.

A first layout on that outline split every gate whose flops spread over
more than 60 um and left three gates with two levels of buffers below them,
among them the write buffer's 256-flop staging gate:

::

   Clock gates: 671 register gates with 10931 flops; repeater levels below a gate: 226 with 0, 442 with 1, 3 with 2

The split was changed to 50 um or more than 64 flops a copy, and the signed
off layout has none with more than one level:

::

   Clock gates: 81 gates with flops spread over more than 50 um or more than 64 flops split, 431 copies added
   Clock gates: 770 register gates with 10931 flops; repeater levels below a gate: 316 with 0, 454 with 1

The new die moved the IR feed points: the lattice of bumps 43.2 um apart
from the core's lower-left corner loses its east VDD column and its north
VSS row, leaving 18 VDD and 21 VSS points. The drop stayed within the limit
(2.51% against 2.62% before), its worst point still at the centre memories.

Release 1.1 against release 1.2
-------------------------------

Both on the workload's activity and the sign-off's own figures. Release
1.1's figures are those of run ``release-9b7e057``
(``runs/power_release_1.1.rst``); ``scripts/power_groups.py`` splits the
power of both runs the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - release-9b7e057
     - signoff-6613cd6
     - change
   * - power, clock network (tree, gates, SRAM clock buffers)
     - 7.924 mW
     - 6.701 mW
     - -15.4%
   * - power, registers
     - 19.910 mW
     - 9.912 mW
     - -50.2%
   * - power, other logic
     - 3.420 mW
     - 3.824 mW
     - +11.8%
   * - power, SRAMs (estimate)
     - 43.906 mW
     - 43.908 mW
     -
   * - power, total
     - 75.159 mW
     - 64.345 mW
     - -14.4%
   * - **power less the SRAMs (target at most 25.00 mW)**
     - 31.253 mW
     - 20.437 mW
     - **-34.6%**
   * - synthesized cells
     - 91,415
     - 74,388
     - -18.6%
   * - placed cells
     - 104,403
     - 90,957
     - -12.9%
   * - cell area
     - 15,518.6 um2
     - 14,769.2 um2
     - -4.8%
   * - die area
     - 38,954 um2
     - 36,683 um2
     - -5.8%
   * - flops behind a register gate
     - 0
     - 10,931 of 20,237 (54.0%), 339 gates, 770 with the copies
     -
   * - hold buffers in the final netlist
     - 4,503
     - 7,480
     - +66%
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (max)
     - 267 / 278 / 272 ps
     - 293 / 305 / 291 ps
     -
   * - skew within each clock at SS
     - 17 / 28 / 12 ps
     - 32 / 46 / 27 ps
     -
   * - largest offset between the clocks' mean arrivals
     - 9.8 ps
     - 5.8 ps
     -
   * - worst setup slack (``func`` at SS)
     - 0.157440 ns
     - 0.060218 ns
     -
   * - worst hold slack
     - 0.005776 ns (``shift`` at FF)
     - 0.009853 ns (``func`` and ``shift`` at FF)
     -
   * - IR drop
     - 2.62%
     - 2.51%
     -

Insertion, skew and offsets are those of ``make clock-report`` with the
sign-off's SPEF, where gated and ungated sinks are measured alike:

::

   clock    sinks     count      min     mean      max     skew  result
   clk_core registers 15649    260.9    276.6    292.9     32.0  PASS
   clk_core  ungated   6270    267.1    280.1    292.9     25.8
   clk_core  gated     9379    260.9    274.3    289.7     28.8
   clk_h    registers  3396    259.6    282.4    305.1     45.5  PASS
   clk_h     ungated   1876    259.6    283.2    305.1     45.5
   clk_h     gated     1520    261.5    281.4    296.9     35.4
   clk_dfi  registers  1235    264.2    277.6    291.3     27.2  PASS

Registers drop to half, because 54% of the flops take no clock edge while
they hold. The clock network falls less, since the tree above the gates
still runs and the 770 gates add 0.44 mW. Other logic rises by 0.4 mW, with
about 3,000 more hold buffers among it (not split further).

The worst setup path is the picker loop (``u_write_window.entry_free[1]`` to
``entry_free[27]``), which lost 97 ps on the smaller die with the gates among
its flops. Release 1.2 meets timing with 60 ps to spare there.

Judged at placement
-------------------

The gating was judged before routing on the flow's stage reports of the
same run: the placed design with the scan chains stitched, the gates at
their flops, 5% OCV and the constraints' uncertainties, at SS (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core`` setup / hold
     - ``clk_h``
     - ``clk_dfi``
     - ``shift``
     - picker loop
   * - detailed placement, ideal clocks, before hold repair
     - +49.1 / -17.4
     - +229.1 / -14.0
     - +353.1 / +2.5
     - (not timed)
     - +75.6
   * - after the tree and its repair
     - +35.8 / +6.4
     - +198.4 / +6.0
     - +222.4 / +9.6
     - +1,095.2 / +6.0
     - +44.9

The tree builder reported a latency of 276.9 to 302.5 ps over the leaves,
with the gated and ungated sinks of each clock together, and no gate with
more than one buffer level below it. The power estimate after the tree
(``4_1_cts_power.rpt``, SS, the layout tool's default activity, not the
workload's) read 83.8 mW with the memories' 18.5 mW, against 100.2 mW for
release 1.1's tree stage read the same way (``runs/gating_flow.rst``), so the
layout was routed. The sign-off's figure on the workload is the one the
target counts from (above).

Gating slack
------------

The worst enable path into each unit's gates, at placement (the flow's
report ``3_5_place_dp_gating.rpt``, placement estimate, ideal clocks, slow
corner) and at sign-off (``make gating-slack`` on the run's timing tables,
extracted parasitics, propagated clocks), in ps:

.. list-table::
   :header-rows: 1

   * - unit
     - gates (sign-off)
     - placement setup / hold
     - sign-off setup SS / hold FF
     - worst setup path at sign-off
   * - ``u_line_match``
     - 155
     - +299.1 / +95.8
     - +191.2 / +115.7
     - ``req_flush`` to a write-address gate
   * - ``u_host_link``
     - 73
     - +451.3 / +62.6
     - +368.0 / +82.4
     - ``req_flush`` to a return place's gate
   * - ``u_read_window``
     - 257
     - +529.8 / +62.1
     - +567.2 / +69.9
     - ``age_step`` to an age gate
   * - ``u_write_window``
     - 270
     - +595.7 / +58.3
     - +504.4 / +63.5
     - ``entry_free[21]`` to its fields' gate
   * - ``u_read_queue``
     - 6
     - +571.5 / +213.9
     - +563.9 / +147.3
     - the phase counter to the status gate
   * - ``u_write_buffer``
     - 4
     - +1,615.3 / +93.3
     - +1,581.7 / +107.8
     - ``h_phase0`` to the staging gate
   * - ``u_media_port``
     - 1
     - +1,318.9 / +124.2
     - +1,345.2 / +132.3
     - the ``clk_h`` reset synchronizer to the drop counter's gate
   * - ``u_csr``
     - 4
     - +1,696.1 / +75.9
     - +1,701.1 / +83.6
     - the ``clk_h`` reset synchronizer to the ``T_WRITE`` gate
   * - divider gates
     - 2
     - +380.5 / +79.0
     - +165.7 / +166.0
     - ``div_sync`` to the ``clk_dfi`` gate

No enable is near its limit. The line match loses most from placement to
sign-off (108 ps): once the tree is built its gates take the clock ahead of
their flops, and ``req_flush`` fans out to all 155 of them.

Not explained, and not checked
------------------------------

* The hold buffers rose from 4,503 to 7,480. By class at the tree stage the
  input-port ends under the margin rose from 627 to 857 and the scan SI ends
  from 10 to 168, and at global routing the input-port ends from 114 to 539.
  The port budgets count from the mean arrival of all of a clock's
  registers, which the gated sinks (``clk_core`` mean 274.3 ps) pull ahead
  of the ungated port registers (280.1 ps), so an input's hold path has
  about 3 to 6 ps less than in release 1.1. That accounts for part of the
  rise. The rest (the smaller die's port nets, the scan SI class) is not
  traced.
* DRC ran on 76 of the die's 378 windows, as the sign-off draws them.
* SRAM power and timing rest on typical-only views (estimates).
