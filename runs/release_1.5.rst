Release 1.5
===========

A clean clone of commit 8a6a78f, with an empty build folder, ran the tall
derivative's ``make signoff OUTLINE=tall SIGNOFF_ARGS=--release``, ``make
handoff OUTLINE=tall`` and ``make top-check OUTLINE=tall`` with the pair of
a wide and a tall set (run ``release-tall-8a6a78f``). In the same clone
both wide grades were rebuilt with ``make eco`` and ``make eco GRADE=1000``,
their sign-off parasitics extracted with ``signoff run ... --only
parasitics``, and their hand-off sets and top checks written with ``make
handoff`` and ``make top-check``. Every layout was built first with ``make
eco``, so that the next one could run beside it, and ``make signoff`` then
found the tall layout up to date. The commits after 8a6a78f add records and
documents. The design, the flow, the constraints and the sign-off
configurations are those of 8a6a78f.

Tall derivative
---------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  slack        42 of 42 items passed, 301 s
   PASS  bench        15 of 15 items passed, 762 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 11 own checks passed
   loop                  142.2 ps  pass  u_read_window.busy[28]$_DFF_P_/QN -> u_write_window.busy[27]$_DFF_P_/D
   PASS  reach of the spares                largest 28.2 um, plan 30 um
   views named trieste_mps_tall: 10 passed, 0 failed
   rename_gds: top cell trieste_mps to trieste_mps_tall
   rename_gds: prefixed                                    19
   view equivalence: 85550 compare points, 21020 registers paired, 0 differences
   gds_xor: PASS
   handoff: 14 files in build/tall/handoff

The sign-off's 93 figures equal those of the record run
``signoff-tall-45c9681`` but for the simulator's own run time, and the
final DEF is byte for byte that run's (MD5
``1ea8fa81a7fd0ccca2c861639c5f3e51``). The record check found all 17
recorded figures within their bounds.

The top check read the 900 MHz wide set of the same clone and the tall set
into one top first, and then timed the tall views::

   top pair: wide set trieste_mps in build/handoff, tall set trieste_mps_tall in build/tall/handoff
   top pair: 3 passed, 0 failed
   largest difference in func -21.4 ps (media_outputs hold at SS), limit 25 ps
   largest difference in shift -15.8 ps (div_sync hold at FF), limit 25 ps
   largest hold excess of a port -0.13 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

``make top-pair-selftest`` on the same two sets passed 6 of 6 cases, the tall
set given the wide block's name failing in all three reads.

Wide grades
-----------

Both wide layouts rebuilt to release 1.4's final DEFs, so their release
runs of 1.4 (``release-4178cb2``, ``release-1000-4178cb2``) stand and were
not repeated::

   67158de2196548f35c19b1e362e02c25  build/flow/results/asap7/trieste_mps/eco/6_final.def
   ae35574ad1ad67287edea09196bcd584  build/grade_1000/flow/results/asap7/trieste_mps/eco/6_final.def

Their hand-off sets now carry the new view writer and the block names:

::

   900 MHz
   views named trieste_mps: 10 passed, 0 failed
   rename_gds: prefixed                                    19
   view equivalence: 85627 compare points, 21045 registers paired, 0 differences
   gds_xor: PASS
   handoff: 14 files in build/handoff
   largest difference in func -19.8 ps (host_inputs hold at SS), limit 25 ps
   largest difference in shift -8.0 ps (scan_outputs setup at SS), limit 25 ps
   largest hold excess of a port -0.06 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

   1000 MHz
   views named trieste_mps: 10 passed, 0 failed
   rename_gds: prefixed                                    19
   view equivalence: 85465 compare points, 20991 registers paired, 0 differences
   gds_xor: PASS
   handoff: 14 files in build/grade_1000/handoff
   largest difference in func -19.9 ps (media_inputs hold at SS), limit 25 ps
   largest difference in shift -7.6 ps (scan_outputs setup at SS), limit 25 ps
   largest hold excess of a port -0.20 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

Release 1.4's two top-check misses (``scan_in[6]`` and ``scan_out[15]``)
are gone, as the trace in ``runs/view_scan_ports.rst`` found on the same
layouts. The 900 MHz set's timing views, LEF, netlist and port reference
report equal those written in the working tree byte for byte, and its GDS
differs in the header's date.

Metal-only proof
----------------

The tall derivative's proof ran on the record layout, which this run
rebuilt byte for byte (run ``metal-eco-tall-deb74db``,
``runs/metal_eco_proof.rst``). The wide grades' proofs of release 1.4
stand, since their layouts are unchanged.

Continuous integration
----------------------

``.ci/run`` in a clean clone of commit c8de81d, with an empty ``HOME``,
passed 34 of 34 steps in 2,246 s of step time, beside the release runs. The
new steps are the tall pin order and its self-test, the tall placement,
floorplan check and self-test, the hand-off name self-tests, the clock unit
rules proof with its self-test and the read tag mutant's proof.
