Integration notes
=================

``trieste_mps`` is one flat hard block. You place four of them, one per media
channel, behind the controller's CXL port. This page lists what the chip must
do for the block and what the block gives the chip. It describes release 1.3,
with two speed grades. Its figures of the 900 MHz grade come from the layout
and sign-off of run ``signoff-6613cd6`` (release 1.2) unless another run is
named.

Speed grades
------------

The block comes in two speed grades, built from the same RTL by the same flow
with the grade as its one input. Each grade is a hard block of its own, with
its own layout, sign-off and hand-off set. Take the grade whose clock your
spine delivers, and take every file of the hand-off set from that grade.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz grade
     - 1000 MHz grade
   * - spine clock on ``clk_core``
     - 900 MHz (1.111 ns)
     - 1000 MHz (1.000 ns)
   * - media rate, ``clk_dfi``
     - 1.8 GT/s, 225 MHz
     - 2.0 GT/s, 250 MHz
   * - sign-off level
     - ``trieste_mps``
     - ``trieste_mps_1000``
   * - build
     - ``make signoff`` then ``make handoff``
     - ``make signoff GRADE=1000`` then ``make handoff GRADE=1000``
   * - hand-off folder and file names
     - ``build/handoff/trieste_mps*``
     - ``build/grade_1000/handoff/trieste_mps_1000*``
   * - die
     - 269.568 x 136.080 um
     - 270.108 x 136.080 um
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi``
     - 291 / 298 / 287 ps (run ``signoff-89c4db8``)
     - 296 / 306 / 293 ps (run ``signoff-1000-ca8b1cd``)

Both grades define the cell ``trieste_mps`` with the same ports, so a top
instantiates either under the same name. Their LEF abstracts, timing views,
netlists and SPEF differ, and the two grades must not be mixed in one view
set.

The pins of both grades lie on the same edges in the same order
(``flow/pin_order.txt``), but their coordinates differ, because the pin placer
spreads them over each die, and the 1000 MHz die is 0.54 um wider. Take the
pin places from the grade's own LEF. The floorplan check holds the edge and
order of every pin in each grade.

At the top the grades differ in the clock periods, the port budgets (the
specification's speed grades table), the clock latency report and the port
reference arrivals. ``div_sync`` keeps its 0.50 ns budget in both grades.
Shift mode is the same in both. The rest of this page gives the 900 MHz
grade's figures unless it names the other grade. The 1000 MHz grade's
figures are in its run record (``runs/signoff_1.3.rst``).

.. figure:: layout_1000.png
   :alt: Routed layout of trieste_mps, 1000 MHz grade

   Routed layout of the 1000 MHz grade, from run ``signoff-1000-ca8b1cd``

Release 1.3's figures of both grades, from the record runs
``signoff-89c4db8`` (900 MHz) and ``signoff-1000-ca8b1cd`` (1000 MHz), on the
layouts that the release runs rebuilt:

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1000 MHz
   * - worst setup at SS, hold at FF
     - +74.6 ps, +8.2 ps
     - +37.3 ps, +9.4 ps
   * - picker loop setup at SS (``make loop-slack``)
     - +85.5 ps
     - +64.3 ps
   * - skew within ``clk_core`` / ``clk_h`` / ``clk_dfi`` at SS
     - 31.5 / 43.1 / 24.0 ps
     - 32.3 / 31.8 / 24.1 ps
   * - offsets of ``clk_h`` and ``clk_dfi`` from ``clk_core`` at SS
     - +0.4 / -1.3 ps
     - +8.1 / +3.3 ps
   * - static IR drop
     - 2.51%
     - 2.63%
   * - spares, farthest control-unit register from a spare
     - 559 in 43 clusters, 29.1 um
     - 559 in 43 clusters, 28.1 um
   * - top check of the views (``make top-check``), run ``views-3a3433f``
     - pass, 0 misses, largest group difference -23.0 ps (``div_sync`` hold
       at FF)
     - fail, 1 input hold comparison 0.02 ps over (``scan_in[5]``), largest
       group difference -17.6 ps (host inputs' hold at SS)

Release 1.3's views of the 1000 MHz grade read 0.01 to 0.09 ps more hold
than the block at seven inputs. The views written since lump the short input
nets on the early side, and the port reference report gives its arrivals to
0.001 ps, which leaves ``scan_in[5]`` 0.016 ps over in that grade (Input hold
margin). Add 0.1 ps of hold margin at every input of either grade, beside the
1.0 ps at every output.

The tree of release 1.3 hangs each SRAM's clock where it meets the mean clock
of the registers that feed the SRAM, so the latency report and the port
reference arrivals of the 900 MHz grade differ from release 1.2's. Take both
reports from the hand-off set of your grade. The tables of this page that
name run ``signoff-6613cd6`` give release 1.2's layout, whose pins, spares
and power grid release 1.3 keeps.

Spare reach in the 1000 MHz grade. The specification's formula for the delay
that a fix adds at a distance d from its spare (Spare cells) gives 11 um for
the grade's least setup margin (+37.3 ps, ``u_read_queue.used[63]`` to
``u_line_match.wslot_alloc[1]``) and 25 um for the picker loop's margin
(+64.3 ps), against the 30 um that the spare lattice is laid out for (28.1 um
at most on this layout). A metal-only fix in this grade keeps setup only
where the path has enough slack for its distance from the spare. A fix in
the picker loop's control logic farther than 25 um from its spare, or in
any path at the grade's least margin farther than 11 um, needs base-layer
changes in this grade. In the 900 MHz grade the least margin of +74.6 ps
gives 30 um, as the plan assumes.

Clock and divider alignment
---------------------------

Drive ``clk_core`` from the spine's 900 MHz clock. The block makes ``clk_h``
(450 MHz) and ``clk_dfi`` (225 MHz) itself, and every port on them is timed
against those divided clocks at the block's registers.

#. Start ``clk_core`` with all three resets asserted.
#. Pulse ``div_sync`` for exactly one core cycle, synchronous to
   ``clk_core``, arriving at most 500 ps after the core edge. All three clocks
   rise together at the first core edge after the pulse: that edge is
   ``clk_h`` and ``clk_dfi`` phase 0. Drive the pulse to every block on the
   spine in the same core cycle, so that the neighbours' divided clocks and
   this block's rise on the same core edges.
#. Release the resets.

Never pulse ``div_sync`` again while any domain of the block is out of reset,
unless the pulse is in phase with the counter (the core cycle before a
``clk_dfi`` edge). A pulse out of phase moves ``clk_h`` and ``clk_dfi`` by one
to three core cycles against the neighbours, port transfers of that moment are
lost, and the block must be reset in all three domains.

The per-clock latency report (``trieste_mps_clock_latency.txt``) gives, for
each clock at the slow and fast corners, the insertion delay from the
``clk_core`` pin to the registers, the skew within the clock and the offset
between the clocks' mean arrivals. Balance the neighbours' clocks to those
figures. ``make handoff`` writes it with ``make clock-report`` from the final
layout and the sign-off's SPEF of each corner, the parasitics that the timing
views carry. On the layout of run ``signoff-6613cd6`` it reads, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``clk_core``
     - 15,649 and 4 SRAMs
     - 260.9 / 276.6 / 292.9
     - 32.0
     - 158.1 / 169.2 / 180.2
     - 22.1
   * - ``clk_h``
     - 3,396 and 4 SRAMs
     - 259.6 / 282.4 / 305.1
     - 45.5
     - 160.4 / 175.8 / 194.0
     - 33.6
   * - ``clk_dfi``
     - 1,235
     - 264.2 / 277.6 / 291.3
     - 27.2
     - 160.9 / 171.5 / 181.4
     - 20.5

The mean arrivals of ``clk_h`` and ``clk_dfi`` lie 5.8 ps and 1.0 ps after
that of ``clk_core`` at SS, so ``clk_dfi`` lies 4.8 ps before ``clk_h``. At
FF they lie 6.7 ps and 2.3 ps after it. The limits are 350 ps of insertion at
SS on ``clk_core`` and 420 ps on the divided clocks, 80 ps of skew and 40 ps
of offset. The ``clk_core`` registers include the 43 spare flops. The latest
``clk_core`` sink is ``u_picker.pick_partition[4]`` at both corners. The
SRAM clock pins arrive at 276.0 to 284.0 ps (``clk_core``) and 254.9 to
314.2 ps (``clk_h``) at SS, and at 161.1 to 165.6 ps and 161.7 to 192.8 ps at
FF. The ``clk_h`` SRAMs thus reach 4.7 ps before the earliest and 9.1 ps
after the latest ``clk_h`` register at SS (``u_write_buffer.u_sram_high``
earliest, ``u_read_buffer.u_sram_low`` latest). They are estimates, as every
SRAM figure (Not run or not checked).

Release 1.2 moved the clocks. Release 1.1's report (run ``signoff-0bcd151``)
read mean arrivals of 257.1, 260.7 and 266.9 ps at SS, skews of 16.9, 27.5
and 12.2 ps, and offsets of 3.6 ps and 9.8 ps. Release 1.2's means lie 19.5,
21.7 and 10.7 ps later, and its skews are 15.1, 18.0 and 15.0 ps larger.
Balance the neighbours again to the figures above when you take release 1.2.

Clock tree
----------

Release 1.2 gates the clock of every group of at least 8 flops in one clock
domain that loads under one enable, except the classes that the specification
keeps ungated (Trieste-MPS specification, Register clock gating): 339 register
clock gates in the RTL hold 10,931 of the 20,237 flops. The layout splits a
gate whose flops spread over more than 50 um (x plus y) or number more than 64
into copies, which gives 770 register gates in the layout: 688 on
``clk_core``, 81 on ``clk_h`` and one on ``clk_dfi``. Behind them lie 9,379 of
the 15,649 ``clk_core`` registers, 1,520 of the 3,396 ``clk_h`` registers and
32 of the 1,235 ``clk_dfi`` registers.

* The gates are nodes of their clock's tree. No clock is declared at a
  register gate, so the block's constraints hold the three clocks of Clock
  and divider alignment and no other, and the top needs no constraint for the
  gates.
* The tree builder balances the gated and ungated sinks of each clock
  together. The insertion, skew and offsets above count both, and the
  latency report gives each clock's gated and ungated registers in rows of
  their own beside the whole. At SS the gated ``clk_core`` registers arrive at
  274.3 ps on the mean and the ungated ones at 280.1 ps (skews 28.8 and
  25.8 ps); on ``clk_h`` 281.4 and 283.2 ps.
* At most one level of buffers lies below a gate: 316 of the 770 gates drive
  their flops directly and 454 through one buffer level.
* No register at a port is gated, so the port registers take every edge of
  their clock. The port budgets still count from the mean arrival of all of a
  clock's registers, gated ones included (Port reference arrivals).
* The test enable of every register gate is ``scan_en``, so every gate is
  open in the shift mode. The divider gates keep ``scan_mode``.

The enable of every gate is signed off as gating slack at SS, TT and FF.
The least register-gate enable slack of run ``signoff-6613cd6`` is 191.2 ps
of setup at SS (``u_line_match``) and 63.5 ps of hold at FF
(``u_write_window``).

Resets
------

Each of ``rst_core_n``, ``rst_h_n`` and ``rst_dfi_n`` is asynchronous and
active low, and may be asserted alone. A reset of any domain flushes all
requests in flight in the block (see the specification, Resets). The chip must
therefore:

* share ``rst_h_n`` with the transaction layer's link logic on the host link,
  since ``rst_h_n`` resets the block's side of the link at once;
* reset the transaction layer's request tracking with any of the three resets,
  since requests accepted and not completed before a flush are lost;
* wait for ``host_cmd_ready`` after a reset, which returns once the block has
  drained and flushed.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget (in and out)
   * - media port
     - north
     - ``clk_dfi``
     - 1.78 ns
   * - host link
     - south
     - ``clk_h``
     - 1.11 ns
   * - AXI4-Lite
     - west
     - ``clk_h``
     - 1.22 ns
   * - ``div_sync``
     - west
     - ``clk_core``
     - 0.50 ns
   * - scan in and out, and every other data port, in ``shift``
     - all
     - ``clk_core``
     - 5.0 ns (half the 10 ns period)
   * - scan in ``func``
     - west
     - ``clk_core``
     - 0.555 ns
   * - clock, resets
     - west
     -
     -

Budgets count from the clock arrival at one register of each clock, the one
closest to the clock's mean arrival (see Port reference arrivals). Minimum
delays are 0. The block's analysis assumes ``BUFx4_ASAP7_75t_R`` driving every
input and 5 fF on every output. ``media_wrdata[255:0]`` and
``media_rddata[255:0]`` leave the north edge above the west macro of their
buffer pair and bits 511:256 above the east one.

Pins
----

The die is 269.568 x 136.080 um (36,682.8 um2), with the core of 488 rows of
4,912 sites (265.248 x 131.760 um) 2.16 um inside every edge. Release 1.1's die
was 277.452 x 140.4 um. Release 1.2 keeps every signal pin on release 1.1's
edge and in release 1.1's order along it (flow guide, Floorplan), but the
smaller outline moved the pins: a top that reaches release 1.1's pins must be
wired anew.

Signal pins sit on M4 and M6 along the west edge and on M5 and M7 along the
north and south edges, at least two tracks apart (0.096 um on M4 and M5,
0.128 um on M6 and M7). The east edge has no pin. Each group keeps to its
span of the edge, so that the top's wiring to a neighbour stays short. Counts
and spans are of the final layout of run ``signoff-6613cd6`` (DEF ``PINS``),
in um from the die's lower-left corner: x along the north and south edges, y
along the west edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - span
     - layers
     - pins
   * - ``media_wrdata[255:0]``, ``media_rddata[255:0]``
     - north
     - above the west SRAM of each buffer pair: x 10.908 to 35.388 (write)
       and 184.956 to 209.436 (read)
     - M5
     - 512
   * - ``media_wrdata[511:256]``, ``media_rddata[511:256]``
     - north
     - above the east SRAM of each buffer pair: x 60.156 to 84.636 (write)
       and 234.204 to 258.684 (read)
     - M5
     - 512
   * - ``media_cmd_*``, ``media_rddata_tag``, ``media_rddata_valid``,
       ``media_wrdata_valid``
     - north
     - the gap between the buffer pairs, x 84.688 to 172.368
     - M5, M7
     - 168
   * - ``host_wdata``, ``host_wdata_*``
     - south
     - under the write buffer half, x 2.172 to 84.636
     - M5, M7
     - 259
   * - ``host_rdata``, ``host_rdata_*``
     - south
     - under the read buffer's west SRAM, x 184.912 to 218.844
     - M5, M7
     - 275
   * - ``host_cmd``, ``host_cmd_*``
     - south
     - the centre, x 84.688 to 184.860
     - M5, M7
     - 66
   * - ``axil_*``
     - west
     - above the middle, y 72.060 to 78.876
     - M4, M6
     - 106
   * - ``clk_core``, ``div_sync``
     - west
     - the middle, y 68.028 and 67.020
     - M4
     - 2
   * - ``rst_*``, ``scan_*``
     - west
     - below the middle, y 0.732 to 63.996
     - M4, M6
     - 37

Against release 1.1, the write-side media data and the host write data stand
where they stood, since the write buffer pair kept its place in the
north-west corner. The north pins lie 4.32 um lower with the north edge. The
read-side media data and the host read data moved up to 7.9 um west with the
read buffer pair, the media commands up to 57.0 um west and the host commands
up to 30.3 um west into the narrower gap. On the west edge ``clk_core`` and
``div_sync`` lie 2.16 um lower, the reset and scan pins moved by up to
15.7 um within their span, and the AXI4-Lite pins, which spread from y 74.3
to 139.6 um in release 1.1, now lie within 6.8 um above the middle. Of the
1,937 signal pins, 1,656 kept their layer; the others took the other layer of
their edge.

Power
-----

``VDD`` and ``VSS`` are M9 pins: vertical straps 1.6 um wide, one pair every
21.6 um across the whole core height (y 2.151 to 133.929 um), ``VSS`` 2.64 um
west of ``VDD``. On release 1.2's die the 12 ``VDD`` straps stand at
x = 8.8 + 21.6 k um (8.8 to 246.4 um) and the 13 ``VSS`` straps at
x = 6.16 + 21.6 k um (6.16 to 265.36 um); the easternmost ``VSS`` strap has
no ``VDD`` beside it.
Under them, M8 straps (1.6 um, every 10.8 um) and M7, M6 and M5 straps every
5.4 um carry the supply down to the M1 and M2 rails, and the SRAMs' M4 supply
pins take M5 straps of their own (M5 and M6 every 1.35 and 1.08 um over the
queue SRAMs). Connect the chip's supply to the M9 straps, by bumps or by the
chip's own M9 straps in the same positions.

The sign-off fed the grid at 18 ``VDD`` and 21 ``VSS`` points on every second
strap pair, 43.2 um apart in x and y, which stand for the bumps. Feed it at
least that densely. In um from the die's lower-left corner:

.. list-table::
   :header-rows: 1

   * - net
     - x
     - y
     - points
   * - ``VDD``
     - 8.8, 52.0, 95.2, 138.4, 181.6, 224.8
     - 8.8, 52.0, 95.2
     - 18
   * - ``VSS``
     - 6.16, 49.36, 92.56, 135.76, 178.96, 222.16, 265.36
     - 6.16, 49.36, 92.56
     - 21

On release 1.1's die the same lattice gave 21 ``VDD`` and 28 ``VSS`` points.
The smaller die has no room for the east column of ``VDD`` points and the
north row of ``VSS`` points inside the core.

The block's static IR-drop limit is 3% per rail, counted from those feed points
at the typical corner with the specification's SRAM power. The chip's drop
from its supply to the feed points adds to it, so the chip must keep its own
share of the total outside these 3%. The whole sign-off of run
``signoff-6613cd6`` read::

   drop/VDD 2.2613 % (at most 3), 15.8 mV at u_write_queue.u_sram_low.u_macro (158.099, 76.272)
   drop/VSS 2.5137 % (at most 3), 17.6 mV at u_write_queue.u_sram_low.u_macro (158.099, 75.888)

The worst drop, 2.51% on ``VSS``, lies at a write queue memory east of the
die's centre. Release 1.1 (run ``signoff-0bcd151``) read 2.62% on ``VDD`` and
2.09% on ``VSS``, at the read queue memories.

Blockages
---------

The LEF abstract blocks M1 to M9 over the whole die, 269.568 x 136.080 um in
release 1.2. Signals use M2 to M7 (M1 serves pin access only), and M8 and M9
carry the power grid, so the top may route nothing over the block. Route
around it, and reach the pins from outside the die edge on the pins' layers.

Floorplan
---------

.. figure:: placement.png
   :alt: Placed standard cells of trieste_mps coloured by unit, with the eight SRAMs outlined

   Placed cells of run ``signoff-6613cd6`` by unit, with the 43 spare clusters
   in black (``make placement-picture``)

The write and read buffers each put their pair of SRAMs in a north corner, the
write buffer in the north-west and the read buffer in the north-east, and the
media port fills the 16 um channel between each pair along the north edge. It
also holds the north edge just east of the write buffer pair and just west of
the read buffer pair, at both ends of the media command pins. The write
buffer's own logic sits at the south end of its channel. Between the pairs, the
read queue's and the write queue's logic stand along the north edge, under the
media command pins, with the picker's slot registers beside the write buffer
pair.

In the west half the units lie in bands from north to south. The partition
state takes the west edge from the write buffer SRAMs down to the south edge,
and the read window the band east of it, from under the write buffer's high
SRAM down to the host link, with a patch in the gap east of the write buffer
pair. The write window fills the band east of that, from the north gap down to
the south edge. The two read queue SRAMs stand inside the write window, and the
two write queue SRAMs at the west side of the line match, 32 um apart on
either side of the die's centre, where the divider gates sit. The line match
fills most of the east half, from the north edge west of the read buffer pair
down to the host link, and under the read buffer SRAMs to the east edge. The
host link sits along the south edge, under the read window in the west and
from the centre to the line match's south-east corner in the east, and in a
block at the south-west corner of the read buffer's low SRAM. The CSRs sit at
the west edge next to the AXI4-Lite pins, and the clock unit's reset
synchronizers below them, near the reset pins. The picker's counters stand at
the west edge too, its issued-read flags inside the line match and its bus
ring at the south edge. The write queue's logic has a second patch inside the
line match.

Synthesis leaves most logic cells without a hierarchical name, so the picture
gives each of them the unit that most of the cells on its nets belong to.

Test
----

In the shift mode, hold ``scan_mode`` and ``scan_en`` high and run
``clk_core`` at up to 100 MHz. The divider gates are then open, and so are
the register clock gates, whose test enable is ``scan_en``, so every chain
shifts on ``clk_core``. The 16 chains run from ``scan_in[k]`` to
``scan_out[k]``. Hold ``scan_mode`` and ``scan_en`` low in the functional
mode. Time the shift mode at your top with the shift views (Hand-off views).

Spare cells
-----------

The block carries 559 spare cells in 43 clusters for fixes in metal alone,
0.61% of the 90,957 placed cells and 0.40% of the cell area (59.6 um2).
Every cluster holds the same 13 LVT cells: two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``BUFx4`` and
``SDFHx1``, a ``TIELOx1`` that ties all their inputs low and a spare
``TIEHIx1``. The specification (Floorplan, Spare cells) gives the plan. On
release 1.2's core the clusters lie on a lattice of 9 columns and 5 rows,
29.47 x 26.35 um, so every register of the control units has a spare of each
kind within 30 um (x plus y): the spare check of run ``signoff-6613cd6`` found
29.7 um at most, from a host link register to a spare flop. Lattice cells
``r4c0`` and ``r4c8`` lie on the line buffer SRAMs and have no cluster.
Release 1.1 had 598 spares in 46 clusters on a 10 x 5 lattice. The names
follow the lattice, so a cluster name of release 1.1 does not point to the
same place in release 1.2.

The clusters by region, as the final DEF of run ``signoff-6613cd6`` places
them (the units are those of the cells within 15 um, x plus y, of each
cluster):

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - lies among
     - spares
   * - north, under the media port
     - 16: ``r3c0`` to ``r3c8``, ``r4c1`` to ``r4c7``
     - the media port in both buffer channels (``r3c1``, ``r4c1``,
       ``r3c7``, ``r4c7``; ``r3c1`` among the write buffer's own logic) and
       beside the buffer pairs along the north edge (``r4c2``, ``r4c6``),
       the picker's slot registers and the queues' logic between the pairs
       (``r4c3`` to ``r4c5``), the windows (``r3c2`` to ``r3c4``), the line
       match (``r3c5``, ``r3c8``), the host link (``r3c6``) and the
       partition state (``r3c0``); four clusters (``r3c0``, ``r3c2``,
       ``r3c6``, ``r3c8``) stand just south of the line buffer SRAMs
     - 32 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 16 of each other
       kind
   * - centre, among the windows
     - 18: ``r1c0`` to ``r2c8``
     - the partition state and the CSRs at the west edge (``r1c0``,
       ``r2c0``, ``r2c1``), the read window (``r1c1``, ``r1c2``, ``r2c2``),
       the write window (``r1c3``, ``r1c4``, ``r2c3``, ``r2c4``), and the
       line match in the east half (``r1c5`` to ``r1c8``, ``r2c5`` to
       ``r2c8``) with the write queue's patch (``r1c6``); ``r2c3`` stands
       between the read queue memories and ``r2c5`` between the write queue
       memories
     - 36 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 18 of each other
       kind
   * - south, by the host link
     - 9: ``r0c0`` to ``r0c8``
     - the partition state at the south-west corner (``r0c0``), the host
       link (``r0c1``, ``r0c4`` to ``r0c7``), the read window (``r0c2``),
       the write window (``r0c3``) and the line match at the south-east
       corner (``r0c8``)
     - 18 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 9 of each other
       kind

A spare is named ``spare_<cluster>_<kind>_<index>``, such as
``spare_r0c7_nand2_1``, and its cluster's tie net is
``spare_<cluster>_low``. The routed netlist of the hand-off set holds every
spare, with its inputs on the tie net and its outputs unconnected. The spare
flop's clock pin hangs on a leaf of the ``clk_core`` tree, and its ``D``,
``SI`` and ``SE`` are tied low. The spare flops are on no scan chain. Keep the
spares through any flow at the top that removes unloaded cells, and leave
them in its LVS netlist. A fix connects them in metal alone, after clearing
``dont_touch`` on the cells and the tie net that it changes.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, the routed netlist, a
Liberty timing view for each mode and corner, the SPEF of each corner, the SDC
of each mode, the clock latency report and the port reference report into
``build/handoff``. Run it after ``make signoff``, since the views and both
reports are timed with the sign-off's extracted parasitics and the hand-off
SPEF files are copies of them. ``HANDOFF_SPEF_DIR`` names their folder (by
default ``build/signoff/trieste_mps/parasitics``, with ``SS.spef`` for the
slow corner and ``FF.spef`` for the fast one). The target stops with a
message when either file is missing or older than the final layout.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - extraction
     - contents
   * - ``trieste_mps.gds``
     - all
     - none
     - routed layout with the cells and SRAMs merged in
   * - ``trieste_mps.lef``
     - all
     - none
     - abstract with the pins and the blockages of the occupied layers
   * - ``trieste_mps.v``
     - all
     - none
     - routed netlist without the physical-only cells
   * - ``trieste_mps_slow.lib``
     - SS, 0.63 V, 100 C
     - sign-off SPEF
     - timing view of the functional mode
   * - ``trieste_mps_fast.lib``
     - FF, 0.77 V, 0 C
     - sign-off SPEF
     - timing view of the functional mode
   * - ``trieste_mps_shift_slow.lib``
     - SS, 0.63 V, 100 C
     - sign-off SPEF
     - timing view of the shift mode
   * - ``trieste_mps_shift_fast.lib``
     - FF, 0.77 V, 0 C
     - sign-off SPEF
     - timing view of the shift mode
   * - ``trieste_mps_slow.spef``
     - SS
     - sign-off SPEF
     - the sign-off's parasitics of the routed layout
   * - ``trieste_mps_fast.spef``
     - FF
     - sign-off SPEF
     - the sign-off's parasitics, the same values as at SS
   * - ``trieste_mps_func.sdc``
     - all
     - none
     - functional constraints with the clocks propagated
   * - ``trieste_mps_shift.sdc``
     - all
     - none
     - shift-mode constraints with the clocks propagated
   * - ``trieste_mps_clock_latency.txt``
     - SS and FF
     - sign-off SPEF
     - per-clock latency report
   * - ``trieste_mps_port_reference.txt``
     - SS and FF
     - sign-off SPEF
     - clock arrivals that the port budgets count from, in both modes

No hand-off file rests on the layout tool's own extraction. ASAP7 has one set
of extraction rules, so both SPEF files carry the same parasitics.

The functional views keep the names of release 1.0, so that a top which reads
them needs no change, and the shift views add the mode to the name. Every
view describes the same cell, ``trieste_mps``, so your top reads the view of
the mode and corner that it times. Each view is written in a session of the
layout tool that loads only its own corner and the constraints of its own
mode without ``set_driving_cell``. Your top then counts the driver of
``clk_core`` once, in its own timing.

The shift views time the ports as ``constraints/shift.sdc`` does, with
``scan_mode`` and ``scan_en`` held high and every data port on ``clk_core``
with half the 10 ns period outside the block. ``make handoff`` checks with
``scripts/view_arcs.py`` that every ``scan_in`` port has setup and hold arcs
and every ``scan_out`` port a clock-to-output arc to ``clk_core`` in both
shift views, and stops otherwise. On the layout of run ``signoff-6613cd6``
the shift views hold these arcs (ports with arcs of all ports):

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - shift views
     - functional views
   * - ``scan_in[15:0]``
     - setup and hold
     - 16 of 16
     - 16 of 16
   * - ``scan_out[15:0]``
     - clock to output
     - 16 of 16
     - none
   * - other data inputs
     - setup and hold
     - 863 of 909
     - 863 of 909
   * - other data outputs
     - clock to output
     - 990 of 990
     - 990 of 990

No timed path starts at the 46 data inputs without an arc (bits of
``axil_araddr``, ``axil_awaddr``, ``axil_wdata``, ``axil_wstrb`` and
``host_cmd``, and ``host_wdata_last``) in either mode. The resets have a
recovery arc only, and ``scan_mode`` and ``scan_en``, which each mode holds
constant, have none.

The views carry the block's 5% derates in their setup and hold arcs, but give
the clock-to-output arcs at nominal delay. Derate the block instance's cell
delays at your top as the block's constraints do
(``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay 1.05``
on the instance), and set no check derate on it. Without that derate the top
read the output setup slack of the media port 32 ps too high at SS on the
layout of run ``signoff-08726ae``.

The views take no early wire delay on the nets of the ports. Your timer
charges the whole capacitance of a port net, which the view gives as the
pin's capacitance, to the driver at your top, and the wire inside the block
then adds between nothing and its delay from an ideal ramp at the pin. The
block's own timing, with its driving cell on the wire's resistance, lies in
between. Release 1.1's views took the whole wire delay into their hold arcs,
and read up to 6.1 ps more hold slack at a top than the block on the host
inputs, whose port nets were the longest (Checking the views at a top, Hold of
the views port by port). With no early wire delay the hold arcs read no more
slack than the block, and the late wire delay stays in the setup arcs.

The wire still turns the ideal ramp at the pin into a slower edge at the
first cell, which no derate reaches. On a short port net that edge made the
first cell slower in the hold arcs than behind your driver, and the arcs read
up to 0.09 ps more hold than the block (release 1.3's views of the
1000 MHz grade). The views therefore lump every input net with less than
2 ps of wire delay to its loads on the early side, so its first cell takes the
slew that your timer gives at the pin. The longer nets keep the extracted
wire, since on those the wire delay taken away outweighs the slower edge, and
a lumped net would cost up to 14 ps of hold at your top. The views' early pin
capacitance of a lumped input is the smaller of its rise and fall values.

The clock-to-output arcs are written at nominal delay, and your top's derate of
the instance gives them the block's derate. They still start from an ideal
ramp at the clock pin, so they read up to 0.65 ps more hold at a top than the
block (``scan_out[11]`` in the shift mode at SS): add 1.0 ps of hold margin
at every output, as the minimum output delays under Port reference arrivals
do. That margin covers release 1.2's views too.

The views time the inputs of a gate that share one net one by one, as the
sign-off does. Release 1.2's views timed them as switching together, which
made the setup arc of ``host_rdata_ready`` 17.9 ps larger than the block's
path, and made the AXI4-Lite inputs read up to 6.4 ps less hold at a top
than the block (Results of the views for release 1.3).

The SRAMs (``fakeram7_64x256`` in the write and read buffers,
``fakeram7_64x28`` in the write and read queues) have a typical Liberty view
only. Every view and the latency report therefore use that typical view at
SS and at FF, with the 10% early and late derates of the constraints in place
of a corner view. That holds for the block's own timing of
every path that starts or ends at an SRAM, for the SRAM rows of the latency
report and for the load of the SRAM clock pins on the tree. No port path passes
through an SRAM, so the port arcs of the views rest on the SRAMs' view only
through that load.

Port reference arrivals
-----------------------

The block's constraints count the budgets of each clock's ports from the clock
arrival at one register of that clock, the one closest to the clock's mean
arrival at every corner. The timer takes that arrival with the derates, late
where an input launches for setup and early where it launches for hold. For
the outputs of the divided clocks it takes an arrival between the two (early
up to the divider gate and late after it for setup, the reverse for hold), so
the report reads the output figures off the worst output path of each side.
``clk_core`` has no output figure in the functional mode, since that mode
holds ``scan_out`` low. ``make handoff`` times the hand-off netlist with the
hand-off SPEF and the constraints of each mode, one session for each mode and
corner. The report of the hand-off set of run ``signoff-6613cd6`` reads, in
ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - input max
     - input min
     - output max
     - output min
     - register
   * - ``func``
     - SS
     - ``clk_core``
     - 297.8
     - 256.3
     - \-
     - \-
     - ``u_read_queue.list_slot[49][3]$_DFFE_PP_``
   * - ``func``
     - SS
     - ``clk_h``
     - 306.6
     - 258.9
     - 290.4
     - 275.2
     - ``u_host_link.return_tag[34][9]$_DFF_P_``
   * - ``func``
     - SS
     - ``clk_dfi``
     - 298.9
     - 259.7
     - 282.4
     - 276.1
     - ``u_media_port.media_cmd_addr[8]$_DFF_P_``
   * - ``func``
     - FF
     - ``clk_core``
     - 181.4
     - 157.3
     - \-
     - \-
     - ``u_picker.slot_tag[3]$_DFFE_PP_``
   * - ``func``
     - FF
     - ``clk_h``
     - 189.1
     - 163.0
     - 179.7
     - 172.4
     - ``u_host_link.return_tag[9][15]$_DFF_P_``
   * - ``func``
     - FF
     - ``clk_dfi``
     - 183.3
     - 159.9
     - 174.0
     - 169.3
     - ``u_media_port.mp_rd_data[454]$_DFF_P_``
   * - ``shift``
     - SS
     - ``clk_core``
     - 299.7
     - 256.5
     - 299.7
     - 256.5
     - ``u_read_window.older_upper[81]$_DFFE_PP_``
   * - ``shift``
     - FF
     - ``clk_core``
     - 182.9
     - 158.3
     - 182.9
     - 158.3
     - ``u_write_queue.list_slot[33][2]$_DFFE_PP_``

The reference register is the one nearest the mean arrival of all of its
clock's registers, gated and ungated (Clock tree), so it may lie behind a
register clock gate, as both ``clk_h`` references of the functional mode do;
the port registers themselves are ungated. The figures lie 4.8 to 26.2 ps
later than release 1.1's (run ``signoff-0bcd151``), as the insertion does: the
input max of ``clk_core`` at SS in the functional mode, for example, was
278.0 ps there.

Set the port delays of your top from these figures and the budgets under
Ports and budgets:

.. list-table::
   :header-rows: 1

   * - delay
     - inputs
     - outputs
   * - maximum
     - budget + input max
     - budget - output max
   * - minimum
     - input min - 0.1
     - \- output min - 1.0

At SS the media inputs, for example, get a maximum delay of 1780 + 298.9 =
2078.9 ps, and the media outputs a minimum delay of -276.1 - 1.0 = -277.1 ps.
The 1.0 ps is the hold margin that the views' clock-to-output arcs need
(Hand-off views), and the 0.1 ps the one that their input hold arcs need
(Input hold margin). The report that ``make handoff`` writes now gives the
arrivals to 0.001 ps, since a minimum input delay rounded to 0.1 ps can read
up to 0.05 ps more hold at your top than in the block. The block also takes
clock reconvergence credit on the clock path that the reference register
shares with the capturing register, which a view can't carry. Your top
therefore reads up to that credit less slack than the block on the ports of
``clk_h`` and ``clk_dfi`` (about 16.5 to 17 ps at SS and 9.5 to 11 ps at FF,
see Checking the views at a top), and none on the ``clk_core`` ports.

Checking the views at a top
---------------------------

``make top-check`` places the block, as its LEF and Liberty views, under a top
that wires every port straight through, and compares the worst setup and hold
slack of each port group with the block's own. The top is timed at SS with the
slow views and at FF with the fast ones, one corner and mode a session, and
reads the view of the mode that it times. It counts
the budgets from the port reference report, with the 1.0 ps of hold margin at
the outputs, keeps the block's uncertainty, driving cell and load, and derates
the whole top by the block's 5%: the view's delay arcs as described under
Hand-off views, and the driving cells at the ports, whose delay the block's
own timing derates too. The block is timed from the routed netlist with the
sign-off's parasitics and the constraints of the same mode. Run it after ``make
handoff``. ``TOP_CHECK_NETLIST``, ``TOP_CHECK_SPEF`` and ``HANDOFF`` point it
at another layout.

The functional port groups are compared in the functional mode. The divided
clocks can't be seen at the top, so the top declares ``clk_h`` (2222 ps) and
``clk_dfi`` (4444 ps) as further clocks on the ``clk_core`` port, which rise
with ``clk_core`` at phase 0 and stay high for half a core period. They are
logically exclusive groups, so each port group is judged against its own clock
only. In the shift mode every chain runs on ``clk_core`` at 10 ns, and the
scan inputs and outputs and the functional port groups are compared there
with the shift views and the 5 ns budget that the shift constraints give
every data port. The scan ports are compared in the shift mode alone, since
the functional mode holds ``scan_out`` low. No port group is left out, and a
group in which the top finds no timed path stops the check.

In the shift mode the block's session reads the sequential Liberty files
without the conditional clock arcs of the clock gates. With ``scan_mode`` and
``scan_en`` held high the timer would otherwise pass only the falling edge
through the divider gates, and would leave the registers on ``clk_h`` and
``clk_dfi`` and scan chains 12 to 15 untimed. With that copy, the shift-mode
reference registers and scan slacks are the sign-off's.

The check fails when the top and the block differ by more than 25 ps in any
group, when a slack at the top is negative, or when any port reads more hold
slack at the top than in the block timed without clock reconvergence credit.
The 25 ps limit covers the credit that the top can't take and the view's own
error. The port rule holds every data port of each mode and corner to the
block, 7,476 comparisons in all. It leaves the credit out of the block, since
the credit hides about 17 ps of a view's error in the functional mode, and it
compares port by port, since a group's worst port at the top need not be its
worst in the block: at FF in the shift mode, release 1.1's view read 5.4 ps
more hold on ``host_wdata[131]`` than the block, while the worst hold of the
host inputs read 0.4 ps less. ``make top-check-selftest`` shows the check
failing on the fast functional view read at SS, on the fast shift view read at
SS (scan output setup), on the functional view given as the shift view (the
view arc check and the top check both fail on ``scan_out``), on a media input
reference 50 ps late, on the slow shift view with the hold arcs of the host
inputs 2 ps low (the port rule, 1.88 ps at ``host_cmd[49]``), on the slow
functional view with those of the media inputs 5 ps low, which the group
comparison passes at -13.2 ps behind the credit while the port rule fails
(4.92 ps at ``media_rddata[62]``), and on a missing or incomplete latency or
port reference report.

The self-test figures come from release 1.1's layout (run
``views-906e11e``); the self-test did not run on release 1.2's hand-off set.

Results of release 1.2's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-check`` on the hand-off set of run ``signoff-6613cd6`` **fails**,
with 2 misses among 32 group rows and 7,476 port comparisons:

* The host inputs' setup in the functional mode at SS differs by -33.9 ps,
  over the 25 ps limit. About 16.5 ps of it is the credit that the top can't
  take, as in the other groups of ``clk_h``. The rest is one port,
  ``host_rdata_ready``, whose setup arc in the slow views is 17.9 ps larger
  than the block's own path from the pin to ``u_host_link.host_rdata[67]``
  (550.4 ps at the top's slews against 532.5 ps, in the shift mode). The
  check's sessions, read again port by port for setup, give 3849.1 ps at the
  top and 3866.9 ps in the block for that port in the shift mode at SS,
  while every other host input agrees within 2 ps. The view is pessimistic
  there, so a top that meets setup with it meets it in the block, but the
  error is the view's, and its cause was not traced.
* ``scan_out[11]`` reads 0.15 ps more hold slack at the top than in the
  block in the shift mode at SS, with the 0.5 ps output margin already
  applied, so its clock-to-output arc reads 0.65 ps more hold than the
  block. No other output exceeds the margin.

Both misses stand for release 1.2's views as released. The views written for
release 1.3 remove the first, and the 1.0 ps output margin covers the second
(Results of the views for release 1.3). With release 1.2's views, time your
top as the table below reads, with 1.0 ps of hold margin at every output.

In ps (difference is top less block, hold at the outputs with the 0.5 ps
margin):

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - corner
     - top setup
     - block setup
     - difference
     - top hold
     - block hold
     - difference
   * - media inputs
     - ``func``
     - SS
     - 1633.7
     - 1650.6
     - -16.9
     - 85.2
     - 101.9
     - -16.8
   * - media outputs
     - ``func``
     - SS
     - 2202.3
     - 2219.3
     - -17.0
     - 73.5
     - 90.2
     - -16.7
   * - host inputs
     - ``func``
     - SS
     - 187.2
     - 221.1
     - -33.9
     - 91.0
     - 107.5
     - -16.5
   * - host outputs
     - ``func``
     - SS
     - 718.4
     - 735.6
     - -17.2
     - 76.2
     - 92.8
     - -16.5
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - 443.4
     - 459.9
     - -16.6
     - 111.3
     - 128.1
     - -16.8
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - 739.4
     - 756.6
     - -17.2
     - 99.4
     - 115.9
     - -16.5
   * - ``div_sync``
     - ``func``
     - SS
     - 160.6
     - 165.7
     - -5.1
     - 65.8
     - 73.5
     - -7.7
   * - scan inputs
     - ``shift``
     - SS
     - 4436.8
     - 4436.8
     - 0.0
     - 43.3
     - 43.6
     - -0.3
   * - scan outputs
     - ``shift``
     - SS
     - 4337.7
     - 4338.4
     - -0.7
     - 149.9
     - 150.3
     - -0.4
   * - media inputs
     - ``shift``
     - SS
     - 3801.9
     - 3802.4
     - -0.5
     - 82.0
     - 82.2
     - -0.3
   * - media outputs
     - ``shift``
     - SS
     - 4388.6
     - 4389.1
     - -0.5
     - 93.1
     - 93.3
     - -0.3
   * - host inputs
     - ``shift``
     - SS
     - 3849.1
     - 3866.9
     - -17.7
     - 88.6
     - 88.8
     - -0.2
   * - host outputs
     - ``shift``
     - SS
     - 4382.7
     - 4383.6
     - -0.9
     - 95.0
     - 95.2
     - -0.3
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - 4215.2
     - 4215.7
     - -0.4
     - 108.9
     - 109.4
     - -0.5
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - 4513.7
     - 4514.6
     - -0.9
     - 118.1
     - 118.4
     - -0.3
   * - ``div_sync``
     - ``shift``
     - SS
     - 4280.6
     - 4285.8
     - -5.2
     - 66.0
     - 73.7
     - -7.7
   * - media inputs
     - ``func``
     - FF
     - 2094.1
     - 2104.1
     - -10.0
     - 31.4
     - 41.0
     - -9.6
   * - media outputs
     - ``func``
     - FF
     - 2371.2
     - 2380.8
     - -9.6
     - 29.6
     - 39.5
     - -9.9
   * - host inputs
     - ``func``
     - FF
     - 625.9
     - 637.2
     - -11.4
     - 30.9
     - 40.4
     - -9.5
   * - host outputs
     - ``func``
     - FF
     - 888.1
     - 897.9
     - -9.8
     - 29.8
     - 39.7
     - -9.9
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - 698.4
     - 708.1
     - -9.7
     - 36.4
     - 46.2
     - -9.8
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - 833.4
     - 843.2
     - -9.8
     - 47.0
     - 56.9
     - -10.0
   * - ``div_sync``
     - ``func``
     - FF
     - 337.9
     - 343.0
     - -5.1
     - 27.2
     - 35.1
     - -7.9
   * - scan inputs
     - ``shift``
     - FF
     - 4570.9
     - 4571.1
     - -0.2
     - 23.3
     - 23.8
     - -0.5
   * - scan outputs
     - ``shift``
     - FF
     - 4501.4
     - 4501.8
     - -0.4
     - 75.6
     - 76.0
     - -0.4
   * - media inputs
     - ``shift``
     - FF
     - 4263.5
     - 4264.2
     - -0.7
     - 29.8
     - 30.1
     - -0.2
   * - media outputs
     - ``shift``
     - FF
     - 4549.1
     - 4549.4
     - -0.3
     - 40.6
     - 41.1
     - -0.5
   * - host inputs
     - ``shift``
     - FF
     - 4287.1
     - 4289.0
     - -1.9
     - 26.2
     - 26.3
     - -0.2
   * - host outputs
     - ``shift``
     - FF
     - 4546.3
     - 4546.7
     - -0.4
     - 43.9
     - 44.3
     - -0.4
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - 4469.6
     - 4469.9
     - -0.3
     - 31.7
     - 32.2
     - -0.4
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - 4601.6
     - 4602.0
     - -0.4
     - 61.0
     - 61.6
     - -0.5
   * - ``div_sync``
     - ``shift``
     - FF
     - 4458.4
     - 4463.4
     - -5.0
     - 28.2
     - 36.0
     - -7.8

In the functional mode the groups of the divided clocks read 16.5 to 17.2 ps
less at the top than in the block at SS and 9.5 to 11.4 ps less at FF, the
credit that the top can't take, except the host inputs' setup at SS
(-33.9 ps, above). ``div_sync``, on ``clk_core`` with no credit, reads 5.0 to
5.2 ps less setup and 7.7 to 7.9 ps less hold at both corners in both modes.
The hold is the price of the views' bound on its port net of 18.8 fF (Hold of
the views port by port); the setup difference was not traced. In the
shift mode, without the credit, no group reads more setup or hold slack at
the top than in the block: the host inputs read 17.7 ps less setup at SS
(``host_rdata_ready``), ``div_sync`` as above, and every other group agrees
within 2 ps.

Release 1.1's views on release 1.1's layout (run ``views-906e11e``) passed
with a largest difference of -23.1 ps (host inputs' hold in the functional
mode at SS), and release 1.1 as released (run ``release-9b7e057``) with
-20.9 ps. Before the views took the sign-off's parasitics and the budgets the
derated reference arrivals (run ``signoff-08726ae``, release 1.0's layout),
the check read four differences over 25 ps, up to 76.8 ps.

Results of the views for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were written anew on release 1.2's layout and sign-off SPEF, with
the inputs of a gate on one net timed one by one, and checked with 1.0 ps of
output margin (run ``views-ffaa00a``). ``make top-check`` **passes** with 0
misses among 32 group rows and 7,476 port comparisons, and ``make
top-check-selftest`` passes 11 of 11 cases. The rows that moved from the
table above, in ps:

.. list-table::
   :header-rows: 1

   * - row
     - release 1.2's views
     - views for release 1.3
   * - host inputs' setup, ``func``, SS / FF
     - -33.9 / -11.4
     - -16.5 / -9.7
   * - host inputs' setup, ``shift``, SS / FF
     - -17.7 / -1.9
     - -0.3 / -0.3
   * - hold of ``axil_arvalid`` at SS, top less block
     - -6.4
     - -0.35
   * - largest hold excess of an output
     - 0.15 (0.5 ps margin)
     - -0.35 (1.0 ps margin)
   * - largest hold excess of an input
     - -0.08
     - -0.07

Every other row moved by 0.5 ps or less, and the output hold rows by the
added 0.5 ps of margin. The largest differences are now -17.2 ps in the
functional mode (media outputs' hold at SS, the credit) and -7.8 ps in the
shift mode (``div_sync`` hold at FF). The other files of the hand-off set are
release 1.2's, byte for byte but for the layout's path in the latency report.

Hold of the views port by port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's views, as released, read up to about 7 ps more hold slack at a
top than the block's own timing on the host inputs, whose port nets were the
longest. A view describes a port as a pin capacitance, the whole capacitance
of the port net, and times the block from an ideal ramp at the pin, so its
hold arcs took the net's wire delay as an ideal ramp sees it. The top's
driver sees the same capacitance lumped at the pin, and the block's own
timing puts its driving cell on the net's resistance, which gives a delay
between the two. The hand-off therefore writes every view with no early wire
delay on the port nets (Hand-off views), so the hold arcs take the least
delay that the net can have behind the top's lumped driver, and the top check
derates its driving cells as the block does. Release 1.2's views are written
so. The outputs' clock-to-output arcs are written at nominal delay, which no
derate of the hand-off reaches, hence the 1.0 ps of margin in the minimum
output delays. The views have no TT corner, so none is checked.

The table gives, for each group, mode and corner of release 1.2's views, the
ports compared, those without a hold path (the inputs without an arc, Hand-off
views), and the largest hold excess of a port: its hold slack at the top less
the block's without credit, with the output margin. In ps:

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - corner
     - ports
     - without a hold path
     - largest excess
     - at port
   * - media inputs
     - ``func``
     - SS
     - 519
     - 0
     - -0.13
     - ``media_rddata[263]``
   * - media outputs
     - ``func``
     - SS
     - 673
     - 0
     - -0.06
     - ``media_wrdata[373]``
   * - host inputs
     - ``func``
     - SS
     - 309
     - 15
     - -0.22
     - ``host_wdata[23]``
   * - host outputs
     - ``func``
     - SS
     - 276
     - 0
     - -0.13
     - ``host_rdata[26]``
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - 34
     - 31
     - -0.30
     - ``axil_wvalid``
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - 41
     - 0
     - -0.29
     - ``axil_awready``
   * - ``div_sync``
     - ``func``
     - SS
     - 1
     - 0
     - -7.72
     - ``div_sync``
   * - scan inputs
     - ``shift``
     - SS
     - 16
     - 0
     - -0.08
     - ``scan_in[11]``
   * - scan outputs
     - ``shift``
     - SS
     - 16
     - 0
     - 0.15
     - ``scan_out[11]``
   * - media inputs
     - ``shift``
     - SS
     - 519
     - 0
     - -0.12
     - ``media_rddata[263]``
   * - media outputs
     - ``shift``
     - SS
     - 673
     - 0
     - -0.12
     - ``media_wrdata[373]``
   * - host inputs
     - ``shift``
     - SS
     - 309
     - 15
     - -0.14
     - ``host_wdata[23]``
   * - host outputs
     - ``shift``
     - SS
     - 276
     - 0
     - -0.13
     - ``host_rdata[26]``
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - 34
     - 31
     - -0.23
     - ``axil_rready``
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - 41
     - 0
     - -0.29
     - ``axil_awready``
   * - ``div_sync``
     - ``shift``
     - SS
     - 1
     - 0
     - -7.65
     - ``div_sync``
   * - media inputs
     - ``func``
     - FF
     - 519
     - 0
     - -0.14
     - ``media_rddata[271]``
   * - media outputs
     - ``func``
     - FF
     - 673
     - 0
     - -0.30
     - ``media_wrdata[35]``
   * - host inputs
     - ``func``
     - FF
     - 309
     - 15
     - -0.09
     - ``host_rdata_ready``
   * - host outputs
     - ``func``
     - FF
     - 276
     - 0
     - -0.36
     - ``host_rdata[81]``
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - 34
     - 31
     - -0.09
     - ``axil_bready``
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - 41
     - 0
     - -0.43
     - ``axil_rdata[28]``
   * - ``div_sync``
     - ``func``
     - FF
     - 1
     - 0
     - -7.85
     - ``div_sync``
   * - scan inputs
     - ``shift``
     - FF
     - 16
     - 0
     - -0.15
     - ``scan_in[5]``
   * - scan outputs
     - ``shift``
     - FF
     - 16
     - 0
     - -0.23
     - ``scan_out[3]``
   * - media inputs
     - ``shift``
     - FF
     - 519
     - 0
     - -0.11
     - ``media_rddata[271]``
   * - media outputs
     - ``shift``
     - FF
     - 673
     - 0
     - -0.27
     - ``media_wrdata[35]``
   * - host inputs
     - ``shift``
     - FF
     - 309
     - 15
     - -0.14
     - ``host_cmd[49]``
   * - host outputs
     - ``shift``
     - FF
     - 276
     - 0
     - -0.32
     - ``host_rdata[81]``
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - 34
     - 31
     - -0.15
     - ``axil_bready``
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - 41
     - 0
     - -0.39
     - ``axil_rdata[28]``
   * - ``div_sync``
     - ``shift``
     - FF
     - 1
     - 0
     - -7.82
     - ``div_sync``

No input reads more hold at the top than in the block: the largest input
excess is -0.08 ps (``scan_in[11]`` in the shift mode at SS). The one miss is
``scan_out[11]`` (above); every other output stays 0.06 ps or more inside the
margin. The bound costs hold at the top on the inputs with long port nets:
``div_sync`` reads up to 7.9 ps less hold there than in the block (at FF in
the functional mode), the AXI4-Lite inputs up to 6.4 ps (``axil_arvalid`` at
SS), and the media and host inputs about 2 ps. Release 1.1's host inputs,
with longer port nets, lost up to 7.7 ps.

With release 1.1's own hand-off views, time your top with at least these
margins on hold: 6.1 ps on the host inputs, 2.2 ps on the media inputs,
0.3 ps on ``div_sync`` and 0.1 ps on the AXI4-Lite inputs, and 1.0 ps at
every output, as the minimum output delays above. These are the largest
excesses that the check found on that set (run ``views-906e11e-1.1``).

Input hold margin
~~~~~~~~~~~~~~~~~

Release 1.3's top check of the 1000 MHz grade found seven input hold
comparisons 0.01 to 0.09 ps over, the largest at ``media_rddata_tag[3]`` in
both modes at SS. Split along the path, each came from two sources. The port
net turned the ideal ramp at the pin into an edge 0.2 to 1.3 ps slower at the
first cell than the block's driver gives it there, which made the view's data
path 0.14 to 0.58 ps slower, while taking away the early wire delay won back
only 0.07 to 0.36 ps. The port reference report rounded the minimum input
delay by -0.015 to +0.034 ps. The views of run ``views-3a3433f`` lump the
short input nets (Hand-off views), and the report keeps 0.001 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz, release 1.3
     - 900 MHz, ``views-3a3433f``
     - 1000 MHz, release 1.3
     - 1000 MHz, ``views-3a3433f``
   * - largest input hold excess, ps
     - -0.03 (``scan_in[2]``)
     - -0.11 (``scan_in[2]``)
     - 0.09 (``media_rddata_tag[3]``)
     - 0.02 (``scan_in[5]``)
   * - input comparisons over
     - 0
     - 0
     - 7
     - 1
   * - largest group difference, ps
     - -23.0 (``div_sync`` hold, FF)
     - -23.0 (``div_sync`` hold, FF)
     - -17.5 (media and host inputs' hold, SS)
     - -17.6 (host inputs' hold, SS)
   * - ``make top-check``
     - pass
     - pass
     - fail
     - fail

The one remaining miss, ``scan_in[5]`` in the shift mode at FF, reads
0.016 ps more hold at the top than the block. Behind its pin the view's path
is 0.14 ps slower than the sign-off's timing of the block: 0.05 ps at the port
buffer, 0.04 ps of it the layout tool's own delay calculation at the same
slew, 0.06 ps on the slew buffer and its long net to the register, and
0.02 ps in the register's hold, the clock and the table. Its port net of
1.0 fF wins back only 0.12 ps. That bound is about 0.07 ps on the shortest
port nets (``scan_in[2]``), and the view's path read up to 0.14 ps slow on
the seven ports traced, so an input may read up to about 0.07 ps more hold at
your top than in the block. Set the minimum input delays of your top 0.1 ps
below the input min of the port reference report, at every input of either
grade. The top check compares without that margin, so it still fails on
``scan_in[5]`` of the 1000 MHz grade.

Metal-only ECOs
---------------

A fix found after the block's base layers are frozen, at your top or in the
chip's verification, can go into the block with metal and via changes alone.
It connects the block's spare cells, or cells that are already there, and
leaves every cell, its place, the fill, the pins and the outline as they
are. The base-layer masks and the LEF abstract therefore stay valid, and only
the metal and vias and the views that rest on them change.

To request such an ECO, give the block's team:

* the release whose layout the fix applies to,
* the change, as a change of the RTL or as gates and nets of that release's
  routed netlist (``trieste_mps.v`` of the hand-off set), with the ports or
  registers that it concerns,
* the test that shows the fault, where your top or the chip's verification
  found it.

The team writes the change as a change file for the ECO stage (flow guide,
Metal-only ECO) and runs ``make metal-eco`` on the signed-off layout. The
stage connects the spares and cells that the file names, routes only the nets
that changed and writes a variant of the layout beside the released one. It
stops, and writes nothing, when the file would add, remove, move or resize a
cell, leave a net with two drivers or none, or leave an input open.

The variant is then signed off with its own configuration, which judges
everything that the block's sign-off judges and in addition holds the variant
to the signed-off layout: the same cells in the same places, fill included,
and the same pins, ports and outline (the sign-off's ``frozen`` check). Its
equivalence check proves the variant's netlist equal to the synthesized
netlist of the changed RTL, or to the released one where the change is meant
to be neutral. Only a variant whose sign-off gives SIGNOFF PASS is handed
over.

Not run or not checked
----------------------

* The design-rule deck ran on 76 of the die's 378 windows in run
  ``signoff-6613cd6``, which the sign-off draws at random, and ASAP7 has no
  LVS deck: the GDS's metal and vias were traced to the cells' pins, with no
  device extracted.
* The SRAMs have typical views only. Every path at an SRAM, its clock pin's
  load, its power and the latency report's SRAM rows are estimates.
* No crosstalk, electromigration or dynamic IR-drop analysis was run.
* The top check of release 1.2's hand-off set fails with two misses, the
  host inputs' setup in the functional mode at SS (-33.9 ps against the
  25 ps limit) and ``scan_out[11]``'s hold in the shift mode at SS (0.15 ps
  over the 0.5 ps output margin of that check). The views for release 1.3
  pass (Results of the views for release 1.3).
* The 1.0 ps output margin is measured on this layout only. The views' own
  ``div_sync`` setup difference of 5 ps is not traced.
* The top-level check compares the views with the block's timing in
  OpenROAD from the sign-off's parasitics, not with the sign-off's own
  timing report, and no other timer has read the views.
* The netlist clock phase check runs at SS only, with the resets asserted, on
  11 register clock pins of the three trees, all on ungated leaves, since the
  locked bench expects its probe clocks to rise on every edge. The 10,931
  registers behind the register clock gates are never probed; the gating
  proof and the gating slack stand for them.
* ``make handoff`` writes the views of the released layout only. The views of
  a metal-only ECO variant are not yet made by a target of their own.
* The views' hold arcs are bounds for a top whose timer charges a port net's
  capacitance to its driver as one load, as OpenROAD does; the top check
  compared them with the block under the block's own driver
  (``BUFx4_ASAP7_75t_R``) at every input only. The input nets with 2 ps of
  wire delay or more still give the first cell the slew of an ideal ramp
  through the wire. The 2 ps limit rests on the layouts of release 1.3, on
  which no such input read more hold at the top than the block (at most
  -0.31 ps). The clock-to-output arcs keep the clock pin's net at nominal
  delay, hence the 1.0 ps output margin.
* The 0.1 ps input margin rests on seven traced ports of the 1000 MHz grade.
  The top check of that grade fails on ``scan_in[5]`` by 0.016 ps, inside
  the margin.
