Trieste-MPS interface
=====================

This page specifies what is seen at the ports and registers of
``trieste_mps``. It is complete enough to verify the block from. The function
behind it is in the specification (the plan), whose rules this page does not
repeat unless they are seen at a port.

Clocks and timing reference
---------------------------

``clk_core`` is the only clock input. ``clk_h`` (``clk_core``/2) and
``clk_dfi`` (``clk_core``/4) are made on the block. After a ``div_sync``
pulse in core cycle k, all three clocks rise together at core edge k+1. From
then on ``clk_h`` rises at every second core edge and ``clk_dfi`` at every
fourth, counted from edge k+1. A port on ``clk_h`` or ``clk_dfi`` is sampled
and driven at those edges. In this page a ``clk_h`` cycle or ``clk_dfi`` cycle
starts at the rising edge of its clock, and the ``clk_h`` cycle that starts at
a ``clk_dfi`` edge is ``clk_h`` phase 0.

Ports
-----

All data and handshake ports are registered at the block boundary on their
own clock, and the ready outputs of the ``clk_h`` ports then pass a gate of
the synchronized ``rst_h_n`` (see Resets at the ports). An output payload is
zero in every cycle in which its valid signal is low: ``media_cmd_write``,
``media_cmd_addr`` and ``media_cmd_tag`` of an empty slot, ``media_wrdata``,
``host_rdata``, ``host_rdata_tag`` and ``host_rdata_last``, ``axil_bresp``,
``axil_rdata`` and ``axil_rresp``. Budgets count from the mean clock arrival
at the block's registers, minimum delays are 0, every port is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ns)
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     -
     - core clock, 900 MHz; 100 MHz in the shift mode
   * - ``rst_core_n``, ``rst_h_n``, ``rst_dfi_n``
     - in
     - 1
     - asynchronous
     - west
     -
     - domain resets, active low
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - west
     - 0.50
     - divider alignment pulse
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - west
     -
     - 0 and 0 in ``func``, 1 and 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``clk_core`` in ``shift``
     - west
     - see the constraints page
     - scan chains; ``scan_out`` is low in the functional mode
   * - ``host_cmd_valid``, ``host_cmd``
     - in
     - 1, 64
     - ``clk_h``
     - south
     - 1.11
     - host command
   * - ``host_cmd_ready``
     - out
     - 1
     - ``clk_h``
     - south
     - 1.11
     -
   * - ``host_wdata_valid``, ``host_wdata``, ``host_wdata_last``
     - in
     - 1, 256, 1
     - ``clk_h``
     - south
     - 1.11
     - write beats
   * - ``host_wdata_ready``
     - out
     - 1
     - ``clk_h``
     - south
     - 1.11
     -
   * - ``host_rdata_valid``, ``host_rdata``, ``host_rdata_tag``, ``host_rdata_last``
     - out
     - 1, 256, 16, 1
     - ``clk_h``
     - south
     - 1.11
     - read beats
   * - ``host_rdata_ready``
     - in
     - 1
     - ``clk_h``
     - south
     - 1.11
     -
   * - ``axil_awvalid``, ``axil_awaddr``
     - in
     - 1, 12
     - ``clk_h``
     - west
     - 1.22
     - AXI4-Lite write address
   * - ``axil_awready``
     - out
     - 1
     - ``clk_h``
     - west
     - 1.22
     -
   * - ``axil_wvalid``, ``axil_wdata``, ``axil_wstrb``
     - in
     - 1, 32, 4
     - ``clk_h``
     - west
     - 1.22
     - AXI4-Lite write data
   * - ``axil_wready``
     - out
     - 1
     - ``clk_h``
     - west
     - 1.22
     -
   * - ``axil_bvalid``, ``axil_bresp``
     - out
     - 1, 2
     - ``clk_h``
     - west
     - 1.22
     - AXI4-Lite write response
   * - ``axil_bready``
     - in
     - 1
     - ``clk_h``
     - west
     - 1.22
     -
   * - ``axil_arvalid``, ``axil_araddr``
     - in
     - 1, 12
     - ``clk_h``
     - west
     - 1.22
     - AXI4-Lite read address
   * - ``axil_arready``
     - out
     - 1
     - ``clk_h``
     - west
     - 1.22
     -
   * - ``axil_rvalid``, ``axil_rdata``, ``axil_rresp``
     - out
     - 1, 32, 2
     - ``clk_h``
     - west
     - 1.22
     - AXI4-Lite read data
   * - ``axil_rready``
     - in
     - 1
     - ``clk_h``
     - west
     - 1.22
     -
   * - ``media_cmd_valid``, ``media_cmd_write``
     - out
     - 4, 4
     - ``clk_dfi``
     - north
     - 1.78
     - one bit per slot
   * - ``media_cmd_addr``, ``media_cmd_tag``
     - out
     - 128, 24
     - ``clk_dfi``
     - north
     - 1.78
     - slot k in bits ``32k+31:32k`` and ``6k+5:6k``
   * - ``media_wrdata_valid``, ``media_wrdata``
     - out
     - 1, 512
     - ``clk_dfi``
     - north
     - 1.78
     - write line, byte i in bits ``8i+7:8i``
   * - ``media_rddata_valid``, ``media_rddata``, ``media_rddata_tag``
     - in
     - 1, 512, 6
     - ``clk_dfi``
     - north
     - 1.78
     - read line and its slot tag

Host link
---------

Every transfer on the host link is a valid/ready handshake at a ``clk_h``
edge: it takes place at the edge where both are high. A valid signal with its
payload stays high and unchanged until its transfer. A ready signal may change
at any edge. The block's valid and ready outputs are registers, the readies
behind their reset gate.

Commands. The command format is given in the specification (Requests). The
block sets ``host_cmd_ready`` when each queue has at least three free slots and
the forwarding queue at least three free entries, and it is not in reset or
flushing. A command may be offered in any ``clk_h`` cycle and may be a read, a
write or a reserved opcode.

Write beats. Each accepted write owes two beats, which come in command order,
the second with ``host_wdata_last`` high. The first beat of a write may be
transferred in the ``clk_h`` cycle after its command or later, never before,
because ``host_wdata_ready`` comes from a register that is set only while
beats are owed. A beat whose
``host_wdata_last`` does not match its position (first or second of its write)
is taken in its position and the flag is ignored.

Read return. Each accepted read returns exactly one line of two beats with its
tag, beat 0 (bytes 0 to 31) first, the second with ``host_rdata_last`` high.
The two beats of a line are consecutive transfers: no other line's beat comes
between them. Lines of different reads may return in any order, whatever their
tags, so tags need not be unique. ``host_rdata_valid`` never falls without a
transfer, except when ``rst_h_n`` is asserted.

Outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read of line L after a write to L, both accepted, the write not yet
       picked
     - the read returns the data of the youngest write to L accepted before
       it, from the write buffer; it never reaches the media
   * - read of line L after a write to L that has been picked
     - the read goes to the media after the write and returns its data
   * - write to L after a read of L, or after a write to L
     - the media sees them in acceptance order; a read returns the data
       written before it
   * - two reads of one line, or of one partition
     - either may reach the media first; both return the same stored data
       unless a write came between them in acceptance order
   * - two writes of different lines in one partition
     - order on the media is free
   * - host write beats and a forwarded read on the write buffer
     - order is free; a forwarded read only waits for its own line
   * - read returns from the media and forwarded reads on ``host_rdata``
     - order is free; the block alternates when both wait

How long a queued read or write can wait to be picked is bounded in the
specification (Picking).

Media port
----------

Commands. In each ``clk_dfi`` cycle the block drives up to four commands,
slot k valid when ``media_cmd_valid[k]`` is high, with its write flag, its
line address (bits 31:0 of the host command) and its 6-bit tag, the slot index
of its queue. Slot k stands for core phase k of the cycle. A read and a write
may have the same tag, since each queue has its own slots.

The media rules hold between slot times (cycle start plus k core cycles):
the busy, recovery and die-write rules of the specification (Partition rules),
and one line on the media bus per ``clk_dfi`` cycle.

Write data. A write command in cycle n has its line on ``media_wrdata`` with
``media_wrdata_valid`` high in cycle n+2, and in no other cycle.

Read data. The media drives ``media_rddata_valid``, the line and the tag in
cycle n + ``READ_LATENCY`` for a read command in cycle n. The block samples
them at the end of that cycle. The block drops read data while it flushes, and
read data whose tag has no read issued since the last reset, and counts the
latter in ``DROP_COUNT``.

The idle read latency, from the ``clk_h`` edge at which a read is accepted to
the slot time of its command, is 8 core cycles with empty queues and an idle
partition.

AXI4-Lite
---------

The slave handles one write and one read at a time. A write address and its
data may arrive in either order or together. ``axil_bvalid`` rises after both,
and ``axil_awready`` and ``axil_wready`` stay low until ``axil_bvalid`` has
been taken. A read returns ``axil_rvalid`` after its address, and
``axil_arready`` stays low until ``axil_rvalid`` has been taken. Address bits
1:0 are ignored. ``axil_wstrb`` selects the bytes written.

A response is OKAY (00) for a mapped register and SLVERR (10) for an unmapped
address or a write to a read-only register, which changes nothing. A read of an
unmapped address returns 0. A read and a write that the slave takes in the
same cycle act as if the read came first.

Registers
---------

The registers are on ``clk_h``. Only ``rst_h_n`` resets them. A written value
is stored at the ``clk_h`` edge two core cycles after the edge at which the
slave has taken both the address and the data, which is the edge at which
``axil_bvalid`` rises. Every pick made two or more core cycles after that edge
uses it, and a new ``READ_LATENCY`` reaches the check of read data cycles from
the first pick group that starts after that (specification, Pick to slot).

Change ``T_READ``, ``T_WRITE``, ``T_WTR`` and ``READ_LATENCY`` only while no
command is queued and no flush or hold runs (``QUEUE_STATUS`` bit 24 low).
``DIE_WRITE_LIMIT``, ``WRITE_WATERMARK`` and ``AGE_LIMIT`` may change at any
time. An entry ages by the ``AGE_LIMIT`` in force when it entered its window.
One that entered while it was 0 counts as aged as soon as it is not 0, but not
before the first age step after it entered.

After ``rst_h_n`` the registers hold their defaults while the media keeps the
times that it was programmed with. Once ``QUEUE_STATUS`` bit 24 is low, and
before the first command after that reset, write again every register that is
not to keep its default, ``READ_LATENCY`` included unless the media's read
latency is 8. The block protects only the commands picked before the reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - default
     - description
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x4D505301
     - block identity and revision
   * - 0x004
     - ``T_READ``
     - RW
     - 7:0
     - 24
     - least core cycles between a read and the next command to its tile pair
   * - 0x008
     - ``T_WRITE``
     - RW
     - 7:0
     - 96
     - the same after a write; also how long a write counts against its die
   * - 0x00C
     - ``T_WTR``
     - RW
     - 7:0
     - 32
     - write-to-read recovery added to ``T_WRITE`` for reads of the same
       partition
   * - 0x010
     - ``READ_LATENCY``
     - RW
     - 4:0
     - 8
     - ``clk_dfi`` cycles from a read command to its data; a write below 3 is
       stored as 3, above 24 as 24
   * - 0x014
     - ``DIE_WRITE_LIMIT``
     - RW
     - 2:0
     - 4
     - most writes in flight per die; a write of 0 is stored as 1
   * - 0x018
     - ``WRITE_WATERMARK``
     - RW
     - 5:0
     - 40
     - writes take priority while more writes than this are queued
   * - 0x01C
     - ``AGE_LIMIT``
     - RW
     - 7:0
     - 64
     - a read or write in its window for more than this many times 16 core
       cycles reserves its tile pair; 0 turns aging off
   * - 0x020
     - ``QUEUE_STATUS``
     - RO
     - 6:0, 14:8, 19:16, 24
     - 0
     - queued reads, queued writes, forwarding queue entries, and bit 24 set
       from the start of the flush to the end of the hold
   * - 0x024
     - ``READ_COUNT``
     - RO
     - 31:0
     - 0
     - reads issued to the media, wrapping
   * - 0x028
     - ``WRITE_COUNT``
     - RO
     - 31:0
     - 0
     - writes issued to the media, wrapping
   * - 0x02C
     - ``FORWARD_COUNT``
     - RO
     - 31:0
     - 0
     - reads forwarded to the write buffer, counted at the line match,
       wrapping
   * - 0x030
     - ``OPCODE_ERROR_COUNT``
     - RO
     - 31:0
     - 0
     - commands with a reserved opcode, wrapping
   * - 0x034
     - ``DROP_COUNT``
     - RO
     - 31:0
     - 0
     - media read data dropped for a tag not issued, wrapping

Unused bits read as 0. A write to a field stores only its bits. The clamps of
``READ_LATENCY`` and ``DIE_WRITE_LIMIT`` act on the field's bits, so 0x20
written to ``READ_LATENCY`` is stored as 3.

Resets at the ports
-------------------

The effect of each reset is given in the specification (Resets). At the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - host link
     - AXI4-Lite and registers
     - media port
   * - ``rst_h_n``
     - ``host_cmd_ready`` and ``host_wdata_ready`` low at once, the other
       outputs at the next ``clk_h`` edge; owed beats cleared;
       ``host_cmd_ready`` low until the flush ends, high again by the second
       ``clk_h`` edge after it
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` low at once,
       the other outputs at the next ``clk_h`` edge; registers to defaults,
       counters to 0
     - writes picked before it still send their data; nothing else is issued
       until the hold ends
   * - ``rst_core_n`` or ``rst_dfi_n``
     - ``host_cmd_ready`` low from the stop to the end of the flush; owed
       beats of flushed writes accepted and dropped; a line in progress on
       ``host_rdata`` finishes
     - unchanged, and accessible
     - as for ``rst_h_n``

The five ready outputs are gated by the synchronized ``rst_h_n``, which
asserts as soon as ``rst_h_n`` falls. They fall at once, without a clock
edge, after the delay of the synchronizer's clear and one gate. This fall is
asynchronous and not a timed path, so a transfer at a ``clk_h`` edge that
comes within that delay of the fall is undefined, and the reset discards what
the block took. Both partners of each ``clk_h`` link, the transaction layer's
link logic and the AXI4-Lite master, must share ``rst_h_n``.

Any reset stops the picker from the core cycle that starts at the first core
edge after its assertion (the stop cycle), whatever the reset and the clock
phase. An assertion within a setup time of that edge may be taken one edge
later. Writes picked
before the stop still send their data during the drain, which lasts 20 core
cycles from the stop cycle. After any reset the block issues no media command
until the hold has passed: 96 core cycles after the flush ends. The first
command that it then accepts may arrive in the first ``clk_h`` cycle in which
``host_cmd_ready`` is high.
