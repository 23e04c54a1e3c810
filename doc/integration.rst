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
