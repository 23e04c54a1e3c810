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
     - \- output min

At SS the media inputs, for example, get a maximum delay of 1780 + 288.0 =
2068.0 ps. The block also takes clock reconvergence credit on the clock path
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
the budgets from the port reference report, keeps the block's uncertainty,
driving cell and load, and derates the view's delay arcs as described under
Hand-off views. The block is timed from the routed netlist with the sign-off's
parasitics and the constraints of the same mode. Run it after ``make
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
group, or when a slack at the top is negative. The limit covers the clock
reconvergence credit that the top can't take and the view's own error. In the
shift mode, where no credit applies, that error reads up to 7.0 ps (host input
hold at SS). On run ``signoff-0bcd151`` the largest difference leaves 4.1 ps
of the limit, against 5.7 ps on release 1.0's layout.
``make top-check-selftest`` shows the check failing on the fast functional
view read at SS, on the fast shift view read at SS (scan output setup), on the
functional view given as the shift view (the view arc check and the top check
both fail on ``scan_out``), on a media input reference 50 ps late, and on a
missing or incomplete latency or port reference report.

On the layout of run ``signoff-0bcd151`` the check passes and reads, in ps
(difference is top less block):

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
     - 1866.9
     - 1884.7
     - -17.8
     - 50.9
     - 66.4
     - -15.6
   * - media outputs
     - ``func``
     - SS
     - 2209.2
     - 2227.0
     - -17.7
     - 88.1
     - 105.2
     - -17.1
   * - host inputs
     - ``func``
     - SS
     - 372.7
     - 393.6
     - -20.9
     - 57.9
     - 67.7
     - -9.8
   * - host outputs
     - ``func``
     - SS
     - 772.5
     - 789.5
     - -17.0
     - 86.3
     - 102.7
     - -16.4
   * - AXI4-Lite inputs
     - ``func``
     - SS
     - 550.7
     - 567.4
     - -16.7
     - 62.2
     - 78.8
     - -16.6
   * - AXI4-Lite outputs
     - ``func``
     - SS
     - 748.4
     - 765.5
     - -17.0
     - 92.4
     - 108.8
     - -16.4
   * - ``div_sync``
     - ``func``
     - SS
     - 193.4
     - 192.9
     - 0.6
     - 62.3
     - 61.1
     - 1.2
   * - media inputs
     - ``func``
     - FF
     - 2204.3
     - 2214.7
     - -10.4
     - 13.7
     - 22.3
     - -8.7
   * - media outputs
     - ``func``
     - FF
     - 2377.3
     - 2387.4
     - -10.2
     - 39.8
     - 49.8
     - -10.0
   * - host inputs
     - ``func``
     - FF
     - 708.5
     - 717.7
     - -9.2
     - 12.1
     - 21.6
     - -9.5
   * - host outputs
     - ``func``
     - FF
     - 918.3
     - 927.7
     - -9.4
     - 38.9
     - 48.1
     - -9.2
   * - AXI4-Lite inputs
     - ``func``
     - FF
     - 733.7
     - 742.9
     - -9.2
     - 24.3
     - 33.6
     - -9.3
   * - AXI4-Lite outputs
     - ``func``
     - FF
     - 846.0
     - 855.5
     - -9.4
     - 39.5
     - 48.7
     - -9.2
   * - ``div_sync``
     - ``func``
     - FF
     - 362.6
     - 362.5
     - 0.1
     - 20.8
     - 20.1
     - 0.8
   * - scan inputs
     - ``shift``
     - SS
     - 4409.3
     - 4409.0
     - 0.3
     - 38.5
     - 38.4
     - 0.1
   * - scan outputs
     - ``shift``
     - SS
     - 4055.4
     - 4055.3
     - 0.1
     - 144.8
     - 144.4
     - 0.4
   * - media inputs
     - ``shift``
     - SS
     - 4044.8
     - 4045.2
     - -0.3
     - 42.8
     - 40.8
     - 2.0
   * - media outputs
     - ``shift``
     - SS
     - 4386.9
     - 4387.0
     - -0.2
     - 113.7
     - 113.4
     - 0.3
   * - host inputs
     - ``shift``
     - SS
     - 4029.6
     - 4033.8
     - -4.2
     - 55.1
     - 48.1
     - 7.0
   * - host outputs
     - ``shift``
     - SS
     - 4442.4
     - 4442.6
     - -0.2
     - 105.8
     - 105.5
     - 0.3
   * - AXI4-Lite inputs
     - ``shift``
     - SS
     - 4317.6
     - 4317.6
     - 0.0
     - 59.4
     - 59.3
     - 0.1
   * - AXI4-Lite outputs
     - ``shift``
     - SS
     - 4528.3
     - 4528.6
     - -0.2
     - 111.9
     - 111.6
     - 0.3
   * - ``div_sync``
     - ``shift``
     - SS
     - 4314.4
     - 4313.8
     - 0.6
     - 63.6
     - 62.3
     - 1.3
   * - scan inputs
     - ``shift``
     - FF
     - 4550.5
     - 4550.4
     - 0.1
     - 16.4
     - 16.4
     - 0.1
   * - scan outputs
     - ``shift``
     - FF
     - 4381.7
     - 4381.6
     - 0.1
     - 72.4
     - 72.2
     - 0.2
   * - media inputs
     - ``shift``
     - FF
     - 4380.1
     - 4380.4
     - -0.3
     - 7.2
     - 5.8
     - 1.4
   * - media outputs
     - ``shift``
     - FF
     - 4549.6
     - 4549.6
     - 0.0
     - 56.4
     - 56.3
     - 0.1
   * - host inputs
     - ``shift``
     - FF
     - 4362.9
     - 4362.8
     - 0.1
     - 13.2
     - 13.4
     - -0.2
   * - host outputs
     - ``shift``
     - FF
     - 4583.2
     - 4583.2
     - -0.1
     - 47.1
     - 47.0
     - 0.1
   * - AXI4-Lite inputs
     - ``shift``
     - FF
     - 4498.1
     - 4498.1
     - 0.1
     - 25.4
     - 25.5
     - 0.0
   * - AXI4-Lite outputs
     - ``shift``
     - FF
     - 4620.9
     - 4621.0
     - -0.1
     - 47.7
     - 47.6
     - 0.1
   * - ``div_sync``
     - ``shift``
     - FF
     - 4484.2
     - 4484.1
     - 0.1
     - 21.1
     - 20.4
     - 0.8

In the functional mode the largest difference is -20.9 ps, on the host
inputs' setup at SS (release 1.0 read -19.3 ps, on the AXI4-Lite inputs' hold
at SS). The other figures of the groups with a divided clock read 15.6 to
17.8 ps less slack at the top than in the block at SS, and 8.7 to 10.4 ps less
at FF, which is the credit that the top can't take. The host inputs depart
from it at SS in both directions, with 20.9 ps less slack for setup and only
9.8 ps less for hold. The shift mode shows the same error of the host input
view without any credit, 4.2 ps less setup slack and 7.0 ps more hold slack at
the top than in the block at SS. At FF the host inputs agree within 0.2 ps in
the shift mode. ``div_sync`` has no credit, and its hold reads 1.2 ps more at
the top than in the block at SS and 0.8 ps more at FF (1.3 ps and 0.8 ps in
the shift mode). Keep 7 ps of margin on host input hold at SS, and 1.3 ps on
``div_sync`` hold, when you time the chip with these views.

In the shift mode every port is on ``clk_core``, so the top loses no credit.
The shift views agree with the block within 7.0 ps on the host inputs, as
above, and within 2.0 ps on every other group (media input hold at SS). The
scan outputs agree within 0.4 ps and the scan inputs within 0.3 ps. Release
1.0 read at most 3.2 ps in this mode (AXI4-Lite input hold at SS).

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
