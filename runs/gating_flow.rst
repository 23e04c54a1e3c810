Layout flow for register clock gating (release 1.2): stand-in and trial runs
=============================================================================

**Every figure on this page belongs to a stand-in netlist or to a trial of
the gated RTL in progress, not to the design.** Release 1.2's gated RTL
(Trieste-MPS specification, Register clock gating) had not landed when the
flow for it was written. To try the flow's
mechanics, release 1.1's RTL was synthesized with synthesis's own inference
of clock gates on ``ICGx4_ASAP7_75t_L`` (at least 8 bits a gate). Inference
gates what the plan keeps ungated (the picker loop's state, the port
registers), so the stand-in's timing, hold repair and power are not the real
design's. The figures show what the flow does with register gates.

Runs
----

``standin-7e9043b``
    Branch ``flowg`` at commit 7e9043b, from an empty build folder, with
    ``NUM_CORES=4``. The stand-in netlist was given to the Makefile as
    ``NETLIST=`` with make's ``-o``, and the stages ran on the outline that
    the floorplan rule derives for it (``CORE_ROWS= CORE_SITES=``) with
    ``SPARE_CLUSTERS=43``, up to ``make final``. The synthesis script of the
    stand-in is the project's synthesis script with one added call for the
    gate inference; it stays in the build folder and is not committed.
``standin-arrival``
    The same, up to the tree, with ``SCAN_LEAF_ORDER=arrival``.
``rel11-cts``
    Release 1.1's own layout at the same stage, the tree stage database of
    run ``release-9b7e057``, read for comparison only; its base layout's
    final report gives the routed release 1.1 figures below.
``rtl-trial-0003d10``
    The gated RTL in progress, at the flow of commit 0003d10 (see the trial's
    section).

Stand-in netlist
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 synthesis (run ``release-9b7e057``)
     - stand-in
   * - cells
     - 91,423
     - 74,537
   * - registers
     - 20,237
     - 20,237
   * - standard-cell area
     - 12,839.3 um2
     - 11,709.6 um2
   * - clock gates
     - 2 (dividers)
     - 2 + 814 inferred, 10,988 flops behind them (54.3% of flops)

By unit (a gate that synthesis inferred at the top counts to the unit of most
of its flops): ``u_line_match`` 263 gates with 4,196 flops, ``u_write_window``
192 with 2,624, ``u_read_window`` 192 with 2,496, ``u_partition_state`` 132
with 1,147, ``u_picker`` 18 with 254, ``u_write_buffer`` 16 with 256,
``u_read_queue`` 1 with 15. Inference puts 8 to 16 flops behind a gate.

Outline
-------

``make outline`` on the stand-in (written into a file in the build folder,
not into ``flow/outline.mk``):

::

   outline: 488 rows of 4942 sites, core 266.868 x 131.760 um (aspect 2.025),
   die 271.188 x 136.080 um = 36903.3 um2, utilization 52.00%

The die is 5.3% smaller than release 1.1's 38,955 um2, within the locked
area. On it:

* The floorplan check (``make check-floorplan``) passed 58 of 58: 52.0% at
  the floorplan, aspect 2.025, all 1,937 pins on their interface's edge,
  the media data above their macros, the host buses under their halves, the
  sixteen chains each in one clock domain, every register gate's test
  enable on ``scan_en``.
* Pins: without the pin order, the pin placer kept every pin on its edge
  and the four ordered media data groups in order, but reordered the other
  groups against release 1.1 (124 of 145 pins on the west edge, 164 of 1,192
  on the north, 329 of 600 on the south stood elsewhere in the sequence).
  With ``flow/pin_order.txt`` applied, every pin stands on release 1.1's edge
  in release 1.1's order.
* Spares: the 30 um lattice is 9 x 5 at 29.65 x 26.35 um with 43 clusters
  (release 1.1: 10 x 5, 46); lattice cells r4c0 and r4c8 have no row with
  room. The largest reach from a control-unit register is 28.8 um. The
  spare check passes with the plan of 43 and failed with the old constant
  of 46, which is why the count is now a setting.
* IR feed points: ``flow/feed_points.py`` on the placed DEF gives 21 VDD
  and 21 VSS points, each on a strap of its net; the top row of VSS points
  (y = 135.76 um) no longer fits the core. ``--check`` against
  ``signoff/trieste_mps.common.toml`` fails, as it must for a new die, and
  passes on release 1.1's final DEF.

Clock tree
----------

After global placement each gate moved to its flops' centroid, 11.9 um on
the mean and 123.5 um at most; the widest gate's flops span 238.2 um (x plus
y). Before the tree, 30 gates whose flops span over 60 um got 44 copies.
After the tree:

::

   Clock gates: 858 register gates with 10988 flops; repeater levels below a gate: 628 with 0, 230 with 1

In an earlier run of the same netlist without the split (and without the
pin order), the tree had left five gates with two levels and one with three,
their flops spanning 100 to 218 um, while every gate within 73 um had one
level at most. The tree builder's ``-clone_clock_gates`` copied no gate on
this netlist, so the flow splits them itself.

Clock report (``scripts/clock_report.tcl``) of the tree stage, from the
placement estimate, and of the routed layout, from the layout tool's
extraction, at SS (ps):

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - count
     - tree stage min / mean / max, skew
     - routed min / mean / max, skew
   * - ``clk_core`` registers
     - 15,649
     - 298.2 / 313.1 / 326.4, 28.2
     - 263.5 / 280.6 / 297.3, 33.8
   * - ungated
     - 4,917
     - 308.2 / 314.4 / 324.7, 16.4
     - 274.9 / 282.6 / 292.3, 17.4
   * - gated
     - 10,732
     - 298.2 / 312.4 / 326.4, 28.2
     - 263.5 / 279.8 / 297.3, 33.8
   * - ``clk_h`` registers
     - 3,396
     - 317.7 / 332.3 / 355.1, 37.3
     - 277.8 / 291.1 / 309.0, 31.2
   * - ungated
     - 3,140
     - 317.7 / 330.7 / 355.1, 37.3
     - 277.8 / 289.9 / 307.3, 29.5
   * - gated
     - 256
     - 349.4 / 351.5 / 353.9, 4.4
     - 304.0 / 305.9 / 309.0, 5.0
   * - ``clk_dfi`` registers (none gated)
     - 1,235
     - 309.8 / 314.9 / 324.0, 14.2
     - 270.7 / 281.5 / 290.7, 20.0

Offsets between the means: 19.2, 1.8 and -17.3 ps at the tree stage, 10.4,
0.8 and -9.6 ps routed. Every figure is within the targets (insertion 350 and
420 ps, skew 80 ps, offsets 40 ps), at FF too. The memories stay off the
tree and get their own buffers as before; the divider gates keep their fixed
place. The sign-off's rule for registers on port paths (within 30 ps of
their mean) was not run: no sign-off ran on the stand-in.

Scan
----

The 16 chains stay in their domains (12 on ``clk_core``, 3 on ``clk_h``, 1
on ``clk_dfi``) and meet 1,718 leaves after the restitch, 1,275 of them
gate outputs, with 1,702 leaf changes along them against 16,998 as
stitched. No chain
mixes trees; the restitch stops if one does. Flop to flop, the chains are
257 mm as stitched and 71 mm ordered by leaf (``met``). With
``SCAN_LEAF_ORDER=arrival`` (run ``standin-arrival``) they are 99 mm, the
shift SI ends under the 5 ps hold margin fall from 198 to 51, and the tree
stage inserts 4,482 hold buffers instead of 4,630. The flow keeps ``met``.

Shift mode
----------

``report_checks`` to the scan input of a flop behind a register gate
(``u_write_buffer.g_write.fetch_low_q[0]``, behind ``clockgate$_1`` on
``clk_h``'s tree), in shift at the fast corner, on the tree stage's layout
with the placement estimate:

* OpenROAD's OpenSTA, the shift constraints as written (``scan_en`` and
  ``scan_mode`` held at 1): ``No paths found``; the gate passes no edge.
* The same with the flow's shift mode (test enables free, scan enables and
  scan-out gates held at 1): a hold path from ``fetch_low_q[13]`` with
  20.10 ps of slack, the clock through ``u_gate_h`` and ``clockgate$_1``.
* The layout tool read the same path with 20.10 ps in both cases, since
  its timer passed the edge of a gate whose test enable is held at 1.

So the change matters to OpenSTA, which the flow must not count on to
differ. In the flow's own shift timing after the tree the worst hold is
+5.2 ps and the worst setup +1,094.8 ps. OpenSTA, with the test enables free
and the placement estimate, also reported hold on three data pins of
``u_csr.write_byte`` (-8.5 ps) that the layout tool does not check in shift;
that reading was not followed further.

Timing and gating slack
-----------------------

Setup and hold at the slow and fast corners, with scan stitched, the gates,
the derates (5%) and the uncertainties of the constraints (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core``
     - ``clk_h``
     - ``clk_dfi``
     - shift
     - picker loop
   * - placement, ideal clocks, before hold repair
     - +34.8 / -10.2
     - +196.6 / -14.1
     - +349.1 / +2.7
     - (not timed)
     - +82.6
   * - after the tree and repair
     - +37.6 / +5.2
     - +128.6 / +9.2
     - +216.6 / +5.1
     - +1,094.8 / +5.2
     - +56.7
   * - release 1.1 after the tree (``rel11-cts``)
     - +21.9 / +6.9
     - +253.2 / +6.2
     - +212.3 / +11.6
     -
     - +38.5

The routed stand-in (layout tool's final report, functional mode): setup
+146.8 ps, hold +8.5 ps, no slew, load or fanout miss, no router violation,
824,713 um of wire (release 1.1: 854,928 um). Hold buffers: 4,630 at the tree
and 1,830 at global routing, against 3,238 and 1,225 in release 1.1. Before
the tree's repair 862 input-port ends and 198 scan ends were under the
margin, against 627 and 10; the input ports reach registers that inference
gated, which the plan keeps ungated.

Gating slack, the worst enable path into each unit's gates (setup at the
slow corner, hold at the fast one, ps):

.. list-table::
   :header-rows: 1

   * - unit
     - gates, flops
     - placement setup / hold
     - after the tree setup / hold
   * - ``u_line_match``
     - 269, 4,191
     - +345.4 / +97.1
     - +208.2 / +119.8
   * - ``u_partition_state``
     - 135, 1,139
     - +325.3 / +50.1
     - +243.1 / +67.2
   * - ``u_read_window``
     - 196, 2,496
     - +574.6 / +56.0
     - +486.9 / +76.5
   * - ``u_write_window``
     - 215, 2,624
     - +594.1 / +50.3
     - +491.7 / +61.7
   * - ``u_picker``
     - 22, 250
     - +651.8 / +87.5
     - +313.9 / +119.5
   * - ``u_read_queue``, ``u_write_queue``
     - 5, 32
     - +728.7 / +120.2
     - +314.6 / +128.7
   * - ``u_write_buffer``
     - 16, 256
     - +1,541.8 / +177.1
     - +1,659.8 / +146.2
   * - divider gates
     - 2
     - +393.9 / +73.8
     - +164.5 / +175.4

Gate counts are those after the split; at placement there were 263 gates in
``u_line_match`` and 814 in all. No enable fails. The gate's early clock
costs the line match's enables about 140 ps from placement to the tree.

Power before routing
--------------------

``4_1_cts_power.rpt``, the slow corner with the default activity (0.1
transitions a clock at the inputs, propagated through the logic and the
gates), against release 1.1's tree stage read the same way (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (``rel11-cts``)
     - stand-in
   * - sequential
     - 40.6
     - 27.5
   * - combinational
     - 34.0
     - 25.0
   * - clock network
     - 7.0
     - 8.1
   * - memories
     - 18.5
     - 18.0
   * - total
     - 100.2
     - 78.6
   * - total less the memories
     - 81.7
     - 60.5 (-26%)

This compares two netlists at one stage under one assumed activity, with the
enables' activity guessed by the tool. It is not the sign-off's figure on the
workload's activity, against which the power target of release 1.2 counts.

Self-tests
----------

On the routed stand-in (``6_final`` with the layout tool's extraction):
``tests/cases/clock_report_cases.sh`` 6 of 6, with the new case, a register
gate hung on the ``clk_core`` port, which fails as no tree with the gate's
16 pins; ``tests/cases/clock_probes_cases.sh`` 5 of 5 (a probe forced onto a
gated leaf refused, a pin of no tree refused, a gated probe refused at the
timing side, a missing list of ungated pins). ``tests/cases/spare_check_cases.sh``
passed 10 of 10 on the stand-in's placement with the plan of 43, and 10 of
10 on release 1.1's final DEF with its plan of 46. The clock probes of the
routed netlist stand on ungated leaves among 4,917 ``clk_core``, 3,140
``clk_h`` and 1,235 ``clk_dfi`` registers; the 10,988 registers behind the
858 gates are never probed.

Trial of the gated RTL in progress
----------------------------------

Run ``rtl-trial-0003d10`` took the gated RTL as it stood on the two RTL
branches at commits 9968fc3 (line match, windows, read queue) and 4b9968c
(host link, CSR, media port, line buffers), both on release 1.1, with their
one shared file (the top's ``scan_en`` connections) merged without a
conflict. The locked testbench passed all 12 runs in Verilator on it
(14.401 GB/s, idle read latency 8 cycles). The trial ran in a copy of the
repository in the build folder, not merged into this branch: synthesis,
``make outline``, ``SPARE_CLUSTERS`` 43, and the flow of commit 0003d10 up to
``make final`` with ``NUM_CORES=4``. Its figures are the RTL's at those
commits, which were still changing; they are not release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial
   * - cells, registers (synthesis)
     - 91,423, 20,237
     - 74,396, 20,237
   * - standard-cell area (synthesis)
     - 12,839.3 um2
     - 11,599.7 um2
   * - register gates, flops behind them
     - 0
     - 339, 10,931 (54.0%): ``u_line_match`` 131, ``u_host_link`` 73,
       each window 64, ``u_csr`` 4, ``u_media_port``, ``u_read_queue`` and
       ``u_write_buffer`` 1
   * - outline
     - 504 rows of 5,058 sites, die 38,955 um2
     - 488 rows of 4,912 sites, die 269.568 x 136.08 um = 36,682.8 um2
   * - gates and copies after the split, levels below them
     -
     - 631: 287 with none, 344 with one
   * - hold buffers at the tree and at global routing
     - 3,238 + 1,225
     - 5,178 + 1,556
   * - routed setup / hold (layout tool, functional mode, before the ECO stage)
     - +147.9 / +8.2 ps
     - +104.4 / +6.9 ps, no slew, load, fanout or router miss
   * - wire
     - 854,928 um
     - 819,131 um
   * - power after the tree, default activity, less the memories
     - 81.7 mW
     - 62.4 mW (-24%)

The floorplan check passed 58 of 58 (52.0%, aspect 2.013). Every pin stands
on release 1.1's edge in release 1.1's order. The spare lattice is 9 x 5 at
29.47 x 26.35 um with 43 clusters, and the spare check passes with that plan
(largest reach 29.8 um). The feed points come to 18 VDD and 21 VSS: on this
die the east column of VDD points and the north row of VSS points no longer
fit the core. The gates moved 22.5 um on the mean to their flops'
centroids, 137 um at most; the widest gate's flops span 203 um.

After the tree, at SS and FF from the routed layout's extraction (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / mean / max, skew
     - of it gated (count)
     - FF min / mean / max, skew
   * - ``clk_core``
     - 268.3 / 283.4 / 306.8, 38.5
     - 9,379 of 15,649
     - 164.5 / 174.0 / 187.7, 23.3
   * - ``clk_h``
     - 271.4 / 295.2 / 314.3, 42.9
     - 1,520 of 3,396
     - 163.1 / 178.9 / 193.8, 30.7
   * - ``clk_dfi``
     - 275.6 / 286.9 / 303.7, 28.1
     - 32 of 1,235
     - 164.4 / 172.4 / 184.5, 20.1

Offsets 11.8, 3.5 and -8.3 ps at SS. Slack by clock (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk_core``
     - ``clk_h``
     - ``clk_dfi``
     - shift
     - picker loop
   * - placement, ideal clocks, before hold repair
     - -20.7 / -10.0 (15 ends, -98.7 total)
     - +241.6 / -13.6
     - +352.2 / +2.6
     - (not timed)
     - +77.5
   * - after the tree and repair
     - +29.1 / +5.9
     - +247.9 / +7.6
     - +213.5 / +9.3
     - +1,095.4 / +5.9
     - +37.1

Gating slack, setup at the slow corner / hold at the fast one (ps):

.. list-table::
   :header-rows: 1

   * - unit
     - placement
     - after the tree (gates with copies)
   * - ``u_line_match``
     - +315.3 / +88.4
     - +209.1 / +90.7 (157)
   * - ``u_host_link``
     - +381.1 / +60.4
     - +401.7 / +76.8 (73)
   * - ``u_read_window``
     - +616.8 / +62.9
     - +490.0 / +81.8 (213)
   * - ``u_write_window``
     - +568.5 / +60.6
     - +505.3 / +78.9 (176)
   * - ``u_read_queue``
     - +835.3 / +81.8
     - +752.0 / +94.8 (3)
   * - ``u_csr``, ``u_media_port``, ``u_write_buffer``
     - +1,507.8 / +74.3
     - +1,411.0 / +92.8 (9)
   * - divider gates
     - +395.2 / +73.0
     - +155.2 / +172.1

The worst register-gate enable is a line match address group's, from the
allocation slot register: 209 ps after the tree, against the plan's 100 to
150 ps that a gate's enable gives up to a data path.

On the routed trial: ``make scan-shift`` passed 16 of 16 chains;
``make netlist-clock-phase`` with the layout tool's SPEF in place of the
sign-off's passed both runs, its probes on ungated leaves (the observed pins
rose 284 to 321 ps after the core edge); ``tests/cases/clock_probes_cases.sh``
5 of 5 and ``tests/cases/clock_report_cases.sh`` 6 of 6, the gated cases on
``u_csr.u_gate_age_limit.u_icg`` and its flops.

The ECO stage (``make eco``) then repaired the routed trial on extracted
wires. Its own report after the stage: functional mode setup +104.4 ps at
the slow corner and hold +9.5 ps at the fast one, shift mode setup
+1,098.7 ps and hold +9.5 ps, no pin over a slew or load limit. ``make eco`` then stopped at ``feed-points``, as
it must on a new die with the old lists.

The sign-off's timing groups ran on the trial's ECO layout (``signoff run
signoff/trieste_mps.toml --only slack,clocks -j 4``, 31 minutes; SIGNOFF
PARTIAL, as ``--only`` gives):

::

   PASS  slack        42 of 42 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 1836 s
   figures: period_ns=1.111 setup_slack_ns=0.11627 hold_slack_ns=0.009458

Setup is +116.3 ps (functional mode at SS, ``u_picker.pick_valid`` to
``u_picker.write_count[30]``) and hold +9.5 ps (both modes at FF, a scan
link in the read window), with every check of the clock gates' enables
among them. The registers on port paths stand within 17.5 ps of their
clock's mean in the functional mode (``u_host_link.hold_data[35]`` on
``clk_h`` at SS) and within 27.5 ps in shift, against the sign-off's 30 ps;
the largest clock slew is 47.6 ps, the sign-off's latency figure 298 ps and
its skew figure 44.3 ps.

``make equivalence`` (the placed netlist, before the gate copies, against
the RTL) passed on the trial: EQUIVALENT, exit 0. The same job on the routed
netlist, which holds the copies, gave no answer (exit 2, "no relation
between the registers was found"), also with the job keys that let paired
registers take copies of clock gates and read library clock gates as
enables; the copies were among its 335 registers without a partner. That
job was written for the placed netlist, and the run was not traced further.
The sign-off's own equivalence checks state that they handle cloned clock
gates, proved as enables.

Before the tree's repair, 857 input-port ends were under the hold margin
(release 1.1: 627), the worst ``media_rddata`` into the media port and
``axil_awaddr`` into the CSR, both into ungated registers. Why they rose was
not traced; the port budgets count from the mean arrival of all registers,
which now holds the gated sinks.

Open
----

* The released RTL: the figures above are the stand-in's and a trial's.
  Once the gated RTL lands, ``make outline`` derives the outline and is
  committed, ``SPARE_CLUSTERS`` takes the count that the spare step reports
  (43 on both outlines tried), the feed point lists of the sign-off
  configuration are pasted anew from ``flow/feed_points.py`` and the IR drop
  judged with the fewer points, and the specification's spare plan (46
  clusters) follows.
* The gate copies before the tree (``GATE_SPLIT_SPAN_UM``,
  ``GATE_SPLIT_FLOPS``) are cells that the RTL does not hold: the
  equivalence of the gated layout with release 1.1's netlist must prove them
  as copies of their gate. The project's own equivalence job gave no answer
  on the routed trial netlist (see the trial's section).
* Hold buffers rose by about half (stand-in 6,460, trial 6,734, release
  1.1 4,463): more input-port ends, whose cause was not traced, and the
  gated leaves along the chains, where ``SCAN_LEAF_ORDER=arrival`` helps at
  the cost of chain length.
* Not run: the whole sign-off on either netlist (the trial ran the slack
  and clocks groups only, above), and any sign-off or ECO stage on the
  stand-in. The stand-in's scan shift passed 16 of 16 chains too.
