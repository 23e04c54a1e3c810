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
