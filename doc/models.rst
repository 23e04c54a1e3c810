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
       breaks a rule or a wait fails its check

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
watermark with the even-cycle rule, aging with its turns, and the write-first
mode. The line match works from the state at the start of its cycle and treats
the registered pick as no longer queued.

Reads and writes age alike in their windows. An aged read, or an aged write
that is ready, reserves its tile pair, and a reserved pair takes only aged
commands. Where aged reads and ready aged writes wait for one pair, they take
turns. Each partition has a turn bit, which a write pick sets for both
partitions of its pair and a read pick clears for its own partition. An aged
read is closed while its partition lacks the turn and a ready aged write waits
for its pair. The aged writes to a pair are closed while an aged read of a
partition with the turn waits for it. The picker is in write-first mode while
the write queue is above the watermark, or while a ready aged write waits whose
pair no read's turn closes. In that mode it takes a write whenever one is
eligible and lets reads claim only even data cycles.

The flops of the picker loop are built as the specification gives them. The
busy, die and bus bits are computed one cycle ahead from the timers, counts and
ring as the bookkeeping of that cycle leaves them, and updated from the grant.
Recovery, write readiness, the aged reads of each partition and the ready aged
writes of each pair are registered from the state of the cycle before. The
closing bits are registered from those aged bits and the turns of the same
cycle, and the turns follow the registered pick. A pick in core cycle g
therefore acts on the picks of cycle g + 3 and later, as in the picker. The
mode bit is registered from the pairs of ready aged writes less the pairs
closed to writes, and acts one cycle after them. Each closing bit is set only
while an aged command that it can hold back is in the window.

The model keeps turn bits only for the partitions that can meet a ready aged
write and a queued read (``keeps_turn``), which are the partitions with a line
in a pair with two or more lines. A pair with one line never holds both,
because a write waits for the older reads of its line and a younger read is
forwarded. In both placements only the partitions of pair 0 that hold a line
have turn bits.

.. list-table::
   :header-rows: 1

   * - size or register
     - value
   * - lines
     - 3, with lines 0 and 1 in partition 0 and line 2 in partition 2
       (``picker``), or line l in partition l (``picker-pair``)
   * - lines that take writes
     - 0 and 2 (``picker``), 0 and 1 (``picker-pair``)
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
* the write wait bound, for a ready write at the head of its window, whatever
  reads come,
* the read wait bound, for the read at the head of its window, whatever writes
  come.

Both wait bounds take the terms of the specification (Trieste-MPS
specification, Picking) with the model's registers and an age step of 4 core
cycles. The model leaves out the last term, 8 x (``WINDOW_DEPTH`` - 1), which
would add 8 core cycles at its window of 2, so its checks are stricter than the
specification. The write wait bound is

   (1 + 1) x 4 + (3 + 1) + 2 x (2 + 16) + max(2, 3, 4 x 3) + 3 + 16 = 79

core cycles, and the read wait bound is

   (1 + 1) x 4 + 2 x (3 + 1 + 2 + 16) + max(2, 3, 4 x 3) + 3 + 16 = 83

core cycles. Each wait is counted in the ``clk_dfi`` cycles that end while the
command waits, to within one of them. The write check therefore fails on every
wait of 84 core cycles or more and on none of 80 or fewer (20 ``clk_dfi``
edges), and the read check fails on every wait of 88 or more and on none of 84
or fewer (21 edges). The read wait is counted only while no write to another
tile pair is ahead of the writes to the read's own pair in the write window,
which is the condition of the read bound. The specification gives the bounds
for ``T_READ`` and ``T_WRITE`` of 3 or more, and the model passes them with its
``T_READ`` of 2 as well.

Cover statements show that each case the checks are for is reached. There are
16 of them, for instance a write waiting on a read link, an aged read and a
ready aged write waiting for one pair, an aged read with the turn closing its
pair to a ready aged write, an aged read without the turn waiting for one, an
aged read picked while a ready aged write waits for its pair, an aged write
waiting for an older read of its own line, the die limit holding back a ready
write, and a ready aged write below the watermark holding a read to an even
data cycle.

The model has three lines, one fewer than before writes aged, and writes go to
two of them, to keep every run within the time limit. Before writes were
limited to two lines, the ``picker`` placement had 15.7 million states, and
the ``picker-pair`` placement had about 25 million and ran for more than
300 s. Every cover is still reached in both placements.

In the ``picker`` placement line 1 takes reads only, so every write to pair 0
goes to line 0. Two unlinked writes to one partition never occur, so at most
one write to each tile pair is ready at a time, and ready writes to one pair
never compete. The placement still covers a read of line 1 right after a write
to line 0 (recovery), read-to-write and write-to-write links, the die limit,
forwarding, and the write-first mode across the two pairs.

In the ``picker-pair`` placement line 2 takes reads only, so no write goes to
pair 1, and the turns of pair 0 never meet a write to another tile pair. This
placement does not cover a write to another pair picked while pair 0 is closed
to writes, nor the die limit and the order between writes to two pairs. The
``picker`` placement covers those.

The model also leaves out the arrival list (the window holds the whole queue),
resets, the host side of the slots (a read slot is freed at its bookkeeping,
and a write slot once its forwarded reads are done) and more than one die. Its
read latency is odd, so the case in which a write is held off by reads to its
own tile pair is shown with the reference model instead (see below).

Results
-------

These figures come from the runs of commit ``cd21bc8``, made with
``make -C model model`` and ``make -C model selftest`` on four threads while
the machine was loaded. Every check passed and every cover was reached.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time
   * - ``messages``
     - 14,386,666
     - 190 s
   * - ``picker``
     - 6,486,704
     - 78 s
   * - ``picker-pair``
     - 6,201,108
     - 73 s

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
     - forwarded from a freed write slot, or write-wait counts match the links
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
   * - ``picker-fault8``
     - a ready aged write closes its pair to every read and no turns are
       kept (the rule of release 1.5)
     - read waits past the read wait bound
   * - ``picker-fault9``
     - a read pick leaves its partition's turn set
     - ready write waits past the write wait bound

The first error that the verifier reports for ``picker-fault1`` varies
between runs on four threads, and either of the two in the table can appear.
The message variants fail within 458 to 552,028 states and 2 s, and
``picker-fault1``, ``-fault2``, ``-fault3`` and ``-fault5`` within 450 to
72,076 states and 1 s. The other picker variants fail deep in the state
space.

.. list-table::
   :header-rows: 1

   * - variant
     - states
     - run time
   * - ``picker-fault4``
     - 4,735,876
     - 55 s
   * - ``picker-fault6``
     - 6,724,030
     - 81 s
   * - ``picker-fault7``
     - 11,266,223
     - 132 s
   * - ``picker-fault8``
     - 9,975,732
     - 123 s
   * - ``picker-fault9``
     - 8,705,224
     - 104 s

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
watermark with the even-cycle rule, aging of reads and writes with the turns
and the write-first mode, the pick-to-slot mapping and the reset sequence. The
picker's flops, the turns and the mode follow the picker model. The host link
is modelled at its ports (one command per ``clk_h`` cycle, write beats at one
per ``clk_h`` cycle, one returned line per two ``clk_h`` cycles). The host side
latencies that the specification leaves to the design are fixed. A line counts
as complete 4 core cycles after its second beat, a read slot is freed 8 core
cycles after its line starts to return, and a write slot 2 core cycles after
its data cycle.

A reset stops the picker, drains for 20 core cycles, flushes for 4, and holds
for 96. The flush clears the request state and the turn bits, and loads every
busy timer for 255 core cycles and every recovery timer for 510. A host reset
also returns the registers to their defaults.

Every run checks its picks against the busy, recovery, die and bus rules and
against the order of same-line commands. The wait bounds that the model prints
and compares against leave out the term 8 x (``WINDOW_DEPTH`` - 1) of the
specification, as the picker model does, so they are 248 core cycles tighter
at a window of 32. The sustained workload is two reads to one write, uniform
over the 64 partitions, at the register defaults, with the host offering a
command in every ``clk_h`` cycle. Measurement starts 1,000 ``clk_dfi`` cycles
after ``host_cmd_ready`` first falls and lasts 8,000 ``clk_dfi`` cycles
(seed 1).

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

A short ``AGE_LIMIT`` costs bandwidth, because aged writes then put the picker
in write-first mode well below the watermark. The turns first made this worse.
A ready aged write whose pair a read's turn closed still held the picker in
write-first mode, so reads left odd bus cycles empty that no write could take.
Write-first mode now comes only from ready aged writes whose pair no turn
closes (design review, M7), which recovers the loss. With a window of 32, seed
1 and only ``AGE_LIMIT`` changed (``--age-limit 8 --windows 32``), the model
gives these figures. The GB/s and queued writes are those of the current rule.

.. list-table::
   :header-rows: 1

   * - ``AGE_LIMIT``
     - bus use before the turns
     - bus use with turns and the earlier mode
     - bus use now
     - GB/s
     - queued writes, mean and largest
   * - 8
     - 94.41%
     - 88.16%
     - 93.90%
     - 13.52
     - 11.8, 31
   * - 16
     - 98.55%
     - 96.86%
     - 98.47%
     - 14.18
     - 20.7, 47
   * - 24
     - 99.76%
     - 99.26%
     - 99.94%
     - 14.39
     - 31.8, 50
   * - 32
     - 100.00%
     - 100.00%
     - 100.00%
     - 14.40
     - 41.0, 56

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

Aging bounds how long reads can hold off a write. Under the rules before
aging, a write behind a steady stream of reads to its own tile pair waited
without end with ``T_READ`` of 23 and a watermark of 0, and with ``T_READ`` of
24 and a watermark of 40. Now the write ages, reserves its pair, and is picked.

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
every bus cycle, is picked well within the model's write bound. Without the
write-first mode for a ready aged write, the model does not pick that write in
40,000 core cycles.

.. list-table::
   :header-rows: 1

   * - ``AGE_LIMIT``
     - write picked after it turned ready (core cycles)
     - model's write bound
   * - 8
     - 164
     - 560
   * - 16
     - 292
     - 688
   * - 24
     - 420
     - 816
   * - 32
     - 548
     - 944
   * - 64
     - 1,060
     - 1,456

Crowded partitions
~~~~~~~~~~~~~~~~~~

With ``AGE_LIMIT`` of 8, the model runs one read of partition 0 behind 50
queued writes to it, and two writes to partition 0 behind 50 queued reads of
it. Each case also runs under a broken rule, which must starve its command.
The ``turns`` argument of the scheduler selects the rule (``"off"`` for the
rule of release 1.5, ``"held"`` for reads that keep the turn). The command
exits with status 1 if a wait passes its bound or a broken rule picks its
command within the bound.

.. list-table::
   :header-rows: 1

   * - case
     - rule
     - picked after (core cycles)
     - model's bound
   * - one read behind 50 writes, from its window entry
     - turns
     - 234
     - 688
   * - one read behind 50 writes, from its window entry
     - no turns (``"off"``)
     - not picked in 20,000
     - 688
   * - the later of two writes behind 50 reads, from its readiness
     - turns
     - 296 (300 with the earlier write-first mode)
     - 560
   * - the later of two writes behind 50 reads, from its readiness
     - reads keep the turn (``"held"``)
     - not picked in 20,000
     - 560

The specification's read bound for the first case is 936 core cycles.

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

Known gaps
----------

The self-test runs the picker variants in the ``picker`` placement only, and
only that placement catches variants 8 and 9 with a check. In the
``picker-pair`` placement variant 9 passes (4,434,848 states). Variant 8 breaks
no check there either (6,260,826 states), and the verifier reports an error
only because the cover of an aged read with the turn closing its pair is not
reached.

The picker model does not tell the current write-first mode from the earlier
one, in which every ready aged write held the picker in the mode. No cover or
broken variant separates the two, and only the reference model's bus use at a
short ``AGE_LIMIT`` shows the difference.

The message model takes 190 s of its time limit of 300 s on a loaded machine,
so it has the least margin of the three runs. How much room the wait bounds
leave in the current picker model has not been measured.
