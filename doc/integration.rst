Integration notes
=================

``trieste_mps`` is one flat hard block. You place four of them, one per media
channel, behind the controller's CXL port. This page lists what the chip must
do for the block and what the block gives the chip.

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
views carry. On the layout of run ``signoff-0bcd151`` it reads, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``clk_core``
     - 15,652 and 4 SRAMs
     - 249.9 / 257.1 / 266.8
     - 16.9
     - 153.6 / 159.0 / 167.1
     - 13.4
   * - ``clk_h``
     - 3,396 and 4 SRAMs
     - 250.5 / 260.7 / 278.0
     - 27.5
     - 152.8 / 158.5 / 168.9
     - 16.0
   * - ``clk_dfi``
     - 1,235
     - 260.0 / 266.9 / 272.1
     - 12.2
     - 158.0 / 166.0 / 171.0
     - 13.0

The mean arrivals of ``clk_h`` and ``clk_dfi`` lie 3.6 ps and 9.8 ps after
that of ``clk_core`` at SS. At FF ``clk_h`` lies 0.5 ps before it and
``clk_dfi`` 7.0 ps after it. The ``clk_core`` registers include the 46 spare
flops, and one of them (``spare_r4c1_flop_0``) is the latest ``clk_core``
sink at both corners, so it sets that clock's largest arrival and skew. The
SRAM clock pins arrive at 251.9 to 253.1 ps (``clk_core``) and 265.7 to
269.6 ps (``clk_h``) at SS, and at 149.9 to 153.3 ps and 159.2 to 161.2 ps at
FF.

The offsets moved on the layout with spares. On release 1.0's layout they
were 13.1 ps and 1.1 ps at SS with the sign-off's parasitics. Release 1.0's
own report read the layout tool's extraction instead, which gave 11.7 ps and
0.5 ps and put every arrival 2.5 to 7.6 ps earlier. Balance the neighbours
again to the figures above when you take release 1.1.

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

Signal pins sit on M4 and M6 along the west edge and on M5 and M7 along the
north and south edges, at least two tracks apart. The east edge has no pin.
Each group keeps to its span of the edge, so that the top's wiring to a
neighbour stays short. Counts are of the final layout (DEF ``PINS``).

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - span
     - layers
     - pins
   * - ``media_wrdata[255:0]``, ``media_rddata[255:0]``
     - north
     - above the west SRAM of each buffer pair
     - M5
     - 512
   * - ``media_wrdata[511:256]``, ``media_rddata[511:256]``
     - north
     - above the east SRAM of each buffer pair
     - M5
     - 512
   * - ``media_cmd_*``, ``media_rddata_tag``, ``media_rddata_valid``,
       ``media_wrdata_valid``
     - north
     - the gap between the buffer pairs
     - M5, M7
     - 168
   * - ``host_wdata``, ``host_wdata_*``
     - south
     - under the write buffer half
     - M5, M7
     - 259
   * - ``host_rdata``, ``host_rdata_*``
     - south
     - under the read buffer half
     - M5, M7
     - 275
   * - ``host_cmd``, ``host_cmd_*``
     - south
     - the centre
     - M5, M7
     - 66
   * - ``axil_*``
     - west
     - above the middle
     - M4, M6
     - 106
   * - ``clk_core``, ``div_sync``
     - west
     - the middle, 1 um apart
     - M4
     - 2
   * - ``rst_*``, ``scan_*``
     - west
     - below the middle
     - M4, M6
     - 37

Power
-----

``VDD`` and ``VSS`` are M9 pins: vertical straps 1.6 um wide, one pair every
21.6 um across the whole core height, ``VSS`` 2.64 um west of ``VDD``. Under
them, M8 straps (1.6 um, every 10.8 um) and M7, M6 and M5 straps every 5.4 um
carry the supply down to the M1 and M2 rails, and the SRAMs' M4 supply pins
take M5 straps of their own (M5 and M6 every 1.35 and 1.08 um over the queue
SRAMs). Connect the chip's supply to the M9 straps, by bumps or by the chip's
own M9 straps in the same positions. The sign-off fed the grid at 21 ``VDD``
and 28 ``VSS`` points on every second strap pair, 43.2 um apart, which stand
for the bumps. Feed it at least that densely.

The block's static IR-drop limit is 3% per rail, counted from those feed points
at the typical corner with the specification's SRAM power. The chip's drop
from its supply to the feed points adds to it, so the chip must keep its own
share of the total outside these 3%. The whole sign-off of run
``signoff-0bcd151`` read::

   drop/VDD 2.6226 % (at most 3), 18.4 mV at u_read_queue.u_sram_low.u_macro (115.411, 80.592)
   drop/VSS 2.0884 % (at most 3), 14.6 mV at u_read_queue.u_sram_high.u_macro (115.411, 66.192)

Blockages
---------

The LEF abstract blocks M1 to M9 over the whole die. Signals use M1 to M7, and
M8 and M9 carry the power grid, so the top may route nothing over the block.
Route around it, and reach the pins from outside the die edge on the pins'
layers.

Floorplan
---------

.. figure:: placement.png
   :alt: Placed standard cells of trieste_mps coloured by unit, with the eight SRAMs outlined

   Placed cells of run ``signoff-0bcd151`` by unit, with the spare clusters in
   black (``make placement-picture``)

The write and read buffers each put their pair of SRAMs in a north corner, the
write buffer in the north-west and the read buffer in the north-east, and the
media port fills the 16 um channel between each pair along the north edge. The
write buffer's own logic sits at the south end of its channel. In the west
half the write window lies north of the read window. It reaches from the north
edge, east of the write buffer SRAMs, down to the middle of the die, and the
read window fills the south-west part of the core along the south edge. The
two read queue SRAMs stand at the east side of the write window, and the two
write queue SRAMs at the west side of the line match, on either side of the
die's centre. The line match fills most of the east half, from the north edge
between the write window and the read buffer down to the host link, and under
the read buffer SRAMs to the east edge. The host link sits along the
south-east edge, in a strip beside the write buffer at the west end of the
write window, and in a block at the south-west corner of the read buffer's low
SRAM. The partition state takes the west edge south of the middle, and the
CSRs, the picker and the clock unit sit in a small group above it, next to the
AXI4-Lite pins. The write queue's logic lies between the two halves and in a
patch inside the line match, and the read queue's logic at the south edge
below the centre.
Synthesis leaves most logic cells without a hierarchical name, so the picture
gives each of them the unit that most of the cells on its nets belong to.

Test
----

In the shift mode, hold ``scan_mode`` and ``scan_en`` high and run
``clk_core`` at up to 100 MHz. The divider gates are then open, so the whole
block shifts on ``clk_core``. The 16 chains run from ``scan_in[k]`` to
``scan_out[k]``. Hold ``scan_mode`` and ``scan_en`` low in the functional
mode. Time the shift mode at your top with the shift views (Hand-off views).

Spare cells
-----------

The block carries 598 spare cells in 46 clusters for fixes in metal alone.
Every cluster holds the same 13 LVT cells: two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``BUFx4`` and
``SDFHx1``, a ``TIELOx1`` that ties all their inputs low and a spare
``TIEHIx1``. The clusters lie on a lattice of 27.3 um, so every register of
the control units has a spare of each kind within 30 um (x plus y). The
specification (Floorplan, Spare cells) gives the plan.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - lies among
     - spares
   * - north, under the media port
     - 16: ``r3c0`` to ``r3c9``, ``r4c1``, ``r4c3`` to ``r4c6``, ``r4c8``
     - the media port in both buffer channels (``r3c1``, ``r4c1``,
       ``r3c8``, ``r4c8``) and along the north edge, the write window and
       the line match; four clusters stand just south of the line buffer
       SRAMs
     - 32 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 16 of each other
       kind
   * - centre, among the windows
     - 20: ``r1c0`` to ``r2c9``
     - the read and write windows in the west half, the partition state,
       CSR and picker at the west edge (``r1c0``, ``r2c0``), the line match
       in the east half, and two clusters between the queue memories
     - 40 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 20 of each other
       kind
   * - south, by the host link
     - 10: ``r0c0`` to ``r0c9``
     - the read window and the partition state in the west, the queues'
       logic at ``r0c5``, and the host link from ``r0c6`` to the east edge
     - 20 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 10 of each other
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
shift views, and stops otherwise. On the layout of run ``signoff-0bcd151``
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
inputs, whose port nets are the longest (Checking the views at a top, Hold of
the views port by port). With no early wire delay the hold arcs read no more
slack than the block, and the late wire delay stays in the setup arcs. The
clock-to-output arcs are written at nominal delay, which no derate reaches,
and read a few tenths of a ps more hold at a top than the block: add 0.5 ps of
hold margin at every output, as the minimum output delays under Port
reference arrivals do.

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
corner. The report of run ``signoff-0bcd151`` reads, in ps:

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
     - 278.0
     - 237.0
     - \-
     - \-
     - ``u_write_queue.used[52]$_DFFE_PP_``
   * - ``func``
     - SS
     - ``clk_h``
     - 281.0
     - 241.1
     - 264.2
     - 257.8
     - ``u_host_link.host_rdata[11]$_DFFE_PP_``
   * - ``func``
     - SS
     - ``clk_dfi``
     - 288.0
     - 246.4
     - 270.5
     - 263.9
     - ``u_media_port.mp_rd_data[166]$_DFF_P_``
   * - ``func``
     - FF
     - ``clk_core``
     - 170.8
     - 147.6
     - \-
     - \-
     - ``u_line_match.read_wait[41][1]$_DFFE_PP_``
   * - ``func``
     - FF
     - ``clk_h``
     - 170.6
     - 146.8
     - 161.3
     - 156.1
     - ``u_host_link.write_slots[21][5]$_DFFE_PP_``
   * - ``func``
     - FF
     - ``clk_dfi``
     - 178.0
     - 154.4
     - 167.9
     - 164.5
     - ``u_media_port.media_wrdata[36]$_DFF_P_``
   * - ``shift``
     - SS
     - ``clk_core``
     - 279.1
     - 238.3
     - 279.1
     - 238.3
     - ``u_read_window.entry_addr[453]$_DFFE_PP_``
   * - ``shift``
     - FF
     - ``clk_core``
     - 171.2
     - 147.9
     - 171.2
     - 147.9
     - ``u_line_match.read_wait[1][1]$_DFFE_PP_``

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
     - input min
     - \- output min - 0.5

At SS the media inputs, for example, get a maximum delay of 1780 + 288.0 =
2068.0 ps, and the media outputs a minimum delay of -263.9 - 0.5 = -264.4 ps.
The 0.5 ps is the hold margin that the views' clock-to-output arcs need (Hand-off
views). The block also takes clock reconvergence credit on the clock path
that the reference register shares with the capturing register, which a view
can't carry. Your top therefore reads up to that credit less slack than the
block on the ports of ``clk_h`` and ``clk_dfi`` (about 16 to 18 ps at SS and
9 to 10 ps at FF, see Checking the views at a top), and none on the
``clk_core`` ports.

Checking the views at a top
---------------------------

``make top-check`` places the block, as its LEF and Liberty views, under a top
that wires every port straight through, and compares the worst setup and hold
slack of each port group with the block's own. The top is timed at SS with the
slow views and at FF with the fast ones, one corner and mode a session, and
reads the view of the mode that it times. It counts
the budgets from the port reference report, with the 0.5 ps of hold margin at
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
the credit hides up to 17.5 ps of a view's error in the functional mode, and it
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

On the release 1.1 layout (the build of run ``release-9b7e057``), with the
views of commit 906e11e, run ``views-906e11e`` passes and reads, in ps
(difference is top less block, hold at the outputs with the 0.5 ps margin):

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
     - 1866.3
     - 1884.7
     - -18.4
     - 48.3
     - 66.4
     - -18.2
   * - media outputs
     - ``func``
     - SS
     - 2209.0
     - 2227.0
     - -18.0
     - 87.4
     - 105.2
     - -17.8
   * - host inputs
     - ``func``
     - SS
     - 372.3
     - 393.6
     - -21.4
     - 44.6
     - 67.7
     - -23.1
   * - host outputs
     - ``func``
     - SS
     - 772.2
     - 789.5
     - -17.2
     - 85.6
     - 102.7
     - -17.1
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - 550.3
     - 567.4
     - -17.1
     - 61.8
     - 78.8
     - -17.0
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - 748.2
     - 765.5
     - -17.3
     - 91.7
     - 108.8
     - -17.1
   * - ``div_sync``
     - ``func``
     - SS
     - 192.3
     - 192.9
     - -0.5
     - 59.3
     - 61.1
     - -1.8
   * - scan inputs
     - ``shift``
     - SS
     - 4408.8
     - 4409.0
     - -0.2
     - 38.1
     - 38.4
     - -0.3
   * - scan outputs
     - ``shift``
     - SS
     - 4055.2
     - 4055.3
     - -0.2
     - 144.1
     - 144.4
     - -0.3
   * - media inputs
     - ``shift``
     - SS
     - 4044.2
     - 4045.2
     - -0.9
     - 40.2
     - 40.8
     - -0.6
   * - media outputs
     - ``shift``
     - SS
     - 4386.6
     - 4387.0
     - -0.4
     - 113.0
     - 113.4
     - -0.4
   * - host inputs
     - ``shift``
     - SS
     - 4029.2
     - 4033.8
     - -4.6
     - 41.8
     - 48.1
     - -6.4
   * - host outputs
     - ``shift``
     - SS
     - 4442.1
     - 4442.6
     - -0.4
     - 105.1
     - 105.5
     - -0.4
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - 4317.2
     - 4317.6
     - -0.4
     - 59.0
     - 59.3
     - -0.2
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - 4528.1
     - 4528.6
     - -0.5
     - 111.2
     - 111.6
     - -0.4
   * - ``div_sync``
     - ``shift``
     - SS
     - 4313.2
     - 4313.8
     - -0.5
     - 60.6
     - 62.3
     - -1.7
   * - media inputs
     - ``func``
     - FF
     - 2203.9
     - 2214.7
     - -10.8
     - 11.4
     - 22.3
     - -10.9
   * - media outputs
     - ``func``
     - FF
     - 2377.1
     - 2387.4
     - -10.3
     - 39.2
     - 49.8
     - -10.6
   * - host inputs
     - ``func``
     - FF
     - 708.1
     - 717.7
     - -9.6
     - 11.9
     - 21.6
     - -9.7
   * - host outputs
     - ``func``
     - FF
     - 918.1
     - 927.7
     - -9.6
     - 38.3
     - 48.1
     - -9.8
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - 733.4
     - 742.9
     - -9.5
     - 24.1
     - 33.6
     - -9.5
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - 845.9
     - 855.5
     - -9.6
     - 38.9
     - 48.7
     - -9.8
   * - ``div_sync``
     - ``func``
     - FF
     - 361.9
     - 362.5
     - -0.5
     - 18.3
     - 20.1
     - -1.8
   * - scan inputs
     - ``shift``
     - FF
     - 4550.2
     - 4550.4
     - -0.2
     - 16.2
     - 16.4
     - -0.2
   * - scan outputs
     - ``shift``
     - FF
     - 4381.6
     - 4381.6
     - 0.0
     - 71.8
     - 72.2
     - -0.4
   * - media inputs
     - ``shift``
     - FF
     - 4379.7
     - 4380.4
     - -0.7
     - 5.0
     - 5.8
     - -0.8
   * - media outputs
     - ``shift``
     - FF
     - 4549.4
     - 4549.6
     - -0.2
     - 55.8
     - 56.3
     - -0.5
   * - host inputs
     - ``shift``
     - FF
     - 4362.5
     - 4362.8
     - -0.3
     - 13.0
     - 13.4
     - -0.4
   * - host outputs
     - ``shift``
     - FF
     - 4583.0
     - 4583.2
     - -0.2
     - 46.5
     - 47.0
     - -0.5
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - 4497.8
     - 4498.1
     - -0.2
     - 25.2
     - 25.5
     - -0.2
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - 4620.8
     - 4621.0
     - -0.2
     - 47.1
     - 47.6
     - -0.5
   * - ``div_sync``
     - ``shift``
     - FF
     - 4483.5
     - 4484.1
     - -0.5
     - 18.6
     - 20.4
     - -1.8

In the functional mode the largest difference is -23.1 ps, on the host
inputs' hold at SS, and leaves 1.9 ps of the limit (release 1.1's views left
4.1 ps, with -20.9 ps on the host inputs' setup at SS). Of it, 16 to 18 ps at
SS and 9 to 11 ps at FF is the credit that the top can't take, as in the other
groups of the divided clocks, and up to 6.4 ps is the pessimism that the views
now keep on the hold of the host inputs (below). In the shift mode, without
the credit, no group reads more setup or hold slack at the top than in the
block: the host inputs read 6.4 ps less hold and 4.6 ps less setup at SS,
``div_sync`` 1.7 to 1.8 ps less hold at both corners, and every other group
agrees within 0.9 ps.

On the layout of run ``signoff-08726ae``, before the views took the sign-off's
parasitics and the budgets the derated reference arrivals, the check read four
differences over 25 ps. Both columns come from that run:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - scan setup at SS (functional mode)
     - 45.1
     - scan inputs 0.2 (shift mode)
   * - scan setup at FF (functional mode)
     - 76.8
     - scan inputs 0.0 (shift mode)
   * - ``div_sync`` hold at SS
     - 28.7
     - 5.4
   * - media input setup at SS
     - -25.3
     - -17.8

Hold of the views port by port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's views read about 7 ps more hold slack and 4 ps less setup slack
at a top than the block's own timing on the host inputs at SS. The cause is
the port net, not the clock. A view describes a port as a pin capacitance,
the whole capacitance of the port net, and times the block from an ideal ramp
at the pin, so its hold arcs took the net's wire delay as an ideal ramp sees
it, and the slew that the wire makes of that ramp. The top's driver sees the
same capacitance lumped at the pin. The block's own timing puts its driving
cell on the net's resistance instead, which gives a delay between the two.
For ``host_wdata[197]`` in the shift mode at SS (17.5 fF of wire from the
south edge to its port buffer):

* Block: the driving cell reaches the port buffer 35.9 ps after the input
  delay, with a slew of 81.5 ps there and no further wire delay, the buffer
  takes 46.8 ps and the register's input 27.8 ps more. The capturing clock
  arrives 277.2 ps after the pin (late), hold and uncertainty add 18.1 ps, and
  the hold slack is 48.1 ps, the sign-off's own figure for that register in
  run ``release-9b7e057``.
* Top with release 1.1's view: the driver into the lumped 17.9 fF takes
  28.6 ps (27.2 ps with the block's derate), with a slew of 56.9 ps at the
  pin, and the view's hold arc reads 196.6 ps there: within the table's
  interpolation, a late clock of 277.7 ps from the pin and 8.1 ps of hold,
  less 89.4 ps from the pin to the register, of which 11.9 ps is the wire
  delay of the ideal ramp, which reaches the buffer with 96.5 ps of slew
  (buffer 49.3 ps). The data thus arrives 7.3 ps later at the top than in
  the block, and the top read 55.3 ps of hold slack, 7.2 ps more than the
  block.

The clock side agrees: the view's late clock from the pin is within 0.5 ps of
the block's, both take the block's 5% derates into the hold arc, the view
uses the late clock for hold as the block does, and no credit applies to an
input in the shift mode. Of the 7.2 ps, 1.7 ps came from the top check itself,
which derated the view but not its own driving cells, while the block's
timing derates its driving cell. The error follows the length of the port
net: ``host_wdata[131]`` (20.3 fF) read 7.9 ps more hold at the top,
``host_wdata[3]`` (11.5 fF) 6.5 ps, ``media_rddata[486]`` (9.3 fF) 3.1 ps,
``div_sync`` (7.6 fF) 1.3 ps and ``host_cmd[48]`` (2.3 fF) 0.6 ps.

The hand-off now writes every view with no early wire delay on the port nets
(Hand-off views), so the hold arcs take the least delay that the net can have
behind the top's lumped driver, and the top check derates its driving cells.
In the shift mode at SS, ``host_wdata[131]``, ``host_wdata[197]`` and
``host_wdata[3]`` then read 68.4, 41.8 and 87.5 ps of hold at the top against
72.7, 48.1 and 91.0 ps in the block, and ``host_cmd[48]`` 68.1 against
68.3 ps. The outputs' clock-to-output arcs are written at nominal delay, which
no derate of the hand-off reaches, and read 0.13 to 0.28 ps more hold at the
top than the block (0.22 ps on the media outputs, 0.25 ps on the host
outputs, 0.24 ps on the AXI4-Lite outputs and 0.28 ps on the scan outputs, at
most over both modes and corners): that is the 0.5 ps of margin in the
minimum output delays. The views have no TT corner, so none is checked.

The table gives, for each group, mode and corner, the largest hold excess of
a port (hold slack at the top less the block's without credit, port by port,
with the output margin) and the group's hold difference of the table above.
Both columns of release 1.1's views come from the same check, run on the
hand-off set of run ``release-9b7e057`` (run ``views-906e11e-1.1``); the new
views are those of run ``views-906e11e``. In ps:

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - corner
     - port excess, release 1.1 views
     - port excess, new views
     - group hold difference, release 1.1 views
     - group hold difference, new views
   * - media inputs
     - ``func``
     - SS
     - 2.01
     - -0.08
     - -16.4
     - -18.2
   * - media outputs
     - ``func``
     - SS
     - -0.28
     - -0.28
     - -17.8
     - -17.8
   * - host inputs
     - ``func``
     - SS
     - 6.06
     - -0.13
     - -11.3
     - -23.1
   * - host outputs
     - ``func``
     - SS
     - -0.26
     - -0.26
     - -17.1
     - -17.1
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - -0.07
     - -0.24
     - -16.9
     - -17.0
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - -0.26
     - -0.26
     - -17.1
     - -17.1
   * - ``div_sync``
     - ``func``
     - SS
     - 0.25
     - -1.74
     - 0.2
     - -1.8
   * - scan inputs
     - ``shift``
     - SS
     - -0.01
     - -0.07
     - -0.2
     - -0.3
   * - scan outputs
     - ``shift``
     - SS
     - -0.22
     - -0.22
     - -0.3
     - -0.3
   * - media inputs
     - ``shift``
     - SS
     - 2.03
     - -0.06
     - 1.1
     - -0.6
   * - media outputs
     - ``shift``
     - SS
     - -0.30
     - -0.30
     - -0.4
     - -0.4
   * - host inputs
     - ``shift``
     - SS
     - 6.08
     - -0.12
     - 5.5
     - -6.4
   * - host outputs
     - ``shift``
     - SS
     - -0.33
     - -0.33
     - -0.4
     - -0.4
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - -0.05
     - -0.23
     - -0.2
     - -0.2
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - -0.33
     - -0.33
     - -0.4
     - -0.4
   * - ``div_sync``
     - ``shift``
     - SS
     - 0.26
     - -1.73
     - 0.3
     - -1.7
   * - media inputs
     - ``func``
     - FF
     - 2.13
     - -0.02
     - -9.1
     - -10.9
   * - media outputs
     - ``func``
     - FF
     - -0.37
     - -0.37
     - -10.6
     - -10.6
   * - host inputs
     - ``func``
     - FF
     - 5.41
     - -0.09
     - -9.7
     - -9.7
   * - host outputs
     - ``func``
     - FF
     - -0.26
     - -0.26
     - -9.8
     - -9.8
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - 0.01
     - -0.19
     - -9.5
     - -9.5
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - -0.32
     - -0.32
     - -9.8
     - -9.8
   * - ``div_sync``
     - ``func``
     - FF
     - 0.29
     - -1.76
     - 0.3
     - -1.8
   * - scan inputs
     - ``shift``
     - FF
     - -0.05
     - -0.14
     - -0.1
     - -0.2
   * - scan outputs
     - ``shift``
     - FF
     - -0.33
     - -0.33
     - -0.4
     - -0.4
   * - media inputs
     - ``shift``
     - FF
     - 2.11
     - -0.04
     - 1.0
     - -0.8
   * - media outputs
     - ``shift``
     - FF
     - -0.33
     - -0.33
     - -0.5
     - -0.5
   * - host inputs
     - ``shift``
     - FF
     - 5.37
     - -0.13
     - -0.4
     - -0.4
   * - host outputs
     - ``shift``
     - FF
     - -0.25
     - -0.25
     - -0.5
     - -0.5
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - -0.03
     - -0.23
     - -0.2
     - -0.2
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - -0.31
     - -0.31
     - -0.5
     - -0.5
   * - ``div_sync``
     - ``shift``
     - FF
     - 0.29
     - -1.75
     - 0.3
     - -1.8

On release 1.1's views the check fails on 13 rows, every input group but the
scan inputs. With the new views the largest excess of a port is -0.02 ps
(media inputs in the functional mode at FF), and no port reads more hold at
the top than in the block. The bound costs hold at the top on the inputs with
long port nets: the host inputs read up to 7.7 ps less hold there than in the
block (``host_wdata[176]`` at FF), the media inputs 2.1 ps and ``div_sync``
1.8 ps.
Setup is unchanged on the inputs' data side, and the clock pin's net, which
now takes no early wire delay either, costs the inputs' setup arcs up to
0.2 ps.

With release 1.1's own hand-off views, time your top with at least these
margins on hold: 6.1 ps on the host inputs, 2.2 ps on the media inputs,
0.3 ps on ``div_sync`` and 0.1 ps on the AXI4-Lite inputs, and 0.5 ps at
every output, as the minimum output delays above.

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

* The design-rule deck ran on 84 of the die's 420 windows, which the sign-off
  draws at random, and ASAP7 has no LVS deck: the GDS's metal and vias were
  traced to the cells' pins, with no device extracted.
* The SRAMs have typical views only. Every path at an SRAM, its clock pin's
  load, its power and the latency report's SRAM rows are estimates.
* No crosstalk, electromigration or dynamic IR-drop analysis was run.
* The top-level check compares the views with the block's timing in
  OpenROAD from the sign-off's parasitics, not with the sign-off's own
  timing report, and no other timer has read the views.
* The netlist clock phase check runs at SS only, on three registers of each
  tree, with the resets asserted.
* ``make handoff`` writes the views of the released layout only. The views of
  a metal-only ECO variant are not yet made by a target of their own.
* The views' hold arcs are bounds for a top whose timer charges a port net's
  capacitance to its driver as one load, as OpenROAD does; the top check
  compared them with the block under the block's own driver
  (``BUFx4_ASAP7_75t_R``) at every input only. The wire's slew at the port
  buffer still comes from an ideal ramp at the pin in the views, and the
  clock-to-output arcs keep the clock pin's net at nominal delay, hence the
  0.5 ps output margin.
