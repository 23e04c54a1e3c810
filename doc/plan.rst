Trieste-MPS specification
=========================

Trieste-MPS is the media partition scheduler of one channel of a crosspoint
memory-expansion controller. It accepts read and write requests from the
transaction layer on a valid/ready link, keeps them in a read queue and a write
queue of 64 entries each, and every core cycle picks at most one command that
the media's partition rules allow. Commands leave on a 1:4 DFI-style media port
with four command slots per ``clk_dfi`` cycle. Write lines are held in a write
buffer until the media takes them, and read lines come back through a read
buffer to the host link. The block is flat, in ASAP7, with the top module and
sign-off level ``trieste_mps``.

Ports, registers and every rule seen at them are given in the interface
specification (doc/interface.rst is its file). This document gives the
function, the clocking, the reset behaviour, the pipeline and the floorplan.

Function
--------

Requests
~~~~~~~~

A host command is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - partition
     - die (bits 5:4) and partition within the die (bits 3:0)
   * - 31:6
     - row
     - line within the partition
   * - 47:32
     - tag
     - returned with the read data
   * - 49:48
     - opcode
     - 01 read, 10 write, 00 and 11 reserved
   * - 63:50
     - reserved
     - ignored

Bits 31:0 together are the line address. Two commands are to the same line
when their line addresses are equal. A command with a reserved opcode is
accepted, counted in ``OPCODE_ERROR_COUNT`` and discarded. It owes no write
beats.

The media has four dies of 16 partitions, 64 partitions in all. Partitions
``2k`` and ``2k+1`` of one die form a tile pair, so there are 32 tile pairs,
numbered by bits 5:1 of the line address.

A write line follows its command as two 256-bit beats in command order. The
first beat is bytes 0 to 31 of the line and the second, marked by
``host_wdata_last``, bytes 32 to 63. A read line returns as two beats in the
same order with the read's tag.

Queues and buffers
~~~~~~~~~~~~~~~~~~

Each queue has 64 slots. A slot holds a 56-bit entry: the 16-bit tag
(bits 15:0), the line address (bits 47:16) and eight bits of control
(bit 48 is set for a write; bits 55:49 are zero). The entry is stored in two
64x28 macros, low and high half. The line addresses of both queues are also
kept in flops for line matching.

A queue slot and its buffer line share one index. A write slot is the write
buffer line that holds the write's data, and a read slot is the read buffer
line that receives the media's data. The slot index is the tag on the media
port.

* A read slot is taken when the read is accepted and freed when the second
  beat of its line has been handed to the host. A forwarded read frees its
  read slot at its line match.
* A write slot is taken when the write is accepted and freed when its line has
  been sent on the media port and no forwarded read still has to read it.

A new command takes the lowest-numbered free slot of its queue.

Ordering rules
~~~~~~~~~~~~~~

A queued command is one that has been accepted and not yet picked. Every
command is compared, when it is accepted, with all queued commands of both
queues.

* Read after write. A read to a line with a queued write is forwarded. It takes
  its data from the youngest queued write to that line, waits until that
  write's line is complete in the write buffer, and never enters the read
  queue or reaches the media.
* Write after read. A write is not picked while an older read to its line is
  queued.
* Write after write. A write is not picked while an older write to its line is
  queued.
* Read after read, and any two commands to different lines, may be reordered.

So the media sees the commands to one line in the order of acceptance, less
the forwarded reads, and every read returns the data of the last write to its
line accepted before it.

The dependencies are kept as links, so that no comparison is needed at pick
time. A read that an accepted write has to wait for records that write as its
successor, and a write records how many older reads it waits for. A queued
write that a younger write has to wait for records it as its successor too.
When a read is picked, the count of its successor goes down by one, and when a
write is picked, its successor's write-after-write wait ends. A write has at
most one predecessor write, the youngest queued write to its line, and a new
write counts only the matching reads that have no successor yet, because a
matching read that has one is waited for through that successor's chain.

A forwarded read is placed in the forwarding queue (eight entries) with its
tag and the write slot. The pending-forward count of that write slot rises by
one and keeps the slot from being freed until the read has taken the line.

Partition rules
~~~~~~~~~~~~~~~

Let the slot time of a command be its pick cycle plus five (see the pipeline
below). The media sees these rules hold between slot times, and the picker
enforces them between pick cycles, which is the same thing.

.. list-table::
   :header-rows: 1

   * - rule
     - between
     - least distance in core cycles
   * - busy
     - any command and the next command to the same tile pair
     - ``T_READ`` after a read (0 acts as 1), ``T_WRITE`` after a write (0
       and 1 act as 2)
   * - recovery
     - a write and the next read of the same partition
     - ``T_WRITE + T_WTR``
   * - die writes
     - writes to one die whose busy times overlap
     - at most ``DIE_WRITE_LIMIT`` at any cycle

A write counts against its die's limit from its pick until
max(``T_WRITE``, 2) cycles later.

Media bus
~~~~~~~~~

The media's 64-bit bus at 1.8 GT/s carries one 64-byte line per ``clk_dfi``
cycle in total, in either direction. A write's data leaves on
``media_wrdata`` exactly two ``clk_dfi`` cycles after the cycle of its command.
A read's data returns ``READ_LATENCY`` ``clk_dfi`` cycles after the cycle of
its command. The data cycle of a command is that cycle. Two commands never
have the same data cycle.

The picker keeps a reservation ring of 32 future bus cycles, indexed by the
``clk_dfi`` cycle count modulo 32. A pick claims its data cycle in the ring,
and a cycle is released once it has passed.

Picking
~~~~~~~

Each queue shows its oldest ``WINDOW_DEPTH`` entries (32) to the picker in a
window of flops with an age matrix. Entries enter the window in order of
acceptance and leave it when picked.

A read in the window is eligible when

* its tile pair is idle,
* its partition has finished write-to-read recovery,
* its data cycle is free in the ring, and
* while the picker is in write-first mode (below), its data cycle is even.

A write in the window is eligible when

* both beats of its line are in the write buffer (the line is complete),
* no older read or write to its line is queued,
* its tile pair is idle,
* its die is below ``DIE_WRITE_LIMIT`` writes in flight, and
* its data cycle is free in the ring.

A window entry ages in steps of 16 core cycles, counted by one free-running
divider, so an entry counts as aged between ``AGE_LIMIT`` x 16 and
(``AGE_LIMIT`` + 1) x 16 core cycles after it entered its window. A tile pair
is reserved while an aged read or an aged write to it waits, and a reserved
pair takes only aged commands. An aged write counts only once it is ready (its
line complete and no older command to its line queued), because an aged write
that waits for an older read of its own line must not close the pair to that
read. ``AGE_LIMIT`` of 0 turns aging off.

Where aged reads and ready aged writes wait for one pair, the two kinds take
turns. Each partition has a turn bit. A write pick sets the bits of both
partitions of its pair, and a read pick clears the bit of its own partition.
While a ready aged write waits for a pair, an aged read of the pair is
eligible only while its partition has the turn, and the aged writes to a pair
are eligible only while no aged read of a partition with the turn waits for
it. So after a write the waiting reads of each partition go first, one
read per partition, and the writes follow. A read of a partition that a stream
of writes keeps in recovery then waits for one recovery time, and a write that
a stream of reads keeps off its pair waits for at most one read of each
partition. The flush clears every turn bit. The bits follow the registered
pick with the delay given in the table below, so they are in force by the
time the pair can take its next command when ``T_READ`` and ``T_WRITE`` are 3
or more.

Aging orders the commands of one tile pair, and a ready aged write also
changes the choice between reads and writes. The picker is in write-first mode
while the write queue holds more queued writes than ``WRITE_WATERMARK``, or
while a ready aged write waits in the write window whose pair no read's turn
closes to it. A write that a turn holds back could not take the odd bus
cycles that the mode keeps from reads. The second condition is taken from the
registered pairs of ready aged writes and of closed pairs, and acts one core
cycle after them.
Without it, below the watermark, reads to other tile pairs could keep every
bus cycle busy and hold off a write for as long as they came.

The picker takes the oldest eligible read. It takes the oldest eligible write
instead when no read is eligible, or when it is in write-first mode. It picks
nothing when neither queue has an eligible entry.

Wait bounds. The bounds below hold with ``AGE_LIMIT`` not 0 and ``T_READ``
and ``T_WRITE`` of 3 or more. Let a write be ready and in its window from core
cycle t, with no older write in the write window. It is picked no later than
cycle

   t + (``AGE_LIMIT`` + 1) x 16 + (``T_WRITE`` + ``T_WTR``)
   + 2 x (``T_READ`` + 16) + max(``T_READ``, ``T_WRITE``,
   4 x ``READ_LATENCY``) + ``T_WRITE`` + 16 + 8 x (``WINDOW_DEPTH`` - 1),

whatever reads are queued. It is aged by the first term. From then on its pair
takes aged commands only, and at most one read of each of its partitions goes
before it, each within the recovery that earlier writes left and its own
``T_READ``. The pair then turns idle within the larger of ``T_READ`` and
``T_WRITE``; reads claim only even data cycles, and the data cycles that reads
claimed before lie at most ``4 x READ_LATENCY`` core cycles ahead; writes to
its die picked meanwhile free a place within ``T_WRITE``; and it is the oldest
eligible write once these have passed. The last 16 cycles cover the registered
aging bits, the mode register and two pick groups, and each read's 16 its
registered bits and a pick group with an even data cycle. Each older read in
the read window can take one of those pick groups first, and in write-first
mode, above the watermark or for another aged write, reads take only every
second group. The last term counts that as 8 core cycles for each of the
``WINDOW_DEPTH`` - 1 other entries (248 at a window of 32). Each older write in the window can add ``T_WRITE`` + 8 core
cycles to the bound.

Let a read be in its window from core cycle t, with no older read in the read
window and no write to another tile pair older than the writes to its own. It
is picked no later than cycle

   t + (``AGE_LIMIT`` + 1) x 16 + 2 x (``T_WRITE`` + ``T_WTR`` + ``T_READ``
   + 16) + max(``T_READ``, ``T_WRITE``, 4 x ``READ_LATENCY``) + ``T_WRITE``
   + 16 + 8 x (``WINDOW_DEPTH`` - 1),

whatever writes are queued. Once it is aged, at most one write to its pair
goes before it, after at most one read of the other partition, which has the
terms of the write bound. The write gives its partition the turn and restarts
its recovery, so the read then waits for ``T_WRITE`` + ``T_WTR``, for at most
one more read of the other partition and for a pick group with a free data
cycle. The last term counts the older reads that the read of the other
partition may wait behind, as for a write. With the register defaults, a
window of 32 and ``AGE_LIMIT`` of 8 the bound is 936 core cycles. Each older
write to another tile pair can add ``T_WRITE`` + 8 core cycles, as for a
write. With ``AGE_LIMIT`` of 0, the watermark alone bounds the write queue and
nothing bounds a read's wait.

The even-cycle rule keeps reads from claiming every future bus cycle while the
write queue is above the watermark. Without it, with a long read latency and a
steady stream of reads, each write would find its data cycle already claimed
by a read picked ``READ_LATENCY - 2`` cycles earlier, and the write queue would
never drain. With it, half the bus cycles stay open to writes. The aging
rule with its turns bounds how long a stream of writes to one partition can
hold off a read of it, since each write restarts the partition's recovery
time. It also bounds how
long a stream of reads to one tile pair can hold off a write to it. Below the
watermark such reads win every cycle in which the pair is idle, and above it
the pair may turn idle only in pick groups whose write data cycle the previous
read has already claimed.

The picker's decisions follow from its state as these rules define it in each
cycle. In particular:

* The watermark compares ``WRITE_WATERMARK`` with the writes queued in that
  cycle, so a write pick that brings the count down to the watermark lets the
  next pick of the same group take an odd data cycle for a read.
* At the boundary between pick groups, a grant is compared with both data
  cycles of the next group, so a read picked in phase 2 with a
  ``READ_LATENCY`` of 3 claims the data cycle of a write picked in the next
  phase 3.
* The line match treats the command whose pick is processed in its cycle as no
  longer queued, and every command granted later as still queued.

The state that these rules read follows its events with the delays below. A
command is picked in the first core cycle in which it is eligible and the
picker's choice, and it is never held back to a later cycle of its pick
group.

.. list-table::
   :header-rows: 1

   * - from
     - until
     - core cycles
   * - the ``clk_h`` edge that takes a write's second beat, while no older
       beat waits to be written
     - the first cycle in which the write counts its line as complete
     - Exactly 5 when the edge starts a ``clk_h`` phase 1 cycle and exactly 7
       when it is a ``clk_dfi`` edge. Each forwarded read that holds the host
       side of the write buffer while the beat waits adds 4.
   * - a pick from a full window whose queue holds more entries
     - the first cycle in which the next entry from the arrival list is in
       the window and can be picked
     - At least 5. Each cycle in which the queue's macros take a new
       command's entry or a tag look-up adds 1, up to 1 in all for the write
       queue and 3 for the read queue.
   * - the pick of an older read or write to a write's line
     - the first cycle in which the write no longer waits for that command
     - Exactly 5.
   * - a pick
     - the first cycle in which its change of the turn bits acts on picks
     - Exactly 3.

Throughput
~~~~~~~~~~

The media bus moves one line per ``clk_dfi`` cycle, 64 bytes at 225 MHz,
14.4 GB/s, and the block must keep it full under the sustained workload (two
reads to one write, uniform over the 64 partitions, register defaults, a
window of 32, the host offering traffic as fast as the block accepts it).

With one command per ``clk_dfi`` cycle, a read holds its tile pair for
``T_READ`` = 24 core cycles and a write for ``T_WRITE`` = 96, so on average
(2 x 24 + 96) / 3 = 48 core cycles, 12 ``clk_dfi`` cycles. About 12 of the 32
tile pairs are busy at any time. A queued read is then ineligible with a
probability of about 12/32 for its pair plus a little for recovery, under 0.5,
and all 32 reads of a full window are ineligible together with a probability
below 0.5^32. Writes are limited by the die limit: 75 M writes/s of 107 ns
each keep about 8 writes in flight, 2 per die, well under the default limit of
4. An empty bus cycle with eligible work therefore needs a coincidence far
rarer than once in the 4,000 measured cycles. The reference model confirms
this with the bench's traffic (see the runs record).

The write queue fills while reads take every bus cycle, until it passes the
watermark of 40. Above it, writes take the odd bus cycles and the queue drains.
The queue level settles near the watermark. ``host_cmd_ready`` falls only
when fewer than three slots of a queue are free.

Clocking
--------

One clock enters the block. A two-bit phase counter on ``clk_core`` drives the
enables of two integrated clock gates. ``clk_h`` passes every second core
pulse and ``clk_dfi`` every fourth, so every rising edge of a divided clock is
a rising edge of ``clk_core`` delayed by one gate.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - insertion cap (SS)
   * - ``clk_core``
     - port ``clk_core``
     - 1.111 ns
     - 33 / 10 ps
     - 350 ps
   * - ``clk_h``
     - gate ``u_clocks.u_gate_h``, core/2
     - 2.222 ns
     - 67 / 10 ps
     - 420 ps
   * - ``clk_dfi``
     - gate ``u_clocks.u_gate_dfi``, core/4
     - 4.444 ns
     - 133 / 10 ps
     - 420 ps

The counter value after a core edge is the phase of the core cycle that
follows. Phase 0 follows a ``clk_dfi`` edge, and phases 0 and 2 follow a
``clk_h`` edge. The gate of ``clk_h`` is enabled in phases 1 and 3 and the
gate of ``clk_dfi`` in phase 3, so each passes the next edge.

A one-cycle pulse on ``div_sync`` loads phase 0 at the next core edge and, in
parallel, enables both gates, so all three clocks rise together on the first
core edge after the pulse. The pulse drives the enables directly, because the
gates' enable latches must settle during the low phase before the edge they
pass, and a registered pulse would align the clocks one core edge late. A pulse
that finds the counter in phase 3 changes nothing. No functional reset clears
the counter, so a reset of one domain never moves the divided clocks against
the neighbours' clocks.

``div_sync`` must be pulsed after power-up, while all three resets are
asserted. It may be pulsed again while all three resets are asserted, and no
earlier than 24 core cycles after the resets assert, once the drain has
ended, because writes picked before a reset send their data during the drain
in ``clk_dfi`` cycles that the pulse would move. It must never be pulsed
while any domain is out of reset unless the counter is already in phase 3.
A pulse out of phase with traffic running shifts the
divided clocks against the neighbours' clocks, so the port transfers of that
moment are lost or corrupted. The block must then be reset in all three
domains. The divided clocks are undefined until the first pulse.

In the shift mode ``scan_mode`` forces both gates open, so the divided trees
carry ``clk_core`` itself.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL, testbench and flow.
The 900 MHz grade above is the main product. The 1000 MHz grade serves a
channel whose media run at 2.0 GT/s, so the spine delivers 1,000 MHz. The
flow takes the grade as its one input (``GRADE=900`` or ``GRADE=1000`` on
``make``), and each grade has its own sign-off level, design file, outline,
layout and hand-off set. Both grades have the same ports, modes, clock names,
pin edges and pin order.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz grade
     - 1000 MHz grade
   * - sign-off level
     - ``trieste_mps``
     - ``trieste_mps_1000``
   * - ``clk_core`` / ``clk_h`` / ``clk_dfi`` period
     - 1.111 / 2.222 / 4.444 ns
     - 1.000 / 2.000 / 4.000 ns
   * - setup uncertainty (3% of the period), hold
     - 33 / 67 / 133 ps, 10 ps
     - 30 / 60 / 120 ps, 10 ps
   * - media port budget (40% of ``clk_dfi``)
     - 1.78 ns
     - 1.60 ns
   * - host link budget (50% of ``clk_h``)
     - 1.11 ns
     - 1.00 ns
   * - AXI4-Lite budget (55% of ``clk_h``)
     - 1.22 ns
     - 1.10 ns
   * - ``div_sync``
     - 0.50 ns
     - 0.50 ns
   * - scan ports in ``func`` (half the core period)
     - 0.555 ns
     - 0.50 ns
   * - raw resets to their synchronizers
     - 1.111 ns
     - 1.000 ns
   * - media bandwidth (one line per ``clk_dfi`` cycle)
     - 14.4 GB/s
     - 16.0 GB/s
   * - design file
     - ``design.json``
     - ``design_1000.json``

The port budgets keep the share of their clock's period that the 900 MHz
grade gives them, rounded as the limits state them. ``div_sync`` keeps its
0.50 ns, which is an absolute delay outside the block, so its path from the
west pin to the divider gate enables has 111 ps less at 1000 MHz. Shift mode
is the same in both grades (10 ns on ``clk_core``, 5.0 ns at every data and
scan port). The insertion caps (350 ps on ``clk_core``, 420 ps on the
divided clocks), the skew within a clock (80 ps) and the offsets between
the clocks' mean arrivals (40 ps) are absolute in both grades, because the
neighbours' clocks come from the same spine. The idle read latency bound
stays 12 core cycles, and the planned path is 8 core cycles in both grades,
so an idle read takes 8.0 ns at 1000 MHz against 8.9 ns at 900 MHz.

The grade's numbers stand in one table in the constraints
(``constraints/grades.sdc``): the core period and the three port budgets.
Every other figure of both modes follows from them.

Crossings between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three clocks are synchronous, and every path between them is timed as an
ordinary single-cycle path: a core to ``clk_h`` or ``clk_dfi`` path, and the
reverse, gets one core period, and a ``clk_h`` to ``clk_dfi`` path, and the
reverse, one ``clk_h`` period, less the skew between the clocks. The logic
makes those single cycles true by using the phase.

* Core logic takes a value from a ``clk_h`` register only in phases 0 and 2,
  and from a ``clk_dfi`` register only in phase 0, which are the first core
  cycles after those registers change. The synchronized resets are the
  exception: the reset sequence samples them at every core edge, because they
  assert at any time. The stop that follows can therefore start at any core
  edge. It is a level of at least 20 core cycles, so every ``clk_h`` and
  ``clk_dfi`` register sees it.
* Core logic changes a register that a ``clk_h`` register reads only at the end
  of phases 0 and 2, so each value is seen exactly once.
* Core registers that ``clk_dfi`` logic reads are written at most once per
  ``clk_dfi`` cycle and hold their value until the ``clk_dfi`` edge that reads
  them (the slot registers below).
* ``clk_h`` logic learns its own phase from the counter: a ``clk_h`` register
  loaded with (counter = 3) at each ``clk_h`` edge is set in the ``clk_h``
  cycle that starts at a ``clk_dfi`` edge (``clk_h`` phase 0) and clear in the
  other (phase 1).

No path needs a multicycle or false-path exception.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Registers that load under an enable take their clock through a gate of their
own, so they take no edge while they hold and need no hold mux in front of
their flops. A gated group is a set of at least 8 flops in one clock domain
that load under one enable, which is off in some cycles. Each group has its
own ``mps_clock_gate`` in the unit that owns the registers, and the gate takes
the clock of its flops' domain.

The gate's enable is the group's load condition, ORed with every synchronous
reset or flush term that writes the group, because a closed gate would keep
the old value through the reset. Behind the gate the register keeps its reset
priority, so its next value in every open cycle is the one that the ungated
register would load. The test enable of every register gate is ``scan_en``, so
all flops shift in the shift mode and the functional enables still act in
capture. The divider gates keep ``scan_mode`` as before.

An enable must come from a flop or from a few levels of logic on flops, and
never from the grant or the line match of the same cycle. The gate checks its
enable at its own clock pin, which the tree reaches earlier than the flops
behind it by the gate's delay and at most one level of buffers. At SS the
gate's enable setup is 45 to 60 ps and the gate and its buffer add 35 to
70 ps, so with 5% OCV and the core's 33 ps of uncertainty the enable of a
``clk_core`` gate has about 950 ps of the 1,111 ps period from the launching
flop's clock, about 100 ps less than a data path into the same flops. The
picker loop already uses all but about 150 ps of its budget, so the loop's
state cannot be gated. An enable launched on ``clk_core`` into a ``clk_h`` or
``clk_dfi`` gate is a crossing and keeps the crossing's single core period,
as data does.

These registers are never gated:

* the picker loop's state (per-pair busy bits, per-die limit bits, bus-cycle
  bits, window valid bits, age matrices and partition timers), and every
  register whose load follows the grant or the match of the same cycle, such
  as the line match's successor fields, because their enables would lie in
  the loop;
* registers that capture from an input port or drive an output port, because
  the port budgets count from the mean clock arrival at the block's
  registers, and a gate would move their arrival away from that mean;
* the divider counter and the reset synchronizers, which must run whatever
  the rest of the block does;
* registers that load in every cycle of their clock, where a gate saves
  nothing.

The gated groups are these. The units page gives each group's enable, its
source and depth, and the reset terms in it, and lists every register with a
load enable that stays ungated, with its class.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flops behind them
     - groups
     - enable
   * - ``u_line_match``
     - 131
     - 4,229 of 6,323
     - each queued line address (128 of 32 flops), the write's read-count
       capture, the host-link events, the forward counter
     - the decode register's slot and queue, ``new_write``, ``h_edge``
   * - ``u_read_window``, ``u_write_window``
     - 64 each
     - 2,496 of 3,184 and 2,624 of 3,312
     - each entry's insertion fields, and each entry's age count
     - the entry's free flag, and the age step
   * - ``u_read_queue``
     - 1
     - 30 of 573
     - return events and queued count
     - ``h_edge``
   * - ``u_host_link`` (``clk_h``)
     - 73
     - 1,232 of 2,990
     - each forwarding entry, each return place's tag, the reserved-opcode
       counter
     - the push from core registers, a registered error
   * - ``u_csr`` (``clk_h``)
     - 4
     - 32 of 119
     - ``T_READ``, ``T_WRITE``, ``T_WTR``, ``AGE_LIMIT``
     - a stored write to the register, or the host reset
   * - ``u_media_port`` (``clk_dfi``)
     - 1
     - 32 of 1,233
     - the dropped-return counter
     - a registered drop, or the host reset
   * - ``u_write_buffer`` (``clk_h``)
     - 1
     - 256 of 277
     - the fetched line's low-half staging register
     - ``h_phase0`` and the fetch valid register
   * - block
     - 339
     - 10,931 of 20,237 (54.0%)
     -
     -

``u_write_queue``, ``u_read_buffer``, ``u_picker``, ``u_partition_state`` and
``u_clocks`` have no gated group. Counts are those of the first gated
synthesis.

Gates are nodes of their clock's tree, and no clock is declared at a
register gate. Each gate is placed at its flops, and a group whose flops
spread over more than one leaf is split by copies of its gate, so that at
most one level of buffers lies below a gate. The tree builder balances the
gated and ungated sinks of each clock together, so the insertion caps, the
skew and the offsets of this section hold for every sink. A gate adds about
30 to 40 ps at its leaves. The clock-gating check of every gate comes from
the cell's Liberty and is signed off as gating slack at every corner.

Pipeline
--------

Command path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - core cycle
     - stage
     - work
   * - E (edge)
     - port
     - ``clk_h`` port register samples the command at ``clk_h`` edge E
   * - E
     - decode
     - decode, slot allocation; register at E+1
   * - E+1
     - match
     - line match against both queues, links, forwarding; register at E+2
   * - E+2
     - insert
     - window insertion, or arrival list if the window is full
   * - E+3
     - pick
     - eligibility, oldest eligible, grant
   * - E+8
     - slot
     - the command's slot on the media port

A read accepted at ``clk_h`` edge E, with an idle partition and empty queues,
is therefore in the slot of core cycle E+8, 8 core cycles after the edge that
sampled it, whatever the phase of arrival. The limit is 12.

Commands reach the decode stage at most once per ``clk_h`` cycle, every second
core cycle, so the line match always sees the previous command's entry in its
flops.

Pick to slot
~~~~~~~~~~~~

A pick in core cycle ``4m+3+k`` (k = 0 to 3, phases 3, 0, 1, 2) fills slot k
of the ``clk_dfi`` cycle that starts at core edge ``4m+8``, five core cycles
after the pick in slot time, since slot k stands for core phase k. The pick
is registered straight into the slot register k, which the ``clk_dfi`` port
register reads at edge ``4m+8``. The delay from pick to slot is the same at
every phase, so the partition timers count from the pick.

The picker loop
~~~~~~~~~~~~~~~

The picker is a one-cycle loop. The chosen command sets its tile pair busy and
claims its bus cycle, and the next cycle's eligibility reads that state for all
64 partitions. The loop is kept short as follows.

* Per-pair busy bits, per-die limit bits and the two bus bits of the current
  pick group (read data cycle free, write data cycle free) are flops, computed
  one cycle ahead from the timers, the counts and the ring, and updated from
  the grant alone.
* Each window entry holds its tile pair decoded one-hot at insertion.
* Each window has its own copy of the busy bits.
* Recovery, write readiness (line complete, no older same-line command) and
  the reserved pairs are registered one cycle ahead. They only change on
  events that the busy bits already cover, so a cycle of delay is safe.

Bookkeeping of a pick (timers, counts, ring, links, slot state) is done one
cycle after the grant, from the registered pick. The line match of that cycle
treats the entry being picked as no longer queued, so a link is never made to
an entry whose pick has already been processed.

Partition state
~~~~~~~~~~~~~~~

Each of the 64 partitions has a busy timer and a recovery timer, in core
cycles, which count down to zero from values that the bookkeeping of a pick
loads one cycle after the grant. The values are chosen so that the media sees
the programmed times exactly: with nothing else in the way, the next command
to a tile pair is picked exactly ``T_READ`` or ``T_WRITE`` cycles after the
previous one, and a read exactly ``T_WRITE + T_WTR`` cycles after a write to
its partition. A write never shortens a recovery that still runs longer
than its own. A pair is busy while either partition's busy timer runs, and a
partition is recovered when its recovery timer has run out. Each die counts
its writes whose busy time is still running.

Data path
~~~~~~~~~

Each line buffer is two ``fakeram7_64x256`` macros on ``clk_h``, the low half
(beat 0) and the high half (beat 1) of each line. Each macro is single-ported,
and the host side and the media side take alternate ``clk_h`` cycles on it.

.. list-table::
   :header-rows: 1

   * - macro
     - ``clk_h`` phase 0 edge
     - ``clk_h`` phase 1 edge
   * - low half
     - media side
     - host side
   * - high half
     - host side
     - media side

This sustains one line each way per ``clk_dfi`` cycle, twice what the media
bus can use. Forwarded reads take host-side cycles of the write buffer.

Write data. A write command leaves in ``clk_dfi`` cycle n. Its slot is passed
to the write buffer, which reads the low half at the phase 0 edge one
``clk_dfi`` cycle later and the high half at the next edge, and
``media_wrdata`` carries the line in cycle n+2. The slot is then released to
the write queue.

Read data. The line sampled from ``media_rddata`` at the end of cycle n+RL is
written to the read buffer line of its tag, high half first, and the slot is
reported to the read queue, which reads the read's tag from its macro and hands
slot and tag to the host link's return list. Read data whose tag has no issued
read since the last reset is dropped and counted in ``DROP_COUNT``.

Read return. The host link returns lines from its return list and from the
forwarding queue, alternating when both wait. A line is read into a register in
full before its first beat is offered, and its two beats go out on consecutive
``clk_h`` cycles unless ``host_rdata_ready`` holds them. The order of returns is
free.

Host link credits
~~~~~~~~~~~~~~~~~

``host_cmd_ready`` is a register, gated by the synchronized ``rst_h_n``. It
is set when each queue has at least three free slots and the forwarding queue
at least three free entries, counted in the core and passed to the ``clk_h``
logic, and the block is out of reset and not flushing. The margin of three
covers the commands between the port register and the slot allocation, so
neither queue fills before ``host_cmd_ready`` falls.

``host_wdata_ready`` is a register, gated in the same way, set while write
beats are owed for accepted commands and the beat staging has room. A beat is
taken into the write buffer at the host-side edge of its half.

Resets
------

Each clock domain has its own asynchronous active-low reset, ``rst_core_n``,
``rst_h_n`` and ``rst_dfi_n``. Each goes through a two-flop synchronizer with
asynchronous assertion into its domain and is used there as a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. A
synchronized reset asserts as soon as its raw reset falls and releases at the
second edge of its clock after the raw reset rises. The release is an ordinary
timed path into every register that the reset clears, in its own domain and
between the clocks. The assertion is not timed, so it reaches the logic in
only two ways:

* The reset sequence takes each of the three synchronized resets through one
  flop of its own, sampled at every core edge, and reads only those flops.
  Every register of the sequence therefore sees an assertion at the same core
  edge. An assertion within the flop's setup time of an edge is taken at that
  edge or the next. Such an assertion can also leave the flop metastable for
  the rest of that edge's cycle, where its paths into the picker have only
  their slack to settle in. The one flop narrows that exposure without
  removing it. A second flop would remove it but stop the picks one cycle
  later than the stop below allows.
* The ready outputs of the ``clk_h`` ports are gated by the synchronized
  ``rst_h_n``, so they fall as soon as it asserts (see below).

Other registers that a synchronized reset clears may see its assertion one
edge apart. Each of them is held cleared until the release, so none keeps a
value from that edge. The sampled ``clk_core`` reset is stretched to at least
four core cycles, so every domain sees even a short pulse for at least one
``clk_dfi`` cycle.

Any reset starts the same sequence, counted in core cycles.

#. Stop. The picker picks nothing from the cycle after the synchronized reset
   asserts, whatever the reset and the phase. After ``rst_core_n`` or
   ``rst_dfi_n``, ``host_cmd_ready`` falls at the next ``clk_h`` edge. After
   ``rst_h_n`` it falls at once with the other ready outputs (below).
#. Drain. For 20 core cycles from the stop cycle, every write already picked
   still sends its data on ``media_wrdata`` in its data cycle. Read data that
   arrives is still accepted.
#. Flush. From the end of the drain until every synchronized reset has been
   released, and
   for at least four core cycles, the request state of all three domains is
   cleared: both queues and windows, the arrival lists, slot allocation, line
   match entries and links, the forwarding queue and its counts, the line
   complete bits, the issued bits of all tags, the return list, the ring, the
   slot registers, the write data pipeline of the media port and write
   buffer, and the slot list of owed write beats. Every busy timer is loaded
   so that its pair stays busy for 255 core cycles after the flush, the
   longest time that ``T_READ`` or ``T_WRITE`` can hold, every recovery timer
   for 510 core cycles, the longest ``T_WRITE + T_WTR``, and the die counts
   with zero. These loads are constants, not the registers' values: a reset
   of ``clk_h`` returns every register to its default at once, while the
   media keeps the times that it was programmed with, and a command picked
   before the reset must still get those times. A write picked while its
   partition's recovery still runs longer than the write's own recovery
   leaves that recovery running. After any reset the first command is
   therefore picked no earlier than 255 core cycles after the flush ends,
   and the first read of any partition no earlier than 510, whatever is
   picked in between.
#. Hold. After the flush ends, the picker picks nothing for 96 core cycles,
   four times the longest read latency that ``READ_LATENCY`` can hold, so that
   no read data from before the reset can still be in flight when a tag is
   reused, whatever the register held before the reset. ``host_cmd_ready``
   returns by the second ``clk_h`` edge after the flush ends.

At power-up the sequence starts from whatever state its registers hold, so the
first reset after power-up may drain for up to 128 core cycles before the
flush. Every later reset follows the times above.

Beyond that sequence:

* ``rst_h_n`` also resets, at once, the host link on both sides (port
  registers, owed-beat count, the line in progress on ``host_rdata``), the
  AXI4-Lite slave and every register in ``mps_csr`` to its default. The
  transaction layer's link logic shares ``rst_h_n``.
* ``rst_core_n`` and ``rst_dfi_n`` leave the host link protocol state and all
  registers as they are. Register contents survive a reset of the domains that
  do not own them.
* The host link keeps its count of owed write beats through a flush. Beats
  owed for writes that the flush removed are accepted and discarded. Only
  ``rst_h_n`` clears the count. The transaction layer must send every owed
  beat after a reset of ``clk_core`` or ``clk_dfi`` alone.
* A read line whose first beat has been offered on ``host_rdata`` is finished,
  with its own data, before the flush reaches the return path, however long
  ``host_rdata_ready`` holds it. Only ``rst_h_n`` cuts it. A line finished so
  reports no return to the queues, so its slot is never freed twice.
* From the stop until the flush ends, the host link offers no new line on
  ``host_rdata``, since the transaction layer forgets its requests at the
  reset. Read data that arrives from the media in that time is dropped with the
  rest.
* Events between the units that are in flight when the flush starts land
  during the flush and are dropped. The flush lasts at least four core cycles
  for that reason.
* Requests accepted before the flush and not completed are lost. The chip must
  reset the transaction layer's request tracking with any of the three resets.
* The divider counter is never reset.

Each port accepts nothing while the logic behind it is in reset.
``host_cmd_ready`` is low from the first ``clk_h`` edge after the stop to the
end of the flush. A command that the link takes between a ``rst_core_n`` or
``rst_dfi_n`` assertion and that edge is lost with the flush, like every
request accepted before the flush. ``host_wdata_ready`` and the AXI4-Lite
ready signals are low while ``rst_h_n`` is asserted or its synchronized
reset is active, and ``media_rddata`` is ignored during the flush. The five ready outputs of the ``clk_h`` ports
(``host_cmd_ready``, ``host_wdata_ready``, ``axil_awready``, ``axil_wready``
and ``axil_arready``) are registers gated by the synchronized ``rst_h_n``, so
they fall as soon as ``rst_h_n`` falls, after the delay of the synchronizer's
clear and one gate. This fall is asynchronous and not a timed path. At a
``clk_h`` edge that comes within that delay of the fall a transfer is
undefined, and the reset discards whatever the block took. Both partners of
each ``clk_h`` link, the transaction layer's link logic and the AXI4-Lite
master, must therefore share ``rst_h_n``. The other outputs of the ``clk_h``
ports fall at the next ``clk_h`` edge.

Test
----

Full scan uses 16 chains of about equal length, each within one clock tree,
from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after the first
placement. The 20,231 scanned flops give about 1,265 flops a chain: twelve
chains in ``clk_core``, three in ``clk_h`` and one in ``clk_dfi``, so a
chain's length follows its clock's share of the flops. The reset synchronizers' flops are not scanned. In the RTL,
``scan_out`` is tied low and ``scan_in`` is unused. Clock gates have their test
enable on ``scan_en``, except the two divider gates, whose enable ``scan_mode``
forces.

Line ordering is a main job of the block, so the message rules and the picker
pipeline are model-checked (see the models' page).

Floorplan
---------

The die is a 2:1 rectangle with the long edges north and south, sized from
the grade's synthesis for 52% utilization of standard cells and macros
(``make outline``). Each grade's outline is derived from its own synthesis,
and the pins keep their edges and order on either die. Release 1.4's
outlines, from the synthesis with the area levers, are 472 rows of 4,707
sites (die 258.498 x 131.76 um) at 900 MHz and 472 rows of 4,713 sites
(258.822 x 131.76 um) at 1000 MHz (Area). Release 1.3's were 488 rows of
4,912 and 4,922 sites. The figures below are the planning estimate, which
release 1.4's synthesis meets (10,267 um2 of standard cells at 900 MHz).
The measured ones are in the runs record.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, line matching included
     - about 10,200
   * - four 64x256 macros (33.25 x 46.80 um)
     - 6,224
   * - four 64x28 macros (14.63 x 6.00 um)
     - 351
   * - total at 52%
     - about 32,300, a core of about 254 x 127 um

The 64x256 macros stand upright (R0 or MY), because their pins are on M4 along
one vertical edge and rotated pins would lose M4 access. The write buffer pair
sits at the north-west corner and the read buffer pair at the north-east, each
pair facing its pin edges across a channel of about 16 um that holds its data
registers. The media command registers sit in the gap at the north centre. The
host port registers line the south edge, with ``host_wdata`` under the write
buffer half and ``host_rdata`` under the read buffer half. The queues, windows,
line match and picker sit in the centre below the media command gap, with the
64x28 macros beside them. The AXI4-Lite registers and the reset synchronizers
sit at the west, and the divider gates at the centre at the end of the clock
trunk. Media data pins are placed above the macro that holds their half of the
line. Signals route on M1 to M7. M8 and M9 carry only the power mesh, which
reaches the macros' M4 supply pins through M5 straps.

Placement by unit
~~~~~~~~~~~~~~~~~

Release 1.4's cores are 472 rows high, of 4,707 sites in the 900 MHz grade
(254.178 x 127.44 um in a die of 258.498 x 131.76 um) and of 4,713 sites in
the 1000 MHz grade (254.502 um wide). The tables below give the placement of
each grade at commit e03bf28 by unit, as ``make unit-placement`` writes it
into ``build/placement`` (``build/grade_1000/placement`` with
``GRADE=1000``). Centres and boxes are in um from the die's lower-left
corner, and the box holds 80% of the unit's cells. A ninth of the core is
84.7 x 42.5 um. The last column counts the nets that join the unit to
another unit, to an SRAM or to the pins of an edge, with scan and clock pins
left out. Synthesis leaves most logic cells without a hierarchical name, so
each of them counts to the unit that most cells on its nets belong to, as in
the pictures below. Cells that no named cell reaches, mostly the scan enable
tree and the scan output gates, count as other.

.. list-table:: Units of the 900 MHz grade
   :header-rows: 1

   * - unit
     - cells
     - centre
     - box of 80%
     - largest ninths
     - nets to
   * - ``u_line_match``
     - 22,838
     - 184, 61
     - 135 to 240, 27 to 106
     - east 35%, centre 26%, south-east 21%
     - write window 621, write queue 399, read queue 320
   * - ``u_read_window``
     - 12,933
     - 62, 58
     - 32 to 107, 34 to 94
     - west 60%, south-west 26%
     - write window 219, partition state 170, picker 144
   * - ``u_write_window``
     - 11,926
     - 107, 46
     - 84 to 128, 12 to 108
     - south 48%, centre 33%
     - line match 621, read window 219, picker 134
   * - ``u_host_link``
     - 11,889
     - 141, 44
     - 48 to 190, 7 to 88
     - south 44%, south-east 17%, west 16%
     - south pins 549, write buffer 543, write buffer high SRAM 512
   * - ``u_partition_state``
     - 7,527
     - 40, 20
     - 18 to 65, 5 to 36
     - south-west 100%
     - read window 170, picker 73, CSR 61
   * - ``u_media_port``
     - 5,118
     - 122, 113
     - 37 to 220, 81 to 128
     - north-east 32%, north 31%, north-west 29%
     - north pins 1,192, host link 306, write buffer 280
   * - ``u_write_queue``
     - 2,463
     - 200, 30
     - 134 to 236, 5 to 56
     - south-east 56%, east 33%
     - line match 399, read queue 44, write window 34
   * - ``u_read_queue``
     - 2,373
     - 193, 27
     - 128 to 213, 5 to 54
     - south-east 60%, east 24%
     - line match 320, host link 106, write queue 44
   * - ``u_picker``
     - 1,704
     - 83, 73
     - 8 to 208, 32 to 120
     - west 46%, north 24%, east 18%
     - media port 255, line match 199, read window 144
   * - other
     - 997
     - 132, 56
     - 28 to 232, 8 to 113
     - south-east 16%
     - write window 29, line match 27, host link 22
   * - ``u_write_buffer``
     - 711
     - 117, 86
     - 35 to 194, 58 to 117
     - east 35%, north-west 27%, centre 18%
     - host link 543, media port 280, write buffer low SRAM 258
   * - ``u_csr``
     - 629
     - 11, 63
     - 3 to 22, 45 to 79
     - west 94%
     - picker 79, west pins 75, partition state 61
   * - ``u_clocks``
     - 159
     - 87, 70
     - 4 to 131, 52 to 80
     - centre 74%, west 20%
     - host link 29, picker 19, line match 13
   * - ``u_read_buffer``
     - 56
     - 203, 61
     - 196 to 206, 48 to 78
     - east 100%
     - picker 22, media port 9, read queue 8

.. list-table:: Units of the 1000 MHz grade
   :header-rows: 1

   * - unit
     - cells
     - centre
     - box of 80%
     - largest ninths
     - nets to
   * - ``u_line_match``
     - 22,846
     - 199, 43
     - 142 to 244, 8 to 75
     - south-east 44%, east 38%
     - write window 875, write queue 372, read queue 326
   * - ``u_read_window``
     - 13,170
     - 68, 56
     - 44 to 113, 21 to 108
     - west 47%, south-west 39%
     - write window 227, partition state 154, picker 133
   * - ``u_write_window``
     - 11,909
     - 108, 59
     - 85 to 136, 25 to 98
     - centre 48%, south 30%
     - line match 875, read window 227, picker 117
   * - ``u_host_link``
     - 11,880
     - 128, 33
     - 49 to 173, 4 to 86
     - south 52%, south-west 22%, centre 15%
     - south pins 545, write buffer 530, write buffer high SRAM 511
   * - ``u_partition_state``
     - 7,780
     - 27, 50
     - 15 to 39, 22 to 76
     - west 62%, south-west 38%
     - read window 154, picker 71, CSR 59
   * - ``u_media_port``
     - 5,093
     - 122, 113
     - 37 to 220, 81 to 129
     - north-east 32%, north-west 30%, north 30%
     - north pins 1,192, host link 301, write buffer 275
   * - ``u_write_queue``
     - 2,398
     - 154, 86
     - 135 to 194, 39 to 122
     - north 58%, south-east 16%, east 16%
     - line match 372, read queue 43, picker 31
   * - ``u_read_queue``
     - 2,260
     - 162, 81
     - 125 to 215, 39 to 110
     - north 61%
     - line match 326, host link 68, write queue 43
   * - ``u_picker``
     - 1,726
     - 85, 61
     - 6 to 216, 12 to 122
     - south-west 35%, north 25%, east 19%
     - media port 263, line match 210, read window 133
   * - other
     - 985
     - 132, 55
     - 22 to 235, 7 to 115
     - south-east 16%, north 15%
     - line match 30, write window 26, west pins 17
   * - ``u_write_buffer``
     - 682
     - 113, 88
     - 38 to 178, 45 to 120
     - centre 32%, north-west 29%
     - host link 530, media port 275, write buffer low SRAM 262
   * - ``u_csr``
     - 642
     - 8, 61
     - 3 to 16, 44 to 79
     - west 94%
     - west pins 75, picker 67, partition state 59
   * - ``u_clocks``
     - 159
     - 46, 48
     - 3 to 128, 32 to 76
     - south-west 55%, west 22%, centre 20%
     - picker 24, host link 11, partition state 11
   * - ``u_read_buffer``
     - 58
     - 200, 68
     - 148 to 214, 59 to 82
     - east 84%
     - picker 20, read queue 8, media port 6

The SRAMs stand where the macro plan puts them, and the other units arrange
themselves around them and the pins:

* The media port holds the north edge, whose 1,192 pins are all its own. Its
  data registers stand in the channels beside the line buffers' SRAMs, each
  half of a line next to its SRAM, and its command registers in the gap
  between the pairs, beside the picker's slot registers (255 nets). Only its
  dropped-return counter (153 cells) stands at the west edge, by the CSR
  that reads it.
* The write buffer's logic is mostly the staging register of the fetched
  line's low half, in the channel beside its low SRAM's pins, and the
  selects on both low SRAMs' outputs.
* The line match, the largest unit, has no pins. Its nets go to the write
  window (621 in the 900 MHz grade, 875 in the 1000 MHz grade), the write
  queue (399 and 372), the read queue (320 and 326) and the host link (229
  and 200), so it takes the east half between the host link's band at the
  south edge and the read buffer's SRAMs.
* The write window stands between the line match and the read window (219
  nets), and the read window at the west between the write window and the
  partition state (170 nets).
* The partition state reads the CSR's timing settings (61 nets) and loads
  the read window's busy and recovery bits, so it stands at the west end
  beside both. It fills the south-west ninth in the 900 MHz grade and lies
  along the west edge in the 1000 MHz grade.
* Each queue's used and sent flags, which the line match reads, stand inside
  the line match, and its refill logic beside its SRAMs. Its arrival list,
  about 1,200 cells with a few dozen nets to other units, goes where room is
  left. That is the south-east corner in the 900 MHz grade, and the gap
  under the media command pins in the 1000 MHz grade, as in release 1.3.
* The CSR stands at the west edge with the AXI4-Lite pins (75 nets). The
  clock unit's divider gates are fixed at the die centre, and most of its
  other cells stand between them and the west edge.

Host link
^^^^^^^^^

Release 1.3's placement of the 900 MHz grade put host link cells north of
the centre and at the west edge, while all the host link's pins are on the
south edge. Its nets explain this. Besides its 549 nets to the south pins,
the host link has 1,024 nets to the line buffers' SRAMs and 543 to the write
buffer's logic, because every host data beat is written to or read from an
SRAM at the north edge. Its parts stand as the table shows. The cells are
those of the 900 MHz grade, and release 1.3's centres come from its final
layout, where cells stand within a few um of their placed positions. In
release 1.3 the cells north of the centre were the return line's and those
at the west edge the opcode error counter's. In the 900 MHz grade of
release 1.4 the write staging stands north of the centre too.

.. list-table:: Parts of the host link, centres in um
   :header-rows: 1

   * - part
     - cells
     - 900 MHz
     - 1000 MHz
     - release 1.3, 900 MHz
   * - write staging (``stage_a_data``, ``stage_b_data``)
     - 2,461
     - 65, 81
     - 60, 10
     - 59, 10
   * - return line (``hold_data``, ``host_rdata``)
     - 2,291
     - 180, 68
     - 169, 77
     - 188, 80
   * - tag and command port registers (``host_rdata_tag``, ``hl_cmd_*``)
     - 203
     - 153, 7
     - 151, 7
     - 174, 5
   * - opcode error counter
     - 162
     - 16, 55
     - 12, 39
     - 12, 45
   * - return list, forwarding queue, write slot list, line complete bits
     - 6,772
     - 158, 23
     - 141, 27
     - 179, 17

The return list, the forwarding queue and the write slot list stand along
the south edge, between the command pins and the units whose events they
take and give, the line match (229 nets) and the read queue (106 nets).

The return line reads a line's high half into ``hold_data`` and its low
half into ``host_rdata``, from the read buffer's SRAMs for a return and from
the write buffer's SRAMs for a forwarded read. Each of the four SRAMs has
256 nets to it, against 256 nets to the south pins, so the return line
stands north of the centre. ``hold_data`` lies just below the read buffer's
low SRAM and ``host_rdata`` between it and the host read data pins, at
y 23 to 79 um in the 900 MHz grade.

The write staging holds a beat in stage A, the port register, and a second
beat in stage B, and both feed the write buffer's two SRAMs through one
select. Each bit has one net from its pin and one net to both SRAMs, so its
wire from pin to SRAM has the same length wherever the staging stands on the
way. The 900 MHz grade places it under and beside the write buffer's SRAMs
(y 70 to 101 um), because the partition state fills the south-west ninth
under the host write data pins. The 1000 MHz grade and release 1.3 place it
at the south edge.

The opcode error counter stands at the west edge by the CSR, which reads it.

Every part of the host link therefore stands on its own data path. Of the
host port registers, which the floorplan puts along the south edge, the
command and tag registers stand there in both grades and the write staging
in the 1000 MHz grade only, while the return line stands where its SRAMs
pull it. No host link path is short at placement. In the 900 MHz grade the
worst keep 382 ps from the host inputs, 440 ps into the return line, 503 ps
into the write staging and 675 ps to the host outputs, and in the 1000 MHz
grade 324, 349, 340 and 611 ps. A region that held the data port registers
at the south edge would move the 256-bit wire to the SRAMs' side of the
registers without shortening it, so none was tried.

Picker
^^^^^^

The picker's eligibility and oldest-first logic reads the window entries'
flops, so the rule above counts most of it to the windows. The picker's own
cells are its registers and the logic beside them, and they stand in five
groups:

.. list-table:: Parts of the picker, centres in um
   :header-rows: 1

   * - part
     - cells
     - 900 MHz
     - 1000 MHz
     - release 1.3, 900 MHz
   * - slot registers (``slot_addr``, ``slot_tag``, ``slot_valid``, ``slot_write``)
     - 435
     - 110, 111
     - 110, 117
     - 101, 121
   * - issued-read flags (``read_issued``)
     - 296
     - 206, 59
     - 214, 55
     - 222, 59
   * - issue counters (``read_count``, ``write_count``)
     - 345
     - 11, 62
     - 7, 43
     - 7, 45
   * - registered partition and slot (``pick_partition``, ``pick_slot``)
     - 181
     - 86, 50
     - 101, 67
     - 96, 78
   * - bus ring, bus bits, registered pick bits, settings copies
     - 447
     - 30, 62
     - 34, 24
     - 78, 27

Four groups stand with the units that read them. The slot registers stand
beside the media port's command registers in the north gap, the issued-read
flags in the east between the line match and the media port's read data
check, the issue counters by the CSR, and the registered partition and slot
between the windows, the partition state and the line match, whose busy
copies, timers and links they load.

The fifth group stands against its data flow. Its bus bits gate the grant
of every window entry in every cycle and are updated from the grant, and
its ring is loaded from the registered pick. Its other nets go to the issue
counters, which the registered pick's valid and write bits increment, and
to the CSR's read latency and write watermark. These pull it to the west
edge in the 900 MHz grade, 60 to 110 um (x plus y) from the windows' busy
copies, and into the south-west corner in the 1000 MHz grade, about 70 um
from them. Release 1.3 placed it between the windows.

The group's paths have room at placement. In the 900 MHz grade they keep
260 ps into the bus bits, 314 ps out of them and 346 ps into the ring, and in
the 1000 MHz grade 209, 233 and 247 ps. The worst ``clk_core`` path of the
900 MHz grade (+24.2 ps) runs from the registered partition (x 44 um)
through the partition state's busy logic to the write window's busy copies
(x 91 um) and does not pass the group. The worst of the 1000 MHz grade
(+54.6 ps) runs from a write window busy copy to a slot register in the
north gap.

``flow/picker_region.tcl`` holds the group (80 registers and 404 cells) in
one region between the two windows' busy copies. It was tried once, on the
900 MHz grade at placement, and it cost placed slack, so it is off
(``PICKER_REGION = 0``):

.. list-table:: Placement of the 900 MHz grade with the picker region
   :header-rows: 1

   * - figure
     - without the region
     - with the region
   * - worst setup, ``clk_core``
     - +24.2 ps
     - -50.9 ps (4 ends failing)
   * - picker loop
     - +103.5 ps
     - +59.6 ps
   * - worst setup, ``clk_h`` and ``clk_dfi``
     - +293.0 and +325.0 ps
     - +264.4 and +247.2 ps
   * - design area after detailed placement
     - 19,131 um2 (59%)
     - 19,156 um2 (59%)

The region takes its centre from a placement for wire length alone, which
put both windows' busy copies at the die centre (118, 70 um), about 45 um
east and 40 um north of where the full placement puts them. The region drew
the windows towards the centre, and the path from the read window to the
slot registers failed. A region at the busy copies' places in the full
placement was not tried. Since every path of the group keeps more than
200 ps, such a region could gain no placed slack either.

.. figure:: placement.png
   :alt: Placed cells of trieste_mps, 900 MHz grade, coloured by unit

   Placed cells of the 900 MHz grade by unit, with the eight SRAMs and the 41
   spare clusters as black marks. ``make placement-picture`` drew it from the
   placement of commit e03bf28.

.. figure:: placement_1000.png
   :alt: Placed cells of trieste_mps, 1000 MHz grade, coloured by unit

   Placed cells of the 1000 MHz grade by unit, drawn the same way from the
   placement of commit e03bf28.

Clock tree
~~~~~~~~~~

The ``clk_core`` pin is at the middle of the west edge. A buffered trunk
carries it to the die centre, where the divider gates sit and all three trees
start, so no sink is more than about 190 um of tree from the root. Clock
buffers and gates are LVT or SLVT. The targets are about 320 ps of insertion at
SS for all three clocks, at most 80 ps of skew within each clock and at most
40 ps between the clocks' mean arrivals. Paths between clocks are budgeted with
120 ps of skew, the sum of the two.

After the 500 ps input delay of ``div_sync``, about 300 ps of the core period
remain for the path from the pin to the gate enables, which bounds how far the
divider gates may sit from the west pin.

Picker loop budget
~~~~~~~~~~~~~~~~~~

At SS with scan flops (about 90 ps clock-to-output in LVT), 5% OCV, 33 ps of
uncertainty and 80 ps of skew, about 800 ps of the 1,111 ps period remain for
logic and wire. That allows at most 18 levels, of which at most 5 are buffers,
in LVT or SLVT cells. RVT cells cannot close this loop. A window of 48 adds
about two levels.

At 1000 MHz, with 30 ps of uncertainty, about 690 ps remain, or about 16
levels. Synthesized at that period, the loop's worst path takes about
90 ps less than in the 900 MHz grade (runs ``signoff-89c4db8`` and
``signoff-1000-ca8b1cd``), so the same RTL closes the loop in both grades. The 1000 MHz grade keeps at least
40 ps of setup on the loop at sign-off (``make loop-slack``).

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fix found after the base layers are
frozen can be made in metal alone. The changes it is likely to need late are
a gate or two in the control logic of the picker, the partition state, the
windows, the CSR, the host link or the media port, a flop for a new state
bit, and a buffer for a hold or slew fix. Each cluster holds a set for one
such change, all in LVT like the rest of the block.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in the block
     - serves
   * - ``INVx2``
     - 2
     - 86
     - an inversion, or a pair as a small delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 86 each
     - a changed condition
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 43 each
     - a term added to a condition
   * - ``AO22x1``
     - 1
     - 43
     - a 2:1 mux, with one of the inverters on its select
   * - ``BUFx4``
     - 1
     - 43
     - a hold or slew fix
   * - ``SDFHx1``
     - 1
     - 43
     - a new state bit
   * - ``TIELOx1``
     - 1
     - 43
     - ties the cluster's inputs low
   * - ``TIEHIx1``
     - 1
     - 43
     - a constant 1 for a fix, output open

A cluster is 13 cells, 5.13 um of one row and 1.39 um2. On release 1.2's
outline the 43 clusters hold 559 cells, about 0.7% of the cells at
placement and 0.4% of the standard-cell area (release 1.1's outline had 46
clusters and 598 cells).
Only cells that the flow already uses are taken, so no ``*xp*`` or ``*x1p*``
cell and no flop of another threshold.

A fix at a distance d (in x plus y) from its spare adds about d of wire to
reach the spare and d back to the loads, and one gate. With the signal wire
of the parasitics settings (32 ohm and 0.173 fF per um) and an x1 gate at SS
(about 5.1 ps per fF, 17 ps with a short load), the added delay is about

   17 ps + 2 x 5.1 ps/fF x 0.173 fF/um x d + 0.032 x 0.173 ps/um2 x d^2,

which is 75 ps at d = 30 um. The block met setup at the ECO stage of release
1.0 by 75 ps, so a fix anywhere can count on that much, and the reach of the
spares is set at 30 um (``SPARE_REACH_UM`` in the flow settings).
The 1000 MHz grade keeps the same lattice. Its margin is its own: with the
least setup margin of its sign-off the formula gives a shorter reach, which
the integration notes state with the figures of the grade's run.

The clusters lie on a regular lattice over the core, with the fewest columns
and rows that keep every point of a lattice cell within the reach of its
centre. On release 1.2's core that is 9 columns and 5 rows, a pitch of
29.47 x 26.35 um, so the farthest point of a cell is 27.9 um from its centre
and 2.1 um are left for the legalizer. A cluster goes to the free row spot
nearest its lattice point within its own lattice cell, clear of the SRAMs and
their halos. Two lattice cells (r4c0 and r4c8) lie wholly on the line buffer
SRAMs and get no cluster. The flow states the cluster count that the lattice
gives (``SPARE_CLUSTERS``), and stops when an outline gives another.

Every input of a spare is tied to its cluster's ``TIELOx1``, and every output
is left open. The spare flop has ``D``, ``SI`` and ``SE`` tied low and its
clock pin on the register clock net of ``clk_core`` before the tree is built,
so the tree builder balances it with the other registers and a fix needs data
wiring only. A fix in ``clk_h`` or ``clk_dfi`` moves the clock pin to a leaf
net of that clock. The spare gates, the tie cells and the tie nets are
``dont_touch``, so no repair resizes, moves or removes them. The spare flops
are not, because the tree builder must move their clock pins to a leaf, and it
stops on a ``dont_touch`` flop.

The spare flops stay out of the scan chains. A chain through a spare would
change the lengths and order of the 16 chains, which are hand-off items, and
a spare is later used as a functional flop whose scan connection is a choice
of the ECO that uses it.

Area
~~~~

Release 1.4 makes both grades smaller with the same RTL and targets. The
flops take half of the standard-cell area and all of them carry function and
scan, so the area comes from the sizes of the logic.

Synthesis may use the kit's small drives (``xp33``, ``xp5``, ``xp67``), which
cover a cone at about two thirds of the x1 area. The delay cells (``HB*``)
stay barred. Synthesis spends all the time to spare on area, so each grade's
core register paths are held inside the clock at synthesis by the margin
that the grade must keep at sign-off (``constraints/synthesis.sdc``):

.. list-table::
   :header-rows: 1

   * - grade
     - synthesis margin on ``clk_core``
     - reason
   * - 900 MHz
     - 75 ps
     - the setup margin from which the spare reach of 30 um is derived
       (Spare cells)
   * - 1000 MHz
     - 40 ps
     - the picker loop's margin, which is larger than the margin of the
       grade's own reach

The other clock pairs and the ports keep the functional constraints. The
register and divider gate enables and ``div_sync`` see ideal clocks at
synthesis, where their slack means nothing (the divider gates lose about
250 ps to the tree), so they are sized only after the tree.

After the tree, with propagated clocks, the layout shrinks each logic cell
whose worst path keeps the same margin (75 ps or 40 ps), between the setup
repair and the hold repair, and then repairs slew and hold behind the smaller
cells. A cell whose path falls under the margin gets its old size back. The
repair at global routing and the ECO stage size only where their own hold
repair follows, and the metal-only ECO stage never sizes. Flops, clock
gates, clock cells, port buffers, spares and ``dont_touch`` cells keep their
sizes.

Every register stores the value of its RTL register. A complemented register
(one whose flop stores the inverse, so that the inverter behind ``QN`` moves
into its ``D`` cone) is not used, because the sign-off's equivalence and RTL
checks pair registers by value and fail on it (run record
``runs/polarity_probe.rst``). The flow still writes the list of complemented
registers beside the netlist and into the hand-off set, from the synthesis
register record, and it is empty.

The outline of each grade is derived from its own synthesis with these
levers by the floorplan rule (52% of cell and macro area, 2:1, rows in
multiples of eight, whole sites):

.. list-table::
   :header-rows: 1

   * - grade
     - standard cells at synthesis
     - rows x sites
     - core
     - die
   * - 900 MHz
     - 10,267.0 um2
     - 472 x 4,707
     - 254.178 x 127.440 um
     - 258.498 x 131.760 um (34,060 um2)
   * - 1000 MHz
     - 10,290.3 um2
     - 472 x 4,713
     - 254.502 x 127.440 um
     - 258.822 x 131.760 um (34,102 um2)

The pins keep their edges and order at new coordinates, the power grid keeps
its layers and pitch, and the spare lattice is laid on the new core, which
gives 41 clusters (9 x 5 at 28.24 x 25.49 um).

Tall derivative
---------------

The block is a hard macro that a top can mirror but not turn by 90 degrees,
because its rows, its layers' preferred directions and the 64x256 macros' M4
pins along a vertical edge stay fixed. Where a channel's media PHY lies on an
east or west edge of the controller's die, the wide block can't face it.
The tall derivative ``trieste_mps_tall`` is the 900 MHz grade in a 1:2
outline with the long edges east and west. It has the same RTL, the same
synthesized netlist and the same constraints, and every target of the 900
MHz grade holds for it at the same limits. Only the floorplan, the pins, the
macro plan, the power grid's extent, the spare lattice and the layout stages
that follow them differ. You build it with ``OUTLINE=tall``, in
``build/tall``.

The outline clause of the wide block (2:1, media port north, host link
south, register bus, clock and sync west) binds the wide block in both
grades and stays as it is. The derivative's rule below is its own, and the
floorplan check takes each outline's edges and order.

Outline and pins
~~~~~~~~~~~~~~~~

The outline comes from the same rule as the wide one: 52% of cell and macro
area at the floorplan, an aspect of 1:2, the height in multiples of eight
rows and the width in whole sites. No exact 1:2 core is at 52% on that grid
(944 rows by 2,360 sites give 51.85%, 936 rows by 2,340 give 52.74%), so
utilization governs and the aspect follows from the rounding, as in the wide
outline. With release 1.4's netlist the rule gives:

.. list-table::
   :header-rows: 1

   * - item
     - wide, 900 MHz
     - tall
   * - rows x sites
     - 472 x 4,707
     - 944 x 2,353
   * - core
     - 254.178 x 127.440 um
     - 127.062 x 254.880 um (1:2.006)
   * - die
     - 258.498 x 131.760 um (34,060 um2)
     - 131.382 x 259.200 um (34,054 um2)
   * - utilization at the floorplan
     - 52.0%
     - 52.01%

The pins are the wide block's turned by 90 degrees clockwise, and
``flow/turn_pin_order.py`` generates the tall pin order
(``flow/pin_order_tall.txt``) from the wide one:

.. list-table::
   :header-rows: 1

   * - interface
     - wide edge and order
     - tall edge and order
     - pins
     - layers
   * - media port
     - north, west to east
     - east, north to south
     - 1,192
     - M4, M6
   * - host link
     - south, west to east
     - west, north to south
     - 600
     - M4, M6
   * - register bus, clock, resets, ``div_sync``, scan
     - west, south to north
     - north, west to east
     - 145
     - M5, M7

Media data pins stand on the east edge beside the macro that holds their half
of the line, the media command and control pins in the gap between the
pairs. Host write data stands on the west edge across from the write buffer,
host read return across from the read buffer, and the host command pins
between them. ``clk_core`` and ``div_sync`` are at the middle of the north
edge, the register bus east of them and the resets and scan ports west of
them. A top that faces a PHY on a west die edge places the derivative
mirrored about its vertical axis (MY), which keeps every layer's direction
and keeps the north pins on the north edge. The integration notes give the
pin table in both orientations.

Macro plan
~~~~~~~~~~

The four 64x256 macros stand in one column flush with the east core edge,
in R0 with their pins facing west, the write buffer's pair at the north end
and the read buffer's pair at the south end. The column takes 187.2 um of the
254.9 um core height. The two macros of each pair stand one eight-row step
(2.16 um) apart, because with the macros abutted the router left two M4
spacing faults beside their corner pins. The media command registers take
the gap of about 63 um between the pairs at the middle of the east edge, and
the line data registers the strip of about 16 um west of the column.

Media data wires reach the east pins across the macros on M6, the only
horizontal signal layer above the macros' obstructions on M1 to M4, where
the wide outline crosses its macros on the vertical M5 and M7. Over each
macro's 46.8 um, M6 has about 600 free tracks for 256 data wires. The
queue macros form two short columns in the middle of the logic west of the
column, with their pins facing the logic between them. The trial of this
plan against facing pairs is recorded in ``runs/tall_trial.rst``: the pairs
took 82.5 um of the core width at both ends, cost 52 ps of global-route
slack and congested six times as many gcell edges, so the column was kept.

Clock, power and spares
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` pin is at the middle of the north edge, and a buffered
trunk of about 130 um carries it to the divider gates at the die centre,
where all three trees start, as the wide outline's trunk runs from the west
edge. ``div_sync`` enters beside the clock pin and reaches the divider gate
enables within the same 300 ps. The insertion, skew and offset targets are
the wide grade's.

The power grid keeps its layers, pitches and strap offsets on the new core,
and the feed points are regenerated on every second strap pair (18 for each
rail). The spare lattice laid on the tall core is 5 x 9 cells of 25.41 x
28.32 um for the same 30 um reach, which gives 39 clusters after the lattice
cells that have no row with room beside the macros. Scan keeps 16 chains,
each within one clock tree.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: placement_tall.png
   :width: 40%

   Placement of the tall derivative by unit (``make placement-picture
   OUTLINE=tall``), north up.

Units of the tall derivative at placement (``make unit-placement
OUTLINE=tall``, commit 45c9681). Centres and boxes are in um from the die's
lower-left corner, and the box holds 80% of the unit's cells. A ninth of the
core is 42.4 x 85.0 um.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centre
     - box of 80%
     - nets to
   * - ``u_line_match``
     - 22,532
     - 55, 65
     - 28 to 82, 14 to 114
     - write window 392, write queue 356, read queue 290, host link 256
   * - ``u_read_window``
     - 12,873
     - 70, 199
     - 47 to 90, 140 to 236
     - write window 217, partition state 156, picker 109
   * - ``u_write_window``
     - 12,161
     - 54, 155
     - 30 to 105, 123 to 188
     - line match 392, read window 217, picker 131
   * - ``u_host_link``
     - 11,658
     - 31, 106
     - 5 to 93, 40 to 192
     - west pins 544, write buffer 543, write buffer's SRAMs 768, media port 313
   * - ``u_partition_state``
     - 7,504
     - 29, 223
     - 13 to 47, 202 to 242
     - read window 156, picker 78, CSR 64
   * - ``u_media_port``
     - 4,585
     - 101, 138
     - 84 to 127, 30 to 232
     - east pins 1,192, host link 313, write buffer 273, picker 257
   * - ``u_write_queue``
     - 2,467
     - 27, 129
     - 6 to 47, 67 to 171
     - line match 356, read queue 38, host link 30
   * - ``u_read_queue``
     - 2,274
     - 25, 118
     - 5 to 51, 44 to 151
     - line match 290, host link 103, write queue 38
   * - ``u_picker``
     - 1,675
     - 75, 162
     - 48 to 117, 49 to 251
     - media port 257, line match 177, write window 131, read window 109
   * - ``u_csr``
     - 616
     - 67, 249
     - 50 to 81, 239 to 257
     - north pins 76, picker 78, partition state 64

The units arrange themselves around the column and the pins much as they do
in the wide outline, turned:

* The media port holds the east edge and the strip west of the column, with
  its data registers beside the macro that holds their half of a line, and
  its command registers in the gap between the pairs, beside the picker's
  slot registers (257 nets).
* The host link lies along the west edge with its 544 pins, and reaches
  across the core to the line buffers' SRAMs (768 nets to the write
  buffer's pair, 256 to the read buffer's high SRAM) and the write buffer's
  logic (543 nets). Its read return part stands in the south-west beside the
  read buffer's pair, its write part in the west middle.
* The line match, the largest unit, has no pins. Its nets go to the write
  window, both queues and the host link, so it fills the south half between
  the host link's band and the read buffer's pair.
* The queues and their macros stand west of the centre, between the line
  match to the south and the host link to the west.
* The write window stands north of the line match and the queues, the read
  window north of it beside the write buffer's pair, and the partition state
  in the north-west corner beside the read window (156 nets) and the CSR
  (64 nets).
* The CSR stands at the north edge with the register bus pins (76 nets), and
  the divider gates at the die centre at the end of the clock trunk.
