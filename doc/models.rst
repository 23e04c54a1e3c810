Trieste-MPS models
==================

Two small models check the rules that keep requests in order. The message
model follows every request through the queues, the line buffers, the host link
and the media, message by message. The picker model runs the picker pipeline
cycle by cycle with all its tables. Both are written in Murphi and checked
exhaustively with rumur at the smallest sizes at which requests collide. A
cycle-level reference model of the whole scheduler, in Python, gives the
throughput and latency figures.

Running the models
------------------

You need rumur (the Debian package ``rumur``), a C compiler and Python 3.
Everything is built in ``build/model/``.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -C model model``
     - builds and checks both models, prints each result with its state count
       and run time, and fails if either model finds an error or runs for more
       than 300 s
   * - ``make -C model selftest``
     - checks every deliberately broken variant and fails if any of them passes
   * - ``make -C model reference``
     - runs the reference model and prints its figures

The verifiers run on four threads and are compiled with ``-O2 -mcx16``. Each
model keeps fields undefined while they are idle (a free slot, an empty stage),
so that states differ only where it matters, and reading an undefined field is
an error.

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

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - lines
     - 2
   * - read slots, write slots
     - 2, 2
   * - forwarding queue
     - 2 entries
   * - resets in one run
     - up to 2

The data check marks one write of the run, chosen anywhere, and every other
write carries a plain line. Each half line is checked on its own, so a line
that mixes the beats of two writes is caught. The model checks that

* a slot or buffer line is never taken while beats, a forwarded read, the media
  or an event still refers to it,
* every read returns the line of the last write to its line accepted before
  it, and a line cut by a flush still returns its own data,
* same-line commands reach the media in acceptance order, less the forwarded
  reads,
* the write-wait counts and the pending-forward counts agree with the links
  and the forwarding queue in every state,
* the owed-beat count agrees with the beats the host still owes,
* from every state, a state with all requests finished can be reached without
  a further reset, and no state is stuck.

The model leaves out the timing. The picker may take any queued command whose
dependencies are met. A command is matched as it is accepted, with a credit
margin of one slot and one forwarding entry. The drain and the hold are taken
as their timing guarantees, so the flush starts only after every picked write
has sent its line, and the hold ends only after every read sent before the
flush has returned or been dropped. The owed-beat count is bounded at four beats.
Reserved opcodes, the registers and the AXI4-Lite slave are not modelled.

Picker model
------------

The picker model and the reference model were written while aging applied to
reads alone, and they still model it so. The later rule by which writes age
too, and a ready aged write goes before the aged reads of its pair, is
checked by the bench only (``aging`` run).

``model/picker.m`` runs one rule per core cycle. The environment may offer a
command in phases 0 and 2 and may complete a write line or finish a forwarded
read in the same phases. The model holds the read and write windows in age
order, the command pipeline (decode, match, insert), the registered pick and
its bookkeeping one cycle after the grant, the busy and recovery timers, the
die count, the reservation ring and its two bus bits per pick group, the
watermark with the even-cycle rule, and aging. The line match works from the
state at the start of its cycle and treats the registered pick as no longer
queued.

The flops of the picker loop are built as the specification gives them. The
busy, die and bus bits are computed one cycle ahead from the timers, counts and
ring as the bookkeeping of that cycle leaves them, and updated from the grant.
Recovery, write readiness and the reserved pairs are registered from the state
of the cycle before.

.. list-table::
   :header-rows: 1

   * - size or register
     - value
   * - lines
     - 4, two in partition 0, one in partition 1 (the same tile pair) and one
       in partition 2
   * - tile pairs, dies
     - 2, 1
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
   * - ``READ_AGE_LIMIT``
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
  window holds ready work, so no count or readiness bit sticks,
* a write picked within 6 ``clk_dfi`` cycles while the write queue is above the
  watermark and a write in the window is ready, under any stream of reads.

Cover statements show that each case the checks are for is reached, for
instance a write waiting on a read link, an aged read reserving its pair, the
die limit holding back a ready write and the even-cycle rule holding back a
read.

The model leaves out the arrival list (the window holds the whole queue),
resets, the host side of the slots (a read slot is freed at its bookkeeping,
and a write slot once its forwarded reads are done) and more than one die. Its
read latency is odd, so the case in which a write is held off by reads to its
own tile pair is shown with the reference model instead (see below).

Results
-------

These figures come from ``make -C model model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - run time
   * - message model
     - no error, every cover reached
     - 5,866,316
     - 48 s
   * - picker model
     - no error, every cover reached
     - 20,069,254
     - 148 s

The picker model was also run once with ``READ_LATENCY`` of 4 and a ring of 7
cycles, outside the make target because it takes longer than its limit. It
found no error and reached every cover in 42,893,695 states and 322 s.

Self-test
---------

Each model has a constant ``FAULT``, 0 in the design. ``make -C model
selftest`` copies the model with each other value into ``build/model/``,
checks that the edit took, and expects the verifier to report an error.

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

Every variant fails within a second except ``picker-fault4``, which needs about
14 million states and 100 s.

Reference model
---------------

``model/mps_model.py`` models the scheduler cycle by cycle from the
specification: both queues of 64 slots, the windows of ``WINDOW_DEPTH`` with
their arrival lists, the command pipeline, the line match with forwarding and
links, the 64 partition timers, the tile pairs, the die counts, the ring, the
watermark with the even-cycle rule, aging and the pick-to-slot mapping. The
picker's flops follow the picker model. The host link is modelled at its ports
(one command per ``clk_h`` cycle, write beats at one per ``clk_h`` cycle, one
returned line per two ``clk_h`` cycles). The host side latencies that the
specification leaves to the design are fixed. A line counts as complete 4 core
cycles after its second beat, a read slot is freed 8 core cycles after its line
starts to return, and a write slot 2 core cycles after its data cycle.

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

Seeds 2 to 5 give the same picture: every ``clk_dfi`` cycle carries a line
with windows of 32 and 48, and a window of 16 loses 2 to 6 cycles in 8,000.
The write queue peaks between 54 and 58 entries.

A read accepted into an idle block reaches its slot 8 core cycles after the
``clk_h`` edge that accepted it, in both arrival phases.

The least pick distances that the model sees are one core cycle longer than the
rules, because the timers are loaded at the bookkeeping, one cycle after the
grant, with ``T - 1``.

.. list-table::
   :header-rows: 1

   * - between
     - rule (core cycles)
     - least distance seen
   * - a read and the next command to its tile pair
     - 24
     - 25
   * - a write and the next command to its tile pair
     - 96
     - 97
   * - a write and the next read of its partition
     - 128
     - 130

A write to a tile pair that receives a steady stream of reads can wait without
end. Below the watermark the reads win every cycle in which the pair is idle.
Above it, with an even ``READ_LATENCY`` and a busy distance that is a multiple
of 8 core cycles, the pair becomes idle only in pick groups whose write data
cycle the previous read has already claimed. The reference model prints this
case for ``T_READ`` of 23 and 24.
