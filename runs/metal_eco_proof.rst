Metal-only ECO proof of the spares
==================================

The proof connects spares of every kind in three regions of the layout with
spares, with metal and vias alone, in a change that leaves the logic as it
is. Equivalence must then prove the changed netlist equal to the synthesized
one, and ``frozen`` must find the base layers, pins, ports and outline of the
start layout unchanged. The proof layout is a check of the spares and is not
released.

The sections up to the trace are those of release 1.1's proof, whose change
file stays in commit 9b7e057. Its start layout was the ``eco`` variant of the
spare-cell flow (46 clusters of 13 cells on a 27.3 um lattice), built from the
spare-cell branch before it was merged, with the same synthesized netlist as
release 1.0. The proof was repeated on release 1.2's layout with a change
file of its own, which stays in commit 3202e9a, and on release 1.4's layouts
of both grades with a change file per grade, ``eco/proof_spares_900.tcl``
and ``eco/proof_spares_1000.tcl``, which ``make metal-eco`` applies by
default. You repeat the run of a grade with::

   make metal-eco NUM_CORES=4
   signoff run signoff/trieste_mps_metal_eco.toml --only frozen,equiv,routing,slack,electrical \
     --out build/so_partial_900 -j 4

and with ``GRADE=1000`` and ``signoff/trieste_mps_1000_metal_eco.toml`` for
the 1000 MHz grade.

The whole sign-off of the variant is recorded below (run ``metal-eco-0bcd151``).

Change
------

The change file ``eco/proof_spares.tcl`` uses the nets that ``make
metal-eco-candidates`` listed beside each cluster. Every spliced net had at
least 480 ps of setup and 46 ps of hold slack after the change.

.. list-table::
   :header-rows: 1

   * - region
     - cluster
     - unit around it
     - spares connected
   * - north, under the media port
     - ``r4c1``
     - ``u_media_port`` (229 named cells within 12 um), ``u_write_buffer``
     - 10
   * - centre, among the windows
     - ``r2c4``
     - ``u_write_window``, ``u_read_queue``, ``u_read_window``, ``u_picker``
     - 10
   * - south, by the host link
     - ``r0c8``
     - ``u_host_link`` (366 named cells within 12 um)
     - 10

Each cluster gets the same five splices and a flop:

.. list-table::
   :header-rows: 1

   * - spares
     - used as
   * - ``BUFx4``
     - a buffer spliced into a net
   * - two ``INVx2``
     - an inverter pair spliced into a net
   * - ``NAND2x1`` (``B`` high), ``NOR2x1`` (``B`` low)
     - an inverter pair
   * - ``AOI21x1`` (``A2`` high, ``B`` low), ``OAI21x1`` (``A2`` low, ``B``
       high)
     - an inverter pair
   * - ``AO22x1`` (``A2`` high, ``B1`` and ``B2`` low)
     - a buffer
   * - ``SDFHx1``
     - clocked as placed, on its ``clk_core`` leaf, with ``D`` from the data
       net of a flop on the same leaf, and ``QN`` open
   * - ``TIEHIx1``, ``TIELOx1``
     - the high and low inputs above

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells connected
     - 52: 30 spares and 22 loads of the spliced nets
   * - nets rerouted
     - 48: 18 existing nets, 27 nets made by the stage, 3 tie nets; none
       moved by the router beyond these
   * - router violations
     - 0
   * - stage time (load, extraction, change, routing, timing)
     - 19.3 s; 39 s with the final report and the GDS, on 4 threads
   * - partial sign-off time
     - 572 s with ``-j 4``

From ``7_metal_eco.rpt`` and the partial sign-off::

   Cells connected: 52
   Nets rerouted: 48 changed by the file, 0 moved by the router; router violations: 0
   Time taken: loaded 6.8 s, timed_start 12.5 s, changed 13.0 s, global_route 14.5 s, detailed_route 16.2 s, timed 19.3 s
   PASS  frozen       4 of 4 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 510 s
   PASS  slack        42 of 42 items passed, 512 s
   PASS  routing      5 of 5 items passed, 572 s
   SIGNOFF PARTIAL trieste_mps-metal_eco (not signed off): 5 passed; not run: lock, design, bench, ...

A second partial run (``--only lock,size,structure,crossings,placement,goals,record``)
passed lock, size, placement, structure and crossings on the same variant.
Its goals failed only because that run measured no bench figures, and
``record`` failed as described under Not checked::

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    4 of 4 items passed, 93 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trieste_mps-metal_eco: run once with --record, and commit it

``frozen`` found 0 changes in each of ``base_layers``, ``pins``, ``outline``
and ``ports``, and ``equiv`` proved 990 of 990 outputs, 20,238 registers'
next states and 1,208 macro inputs equal to the synthesized netlist. The
worst slack of the sign-off did not move. The start column is a partial
sign-off of the same start layout.

.. list-table::
   :header-rows: 1

   * - sign-off figure (ns)
     - start layout
     - after the ECO
   * - setup, ``func`` at SS / TT / FF
     - 0.157 / 0.262 / 0.305
     - 0.157 / 0.262 / 0.305
   * - hold, ``func`` at SS / TT / FF
     - 0.033 / 0.019 / 0.010
     - 0.033 / 0.019 / 0.010
   * - setup, ``shift`` at SS / TT / FF
     - 1.103 / 1.107 / 1.108
     - 1.103 / 1.107 / 1.108
   * - hold, ``shift`` at SS / TT / FF
     - 0.033 / 0.017 / 0.006
     - 0.033 / 0.017 / 0.006

Development on release 1.0
--------------------------

The stage was first built on a scratch copy of release 1.0's layout with 33
stand-in spares in three clusters. The same kind of change connected them,
and the router moved one neighbour's wires (``_006722_``), which the stage's
report and the sign-off's ``nets_rerouted`` of 49 both show. The same five
checks passed on it. ``make metal-eco-selftest`` passed 6 of 6 cases on
both layouts.

Whole sign-off of the proof variant
-----------------------------------

Run ``metal-eco-0bcd151``: in the clean clone of run ``signoff-0bcd151``
(commit 0bcd151), after ``make signoff SIGNOFF_ARGS=--record`` had passed,
``make metal-eco ECO_CHANGE=eco/proof_spares.tcl NUM_CORES=4`` changed that
signed-off layout (its final DEF and netlist are byte for byte those of the
start layout above, so the change file applied unchanged), and ``signoff run
signoff/trieste_mps_metal_eco.toml --record -j 8`` judged the variant whole.
The stage connected the same 52 cells and rerouted the same 48 nets, with no
router violation and no net moved by the router, in 24 s (50 s with the final
report and the GDS, 4 threads).

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  frozen       4 of 4 items passed, 355 s
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  slack        42 of 42 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  routing      5 of 5 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  sdc          20 of 20 items passed, 2107 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trieste_mps-metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in each of ``base_layers``, ``pins``, ``outline``
and ``ports`` (figures: 3 cells added, 0 removed, 0 resized, 0 moved, 48 nets
rerouted), and ``equiv`` proved 990 of 990 outputs, 20,238 registers' next
states and 1,208 macro inputs equal to the synthesized netlist. The worst
setup (0.157440 ns) and hold (0.005776 ns) slack equal the start layout's;
wire length grew from 854,958 to 855,112 um and the timed endpoints from
85,314 to 85,320 (the spare flops now clocked with data). The figures are in
``runs/signoff.csv`` under ``trieste_mps-metal_eco`` and each check's time in
``runs/check_times.csv``. The proof layout is not released.

Trace of ``cells_added`` = 3 in run ``metal-eco-0bcd151``
---------------------------------------------------------

In run ``metal-eco-0bcd151`` the ``frozen`` check passed with 0 changes in
``base_layers``, ``pins``, ``outline`` and ``ports``, and gave the figures
``cells_added`` 3, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 48. The check's folder of that run
holds what it read of both layouts: a cell list (name, kind, place and
orientation of each of the 226,586 components) and a netlist of each.

* The two cell lists are byte-identical (228,568 lines each), and so are the
  ``COMPONENTS`` sections of the start DEF and of the variant's DEF. No cell
  was added, removed, renamed, resized or moved, and no fill, decap or tap
  cell changed. The stage itself refuses any such change.
* The two netlists hold the same 206,321 instances, each of the same kind.
  Exactly three of them have no connection in the start netlist and one in
  the variant's, and no instance goes the other way::

     start:  TIEHIx1_ASAP7_75t_L spare_r4c1_tiehi_0 ();
     final:  TIEHIx1_ASAP7_75t_L spare_r4c1_tiehi_0 (.H(eco_spare_r4c1_tiehi_0_H));

  and the same for ``spare_r2c4_tiehi_0`` and ``spare_r0c8_tiehi_0``.

The 3 cells counted are therefore ``spare_r4c1_tiehi_0``,
``spare_r2c4_tiehi_0`` and ``spare_r0c8_tiehi_0``. A ``TIEHIx1`` has one
signal pin, its output ``H``, and the spare step leaves it open, so in the
start layout each spare TIEHI is a placed cell with no connection, like a
fill or decap cell; ``eco_tie ... high`` gives its output the net
``eco_<cell>_H``, and the netlist comparison counts it from then on. The
spare ``TIELOx1`` cells drive their cluster's tie net from the start and the
other spares have their inputs on it (the flop its clock too), so none of
them is counted. This is how the check counts, not a fault of the stage: a
metal-only change that uses a spare TIEHI for the first time gives one such
count for each. ``[frozen]`` takes no ``except`` entry for it, since the
check passes and fails on nothing here.

The stage's report now names these cells. Repeated on branch ``frozen``
from a copy of the same start layout (``make metal-eco
ECO_CHANGE=eco/proof_spares.tcl NUM_CORES=4``; the variant's DEF equals
run ``metal-eco-0bcd151``'s but for its header, the netlist byte for byte),
``7_metal_eco.rpt`` says::

   Cells with no net at the start and a net now: 3 of 46 (spare_r0c8_tiehi_0, spare_r2c4_tiehi_0, spare_r4c1_tiehi_0); same cells, kinds and places, first connections

and ``signoff run signoff/trieste_mps_metal_eco.toml --only frozen --out
build/signoff/frozen_trace -j 4`` on that variant gave the same result as
the recorded run (``cells_added`` 3, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0, ``nets_rerouted`` 48 in its ``report.json``), with the
same three cells as the only netlist difference::

   PASS  frozen       4 of 4 items passed, 124 s

On a later proof, ``cells_added`` is expected to equal the count on this
line of the stage's report; a difference, or any change in
``base_layers``, is a finding to trace.

Proof on release 1.2's layout
-----------------------------

Release 1.2's layout (register clock gating, 43 spare clusters on a
9 x 5 lattice) got a change file of its own from ``make
metal-eco-candidates`` on clusters r4c1 (north, under the media port's write
data registers), r2c4 (centre, beside the divider and the windows) and r0c7
(south, among the host link's and the line match's registers). Each cluster
takes the same five splices and a flop as before, on nets with at least
415 ps of setup slack before the change. ``make metal-eco`` ran on the working tree's ``eco``
layout, whose final DEF is byte for byte that of runs ``signoff-6613cd6`` and
``release-51b9100``:

::

   Cells connected: 50
   Cells with no net at the start and a net now: 3 of 43 (spare_r0c7_tiehi_0, spare_r2c4_tiehi_0, spare_r4c1_tiehi_0); same cells, kinds and places, first connections
   Nets rerouted: 48 changed by the file, 3 moved by the router (_029422_, net3499, port_buffer_scan_mode_net); router violations: 0
   slow        setup     39.7     39.7  hold    32.6    32.6
   fast        setup    315.5    315.5  hold     9.8     9.8
   Whole stage with the final report and the GDS: 50 s

The changed nets kept at least 402 ps of setup slack after the change (the
spare flop's data net in r0c7 the least). Run
``metal-eco-51b9100``, ``signoff run signoff/trieste_mps_metal_eco.toml
--record -j 8`` on the variant, judged it whole:

::

   PASS  frozen       4 of 4 items passed, 225 s
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trieste_mps-metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in the base layers, pins, outline and ports, and
counted ``cells_added`` 3, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, and ``nets_rerouted`` 51. The 3 added cells are the three
tie-high spares on the stage's line, as the trace below the previous section
predicts, and the 51 rerouted nets are the stage's 48 and the 3 that the
router moved. Equivalence proved 990 of 990 outputs, 20,238 registers and
1,208 macro inputs against the synthesized netlist. The variant's timing
equals the start layout's (setup 0.060218 ns, hold 0.009853 ns); its power
reads 64.346 mW against 64.345 mW. The variant's rows of ``runs/signoff.csv``
were renewed with its figures. The proof layout is not released.

Not checked
-----------

* ``make handoff`` writes no views of the variant.
* The stage repairs no timing and does not stop on lost slack; the change
  file's nets were chosen with slack to spare.
