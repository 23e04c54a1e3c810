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

The per-clock latency report (``make clock-report``) gives, for each clock at
the slow and fast corners, the insertion delay from the ``clk_core`` pin to the
registers, the skew within the clock and the offset between the clocks' mean
arrivals. Balance the neighbours' clocks to those figures. On the layout of the
frozen RTL (a56d9e8, ECO variant, extracted parasitics) it reads, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``clk_core``
     - 15,614 and 4 SRAMs
     - 261.4 / 269.5 / 278.0
     - 16.6
     - 156.8 / 162.3 / 168.5
     - 11.6
   * - ``clk_h``
     - 3,396 and 4 SRAMs
     - 260.9 / 280.0 / 297.7
     - 36.8
     - 156.2 / 167.5 / 179.2
     - 23.1
   * - ``clk_dfi``
     - 1,235
     - 269.1 / 278.7 / 293.9
     - 24.8
     - 162.0 / 170.7 / 183.1
     - 21.1

The mean arrivals of ``clk_h`` and ``clk_dfi`` lie 10.5 ps and 9.2 ps after
that of ``clk_core`` at SS, and 5.2 ps and 8.4 ps at FF. The SRAM clock pins
arrive at 241 to 246 ps (``clk_core``) and 280 to 283 ps (``clk_h``) at SS.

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
   * - scan in ``shift``
     - west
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

Budgets count from the mean clock arrival at the block's registers. Minimum
delays are 0. The block's analysis assumes ``BUFx4_ASAP7_75t_R`` driving every
input and 5 fF on every output. ``media_wrdata[255:0]`` and
``media_rddata[255:0]`` leave the north edge above the west macro of their
buffer pair and bits 511:256 above the east one.

Floorplan
---------

.. figure:: placement.png
   :alt: Placed standard cells of trieste_mps coloured by unit, with the eight SRAMs outlined

   Placed cells of run ``signoff-08726ae`` by unit (``make placement-picture``)

The floorplan follows the data flow from the south edge to the north edge. The
host link sits along the south edge, the read window, the write window and the
line match fill the core from west to east, and the media port runs along the
north edge between the four SRAMs of the write and read buffers. The four small
SRAMs of the write and read queues stand in the middle, next to the windows.
The CSRs and the clock unit sit at the west edge beside the AXI4-Lite pins.
Synthesis leaves most logic cells without a hierarchical name, so the picture
gives each of them the unit that most of the cells on its nets belong to.

Test
----

In the shift mode, hold ``scan_mode`` and ``scan_en`` high and run
``clk_core`` at up to 100 MHz. The divider gates are then open, so the whole
block shifts on ``clk_core``. The 16 chains run from ``scan_in[k]`` to
``scan_out[k]``. Hold ``scan_mode`` and ``scan_en`` low in the functional
mode.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, a Liberty timing view for
each corner, the routed netlist, the SPEF of each corner and the SDC of each
mode into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - contents
   * - ``trieste_mps.gds``
     - all
     - routed layout with the cells and SRAMs merged in
   * - ``trieste_mps.lef``
     - all
     - abstract with the pins and the blockages of the occupied layers
   * - ``trieste_mps.v``
     - all
     - routed netlist without the physical-only cells
   * - ``trieste_mps_slow.lib``
     - SS, 0.63 V, 100 C
     - timing view of the functional mode
   * - ``trieste_mps_fast.lib``
     - FF, 0.77 V, 0 C
     - timing view of the functional mode
   * - ``trieste_mps_slow.spef``
     - SS
     - routed parasitics
   * - ``trieste_mps_fast.spef``
     - FF
     - routed parasitics, the same values as at SS
   * - ``trieste_mps_func.sdc``
     - all
     - functional constraints with the clocks propagated
   * - ``trieste_mps_shift.sdc``
     - all
     - shift-mode constraints with the clocks propagated
   * - ``trieste_mps_clock_latency.txt``
     - SS and FF
     - per-clock latency report (``make clock-report``)

Each Liberty view is written in a session that loads only its own corner, from
the functional constraints without ``set_driving_cell``. Your top then counts
the driver of ``clk_core`` once, in its own timing. The views hold no shift-mode
arcs, since the block's sign-off times the shift mode. ASAP7 has one set of
extraction rules, so both SPEF files carry the same parasitics. The latency
report of run ``signoff-08726ae`` reads exactly the figures given under Clock
and divider alignment.

The SRAMs (``fakeram7_64x256`` in the write and read buffers,
``fakeram7_64x28`` in the write and read queues) have a typical Liberty view
only. Both block views and the latency report therefore use that typical view
at SS and at FF, with the 10% early and late derates of the functional
constraints in place of a corner view. That holds for the block's own timing of
every path that starts or ends at an SRAM, for the SRAM rows of the latency
report and for the load of the SRAM clock pins on the tree. No port path passes
through an SRAM, so the port arcs of the views rest on the SRAMs' view only
through that load.

Checking the views at a top
---------------------------

``make top-check`` places the block, as its LEF and Liberty views, under a top
that wires every port straight through. It times the ports at SS with the slow
view and at FF with the fast one, one corner a session. It then times the same
port paths in the block alone, from the routed netlist with the sign-off's
parasitics and the functional constraints, and compares the worst setup and
hold slack of each port group. Run it after ``make handoff`` and ``make
signoff``. ``TOP_CHECK_NETLIST``, ``TOP_CHECK_SPEF`` and ``HANDOFF`` point it
at another layout. It fails when the top and the block differ by more than
25 ps in any group, or when a slack at the top is negative.
``make top-check-selftest`` shows it failing on the fast view read at SS and on
a missing or incomplete latency report.

The divided clocks can't be seen at the top. The top therefore declares
``clk_h`` (2222 ps) and ``clk_dfi`` (4444 ps) as further clocks on the
``clk_core`` port, which rise with ``clk_core`` at phase 0 and stay high for
half a core period. They are logically exclusive groups, so each port group
is judged against its own clock only. Each budget is then moved by the mean
register arrival of its clock at the corner, taken from the latency report:

.. list-table::
   :header-rows: 1

   * - delay
     - inputs
     - outputs
   * - maximum
     - budget + mean arrival
     - budget - mean arrival
   * - minimum
     - mean arrival
     - \- mean arrival

At SS the media inputs, for example, get a maximum delay of 1780 + 278.7 =
2058.7 ps. The top keeps the block's uncertainty, driving cell and load, and
sets no derate, since the views already hold the block's.

On the layout of run ``signoff-08726ae`` the check reads, in ps (difference is
top less block):

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - top setup
     - block setup
     - difference
     - top hold
     - block hold
     - difference
   * - media inputs
     - SS
     - 1594.2
     - 1619.5
     - -25.3
     - 90.5
     - 84.9
     - 5.6
   * - media outputs
     - SS
     - 2167.4
     - 2164.0
     - 3.4
     - 99.0
     - 99.1
     - 0.0
   * - host inputs
     - SS
     - 367.8
     - 364.5
     - 3.3
     - 93.4
     - 86.9
     - 6.5
   * - host outputs
     - SS
     - 734.2
     - 736.5
     - -2.3
     - 131.8
     - 128.0
     - 3.7
   * - AXI4-Lite inputs
     - SS
     - 512.5
     - 517.2
     - -4.7
     - 103.1
     - 102.2
     - 0.9
   * - AXI4-Lite outputs
     - SS
     - 745.3
     - 741.8
     - 3.5
     - 114.7
     - 114.7
     - 0.1
   * - ``div_sync``
     - SS
     - 173.4
     - 159.5
     - 13.9
     - 119.8
     - 91.1
     - 28.7
   * - scan
     - SS
     - 272.1
     - 226.9
     - 45.1
     - 71.6
     - 53.5
     - 18.1
   * - media inputs
     - FF
     - 2084.2
     - 2094.2
     - -10.0
     - 32.2
     - 26.7
     - 5.5
   * - media outputs
     - FF
     - 2357.7
     - 2356.0
     - 1.7
     - 43.5
     - 44.0
     - -0.5
   * - host inputs
     - FF
     - 693.7
     - 691.3
     - 2.4
     - 36.2
     - 28.2
     - 8.0
   * - host outputs
     - FF
     - 887.7
     - 889.7
     - -2.1
     - 63.0
     - 60.4
     - 2.7
   * - AXI4-Lite inputs
     - FF
     - 732.6
     - 733.4
     - -0.8
     - 39.6
     - 36.9
     - 2.7
   * - AXI4-Lite outputs
     - FF
     - 840.6
     - 839.4
     - 1.2
     - 55.1
     - 54.3
     - 0.8
   * - ``div_sync``
     - FF
     - 351.5
     - 344.3
     - 7.3
     - 54.3
     - 37.4
     - 16.8
   * - scan
     - FF
     - 389.6
     - 312.8
     - 76.8
     - 34.7
     - 19.2
     - 15.4

The largest difference is 76.8 ps, on the scan inputs' setup at FF. The check
therefore fails on this layout, with four misses over 25 ps: scan setup at SS
(45.1) and FF (76.8), ``div_sync`` hold at SS (28.7) and media input setup at SS
(-25.3). The outputs agree within 3.5 ps. The differences have three causes.

* The view relates every port to the ``clk_core`` pin. In the functional mode
  ``scan_in[12]`` to ``scan_in[14]`` reach first flops on ``clk_h``, and
  ``scan_in[15]`` one on ``clk_dfi`` (``u_media_port.drop_q``). The block
  judges these with 67 and 133 ps of setup uncertainty, while the top can only
  apply the 33 ps of ``clk_core``, and reads up to 111 ps more slack
  (``scan_in[15]`` at FF). The other twelve scan inputs differ by 7 to 14 ps
  at FF. Scan data is captured only in the shift mode, where every chain runs
  on ``clk_core``, so no functional path hides behind this difference.
* The block counts each budget from the clock arrival of one reference
  register, taken late for setup and early for hold with the 5% derates of its
  constraints. The top adds the report's nominal mean instead. For the media
  inputs at SS the block launches at 301.5 ps against the mean of 278.7 ps, and
  for ``div_sync`` hold at SS at 249.7 ps against 269.5 ps. The top therefore
  reads more hold slack on every input group. On the other hand, the block
  gives some port paths clock reconvergence credit between the reference
  register and the capturing register (17.6 ps on ``media_rddata_tag[0]`` at
  SS), which the view can't carry.
* The views, like the hand-off SPEF, come from the layout tool's extraction,
  while the block side reads the sign-off's parasitics. On the worst media
  input path (``media_rddata_tag[0]`` to ``u_media_port.drop_q``) the two
  differ by 29 ps at SS. Timed with the hand-off SPEF, the block reads
  1590.2 ps of setup slack on the media inputs, 4.0 ps from the top, and
  ``div_sync`` hold reads 24.6 ps from the top instead of 28.7 ps.

Since the top reads more hold slack than the block on every input group, keep
the hold differences of the table as margin when you time the chip with these
views, up to 28.7 ps on ``div_sync`` at SS.
