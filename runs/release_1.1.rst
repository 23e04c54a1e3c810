Release 1.1
===========

Run ``release-9b7e057``: a clean clone of commit 9b7e057, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and
``make top-check``. ``make signoff`` rebuilt the design from the RTL
(synthesis, the layout flow with the spare cells, and the ECO stage), ran the
whole sign-off with the release bars, and then the project's own checks on
the same layout. The commits after 9b7e057 change documents and records
only.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1843 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 9 own checks passed
   handoff: 13 files in build/handoff
   largest difference in func -20.9 ps (host_inputs setup at SS), limit 25 ps
   largest difference in shift 7.0 ps (host_inputs hold at SS), limit 25 ps
   top check: PASS, 32 rows, 0 misses

Every check of the sign-off passed, the lock among them, and the record check
found all 17 recorded figures (those of run ``signoff-0bcd151``) within their
bounds. Each check's time is in ``runs/check_times.csv``; the timing audit of
``func`` at SS took 22.8 minutes, within the 180 minutes of the
configuration's patience.

Figures against the README
--------------------------

Every figure in the README's table was compared with this run. The sign-off's
93 figures equal those of run ``signoff-0bcd151`` to the last digit (setup
0.157440 ns, hold 0.005776 ns, IR drop 2.6226%, 104,403 placed cells, wire
length 854,958 um, 75.16 mW, 14.401 GB/s), but for the simulator's own run
time. The final DEF is byte for byte that of run ``signoff-0bcd151``, and the
own checks' reports (clock latency at SS and FF, SLVT share, scan shift 16 of
16, four-state run 13 of 13, floorplan 58 of 58, netlist clock phase, the
clock-pair table and the spare check) read the same, but for the build
folder's path. No figure of the README had to change.

Hand-off set
------------

``make handoff`` wrote 13 files into ``build/handoff``, each mode's and
corner's view in a session of its own, from the sign-off's parasitics. The
LEF, the netlist, all four Liberty views, both SDC files and the port
reference report are byte for byte those of run ``signoff-0bcd151``'s
hand-off; the two SPEF files differ in their date line only, the GDS in its
date records only, and the latency report in the layout's path only.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``trieste_mps.gds``
     - routed layout with the cells and SRAMs merged in, spares included
   * - ``trieste_mps.lef``
     - abstract with the pins and the blockages
   * - ``trieste_mps.v``
     - routed netlist, with the 598 spare cells
   * - ``trieste_mps_slow.lib``, ``trieste_mps_fast.lib``
     - timing views of ``func`` at SS and FF
   * - ``trieste_mps_shift_slow.lib``, ``trieste_mps_shift_fast.lib``
     - timing views of ``shift`` at SS and FF, with every scan port's arcs
   * - ``trieste_mps_slow.spef``, ``trieste_mps_fast.spef``
     - the sign-off's parasitics at SS and FF
   * - ``trieste_mps_func.sdc``, ``trieste_mps_shift.sdc``
     - the block's constraints of each mode
   * - ``trieste_mps_clock_latency.txt``
     - per-clock insertion, skew and offsets at SS and FF, from the sign-off's
       parasitics
   * - ``trieste_mps_port_reference.txt``
     - the clock arrivals that the port budgets count from, per mode and
       corner

The top check timed the views under a top against the block's own timing
with the sign-off's parasitics, in both modes at SS and FF: 32 rows, every
port group in each mode that times it, the scan ports in ``shift`` among
them, with the largest difference -20.9 ps in ``func`` and 7.0 ps in
``shift`` against the 25 ps limit.

Landing checks
--------------

``make ci`` through ``.ci/run``, with an empty ``HOME``, in a clean clone of
commit 538551e (documents and records after 9b7e057) while this run went on:
14 of 14 steps passed, 1,800 s in all.

Release notes
-------------

Release 1.1 adds to release 1.0 what chip integration needs for tape-out,
which is spare cells with a metal-only ECO stage and hand-off views of both
modes. The RTL, the specification's rules, the testbench, the locked limits
and the die's outline are those of release 1.0.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells. There are 598 in 46 clusters of 13 LVT cells, with two each
  of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AOI21x1``,
  ``OAI21x1``, ``AO22x1``, ``BUFx4`` and ``SDFHx1``, a tie-low cell for their
  inputs and a spare tie-high cell. The flow places them on a 27.3 um lattice
  so that every register of the control units has a spare of each kind
  within 30 um, and ``make spare-check`` counts and measures them
  (specification, Floorplan, Spare cells).
* A metal-only ECO stage. ``make metal-eco ECO_CHANGE=eco/FILE.tcl`` connects
  spares on the signed-off routed database with metal and vias alone, and
  writes a variant with a sign-off configuration of its own, whose
  ``frozen`` check holds the base layers, pins, ports and outline. A neutral
  proof change connected 30 spares of every kind in three regions
  (``runs/metal_eco_proof.rst``). The proof layout is not released.
* Hand-off views of both modes. Liberty views of ``shift`` at SS and FF stand
  beside those of ``func``, the top check compares every port group in both
  modes, and the clock latency report is timed with the sign-off's
  parasitics (``runs/handoff_views.rst``).
* The sign-off's patience is set for this design, and ``make signoff`` writes
  each check's time.
* The layout moved around the spares, so the clock arrivals at the ports
  moved too. At SS ``clk_h`` now lies 3.6 ps and ``clk_dfi`` 9.8 ps after
  ``clk_core``, against 13.1 and 1.1 ps on release 1.0's layout timed with
  the sign-off's parasitics (its own report, from the layout tool's
  extraction, read 11.7 and 0.5 ps). A top balanced to release 1.0 must take
  the new latency report.

Signed off
~~~~~~~~~~

The block ``trieste_mps`` is signed off from RTL to GDS at 900 MHz in both
modes, with the spares, in run ``signoff-0bcd151``, together with the
hand-off set above. The integration notes say how to use it, where the
spares are and how to request a metal-only ECO.

Open items
~~~~~~~~~~

The open items were release 1.0's, less what release 1.1 closed. Release 1.2
closed the host input view's hold error and traced the ``frozen`` check's
count of added cells.
