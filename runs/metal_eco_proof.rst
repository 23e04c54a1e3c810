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

The whole sign-offs of release 1.1's and 1.2's variants are recorded below
(runs ``metal-eco-0bcd151`` and ``metal-eco-51b9100``), and so is the tall
derivative's proof of release 1.5 (``eco/proof_spares_tall.tcl``, run
``metal-eco-tall-deb74db``).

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

Proof on release 1.4's layouts
------------------------------

Release 1.4's smaller outlines hold 41 clusters on a 9 x 5 lattice with a
pitch of 28.24 x 25.49 um, so the spares moved with the outline and release
1.2's change file names nets that are gone. Each grade has its own change
file, written from ``make metal-eco-candidates`` on the same three clusters
in both grades. Each cluster takes the same five splices and a flop as
release 1.1's table above, so a grade connects 30 spares.

.. list-table::
   :header-rows: 1

   * - cluster
     - region
     - 900 MHz grade, nets beside it
     - 1000 MHz grade, nets beside it
   * - ``r4c1``
     - north, under the media port
     - the media port's write data registers (``clk_dfi``)
     - the media port's write data registers (``clk_dfi``)
   * - ``r2c4``
     - centre
     - the line match's ``write_ready`` registers and the write queue
     - the write window and the write queue, 2 um from the ``clk_h``
       divider gate
   * - ``r0c6``
     - south
     - the host link's ``hold_tag`` registers (``clk_h``)
     - the line match's logic and ``decode_addr`` registers

The start layouts are the ``eco`` variants' final DEFs that the whole
sign-offs ``signoff-e03bf28`` (900 MHz) and ``signoff-1000-a06bfcd``
(1000 MHz) passed, copied with the synthesized netlists that those runs
read. Their SHA-256 sums begin with ``62c55d3d`` and ``8e22d49f``, and the
netlists' with ``3b87c94d`` and ``be54128d``. Any rebuild of a layout, such
as a hold repair, renames the nets, so you must then run the candidates
again on the same clusters and renew the nets and loads of the change file
before ``make metal-eco``. Nothing else needs to change.

Nets
~~~~

The nets of the 900 MHz grade were taken with ``SPARE_SETUP_PS=400``. The
1000 MHz grade has about 350 ps of setup slack on the media port's nets
beside ``r4c1``, so its nets were taken with ``SPARE_SETUP_PS=300``. The
slack before is the candidates' figure, the slack after is the stage's,
both the worst through the net over the four scenes of the stage and with
the same extraction. The loads of each net are in the change file.

.. list-table:: 900 MHz grade (ps)
   :header-rows: 1

   * - cluster
     - spares
     - net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``r4c1``
     - ``buf_0``
     - ``net17024``
     - 529.9
     - 496.6
     - 36.2
     - 51.1
   * -
     - ``inv_0``, ``inv_1``
     - ``net16962``
     - 533.2
     - 515.5
     - 35.1
     - 42.5
   * -
     - ``nand2_0``, ``nor2_0``
     - ``net17486``
     - 538.8
     - 500.4
     - 36.3
     - 52.8
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``net17585``
     - 535.8
     - 504.6
     - 41.1
     - 54.8
   * -
     - ``ao22_0``
     - ``net17054``
     - 546.6
     - 517.4
     - 33.5
     - 47.0
   * -
     - ``flop_0``
     - ``_055329_``
     - 412.0
     - 406.2
     - 169.0
     - 172.2
   * - ``r2c4``
     - ``buf_0``
     - ``_025488_``
     - 741.6
     - 717.3
     - 64.9
     - 73.8
   * -
     - ``inv_0``, ``inv_1``
     - ``net6015``
     - 441.0
     - 381.7
     - 75.9
     - 99.8
   * -
     - ``nand2_0``, ``nor2_0``
     - ``_027527_``
     - 595.5
     - 528.5
     - 117.6
     - 153.7
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``net6176``
     - 480.8
     - 413.9
     - 73.5
     - 96.0
   * -
     - ``ao22_0``
     - ``_026268_``
     - 720.4
     - 659.8
     - 60.4
     - 85.9
   * -
     - ``flop_0``
     - ``_046982_``
     - 530.8
     - 506.1
     - 51.9
     - 55.5
   * - ``r0c6``
     - ``buf_0``
     - ``_035407_``
     - 598.0
     - 523.6
     - 45.8
     - 69.9
   * -
     - ``inv_0``, ``inv_1``
     - ``_035413_``
     - 598.2
     - 514.6
     - 44.2
     - 69.3
   * -
     - ``nand2_0``, ``nor2_0``
     - ``_045435_``
     - 593.8
     - 480.5
     - 35.2
     - 73.1
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``_035406_``
     - 594.2
     - 506.9
     - 36.5
     - 61.5
   * -
     - ``ao22_0``
     - ``_045441_``
     - 597.0
     - 529.5
     - 34.9
     - 59.3
   * -
     - ``flop_0``
     - ``net8700``
     - 682.6
     - 662.5
     - 93.5
     - 99.0

.. list-table:: 1000 MHz grade (ps)
   :header-rows: 1

   * - cluster
     - spares
     - net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``r4c1``
     - ``buf_0``
     - ``_053527_``
     - 342.4
     - 288.5
     - 48.0
     - 67.8
   * -
     - ``inv_0``, ``inv_1``
     - ``_053504_``
     - 346.7
     - 302.6
     - 42.6
     - 56.6
   * -
     - ``nand2_0``, ``nor2_0``
     - ``_053515_``
     - 350.5
     - 277.4
     - 48.3
     - 75.2
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``_053521_``
     - 351.1
     - 290.7
     - 46.8
     - 69.1
   * -
     - ``ao22_0``
     - ``_055875_``
     - 351.6
     - 304.1
     - 45.2
     - 62.6
   * -
     - ``flop_0``
     - ``_053806_``
     - 348.9
     - 314.7
     - 51.2
     - 64.4
   * - ``r2c4``
     - ``buf_0``
     - ``_034126_``
     - 621.4
     - 620.9
     - 83.0
     - 86.6
   * -
     - ``inv_0``, ``inv_1``
     - ``_027070_``
     - 553.5
     - 513.2
     - 91.8
     - 107.6
   * -
     - ``nand2_0``, ``nor2_0``
     - ``net3558``
     - 569.7
     - 556.2
     - 104.5
     - 101.0
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``_026439_``
     - 699.6
     - 513.9
     - 58.9
     - 96.7
   * -
     - ``ao22_0``
     - ``_026688_``
     - 520.1
     - 442.1
     - 67.5
     - 140.8
   * -
     - ``flop_0``
     - ``net17282``
     - 361.8
     - 360.2
     - 98.9
     - 99.1
   * - ``r0c6``
     - ``buf_0``
     - ``_027429_``
     - 420.9
     - 388.6
     - 92.8
     - 109.7
   * -
     - ``inv_0``, ``inv_1``
     - ``_026456_``
     - 426.2
     - 386.0
     - 98.3
     - 114.6
   * -
     - ``nand2_0``, ``nor2_0``
     - ``_025516_``
     - 406.5
     - 350.8
     - 102.7
     - 123.9
   * -
     - ``aoi21_0``, ``oai21_0``
     - ``_026455_``
     - 423.5
     - 373.3
     - 100.9
     - 122.7
   * -
     - ``ao22_0``
     - ``_026482_``
     - 411.6
     - 375.8
     - 95.9
     - 111.8
   * -
     - ``flop_0``
     - ``_028547_``
     - 682.7
     - 662.5
     - 58.4
     - 61.0

The spare flops could not all follow release 1.2's rule of a data net from
the spare's own leaf. In both grades ``r4c1`` stands among ``clk_dfi``
registers, and the nearest ``clk_core`` flops are 39 um (900 MHz) and 33 um
(1000 MHz) from its spare flop. The first 900 MHz change file fed
``spare_r4c1_flop_0`` from a sink of its leaf 44 um away, which cut the
stage's worst SS setup slack from 116.5 to 96.7 ps. The second took a
``clk_core`` read window register's net at 39 um, driven by an
``OAI322xp33``, and the partial sign-off then failed ``electrical``::

   fail slew/func/SS: 3 pins over; worst spare_r4c1_flop_0/D 0.339 ns (at most 0.32), u_read_window.age_left[28][3]$_DFF_P_/D 0.3389 ns (at most 0.32)

Both grades' ``r4c1`` flops now take a media port register's data net beside
them. ``clk_dfi`` is generated from ``clk_core``, so that path is timed in one
``clk_core`` period and the slack after holds at the spare. The 900 MHz
``r2c4`` flop first took an SRAM output (``_020274_``) and now takes a net of
its own leaf, and the ``r0c6`` flop takes a ``clk_core`` net 14.5 um away
(``SPARE_RADIUS_UM=20``), because the flops within 10 um are ``clk_h``
registers. The candidates' flop list now gives the driver, the clock and the
distance, puts the spare's own clock first and leaves out SRAM nets and port
buffers' inputs.

Results
~~~~~~~

The stage's report (``7_metal_eco.rpt`` of each grade)::

   900 MHz
   Cells connected: 46
   Cells with no net at the start and a net now: 3 of 41 (spare_r0c6_tiehi_0, spare_r2c4_tiehi_0, spare_r4c1_tiehi_0); same cells, kinds and places, first connections
   Nets rerouted: 48 changed by the file, 0 moved by the router; router violations: 0
     slow        setup    116.5    116.5  hold    16.3    16.3
     fast        setup    308.6    308.6  hold     7.5     7.5
   Whole stage with the final report and the GDS: 33 s

   1000 MHz
   Cells connected: 46
   Cells with no net at the start and a net now: 3 of 41 (spare_r0c6_tiehi_0, spare_r2c4_tiehi_0, spare_r4c1_tiehi_0); same cells, kinds and places, first connections
   Nets rerouted: 48 changed by the file, 0 moved by the router; router violations: 0
     slow        setup     69.3     69.3  hold    31.2    31.2
     fast        setup    252.4    251.8  hold     8.2     8.2
   Whole stage with the final report and the GDS: 26 s

The 46 cells are the 30 spares and the 16 cells whose inputs moved onto
spliced nets. The ``COMPONENTS`` sections of each variant's DEF and its start DEF are
byte-identical (188,559 components at 900 MHz, 188,064 at 1000 MHz).

The partial sign-offs, one at a time with ``-j 4``, gave::

   build/so_partial_900
   PASS  frozen       4 of 4 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 302 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  routing      5 of 5 items passed, 360 s
   SIGNOFF PARTIAL trieste_mps-metal_eco (not signed off): 5 passed; not run: lock, design, bench, ...

   build/so_partial_1000
   PASS  frozen       4 of 4 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 267 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  routing      5 of 5 items passed, 342 s
   SIGNOFF PARTIAL trieste_mps_1000-metal_eco (not signed off): 5 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1000 MHz
   * - ``frozen``: ``base_layers``, ``pins``, ``outline``, ``ports``
     - 0 changes each
     - 0 changes each
   * - ``cells_added`` / ``removed`` / ``resized`` / ``moved``
     - 3 / 0 / 0 / 0
     - 3 / 0 / 0 / 0
   * - ``nets_rerouted``
     - 48
     - 48
   * - ``equiv``: outputs, registers' next states, macro inputs
     - 990, 20,238 and 1,208, all equal
     - 990, 20,238 and 1,208, all equal
   * - router violations
     - 0
     - 0
   * - wire length, start / variant (um)
     - 792,983 / 793,153
     - 759,721 / 759,870

``cells_added`` is 3 in each grade, the three spare TIEHI cells that the
stage names as first connected. Their outputs are open in the start layout
and the splices' tied inputs now hang on them, as the trace of run
``metal-eco-0bcd151`` above explains. No cell was added. The 48 rerouted
nets are exactly the stage's 48.

The sign-off's worst slack, from the whole sign-off of the start layout and
the partial run of the variant (ns):

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz start
     - 900 MHz variant
     - 1000 MHz start
     - 1000 MHz variant
   * - setup, ``func`` at SS / TT / FF
     - 0.1367 / 0.2765 / 0.3211
     - 0.1367 / 0.2765 / 0.3207
     - 0.0892 / 0.1973 / 0.2520
     - 0.0892 / 0.1960 / 0.2512
   * - hold, ``func`` at SS / TT / FF
     - 0.0047 / 0.0069 / 0.0080
     - 0.0047 / 0.0069 / 0.0076
     - 0.0321 / 0.0195 / 0.0082
     - 0.0321 / 0.0195 / 0.0082
   * - setup, ``shift`` at SS / TT / FF
     - 0.9764 / 1.0224 / 1.0465
     - 0.9764 / 1.0224 / 1.0465
     - 0.9832 / 0.9908 / 0.9935
     - 0.9832 / 0.9908 / 0.9935
   * - hold, ``shift`` at SS / TT / FF
     - 0.0048 / 0.0078 / 0.0070
     - 0.0058 / 0.0079 / 0.0073
     - 0.0321 / 0.0195 / 0.0082
     - 0.0321 / 0.0195 / 0.0082

The worst SS setup slack of both grades did not move. The other changes are
at most 1.3 ps, on paths that the change file does not touch. The 1000 MHz
TT and FF setup paths end at ``u_clocks.u_gate_h.u_icg/ENA`` (from
``div_sync``), 2 um from cluster ``r2c4``, so the new wires' coupling there
is the likely cause. Five of the six 900 MHz hold paths end at
``u_host_link.return_tag[10][2]`` (from ``scan_in[13]``), 26 um from
``r0c6``, and were not traced. Their slack also moved between the three
900 MHz variants that were run (4.667, 4.589 and 4.671 ps at SS).

``make metal-eco-selftest NUM_CORES=4`` on the 900 MHz start layout passed
6 of 6 cases.

The whole sign-off of each variant ran in the working tree on the record
layouts, which the release runs rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - run
     - variant
     - verdict
   * - ``metal-eco-4178cb2``
     - 900 MHz, without ``--record``
     - SIGNOFF FAIL, 29 passed, ``record`` failed (10 of 17 items): the
       recorded figures of the variant were still release 1.2's
       (``cell_area_um2`` recorded as 14,769 against 13,173 um2,
       ``core_area_um2`` as 34,949 against 32,392 um2)
   * - ``metal-eco-1000-dbbf3e0``
     - 1000 MHz, ``--record``
     - SIGNOFF PASS, 29 passed, ``record`` renewed
   * - ``metal-eco-dbbf3e0``
     - 900 MHz, ``--record``
     - SIGNOFF PASS, 29 passed, ``record`` renewed

::

   PASS  frozen       4 of 4 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  drc          3 of 3 items passed, 1010 s
   SIGNOFF PASS trieste_mps-metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  drc          3 of 3 items passed, 940 s
   SIGNOFF PASS trieste_mps_1000-metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both variants keep the start layouts' figures: ``cells_added`` 3 (the spare
``TIEHIx1`` cells, as above), no cell removed, resized or moved, 48 nets
rerouted, setup +136.7 and +89.2 ps, hold +4.7 and +8.2 ps, IR drop 2.29%
and 2.41%, no DRC marker. The failed first run was not a fault of the
layout: every other check passed, and the ``--record`` run that renewed the
variant's figures gave the same 29 passes.

You repeat the proof of a grade with::

   make metal-eco-candidates SPARE_CLUSTER=r4c1 SPARE_SETUP_PS=400 NUM_CORES=4
   make metal-eco-candidates SPARE_CLUSTER=r2c4 SPARE_SETUP_PS=400 NUM_CORES=4
   make metal-eco-candidates SPARE_CLUSTER=r0c6 SPARE_SETUP_PS=400 SPARE_RADIUS_UM=20 NUM_CORES=4
   make metal-eco NUM_CORES=4
   signoff run signoff/trieste_mps_metal_eco.toml --only frozen,equiv,routing,slack,electrical \
     --out build/so_partial_900 -j 4
   make metal-eco-selftest NUM_CORES=4

and for the 1000 MHz grade with ``GRADE=1000``, ``SPARE_SETUP_PS=300``
(radius 10 um for all three clusters), ``--out build/so_partial_1000`` and
``signoff/trieste_mps_1000_metal_eco.toml``. The self-test was not run on
the 1000 MHz grade.

Proof on the tall derivative
----------------------------

The tall derivative's layout (run ``signoff-tall-45c9681``) holds 39
clusters on a 5 x 9 lattice. Its change file ``eco/proof_spares_tall.tcl``,
which ``make metal-eco OUTLINE=tall`` applies by default, uses one spare of
every kind in a north cluster by the partition state and the read window
(``r8c2``), a centre cluster by the windows and the queue macros (``r4c2``)
and a south cluster by the line match and the read buffer (``r0c2``), on
nets that ``make metal-eco-candidates OUTLINE=tall SPARE_SETUP_PS=400``
listed with at least 400 ps of setup and 30 ps of hold slack. The stage
(``make metal-eco OUTLINE=tall NUM_CORES=4``) connected 45 cells and
rerouted 48 nets with no router violation in 65 s, and its own timing did
not move::

   Worst slack before and after, ps
     slow        setup     85.2     85.2  hold    34.9    34.9
     fast        setup    310.3    310.3  hold    11.2    11.2

The whole sign-off of the variant, ``signoff run
signoff/trieste_mps_tall_metal_eco.toml --record`` (run
``metal-eco-tall-deb74db``), passed::

   PASS  frozen       4 of 4 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  slack        42 of 42 items passed, 377 s
   PASS  drc          3 of 3 items passed, 2070 s
   SIGNOFF PASS trieste_mps_tall-metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - start (``signoff-tall-45c9681``)
     - variant (``metal-eco-tall-deb74db``)
   * - ``frozen``: base layers, pins, outline, ports
     - 
     - 0 changes each
   * - ``cells_added``, ``nets_rerouted``
     - 
     - 3 (the spare ``TIEHIx1`` cells), 48
   * - ``equiv``: outputs, registers' next states, macro inputs
     - 
     - 990, 20,238 and 1,208, all equal
   * - setup, ``func`` at SS / TT / FF (ps)
     - +112.4 / +260.4 / +318.8
     - +112.4 / +261.1 / +320.0
   * - hold, ``func`` at SS / TT / FF (ps)
     - +34.4 / +18.6 / +9.9
     - +34.4 / +18.6 / +9.9
   * - wire length (um)
     - 813,097
     - 813,177
   * - static IR drop
     - 2.16%
     - 2.16%

As on the wide layouts, the three ``cells_added`` are the spare tie cells
that the change connects for the first time. The worst SS setup and every
hold slack stayed where they were. The metal-only self-test was not run on
the tall layout.

Not checked
-----------

* ``make handoff`` writes no views of the variant.
* The stage repairs no timing and does not stop on lost slack; the change
  file's nets were chosen with slack to spare.
* The stage reports no slew. A long wire from a weak driver to a spare can
  miss the slew limit, which only the sign-off's ``electrical`` check finds
  (release 1.4's second 900 MHz change file).
