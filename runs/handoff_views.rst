Hand-off views of both modes
============================

Release 1.0 handed off Liberty views of the functional mode only, so a top
could not time the scan outputs, and its latency report came from the layout
tool's own extraction of the final DEF rather than from the sign-off's
parasitics. ``make handoff`` now writes a shift view at SS and at FF beside
the functional ones, each mode and corner in a session of its own from the
shift constraints without ``set_driving_cell`` and the sign-off's SPEF. It
checks that every ``scan_in`` and ``scan_out`` port has its arcs in both shift
views, and the latency report reads the sign-off's SPEF of each corner.
``make top-check`` compares the scan outputs and inputs, and every functional
port group, in the shift mode with the shift views.

The run used the layout of run ``release-c1446c0`` (ECO variant), with its
synthesis folder and the sign-off's ``SS.spef`` and ``FF.spef`` copied into
an empty build folder with their dates kept. The sources are newer than those
results, so the layout was kept with ``-o eco``::

   make handoff -o eco NUM_CORES=4 HANDOFF_THREADS=4
   make top-check TOP_CHECK_THREADS=4
   make top-check-selftest
   make clock-report-selftest CLOCK_DEF=build/flow/results/asap7/trieste_mps/eco/6_final.def \
     CLOCK_SPEF_DIR=build/signoff/trieste_mps/parasitics

A second run of ``make handoff`` and ``make top-check`` at commit 69c1ef5
wrote the same four views, latency report, port reference report and
top-check table, byte for byte, in 16 min 15 s.

Hand-off set
------------

::

   Hand-off: trieste_mps_slow.lib in func at slow with trieste_mps_slow.spef
   Hand-off: trieste_mps_fast.lib in func at fast with trieste_mps_fast.spef
   Hand-off: trieste_mps_shift_slow.lib in shift at slow with trieste_mps_slow.spef
   Hand-off: trieste_mps_shift_fast.lib in shift at fast with trieste_mps_fast.spef
   view arcs: PASS, 2 groups required, 0 misses
   view arcs: PASS, 2 groups required, 0 misses
   handoff: 13 files in build/handoff

Both functional views, the LEF, the netlist, both SDC files and the port
reference report are byte for byte equal to release 1.0's. The shift views
hold setup and hold arcs on all 16 ``scan_in`` ports and a clock-to-output arc
on all 16 ``scan_out`` ports. The functional views have the same ``scan_in``
arcs but no ``scan_out`` arc, and every other port has the same kinds of arc
in both modes, port for port (integration notes, Hand-off views). The four
view sessions took 27 s together, the latency report 2 min 9 s and
the port reference sessions 6 min 11 s, 8 min 49 s in all.

Latency report
--------------

With the sign-off's parasitics, every least, mean and largest arrival of the
report reads 2.5 to 7.6 ps later than with the layout tool's extraction of the
same layout. Every figure stays within
its limit. In ps:

.. list-table::
   :header-rows: 1

   * - figure
     - layout tool extraction
     - sign-off SPEF
   * - ``clk_core`` registers at SS, mean / max / skew
     - 249.8 / 259.3 / 16.9
     - 253.4 / 262.1 / 15.1
   * - ``clk_h`` registers at SS, mean / max / skew
     - 261.5 / 277.8 / 27.9
     - 266.5 / 283.9 / 29.8
   * - ``clk_dfi`` registers at SS, mean / max / skew
     - 250.3 / 259.2 / 15.6
     - 254.5 / 263.2 / 15.6
   * - ``clk_core`` registers at FF, mean / max / skew
     - 153.2 / 158.2 / 9.9
     - 156.3 / 160.7 / 9.5
   * - ``clk_h`` registers at FF, mean / max / skew
     - 163.0 / 179.3 / 27.8
     - 167.2 / 184.6 / 29.6
   * - ``clk_dfi`` registers at FF, mean / max / skew
     - 154.3 / 159.5 / 9.8
     - 158.1 / 163.3 / 10.1
   * - offset of ``clk_h`` and ``clk_dfi`` from ``clk_core`` at SS
     - 11.7 / 0.5
     - 13.1 / 1.1

The README's clock figures come from run ``signoff-d1a0421``, whose report
read the layout tool's extraction. ``make signoff`` now gives its own
``clock-report`` the sign-off's SPEF too, so its next run will read the
right-hand column on this layout.

Top check
---------

::

   largest difference in func -19.3 ps (axil_inputs hold at SS), limit 25 ps
   largest difference in shift -3.2 ps (axil_inputs hold at SS), limit 25 ps
   top check: PASS, 32 rows, 0 misses

.. list-table::
   :header-rows: 1

   * - mode
     - groups compared
     - largest difference
     - before (release 1.0)
   * - ``func``
     - 7 at SS and FF
     - -19.3 ps, AXI4-Lite input hold at SS
     - -19.3 ps, the same
   * - ``shift``
     - 9 at SS and FF
     - -3.2 ps, AXI4-Lite input hold at SS
     - 0.3 ps, scan inputs only, scan outputs left out

The scan outputs read 0.2 ps (setup) and 0.4 ps (hold) more slack at the top
than in the block at SS, and 0.1 ps at FF. The functional rows equal release
1.0's. The check took 6 min 16 s. The self-test passed 9 of 9 cases, among
them the fast shift view read at SS (scan output setup 434.0 ps apart) and the
functional view given as the shift view, which fails both the arc check
(``FAIL  scan_out: 0 of 16 ports have a clock-to-output arc to clk_core``) and
the top check (``ERROR: no timed path -to {output scan_out*}``). The latency
report's self-test passed 5 of 5, with the new case of a SPEF older than the
DEF.

Not run
-------

* ``make signoff`` was not run on this layout. Its own ``clock-report``
  reads the sign-off's SPEF with the same command that ``make handoff`` ran
  here; that path ran inside a whole sign-off later, in run
  ``signoff-0bcd151`` below.
* The views were compared with the block's timing in OpenROAD from the
  sign-off's parasitics, not with the sign-off's own timing report, and no
  other timer has read them.

On the layout with spares (run signoff-0bcd151)
-----------------------------------------------

After the whole sign-off of run ``signoff-0bcd151`` (commit 0bcd151, SIGNOFF
PASS with ``--record``), ``make handoff`` and ``make top-check`` ran once on
the same build folder, so the views, both reports and the top check rest on
the layout with spares and its sign-off SPEF. The log reads, in part::

   Hand-off: trieste_mps_slow.lib in func at slow with trieste_mps_slow.spef
   Hand-off: trieste_mps_fast.lib in func at fast with trieste_mps_fast.spef
   Hand-off: trieste_mps_shift_slow.lib in shift at slow with trieste_mps_slow.spef
   Hand-off: trieste_mps_shift_fast.lib in shift at fast with trieste_mps_fast.spef
   view arcs: PASS, 2 groups required, 0 misses
   view arcs: PASS, 2 groups required, 0 misses
   handoff: 13 files in build/handoff
   ...
   largest difference in func -20.9 ps (host_inputs setup at SS), limit 25 ps
   largest difference in shift 7.0 ps (host_inputs hold at SS), limit 25 ps
   top check: PASS, 32 rows, 0 misses

The arc tables of both shift views read 16 of 16 ``scan_in`` ports with setup
and hold arcs and 16 of 16 ``scan_out`` ports with a clock-to-output arc. The
other data ports have the same arcs as on release 1.0's layout (863 of 909
inputs, 990 of 990 outputs). A read of the four Liberty files found the
functional views equal to the shift views in the kinds of arc of every port
except ``scan_out``, which has none in the functional views.

The sign-off's own ``clock-report`` now ran inside a whole sign-off with the
sign-off's SPEF, and its report equals the hand-off latency report byte for
byte. Every figure is within its limit at both corners. In ps, both columns
from the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ``signoff-0bcd151``
   * - ``clk_core`` registers at SS, mean / max / skew
     - 253.4 / 262.1 / 15.1
     - 257.1 / 266.8 / 16.9
   * - ``clk_h`` registers at SS, mean / max / skew
     - 266.5 / 283.9 / 29.8
     - 260.7 / 278.0 / 27.5
   * - ``clk_dfi`` registers at SS, mean / max / skew
     - 254.5 / 263.2 / 15.6
     - 266.9 / 272.1 / 12.2
   * - ``clk_core`` registers at FF, mean / max / skew
     - 156.3 / 160.7 / 9.5
     - 159.0 / 167.1 / 13.4
   * - ``clk_h`` registers at FF, mean / max / skew
     - 167.2 / 184.6 / 29.6
     - 158.5 / 168.9 / 16.0
   * - ``clk_dfi`` registers at FF, mean / max / skew
     - 158.1 / 163.3 / 10.1
     - 166.0 / 171.0 / 13.0
   * - offset of ``clk_h`` and ``clk_dfi`` from ``clk_core`` at SS
     - 13.1 / 1.1
     - 3.6 / 9.8

The ``clk_core`` registers are now 15,652, the 46 spare flops included, and
the latest of them at both corners is ``spare_r4c1_flop_0``.

.. list-table::
   :header-rows: 1

   * - mode
     - groups compared
     - largest difference
     - release 1.0
   * - ``func``
     - 7 at SS and FF
     - -20.9 ps, host input setup at SS
     - -19.3 ps, AXI4-Lite input hold at SS
   * - ``shift``
     - 9 at SS and FF
     - 7.0 ps, host input hold at SS
     - -3.2 ps, AXI4-Lite input hold at SS

The top check passes with every slack positive. The scan outputs read 0.1 ps
(setup) and 0.4 ps (hold) more slack at the top than in the block at SS, and
0.1 ps and 0.2 ps at FF. The host input view is the weak point of this
layout. In the shift mode, without clock reconvergence credit, it reads 7.0 ps
more hold slack and 4.2 ps less setup slack at the top than in the block at
SS, and the same error shows in the functional mode on top of the credit. The
functional mode's largest difference therefore leaves 4.1 ps of the 25 ps
limit, against 5.7 ps on release 1.0's layout. The integration notes ask for
7 ps of margin on host input hold at SS.

After this, ``make top-check-selftest`` (9 of 9) and ``make
clock-report-selftest`` (5 of 5) passed on this layout in the same build
folder. The log records no time for the hand-off or the top check.
