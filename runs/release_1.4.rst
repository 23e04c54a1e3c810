Release 1.4
===========

A clean clone of commit 4178cb2, with an empty build folder, ran for the
900 MHz grade ``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and
``make top-check`` (run ``release-4178cb2``), and then the same with
``GRADE=1000`` (run ``release-1000-4178cb2``). Each grade's layout was built
first with ``make eco`` in the same clone, so that the next grade's layout
could run beside the sign-off before it, and ``make signoff`` then found it
up to date. The 900 MHz grade's own checks, hand-off and top check ran
beside the 1000 MHz grade's sign-off. The commits after 4178cb2 add records
and documents. The design, the flow, the constraints and the sign-off
configurations are those of 4178cb2.

900 MHz grade
-------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  bench        15 of 15 items passed, 201 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  power        3 of 3 items passed, 570 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 945 s
   PASS  clocks       16 of 16 items passed, 1602 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 11 own checks passed
   loop                  137.4 ps  pass  u_read_window.entry_free[1]$_DFFE_PP_/QN -> u_read_window.entry_free[30]$_DFFE_PP_/D
   handoff: 14 files in build/handoff
   largest difference in func -19.1 ps (host_inputs hold at SS), limit 25 ps
   largest difference in shift -3.2 ps (host_inputs hold at SS), limit 25 ps
   largest hold excess of a port 0.12 ps, limit 0 ps
   FAIL  scan_inputs hold in shift at SS reads 0.12 ps more at the top than in the block at scan_in[6]
   top check: FAIL, 32 rows, 7476 port hold comparisons, 1 misses

The sign-off's 93 figures equal those of the record run ``signoff-e03bf28``
but for the simulator's own run time, and the final DEF is byte for byte
that run's (MD5 ``67158de2196548f35c19b1e362e02c25``). The record check found
all 17 recorded figures within their bounds.

1000 MHz grade
--------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        42 of 42 items passed, 361 s
   PASS  bench        15 of 15 items passed, 410 s
   PASS  power        3 of 3 items passed, 534 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  drc          3 of 3 items passed, 835 s
   PASS  clocks       16 of 16 items passed, 1493 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 11 own checks passed
   loop                   90.3 ps  pass  u_read_window.busy[30]$_DFF_P_/QN -> u_read_window.busy[15]$_DFF_P_/D
   handoff: 14 files in build/grade_1000/handoff
   largest difference in func -19.9 ps (media_inputs hold at SS), limit 25 ps
   largest difference in shift -1.5 ps (media_inputs hold at SS), limit 25 ps
   largest hold excess of a port 0.31 ps, limit 0 ps
   FAIL  scan_outputs hold in shift at SS reads 0.31 ps more at the top than in the block at scan_out[15]
   top check: FAIL, 32 rows, 7476 port hold comparisons, 1 misses

The sign-off's 93 figures equal those of the record run
``signoff-1000-a06bfcd`` but for the simulator's own run time, and the final
DEF is byte for byte that run's (MD5 ``ae35574ad1ad67287edea09196bcd584``).
The goals held 16.0 GB/s, an idle read latency of 8 core cycles and
34,102 um2 of die.

Each grade's 14 hand-off files equal those written from the record
layout in the working tree but for stamps: the GDS header's date, the
SPEF's ``*DATE`` line and the layout's path in the clock latency report.

Top check
---------

Each grade's top check fails on one port, both in the shift mode at SS and
both on scan ports: ``scan_in[6]`` of the 900 MHz grade reads 0.12 ps more
hold at the top than in the block, and ``scan_out[15]`` of the 1000 MHz
grade 0.31 ps more than the block beyond the 1.0 ps output margin. Every
group's setup and hold agree within 19.9 ps (limit 25 ps). The check's
limits are unchanged. The integration notes (Speed grades, Results on
release 1.4's views) ask a top of release 1.4 for 0.2 ps of hold margin at
every ``scan_in`` and 1.4 ps at every ``scan_out`` in the shift mode beside
the general 0.1 and 1.0 ps, which cover both misses. Their cause was not
traced on release 1.4's layouts; release 1.3's trace of the input arcs
(``runs/view_input_hold.rst``) found up to 0.14 ps of difference between
the layout tool's delay calculation and the sign-off's on such paths.

Metal-only proof
----------------

The proof of the spares ran on the record layouts, which these release runs
rebuilt byte for byte (``runs/metal_eco_proof.rst``, Release 1.4).

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit 9937fe2, with an empty ``HOME``,
passed 24 of 24 steps in 1,202 s of step time, the new self-tests of the
complemented-register list, the cell census and the unit placement report
among them.
