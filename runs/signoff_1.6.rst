Whole sign-off of release 1.6's layouts
=======================================

Release 1.6 mends four defects of release 1.5's RTL, which every layout
shares (design review entries S8 to S11 and M1 to M7): a read starved by aged
writes to its partition, the core reset's assertion reaching the reset
sequence untimed, the clock unit sampling the divided resets only in some
phases, and the ``clk_h`` readies taking a transfer under ``rst_h_n``. Every
layout was rebuilt from the mended RTL with release 1.5's flow, floorplans
and settings, each in a clean clone of commit 1ee40fa, and judged by ``make
signoff SIGNOFF_ARGS=--record``, the whole sign-off followed by the
project's 11 own checks:

* run ``signoff-1ee40fa``, the 900 MHz grade;
* run ``signoff-1000-1ee40fa``, the 1000 MHz grade (``GRADE=1000``);
* run ``signoff-tall-1ee40fa``, the tall derivative (``OUTLINE=tall``), from
  the 900 MHz grade's synthesized netlist.

The final DEFs have the MD5 sums ``87efcccbd41aa239c5077ad47438d31d`` (900
MHz), ``a25f9edb40b0df4a9f948f15610e5331`` (1000 MHz) and
``b83668d59fd37a95074275e55a047b2f`` (tall). Later commits
change documents, tests and models only.

Cause and fix
-------------

The first mended RTL (commit eb197f8) was laid out and signed off at 900 MHz
(run ``signoff-0dc19db``, SIGNOFF PASS with the 11 own checks, setup +116.5 ps)
and flowed at 1000 MHz to +35.1 ps at the flow's last report, its worst path
a field of the read window into the write window's busy copy. Before the
1000 MHz sign-off ended, the reference model showed that with the turns a
ready aged write whose pair a read's turn closed still held the picker in
write-first mode, which cost bus use at short ``AGE_LIMIT`` (review entry
M7). Write-first mode now leaves those writes out (commit 1ee40fa), and both
unfinished runs were stopped and every layout built again. The new term is
an AND and an OR over 32 registered bits into the mode register, off the
picker loop.

The turn bits are set from the registered pick, and the closing acts through
the read conditions and the write window's busy copy, so the picker loop
gains one input on the busy copy's last gate and nothing else. The readies
gain one gate behind their registers. The worst output setup path is now the
host reset synchronizer into ``axil_awready``, with 413 ps to spare at SS.

Verdicts
--------

::

   PASS  slack        42 of 42 items passed, 677 s
   PASS  bench        15 of 15 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 1530 s
   SIGNOFF PASS trieste_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

   PASS  ir           2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1217 s
   SIGNOFF PASS trieste_mps_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

   PASS  drc          3 of 3 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1278 s
   SIGNOFF PASS trieste_mps_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

``record`` was not applicable, since each run renewed its rows of
``runs/signoff.csv``. The mutant draw left 28 of 30 and 18 of 20 caught in
every layout. Three survivors are the ones proved invisible before, at new
line numbers. The fourth, a stuck aged-partition bit of read entry 6, is
seen at the ports and is killed by the aged wait test outside the sign-off
(verification page, Surviving mutants).

The wide grades beside release 1.4
----------------------------------

The 1.4 columns are runs ``signoff-e03bf28`` and ``signoff-1000-a06bfcd``
(``runs/signoff_1.4.rst``), whose layouts release 1.5 kept.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4, 900 MHz
     - 1.6, 900 MHz
     - 1.4, 1000 MHz
     - 1.6, 1000 MHz
   * - final cell area (``cell_area_um2``)
     - 13,172.9 um2
     - 13,377.3 um2 (+1.6%)
     - 13,135.2 um2
     - 13,417.9 um2 (+2.2%)
   * - synthesized standard-cell area
     - 10,267.0 um2
     - 10,361 um2
     - 10,290.3 um2
     - 10,357 um2
   * - synthesized / placed cells
     - 72,616 / 87,219
     - 73,077 / 88,812
     - 72,977 / 87,140
     - 73,037 / 89,501
   * - hold buffers (``scripts/hold_trace.py``)
     - 4,481
     - 4,963
     - 3,950
     - 5,566
   * - power less the SRAMs, workload
     - 18.66 mW
     - 19.44 mW
     - 20.41 mW
     - 21.42 mW
   * - clock network / registers / other logic (sign-off groups)
     - 6.38 / 9.51 / 2.78 mW
     - 6.94 / 9.66 / 2.85 mW
     - 6.72 / 10.68 / 3.01 mW
     - 7.49 / 10.70 / 3.24 mW
   * - static IR drop
     - 2.29%
     - 2.30%
     - 2.41%
     - 2.43%
   * - SLVT share
     - 2.3%
     - 3.2%
     - 3.1%
     - 2.5%
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (latest register)
     - 290.8 / 294.0 / 294.3 ps
     - 307.6 / 312.9 / 305.4 ps
     - 283.2 / 289.5 / 276.1 ps
     - 291.1 / 296.9 / 281.7 ps
   * - skew at SS
     - 31.6 / 38.9 / 28.5 ps
     - 29.6 / 28.0 / 19.8 ps
     - 33.1 / 42.8 / 23.0 ps
     - 33.8 / 39.3 / 15.8 ps
   * - offsets at SS, ``clk_h`` and ``clk_dfi`` from ``clk_core``
     - +1.2 / +5.3 ps
     - +3.4 / +2.5 ps
     - +5.2 / +0.8 ps
     - +3.1 / +0.7 ps
   * - setup at SS, ``func``
     - +136.7 ps
     - +138.7 ps
     - +89.2 ps
     - +65.2 ps (``div_sync`` to the divider gate)
   * - hold, worst corner
     - +4.7 ps (SS), +8.0 ps (FF)
     - +8.8 ps (FF)
     - +8.2 ps (FF)
     - +9.0 ps (FF)
   * - picker loop (``make loop-slack``)
     - +137.4 ps
     - +157.0 ps
     - +90.3 ps
     - +76.3 ps
   * - gating slack, setup (worst unit)
     - +178.4 ps
     - +141.2 ps (dividers)
     - +92.1 ps
     - +65.2 ps (dividers)
   * - wire length
     - 793 mm
     - 810 mm
     - 760 mm
     - 815 mm
   * - farthest control register from its spare
     - 29.3 um
     - 29.6 um
     - 29.9 um
     - 29.1 um
   * - workload, idle read latency
     - 14.401 GB/s, 8
     - 14.401 GB/s, 8
     - 16.0 GB/s, 8
     - 16.0 GB/s, 8

Every figure meets its limit, and the cell areas stay under release 1.3's
less 5% (13,844 and 13,765 um2). The 1000 MHz grade's power less the SRAMs,
21.42 mW, is 0.22 mW under release 1.3's 21.64 mW. The hold buffers rose by
482 and 1,616 and the 1000 MHz setup margin fell by 24 ps, to the
``div_sync`` path that has 111 ps less at that grade. Neither change was
traced further.

The tall derivative
-------------------

The bands are the wide 900 MHz layout's figures of run ``signoff-1ee40fa``
with the margins that ``runs/signoff_tall.rst`` set against release 1.4's
wide layout: cell area plus 3%, power plus 5%, wire plus 5%, setup and loop
at least 75 ps, hold buffers at most 4,503 (the aim).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, tall (``signoff-tall-45c9681``)
     - 1.6, tall (``signoff-tall-1ee40fa``)
     - band
   * - final cell area
     - 13,140.3 um2
     - 13,382.4 um2
     - at most 13,778 um2
   * - placed cells
     - 86,630
     - 89,391
     -
   * - hold buffers
     - 4,119
     - 5,523
     - at most 4,503 (aim), missed
   * - power less the SRAMs, workload
     - 18.55 mW
     - 19.11 mW (clock 6.62, registers 9.64, other 2.85)
     - at most 20.41 mW
   * - static IR drop
     - 2.16%
     - 2.16%
     - at most 3%
   * - SLVT share
     - 3.0%
     - 1.9%
     - at most 32%
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi``
     - 307.8 / 314.1 / 315.6 ps
     - 306.0 / 304.8 / 309.5 ps
     - at most 350 / 420 / 420 ps
   * - skew at SS
     - 29.1 / 35.8 / 27.8 ps
     - 34.2 / 21.2 / 16.6 ps
     - at most 80 ps
   * - offsets at SS, ``clk_h`` and ``clk_dfi`` from ``clk_core``
     - +3.1 / +6.6 ps
     - -2.1 / +5.8 ps
     - at most 40 ps
   * - setup at SS / FF, ``func``
     - +112.4 / +318.8 ps
     - +115.1 / +288.7 ps
     - at least 75 ps at SS
   * - hold, worst corner
     - +9.9 ps (FF)
     - +8.5 ps (FF)
     - at least 0
   * - picker loop
     - +142.2 ps
     - +132.9 ps
     - at least 75 ps
   * - gating slack, setup / hold (worst unit)
     - +143.9 / +63.3 ps
     - +125.5 (dividers) / +55.7 ps (write window)
     - at least 0
   * - wire length
     - 813 mm
     - 832 mm
     - at most 850 mm
   * - spares, farthest control register
     - 507, 28.2 um
     - 507, 27.9 um
     - at most 30 um
   * - utilization at the floorplan, aspect
     - 52.0%, 1:2.006
     - 52.3%, 1:2.006
     - 52% +- 1

Every figure lies inside its band but the hold buffers, which miss the aim
in every layout of this release.

Hand-off sets and top checks
----------------------------

``make handoff`` wrote 14 files for each layout in the clones of the record
runs, named ``trieste_mps``, ``trieste_mps_1000`` and ``trieste_mps_tall``.
In each, the renamed netlist was proved equal to the signed-off one (86,075,
86,339 and 85,941 compare points, 0 differences) and the renamed GDS matched
the signed-off GDS in all 46 layers and the labels. ``make top-check`` then
timed each set under a top against the block's own timing, and for the tall
set first read a wide and a tall block into one top:

::

   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses   (900 MHz, largest -21.5 ps, media outputs' hold at SS)
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses   (1000 MHz, largest -21.5 ps, media outputs' hold at SS)
   top pair: 3 passed, 0 failed
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses   (tall, largest -21.3 ps, media outputs' hold at SS)

Not checked
-----------

The metal-only proof of ``eco/proof_spares_*.tcl`` was not run on these
layouts; it stands for release 1.5's (``runs/metal_eco_proof.rst``). The
turn's closing adds no timed exception, and the asynchronous fall of the
readies under ``rst_h_n`` is not a timed path, so no run measures it.
