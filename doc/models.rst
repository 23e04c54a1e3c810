Trieste-MPS models
==================

Two small models check the rules that keep requests in order. The message
model follows every request through the queues, the line buffers, the host link
and the media, message by message, and times the writes of one partition
across resets. The picker model runs the picker pipeline cycle by cycle with
all its tables. Both are written in Murphi and checked exhaustively with rumur
at the smallest sizes at which requests collide. A cycle-level reference model
of the whole scheduler, in Python, gives the throughput and latency figures.

Running the models
------------------

You need rumur (the Debian package ``rumur``), a C compiler and Python 3.
Everything is built in ``build/model/``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -C model model``
     - builds and checks the message model and the picker model in its two
       line placements (``picker`` and ``picker-pair``), prints each result
       with its state count and run time, and fails if a model finds an error
       or runs for more than 300 s
   * - ``make -C model selftest``
     - checks every deliberately broken variant and fails if any of them passes
   * - ``make -C model reference``
     - runs the reference model, prints its figures, and fails if a pick
       breaks a rule

The verifiers are compiled with ``-O2 -mcx16`` and run on ``THREADS`` threads,
four unless you set it (``make -C model model THREADS=3``). Each model keeps
fields undefined while they are idle (a free slot, an empty stage), so that
states differ only where it matters, and reading an undefined field is an
error.

Message model
-------------

``model/messages.m`` holds the requests as the units exchange them: host
commands and write beats, slot allocation with the lowest free slot first, the
line match with its links and pending-forward counts, the forwarding queue, the
line-complete and sent events, the picker, the media with its command order,
the read buffer, the return list and the line in progress on ``host_rdata``.
Each event between units has one entry in flight and arrives after any delay.
Every receiver checks that the event is one its slot state expects.

Resets are part of every run. A core reset or a host reset can come at any
point of the traffic, up to two in a run. Each stops the picker, drains the
writes that were already picked, flushes, and holds. The transaction layer
forgets its reads at the reset but keeps sending the beats it owes, except
after a host reset. The host link then discards the beats of flushed writes.

Both lines lie in one partition, and the model times its writes in ticks. A
write pick loads the picker's busy and recovery timers from the timing
registers and starts the media's own busy and recovery times, which are the
programmed ones. A write waits for the busy timer and a read for both timers.
A host reset returns the registers to their defaults while the media keeps its
times, and the flush loads the longest times that the registers can hold. Time
passes only while a queued command waits for a timer, because ticks spent
elsewhere would only shorten what the media still needs when the reset comes.

.. list-table::
   :header-rows: 1

   * - size or time
     - value
   * - lines
     - 2, in one partition
   * - read slots, write slots
     - 2, 2
   * - forwarding queue
     - 2 entries
   * - resets in one run
     - up to 2
   * - ``T_WRITE``, ``T_WTR`` of the media
     - 2, 1 ticks
   * - ``T_WRITE``, ``T_WTR`` after a host reset
     - 1, 0 ticks
   * - flush loads, busy and recovery
     - 2, 3 ticks

The data check marks one write of the run, chosen anywhere, and every other
write carries a plain line. Each half line is checked on its own, so a line
that mixes the beats of two writes is caught. The model checks that

* a slot or buffer line is never taken while beats, a forwarded read, the media
  or an event still refers to it,
* every read returns the line of the last write to its line accepted before
  it, and a line cut by a flush still returns its own data,
* same-line commands reach the media in acceptance order, less the forwarded
  reads,
* no command reaches the media before the busy time, or a read before the
  recovery time, that the media was programmed with has passed since the
  last write, across any reset,
* the write-wait counts and the pending-forward counts agree with the links
  and the forwarding queue in every state,
* the owed-beat count agrees with the beats the host still owes,
* from every state, a state with all requests finished can be reached without
  a further reset, and no state is stuck.

The model leaves out the rest of the timing. The picker may take any queued
command whose dependencies and timers allow it. A read holds its partition for
less than one tick, so only writes load the timers. A command is matched as it
is accepted, with a credit margin of one slot and one forwarding entry. The
drain and the hold are taken as their timing guarantees, so the flush starts
only after every picked write has sent its line, and the hold ends only after
every read sent before the flush has returned or been dropped. No tick passes
from a reset to the end of its hold, which is the worst case for the flush
loads. The owed-beat count is bounded at four beats. Reserved
opcodes, the AXI4-Lite slave and the registers other than ``T_WRITE`` and
``T_WTR`` are not modelled.

After a host reset, software must write the timing registers again before it
sends commands, and the model's host does so as soon as nothing is queued and
no reset sequence runs. Without that step the picker times new commands with
the defaults, and the model finds a read that reaches the media two ticks early.
A write accepted in the hold is picked with the default times once the flush
loads have run out, and the read of its partition that follows it is picked
one tick later, while the media still needs two ticks of recovery. The
specification does not yet ask software for that step.

Picker model
------------

``model/picker.m`` runs one rule per core cycle. The environment may offer a
command in phases 0 and 2 and may complete a write line or finish a forwarded
read in the same phases. The model holds the read and write windows in age
order, the command pipeline (decode, match, insert), the registered pick and
its bookkeeping one cycle after the grant, the busy and recovery timers, the
die count, the reservation ring and its two bus bits per pick group, the
watermark with the even-cycle rule, and aging. The line match works from the
state at the start of its cycle and treats the registered pick as no longer
queued.

Reads and writes age alike in their windows. An aged read, or an aged write
that is ready, reserves its tile pair. A pair with a ready aged write is
closed to every read, and takes only its aged writes. A pair with aged reads
alone takes only those reads. The picker is in write-first mode while the
write queue is above the watermark or a ready aged write waits. In that mode
it takes a write whenever one is eligible and lets reads claim only even data
cycles.

The flops of the picker loop are built as the specification gives them. The
busy, die and bus bits are computed one cycle ahead from the timers, counts and
ring as the bookkeeping of that cycle leaves them, and updated from the grant.
Recovery, write readiness and the pairs of aged reads and of ready aged writes
are registered from the state of the cycle before. The mode bit for a ready
aged write is registered from those pairs, so it acts one cycle after them.

.. list-table::
   :header-rows: 1

   * - size or register
     - value
   * - lines
     - 3, with lines 0 and 1 in partition 0 and line 2 in partition 2
       (``picker``), or line l in partition l (``picker-pair``)
   * - tile pairs, dies
     - 2 (partitions 0 and 1, and partition 2), 1
   * - read slots, write slots, window
     - 2, 2, 2
   * - forwarding entries
     - 1
   * - ``T_READ``, ``T_WRITE``, ``T_WTR``
     - 2, 3, 1
   * - ``READ_LATENCY``, ring
     - 3, 6 ``clk_dfi`` cycles
   * - ``DIE_WRITE_LIMIT``, ``WRITE_WATERMARK``
     - 1, 1
   * - ``AGE_LIMIT``
     - 1, with one age step per ``clk_dfi`` cycle in place of 16 core cycles

Reference counters, kept apart from the picker's own state, check every grant
for

* the busy rule per tile pair, the recovery rule per partition and the die
  write limit, between pick cycles,
* one line per ``clk_dfi`` cycle on the media bus,
* same-line commands picked in acceptance order, and a forwarded read served
  from the youngest write to its line accepted before it while that write's
  slot is still held,
* write-wait counts that never underflow and agree with the links in every
  state,
* a pick within 4 core cycles whenever the timers and the ring are idle and the
  window holds ready work, so no count, readiness bit or reservation sticks,
* a write picked within 6 ``clk_dfi`` cycles while the write queue is above the
  watermark and a write in the window is ready, under any stream of reads,
* the write wait bound: a ready write at the head of its window is picked
  within the bound of the specification, whatever reads come.

With the model's registers and age step the write wait bound is
(1 + 1) x 4 + max(2, 3, 4 x 3) + 3 + 16 = 39 core cycles. The wait is counted
in the ``clk_dfi`` cycles that end while the write waits, so the check fails
on every wait of 44 core cycles or more and on none of 40 or fewer.

Cover statements show that each case the checks are for is reached, for
instance a write waiting on a read link, an aged read and a ready aged write
reserving their pair together, an aged write waiting for an older read of its
own line, the die limit holding back a ready write, and a ready aged write
below the watermark holding a read to an even data cycle.

The model has three lines, one fewer than before writes aged, to stay within
the time limit. The ``picker`` placement keeps two lines of one partition,
which a read needs to follow a write to its partition at once. The
``picker-pair`` placement uses both partitions of pair 0 instead. The model
leaves out the arrival list (the window holds the whole queue), resets, the
host side of the slots (a read slot is freed at its bookkeeping, and a write
slot once its forwarded reads are done) and more than one die. Its read
latency is odd, so the case in which a write is held off by reads to its own
tile pair is shown with the reference model instead (see below).

Results
-------

These figures come from ``make -C model model THREADS=3`` on commit
``c4a0986``. Every check passed and every cover was reached.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time
   * - ``messages``
     - 14,386,666
     - 159 s
   * - ``picker``
     - 15,129,490
     - 164 s
   * - ``picker-pair``
     - 13,715,963
     - 141 s

The write wait bound has room in the model. With the count lowered from 10 to
5 ``clk_dfi`` cycles, the ``picker`` run still passes, so no ready write waits
more than 23 core cycles. With 3 it fails. The run with ``READ_LATENCY`` of 4,
made before writes aged, has not been repeated.

Self-test
---------

Each model has a constant ``FAULT``, 0 in the design. ``make -C model
selftest`` copies the model with each other value into ``build/model/``,
checks that the edit took, and expects the verifier to report an error. The
picker variants use the ``picker`` placement.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - error reported
   * - ``messages-fault1``
     - a line cut by the flush still reports its done event
     - forward done for a slot with no pending forward
   * - ``messages-fault2``
     - the host link starts lines between the stop and the end of the flush
     - line returned for a read the host no longer tracks
   * - ``messages-fault3``
     - the flush leaves the issued bits set
     - issued reads wait for data
   * - ``messages-fault4``
     - a new write does not wait for older reads of its line
     - same-line commands leave out of acceptance order
   * - ``messages-fault5``
     - the hold ends while read data from before the reset is in flight
     - two reads of one slot in flight
   * - ``messages-fault6``
     - the flush forgets the beats owed for flushed writes
     - the host link counts the beats the host owes
   * - ``messages-fault7``
     - the flush loads the timers from the timing registers
     - read sent before the media's programmed times have passed
   * - ``picker-fault1``
     - the line match counts the registered pick as queued
     - forwarded from a freed write slot
   * - ``picker-fault2``
     - at a group boundary a read grant does not clear the next group's write
       bit
     - two commands share a data cycle
   * - ``picker-fault3``
     - the busy bits ignore the bookkeeping of the registered pick
     - tile pair picked while busy after a write
   * - ``picker-fault4``
     - no even-cycle rule
     - ready writes above the watermark are never picked
   * - ``picker-fault5``
     - ``T_WRITE`` of 1 with ``T_WTR`` of 2
     - read picked before write-to-read recovery
   * - ``picker-fault6``
     - a ready aged write below the watermark leaves the picker out of
       write-first mode
     - ready write waits past the write wait bound
   * - ``picker-fault7``
     - an aged write reserves its tile pair before it is ready
     - queued command never picked

Every variant fails within 2 seconds except three picker variants whose
errors lie deep in the state space.

.. list-table::
   :header-rows: 1

   * - variant
     - states
     - run time
   * - ``picker-fault4``
     - 12,371,669
     - 124 s
   * - ``picker-fault6``
     - 14,569,954
     - 150 s
   * - ``picker-fault7``
     - 18,129,181
     - 179 s

``messages-fault7`` fails after a host reset that comes right after a write.
The flush loads the default times of 1 tick, and a read of the partition
accepted after the hold is picked one tick later, while the media still needs
two ticks of recovery. ``picker-fault6`` fails when reads to pair 1 claim
every data cycle below the watermark while a ready aged write to pair 0 waits.
In ``picker-fault7`` a write waits for an older read of its line, ages, and
closes the pair to that read, so neither is ever picked.

Reference model
---------------

``model/mps_model.py`` models the scheduler cycle by cycle from the
specification: both queues of 64 slots, the windows of ``WINDOW_DEPTH`` with
their arrival lists, the command pipeline, the line match with forwarding and
links, the 64 partition timers, the tile pairs, the die counts, the ring, the
watermark with the even-cycle rule, aging of reads and writes with the
write-first mode, the pick-to-slot mapping and the reset sequence. The
picker's flops follow the picker model. The host link is modelled at its ports
(one command per ``clk_h`` cycle, write beats at one per ``clk_h`` cycle, one
returned line per two ``clk_h`` cycles). The host side latencies that the
specification leaves to the design are fixed. A line counts as complete 4 core
cycles after its second beat, a read slot is freed 8 core cycles after its line
starts to return, and a write slot 2 core cycles after its data cycle.

A reset stops the picker, drains for 20 core cycles, flushes for 4, and holds
for 96. The flush clears the request state and loads every busy timer for 255
core cycles and every recovery timer for 510. A host reset also returns the
registers to their defaults.

Every run checks its picks against the busy, recovery, die and bus rules and
against the order of same-line commands. The sustained workload is two reads to
one write, uniform over the 64 partitions, at the register defaults, with the
host offering a command in every ``clk_h`` cycle. Measurement starts 1,000
``clk_dfi`` cycles after ``host_cmd_ready`` first falls and lasts 8,000
``clk_dfi`` cycles (seed 1).

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - media bus use
     - GB/s
     - writes on the bus
     - queued writes, mean and largest
   * - 16
     - 99.98%
     - 14.40
     - 33.4%
     - 42.4, 54
   * - 32
     - 100.00%
     - 14.40
     - 33.4%
     - 42.5, 54
   * - 48
     - 100.00%
     - 14.40
     - 33.4%
     - 42.5, 54

No window entry ages under this workload with ``AGE_LIMIT`` of 64, so the
figures are those of the earlier rules. Seeds 2 to 5 give the same picture:
every ``clk_dfi`` cycle carries a line with windows of 32 and 48, and a window
of 16 loses 2 to 6 cycles in 8,000. The write queue peaks between 54 and 58
entries.

A short ``AGE_LIMIT`` costs bandwidth, because aged writes then put the
picker in write-first mode well below the watermark. With a window of 32,
seed 1 and only ``AGE_LIMIT`` changed (``--age-limit 8 --windows 32``), the
model gives these figures.

.. list-table::
   :header-rows: 1

   * - ``AGE_LIMIT``
     - media bus use
     - GB/s
     - queued writes, mean and largest
   * - 8
     - 94.41%
     - 13.60
     - 10.9, 32
   * - 16
     - 98.55%
     - 14.19
     - 20.6, 46
   * - 24
     - 99.76%
     - 14.37
     - 31.7, 53
   * - 32
     - 100.00%
     - 14.40
     - 40.6, 56

A read accepted into an idle block reaches its slot 8 core cycles after the
``clk_h`` edge that accepted it, in both arrival phases.

The block picks at exactly the distances of the rules (Trieste-MPS
specification, Partition state). Only the reference model picks later,
because it loads its timers at the bookkeeping, one cycle after the grant,
with ``T - 1``. The least distances that the model sees are:

.. list-table::
   :header-rows: 1

   * - between
     - rule and block (core cycles)
     - model
   * - a read and the next command to its tile pair
     - 24
     - 25
   * - a write and the next command to its tile pair
     - 96
     - 97
   * - a write and the next read of its partition
     - 128
     - 130

Writes held off by reads
~~~~~~~~~~~~~~~~~~~~~~~~

Aging bounds how long reads can hold off a write. Under the earlier rules, a
write behind a steady stream of reads to its own tile pair waited without end
with ``T_READ`` of 23 and a watermark of 0, and with ``T_READ`` of 24 and a
watermark of 40. Now the write ages, closes the pair to the reads, and is
picked.

.. list-table::
   :header-rows: 1

   * - case
     - ``T_READ``
     - ``WRITE_WATERMARK``
     - write picked at core cycle
   * - reads to the write's own tile pair
     - 24
     - 0
     - 56
   * - reads to the write's own tile pair
     - 23
     - 0
     - 1,064
   * - reads to the write's own tile pair
     - 24
     - 40
     - 1,056

A write below the watermark behind reads to the other 31 tile pairs, which fill
every bus cycle, is picked 1,060 core cycles after it turned ready in its
window. The bound of the specification is 1,248 core cycles at the register
defaults. Without the write-first mode for a ready aged write, the model does
not pick that write in 40,000 core cycles.

Resets
~~~~~~

The model programs the media and the registers with ``T_WRITE`` of 200 and
``T_WTR`` of 40, picks a write to partition 0, and resets the block in the
next cycle. After the hold, software writes the registers again, and a write
to partition 1 and a read of partition 0 follow. Every pick is checked against
the media's times.

.. list-table::
   :header-rows: 1

   * - reset
     - flush ends after the write
     - write to the pair picked after the flush
     - read of the partition picked after the flush
   * - core reset
     - 25
     - 255
     - 510
   * - host reset
     - 25
     - 255
     - 510

``python3 model/mps_model.py --flush-loads registers`` is the broken variant
that loads the register values at the flush. Its core reset case passes,
since the registers still hold the media's times (write 200 and read 401 core
cycles after the flush), and its host reset case fails with "tile pair busy
rule broken", so the command exits with status 1.
