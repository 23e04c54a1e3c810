First synthesis and placement of trieste_mps
============================================

This run took the RTL at commit 5fd0dee through synthesis at the slow corner,
the designed floorplan, scan insertion and placement, and on through the clock
tree to a trial route. The run id is ``flow-5fd0dee-1`` in ``runs.csv``. You
repeat it with ``make final``, and two runs from a clean build folder gave the
same databases.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - count or area
   * - cells
     - 89,292
   * - flip-flops
     - 19,920 (19,914 scanned, 6 in the reset synchronizers)
   * - logic cells
     - 69,362
   * - clock gates
     - 2 (the divider gates)
   * - macros
     - 8
   * - area, standard cells
     - 12,525 um2
   * - area, macros by their Liberty views
     - 6,371 um2
   * - thresholds
     - LVT 24.4%, RVT 73.9%, SLVT 1.7%

The standard cells came out 23% above the plan's 10,200 um2. Every flop of the
kit gives only QN and registers keep their polarity, so about 20,000 inverters
follow the flops, and registers with an enable take an AO32 as hold mux. The
synthesis estimate met the core clock with 5 ps to spare.

Floorplan
---------

The core is sized from the synthesized area: 12,525 um2 of cells and
6,576 um2 of macros (by their LEF outlines) at 52% give 36,731 um2. The height
is rounded to 504 rows, a multiple of eight rows, so that the line buffers
flush with the north edge have their M4 pins on the track grid. The width then
takes the area in whole sites.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 269.946 x 136.080 um (504 rows, 4,999 sites)
   * - die
     - 274.266 x 140.400 um, with a 2.16 um margin for pins
   * - aspect of the core
     - 1.98
   * - utilization at the floorplan
     - 52.0%

``make check-floorplan`` passed all 58 items on the placed design, and its
self-test failed the moved macro as intended.

Placement
---------

Slack at the slow corner and hold at the fast corner, from
``3_3_place_gp_clocks.rpt`` (after global placement and scan stitching) and
``3_5_place_dp_clocks.rpt`` (after repair and detailed placement). Clocks are
ideal at this point.

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack, global (ps)
     - TNS, global (ps)
     - worst slack, detailed (ps)
     - TNS, detailed (ps)
     - hold, detailed (ps)
   * - clk_core
     - -10.6
     - -19.7 (3 ends)
     - 6.7
     - 0
     - -6.9
   * - clk_h
     - 146.6
     - 0
     - 265.4
     - 0
     - -14.4
   * - clk_dfi
     - 346.6
     - 0
     - 346.5
     - 0
     - 3.0

The picker loop runs from the pair busy copies of the two windows and the bus
bits of the picker back to the same 66 flops. Its slack was 63.4 ps after
global placement, 71.6 ps after detailed placement and 31.2 ps after the clock
tree::

   picker loop 66 flops, slack 71.6 ps, u_read_window.busy[28]$_DFF_P_/QN to u_write_window.busy[28]$_DFF_P_/D

Hold repair at the memories
---------------------------

The first tree hung each memory clock pin on the leaf of the nearest register.
That pin has 25 fF and sits at the top corner of its macro, so the memories
were clocked up to 115 ps after the registers at the fast corner. Every
memory input then missed its 50 ps hold, and with a 20 ps hold margin the
repair stopped at its cap of 20,244 buffers.

Each memory now gets a buffer of its own in the channel beside its clock pin,
fed from the net two levels above the nearest register leaf, and the hold
margin is 5 ps. The hold ends that remain are mostly the media read data
inputs, whose minimum delay of 0 counts from the mean clock arrival, and the
memory inputs, which need some padding for their 50 ps hold in any case.

.. list-table::
   :header-rows: 1

   * - figure
     - shared leaf, 20 ps margin
     - own buffer, 5 ps margin
   * - hold misses before repair
     - 1,527
     - 855
   * - ends under the hold margin
     - 16,082
     - 1,595
   * - hold buffers after the tree
     - 20,244 (stopped at the cap)
     - 3,932
   * - hold buffers after global routing
     - not reached
     - 1,494

Clock tree and trial route
--------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - latency at SS, routed (ps)
     - skew (ps)
     - worst slack after the tree (ps)
     - hold after the tree (ps)
   * - clk_core
     - 223 to 283
     - 61
     - 25.3
     - 6.5
   * - clk_h
     - 228 to 296
     - 68
     - 248.1
     - 5.0
   * - clk_dfi
     - 239 to 295
     - 56
     - 244.9
     - 8.6

The latencies include the 5% derates. ``div_sync`` reaches the enable of the
divider gate 151 ps after its pin and meets setup with 178 ps to spare.

The trial route ended with no violations from the router's checker and
1,224,638 um of signal wire. Global routing left 1,595 tracks of overflow on
1,285 edges, which detailed routing resolved. The final worst setup slack is
55.6 ps and the worst hold slack 5.3 ps. The final design has 103,775 cells
besides taps and fill, and SLVT is 1.3% of them. Log excerpts of this run are
in ``tools/logs``.

Open and unchecked
------------------

* The sign-off command was not run on this layout, neither early nor in full.
* Nine pins exceed the 320 ps slew limit after routing, the worst by 29 ps.
* Equivalence was proved on the placed netlist only, not on the routed one.
* The mean arrivals of the three clocks were not computed. Their latency
  ranges at the routed design overlap within 16 ps at both ends.
* Shift-mode timing is not part of the flow, which reads the functional
  constraints only.
* The vias of the M6 to M9 grid were checked only by the router's checker.
