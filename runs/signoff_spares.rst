Whole sign-off with the spare cells
===================================

Run ``signoff-0bcd151``: a clean clone of commit 0bcd151 (the spare cells,
the metal-only ECO stage and the hand-off views of both modes merged; the RTL
unchanged since 2afaeeb), with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the layout flow with the spare-cell step,
the ECO stage, the whole sign-off with ``--record``, then the project's own
checks on the same layout. The layout is the same, byte for byte in its final
DEF and netlist, as that of run ``spares-b1a7fdc`` (``runs/spares.rst``).

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  slack        42 of 42 items passed, 428 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  clocks       16 of 16 items passed, 2064 s
   PASS  sdc          20 of 20 items passed, 2065 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trieste_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 9 own checks passed

Every check's time is in ``runs/check_times.csv``. The timing audit of
``func`` at SS took 27.4 minutes here (1,869 ports), within the 180 minutes
that the configuration's patience gives it.

Why the record was renewed
--------------------------

The spares move the layout: they are placed after global placement, so
detailed placement, the tree, the repairs and the routes all change around
them. The recorded figures moved as below, so the run was made with
``--record`` and ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release-c1446c0
     - signoff-0bcd151
   * - worst setup slack (``func`` at SS)
     - 0.090927 ns
     - 0.157440 ns
   * - worst hold slack
     - 0.009748 ns (``func`` at FF)
     - 0.005776 ns (``shift`` at FF)
   * - cell area
     - 15,575.7 um2
     - 15,518.6 um2
   * - wire length
     - 862,396 um
     - 854,958 um
   * - power
     - 75.05 mW
     - 75.16 mW
   * - placed cells
     - 105,003
     - 104,403 (598 of them spares)
   * - die area
     - 38,954.3 um2
     - 38,954.3 um2

Synthesized cells (91,415), registers (20,237), throughput (14.401 GB/s),
idle read latency (8 cycles), the exception counts and the timed endpoints are
unchanged. The worst hold path is now the input ``media_rddata[485]`` into the
media port in ``shift`` at FF, which no spare touches; its 5.8 ps are within
the limit but less margin than release 1.0's 9.7 ps.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report`` (sign-off SPEF)
     - SS: insertion max 266.8 / 278.0 / 272.1 ps, skew 16.9 / 27.5 / 12.2 ps,
       offsets at most 9.8 ps; FF passes. The latest ``clk_core`` sink at both
       corners is the spare flop ``spare_r4c1_flop_0``.
   * - ``make vt-share``
     - SLVT 3.1% (limit 32%); release 1.0 had 1.0%
   * - ``make scan-shift``
     - 16 of 16 chains shift; 46 spare flops off the chains
   * - ``make xcheck``
     - 13 of 13 control outputs known after reset
   * - ``make check-floorplan``
     - 58 of 58
   * - ``make check-clock-phase``, ``make netlist-clock-phase``
     - pass; 2 of 2 on the final netlist
   * - ``make crossing-table``
     - func and shift at SS and FF: PASS, 0 misses
   * - ``make spare-check``
     - 598 spares, 46 of 46 clusters, 0 floating inputs, 0 loaded outputs,
       largest distance from a control-unit register to a spare of any kind
       27.5 um (plan 30 um)

Self-tests on the same layout
-----------------------------

After the run, in the same clone and build folder: ``make top-check-selftest``
(9 of 9 bad views and reports rejected), ``make clock-report-selftest`` (5 of
5), ``make spare-check-selftest`` (8 of 8: six bad DEF copies, a truncated and
a missing DEF) and ``make metal-eco-selftest`` (6 of 6 bad change files stop
the stage) all passed.
