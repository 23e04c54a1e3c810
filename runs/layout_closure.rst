Layout closure of trieste_mps
=============================

The first sign-off of the layout (RTL 5fd0dee) failed in structure,
electrical, slack, power and IR. These runs took the committed RTL through
the mended flow and the new ECO stage to sign-off's timing, logic and layout
groups, and to its decks once. The RTL moved while they ran, so each run
names the RTL commit it was built from: ``closure-625df70-1``,
``closure-c8d5256-2``, ``closure-ea79ed0-3`` and ``closure-b7ec81b-4`` in
``runs.csv``. You repeat the last one with ``make eco`` and
``signoff run signoff/trieste_mps.toml --only timing,logic,layout,decks``.

Causes and fixes
----------------

Unread inputs. The 46 inputs that the netlist does not read are the ones that
the specification ignores: address bits 1:0 of both AXI4-Lite channels, bytes
1 to 3 of ``axil_wdata`` with their strobes (every writable field lies in
bits 7:0), the reserved ``host_cmd[63:50]`` and ``host_wdata_last``. They are
listed under ``[[allow]]``, each with the section that ignores it.

Slew. 36 of the 45 pins over the limit were ``SE`` pins on the ``scan_en``
tree. Timing-driven placement had buffered that net halfway through, for cells
that moved afterwards, and no later repair looked at it, because both modes
hold ``scan_en`` by case analysis. The flow's own extraction agreed with the
sign-off's within 5% on the same pins, a little above it, so the gap was not
in the parasitics::

   u_line_match.forwarded$_SDFF_PP0_/SE  flow 456.6 ps  sign-off 432.1 ps
   load_slew9416/A                       flow 349.2 ps  sign-off 344.9 ps

The tree is now built anew after stitching, 24 pins a leaf and 12 buffers a
branch, and slew is repaired once more after global routing and in the ECO
stage with the mode pins free. The rest came from hold buffers and resizing
after the last repair of global routing, which left 186 pins over the limit
on the router's estimate. Every repair now keeps 10% of the limit in hand.

Port buffers. Logic rebuilt by the repairs had joined ``host_wdata_valid``
straight to an AND gate, and the stitched chains drove ``scan_out`` from their
last flop. Every port that switches now gets a buffer after stitching and
again after the last repair, and the port buffers are kept out of the
repairs.

Hold in the shift mode. The flow timed the functional constraints alone. The
shift constraints are now read beside them after the tree and at global
routing, at both corners, and the ECO stage repairs hold in both modes on the
extracted design.

``scan_out`` in the functional mode. Each chain end now reaches its port
through an AND with ``scan_mode`` and a port buffer. The workload no longer
stops on ``scan_out``, and ``make equivalence`` still passes.

IR drop. The feed points were empty. ``flow/feed_points.py`` writes 21 VDD
and 28 VSS points on every second M9 strap pair and checks each against the
DEF. With them, the drop at the queue memories was 5.45%, against 3%::

   fail drop/VDD: 5.4536 % (at most 3), 38.2 mV at u_write_queue.u_sram_low.u_macro (159.638, 80.592)

Each queue memory draws 2 mW and met the grid through a single M6 strap, and
the read queue column through a single M7 strap. They now have M5 and M6
straps of their own at 1.35 and 1.08 um, and M7 and M8 stand at 5.4 and
10.8 um. Sign-off's drop script, run on the second layout with the new grid
laid in, read 2.40% on VDD and 2.03% on VSS, and the sign-off of run 3::

   pass drop/VDD: 2.6179 % (at most 3), 18.3 mV at u_read_queue.u_sram_low.u_macro (115.006, 80.592)

Results
-------

Runs 3 and 4 passed all 21 checks of the timing, logic and layout groups and
both decks. The table gives sign-off's figures, with setup and hold slack in
ns.

.. list-table::
   :header-rows: 1

   * - figure
     - before (5fd0dee)
     - run 1 (625df70)
     - run 2 (c8d5256)
     - run 3 (ea79ed0)
     - run 4 (b7ec81b)
   * - setup, func SS
     - 0.079
     - 0.101
     - 0.070
     - 0.086
     - 0.142
   * - hold, func FF
     - passed
     - 0.008
     - 0.005
     - 0.008
     - 0.009
   * - hold, shift FF
     - -0.004 (10 ends)
     - 0.006
     - 0.002
     - 0.008
     - 0.009
   * - pins over the slew limit
     - 45
     - 0
     - 0
     - 0
     - 0
   * - ports without a buffer
     - 3
     - 0
     - 0
     - 0
     - 0
   * - unread inputs not listed
     - 46
     - 0
     - 0
     - 0
     - 0
   * - workload
     - scan_out high
     - 14.398 GB/s, under 14.4
     - passed
     - passed
     - passed
   * - IR drop, VDD
     - not run
     - not run
     - 5.45%
     - 2.62%
     - 2.62%
   * - drc, lvs
     - passed (base layout)
     - not run
     - passed
     - passed
     - passed

Flow figures of run 3, at the slow corner for setup and at the fast corner
for hold, from the flow's reports and ``7_eco_before.rpt`` and
``7_eco_after.rpt``:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - area (um2)
   * - detailed placement
     - -47.5
     - -16.0
     - 21,571
   * - clock tree
     - 49.0
     - 5.1
     -
   * - final
     - 69.9
     - 2.5 (shift)
     - 22,369
   * - ECO
     - 69.9
     - 8.3
     - 22,504

The ECO stage added 1,834 cells, nearly all hold buffers, for two ends under
the 5 ps margin, and rerouted 3,696 nets with no router violation.

Open and unchecked
------------------

* The whole sign-off was not run on run 4, so the bench, coverage, mutants,
  gate-level simulation and goals were not judged on it, and ``make signoff``
  was not tried as a whole. A whole sign-off of the run 3 layout passed every
  check of the layout, and failed rtl on ``u_host_link.host_cmd_ready``
  because the RTL had moved on since. Run 1 missed the workload's throughput goal by
  0.002 GB/s on the RTL of its commit, and later RTL met it.
* The decks ran on 84 of the die's 420 windows, which sign-off draws at
  random.
* The project's ``scan-shift`` check shifts all 16 chains correctly on the
  ECO netlist, but its chain tracer stops at the AND gate in front of each
  ``scan_out`` and fails the target.
* Hold repair over both modes at two corners pads widely: 4,324 buffers after
  the tree, 2,294 at global routing and 1,833 in the ECO stage of run 3.
* The feed points were checked against the final DEF of run 3 only. A new
  floorplan moves the straps, and ``make eco`` then fails until the lists are
  written again.
