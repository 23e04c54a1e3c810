Release 1.3
===========

A clean clone of commit 761b0ae, with an empty build folder, ran for the
900 MHz grade ``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and
``make top-check`` (run ``release-761b0ae``), and then the same with
``GRADE=1000`` (run ``release-1000-761b0ae``). Each ``make signoff`` rebuilt
its grade from the RTL (synthesis at the grade's period, the layout flow with
the spares and the memory clock placement, the ECO stage), ran the whole
sign-off with the release bars, and then the project's 11 own checks on the
same layout. The 900 MHz grade's hand-off and top check ran beside the
1000 MHz grade's sign-off. The commits after 761b0ae add records and
documents; the design, the flow, the constraints and the sign-off
configurations are those of 761b0ae.

900 MHz grade
-------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  slack        42 of 42 items passed, 590 s
   PASS  power        3 of 3 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  clocks       16 of 16 items passed, 1712 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 11 own checks passed
   handoff: 13 files in build/handoff
   largest difference in func -23.0 ps (div_sync hold at FF), limit 25 ps
   largest difference in shift -23.0 ps (div_sync hold at FF), limit 25 ps
   largest hold excess of a port -0.03 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

The sign-off's 93 figures equal those of the record run ``signoff-89c4db8``
but for the simulator's own run time, and the final DEF is byte for byte
that run's. The record check found all 17 recorded figures within their
bounds. The timing audit of ``func`` at SS took 28.5 minutes.

1000 MHz grade
--------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  slack        42 of 42 items passed, 349 s
   PASS  bench        15 of 15 items passed, 535 s
   PASS  power        3 of 3 items passed, 735 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  clocks       16 of 16 items passed, 1505 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 11 own checks passed
   loop                   64.3 ps  pass  u_write_window.busy[24]$_DFF_P_/QN -> u_write_window.busy[18]$_DFF_P_/D
   handoff: 13 files in build/grade_1000/handoff
   largest difference in func -17.5 ps (media_inputs hold at SS), limit 25 ps
   largest difference in shift -1.7 ps (host_inputs hold at SS), limit 25 ps
   largest hold excess of a port 0.09 ps, limit 0 ps
   FAIL  media_inputs hold in func at SS reads 0.09 ps more at the top than in the block at media_rddata_tag[3]
   FAIL  host_inputs hold in func at SS reads 0.03 ps more at the top than in the block at host_rdata_ready
   FAIL  scan_inputs hold in shift at SS reads 0.06 ps more at the top than in the block at scan_in[2]
   FAIL  media_inputs hold in shift at SS reads 0.09 ps more at the top than in the block at media_rddata_tag[3]
   FAIL  host_inputs hold in shift at SS reads 0.01 ps more at the top than in the block at host_rdata_ready
   FAIL  media_inputs hold in func at FF reads 0.02 ps more at the top than in the block at media_rddata[279]
   FAIL  scan_inputs hold in shift at FF reads 0.08 ps more at the top than in the block at scan_in[5]
   top check: FAIL, 32 rows, 7476 port hold comparisons, 7 misses

The sign-off's 93 figures equal those of the record run
``signoff-1000-ca8b1cd`` but for the simulator's own run time, and the final
DEF is byte for byte that run's. The goals held 16.0 GB/s, an idle read
latency of 8 core cycles and 36,756 um2 of die. The top check of the grade's views fails on seven input
hold comparisons, where the views read 0.01 to 0.09 ps more hold than the
block's own timing. Every group's setup and hold agree within 17.5 ps (limit
25 ps), and every output keeps the 1.0 ps margin. The cause of the small
excess at these inputs was not traced. The check's limit is unchanged, the
miss stays listed in the README, and the integration notes ask a top of this
grade for 0.1 ps of hold margin at every input. The same seven misses showed
on the record run's layout in the working tree before the release.

Figures against the README
--------------------------

Every figure of the README's table of targets was compared with the release
runs. No figure of the README had to change, since both
release layouts are byte for byte those of the record runs that the table
gives, and the own checks' reports (clock latency, SLVT share, scan shift,
four-state run, floorplan, netlist clock phase, the clock-pair table, the
spare check, the loop and gating slack) read the same.

Not run
-------

The metal-only ECO stage and its variant's sign-off were not run on either
release layout. ``make gating-proof`` was not run again, since the RTL and
the 900 MHz grade's synthesized netlist are those of release 1.2.

Release notes
-------------

Release 1.3 adds the 1000 MHz speed grade, which the design review went
through before its design work (F1 to F5), and closes release 1.2's open
items on hold repair and the views. The RTL, the testbench (locked as release
1.1 left it), the specification's rules and the 900 MHz grade's locked limits
are those of release 1.2.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The speed grade is one input of the flow. ``GRADE=1000`` builds the
  1000 MHz grade into ``build/grade_1000``, with the sign-off level
  ``trieste_mps_1000`` and its own locked limits (periods of 1.000, 2.000 and
  4.000 ns, port budgets of 1.60 ns on the media port, 1.00 ns on the host
  port, 1.10 ns on AXI4-Lite and 0.50 ns on ``div_sync``), the design file
  ``design_1000.json`` at 1.000 ns, an outline from its own synthesis (488
  rows of 4,922 sites, a die of 270.108 x 136.080 um) and its own hand-off set
  ``trieste_mps_1000*``. Both grades read the period and the budgets from one
  table (``constraints/grades.sdc``), and the 900 MHz constraints read back
  equal to release 1.2's. Synthesis at 1,000 ps closed the picker loop with
  the RTL unchanged (+44.7 ps on the worst ``clk_core`` path at placement).
  The loop region and SLVT on the loop were tried and not kept
  (``runs/grade_1000_trial.rst``).
* Hold repair. Each SRAM's clock buffer is placed where the memory's clock
  meets the mean clock of its feeders, the scan chains follow the clock
  leaves latest first, and the ECO stage repairs only the ends under its
  margin, since it had padded ends that already met it. The 900 MHz grade's
  hold buffers fell from 7,480 to 5,760 and its setup rose from +60 to
  +75 ps (``runs/hold_classes_1.2.rst``, ``runs/eco_hold_repair.rst``).
* Views. The hand-off session times the inputs of a gate on one net one by
  one, as the sign-off does. This removed the 17.9 ps setup error of
  ``host_rdata_ready`` and 6 ps of hold error on the AXI4-Lite inputs. The
  views' clock-to-output arcs read up to 0.65 ps more hold than the block,
  because of the ideal ramp at the clock pin, so the top check counts 1.0 ps
  of output hold margin and the integration notes ask the top for it
  (``runs/view_hold.rst``).
* New checks. ``make loop-slack`` holds the picker loop to 40 ps of setup,
  gating slack became an own check of ``make signoff``, and ``make
  pick-order-test`` checks every pick against the oldest-eligible rule, which
  the locked bench does not check.
* The 900 MHz layout changed after placement (tree, hold repair, scan order),
  so its record was renewed in run ``signoff-89c4db8``, with a new latency
  report and new port reference arrivals (``runs/signoff_1.3.rst``).

The 1000 MHz grade's routed layout, drawn from run ``signoff-1000-ca8b1cd``,
is ``doc/layout_1000.png``. The integration notes show it under Speed grades.

Signed off
~~~~~~~~~~

Both grades of the block ``trieste_mps`` are signed off from RTL to GDS in
both modes, the 900 MHz grade in run ``signoff-89c4db8`` and the 1000 MHz
grade in run ``signoff-1000-ca8b1cd``, and each again in its release run on
the same layout, with 29 checks passed in ``func`` and ``shift`` at SS, TT
and FF. Each grade's hand-off set holds the GDS, the LEF abstract, the routed
netlist with the spares, Liberty views of ``func`` and ``shift`` at SS and
FF, the sign-off's SPEF at both corners, the SDC of both modes, the per-clock
latency report and the port reference arrivals.

Closed
~~~~~~

* Every rule of the specification at the ports, in the locked testbench's 12
  runs on the RTL and on both netlists of each grade at the grade's period,
  with 100% line and branch coverage and 29 of 30 and 18 of 20 mutants
  caught. A bench of its own checks every pick against the oldest-eligible
  rule and fails on a picker that takes its entries by group.
* In both grades, setup, hold and gating slack in ``func`` and ``shift`` at
  SS, TT and FF on the extracted layout, the port budgets, clock slew,
  electrical rules, crossings, equivalence of the final netlist with the RTL,
  placement, routing with no router violation, the power grid, IR drop, the
  goals (die area, 14.4 and 16.0 GB/s, a latency of 8), DRC and LVS.
* The picker loop at 1000 MHz, with 64.3 ps at sign-off and the RTL
  unchanged.
* The power target in both grades, with 20.35 and 21.64 mW less the SRAMs
  against 25.0 mW.
* The project's own checks in both grades. These are the clock insertion,
  skew and offsets with gated and ungated sinks, the clocks in phase after
  ``div_sync`` in the RTL and on the grade's final netlist, the timing of
  every pair of clocks, the SLVT share, the floorplan at 52% with the pin
  order, a scan shift through all 16 chains, a four-state reset run, the
  spare cells, the loop slack and the gating slack.
* Release 1.2's top-check misses. The views now time the shared inputs of a
  gate as the sign-off does, and the output margin is 1.0 ps.
* Release 1.2's hold buffers. Each class is counted with its cause, and two
  causes are fixed. The ECO stage's extra buffers came from the router's
  padding of ends that already met the margin, which the stage no longer asks
  for.

Open
~~~~

* Hold buffers stay above release 1.1's 4,503, with 5,760 at 900 MHz and
  4,707 at 1000 MHz. The input-port class is not fixed, because the port
  registers sit on leaves up to 12.6 ps after the register that their budgets
  count from. The SRAM class is only reduced, and why the two grades differ
  by 18% is not traced.
* The 1000 MHz grade's setup margin is +37.3 ps, on a path from the read
  queue to the line match that lost 39 ps to the hold fixes (cause not
  traced). At that margin the spare reach is 11 um, and 25 um on the picker
  loop, so a metal-only fix farther from its spare needs base-layer changes
  in that grade (integration notes, Speed grades).
* The DRC deck ran on the windows that the sign-off command draws. The SRAM
  macros are black boxes with a typical timing view only, so their timing,
  power and DRC figures are estimates.
* The top check of the 1000 MHz grade's views fails on seven input hold
  comparisons, where the views read 0.01 to 0.09 ps more hold than the
  block's own timing (1000 MHz grade above). The integration notes ask the
  top for 0.1 ps of hold margin at every input of that grade, and the
  check's limit is unchanged.
* Three mutants of the sign-off's draw survive, as in release 1.1, and none
  is proved harmless.
* The oldest-eligible test leaves aging, reserved pairs, the even-cycle rule,
  forwarded reads and resets under traffic out, and it runs on the RTL only.
* The picker model holds three lines to stay within its time limit.
* The metal-only ECO stage repairs no timing, and its proof was not repeated
  on release 1.3's layouts. ``make handoff`` writes the views of the
  released layouts only.
* A flow change of release 1.2's session, which freed the shift-mode test
  enables only where the timer leaves registers untimed, was lost with its
  branch and is not in this release.

Landing checks
~~~~~~~~~~~~~~

``make ci`` through ``.ci/run``, with an empty ``HOME``, in a clean clone of
commit d409e74: 21 of 21 steps passed in 1,227 s.
