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
     - register map, the timebase, register values in force, the media's own
       partition times, shared state
   * - ``tb/mps_host_driver.sv``
     - host commands, write beats and read back-pressure
   * - ``tb/mps_axil_driver.sv``
     - AXI4-Lite accesses and the checks of the AXI4-Lite outputs
   * - ``tb/mps_media_model.sv``
     - the media, which takes commands and write data, returns reads and checks every media rule
   * - ``tb/mps_scoreboard.sv``
     - the host link monitor and the expected data of every line
   * - ``tb/mps_div_sync_check.sv``
     - the assertion on ``div_sync`` pulses

Running the bench
-----------------

You build and run every run in both simulators with::

    make -f tools/sim.mk bench

Each run prints a pass or fail line with its time, and the make call ends with
a count of passed and failed runs for each simulator. Logs go to
``build/tb/logs``. Verilator runs with the random seed that sign-off gives it
(1), so its figures are the ones that sign-off judges. To repeat one run by
hand, give the built bench its plusargs, for example
``build/tb/verilator/bench +test=ordering +trace``. ``+trace`` prints every
accepted command, every media command and every media return. The runs, their
plusargs and the bench files are listed under the ``bench`` key of
``design.json``, which sign-off reads too. The tools page says which simulator
runs each step.

Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after its errors.
An error line gives the time, the core edge and what was wrong. A watchdog
ends a hung run with ``BENCH FAIL``. Runs that fail on the RTL are listed in
``tb/pending`` with the reason.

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
its slot time, the start of its ``clk_dfi`` cycle plus its slot index. The pick
phase of a command follows from its slot (slot k is picked in phase k - 1, slot
0 in phase 3).

Checks in every run
-------------------

The media model and the scoreboard check the rules below in every run, from
the release of the power-up reset to the end of the run.

.. list-table::
   :header-rows: 1

   * - rule
     - where it is checked
   * - busy per tile pair, recovery per partition and writes in flight per die,
       between slot times, with the times that the media was programmed with
       at each command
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
   * - no media command from 12 core cycles after a reset is asserted until the
       busy times that the flush loads have run out, and no read until the
       recovery times have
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
       without a transfer (outside ``rst_h_n``)
     - scoreboard, AXI4-Lite driver
   * - ``host_wdata_ready`` high only while write beats are owed, so the first
       beat of a write is never taken with its own command
     - scoreboard
   * - no new read line offered on ``host_rdata`` from the stop of a reset
       sequence until its flush has ended
     - scoreboard
   * - ``host_cmd_ready`` low from the stop to the end of the flush
     - scoreboard
   * - ``host_cmd_ready`` high again within 37 core cycles of the assertion
       of a reset, or within 16 of its last release if that comes later
     - scoreboard
   * - ``scan_out`` low
     - top
   * - ``div_sync`` pulsed only while all three resets are asserted, or in
       counter phase 3
     - ``div_sync`` assertion

The media's initial content is a fixed function of the line address, so the
scoreboard knows what a read of an unwritten line returns. The bench drives
``scan_mode`` and ``scan_en`` low throughout, and ``scan_in`` with zeros.

The media keeps the partition times that the bench writes into ``T_READ``,
``T_WRITE`` and ``T_WTR``. A reset of ``clk_h`` returns the registers to their
defaults but not the media, so the media model goes on judging every command
with the programmed times. A run that resets ``clk_h`` must program the
registers again, once the reset sequence has ended, before it relies on them.

The ``div_sync`` assertion follows the divider counter from the bench's own
pulses. A pulse loads phase 0 for the next core cycle, and every core edge
without one moves the phase on by one. A pulse is allowed while all three
resets are asserted. At any other time it must find the counter in phase 3,
where it changes nothing. The assertion fails the run with ``$error``.

The runs
--------

There are twelve runs, the most that sign-off allows, so a new case joins the
run whose rules it checks. Together they take about 3.8 s in Verilator under
sign-off and 6.8 s in the other simulator. The last column names sections of
the specification, or of the interface where it says so.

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
       Read back-pressure is random. Then a write to the line of a read that
       waits for its partition's recovery while another read is picked, with
       the read in each of the read slots 0 to 59, forwarded reads of a
       write in each of the write slots 0 to 59, two forwarded reads of a
       write in slot 41 and in slot 60 with the slots below in use, and the
       slot check.
     - Ordering rules, forwarding, Queues and buffers
   * - ``+test=reset_core``, ``+test=reset_h``, ``+test=reset_dfi``
     - One reset in each run, asserted between the two beats of a write,
       with all six beats of three writes owed, between the two beats of a
       read return, while a read line and then a forwarded line is offered
       and held by ``host_rdata_ready`` low, right after a write command has
       left on the media port, while the media holds back a read's data
       (returned after the reset, and once also returned twice), and after a
       write and before a read of the same partition (a two-cycle pulse).
       Further resets come with short partition times, which must not let
       the first commands out before the times that the flush loads, with
       reads of ``READ_LATENCY`` 24 in flight (lowered to 3 just before the
       reset, or set to 3 once ``QUEUE_STATUS`` bit 24 falls), at twelve
       times around the completion of a write whose line a read waits for,
       together with a reset of another domain that is held past the drain,
       again during the hold, and three times in random traffic. A reset also comes right after a write
       to partition P with ``T_WRITE`` and ``T_WTR`` of 255, followed by a
       read of P and a write to P's tile pair. New commands follow each reset
       at once, new reads and forwarded reads follow a held line, an idle
       block must give a read and a write slot 0, and the run ends with the
       slot check.
     - Resets, and interface Resets at the ports and Host link
   * - ``+test=watermark``
     - ``READ_LATENCY`` of 20, 50 writes queued with their data held back,
       then only reads. The writes above the watermark must leave within
       3,000 core cycles of their data, and ``QUEUE_STATUS`` must then show
       at most ``WRITE_WATERMARK`` queued writes. Then 64 cases of a write
       that brings the queue down to a watermark of 2 while a read of another
       pair waits for an odd data cycle.
     - Picking (even data cycles, the watermark within a pick group)
   * - ``+test=media_rules``
     - Six ready writes on each die with ``DIE_WRITE_LIMIT`` of 4, 2 and 1,
       four reads to four tile pairs at once, 72 chains of reads and writes
       to one tile pair at busy and recovery times of each residue mod 4,
       chains at the largest times (255, and a recovery of 510), 32 cases of
       a read and a write around the boundary of two pick groups with
       ``READ_LATENCY`` 3, and busy times of 0 and 1 with and without
       write-to-read recovery. Then 64 bursts of ``DIE_WRITE_LIMIT`` + 9
       writes to one die, on every die with limits of 1 and 2 and ``T_WRITE``
       of 20 to 23, and a chain of two reads, a write and a read on every
       partition.
     - Partition rules, Partition state, Media bus, Pick to slot, Picking
   * - ``+test=aging``
     - A write behind a stream of reads to its tile pair (reads of the other
       partition on fresh rows, one offered per ``clk_h`` cycle) with
       ``WRITE_WATERMARK`` 40 and ``T_READ`` 24, and with ``WRITE_WATERMARK``
       0 and ``T_READ`` 23 and 24, all with ``AGE_LIMIT`` 64, and once more
       with ``AGE_LIMIT`` 8, ``WRITE_WATERMARK`` 40 and ``T_READ`` 24, where
       the reads of the stream age as well. A read of partition P behind a
       paced stream of sixteen writes to P, with ``AGE_LIMIT`` of 8 and then 0.
       Then a read that has not aged waits for its partition's recovery in
       each entry of the read window, twice one age step apart, while a
       write to its tile pair must leave as soon as the pair is idle. Last, a
       lone write below the watermark waits while reads to the other 31 tile
       pairs take every bus cycle, with ``AGE_LIMIT`` 2 and ``READ_LATENCY``
       8, then 4 and 20. It prints ``write wait: N core cycles (bound B)``
       and must be picked within the bound.
     - Picking (aging, write-first mode, write wait bound)
   * - ``+test=registers``
     - Every default, field widths and unused bits, clamping, strobes, address
       bits 1:0, every word of the first 256 bytes read and written with no
       strobe, SLVERR for unmapped addresses and read-only registers, the
       address before or after the data, slow ready signals, a read and a write
       together, ``QUEUE_STATUS`` with traffic held, and the counters.
     - interface Registers and AXI4-Lite
   * - ``+test=random_1 +seed=1``, ``+test=random_2 +seed=2``
     - Random reads, writes and reserved opcodes, 70% of them to 24 lines in 8
       partitions, with random gaps, late write data, inverted
       ``host_wdata_last`` flags, junk in the reserved bits and random
       back-pressure with one long stall. ``random_2`` first writes random
       values to every timing register. Both end with the slot check.
     - all of the above

At the end of every run without a reset, the counters must match what the bench
saw: ``READ_COUNT`` and ``WRITE_COUNT`` the media commands,
``FORWARD_COUNT`` the accepted reads less the media reads,
``OPCODE_ERROR_COUNT`` the reserved commands, and ``DROP_COUNT`` and
``QUEUE_STATUS`` must be zero. In the reset runs ``DROP_COUNT`` must count the
held, repeated and old reads that the media returns after the flush.

Limits the runs derive
----------------------

Some checks need a number that the specification implies but does not state.
Each is derived here once.

Resets
~~~~~~

A reset asserted in core cycle a is seen by core logic within four core cycles
(a ``clk_dfi`` register is read in phase 0 only). The stop follows one cycle
later and ``host_cmd_ready`` falls at the next ``clk_h`` edge, so the bench
requires it low from edge a + 10 while any reset is asserted. The host link
learns of the stop as ``host_cmd_ready`` does, so no new read line may appear
on ``host_rdata`` from edge a + 10 either. The drain takes 20 core cycles and
the flush at least four more, so ``host_cmd_ready`` must also stay low up to
edge a + 26. A command picked before the stop reaches its slot five cycles
after the pick, so no media command may have a slot time after a + 12 until
the reset sequence ends.

``host_cmd_ready`` returns by the second ``clk_h`` edge after the flush ends.
The bench sees it high at the following ``clk_h`` edge E, so the register was
set at E - 2 and the flush ended no earlier than E - 6. No new read line may be
offered up to edge E - 6. The flush leaves every tile pair busy for 255 core
cycles and every partition in recovery for 510, longer than the hold of 96.
With the five cycles from pick to slot, no media command may have a slot time
before E + 254 and no read before E + 509. The hold ends no earlier than
E + 90, so ``QUEUE_STATUS`` bit 24 must read high for a read whose address is
taken by E + 86, which leaves four cycles for the status to reach the
register, and it must read low by E + 120.

The flush ended before E - 2, so the busy times that it loads run out by
E + 253 and the recovery times by E + 508. A read and a write that wait at E
are then picked within one pick group and reach their slots five cycles
later, one pick apart. The bench allows ten cycles past E + 255 for the write
and past E + 510 for the read.

These times hold whatever the registers hold after the reset. In the case
with partition times of 255, the bench writes ``T_WRITE`` and ``T_WTR`` of 255,
sends a write to partition P, and asserts the reset one core cycle after the
write's slot. After a reset of ``clk_h`` it waits until ``QUEUE_STATUS`` bit 24
is low and writes both registers again, as the interface allows only then.
The read of P and the write to P's tile pair then come after the write before
the reset by at least 255 core cycles for the pair and 510 for the partition,
which the media model checks with the times it was programmed with.

The same steps bound the return of ``host_cmd_ready``. The stop comes by
a + 5 and the drain ends by a + 25. Core logic changes what ``clk_h`` logic
reads only after phases 0 and 2, so the flush starts by a + 26 and, if every
reset has been released by then, ends by a + 31. ``host_cmd_ready`` is set by
the second ``clk_h`` edge after that, a + 35, and the bench sees it by E =
a + 37. A later release holds the flush. A release at edge r passes its
synchronizer within two edges of its own clock, at most eight core cycles for
``clk_dfi``, and core logic reads it one cycle later, so the flush ends by
r + 10 and the bench sees ``host_cmd_ready`` by r + 16. Every reset must meet
the later of the two bounds. A reset asserted during the hold starts the same
sequence, so it meets them as well.

Exact partition times
~~~~~~~~~~~~~~~~~~~~~

With nothing else in the way, a command reaches the media exactly ``T_READ``
or ``T_WRITE`` after the command before it to its tile pair, and a read exactly
``T_WRITE + T_WTR`` after a write to its partition. Each chain of
``media_rules`` sends its commands to one tile pair, each once the one before
it is on the media, which fixes their order. A write that follows a read goes
with the read, so that its line is complete when the read's busy time ends,
and the read is picked first. Every command must then reach the media at the
first slot time that these rules allow after the commands before it, moved to
the next pick group while its data cycle is taken. ``READ_LATENCY`` 12 keeps
the data cycles of a chain apart.

Over four rounds ``T_READ`` is 25, 26, 27 and 24, ``T_WRITE`` 96 to 99 and
``T_WTR`` 33, so each time takes every residue mod 4. A read picked on an idle
pair is always picked in phase 1 or 3, so in each round the chains start with
one or two commands whose odd time moves the rest onto the even phases. The
bench records the rule, the residue and the pick phase of every exact distance
and fails if any of the 48 combinations was not reached.

A chain of two reads, a write and a read then runs on every partition, with
``T_READ`` 25, ``T_WRITE`` 30 and ``T_WTR`` 11. The second read must follow the
first after ``T_READ`` alone, since a read leaves the recovery of its partition
as it found it.

A write counts against its die from its pick until ``T_WRITE`` cycles later,
so a write that waits only for its die reaches the media exactly ``T_WRITE``
after the write whose place it takes, moved to the next pick group while its
data cycle is taken. Each die burst queues ``DIE_WRITE_LIMIT`` + 9 writes to
the eight pairs of one die with their data held back, so that all of them are
in the window before the first pick. The first ``DIE_WRITE_LIMIT`` writes turn
ready one by one and only fix the start. Every later write must reach the first
slot time at which its pair is idle, fewer than ``DIE_WRITE_LIMIT`` writes of
its die are in flight and the write data cycle is free. A write that fills the
limit in the last pick of a group leaves its die full for the first pick of the
next group, which the grant alone must see. The bench counts, for each die, the
cases in which the next write of the die is ready then, and fails if a die has
none.

Pick groups
~~~~~~~~~~~

A read picked in phase 2 with ``READ_LATENCY`` 3 has the data cycle of a
write picked in phase 3, the first pick of the next group. In each case of
``media_rules`` a read waits ``T_READ`` (25 or 29) behind a read of its pair,
and a write to another pair waits ``T_WRITE`` (3 to 10) behind a write, so that
the write turns ready from a few cycles before the read to a few after. The
reads go first when both are ready. The write must reach the first slot time
from its pair's idle time that no read takes and whose data cycle is free. The
bench counts the cases with the read in slot 3 and the write ready one cycle
later, and fails if there is none.

The even-cycle rule counts data cycles in the block's own numbering, which the
bench does not see. The watermark run first sends eight reads while three
incomplete writes keep the queue above a watermark of 2. All their data cycles
must have one parity, which the bench then takes as even. In each case a read
R waits ``T_READ`` (24 or 26) behind a read of its pair, a write W to another
pair turns ready at a swept time, and two more writes stay incomplete. The
bench walks R from the cycle in which its pair turns idle. W takes its own
pick, before W three writes are queued and an odd data cycle must wait, and
after W the queue is at the watermark and any free data cycle will do. R must
reach the slot that the walk gives. The bench counts the cases in which W and
R fall into one pick group with R on an odd data cycle, and fails if there is
none.

Aging
~~~~~

A window entry is visible to the picker three cycles after the edge that
accepted it, and is aged at most (``AGE_LIMIT`` + 1) x 16 cycles after that.
The reservation takes one more cycle, a command picked in that cycle holds the
pair for its busy time, a free data cycle comes within one pick group, and the
slot five cycles after the pick. A write behind reads to its pair must
therefore reach its slot within (``AGE_LIMIT`` + 1) x 16 + ``T_READ`` + 13 core
cycles of its acceptance, 1,077 with ``AGE_LIMIT`` 64 and ``T_READ`` 24. A read
behind writes to its partition has the recovery of the last write in place of
the busy time, 285 cycles with ``AGE_LIMIT`` 8.

Aged writes of a pair go before its aged reads, so the bound of a write holds
even when the reads that hold it off age as well. With ``AGE_LIMIT`` 64 they do
not, because the read window holds 32 reads of the pair, which leave it within
32 x ``T_READ`` core cycles, 768 at most, short of the 1,024 of ``AGE_LIMIT``
64. With ``AGE_LIMIT`` 8 and ``T_READ`` 24 they do, and the write behind them
must still leave within 181 core cycles of its acceptance. The bound of a read
holds only while the writes that hold it off do not age, since an aged read
also waits for the aged writes of its pair. Those writes are sent one at a
time, so each waits less than ``T_WRITE`` in its window, under the 128 of
``AGE_LIMIT`` 8.

Below the watermark the reads win every cycle in which the pair turns idle.
Above it, with ``T_READ`` 24 and ``READ_LATENCY`` 8, the pair turns idle in
the group whose write data cycle the last read has claimed. The write's beats
come 60 core cycles after it, once the reads have settled on even data cycles.
With ``T_READ`` 24 the write must therefore not leave before it can have aged,
``AGE_LIMIT`` x 16 + 7 core cycles after its acceptance, 135 with ``AGE_LIMIT``
8. With ``T_READ`` 23 it may leave at once. Below the watermark the waiting
reads of the pair, aged or not, must follow exactly ``T_WRITE`` after the
write, at the first slot time whose data cycle is free.

A read that has not aged reserves nothing. In each case of the window sweep,
reads of other partitions, which wait for their recovery, fill the read window
up to entry n, and a read R of partition P waits in entry n for the recovery
after a write to P (``T_WRITE`` 200, ``T_WTR`` 40). A write to the other
partition of P's pair, queued behind the write to P, must reach the media
exactly ``T_WRITE`` after it. R is sent once, and once 16 core cycles later,
so that the pair turns idle in either phase of R's age steps.

Write wait bound
~~~~~~~~~~~~~~~~

The specification bounds the wait of a ready write with no older write in its
window by (``AGE_LIMIT`` + 1) x 16 + max(``T_READ``, ``T_WRITE``,
4 x ``READ_LATENCY``) + ``T_WRITE`` + 16 core cycles, counted from the cycle in
which it is ready and in its window to its pick. The ports show the write
ready no earlier than the edge that takes its second beat, and the write is in
its window three cycles after the edge that takes its command, which comes at
least two ``clk_h`` cycles before that beat. The bench therefore counts from
the edge of the second beat to the slot time less five. This can only make
the measured wait longer than the one the bound speaks of. With register
defaults the bound is 256 core cycles for ``AGE_LIMIT`` 2 and ``READ_LATENCY``
8, and 288 for 4 and 20.

Reads to the other 31 tile pairs are offered as fast as the block takes them,
and the write to partition 60 (die 3, partition 12) is sent once at least 32
reads are queued, so that the read window is full. The reads must take every
bus cycle for the first ``AGE_LIMIT`` x 16 core cycles after the second beat,
before the write can have aged, or the case is a bench fault. The reads go on
until the write is on the media, or for four bounds after its second beat if
it is late, so a picker that never turns to the write shows how long it holds
it off.

With six ready writes per die, each die reaches exactly ``DIE_WRITE_LIMIT``
writes in flight. Four ready reads to four idle pairs leave within five
``clk_dfi`` cycles.

Slots
~~~~~

The slot of a command is its tag on the media port, and a new command takes the
lowest free slot of its queue. In an idle block every slot is free, so the slot
check sends 60 writes with their data held back and 60 reads whose lines
``host_rdata_ready`` holds back, and the nth command of each kind must take
slot n - 1. ``host_cmd_ready`` needs three free slots in each queue, so the
check stops at slot 59.

A read holds its slot until the second beat of its line has been taken. In the
recovery cases of ``ordering`` the lines of the earlier rounds are held back,
so the read of each round takes the next read slot, 0 to 59 over two passes.

A write holds its slot from its acceptance until its data has left and every
forwarded read of it has read the line. The specification does not say how
soon after the data cycle the slot is free again. The bench counts it free 16
core cycles after the end of the data cycle and does not judge a write
accepted closer to that time. With this rule the forwarding cases check the
slot of every write that they send.

* Sixty writes to one tile pair, queued with their data held back, take slots
  0 to 59 and leave one at a time, ``T_WRITE`` 64 apart. Each freed slot takes
  a new write to the pair and a read of its line. The read is forwarded and
  returns while its write waits its turn, with no new command for most of
  ``T_WRITE``.
* Writes to one pair hold slots 0 to 40, or 0 to 59, and a write W takes the
  next slot. Two forwarded reads of W wait behind a line held on
  ``host_rdata`` while W leaves. The bench then lets the held line and the
  first forward go and holds the next line, a media read. Every freed slot is
  taken again, and a last write must pass over W's slot, which the second
  forward still needs. The second forward must return W's data.

Review cases
------------

Each case of the design review has a run that fails on the fault.

.. list-table::
   :header-rows: 1

   * - case
     - run and check
   * - R1, one line per ``clk_dfi`` cycle on the shared bus
     - ``media_rules`` (four-die write burst, four-read burst, the pick group
       boundary), ``workload`` and every run, through the media model's data
       cycle check
   * - R2, pick-to-slot delay the same at every phase
     - ``media_rules`` (exact distances at all four pick phases), ``latency``
       (same latency in both ``clk_h`` phases)
   * - R3, write data never before the line is complete
     - ``ordering`` (write data 0 to 12 cycles late, data held back for 40
       writes), ``watermark``, the random runs
   * - R4, a reset between write beats and a started read line
     - ``reset_core``, ``reset_h``, ``reset_dfi`` (one beat and six beats
       owed, a line started, a line offered and held)
   * - R5, old read data under a reused tag
     - ``reset_core``, ``reset_h``, ``reset_dfi`` (held-back and repeated
       returns after the reset, reads of latency 24 with the register lowered
       before the reset, then reads on the same tags)
   * - R7, forwarded read under back-pressure
     - ``ordering`` (a media line holds ``host_rdata`` while four forwarded
       reads wait and 48 new writes take write slots, and two forwarded reads
       of a write in slot 41 and in slot 60 while new writes take every freed
       slot)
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
     - ``aging`` (a read behind writes, and a write behind reads that age or
       do not)
   * - S3, a reset right after a write command
     - ``reset_core``, ``reset_h``, ``reset_dfi``

The cases that the models found (Trieste-MPS models, Self-test and Reference
model) are covered too.

.. list-table::
   :header-rows: 1

   * - case
     - run and check
   * - a line finished after the flush reports its return again
       (``messages-fault1``)
     - the reset runs (a line and a forwarded line held through the reset,
       then new reads on the freed slots, and slot 0 at idle)
   * - a line started between the stop and the end of the flush
       (``messages-fault2``)
     - the reset runs (a forwarded read whose write completes as the reset
       comes), and every reset through the scoreboard
   * - the hold ends while old read data is in flight (``messages-fault5``)
     - the reset runs (``READ_LATENCY`` lowered from 24 before the reset)
   * - the flush forgets the owed beats (``messages-fault6``)
     - the reset runs (six beats owed through the reset)
   * - a read grant at a group boundary leaves the next group's write bit
       (``picker-fault2``)
     - ``media_rules`` (pick group boundary)
   * - the watermark compared once per pick group
     - ``watermark`` (watermark within a pick group), ``workload``
   * - a stream of reads holds off a write to its pair
     - ``aging`` (write behind reads, ``T_READ`` 23 and 24)

Changes of the specification after the freeze
---------------------------------------------

The specification changed after the RTL of commit a56d9e8 was frozen and
signed off. The flush now loads fixed partition times, the picker turns to
write-first mode while a ready aged write waits, and a write has a wait bound
below the watermark. ``div_sync`` was already forbidden out of phase, and the
bench now asserts it.

.. list-table::
   :header-rows: 1

   * - change
     - run and check
   * - a reset of ``clk_h`` alone after a write with ``T_WRITE`` and
       ``T_WTR`` of 255
     - ``reset_h`` (the case with partition times of 255), and every reset
       through the media model's bounds from E + 254 and E + 509
   * - write-first mode and the write wait bound
     - ``aging`` (a lone write behind reads to the other tile pairs)
   * - ``div_sync`` pulses out of phase
     - every run through the ``div_sync`` assertion, and its self-test

The bench was run on the frozen RTL to show that these checks fail there. The
reset runs and ``aging`` fail, and every other run passes. With ``rst_h_n``
alone, the frozen flush loads the registers' defaults, so the read of P and
the write to its pair leave 168 and 196 core cycles after the write before the
reset:

.. code-block:: text

   ERROR 5854.970 ns edge 5270: busy: read of line 000016d8 at slot time 5267 is 168 core cycles after the last command to tile pair 12, which needs 255
   ERROR 5854.970 ns edge 5270: recovery: read of line 000016d8 at slot time 5267 is 168 core cycles after a write to partition 24, which needs 510
   ERROR 5886.078 ns edge 5298: write of line 00001719 at slot time 5295, 158 core cycles after host_cmd_ready returned from the reset, before the busy time that the flush loads has run out (at least 254)

The timers that the frozen flush loaded from the defaults, 96 and 128 core
cycles, have run out by the time the bench has written the registers again,
so both commands are picked at once, the read first. After ``rst_core_n`` and
``rst_dfi_n`` the registers keep 255, and that case passes on the frozen RTL,
but every reset of all three runs lets commands out after the hold alone, for
example in ``reset_core``:

.. code-block:: text

   ERROR 7197.058 ns edge 6478: read of line 000005da at slot time 6477, 96 core cycles after host_cmd_ready returned from the reset, before the busy time that the flush loads has run out (at least 254)
   ERROR 7197.058 ns edge 6478: write of line 000005ea at slot time 6478, 97 core cycles after host_cmd_ready returned from the reset, before the busy time that the flush loads has run out (at least 254)

Below the watermark the frozen picker sends the write only when the reads
stop, four bounds after its second beat:

.. code-block:: text

   ERROR 51458.187 ns edge 46317: write to partition 60 not picked within 256 core cycles of its second beat, while reads to other tile pairs took every bus cycle
   write wait: 1231 core cycles (bound 256)
   ERROR 53504.649 ns edge 48159: write to partition 60 not picked within 288 core cycles of its second beat, while reads to other tile pairs took every bus cycle
   write wait: 1369 core cycles (bound 288)

The ``div_sync`` assertion passes every run on the frozen RTL, since no run
breaks the rule, and its self-test fails the run as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - limit
   * - ``gbps``
     - ``workload``
     - 14.401 in both simulators and with sign-off's seed
     - at least 14.4
   * - ``idle_read_latency_cycles``
     - ``latency``
     - 8
     - at most 12

The most the bus can move is 64 bytes per 4.444 ns, 14.401 GB/s, so the
workload passes only if every ``clk_dfi`` cycle of its window carries a line.
With a picker that compared the watermark once per pick group, sign-off's seed
left one cycle of the 4,000 empty (14.398 GB/s), and the watermark cases of
the ``watermark`` run failed on that picker in 8 of 64 cases.

Sign-off's coverage check over the twelve runs, on the RTL that follows the
changed specification (commit 2afaeeb), reached 99.9% of the RTL's lines (914
of 915) and 99.7% of its branches (379 of 380). Only a case default in the
register block was not reached, although every word of the first 256 bytes is
read and written.

Sign-off's mutant check on the same RTL caught 29 of the 30 mutants drawn over
all modules and 18 of the 20 in control logic, as on the frozen RTL. The three
survivors are described under Surviving mutants.

The runs also print what their cases reached, the same in both simulators.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - result
   * - ``aging``
     - write behind reads, ``AGE_LIMIT`` 64
     - issued 1,066 core cycles after acceptance with ``WRITE_WATERMARK`` 40
       and ``T_READ`` 24, 77 with 0 and 23, 1,042 with 0 and 24 (bound
       1,077)
   * - ``aging``
     - write behind reads that age, ``AGE_LIMIT`` 8
     - issued 154 core cycles after acceptance (bounds 135 and 181), the next
       read of the pair 96 core cycles after the write, as with
       ``AGE_LIMIT`` 64 and ``WRITE_WATERMARK`` 40
   * - ``aging``
     - read behind paced writes
     - issued 216 core cycles after acceptance with ``AGE_LIMIT`` 8 (bound
       285), 1,272 with aging off
   * - ``media_rules``
     - pick group boundary
     - the write turned ready on the pick after a read in the last pick of a
       group in 2 of 32 cases
   * - ``media_rules``
     - die bursts
     - a write filled the limit of its die in the last pick of a group with
       the next write of the die ready 16 times on each die
   * - ``ordering``
     - forwarded reads and slots
     - 120 writes' slots checked with forwards in every slot, 52 and 90 with
       two forwards from slot 41 and from slot 60, where the last write took
       slots 42 and 61
   * - ``reset_core``, ``reset_h``, ``reset_dfi``
     - return of ``host_cmd_ready``
     - 30 to 35 core cycles after the assertion of a short reset (bound 37),
       at most 16 after a later release (bound 16)
   * - ``watermark``
     - watermark within a pick group
     - a read took an odd data cycle after a write of its pick group in 4 of
       64 cases
   * - ``reset_core``, ``reset_h``, ``reset_dfi``
     - short partition times through the reset (the defaults after
       ``rst_h_n``)
     - first read 510 and first write 255 core cycles after
       ``host_cmd_ready`` returned (at least 509 and 254)
   * - ``reset_core``, ``reset_h``, ``reset_dfi``
     - partition times of 255 through the reset
     - write to the tile pair 291 to 293 and read of the partition 546 to 548
       core cycles after the write before the reset (255 and 510 needed)
   * - ``aging``
     - write below the watermark behind reads to other tile pairs
     - ``write wait: 67 core cycles (bound 256)`` with ``AGE_LIMIT`` 2 and
       ``READ_LATENCY`` 8, ``write wait: 145 core cycles (bound 288)`` with 4
       and 20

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

Clocks in phase on the final netlist
------------------------------------

On the final netlist each clock reaches its registers through a tree of its
own, ``clk_core`` from the port and ``clk_h`` and ``clk_dfi`` from the two
divider gates. ``tb/clocks/netlist_phase_tb.sv`` repeats the pulses of the
clock unit bench on the whole block and watches register clock pins at the
ends of the three trees by hierarchical reference. You run it after the
sign-off, whose parasitics it reads, with::

    make netlist-clock-phase

It takes the ECO variant's netlist, the DEF beside it and the sign-off's SS
parasitics. ``PHASE_NETLIST`` and ``PHASE_SPEF`` name others. ``make signoff``
runs it among its own checks. The check takes about 70 s, most of it in static
timing, and writes to ``build/phase``. It runs in three steps.

#. ``scripts/clock_probes.py`` traces each tree from the ``clk_core`` port or
   the divider gate through buffers and inverters. It fails if a tree reaches
   a pin that is not a clock pin, or a register through an odd number of
   inverters. From the DEF it picks, for each clock, the register clock pin
   nearest to the root and the one farthest from it. Probes stand on ungated
   leaves only: a register behind a register clock gate does not rise while
   its gate is closed, so the tree is not traced through those gates, their
   registers are counted apart, and a probe forced onto one with ``--force``
   is refused. It writes the ungated register clock pins beside the probes.
#. ``scripts/netlist_sdf.tcl`` reads the SS libraries, the netlist, the
   functional constraints and the parasitics in static timing, takes the
   derates off and writes SDF. It adds the register clock pin on an ungated
   leaf of each clock with the latest arrival, refuses a probe that is not
   on the list of ungated pins, and writes the probes, their arrivals and
   the mean ``clk_core`` arrival at all the registers into an include file
   of the testbench.
#. The testbench runs twice. The annotated run takes the maximum delays of
   the SDF and keeps the timing checks. The zero-delay run leaves out the
   cells' specify blocks.

``clk_core`` runs at 1.111 ns with all three resets asserted. ``div_sync`` is
pulsed once, then in a core cycle of each of the four counter phases, first 0
and then 500 ps after the mean ``clk_core`` arrival at the registers, the two
input delays that the constraints allow. In the zero-delay run the ports change
20 ps after the core edge, so that they do not race with it. The resets are
then released and each domain is reset in turn, as in the clock unit bench.

Every core cycle from the first core edge after a pulse is judged at the next
core edge at the port. A ``clk_core`` pin must rise once in every cycle, a
``clk_h`` pin once in every second cycle and a ``clk_dfi`` pin once in every
fourth, counted from that edge, and never in the other cycles. No pin may rise
twice in a cycle or be unknown at any time in it. A rise that slips past the
next core edge falls into the wrong cycle, so it fails too. A run passes when
the testbench prints ``PASS``. The annotated run must also apply every SDF
entry, and no timing check of the divider gates or the phase counter may fail
after the first pulse. Timing checks of other flops are counted but not
judged, because they can fail in the first two core cycles, while the netlist
settles from unknown values.

``make clock-probes-selftest`` feeds both sides bad inputs: a probe forced
onto a gated leaf, a probe on a pin of no tree, a probe list with a gated pin
at the timing side and a missing list of ungated pins. Each must fail; a
netlist without register gates fails the cases that need one.

On run signoff-0bcd151 both runs pass. In the annotated run the nine pins rise
261 to 284 ps after the core edge at the port, within 23 ps of each other
across the three clocks. One hold check of another flop
(``u_host_link.host_rdata[46]``) failed at 834 ps, in the first core cycle,
and none after it. Run signoff-d1a0421 had no failed timing check, and on the
frozen layout (run signoff-08726ae) 150 checks of other flops failed before
2 ns. The simulated arrivals are 5 to 9 ps above the static figures, because
the run takes the maximum delay of each SDF entry and static timing the mean
of early and late. The farthest and the latest ``clk_core`` pins are spare
flops, which hang on leaves of the ``clk_core`` tree.

.. list-table::
   :header-rows: 1

   * - clock
     - end
     - register
     - static timing (ps)
     - annotated run (ps)
   * - ``clk_core``
     - near
     - ``u_line_match.forward_count[27]``
     - 255.1
     - 264
   * - ``clk_core``
     - far, 317 um
     - ``spare_r0c9_flop_0``
     - 254.0
     - 261
   * - ``clk_core``
     - latest
     - ``spare_r4c1_flop_0``
     - 266.8
     - 275
   * - ``clk_h``
     - near
     - ``u_write_buffer.wb_sent_slot[5]``
     - 265.9
     - 271
   * - ``clk_h``
     - far, 184 um
     - ``u_host_link.return_tag[60][6]``
     - 259.4
     - 268
   * - ``clk_h``
     - latest
     - ``u_write_buffer.wb_complete_valid``
     - 278.0
     - 284
   * - ``clk_dfi``
     - near
     - ``u_media_port.mp_rd_valid``
     - 267.0
     - 272
   * - ``clk_dfi``
     - far, 168 um
     - ``u_media_port.mp_rd_data[496]``
     - 267.4
     - 275
   * - ``clk_dfi``
     - latest
     - ``u_media_port.mp_rd_data[57]``
     - 272.1
     - 279

On run signoff-d1a0421, in static timing at SS without derates, the divider
gates see the core edge 72 ps after the port, and ``div_sync`` takes 163 ps
(``clk_h`` gate) and 166 ps (``clk_dfi`` gate) from the port to their
enables. In its annotated run a pulse 700 ps after the mean arrival still
passes and one 750 ps after it fails, against the 500 ps that the constraints
allow. On the frozen layout (run signoff-08726ae) the pulse still passed at
750 ps. Neither the gate delays nor the pulse margin were measured again on
run signoff-0bcd151.

``make netlist-clock-phase-selftest`` feeds the check the inputs below, each
of which must fail. It needs the final netlist and the sign-off's parasitics,
so CI does not run it. ``make own-selftests`` runs it with the other
self-tests. On the layout of run signoff-d1a0421 all six cases fail as they
must. Run signoff-0bcd151 did not include the self-test.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - failure seen
   * - ``clk_dfi`` gate open
     - the gate's ``ENA`` tied to 1 in a copy of the netlist
     - ``clk_dfi`` pins rise one core cycle after the sync edge, in both runs
   * - ``clk_h`` gate shut
     - the gate's ``ENA`` tied to 0 in a copy of the netlist
     - ``clk_h`` pins do not rise at the sync edge, in both runs
   * - late ``div_sync``
     - pulses 800 ps after the mean arrival (``+max_delay_ns=0.8``)
     - the divided clocks are unknown and do not rise at the sync edge, in
       the annotated run
   * - no SDF
     - a missing SDF file
     - the check stops before the run

The zero-delay run passes with the late pulse, which is why the annotated run
is the one that judges the timing of ``div_sync``. The check watches nine of
the 20,245 register clock pins, at SS only. The SRAMs' clock pins, the shift
mode and ``div_sync`` pulses with traffic running are not part of it.

Self-test of the ``div_sync`` assertion
---------------------------------------

The bench run with ``+selftest=div_sync_out_of_phase``, which ``design.json``
does not list, pulses ``div_sync`` in counter phase 3 between two reads and
then in phase 1 with every reset released. The first pulse changes nothing and
must pass. The second must stop the run with exactly one error, the
assertion's. You run it with::

    make bench-selftest

which builds the bench as ``make -f tools/sim.mk bench`` does and runs
``tests/cases/div_sync_cases.sh`` on it. CI runs it as a step of its own.

What is not checked
-------------------

* Timing registers are changed only while no command is queued, as the
  interface requires, and the two core cycles in which a written value takes
  effect are not measured. ``READ_LATENCY`` is lowered once while reads are
  in flight, just before a reset.
* The shift mode, the scan chains and ``scan_en`` are not exercised. A
  ``div_sync`` pulse with the resets released is sent only by the assertion's
  self-test.
* The lengths of the drain and the flush are only bounded, as derived above.
  The hold is bounded within a few cycles on both sides.
* Slot allocation is checked by the slot check and the forwarding and
  recovery cases of ``ordering``, not in random traffic. Read slots above 60
  and write slots above 61 are not checked.
* In a stream of reads that age, the wait of each read is bounded only by the
  window and is not checked by the locked bench. A read behind writes that
  age is exercised by the aged wait test, not by the locked bench. That a write which has not aged leaves its tile pair open is not
  checked entry by entry, as it is for reads.
* The order of returns between the media and the forwarding queue, and
  whether the two beats of a line go out on consecutive ``clk_h`` cycles, are
  free or unchecked.
* Forwarded reads are not told apart from media reads one by one. Only their
  total is checked, through ``FORWARD_COUNT``.
* ``QUEUE_STATUS`` is checked when idle, during a reset, through a hold and at
  two held states, not under full traffic.
* Read data that the media returns during a flush is not sent, so its
  dropping is not checked. Data returned after the flush is counted.
* Line coverage, branch coverage, mutants and the runs on netlists are judged
  by sign-off and are not part of these runs.
* The locked bench never checks that a pick is the oldest eligible command
  of its queue. Every media rule and line order it checks holds as well for a
  picker that takes the eligible commands in another order, so a change of
  the picker that broke the picking rule would pass all 12 runs. The
  oldest-eligible pick test below checks the rule at the ports, in CI and
  outside the sign-off command.
* The mutants listed under Surviving mutants change nothing at the ports,
  which their equivalence proofs show, so no run can kill them.
* ``OPCODE_ERROR_COUNT`` is not read after ``rst_h_n``, so a counter that
  keeps its count through the host reset passes every run. The
  reserved-opcode reset test, a bench of its own outside sign-off, checks it
  (see Verification of register clock gating).
* No run checks the delay from a write's second beat to its line's
  completion, so a fault that holds a beat in the write staging for a few
  cycles passes every run. The write completion test, a bench of its own
  outside sign-off, checks it (see Write completion test).

Surviving mutants
-----------------

Three mutants that sign-off draws survived every run on the frozen RTL, and
the same three survive on every later RTL, with the line numbers of the
current one below. No port sees any of them, so no test can kill them. Instead, an equivalence
proof of each mutated unit against the unchanged unit shows that every output
of the unit stays the same in every cycle, under the input rules listed below.
Because the rest of the block is the same in both, no port of the block sees
the mutant either. The table gives each mutant with the reason that no port
sees it. The proofs and their self-tests are described after it.

.. list-table::
   :header-rows: 1

   * - mutant (sign-off's text)
     - why no port sees it
   * - ``rtl/mps_host_link.sv:500``, ``u_host_link.read_tag[3]`` inverted at
       the register's output
     - The inverted output feeds both the register's own hold path and the
       hold register that takes the tag, so the stored bit toggles at every
       ``clk_h`` edge that loads nothing and is read back inverted. The host
       link chooses a line and captures it only at edges that ``h_phase0``
       marks, which alternate, so the capture always comes exactly two
       ``clk_h`` edges after the choice, and the tag it takes is right. Only
       a ``div_sync`` pulse out of phase can put two unmarked edges between
       them, and the specification forbids that pulse (the ``div_sync``
       assertion fails such a run).
   * - ``rtl/mps_host_link.sv:221``, ``clear_requests`` stuck at 0 in
       ``~clear_requests`` of ``write_slot_push``
     - A write slot allocated during a flush, or while ``rst_h_n`` is
       asserted, is then still pushed onto the list of slots that owe write
       beats. The same clear resets the list's head, tail and count in that
       cycle, and the line complete bits take the clear first. The list is
       then empty, and every entry that a beat reads later is written again
       by a push after the clear.
   * - ``rtl/mps_line_match.sv:276``, bit 0 of the constant inverted in
       ``if (req_flush)``, which sets ``count_first`` during a flush
     - Two cycles after the flush ends, the line match loads the read wait
       count of the slot of the last write accepted before the flush, from
       that write's old link vector, and it holds that slot's readiness low
       meanwhile. After a flush no write holds any slot. A write that takes
       the slot later is accepted at the earliest when ``host_cmd_ready``
       returns, and loads its own count two cycles after its line match,
       while its readiness is still held low.

A fourth survivor came with the turn rule of release 1.6 (run
``signoff-1ee40fa``): ``rtl/mps_window.sv:257``, ``u_read_window.entry_pair[203]``
stuck at 1 in ``entry_holds_pair[i] & entry_pair[i][q]`` of the aged
partition bits. Read entry 6 then counts as holding tile pair 11 whenever it
holds an aged read, so pair 11 is reserved and its unaged commands wait. The
ports see it, but the locked bench never sends a command to an idle pair
beside an aged read in that entry. The aged wait test's case
``fresh_reads_beside_aged_partition_N`` kills it (see Aged wait test), and
its self-test runs on the patch ``tests/cases/aged_partition_stuck.patch``,
which makes exactly this mutant. The sign-off's draw still counts it as a
survivor, since its check runs the locked bench only.

A mutant outside the sign-off's draw, ``rtl/mps_host_link.sv:237``, the
write slot count adding two in every ``clk_h`` cycle, is seen at the ports
as a line completed late and is not seen by the locked bench. The write
completion test kills it (see Write completion test).

Equivalence proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant is written as a patch of its unit's RTL
(``tests/cases/mutant_*.patch``). ``scripts/mutant_proof.py`` builds a miter of
the unchanged unit and the patched copy with shared inputs, and asserts that
every output is equal in both copies in every cycle. The kit's clock gates are
read as the enables of the registers behind them, since a gated register takes
an edge exactly when the gate's enable was high before it. Both copies start in
the same unknown state, because they stand for one block after power-up. A
register that only one copy holds starts at an unknown value of its own.

The read tag and read wait count mutants are proved by pdr after the
registers that both copies share are merged. The write slot mutant needs the
fact that a slot written during a clear is never read before it is written
again. Its proof is therefore a k-induction over two steps, in which a lemma
(``tests/formal/write_slot_lemma.sv``) and the equality of every other
register of the two copies are proved together with the outputs. The lemma
only adds assertions, so a wrong lemma fails the proof and cannot make it pass.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - patch
     - method
     - result
   * - ``read_tag[3]`` inverted at the register's output
     - host link
     - ``mutant_read_tag_toggle.patch``
     - pdr
     - equivalent, 19 s
   * - ``clear_requests`` stuck at 0 in ``write_slot_push``
     - host link
     - ``mutant_write_slot_push.patch``
     - k-induction with the write slot lemma
     - equivalent, 311 s
   * - ``count_first`` set during a flush
     - line match
     - ``mutant_count_first_flush.patch``
     - pdr
     - equivalent, 833 s

The times are those of ``make mutant-proofs`` in run ``mutants-4e7bbbb``, on
the same files as commit 4896e04 (run record Surviving mutants of the
sign-off's draw). A time-out, an unknown
result or a counterexample fails the target, and a mutant whose proof fails in
this way stays a listed survivor.

Every input of a unit is free in every cycle, except for the rules below. Each
rule holds at the block's ports for the reason given. The rules of the host
link and the line match are proved on the clock unit (``make
clock-rules-proof``), which in turn assumes only the block's own port rules.

.. list-table::
   :header-rows: 1

   * - rule
     - assumed in
     - why it holds at the block's ports
   * - ``scan_en`` low, and ``scan_mode`` low in the clock unit
     - every proof
     - Both ports are held low in the ``func`` mode. The shift mode moves scan
       data only and is checked by the scan shift test.
   * - ``h_reset`` asserted at the first ``clk_h`` edge
     - host link
     - Proved on the clock unit. All three resets are asserted from power-up
       until the first ``div_sync`` pulse, and the host reset synchronizer
       asserts ``h_reset`` at once.
   * - outside ``h_reset``, ``h_phase0`` alternates at every ``clk_h`` edge
     - host link
     - Proved on the clock unit under the ``div_sync`` rule.
   * - the phase counts up by one at every core edge, except in a cycle in
       which ``h_reset`` is asserted and ``hl_cmd_valid`` is low
     - line match
     - Proved on the clock unit, which shows that the phase jumps only at a
       ``clk_h`` edge taken under ``h_reset``. The host link's port register
       clears ``hl_cmd_valid`` at that edge.
   * - all three resets asserted from power-up until the first ``div_sync``
       pulse
     - clock unit
     - The specification's power-up rule (Clocks).
   * - ``div_sync`` pulsed only while all three resets are asserted, or in
       counter phase 3
     - clock unit
     - The specification's ``div_sync`` rule, which the bench's ``div_sync``
       assertion checks in every run.
   * - ``div_sync`` and the resets change while ``clk_core`` is low
     - clock unit
     - ``div_sync`` is timed to ``clk_core``. A reset that is asserted while
       the clock is high reaches the same registers at the same edge.

Self-tests of the proofs
~~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs-selftest`` runs each proof's set-up on a control, a
change at the same place that a port does see, and passes only when every
control is refused with a counterexample. It also runs the clock unit proof
on three looser set-ups, each of which must fail the rule named in the table.

.. list-table::
   :header-rows: 1

   * - set-up
     - visible change
     - result
   * - read tag
     - ``read_tag[3]`` inverted after the register, which keeps its own value
       (``mutant_read_tag_stored.patch``)
     - refused, counterexample in frame 6
   * - write slot
     - no write slot ever pushed (``mutant_write_slot_never.patch``)
     - refused by the register equality in step 2, and by the ports alone in frame 8
   * - read wait count
     - ``count_first`` always set (``mutant_count_first_stuck.patch``)
     - refused, counterexample in frame 2
   * - clock unit, resets not held at power-up
     - the first ``clk_h`` edge may come without ``h_reset``
     - refused
   * - clock unit, a pulse allowed under ``rst_core_n`` alone
     - ``h_phase0`` repeats outside ``h_reset``
     - refused
   * - clock unit, the same pulse
     - the phase jumps with the host domain running
     - refused

Open points of the proofs:

* The proofs are on the RTL. The netlists are held to the RTL by the
  sign-off's equivalence check.
* The clock gate is modelled by its function (a latch and an AND), not by its
  timing, which the sign-off's timing of the gate enables covers.
* The read wait count proof takes about 14 minutes and the
  write slot proof about 5, so only the read tag proof is
  short enough for CI.

Verification of register clock gating (release 1.2)
---------------------------------------------------

Release 1.2 clocks 10,931 of the 20,237 flops through 339 register gates
(Trieste-MPS specification, Register clock gating). The function at every
port must stay that of release 1.1. Four checks stand behind that. Their
figures are in the run record Register clock gating in the RTL (release 1.2)
and in run ``signoff-6613cd6``.

The locked bench on the RTL and on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench is release 1.1's, locked, and ``signoff lock`` checks that it is
unchanged. It reaches nothing inside the block, so it judges the gated
design by the same rules as release 1.1. ``mps_clock_gate`` holds the kit's
integrated clock gate, and the RTL runs simulate it from the kit's cell
models, so a gate that opens in the wrong cycle loses or repeats a load in
the RTL runs as well as in the netlist runs. Sign-off runs the twelve runs on
the RTL and on the synthesized and final netlists from random starts, and
judges coverage and its own mutants.

On each part of the gated RTL, with release 1.1's other units, all twelve
runs passed in both simulators (runs ``rtla-d09b74c`` and ``rtlb-b094f70``),
with 14.401 GB/s and an idle read latency of 8 cycles. The sign-off's
coverage check on the line match side reached 99.89% of lines and 99.72% of
branches (the case default of the register block again), and on the host
link side 100% of both. The host link side's synthesized netlist also
passed all twelve runs in the other simulator from a random start.

On the merged RTL of commit 6613cd6 (run ``signoff-6613cd6``, SIGNOFF PASS)
all twelve runs passed on the RTL, and gatesim passed 24 of 24: the twelve
runs on the synthesized and on the final netlist, each from three random
starts and from all ones. Coverage reached 100% of lines (936 of 936) and of
branches (357 of 357). The sign-off's mutants caught 29 of the 30 drawn over
all modules and 18 of the 20 in control logic. The three survivors are the
ones described under Surviving mutants, at their new lines
(``rtl/mps_host_link.sv:491`` and ``:212``, ``rtl/mps_line_match.sv:276``).
Three of the drawn mutants fell in the gating and were caught: the test
enable of a return place's gate inverted (``random_2``), the enable of the
``T_WTR`` gate stuck at 0 (``registers``) and the slot decode of a write
address gate's enable stuck at 1 (``random_2``).

Mutants of the new enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``rtlb-b094f70`` made 13 mutants by hand of the enables in the host link,
the CSR, the media port and the write buffer: a reset term left out, a slot
or entry decode left out, a flush term left out, a gate always open. The
bench caught 8. The five survivors of the bench follow, with the reason for
each; the first is caught by the reserved-opcode reset test below.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``hl_opcode_no_reset``, the reserved-opcode counter's gate without
       the host reset
     - **A port sees it, and the bench does not test it.** The counter keeps
       its count through ``rst_h_n``, where the interface requires 0, and no
       run reads ``OPCODE_ERROR_COUNT`` after a host reset that follows
       reserved commands. It is a listed miss of the bench (What is not
       checked). The reserved-opcode reset test, a bench of its own, catches
       it in both simulators (run ``opcode-0921509``, below).
   * - ``hl_forward_no_flush``, the forwarding entry's gate without the flush
       and host reset terms
     - The extra load comes only in a cycle of the clear, which also clears
       every entry's used and waiting bits and the line being read. An
       entry's tag and slot are read only while it waits, and it waits again
       only after a push, which loads them at the same edge.
   * - ``hl_return_no_flush``, the return place's gate without the flush and
       host reset terms
     - The same for the return list: the clear empties it at the same edge,
       and a place is read only after a push has loaded its tag.
   * - ``wb_fetch_low_no_phase``, the low-half staging gate without
       ``h_phase0``
     - The register loads once more at the ``clk_dfi`` edge at which the
       media port samples it, so the port takes the value loaded before, and
       the next sample follows the next fetch's load.
   * - ``wb_fetch_low_no_valid``, the low-half staging gate without the
       fetch valid register
     - The register also loads without a fetch, but the media port samples
       it only in the ``clk_dfi`` cycle after a fetch, whose own load comes
       first. A fetch never meets the flush, since picked writes send their
       data within the drain.

The reserved-opcode counter through a host reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's files are locked and it holds the twelve runs that sign-off
allows, so the case that ``hl_opcode_no_reset`` shows at the ports has a
bench of its own, ``tests/bench/opcode_reset_tb.sv``, written from the
interface (Registers, Resets at the ports, Host link). It instantiates
``trieste_mps`` and reuses the locked bench's package, host and AXI4-Lite
drivers, media model and ``div_sync`` assertion unchanged, as its file list
``tests/bench/opcode_reset.f`` names them. It powers up with one
``div_sync`` pulse under all three resets, reads ``OPCODE_ERROR_COUNT`` as 0,
sends five commands with the reserved opcodes 11 and 00 by turns, with junk in
bits 63:50, and reads the counter as 5 once all are taken, with no command
queued in ``QUEUE_STATUS``. It then holds ``rst_h_n`` alone low for 8 core
cycles, waits for ``host_cmd_ready`` and reads the counter as 0, which the
interface requires of every counter after ``rst_h_n``. It waits for
``QUEUE_STATUS`` bit 24 to fall, writes ``T_READ``, ``T_WRITE`` and ``T_WTR``
again as the interface asks before the first command after the reset, sends
one more reserved command and reads the counter as 1. Throughout it checks
that the block sends no media command, never raises ``host_wdata_ready``
(a reserved command owes no beats) or ``host_rdata_valid``, and holds
``host_cmd_ready`` low under ``rst_h_n``; the reused drivers and media model
add their own checks of the outputs. The interface gives no latency for the
counter, so each read comes 8 ``clk_h`` cycles after the last command taken,
a margin of the bench's own. A run ends with ``opcode reset test: N passed,
N failed`` and ``OPCODE RESET TEST PASS``, or ``OPCODE RESET TEST FAIL`` and a
non-zero exit.

``make opcode-reset-test`` runs it on the RTL of ``design.json`` in Verilator
and in the other simulator and passes when both pass.
``make opcode-reset-test-selftest`` copies that RTL into the build folder,
applies ``tests/cases/opcode_no_reset.patch`` (the counter's gate enable
without its ``h_reset`` term, the mutant ``hl_opcode_no_reset``) and passes
only when both simulators fail the test with an error on the counter read
after ``rst_h_n``; a patch that does not apply stops it.

On run ``opcode-0921509`` (commit 0921509, from an empty build folder) the
test passed on the RTL in both simulators, 11 of 11 checks each, and failed
on the patched copy in both, with 2 errors each: ``OPCODE_ERROR_COUNT`` read
5 after ``rst_h_n`` where 0 was expected, and 6 after the next reserved
command where 1 was. A run simulates 313 core cycles (348 ns) and took 0.01
to 0.12 s; the Verilator build of each variant took 24 s with 4 threads, and
each make target 25 s in all. CI runs the test and its self-test; the
sign-off command does not.

The equivalence tool refused each of the five against release 1.1's
synthesized netlist (exit 2, the mutated registers' next states named as
differing), so the gating proof below fails on every one of them, the four
that no port sees included. On the line match, window and queue side no
mutant ran on the bench; its control, the window age gate without its
``age_step`` term, was refused in the same way.

The gating proof
~~~~~~~~~~~~~~~~

``make gating-proof`` builds release 1.1's synthesized netlist from commit
9b7e057 (``make release-1.1-netlist``) and runs the sign-off's equivalence
check alone, in its own configuration ``signoff/trieste_mps_gating_proof.toml``,
on the gated layout that ``make signoff`` builds. The configuration takes the
main configuration's limits and shared settings and names release 1.1's
netlist as the one to compare with. The final netlist must then have the same
ports, outputs, next state of every register, clock and edge of every
register, resets and macro inputs as release 1.1. The register gates and the
copies that the flow adds are proved as enables of their flops, so a gate
that opens one cycle late (design review, G1), stays shut through a reset,
or opens in a cycle where release 1.1 held its value fails the proof, whether
a port would show it or not. An undecided point fails it too.

On run ``gating-proof-6613cd6`` it passed 6 of 6 items in 118 s: 990 of 990
outputs, 20,238 of 20,238 next states, 20,237 clocks and edges, 20,237
resets and sets and 1,208 of 1,208 macro inputs, with no undecided point and
770 register gates and copies in the final netlist. It compares the
functional mode only, with ``scan_en`` and ``scan_mode`` at 0, and leaves the
16 ``scan_out`` bits out; the scan chains are checked by the flow's scan
shift and the sign-off.

Clock phase on the netlist with gated leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist clock-phase check (Clocks in phase on the final netlist) needs a
pin that rises at every edge of its clock, and a register behind a register
gate does not rise while its gate is shut. Its probes therefore stand on
ungated leaves only. The trace does not pass through register gates, their
registers are counted apart, and a probe forced onto a gated leaf is refused
on both sides of the check, which ``make clock-probes-selftest`` shows. The
registers behind the gates are not watched by this check; their clocks and
edges are covered by the gating proof, and their insertion and skew by the
clock report, which counts gated and ungated sinks together and apart.

On run ``signoff-6613cd6`` the trace found 6,270 ``clk_core``, 1,876
``clk_h`` and 1,203 ``clk_dfi`` register clock pins on ungated leaves, and
9,379, 1,520 and 32 behind 688, 81 and 1 register gates and copies, never
probed. Both runs passed. In the annotated run the eleven watched pins rose
284 to 312 ps after the core edge at the port, within 28 ps of each other,
and no timing check failed. On the layout trial of the gated RTL (run
``rtl-trial-0003d10``, with the layout tool's parasitics) both runs had
passed too, with the pins rising 284 to 321 ps after the edge.

Not covered for the gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench drives ``scan_en`` low throughout, so it never opens a gate
  through its test enable; the shift mode is covered only by the scan shift.
* No hand mutants of the line match, window and queue enables ran on the
  bench.
* ``OPCODE_ERROR_COUNT`` after ``rst_h_n`` is not read by the locked bench;
  the reserved-opcode reset test checks it in CI, outside the sign-off
  command.

Oldest-eligible issue
---------------------

The specification's picking rule takes the oldest eligible read, or the
oldest eligible write when no read is eligible or the picker is in
write-first mode. The locked bench checks every media rule but never which of
several eligible commands is issued, so the rule has a bench of its own,
``tests/bench/pick_order_tb.sv``, written from the specification (Picking,
Partition rules, Media bus, Resets) and the interface. Like the
reserved-opcode test it reuses the locked bench's package, drivers, media
model and ``div_sync`` assertion unchanged, and it reaches nothing inside the
block.

Each media slot gives the core cycle of its pick, the slot time less five.
The bench keeps every accepted command and every pick, and for each cycle it
judges every queued command eligible, not eligible or undecided, by its
window entry, tile pair, partition recovery, line completeness, older
commands of its line and die count, and the data cycle and write-first mode
of that cycle. A pick fails when an older command of its queue is eligible
(pick order), when a read is picked in write-first mode while a write is
eligible, or a write outside it while a read is (pick choice). A cycle
without a pick fails when a command is eligible (idle). A pick that depends
on an undecided command is counted as unchecked. A command is undecided in
these cases, which the ports do not settle:

* it may have waited in the arrival list, because an older command of its
  queue did or 32 older ones held entries;
* it is a write whose second beat came after that of every write picked so
  far, since beats reach the write buffer in command order but no delay to
  the line-complete bit is specified;
* it is a write within 3 cycles of a pick of its line, or the write-first
  mode is judged within 8 cycles of an accepted write;
* after a reset, the flush's busy times are undecided until the first pick
  and its recovery times until the first read pick.

.. list-table::
   :header-rows: 1

   * - case
     - what it sets up
   * - ``two_reads``
     - read A to die 3 and then read B to die 0, both held by the flush's
       recovery after ``rst_core_n`` and eligible in the same cycle: A must
       be issued first
   * - ``read_fill``
     - 32 reads, one to each tile pair with die 3's last, and 8 younger reads
       to die 0, all behind the same recovery; each younger read takes the
       entry of an early pick and sits beside older reads in later entries
   * - ``write_fill``
     - the same with writes behind the flush's busy time, ``T_WRITE`` 2, every
       line complete before the first pick
   * - ``random_0`` to ``random_2``
     - 300 reads and writes each over all 64 partitions, half of them to six
       chosen ones, writes to four lines a partition, beats delayed up to 12
       ``clk_h`` cycles; register defaults, then random times, latency, die
       limit and watermark

``AGE_LIMIT`` is 0 throughout. You run it with ``make pick-order-test``, in
both simulators at 1.111 and 1.000 ns (``+period_ns``). Each run prints a line
per case and ends with ``pick order test: N picks checked, N picks
unchecked, N failures``. ``make pick-order-test-selftest`` applies
``tests/cases/pick_by_group.patch`` to a copy of the RTL, a picker that takes
the first group of eight window entries with an eligible entry whatever the
age of the others, and passes only when every run fails on a pick-order
check.

Run ``pick-order-4583759`` (commit 4583759, from an empty build folder for the
test) gave these figures. A run simulates about 10,900 core cycles in under
1 s, and each target took under 30 s with the build.

.. list-table::
   :header-rows: 1

   * - variant
     - simulator
     - picks checked
     - unchecked
     - failures
   * - RTL, 1.111 and 1.000 ns
     - Verilator
     - 980
     - 2
     - 0
   * - RTL, 1.111 and 1.000 ns
     - the other simulator
     - 982
     - 0
     - 0
   * - mutant, 1.111 and 1.000 ns
     - Verilator
     - 982
     - 0
     - 112, all pick order
   * - mutant, 1.111 and 1.000 ns
     - the other simulator
     - 982
     - 0
     - 137, all pick order

The two simulators draw different random traffic from the same seed. On the
mutant the first failures are in ``read_fill`` and ``write_fill``, where the
eight younger commands to die 0 leave before the older ones to dies 1 to 3.
A picker ordered by die instead, tried by hand, failed ``two_reads`` too. By
hand on the same commit, seeds 2 to 40 with six random rounds each passed on
the RTL in Verilator at 1.000 ns, 72,546 picks checked and 852 unchecked. The
RTL never failed the check.

Not covered: aging and the reserved pairs, the even-cycle rule (the bench does
not see the block's numbering of data cycles, though it holds every read of a
cycle alike), forwarded reads and write after read (reads and writes never
share a line), resets under traffic and ``rst_h_n``, and the netlists. CI and
the sign-off command do not run the test.

Reset tests
-----------

Three benches of their own check the reset rules that the locked bench
cannot reach: the reset sequence when its registers see an assertion at
different edges, the stop at the ports for every reset and phase, and the
ready outputs under ``rst_h_n``. ``make reset-tests`` runs them on the RTL of
``design.json`` in the simulator, and ``make reset-tests-selftest`` runs them
on copies of the RTL with the release 1.5 behaviour put back by a patch, on
which each must fail for its own reason. CI runs both.

Clock race. The clock unit is synthesized alone to generic gates and
simulated with the bench's own models of those cells
(``tests/bench/clock_race_tb.sv``, ``tests/bench/generic_cells.sv``). Every
flop starts at a random value, and the flops whose instance name matches one
of 14 patterns (none, all, the state, count, stop, flush, hold, resetting,
stretch, sampling and synchronizer flops, and the inverses of three of them)
see their D input 60 ps late. Each reset is asserted in a core cycle of each
phase, 5, 25, 45, 80, 400 and 1000 ps before the cycle's end, and held for 12
or 40 cycles, 1,008 cases in all. Sampled 20 ps before each edge, the test
requires ``pick_hold`` and ``req_stop`` to rise together in the stop cycle,
``req_flush`` and ``resetting`` to rise at the first cycle at or after the
stop cycle plus 20 that follows a phase 0 or 2 cycle, a flush of at least 4
cycles that ends after a phase 0 or 2 cycle and not before the release, no
stop in the hold, a hold of exactly 96 cycles and the bench's own phase
count. The stop cycle is the cycle after the assertion, or the one after that
when the sampling flop is delayed and the assertion comes within 60 ps of the
edge, which the specification allows (Resets). The whole sequence must then
move with it. Its self-test patch ``tests/cases/clocks_reset_unsampled.patch``
puts back the clock unit of release 1.5.

Reset stop (``tests/bench/reset_stop_tb.sv``) reuses the locked bench's
package, host and AXI4-Lite drivers, media model and ``div_sync`` assertion.
Reads to random partitions keep the picker picking once per ``clk_dfi``
cycle. Each reset is asserted in a core cycle c of each phase, at 10, 50 and
90% of the cycle, and held for 8 cycles, 36 cases. No read may be picked from
cycle c+1 until ``host_cmd_ready`` returns (the pick cycle is the slot time
less five), ``host_cmd_ready`` must be low at every ``clk_h`` sample from the
second ``clk_h`` edge after the stop cycle to c+25, and no new line may start
on ``host_rdata`` from the first ``clk_h`` edge after the stop. Every case
had a pick in the 8 cycles before the assertion. Its self-test uses the same
patch, on which ``rst_h_n`` fails 6 of 12 cases (picks at c+1 or c+2 in
phases 1 and 2) and ``rst_dfi_n`` 12 of 12 (``host_cmd_ready`` high and a new
line 4 or 5 core cycles after the assertion).

Reset ready (``tests/bench/reset_ready_tb.sv``) has its own host and
AXI4-Lite masters. At every ``clk_h`` edge while ``rst_h_n`` is low, and up to
the second ``clk_h`` edge after its release, all five ready outputs must be
low and no handshake may take place. Sixteen cases offer an AXI4-Lite write
or read of ``WRITE_WATERMARK`` 50 ps after a ``clk_h`` edge of each phase,
with ``rst_h_n`` falling 0.3, 0.8, 1.3 or 1.9 ns later, and hold the access
through the reset. It must complete with OKAY within 400 core cycles of the
release, and a read must then give the written value or the default. Two
cases offer an access in the first ``clk_h`` cycle after the release. Twelve
cases owe four write beats with every master offering and let ``rst_h_n``
fall in either core cycle of a ``clk_h`` cycle of each phase, at 20, 60 or
90%. Its self-test patch ``tests/cases/readies_registered.patch`` puts back
the registered readies of release 1.5, on which 30 of 31 cases fail with
readies high and handshakes taken under the reset and write responses
missing.

On run ``reset-tests-0dc19db`` (commit 0dc19db) the three benches passed
1,008, 36 and 31 cases on the RTL in 1.0, 1.5 and 0.2 s, and each failed on
its patch. On the mended RTL 144 clock race cases stopped one cycle late, all
with the sampling flop delayed and the assertion within 60 ps of the edge.
The benches run in the simulator only, not in Verilator. The clock race
test matches its delay patterns on register names, so a pattern that matches
no name behaves like the empty one. With the read backlog the stop test sees
picks mostly in the first cycle of each group, so a late pick in phases 0 to
2 is caught only where a pick falls there.

Aged wait test
--------------

The wait bounds of the specification (Picking) have a bench of their own,
``tests/bench/aging_tb.sv``, which reuses the locked bench's package, drivers,
media model and ``div_sync`` assertion like the pick-order test. ``make
aging-test`` runs it in Verilator and in the other simulator at
``WINDOW_DEPTH`` 32 and 16. A read's wait is measured from its acceptance to
its slot time and must stay within the read bound plus 8 cycles: the 3 in
which an idle read reaches its window (the idle read latency of 8 less the 5
from pick to slot) and the 5 from pick to slot. A write's wait is measured
from its second beat to its slot time and must stay within the write bound
plus 5, since the ports do not show when its line counts as complete.

.. list-table::
   :header-rows: 1

   * - case
     - what it sets up
   * - ``read_behind_50_writes_age_8``
     - ``AGE_LIMIT`` 8, a stream of writes to partition 41 kept 50 deep, and
       one read of another line of 41 sent 3,000 core cycles in
   * - ``read_behind_16_writes_age_64``
     - the same with ``AGE_LIMIT`` 64 and 16 writes, below the watermark
   * - ``writes_behind_reads_age_8`` and ``_age_2``, with and without
       ``_spread_3``
     - writes to a tile pair behind a stream of reads to both of its
       partitions, the case of review entry S4, with and without reads to
       other pairs
   * - ``fresh_reads_beside_aged_partition_8``, ``_9``, ``_42``, ``_43``
     - ``WINDOW_DEPTH`` - 1 reads of one partition held by its recovery
       (``T_WRITE`` and ``T_WTR`` 255) and aged (``AGE_LIMIT`` 1), and fresh
       reads to each of the 31 other tile pairs taking the free entry one at
       a time: each must reach the media exactly 8 core cycles after its
       acceptance, the idle read latency; a second sweep covers the entry
       that the first left free
   * - ``write_behind_turn``
     - the pair's reads, aged with the turn, behind older reads to other
       pairs while a write of the pair waits in write-first mode, at the
       defaults and with ``T_READ``, ``T_WRITE`` and ``READ_LATENCY`` 3,
       ``T_WTR`` 0 and ``AGE_LIMIT`` 2

``make aging-test-selftest`` applies ``tests/cases/aging_without_turn.patch``,
which puts back the rule of release 1.5 (a ready aged write closes its pair to
every read, no turn), and passes only when every run fails on the read bound.
It also applies ``tests/cases/aged_partition_stuck.patch`` (read entry 6
counted as holding pair 11 in the even partitions' aged bits) and passes only
when every run fails on a fresh read. On that copy every run of run
``aging-1ee40fa`` failed 40 fresh read checks, the reads to pair 11 waiting
well past the idle latency of 8. Fresh writes beside aged reads are not checked, because no
exact idle write latency is specified and long write times clash with the
sweep. The second sweep relies on the entry that the first left free being
the one that the last read takes, which the specification does not state.

Run ``aging-1ee40fa`` (commit 1ee40fa) gave these waits, the same in both
simulators except where two figures are given. The bounds differ between the
depths by the older-read term.

.. list-table::
   :header-rows: 1

   * - case
     - depth 32: wait / bound
     - depth 16: wait / bound
   * - read behind 50 writes, ``AGE_LIMIT`` 8
     - 204 / 944
     - 204 / 816
   * - read behind 16 writes, ``AGE_LIMIT`` 64
     - 1,078 / 1,840
     - 1,078 / 1,712
   * - writes behind reads, ``AGE_LIMIT`` 8, with and without spread
     - at most 170 / 813
     - at most 170 / 685
   * - writes behind reads, ``AGE_LIMIT`` 2, with and without spread
     - at most 150 / 717
     - at most 150 / 589
   * - write behind the turn, register defaults
     - at most 176 / 813
     - at most 176 / 685
   * - write behind the turn, short times
     - 142 and 148 / 373
     - 78 and 84 / 245
   * - fresh reads beside aged reads, 8 sweeps
     - 31 of 31 at 8 in every sweep
     - 31 of 31 at 8 in every sweep

On the patched copy the read was not on the media 1,888 and 3,680 core
cycles after its acceptance, twice its bound, in every run. Before the
bounds counted the older reads (review entry M2), and before write-first mode
left out the writes that a turn closes (M7), the write behind the turn with
short times waited 225 and 231 cycles against a bound of 125 at a depth of
32, which confirmed M2. The read cases do not push the read bound, and no search for a case
that exceeds it was made. The writes of the stream are 96 core cycles apart
at the media.

Write completion test
---------------------

The specification's table of delays (Picking) gives the delay from the
``clk_h`` edge that takes a write's second beat, while no older beat waits to
be written, to the first cycle in which the write counts its line as
complete: exactly 5 core cycles when the edge starts a ``clk_h`` phase 1
cycle and exactly 7 when it is a ``clk_dfi`` edge. The locked bench checks no
such delay: it checks the data and the media rules, which hold as well when a
line completes a few cycles late, so a fault that only holds a write beat in
the staging passes all 12 runs. The write completion test,
``tests/bench/write_complete_tb.sv``, checks the delay at the ports. It
reuses the locked bench's package, drivers, media model and ``div_sync``
assertion like the pick-order test, and reaches nothing inside the block.
``make write-complete-test`` runs it in Verilator and in the other simulator
at core periods of 1.111 and 1.000 ns.

A command is picked in the first core cycle in which it is eligible, and its
slot time is its pick plus five. When the line's completion is the last of a
write's eligibility conditions to be met, its slot time therefore comes
exactly 10 or 12 core cycles after the edge that takes its second beat. The
bench sets that up in rounds. Each round sends two writes, W1 and W2, to
different dies and tile pairs, back to back with nothing else queued, so the
block owes four beats at once. W1's first beat is offered 8 or 9 ``clk_h``
cycles after its command, so that both commands are long in their windows
and the beat is taken at a ``clk_dfi`` edge. W1 is then the oldest write,
its tile pair idle and recovered, its die below ``DIE_WRITE_LIMIT`` and its
data cycle free, and W2 is the same once W1 is picked a ``clk_dfi`` cycle
before it. Both writes must reach the media and both lines must land with
the data of their beats.

Whether an older beat still waits is taken from the ports by the rule of the
specification (Host link credits) that a beat goes into the write buffer at
the host-side edge of its half, one beat at a time in order. The table's 5
and 7 place the second half's host-side edges at ``clk_dfi`` edges, and so
the first half's at the edges that start phase 1 cycles. The bench places
each beat at the first such edge of its half after its transfer and after
the beat before it, and checks a write only when its first beat is placed
no later than the edge that takes its second.

.. list-table::
   :header-rows: 1

   * - sweep
     - beats
     - checked
   * - A, 256 rounds
     - all four back to back; W1's and W2's second beats at phase 1 edges
     - W1 and W2, 10 core cycles each
   * - B, 64 rounds
     - one idle ``clk_h`` cycle between W1's beats, its second beat at a
       ``clk_dfi`` edge; W2's first beat then still waits when its second is
       taken
     - W1 only, 12 core cycles

Rounds start 101 ``clk_h`` cycles apart, an odd number, so sweep A places
W1's first beat at every ``clk_dfi`` edge modulo 256 ``clk_h`` cycles from
the reset. A fault that shows only at some values of a count of ``clk_h``
cycles whose period divides 256 therefore meets each of those values in some
round. The first round starts 300 core cycles after
``host_cmd_ready`` returns from the power-up reset, past the 255 in which the
flush keeps every tile pair busy.

``make write-complete-test-selftest`` applies
``tests/cases/mutant_write_slot_count.patch``, in which the host link's count
of write slots that owe beats adds two in every ``clk_h`` cycle
(``{6'd1, write_slot_push}`` for ``{6'd0, write_slot_push}`` in
``rtl/mps_host_link.sv``, line 237). The count then passes through 0 at some
edges while slots are owed, and a beat that waits on it is held for two
``clk_h`` cycles. The locked bench's 12 runs pass on that copy. The
self-test passes only when every run fails on a write completion check.

In CI on a clean clone of commit 093243c (run record Write completion
test) both simulators gave the same figures at both periods: 576 delays
checked in 320 rounds, 512 of 10 core cycles after a phase 1 edge and 64 of
12 after a ``clk_dfi`` edge, no failure, 3 to 4 s a run. On the patched copy
every run failed the same 8 W1 delays of sweep A, rounds 44, 63, 108, 127,
172, 191, 236 and 255, each 14 core cycles against 10: two rounds in every
64, so a sweep of fewer than 45 rounds would not see the fault.

The test leaves out forwarded reads, which the table says add 4 cycles
each while they hold the host side of the write buffer, beats offered with
longer or random gaps, writes behind other traffic, resets during the
rounds, and the window depth of 16. W2 is not checked in sweep B.
