Trieste-MPS verification
========================

The testbench ``trieste_mps_tb`` checks the block from its ports alone, against
the Trieste-MPS specification and the Trieste-MPS interface. It drives the core
clock, the resets, the host link and the AXI4-Lite port, plays the media behind
the media port, and judges every transfer it sees. Nothing in it reaches inside
the block or changes a parameter, so the same bench runs on the RTL and on a
netlist.

The bench is built from these files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/trieste_mps_tb.sv``
     - the top module with the clock, the resets, the watchdog and the runs
   * - ``tb/mps_tb_pkg.sv``
     - register map, the timebase, register values in force, shared state
   * - ``tb/mps_host_driver.sv``
     - host commands, write beats and read back-pressure
   * - ``tb/mps_axil_driver.sv``
     - AXI4-Lite accesses and the checks of the AXI4-Lite outputs
   * - ``tb/mps_media_model.sv``
     - the media, which takes commands and write data, returns reads and checks every media rule
   * - ``tb/mps_scoreboard.sv``
     - the host link monitor and the expected data of every line

Running the bench
-----------------

You build and run every run in both simulators with::

    make -f tools/sim.mk bench

Each run prints a pass or fail line with its time, and the make call ends with
a count of passed and failed runs for each simulator. Logs go to
``build/tb/logs``. To repeat one run by hand, give the built bench its
plusargs, for example ``build/tb/verilator/bench +test=ordering +trace``.
``+trace`` prints every accepted command, every media command and every media
return. The runs, their plusargs and the bench files are listed under the
``bench`` key of ``design.json``, which sign-off reads too. The tools page says
which simulator runs each step.

Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after its errors.
An error line gives the time, the core edge and what was wrong. A watchdog
ends a hung run with ``BENCH FAIL``.

How the bench keeps time
------------------------

``clk_core`` runs at ``+period_ns`` (1.111 ns by default), with half periods in
whole picoseconds that add up to the period. After the clock starts, all three
resets are asserted, ``div_sync`` is pulsed once and the resets are released,
as the specification requires. The bench cannot see ``clk_h`` and ``clk_dfi``,
so it follows them from the pulse. All three clocks rise at the first core
edge after the pulse, ``clk_h`` then rises at every second core edge and
``clk_dfi`` at every fourth.

Every port is sampled at the falling core edge before a rising edge of its
clock, and driven at the falling edge after it. The bench numbers core edges,
so a transfer is known by the edge at which it happens, and a media command by
its slot time, the start of its ``clk_dfi`` cycle plus its slot index.

Checks in every run
-------------------

The media model and the scoreboard check the rules below in every run, from
the release of the power-up reset to the end of the run.

.. list-table::
   :header-rows: 1

   * - rule
     - where it is checked
   * - busy per tile pair, recovery per partition and writes in flight per die,
       between slot times, with the register values in force at each command
     - media model
   * - one line on the media bus per ``clk_dfi`` cycle (a write's data cycle is
       two cycles after its command, a read's is ``READ_LATENCY`` after it)
     - media model
   * - write data in the second cycle after its command and in no other
       cycle, and equal to the host's data for that write
     - media model, scoreboard
   * - a read tag not issued again before its data has returned, and a write
       tag not issued again before the data of its last write has left
     - media model
   * - every read line equal to the last write to its line accepted before it,
       else the media's initial content, with its tag, beat 0 first, the second
       beat marked last and next after the first
     - scoreboard
   * - every accepted read returned exactly once, and no line returned after a
       reset sequence has dropped its read
     - scoreboard
   * - media writes of one line in the order their writes were accepted
     - scoreboard
   * - zero payloads while valid is low, on every output of the block
     - scoreboard, AXI4-Lite driver, media model
   * - ``host_rdata_valid`` and the AXI4-Lite valids never fall or change
       without a transfer (outside ``rst_h_n``), and ``host_wdata_ready`` high
       only while write beats are owed
     - scoreboard, AXI4-Lite driver
   * - ``scan_out`` low
     - top

The media's initial content is a fixed function of the line address, so the
scoreboard knows what a read of an unwritten line returns.

The runs
--------

There are twelve runs. Together they take about 1.2 s in Verilator and 3.6 s
in poppy. The last column names sections of the specification, or of the
interface where it says so.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
     - rules covered
   * - ``+test=workload``
     - Two reads to one write, uniform over the 64 partitions, register
       defaults, traffic offered as fast as the block takes it and
       ``host_rdata_ready`` high. After 1,000 ``clk_dfi`` cycles it counts the
       lines on the media bus over 4,000 cycles and prints ``FIGURE gbps``,
       which must reach 14.4.
     - Throughput
   * - ``+test=latency``
     - Sixteen reads to idle partitions with empty queues, accepted in both
       ``clk_h`` phases. It prints ``FIGURE idle_read_latency_cycles``, the
       worst core cycles from the accepting edge to the slot time, which must
       be at most 12 and the same in both phases.
     - Pipeline, command path
   * - ``+test=ordering``
     - Read after write with the write data 0 to 12 ``clk_h`` cycles late,
       read after two writes, write after read and write after write behind
       a busy tile pair, reads whose writes sit beyond the window, and
       forwarded reads under long back-pressure while 48 new writes arrive.
       Read back-pressure is random.
     - Ordering rules, forwarding
   * - ``+test=reset_core``, ``+test=reset_h``, ``+test=reset_dfi``
     - One reset in each run. It is asserted between the two beats of a
       write, between the two beats of a read line, right after a write
       command has left on the media port, while the media holds back a read's
       data (returned after the reset, and once also returned twice), after a
       write and before a read of the same partition (a two-cycle pulse), and
       three times in random traffic. A write and an AXI4-Lite access wait for
       the first cycle after each reset.
     - Resets, and interface Resets at the ports
   * - ``+test=watermark``
     - ``READ_LATENCY`` of 20, 50 writes queued with their data held back,
       then only reads. The writes above the watermark must leave within
       3,000 core cycles of their data, and ``QUEUE_STATUS`` must then show
       at most ``WRITE_WATERMARK`` queued writes.
     - Picking (even data cycles)
   * - ``+test=media_rules``
     - Six ready writes on each die with ``DIE_WRITE_LIMIT`` of 4, 2 and 1,
       four reads to four tile pairs at once, two commands to one tile pair
       at busy times of each residue mod 4 and both arrival phases, a write
       and a read of one partition, and busy times of 0 and 1.
     - Partition rules, Media bus, Pick to slot
   * - ``+test=aging``
     - A read of partition P behind a stream of sixteen writes to P, with
       ``READ_AGE_LIMIT`` of 2 and then 0.
     - Picking (aging)
   * - ``+test=registers``
     - Every default, field widths and unused bits, clamping, strobes, address
       bits 1:0, SLVERR for unmapped addresses and read-only registers, the
       address before or after the data, slow ready signals, a read and a write
       together, ``QUEUE_STATUS`` with traffic held, and the counters.
     - interface Registers and AXI4-Lite
   * - ``+test=random_1 +seed=1``, ``+test=random_2 +seed=2``
     - Random reads, writes and reserved opcodes, 70% of them to 24 lines in 8
       partitions, with random gaps, late write data, inverted
       ``host_wdata_last`` flags, junk in the reserved bits and random
       back-pressure with one long stall. ``random_2`` first writes random
       values to every timing register.
     - all of the above

At the end of every run without a reset, the counters must match what the bench
saw: ``READ_COUNT`` and ``WRITE_COUNT`` the media commands,
``FORWARD_COUNT`` the accepted reads less the media reads,
``OPCODE_ERROR_COUNT`` the reserved commands, and ``DROP_COUNT`` and
``QUEUE_STATUS`` must be zero.

Limits the runs derive
----------------------

Some checks need a number that the specification implies but does not state.
Each is derived here once.

A reset asserted in core cycle a is seen by core logic within four core cycles
(a ``clk_dfi`` register is read in phase 0 only). The stop follows one cycle
later and ``host_cmd_ready`` falls at the next ``clk_h`` edge, so the bench
requires it low from edge a + 10 while any reset is asserted. The drain takes
20 core cycles and the flush at least four more, so ``host_cmd_ready`` must also
stay low up to edge a + 26. A command picked before the stop reaches its slot
five cycles after the pick, so no media command may have a slot time after
a + 12 until the reset sequence ends.

``host_cmd_ready`` returns at the first ``clk_h`` edge after the flush ends. The
bench sees it high at the following ``clk_h`` edge E, so the flush ended no
earlier than E - 4. The hold and the five cycles from pick to slot then allow
no media command with a slot time before E + 4 x ``READ_LATENCY`` + 1.

A tile pair becomes idle ``T`` core cycles after the pick that made it busy, and
the oldest eligible command is picked in that cycle. When the second of two
commands to one pair is already queued, its slot time must therefore follow
the first by exactly ``T_READ``, ``T_WRITE`` or, for a read of a partition
just written, ``T_WRITE + T_WTR``. A pick-to-slot delay that changed with the
phase would break this at some phase.

An aged read waits at most ``READ_AGE_LIMIT`` x 16 core cycles in the window,
one more cycle for the reservation to take effect, the recovery of the last
write to its partition (``T_WRITE + T_WTR``), the 8 cycles of an idle read and
4 for a free data cycle. With a limit of 2 that bound is 173 core cycles from
acceptance to slot time. With aging off, the read must wait until the writes
to its partition have ended.

With six ready writes per die, each die reaches exactly ``DIE_WRITE_LIMIT``
writes in flight. Four ready reads to four idle pairs leave within five
``clk_dfi`` cycles.

Review cases
------------

Each case of the design review has a run that fails on the fault.

.. list-table::
   :header-rows: 1

   * - case
     - run and check
   * - R1, one line per ``clk_dfi`` cycle on the shared bus
     - ``media_rules`` (four-die write burst, four-read burst), ``workload``
       and every run, through the media model's data cycle check
   * - R2, pick-to-slot delay the same at every phase
     - ``media_rules`` (exact distances at all four pick phases), ``latency``
       (same latency in both ``clk_h`` phases)
   * - R3, write data never before the line is complete
     - ``ordering`` (write data 0 to 12 cycles late, data held back for 40
       writes), ``watermark``, the random runs
   * - R4, a reset between write beats and a started read line
     - ``reset_core``, ``reset_h``, ``reset_dfi``
   * - R5, old read data under a reused tag
     - ``reset_core``, ``reset_h``, ``reset_dfi`` (held-back and repeated
       returns after the reset, then reads on the same tag)
   * - R7, forwarded read under back-pressure
     - ``ordering`` (a media line holds ``host_rdata`` while four forwarded
       reads wait and 48 new writes take write slots)
   * - R8, recovery after a short core reset
     - ``reset_core`` (and the other two resets)
   * - R9, all three clocks in phase on the first core edge after the pulse
     - the clock unit bench
   * - R10, a read matching a write beyond the window
     - ``ordering`` (40 writes queued with their data held back, reads of
       lines written at positions 3, 36 and 38)
   * - S1, writes drain under a long read latency
     - ``watermark``
   * - S2, aging
     - ``aging``
   * - S3, a reset right after a write command
     - ``reset_core``, ``reset_h``, ``reset_dfi``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``gbps`` (workload)
     - 14.401 with the bench's own seed, 14.398 with sign-off's seed
     - at least 14.4
   * - ``idle_read_latency_cycles`` (latency)
     - 8
     - at most 12

The most the bus can move is 64 bytes per 4.444 ns, 14.401 GB/s, so the
workload passes only if every ``clk_dfi`` cycle of its window carries a line.
With sign-off's seed, one cycle of the 4,000 stays empty and the run fails.
That case is listed in ``tb/pending``. The empty cycle follows a write pick that
brings the write queue down to the watermark, after which the rest of that
pick group takes no read for the odd data cycle although reads with idle tile
pairs wait. Twelve seeds gave one such cycle in one run.

Clock unit bench
----------------

``tb/clocks/mps_clocks_tb.sv`` checks ``mps_clocks`` alone. It pulses
``div_sync`` once under all resets and then in a core cycle of each of the four
counter phases. After each pulse, ``clk_h`` and ``clk_dfi`` must rise at the
same time as the first core edge after it and then at every second and fourth
core edge, the phase counter must start again at 0, and ``h_phase0`` must mark
the ``clk_h`` cycles that start at a ``clk_dfi`` edge. Resets of each domain
must leave the divided clocks where they are. You run it with::

    make -f tools/sim.mk clocks

Each simulator runs it twice. The plain run must print ``PASS``. The run with
``+selftest`` expects ``clk_dfi`` one ``clk_h`` cycle late, so it must print
``FAIL`` and exit non-zero, which shows that the checks can fail.

What is not checked
-------------------

* The block is never given a timing register change while commands are
  queued, and the two core cycles in which a written value takes effect are
  not measured.
* ``div_sync`` pulses with traffic running, the shift mode, the scan chains
  and ``scan_en`` are not exercised.
* The lengths of the drain, the flush and the hold are only bounded, as
  derived above, not measured.
* The order of returns between the media and the forwarding queue, and
  whether the two beats of a line go out on consecutive ``clk_h`` cycles, are
  free or unchecked.
* Forwarded reads are not told apart from media reads one by one. Only their
  total is checked, through ``FORWARD_COUNT``.
* ``QUEUE_STATUS`` is checked when idle, during a reset and at two held
  states, not under full traffic.
* Read data that the media returns during a flush is not sent, so its
  dropping is not checked.
* Line coverage, branch coverage, mutants and the runs on netlists are judged
  by sign-off and are not part of these runs.
