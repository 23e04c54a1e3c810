Hold repair by class
====================

Hold repair added about 8,500 buffers to the layout of the frozen design. The
flow now classes the hold ends under the repair margin (5 ps) right before
each of its three hold repairs, after the clock tree, at global routing and in
the ECO stage (``flow/hold_classes.tcl``, reports
``hold_classes_4_cts.rpt``, ``hold_classes_5_1_grt.rpt`` and
``hold_classes_7_eco.rpt``). An end is classed by its endpoint first (a scan
``SI`` pin, an SRAM pin, an output port), then by its startpoint (an input
port), then by its clock pair (inside one clock, or a crossing).

Both runs below used the frozen RTL (a56d9e8). Run ``hold-0c3229e`` is the
flow of commit 0c3229e, which only adds the reports. Run ``hold-0e43a64``
adds the fix described below. You repeat either with ``make eco`` at that
commit.

Classes before the fix
----------------------

Distinct ends over the four scenes (func and shift at SS and FF), with the
worst slack at FF in the functional mode, from run ``hold-0c3229e``:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - at global routing
     - in the ECO stage
   * - input port
     - 857 (-30.6 ps)
     - 385 (-3.3 ps)
     - 0
   * - SRAM pin
     - 301 (-29.7 ps)
     - 71 (-15.5 ps)
     - 0
   * - scan ``SI``
     - 251 (-21.5 ps)
     - 28 (-2.2 ps)
     - 2 (+1.7 ps)
   * - crossings, paths inside one clock
     - 0
     - 0
     - 0
   * - hold buffers inserted
     - 4,047
     - 2,247
     - 1,823

Counting the ends misleads here. Of the 8,133 hold buffers in the final
netlist, 3,202 end on scan ``SI`` pins, 3,051 on flop ``D`` pins, 1,859 on
gate inputs and 21 on ports (traced from each buffer through any further hold
buffers to the first cell that is not one). The ECO stage alone added 1,794
buffers on ``SI`` paths, with only 2 ends under the margin before it::

   stage 7_eco, hold ends under 5 ps
   fast         scan SI                      2        1.7  u_media_port.media_wrdata[327]$_DFF_P_/QN -> u_media_port.media_wrdata[354]$_DFF_P_/SI
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1823 hold buffers.

The repair's own log shows its worst end moving from one ``SI`` pin to the
next, with slack already above the margin. Why it goes on inserting is not
known.

Cause and fix
-------------

The shift path from a flop's ``QN`` to the next flop's ``SI`` has no logic,
so any clock skew between the two flops reaches the hold check in full. The
chains are stitched by location after the first placement, before the tree
exists, and a serpentine through a strip crossed from one leaf of the tree to
another at 15,014 of the 20,223 links. The flow now reorders each chain after
the tree is built (``flow/scan_restitch.tcl``): a chain keeps its flops and
both ends, and its flops are grouped by leaf, leaves in the order the chain
first met them. The leaf changes along the chains fell to 777::

   Scan chain  0:  1301 flops on  45 leaves, 0 link buffers dropped
   Scan chains: leaf changes along the chains from 15014 to 777

The 16 chains still shift their patterns at gate level (``make scan-shift``
on the ECO netlist of run ``hold-0e43a64``: 16 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - figure
     - before (``hold-0c3229e``)
     - after (``hold-0e43a64``)
   * - scan ``SI`` ends after the tree
     - 251
     - 14
   * - hold buffers after the tree
     - 4,047
     - 3,539
   * - hold buffers at global routing
     - 2,247
     - 1,092
   * - hold buffers in the ECO stage
     - 1,823
     - 216
   * - hold buffers in the final netlist
     - 8,133
     - 4,847
   * - of these on scan ``SI`` paths
     - 3,202
     - 183
   * - setup after the ECO stage, SS
     - 35.6 ps
     - 44.7 ps
   * - hold after the ECO stage, FF
     - 8.3 ps
     - 10.6 ps

Classes left as they are
------------------------

Input ports. The port budgets of the locked limits give every input a least
delay of 0 from the mean clock arrival, so an input register's own hold time
and the derates (about 30 ps at FF) must come from the wire and buffers
between the pin and the register. A layout step could clock the input
registers earlier than the mean, but ``media_rddata`` is registered in
``mp_rd_data``, whose outputs go straight to the read buffer's memories, and
that path is the SRAM class below: an earlier register would move the same
hold from the input to the memory pins.

SRAM pins. The memories need their data held after the clock, and the read
buffer's data comes from ``mp_rd_data`` on ``clk_dfi`` with no logic between.
The memories' clock buffers hang two levels above the nearest register leaf
(``MACRO_CLOCK_LEVELS``). A trial at three levels (run ``hold-0e43a64-l3``, not
kept) took the ``clk_h`` memories' buffers to the top of their tree, whose
long wire made them later still: 499 SRAM ends after the tree instead of 301,
worst -39.1 ps instead of -29.7 ps. The setting stays at two.

Open
----

* The repair's surplus in the ECO stage (216 buffers with no end under the
  margin in run ``hold-0e43a64``) was unexplained here. Release 1.3 traced
  it on release 1.2's layout to the router's padding of ends that already
  meet the margin, and the stage no longer asks for it (record ECO-stage
  hold repair, ``runs/eco_hold_repair.rst``). The same cause fits this run,
  but its log was not kept.
* Both runs are on the frozen RTL. The signed-off layout of the changed RTL
  (run ``signoff-d1a0421``) repeats the class reports, and its figures are in
  the record Closure of the changed RTL: 5,802 hold buffers, 183 of them on
  scan ``SI`` paths.
