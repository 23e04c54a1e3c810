Integration notes
=================

``trieste_mps`` is one flat hard block. You place four of them, one per media
channel, behind the controller's CXL port. This page lists what the chip must
do for the block and what the block gives the chip. It describes release 1.6,
with two speed grades of the wide block and the tall derivative
``trieste_mps_tall`` (Tall derivative). Its figures come from the layouts and
sign-offs of the record runs ``signoff-1ee40fa`` (900 MHz),
``signoff-1000-1ee40fa`` (1000 MHz) and ``signoff-tall-1ee40fa`` (tall), and
from the hand-off sets that ``make handoff`` wrote from those layouts, unless
another run is named.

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
     - 258.498 x 131.760 um (34,060 um2)
     - 258.822 x 131.760 um (34,102 um2)
   * - core
     - 472 rows of 4,707 sites, 254.178 x 127.440 um
     - 472 rows of 4,713 sites, 254.502 x 127.440 um
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (latest register)
     - 307.6 / 312.9 / 305.4 ps
     - 291.1 / 296.9 / 281.7 ps

Both grades define the cell ``trieste_mps`` with the same ports, so a top
instantiates either under the same name. Their LEF abstracts, timing views,
netlists and SPEF differ, and the two grades must not be mixed in one view
set.

The pins of both grades lie on the same edges in the same order
(``flow/pin_order.txt``), but their coordinates differ, because the pin placer
spreads them over each die, and the 1000 MHz die is 0.324 um wider. Take the
pin places from the grade's own LEF (Pins). The floorplan check holds the edge
and order of every pin in each grade.

At the top the grades differ in the clock periods, the port budgets (the
specification's speed grades table), the clock latency report and the port
reference arrivals. ``div_sync`` keeps its 0.50 ns budget in both grades.
Shift mode is the same in both. Where this page gives one grade's figure
only, it is the 900 MHz grade's. The 1000 MHz grade's other figures are in
its run record (``runs/signoff_1.6.rst``).

.. figure:: layout_1000.png
   :alt: Routed layout of trieste_mps, 1000 MHz grade

   Routed layout of the 1000 MHz grade, from run ``signoff-1000-1ee40fa``

Release 1.6's figures of both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (``signoff-1ee40fa``)
     - 1000 MHz (``signoff-1000-1ee40fa``)
   * - worst setup at SS, worst hold
     - +138.7 ps, +8.8 ps (FF)
     - +65.2 ps (``div_sync`` to the ``clk_h`` divider gate), +9.0 ps (FF)
   * - picker loop setup at SS (``make loop-slack``)
     - +157.0 ps
     - +76.3 ps
   * - skew within ``clk_core`` / ``clk_h`` / ``clk_dfi`` at SS
     - 29.6 / 28.0 / 19.8 ps
     - 33.8 / 39.3 / 15.8 ps
   * - offsets of ``clk_h`` and ``clk_dfi`` from ``clk_core`` at SS
     - +3.4 / +2.5 ps
     - +3.1 / +0.7 ps
   * - static IR drop
     - 2.30%
     - 2.43%
   * - spares, farthest control-unit register from a spare
     - 533 in 41 clusters, 29.6 um
     - 533 in 41 clusters, 29.1 um
   * - spare reach at the least setup margin
     - 30 um
     - 25 um on the ``div_sync`` path, 30 um on every other path
   * - top check of the views (``make top-check``)
     - pass, largest port hold excess -0.14 ps, largest group difference
       -21.5 ps (media outputs' hold at SS)
     - pass, largest port hold excess -0.19 ps, largest group difference
       -21.5 ps (media outputs' hold at SS)

Add 0.1 ps of hold margin at every input of either grade, beside the 1.0 ps
at every output (Input hold margin, Port reference arrivals). The views
that ``make handoff`` writes of release 1.6's layouts need no other margin,
and the top check passes on both grades (Results on release 1.6's views).

Release 1.6 rebuilds every layout from the mended RTL, with release 1.5's
flow, outlines, pin edges and pin order. The dies and cores are
unchanged, but every figure of the latency report and the port reference
report moved, and so did some pins of the media command, host read, host
command, AXI4-Lite, reset and scan groups (Pins). Balance the neighbours'
clocks again, set the port delays again and take the pin places from the
hand-off set of your grade. The views of release 1.5 must not be mixed with
release 1.6's.

The specification's formula for the delay that a fix adds at a distance d
from its spare (Spare cells) gives 58 um for the 900 MHz grade's least setup
margin (+138.7 ps), so a metal-only fix within the lattice's 30 um of its
spare keeps setup on any path of that grade. The 1000 MHz grade's least
margin (+65.2 ps) lies on the path from the ``div_sync`` pin to the enable
of the ``clk_h`` divider gate, where the formula gives 25 um. Every other
path of that grade keeps at least the picker loop's +76.3 ps (from
``u_write_window.busy[23]`` to ``u_write_window.busy[3]``), which gives
30 um. A fix on the 1000 MHz grade's ``div_sync`` path must therefore take a
spare within 25 um.

Tall derivative
---------------

``trieste_mps_tall`` is the 900 MHz grade in a 1:2 outline with its long
edges east and west, for a channel whose media PHY lies on an east or west
edge of your die. It has the 900 MHz grade's RTL, synthesized netlist,
constraints, ports, clocks and port budgets, so everything on this page
holds for it as for the 900 MHz grade except what this section says. Its
figures come from the record run ``signoff-tall-1ee40fa``
(``runs/signoff_tall.rst``) and from the hand-off set that ``make handoff
OUTLINE=tall`` wrote from that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - wide, 900 MHz
     - tall
   * - block name in every view, sign-off level
     - ``trieste_mps``, ``trieste_mps``
     - ``trieste_mps_tall``, ``trieste_mps_tall``
   * - build
     - ``make signoff`` then ``make handoff``
     - ``make signoff OUTLINE=tall`` then ``make handoff OUTLINE=tall``
   * - hand-off folder and file names
     - ``build/handoff/trieste_mps*``
     - ``build/tall/handoff/trieste_mps_tall*``
   * - die
     - 258.498 x 131.760 um
     - 131.382 x 259.200 um
   * - core, 2.16 um inside every edge
     - 472 rows of 4,707 sites
     - 944 rows of 2,353 sites, 127.062 x 254.880 um
   * - media port, host link, other pins
     - north, south, west edge
     - east, west, north edge
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (latest register)
     - 307.6 / 312.9 / 305.4 ps
     - 306.0 / 304.8 / 309.5 ps
   * - skew within each clock at SS
     - 29.6 / 28.0 / 19.8 ps
     - 34.2 / 21.2 / 16.6 ps
   * - offsets of ``clk_h`` and ``clk_dfi`` from ``clk_core`` at SS
     - +3.4 / +2.5 ps
     - -2.1 / +5.8 ps
   * - worst setup at SS, worst hold
     - +138.7 ps, +8.8 ps (FF)
     - +115.1 ps, +8.5 ps (FF)
   * - static IR drop
     - 2.30%
     - 2.16%
   * - spares, farthest control-unit register from a spare
     - 533 in 41 clusters, 29.6 um
     - 507 in 39 clusters, 27.9 um

The block's hand-off names, and how to read a wide and a tall block into one
top, are given in Hand-off names.

Placing the derivative
~~~~~~~~~~~~~~~~~~~~~~

Place the derivative in R0 where the PHY is on the east side of the block,
and mirrored about its vertical axis (MY) where the PHY is on the west side.
MY keeps every layer's direction and keeps the register bus, clock, reset
and scan pins on the north edge, in the reverse order. Never turn it by 90
degrees. The pins keep the wide block's order, turned clockwise: the media
port's pins run north to south on the east edge in the wide north edge's
west-to-east order, the host link's run north to south on the west edge in
the wide south edge's order, and the north edge holds the wide west edge's
south-to-north order from west to east (``flow/pin_order_tall.txt``, which
``flow/turn_pin_order.py`` generates from the wide order).

The table gives the pin centres in um from the die's lower-left corner of the
block as placed, y along the east and west edges and x along the north edge,
in R0 and in MY. It was written by ``scripts/pin_spans.py`` from the LEF
abstract of the hand-off set::

   python3 scripts/pin_spans.py --outline tall "R0 span=build/tall/handoff/trieste_mps_tall.lef" \
     "MY span=build/tall/handoff/trieste_mps_tall.lef@MY"

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - place
     - layers
     - pins
     - R0 span
     - MY span
   * - ``media_wrdata[255:0]``, ``media_rddata[255:0]``
     - east / west
     - beside the low SRAM of each buffer pair
     - M4
     - 512
     - y 210.300 to 234.780 (write) and 73.404 to 97.884 (read)
     - y 210.300 to 234.780 (write) and 73.404 to 97.884 (read)
   * - ``media_wrdata[511:256]``, ``media_rddata[511:256]``
     - east / west
     - beside the high SRAM of each buffer pair
     - M4
     - 512
     - y 161.340 to 185.820 (write) and 24.444 to 48.924 (read)
     - y 161.340 to 185.820 (write) and 24.444 to 48.924 (read)
   * - ``media_cmd_*``, ``media_rddata_tag``, ``media_rddata_valid``, ``media_wrdata_valid``
     - east / west
     - the gap between the buffer pairs
     - M4, M6
     - 168
     - y 97.980 to 98.268, 131.100 to 161.244
     - y 97.980 to 98.268, 131.100 to 161.244
   * - ``host_wdata``, ``host_wdata_*``
     - west / east
     - across from the write buffer
     - M4, M6
     - 259
     - y 161.340 to 161.436, 177.852 to 230.556
     - y 161.340 to 161.436, 177.852 to 230.556
   * - ``host_rdata``, ``host_rdata_*``
     - west / east
     - across from the read buffer
     - M4, M6
     - 275
     - y 74.064 to 97.884
     - y 74.064 to 97.884
   * - ``host_cmd``, ``host_cmd_*``
     - west / east
     - the middle
     - M4, M6
     - 66
     - y 97.980 to 108.156, 160.976 to 161.244
     - y 97.980 to 108.156, 160.976 to 161.244
   * - ``axil_*``
     - north
     - east of the clock pin
     - M5, M7
     - 106
     - x 69.712 to 74.940, 128.208 to 130.620
     - x 0.762 to 3.174, 56.442 to 61.670
   * - ``clk_core``, ``div_sync``
     - north
     - the middle
     - M5
     - 2
     - x 64.668 to 65.676
     - x 65.706 to 66.714
   * - ``rst_*``, ``scan_*``
     - north
     - west of the clock pin
     - M5, M7
     - 37
     - x 0.732 to 1.500, 49.232, 60.444 to 61.648
     - x 69.734 to 70.938, 82.150, 129.882 to 130.650

The edge column gives the edge in R0 and then in MY. Pins on the east and
west edges are on M4 and M6, at least two tracks apart, and pins on the north
edge on M5 and M7. The south edge has no pin. The place column reads for R0.
In MY the register bus stands west of the clock pin and the resets and scan
ports east of it.

Power, blockages and the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the wide block's layers, widths, pitches and offsets from the
core's corner. ``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide across
the core height (y 2.151 to 257.049 um): 6 ``VDD`` straps at x = 8.8 +
21.6 k um (8.8 to 116.8 um) and 6 ``VSS`` straps at x = 6.16 + 21.6 k um
(6.16 to 114.16 um). The sign-off fed the grid at 18 ``VDD`` and 18 ``VSS``
points on every second strap pair, 43.2 um apart (``signoff/tall.toml``):
``VDD`` at x 8.8, 52.0 and 95.2 um and y 8.8 + 43.2 k um (8.8 to 224.8 um),
``VSS`` at x 6.16, 49.36 and 92.56 um and y 6.16 to 222.16 um. The static drop
was 2.16% on ``VDD`` and 2.14% on ``VSS``, worst at the queue memories. Feed
the grid at least that densely.

The LEF abstract blocks M1 to M9 over the whole die, as the wide block's
does. The four line buffer SRAMs stand in one column flush with the east core
edge (x 95.972 to 129.222 um), the write buffer's pair at the north end
(y 161.28 to 257.04 um) and the read buffer's at the south end (y 2.16 to
97.92 um), with the media command registers in the gap between them. The
queue SRAMs stand in the middle of the core. The specification gives the
placement by unit (Tall derivative).

Clock, latency and port references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` and ``div_sync`` enter at the middle of the north edge. A trunk
of about 130 um reaches the divider gates at the die centre, where all three
trees start. The latency report of the hand-off set
(``trieste_mps_tall_clock_latency.txt``) reads at SS::

   clock    sinks     count      min     mean      max     skew  result
   clk_core registers 15742    271.8    294.1    306.0     34.2  PASS
   clk_core macros        4    269.7    289.5    304.7     34.9  PASS
   clk_h    registers  3396    283.6    292.0    304.8     21.2  PASS
   clk_h    macros        4    263.3    287.2    299.3     36.0  PASS
   clk_dfi  registers  1235    292.9    299.9    309.5     16.6  PASS

   offset   clk_h   - clk_core     -2.1 ps  PASS
   offset   clk_dfi - clk_core      5.8 ps  PASS
   offset   clk_dfi - clk_h        7.9 ps  PASS

The latest registers of ``clk_core`` and ``clk_h`` are clocked 2 and 8 ps
earlier than in the wide block, and those of ``clk_dfi`` 4 ps later, so
balance the neighbours of a tall channel to its own report. Unlike the wide
block's, two SRAM clock pins arrive before the earliest register of their
clock: ``u_read_buffer.u_sram_low`` 20.3 ps before the earliest ``clk_h``
register and ``u_read_queue.u_sram_low`` 2.1 ps before the earliest
``clk_core`` register at SS. Like every SRAM figure, these are estimates.
The port reference report (``trieste_mps_tall_port_reference.txt``) reads,
in ps:

::

   mode   corner clock      input max  input min output max output min
   func   SS     clk_core     316.340    272.643          -          -
   func   SS     clk_h        314.098    270.732    297.150    287.681
   func   SS     clk_dfi      322.300    278.190    302.123    298.367
   func   FF     clk_core     188.768    164.366          -          -
   func   FF     clk_h        190.740    165.324    181.018    175.046
   func   FF     clk_dfi      197.443    172.197    185.443    184.197
   shift  SS     clk_core     316.359    272.637    316.359    272.637
   shift  FF     clk_core     189.431    165.192    189.431    165.192

Top check of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-check OUTLINE=tall TOP_PAIR_WIDE=build/handoff
TOP_PAIR_TALL=build/tall/handoff`` first read the 900 MHz wide set and the
tall set into one top (LEF and Liberty, netlists, GDS merge with all 401
names of both blocks kept: ``top pair: 3 passed, 0 failed``), and then timed
the tall views against the block. It passed with no miss among 32 group rows
and 7,476 port hold comparisons. Every port reads less hold at the top than
in the block without credit, by 0.23 ps or more at the inputs and inside the
1.0 ps output margin by 1.06 ps or more at every output. The largest group
differences are -21.3 ps in the functional mode (media outputs' hold at SS)
and -4.7 ps in the shift mode (scan outputs' hold at SS and FF), against the
25 ps limit. Both lower what your top reads. In the shift mode at FF the top
reads 1.2 ps more setup than the block on the host inputs and 0.9 ps more on
the scan outputs, against more than 4 ns of slack. ``make
top-pair-selftest`` passed 6 of 6 cases on release 1.5's two sets, the tall
set given the wide block's name failing in each of the three reads, and was
not run on release 1.6's. Add the same 0.1 ps input and 1.0 ps output hold
margins as for the wide block.

What differs from the wide block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline, the pin edges and every pin coordinate. The order along each
  group is the wide order turned.
* The names in every view (``trieste_mps_tall``) and the prefix of its own
  GDS cells, so that a top can hold both.
* The clock arrivals, port references, straps, feed points, spare clusters
  (39) and the metal-only proof file (``eco/proof_spares_tall.tcl``).
* The 900 MHz grade only. There is no tall 1000 MHz block.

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
``clk_dfi`` edge). A pulse with all three resets asserted must come no earlier
than 24 core cycles after the resets assert, once the drain has ended,
because writes picked before the resets still send their data in the drain
(see the specification, Resets). A pulse out of phase moves ``clk_h`` and
``clk_dfi`` by one to three core cycles against the neighbours, port transfers
of that moment are lost, and the block must be reset in all three domains.

The per-clock latency report (``trieste_mps_clock_latency.txt``, or
``trieste_mps_1000_clock_latency.txt``) gives, for each clock at the slow and
fast corners, the insertion delay from the ``clk_core`` pin to the registers
and to the SRAM clock pins, the skew within the clock and the offset between
the clocks' mean arrivals. Balance the neighbours' clocks to those figures.
``make handoff`` writes it with ``make clock-report`` from the final layout
and the sign-off's SPEF of each corner, the parasitics that the timing views
carry. The reports of release 1.6's wide hand-off sets read, in ps:

.. list-table::
   :header-rows: 1

   * - grade
     - clock
     - sinks
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - 900 MHz
     - ``clk_core``
     - 15,744 registers
     - 278.1 / 292.5 / 307.6
     - 29.6
     - 168.0 / 176.4 / 183.8
     - 15.9
   * -
     - ``clk_core``
     - 4 SRAMs
     - 298.5 / 300.3 / 302.4
     - 3.9
     - 174.5 / 176.6 / 180.8
     - 6.3
   * -
     - ``clk_h``
     - 3,396 registers
     - 285.0 / 295.9 / 312.9
     - 28.0
     - 173.4 / 179.3 / 191.4
     - 17.9
   * -
     - ``clk_h``
     - 4 SRAMs
     - 291.2 / 298.4 / 305.6
     - 14.4
     - 177.6 / 180.1 / 182.5
     - 4.9
   * -
     - ``clk_dfi``
     - 1,235 registers
     - 285.6 / 294.9 / 305.4
     - 19.8
     - 168.4 / 177.0 / 186.5
     - 18.0
   * - 1000 MHz
     - ``clk_core``
     - 15,744 registers
     - 257.3 / 273.0 / 291.1
     - 33.8
     - 154.7 / 166.2 / 178.0
     - 23.3
   * -
     - ``clk_core``
     - 4 SRAMs
     - 263.6 / 276.7 / 283.7
     - 20.2
     - 158.4 / 164.6 / 168.4
     - 10.0
   * -
     - ``clk_h``
     - 3,396 registers
     - 257.5 / 276.1 / 296.9
     - 39.3
     - 157.9 / 170.4 / 184.8
     - 26.9
   * -
     - ``clk_h``
     - 4 SRAMs
     - 281.7 / 287.5 / 293.1
     - 11.4
     - 171.8 / 177.0 / 181.9
     - 10.1
   * -
     - ``clk_dfi``
     - 1,235 registers
     - 266.0 / 273.7 / 281.7
     - 15.8
     - 157.7 / 166.2 / 172.3
     - 14.5

The offsets between the mean register arrivals are, in ps:

.. list-table::
   :header-rows: 1

   * - offset
     - 900 MHz, SS
     - 900 MHz, FF
     - 1000 MHz, SS
     - 1000 MHz, FF
   * - ``clk_h`` less ``clk_core``
     - 3.4
     - 2.9
     - 3.1
     - 4.2
   * - ``clk_dfi`` less ``clk_core``
     - 2.5
     - 0.5
     - 0.7
     - 0.0
   * - ``clk_dfi`` less ``clk_h``
     - -1.0
     - -2.4
     - -2.4
     - -4.1

The limits are 350 ps of insertion at SS on ``clk_core`` and 420 ps on the
divided clocks, 80 ps of skew and 40 ps of offset, and both grades pass them
at both corners. The ``clk_core`` registers include the 41 spare flops. The
latest ``clk_core`` register is ``u_line_match.write_valid[57]`` in the
900 MHz grade and ``u_picker.ring[21]`` in the 1000 MHz grade, at both
corners. The SRAM clock pins arrive within the span of their clock's
registers in both grades. The SRAM figures are estimates, as every SRAM
figure is (Not run or not checked).

Release 1.6 moved the clocks of every layout. Release 1.5's latest registers
arrived at 290.8, 294.0 and 294.3 ps at SS in the 900 MHz grade and at
283.2, 289.5 and 276.1 ps in the 1000 MHz grade. Balance the neighbours again
to the figures above when you take release 1.6.

Clock tree
----------

The block gates the clock of every group of at least 8 flops in one clock
domain that loads under one enable, except the classes that the specification
keeps ungated (Trieste-MPS specification, Register clock gating): 339 register
clock gates in the RTL hold 10,931 of the 20,334 flops. The layout splits a
gate whose flops spread over more than 50 um (x plus y) or number more than 64
into copies. Behind the gates lie 9,379 of the 15,744 ``clk_core`` registers,
1,520 of the 3,396 ``clk_h`` registers and 32 of the 1,235 ``clk_dfi``
registers in both grades. The copies differ by grade, counted in the routed
netlists of the hand-off sets:

.. list-table::
   :header-rows: 1

   * - register clock gates
     - 900 MHz
     - 1000 MHz
   * - in the layout
     - 785
     - 873
   * - on ``clk_core`` / ``clk_h`` / ``clk_dfi``
     - 703 / 81 / 1
     - 791 / 81 / 1
   * - driving their flops directly / through one buffer level / through two
     - 324 / 461 / 0
     - 408 / 464 / 1

* The gates are nodes of their clock's tree. No clock is declared at a
  register gate, so the block's constraints hold the three clocks of Clock
  and divider alignment and no other, and the top needs no constraint for the
  gates.
* The tree builder balances the gated and ungated sinks of each clock
  together. The insertion, skew and offsets above count both, and the
  latency report gives each clock's gated and ungated registers in rows of
  their own beside the whole. At SS the gated ``clk_core`` registers arrive at
  289.7 ps on the mean and the ungated ones at 296.5 ps in the 900 MHz grade
  (skews 26.4 and 29.6 ps), and at 271.4 and 275.3 ps in the 1000 MHz grade.
  On ``clk_h`` they arrive at 293.9 and 297.5 ps, and at 278.8 and 273.9 ps.
* No register at a port is gated, so the port registers take every edge of
  their clock. The port budgets still count from the mean arrival of all of a
  clock's registers, gated ones included (Port reference arrivals).
* The test enable of every register gate is ``scan_en``, so every gate is
  open in the shift mode. The divider gates keep ``scan_mode``.

The enable of every gate is signed off as gating slack at SS, TT and FF. The
least register-gate enable slack is 197.0 ps of setup at SS
(``u_line_match``) and 65.8 ps of hold at FF (``u_write_window``) in the
900 MHz grade, and 158.8 ps (``u_line_match``) and 70.8 ps
(``u_read_window``) in the 1000 MHz grade. The divider gates' enables from
``div_sync`` keep 141.2 ps and 65.2 ps of setup at SS.

Resets
------

Each of ``rst_core_n``, ``rst_h_n`` and ``rst_dfi_n`` is asynchronous and
active low, and may be asserted alone. Any reset stops the picker from the
core cycle after its assertion, whatever the reset and the clock phase, and
flushes all requests in flight in the block (see the specification, Resets,
and the interface, Resets at the ports).

When ``rst_h_n`` falls, the five ready outputs of the ``clk_h`` ports
(``host_cmd_ready``, ``host_wdata_ready``, ``axil_awready``, ``axil_wready``
and ``axil_arready``) fall at once, without a clock edge. The fall is
asynchronous and not a timed path, so a transfer at a ``clk_h`` edge that
comes within it is undefined, and the reset discards whatever the block took.
The chip must therefore:

* share ``rst_h_n`` with both partners of each ``clk_h`` link, the
  transaction layer's link logic and the AXI4-Lite master, since ``rst_h_n``
  resets the block's side of both at once and a register access whose
  response is pending then gets none;
* reset the transaction layer's request tracking with any of the three resets,
  since requests accepted and not completed before a flush are lost, a
  command taken between a ``rst_core_n`` or ``rst_dfi_n`` assertion and the
  fall of ``host_cmd_ready`` at the next ``clk_h`` edge among them;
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

The die is 258.498 x 131.760 um in the 900 MHz grade and 258.822 x
131.760 um in the 1000 MHz grade, with the core of 472 rows (4,707 and 4,713
sites, 254.178 and 254.502 x 127.440 um) 2.16 um inside every edge. Every
signal pin keeps release 1.5's edge and its order along it, but the pin
placer spread some groups differently on release 1.6's layouts, so a top
that reaches release 1.5's pins must be wired anew to the table below.

Signal pins sit on M4 and M6 along the west edge and on M5 and M7 along the
north and south edges, at least two tracks apart (0.096 um on M4 and M5,
0.128 um on M6 and M7). The east edge has no pin. Each group keeps to its
part of the edge, so that the top's wiring to a neighbour stays short. The
table gives the pin centres of each group in um from the die's lower-left
corner, x along the north and south edges and y along the west edge, and
splits a span where it has a gap wider than 10 um. It was written by
``scripts/pin_spans.py`` from the LEF abstracts of release 1.6's hand-off
sets (``build/handoff/trieste_mps.lef`` and
``build/grade_1000/handoff/trieste_mps_1000.lef``)::

   python3 scripts/pin_spans.py "900 MHz span=build/handoff/trieste_mps.lef" \
     "1000 MHz span=build/grade_1000/handoff/trieste_mps_1000.lef"

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - place
     - layers
     - pins
     - 900 MHz span
     - 1000 MHz span
   * - ``media_wrdata[255:0]``, ``media_rddata[255:0]``
     - north
     - above the west SRAM of each buffer pair
     - M5
     - 512
     - x 10.908 to 35.388 (write) and 173.916 to 198.396 (read)
     - x 10.908 to 35.388 (write) and 174.204 to 198.684 (read)
   * - ``media_wrdata[511:256]``, ``media_rddata[511:256]``
     - north
     - above the east SRAM of each buffer pair
     - M5
     - 512
     - x 60.156 to 84.636 (write) and 223.164 to 247.644 (read)
     - x 60.156 to 84.636 (write) and 223.452 to 247.932 (read)
   * - ``media_cmd_*``, ``media_rddata_tag``, ``media_rddata_valid``, ``media_wrdata_valid``
     - north
     - the gap between the buffer pairs
     - M5, M7
     - 168
     - x 84.688 to 123.728, 164.508
     - x 90.780 to 124.092, 171.132
   * - ``host_wdata``, ``host_wdata_*``
     - south
     - under the write buffer
     - M5, M7
     - 259
     - x 2.172, 70.524 to 84.636
     - x 2.172, 70.524 to 84.636
   * - ``host_rdata``, ``host_rdata_*``
     - south
     - under the read buffer
     - M5, M7
     - 275
     - x 175.164 to 208.668
     - x 176.464 to 194.076, 226.332 to 230.480
   * - ``host_cmd``, ``host_cmd_*``
     - south
     - the centre
     - M5, M7
     - 66
     - x 84.688 to 114.640, 127.568 to 154.044, 169.596 to 173.148
     - x 84.688 to 91.356, 109.020, 124.668 to 124.752, 136.016 to 152.220, 168.636 to 174.160
   * - ``axil_*``
     - west
     - above the middle and at the north end
     - M4, M6
     - 106
     - y 69.948 to 75.088, 128.220 to 131.004
     - y 69.948 to 77.392, 128.220 to 131.004
   * - ``clk_core``, ``div_sync``
     - west
     - the middle
     - M4
     - 2
     - y 64.860 to 65.868
     - y 64.860 to 65.868
   * - ``rst_*``, ``scan_*``
     - west
     - below the middle and at the south end
     - M4, M6
     - 37
     - y 0.732 to 1.500, 15.696, 39.120 to 39.324, 57.180 to 61.788
     - y 0.732 to 1.500, 27.984, 57.372 to 61.788

Each group uses the same layers in both grades, although the number of its
pins on each layer differs slightly. On the west edge the AXI4-Lite pins
reach the north end, and ``scan_in[1]`` to ``scan_in[9]`` and ``scan_in[11]``
to ``scan_in[15]`` stand at the south end. ``scan_in[10]`` stands alone, at
y 15.696 um in the 900 MHz grade and 27.984 um in the 1000 MHz grade. In the
900 MHz grade ``scan_in[0]``, ``scan_en`` and ``rst_core_n`` stand together
at y 39.1 to 39.3 um, and in the 1000 MHz grade they join the other resets
and the scan outputs below the clock pin.

Power
-----

``VDD`` and ``VSS`` are M9 pins: vertical straps 1.6 um wide, one pair every
21.6 um across the whole core height (y 2.151 to 129.609 um), ``VSS`` 2.64 um
west of ``VDD``. In both grades the 12 ``VDD`` straps stand at x = 8.8 +
21.6 k um (8.8 to 246.4 um) and the 12 ``VSS`` straps at x = 6.16 + 21.6 k um
(6.16 to 243.76 um). Under them, M8 straps (1.6 um, every 10.8 um) and M7, M6
and M5 straps every 5.4 um carry the supply down to the M1 and M2 rails, and
the SRAMs' M4 supply pins take M5 straps of their own (M5 and M6 every 1.35
and 1.08 um over the queue SRAMs). Connect the chip's supply to the M9
straps, by bumps or by the chip's own M9 straps in the same positions.

The sign-off fed the grid at 18 ``VDD`` and 18 ``VSS`` points on every second
strap pair, 43.2 um apart in x and y, which stand for the bumps
(``signoff/grade_900.toml`` and ``signoff/grade_1000.toml``, the same points
in both grades). Feed it at least that densely. In um from the die's
lower-left corner:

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
     - 6.16, 49.36, 92.56, 135.76, 178.96, 222.16
     - 6.16, 49.36, 92.56
     - 18

The block's static IR-drop limit is 3% per rail, counted from those feed points
at the typical corner with the specification's SRAM power. The chip's drop
from its supply to the feed points adds to it, so the chip must keep its own
share of the total outside these 3%. The whole sign-offs of the record runs
read::

   signoff-1ee40fa (900 MHz)
   drop/VDD 2.2264 % (at most 3), 15.6 mV at u_write_queue.u_sram_low.u_macro (152.564, 71.952)
   drop/VSS 2.2951 % (at most 3), 16.1 mV at u_write_queue.u_sram_low.u_macro (152.564, 71.568)

   signoff-1000-1ee40fa (1000 MHz)
   drop/VDD 2.3659 % (at most 3), 16.6 mV at u_write_queue.u_sram_low.u_macro (152.726, 71.952)
   drop/VSS 2.4286 % (at most 3), 17 mV at u_write_queue.u_sram_low.u_macro (152.726, 71.568)

The worst drop, 2.30% and 2.43% on ``VSS``, lies at a write queue memory east
of the die's centre in both grades.

Blockages
---------

The LEF abstract blocks M1 to M9 over the whole die, 258.498 x 131.760 um in
the 900 MHz grade and 258.822 x 131.760 um in the 1000 MHz grade. Signals use
M2 to M7 (M1 serves pin access only), and M8 and M9 carry the power grid, so
the top may route nothing over the block. Route around it, and reach the pins
from outside the die edge on the pins' layers.

Floorplan
---------

Both grades keep the macro plan. The write buffer's pair of SRAMs stands in
the north-west corner (x 2.160 to 84.660 um) and the read buffer's in the
north-east corner (x 173.838 to 256.338 um at 900 MHz, 174.162 to
256.662 um at 1000 MHz), both from y 82.800 um to the top of the core. The
media port fills the 16 um channel between each pair along the north edge.
The four queue SRAMs stand near the die's centre, where the divider gates
sit.

Release 1.6's placement of the standard cells differs between the grades.
The specification gives it unit by unit, with pictures of both grades
(Floorplan, Placement by unit).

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

The block carries 533 spare cells in 41 clusters for fixes in metal alone,
0.60% of the placed cells (88,812 at 900 MHz, 89,501 at 1000 MHz) and 0.42%
of the cell area (56.8 um2). Every cluster holds the same 13 LVT cells: two
``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AO22x1``, ``BUFx4`` and ``SDFHx1``, a ``TIELOx1`` that ties
all their inputs low and a spare ``TIEHIx1``. The specification (Floorplan,
Spare cells) gives the plan. On the cores of both grades the clusters lie on
a lattice of 9 columns and 5 rows, 28.24 x 25.49 um, so every register of the
control units has a spare of each kind within 30 um (x plus y). The spare
checks of the record runs found 29.6 um at most in the 900 MHz grade and
29.1 um in the 1000 MHz grade, each from a media port register to a spare
``INVx2``. Lattice cells ``r4c0``, ``r4c2``, ``r4c6`` and ``r4c8`` lie on
the line buffer SRAMs and have no cluster. The names follow the lattice, and
the two grades place a cluster of the same name among different units.

The table gives the clusters by region, as the final DEFs of the record runs
place them. The units are those of the cells within 15 um (x plus y) of each
cluster, named as in the placement pictures. ``scripts/spare_neighbours.py``
lists them for each cluster from a final DEF and the LEFs that ``make
unit-placement`` reads::

   python3 scripts/spare_neighbours.py build/flow/results/asap7/trieste_mps/eco/6_final.def \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
     $PLATFORM_DIR/lef/fakeram7_64x256.lef $PLATFORM_DIR/lef/fakeram7_64x28.lef

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - spares
     - 900 MHz, lies among
     - 1000 MHz, lies among
   * - north
     - 14: ``r3c0`` to ``r3c8``, ``r4c1``, ``r4c3`` to ``r4c5``, ``r4c7``
     - 28 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 14 of each other
       kind
     - the media port in both buffer channels (``r3c7``, ``r4c1``,
       ``r4c7``) and at the west edge with the read window and the write
       buffer (``r3c0``), the host link (``r3c2``, and ``r3c6`` with the
       write buffer), the windows (``r3c1``, ``r3c3``, ``r3c4``, ``r4c3``,
       ``r4c4``) with the picker's registers and the media port's command
       registers in the north gap (``r4c3``), and the line match (``r3c5``,
       ``r3c8``, ``r4c5``)
     - the media port in both buffer channels (``r3c7``, ``r4c1``,
       ``r4c7``) and at the west edge with the read window and the CSR
       (``r3c0``), the host link (``r3c2``, ``r3c6``, and ``r3c1`` with the
       media port and the write buffer), the windows (``r3c3``, ``r3c4``,
       ``r4c3``, ``r4c4``) with the picker's registers and the media port's
       command registers in the north gap (``r4c3``, ``r4c4``), and the line
       match (``r3c5``, ``r3c8``, ``r4c5``)
   * - centre
     - 18: ``r1c0`` to ``r2c8``
     - 36 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 18 of each other
       kind
     - the partition state and the CSR at the west edge (``r1c0``), the
       read window (``r1c1``, ``r1c2``, ``r2c1``, and ``r2c0`` with the
       picker's counters and the CSR), the host link beside the read window
       (``r2c2``), the write window (``r1c3``, ``r1c4``, ``r2c3``,
       ``r2c4``), and the line match in the east half (``r1c5`` to
       ``r1c8``, ``r2c5`` to ``r2c8``, with the write queue in ``r1c6`` and
       the host link in ``r2c6``)
     - the read window with the CSR, the partition state and the picker at
       the west edge (``r1c0``, ``r2c0``), the read window (``r1c1``,
       ``r1c2``, ``r2c1``, and ``r2c2`` with the host link), the write window
       (``r1c3``, ``r1c4``, ``r2c3``, ``r2c4``), and the line match in the
       east half (``r1c5`` to ``r1c8``, ``r2c5`` to ``r2c8``, with the write
       queue in ``r1c6`` and the host link in ``r2c6``)
   * - south
     - 9: ``r0c0`` to ``r0c8``
     - 18 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 9 of each other
       kind
     - the partition state in the south-west (``r0c0`` to ``r0c2``, with the
       host link in ``r0c2``), the write window (``r0c3``), the queues
       (``r0c4``, and ``r0c5`` with the host link), and the host link at the
       south-east corner (``r0c6`` to ``r0c8``)
     - the partition state in the south-west (``r0c0`` to ``r0c2``), the
       write window (``r0c3``), the queues (``r0c4``), and the host link
       (``r0c5`` to ``r0c8``)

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
of each mode, the clock latency report, the port reference report and the
list of complemented registers into ``build/handoff``, 14 files in all
(``build/grade_1000/handoff`` with ``GRADE=1000``, each name beginning with
``trieste_mps_1000``). Run it after ``make signoff``, since the views and both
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
   * - ``trieste_mps_complemented_registers.txt``
     - all
     - none
     - registers whose flop stores the inverse of the RTL register, empty in
       release 1.6

No hand-off file rests on the layout tool's own extraction. ASAP7 has one set
of extraction rules, so both SPEF files carry the same parasitics.

A complemented register is one whose flop stores the inverse of its RTL
register, with the inverter that would follow ``QN`` moved in front of
``D``. The list gives each such flop with its RTL register, from the
synthesis register record. In a scan dump the bit that the chain shifts out
of a complemented register is the inverse of the RTL register, so invert it
before you compare the dump with a simulation of the RTL. A metal-only fix
that reads or loads such a register takes its inverse. The flop's ``QN``
then gives the RTL value where an ordinary register's ``QN`` gives its
inverse, and a fix that loads the register must drive the inverse of the
RTL's next value into ``D``. In release 1.6 the list of both grades is empty
(its header reads 0 of 20,334 kept registers), so every flop stores its RTL register.
Complemented registers are not used because the sign-off's equivalence and
RTL checks pair registers by value and do not prove a netlist that holds
them (``runs/polarity_probe.rst``).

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
shift views, and stops otherwise. The views of both grades in release 1.6
hold these arcs (ports with arcs of all ports):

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

The clock port's net is lumped on the early side too, so the
clock-to-output arcs start the tree from the slew that your driver gives
the ``clk_core`` pin. Before that, the wire slowed the ideal ramp down to
the first clock buffer, and ``scan_out[15]`` of release 1.4's 1000 MHz grade
read 1.315 ps more hold at a top than the block. The late side keeps the
wire, so the hold arcs of the inputs do not move. The clock-to-output arcs
are written at nominal delay, and your top's derate of the instance gives
them the block's derate. They still start from an ideal ramp at the pin, so
add 1.0 ps of hold margin at every output, as the minimum output delays
under Port reference arrivals do.

Every delay behind the port cells (the buffer on each port and the first
clock buffer) is the sign-off timer's. The layout tool that writes the
views finds slightly other effective capacitances on long nets, which made
the data of the scan paths slower and the clock tree faster than in the
block, and ``scan_in[6]`` of release 1.4's 900 MHz grade read 0.118 ps more
hold at a top than the block (``runs/view_scan_ports.rst``). ``make
handoff`` therefore times each mode and corner in OpenROAD as the block's
own timing does, and the view session reads those delays before it writes
the view. The port cells and port nets keep the layout tool's own
calculation, so the arcs follow the slews that your top gives the pins.

The views time the inputs of a gate that share one net one by one, as the
sign-off does. Release 1.2's views timed them as switching together, which
made the setup arc of ``host_rdata_ready`` 17.9 ps larger than the block's
path, and made the AXI4-Lite inputs read up to 6.4 ps less hold at a top
than the block.

The SRAMs (``fakeram7_64x256`` in the write and read buffers,
``fakeram7_64x28`` in the write and read queues) have a typical Liberty view
only. Every view and the latency report therefore use that typical view at
SS and at FF, with the 10% early and late derates of the constraints in place
of a corner view. That holds for the block's own timing of
every path that starts or ends at an SRAM, for the SRAM rows of the latency
report and for the load of the SRAM clock pins on the tree. No port path passes
through an SRAM, so the port arcs of the views rest on the SRAMs' view only
through that load.

Hand-off names
--------------

A controller can hold wide and tall channels side by side, so each outline's
hand-off set gives the block a name of its own. The wide sets of both speed
grades name it ``trieste_mps`` and the tall derivative's set names it
``trieste_mps_tall``. The derivative is laid out and signed off as design
``trieste_mps`` from the same synthesized netlist, and ``make handoff``
renames its views once they are written. The file names follow the sign-off
level as before.

.. list-table::
   :header-rows: 1

   * - set
     - command
     - folder and file names
     - block name
     - prefix of the block's own GDS cells
   * - 900 MHz, wide
     - ``make handoff``
     - ``build/handoff/trieste_mps*``
     - ``trieste_mps``
     - ``trieste_mps_``
   * - 1000 MHz, wide
     - ``make handoff GRADE=1000``
     - ``build/grade_1000/handoff/trieste_mps_1000*``
     - ``trieste_mps``
     - ``trieste_mps_``
   * - tall, 900 MHz
     - ``make handoff OUTLINE=tall``
     - ``build/tall/handoff/trieste_mps_tall*``
     - ``trieste_mps_tall``
     - ``trieste_mps_tall_``

The block name stands in the netlist's module, the LEF macro (``MACRO``,
``FOREIGN`` and ``END``), the cell of all four Liberty views, the ``*DESIGN``
line of both SPEF files, the ``current_design`` of both SDC files and the GDS
top cell. The Liberty libraries are named after the level (for example
``trieste_mps_tall_slow``), so the libraries of two sets never share a name
either. The latency and port reference reports keep their titles.

Every cell that a block's GDS defines beyond the kit's standard cells and the
SRAM macros (``fakeram7_64x256``, ``fakeram7_64x28``) takes the block name and
an underscore as a prefix, in every set. These are the via cells that the GDS
writer makes from the router's vias and from the power grid's via arrays
(``VIA_VIA12`` becomes ``trieste_mps_tall_VIA_VIA12``). The kit's cell names
are read from its GDS libraries of the three threshold voltages, so a cell
added to the kit keeps its name without a change to the rename. The rename
prints how many cells it kept and how many it prefixed, by name pattern. A
GDS merge of a wide and a tall block therefore shares only kit cells and
macros, which both define alike.

Never merge the 900 MHz and the 1000 MHz sets into one layout. Both name the
block ``trieste_mps`` with different contents, since a chip takes one grade.

Checks of the names
~~~~~~~~~~~~~~~~~~~

``make handoff`` renames the views last, after the port reference report has
been timed from the netlist as written. The rename refuses a set in which any
view does not name the design exactly where it should, and then leaves every
view as it was written. Two checks follow, and the target fails when either
fails. A third reads a wide and a tall set together.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - compares
     - self-test
   * - netlist equivalence
     - ``make view-equivalence``, run by ``make handoff``
     - the set's netlist with the signed-off one (``eco/6_final.v``), with
       the registers paired by name from the first frame and scan included
     - ``make view-equivalence-selftest``: a renamed copy must be proved
       equal and the same copy with one ``AND2x2`` made an ``OR2x2`` must be
       refused
   * - GDS XOR
     - ``make view-xor``, run by ``make handoff``
     - every layer of the set's GDS with the signed-off GDS
       (``eco/6_final.gds``) in tiles of 40 um, and the top cell's labels.
       Every XOR must be empty
     - ``make view-xor-selftest``: one shape of the top cell on M3 moved by
       0.1 um, and removed, must each give a difference
   * - two-block read
     - ``make top-pair``, run by ``make top-check`` when ``TOP_PAIR_WIDE``
       and ``TOP_PAIR_TALL`` are given
     - a wide and a tall set under a generated top (``pair_top``) that
       instantiates one of each, shares their inputs and gives each its own
       outputs: both LEF abstracts and all eight Liberty views, both
       netlists linked as modules with the kit, and the GDS merge with every
       cell of both blocks kept
     - ``make top-pair-selftest``: the tall set given the wide block's name
       in every view must fail in all three reads

The self-tests of the netlist equivalence and the GDS XOR need the signed-off
layout, and so does ``make top-pair-selftest``, which needs both sets. Two
further self-tests run without a layout, and CI runs both, with the
equivalence self-test on a small netlist (``tests/cases/handoff_small.v``):

* ``make gds-names-selftest`` renames, compares and merges a small layout
  with a kit cell, a macro and two via cells. A moved and a removed wire must
  give an XOR difference, and the merge must fail on a shared top cell and on
  a kit cell defined two ways.
* ``make handoff-names-selftest`` writes a small wide and tall set around
  that netlist, names each as ``make handoff`` does, and runs the two-block
  read on the pair and on the tall set given the wide name. A set whose
  abstract names another block must be refused and left as written.

Reading a wide and a tall block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-check OUTLINE=tall`` times the derivative's renamed views. The
generated top instantiates the block by the module name in the set's own
netlist. To read a pair as well, give both hand-off folders:

.. code-block:: sh

   make top-check OUTLINE=tall TOP_PAIR_WIDE=build/handoff TOP_PAIR_TALL=build/tall/handoff
   make top-pair-selftest TOP_PAIR_WIDE=build/handoff TOP_PAIR_TALL=build/tall/handoff

The two-block read fails when a LEF macro or Liberty cell of either block
comes from more than its own set, when an instance links to the other set's
cell, when both netlists name the block alike, when a name other than a kit
cell or macro is defined by both GDS files, when a kit cell or macro is
defined two ways, and when the merge, read back, lacks or has changed any
cell of either block. The check counts these definitions itself, because a
top read alone does not show a shared name. OpenROAD reads a second LEF macro
of a name that it already holds without a message and links the instance to
the first one. Its timer keeps a second Liberty cell of the same name under
another library, and when two libraries share a name it warns that the
library already exists and links both instances to the first.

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
corner. The reports of release 1.6's wide hand-off sets read, in ps:

.. list-table::
   :header-rows: 1

   * - grade
     - mode
     - corner
     - clock
     - input max
     - input min
     - output max
     - output min
     - register
   * - 900 MHz
     - ``func``
     - SS
     - ``clk_core``
     - 315.031
     - 270.718
     - \-
     - \-
     - ``u_write_queue.list_slot[60][5]$_DFFE_PP_``
   * -
     - ``func``
     - SS
     - ``clk_h``
     - 319.383
     - 273.191
     - 304.983
     - 287.591
     - ``u_host_link.host_rdata[214]$_DFFE_PP_``
   * -
     - ``func``
     - SS
     - ``clk_dfi``
     - 316.566
     - 274.132
     - 296.297
     - 294.401
     - ``u_media_port.media_wrdata[327]$_DFF_P_``
   * -
     - ``func``
     - FF
     - ``clk_core``
     - 189.612
     - 163.668
     - \-
     - \-
     - ``u_line_match.read_addr[43][21]$_DFF_P_``
   * -
     - ``func``
     - FF
     - ``clk_h``
     - 191.509
     - 167.551
     - 183.178
     - 175.882
     - ``u_host_link.stage_b_data[159]$_DFFE_PP_``
   * -
     - ``func``
     - FF
     - ``clk_dfi``
     - 188.830
     - 165.424
     - 177.598
     - 176.656
     - ``u_media_port.mp_rd_valid$_DFF_P_``
   * -
     - ``shift``
     - SS
     - ``clk_core``
     - 317.321
     - 269.855
     - 317.321
     - 269.855
     - ``u_write_window.entry_addr[717]$_DFF_P_``
   * -
     - ``shift``
     - FF
     - ``clk_core``
     - 190.388
     - 163.917
     - 190.388
     - 163.917
     - ``u_read_window.entry_addr[222]$_DFF_P_``
   * - 1000 MHz
     - ``func``
     - SS
     - ``clk_core``
     - 295.802
     - 251.001
     - \-
     - \-
     - ``u_write_queue.refill_ready_slot[2]$_DFF_P_``
   * -
     - ``func``
     - SS
     - ``clk_h``
     - 298.944
     - 253.992
     - 284.533
     - 268.403
     - ``u_host_link.return_tag[33][0]$_DFF_P_``
   * -
     - ``func``
     - SS
     - ``clk_dfi``
     - 295.289
     - 252.811
     - 274.912
     - 273.188
     - ``u_media_port.media_wrdata[364]$_DFF_P_``
   * -
     - ``func``
     - FF
     - ``clk_core``
     - 179.134
     - 153.704
     - \-
     - \-
     - ``u_read_window.age_left[0][6]$_DFF_P_``
   * -
     - ``func``
     - FF
     - ``clk_h``
     - 183.319
     - 157.820
     - 174.811
     - 166.329
     - ``u_host_link.return_tag[32][4]$_DFF_P_``
   * -
     - ``func``
     - FF
     - ``clk_dfi``
     - 178.481
     - 154.371
     - 167.254
     - 165.598
     - ``u_media_port.media_wrdata[478]$_DFF_P_``
   * -
     - ``shift``
     - SS
     - ``clk_core``
     - 295.265
     - 252.638
     - 295.265
     - 252.638
     - ``u_write_queue.list_head[0]$_DFFE_PP_``
   * -
     - ``shift``
     - FF
     - ``clk_core``
     - 180.114
     - 154.109
     - 180.114
     - 154.109
     - ``u_read_window.age_left[28][7]$_DFF_P_``

The reference register is the one nearest the mean arrival of all of its
clock's registers, gated and ungated (Clock tree), so it may lie behind a
register clock gate, as seven of the sixteen references above do (in the
900 MHz grade ``u_line_match.read_addr[43][21]``,
``u_write_window.entry_addr[717]`` and ``u_read_window.entry_addr[222]``).
The port registers themselves are ungated. The figures differ from release
1.5's, as the insertion does, so set the port delays again when you take
release 1.6.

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

At SS the media inputs of the 900 MHz grade, for example, get a maximum
delay of 1780 + 316.566 = 2096.566 ps, and the media outputs a minimum delay
of -294.401 - 1.0 = -295.401 ps. The 1.0 ps is the hold margin that the
views' clock-to-output arcs need (Hand-off views), and the 0.1 ps the one
that their input hold arcs need (Input hold margin). The report gives the
arrivals to 0.001 ps, since a minimum input delay rounded to 0.1 ps can read
up to 0.05 ps more hold at your top than in the block. The block also takes
clock reconvergence credit on the clock path that the reference register
shares with the capturing register, which a view can't carry. Your top
therefore reads up to that credit less slack than the block on the ports of
``clk_h`` and ``clk_dfi`` (about 15 to 22 ps at SS and 9 to 13 ps at FF,
see Checking the views at a top). On ``div_sync``, the one ``clk_core`` port
of the functional mode, the 900 MHz grade's top reads at most 0.3 ps less,
but the 1000 MHz grade's reads 12.8 ps less hold and up to 6.1 ps less
setup (Results on release 1.6's views).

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
``views-906e11e``). The self-test passed 11 of 11 cases on both grades'
views of release 1.3's layouts (run ``views-3a3433f``), and did not run on
release 1.6's views.

Results on release 1.6's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-check`` on the hand-off sets that ``make handoff`` wrote of
release 1.6's wide layouts **passes** in both grades, with no miss among 32
group rows and 7,476 port hold comparisons. No group differs by more than
25 ps, no slack at the top is negative, and no port reads more hold at the
top than the block.

Every input of both grades reads less hold at the top than in the block
without credit, by 0.14 ps or more (900 MHz, ``media_rddata_valid`` at FF)
and 0.19 ps or more (1000 MHz, ``scan_in[6]`` at FF). Every output stays
inside the 1.0 ps margin by 1.14 ps (900 MHz) and 1.04 ps (1000 MHz) or more
in the other groups and by 1.74 ps or more at the scan outputs. The scan
outputs' clock-to-output arcs read 1.8 to 1.9 ps less hold and up to 7.8 ps
less setup at a top than the block since the views take the sign-off
timer's delays, which only lowers what your top reads, and its cause has not
been traced.

The largest group differences are -21.5 ps in the functional mode (media
outputs' hold at SS) and -7.8 ps in the shift mode (scan outputs' setup at
SS) in the 900 MHz grade, and -21.5 ps (media outputs' hold at SS) and
-12.8 ps (``div_sync`` hold at SS) in the 1000 MHz grade, against the 25 ps
limit. The table gives, for both grades in ps,
the differences (top less block) of each group's worst setup and hold and
the largest hold excess of a port (Hold of the views port by port), with the
output margin at the outputs.

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - corner
     - 900 MHz setup
     - 900 MHz hold
     - 900 MHz port excess
     - 1000 MHz setup
     - 1000 MHz hold
     - 1000 MHz port excess
   * - media inputs
     - ``func``
     - SS
     - -20.6
     - -20.6
     - -0.26
     - -20.7
     - -20.7
     - -0.32
   * - media outputs
     - ``func``
     - SS
     - -20.8
     - -21.5
     - -1.14
     - -21.1
     - -21.5
     - -1.09
   * - host inputs
     - ``func``
     - SS
     - -14.6
     - -15.9
     - -0.24
     - -14.6
     - -17.5
     - -0.30
   * - host outputs
     - ``func``
     - SS
     - -14.9
     - -15.6
     - -1.14
     - -15.3
     - -15.6
     - -1.04
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - -14.6
     - -15.8
     - -0.27
     - -15.4
     - -15.6
     - -0.31
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - -14.7
     - -15.6
     - -1.20
     - -14.9
     - -15.6
     - -1.17
   * - ``div_sync``
     - ``func``
     - SS
     - -0.2
     - -0.3
     - -0.31
     - -4.9
     - -12.8
     - -12.75
   * - scan inputs
     - ``shift``
     - SS
     - -0.1
     - -0.3
     - -0.22
     - -0.2
     - -0.3
     - -0.26
   * - scan outputs
     - ``shift``
     - SS
     - -7.8
     - -1.8
     - -1.74
     - -7.7
     - -1.8
     - -1.75
   * - media inputs
     - ``shift``
     - SS
     - -0.3
     - -0.3
     - -0.26
     - -0.4
     - -0.3
     - -0.32
   * - media outputs
     - ``shift``
     - SS
     - -0.5
     - -1.2
     - -1.14
     - -0.7
     - -1.2
     - -1.09
   * - host inputs
     - ``shift``
     - SS
     - -0.2
     - -1.5
     - -0.24
     - -0.2
     - -3.1
     - -0.30
   * - host outputs
     - ``shift``
     - SS
     - -0.5
     - -1.2
     - -1.14
     - -0.9
     - -1.2
     - -1.04
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - -0.2
     - -1.4
     - -0.27
     - -1.0
     - -1.2
     - -0.31
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - -0.3
     - -1.2
     - -1.20
     - -0.5
     - -1.2
     - -1.17
   * - ``div_sync``
     - ``shift``
     - SS
     - -0.2
     - -0.3
     - -0.31
     - -4.9
     - -12.8
     - -12.75
   * - media inputs
     - ``func``
     - FF
     - -11.6
     - -11.6
     - -0.14
     - -11.6
     - -12.3
     - -0.20
   * - media outputs
     - ``func``
     - FF
     - -11.4
     - -12.7
     - -1.18
     - -11.5
     - -12.5
     - -1.17
   * - host inputs
     - ``func``
     - FF
     - -8.9
     - -9.4
     - -0.19
     - -8.8
     - -11.4
     - -0.21
   * - host outputs
     - ``func``
     - FF
     - -8.6
     - -9.6
     - -1.19
     - -8.9
     - -9.9
     - -1.16
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - -8.6
     - -9.5
     - -0.19
     - -9.3
     - -9.7
     - -0.22
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - -8.5
     - -9.8
     - -1.23
     - -8.7
     - -9.7
     - -1.23
   * - ``div_sync``
     - ``func``
     - FF
     - -0.3
     - -0.2
     - -0.23
     - -6.1
     - -12.7
     - -12.71
   * - scan inputs
     - ``shift``
     - FF
     - -0.3
     - -0.2
     - -0.20
     - -0.3
     - -0.2
     - -0.19
   * - scan outputs
     - ``shift``
     - FF
     - -3.6
     - -1.9
     - -1.78
     - -3.6
     - -1.9
     - -1.80
   * - media inputs
     - ``shift``
     - FF
     - -0.3
     - -0.3
     - -0.14
     - -0.4
     - -1.0
     - -0.20
   * - media outputs
     - ``shift``
     - FF
     - -0.2
     - -1.4
     - -1.18
     - -0.3
     - -1.2
     - -1.17
   * - host inputs
     - ``shift``
     - FF
     - -0.6
     - -1.1
     - -0.19
     - -0.3
     - -2.9
     - -0.21
   * - host outputs
     - ``shift``
     - FF
     - -0.3
     - -1.2
     - -1.19
     - -0.4
     - -1.4
     - -1.17
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - -0.3
     - -1.2
     - -0.19
     - -0.8
     - -1.2
     - -0.22
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - -0.2
     - -1.4
     - -1.23
     - -0.2
     - -1.2
     - -1.23
   * - ``div_sync``
     - ``shift``
     - FF
     - -0.3
     - -0.2
     - -0.23
     - -6.1
     - -12.7
     - -12.71

In the functional mode the groups of the divided clocks read 14.6 to
21.5 ps less at the top than in the block at SS and 8.5 to 12.7 ps less at
FF, the credit that the top can't take. ``div_sync``, on ``clk_core`` with
no credit, reads at most 0.3 ps less in the 900 MHz grade. In the 1000 MHz
grade it reads 12.7 to 12.8 ps less hold and 4.9 to 6.1 ps less setup in
both modes and at both corners. Its pin reaches its input buffer at the die
centre over about 124 um of wire, where the 900 MHz grade's buffer stands at
the pin, and the views take no early wire delay on a port net (Hold of the
views port by port). The setup difference was not traced. Both only lower
what your top reads. In the shift mode, without the credit, every group but the
scan outputs and the 1000 MHz grade's ``div_sync`` agrees within 1.5 ps
(900 MHz) and 3.1 ps (1000 MHz, the host inputs' hold at SS), and the scan
outputs' setup reads 7.8 and 7.7 ps less at SS. The groups compare the same ports in both grades: 519 media inputs, 673 media outputs, 309 host inputs (15 without a
hold path), 276 host outputs, 34 AXI4-Lite inputs (31 without a hold path),
41 AXI4-Lite outputs, ``div_sync``, and 16 scan inputs and 16 scan outputs.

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
derates its driving cells as the block does. The outputs' clock-to-output
arcs are written at nominal delay, which no derate of the hand-off reaches,
hence the 1.0 ps of margin in the minimum output delays. The views have no
TT corner, so none is checked.

The port rule compares every data port of each mode and corner, and the
table above gives each group's largest hold excess, the port's hold slack at
the top less the block's without credit, with the output margin at the
outputs. The bound costs hold at the top on the inputs with long port nets.
In release 1.6's views they read up to 5.1 ps less hold there than in the
block in the 900 MHz grade (``host_wdata[170]`` at FF, with
``host_wdata[215]`` next) and up to 12.8 ps less in the 1000 MHz grade
(``div_sync``, then ``host_wdata[250]`` with 10.5 ps at FF). Your top pays
that hold on its own side of those ports.

Input hold margin
~~~~~~~~~~~~~~~~~

Release 1.3's top check of the 1000 MHz grade found seven input hold
comparisons 0.01 to 0.09 ps over. Split along the path, each came from two
sources. The port net turned the ideal ramp at the pin into an edge 0.2 to
1.3 ps slower at the first cell than the block's driver gives it there,
which made the view's data path 0.14 to 0.58 ps slower, while taking away
the early wire delay won back only 0.07 to 0.36 ps. The port reference
report rounded the minimum input delay by -0.015 to +0.034 ps. The views
since lump the short input nets (Hand-off views), and the report keeps
0.001 ps (``runs/view_input_hold.rst``, run ``views-3a3433f``).

That left ``scan_in[5]`` of release 1.3's 1000 MHz grade 0.016 ps over.
Behind its pin the view's path was 0.14 ps slower than the sign-off's timing
of the block, partly from the layout tool's own delay calculation at the
same slew, and its port net of 1.0 fF won back only 0.12 ps. That bound is
about 0.07 ps on the shortest port nets, and the view's path read up to
0.14 ps slow on the seven ports traced, so an input may read up to about
0.07 ps more hold at your top than in the block. Set the minimum input
delays of your top 0.1 ps below the input min of the port reference report,
at every input of either grade. The top check compares without that margin.

On the views first handed over with release 1.4 the largest input hold
excess was 0.118 ps (``scan_in[6]`` of the 900 MHz grade in the shift mode
at SS), beyond the 0.1 ps margin. It came from the layout tool's own delay
calculation on the long nets of that scan path, 0.28 ps on the view's arc,
which the views now replace by the sign-off timer's delays behind the port
cells (Hand-off views, ``runs/view_scan_ports.rst``). On release 1.6's views
every input of the three layouts reads less hold at the top than the block,
by 0.14 ps or more. The port cells keep the layout tool's calculation, which
read 0.03 ps slow behind ``scan_in[6]``, so the 0.1 ps margin stays.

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
* the grade,
* the change, as a change of the RTL or as gates and nets of that release's
  routed netlist (``trieste_mps.v`` or ``trieste_mps_1000.v`` of the
  hand-off set), with the ports or registers that it concerns,
* the test that shows the fault, where your top or the chip's verification
  found it.

The team writes the change as a change file for the ECO stage (flow guide,
Metal-only ECO) and runs ``make metal-eco`` on the signed-off layout. The
stage connects the spares and cells that the file names, routes only the nets
that changed and writes a variant of the layout beside the released one. It
stops, and writes nothing, when the file would add, remove, move or resize a
cell, leave a net with two drivers or none, or leave an input open. The stage
never sizes a cell and repairs no timing, so a fix that needs a stronger
driver takes a spare ``BUFx4`` or goes into the base layers. A fix that reads
or loads a complemented register takes its inverse (Hand-off views), though
release 1.6 has none.

The variant is then signed off with its own configuration, which judges
everything that the block's sign-off judges and in addition holds the variant
to the signed-off layout: the same cells in the same places, fill included,
and the same pins, ports and outline (the sign-off's ``frozen`` check). Its
equivalence check proves the variant's netlist equal to the synthesized
netlist of the changed RTL, or to the released one where the change is meant
to be neutral. Only a variant whose sign-off gives SIGNOFF PASS is handed
over.

A fix reaches the spares of the 41 clusters on the wide lattice (Spare
cells). Its added wire and gate cost about 75 ps of setup at 30 um from the
spare, which the 900 MHz grade's least setup margin covers. The 1000 MHz
grade's covers it on every path but the one from ``div_sync``, where a fix
must stay within 25 um (Speed grades). Each layout rebuild renames the nets,
so a change file names the nets of the release that it applies to.

The stage was proven on release 1.4's layouts of both grades, which release
1.5 kept, and on release 1.5's tall layout (``runs/metal_eco_proof.rst``).
It was not run on release 1.6's layouts, whose nets the proof files do not
name. On the wide layouts a change file per grade
(``eco/proof_spares_900.tcl`` and ``eco/proof_spares_1000.tcl``) connects
30 spares of every kind in clusters ``r4c1``, ``r2c4`` and ``r0c6``, in a
change that leaves the logic as it is. The stage connected 46 cells and
rerouted the 48 nets of the change in each grade, with no router violation
and no other net moved by the router. The partial sign-offs
``so_partial_900`` and ``so_partial_1000`` passed ``frozen``, ``equiv``,
``routing``, ``slack`` and ``electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1000 MHz
   * - ``frozen``: base layers, pins, outline, ports
     - 0 changes each
     - 0 changes each
   * - cells added / removed / resized / moved
     - 3 / 0 / 0 / 0
     - 3 / 0 / 0 / 0
   * - nets rerouted
     - 48
     - 48
   * - ``equiv``: outputs, registers' next states, macro inputs
     - 990, 20,238 and 1,208, all equal
     - 990, 20,238 and 1,208, all equal
   * - worst setup at SS, start layout / variant
     - 0.1367 / 0.1367 ns
     - 0.0892 / 0.0892 ns

The 3 cells added are the three spare ``TIEHIx1`` cells whose outputs the
change connects for the first time, and no cell was added to the layout.
The stage never sized a cell (0 resized). The
whole sign-offs of the two variants, runs ``metal-eco-dbbf3e0`` and
``metal-eco-1000-dbbf3e0`` with ``signoff/trieste_mps_metal_eco.toml`` and
``signoff/trieste_mps_1000_metal_eco.toml``, gave SIGNOFF PASS with
``frozen`` and equivalence (``runs/metal_eco_proof.rst``).

Not run or not checked
----------------------

* The design-rule deck ran on 73 of the die's 364 windows in each of the
  record runs ``signoff-1ee40fa``, ``signoff-1000-1ee40fa`` and
  ``signoff-tall-1ee40fa``, which the sign-off draws at random, and ASAP7 has no LVS deck: the GDS's metal and
  vias were traced to the cells' pins, with no device extracted.
* The SRAMs have typical views only. Every path at an SRAM, its clock pin's
  load, its power and the latency report's SRAM rows are estimates.
* No crosstalk, electromigration or dynamic IR-drop analysis was run.
* The fall of the ``clk_h`` readies under ``rst_h_n`` is asynchronous and no
  timed path bounds it, so no run measures it (Resets).
* The self-test of the top check did not run on release 1.6's views, and
  the self-test of the two-block read did not run on release 1.6's sets.
* The tall views read 4.7 ps less hold on the scan outputs at a top than the
  block, against 1.8 to 1.9 ps in the wide grades, and 1.2 ps more setup on
  the host inputs and 0.9 ps more on the scan outputs in the shift mode at
  FF. Neither was traced.
* Since the views take the sign-off timer's delays, the scan outputs read
  1.8 to 1.9 ps less hold and up to 7.8 ps less setup at a top than the
  block, which was not traced. The 4.9 to 6.1 ps less setup of the 1000 MHz
  grade's ``div_sync`` at the top is not traced either.
* The 1000 MHz grade's ``div_sync`` pin drives a port net of about 124 um to
  an input buffer at the die centre, where the 900 MHz grade's port buffer
  stands at the pin. Why the layout placed it so was not traced.
* The metal-only proofs were not run on release 1.6's layouts.
* The layout tool annotates the sign-off timer's delays with a warning on
  the arcs whose early delay lies above the late one (172 to 525 a view),
  which it times in order. Those arcs were not compared one by one.
* The top-level check compares the views with the block's timing in
  OpenROAD from the sign-off's parasitics, not with the sign-off's own
  timing report, and no other timer has read the views.
* The netlist clock phase check runs at SS only, with the resets asserted, on
  9 register clock pins of the three trees in each grade, all on ungated
  leaves, since the locked bench expects its probe clocks to rise on every
  edge. The 10,931 registers behind the register clock gates are never
  probed. The gating proof and the gating slack stand for them.
* ``make handoff`` writes the views of the released layout only. The views of
  a metal-only ECO variant are not yet made by a target of their own.
* The views' hold arcs are bounds for a top whose timer charges a port net's
  capacitance to its driver as one load, as OpenROAD does. The top check
  compared them with the block under the block's own driver
  (``BUFx4_ASAP7_75t_R``) at every input only. The input nets with 2 ps of
  wire delay or more still give the first cell the slew of an ideal ramp
  through the wire. The 2 ps limit rests on the layouts of release 1.3, and
  on release 1.6's views no input with a long net read more hold at the top
  than the block. The clock-to-output arcs keep the clock pin's net at
  nominal delay, hence the output margin.
* The 0.1 ps input margin rests on seven traced ports of release 1.3's
  1000 MHz grade and on ``scan_in[6]`` of release 1.4's 900 MHz grade. The
  five other scan inputs of that grade that read more hold at the top on
  the first views were not traced one by one.
* Complemented registers are not used, because the sign-off's equivalence and
  RTL checks do not prove them (``runs/polarity_probe.rst``). The list of
  complemented registers in the hand-off set is empty in both grades.
* The metal-only ECO stage's self-test ran on the 900 MHz grade's start
  layout only (6 of 6 cases), not on the 1000 MHz grade.
