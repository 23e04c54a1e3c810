Trieste-MPS units
=================

The block is one flat level. The top module ``trieste_mps`` instantiates the
units below and holds no logic of its own. Each unit is one module in one file
under ``rtl/``. ``WINDOW_DEPTH`` is a parameter of the top (32), passed to the
windows and the picker.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - domain
     - function
   * - ``u_clocks``
     - ``mps_clocks``
     - ``clk_core``
     - phase counter, ``div_sync``, divider gates, reset synchronizers, reset
       sequence
   * - ``u_host_link``
     - ``mps_host_link``
     - ``clk_h``
     - host port registers, command decode, owed write beats, forwarding
       queue, return list, read return arbitration
   * - ``u_line_match``
     - ``mps_line_match``
     - ``clk_core``
     - decode stage, slot allocation, line match over all queued entries,
       links, forwarding decision
   * - ``u_read_queue``, ``u_write_queue``
     - ``mps_cmd_queue``
     - ``clk_core``
     - 64 entries on two ``sram_64x28``, arrival list, window refill, tag
       look-up
   * - ``u_read_window``, ``u_write_window``
     - ``mps_window``
     - ``clk_core``
     - the oldest ``WINDOW_DEPTH`` entries in flops with an age matrix and
       age counts
   * - ``u_partition_state``
     - ``mps_partition_state``
     - ``clk_core``
     - 64 busy timers, 64 recovery timers, pair busy bits, die write counts
   * - ``u_picker``
     - ``mps_picker``
     - ``clk_core``
     - eligibility, oldest eligible per queue, read or write choice, ring,
       turn bits, slot registers, issued bits, issue counters, age step
   * - ``u_media_port``
     - ``mps_media_port``
     - ``clk_dfi``
     - media port registers, write fetch, read data check
   * - ``u_write_buffer``, ``u_read_buffer``
     - ``mps_line_buffer``
     - ``clk_h``
     - two ``sram_64x256`` each, two-phase schedule
   * - ``u_csr``
     - ``mps_csr``
     - ``clk_h``
     - AXI4-Lite slave, timing registers, counters, status

Wrappers: ``sram_64x256`` and ``sram_64x28`` (the macro inside is ``u_macro``),
``mps_clock_gate`` (the kit's integrated clock gate inside is ``u_icg``) and
``mps_reset_sync`` (two flops with asynchronous clear). The project's own
simulation models of ``fakeram7_64x256`` and ``fakeram7_64x28`` are in
``rtl/macros/``.

Signals between domains
-----------------------

Every signal below is a register of its source domain. An event is a one-cycle
pulse of its source clock with its payload. A core register read by ``clk_h``
logic changes only at the end of a phase 0 or phase 2 core cycle, and a core
event bound for ``clk_h`` lasts two core cycles, so the ``clk_h`` logic sees it
exactly once. Core logic samples a ``clk_h`` event only in phase 0 and phase 2
cycles, and a ``clk_dfi`` register only in phase 0.

Clocks and resets (``u_clocks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - ``phase[1:0]``
     - core
     - phase of the current core cycle (0 follows a ``clk_dfi`` edge)
   * - ``h_phase0``
     - ``clk_h``
     - high in the ``clk_h`` cycle that starts at a ``clk_dfi`` edge
   * - ``h_reset``
     - ``clk_h``
     - synchronized ``rst_h_n``, active high; asserts at once and gates the
       ready outputs of the ``clk_h`` ports
   * - ``req_stop``
     - core
     - from the stop cycle to the end of the flush: pick nothing, accept no
       command, offer no new read line
   * - ``req_flush``
     - core
     - clear request state in every domain (at least four core cycles)
   * - ``pick_hold``
     - core
     - from the stop cycle to the end of the hold: pick nothing
   * - ``resetting``
     - core
     - flush or hold, for ``QUEUE_STATUS``

Each synchronized reset enters the sequence through one flop of its own,
clocked at every core edge: ``core_reset_seen_q``, ``h_reset_seen_q`` and
``dfi_reset_seen_q``. The sequence reads only these flops, so all its
registers see an assertion at the same edge. The stop cycle is the cycle
after that edge. In it the sampled resets, with the core reset stretched to
at least four cycles, drive ``req_stop`` and ``pick_hold`` directly, one
cycle before the sequence's own registers (``stop_q``, ``hold_q``) follow,
and the drain counts it as its first cycle.

The hold lasts 96 core cycles whatever ``READ_LATENCY`` holds, so ``u_clocks``
reads no register.

Host link and core
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - kind
     - meaning
   * - ``hl_cmd_valid``, ``hl_cmd_write``, ``hl_cmd_tag[15:0]``, ``hl_cmd_addr[31:0]``
     - host link, line match
     - event
     - an accepted read or write (reserved opcodes stop in the host link)
   * - ``core_accept_ok``
     - line match, host link
     - level
     - three free slots in each queue and three free forwarding entries, not
       stopped or flushing
   * - ``wslot_alloc_valid``, ``wslot_alloc[5:0]``
     - line match, host link
     - event
     - slot of an accepted write, in acceptance order, for its beats
   * - ``fwd_push_valid``, ``fwd_push_tag[15:0]``, ``fwd_push_slot[5:0]``
     - line match, host link
     - event
     - a forwarded read: its tag and the write slot to read
   * - ``fwd_free[3:0]``
     - host link, line match
     - level
     - free entries in the forwarding queue (eight entries)
   * - ``fwd_done_valid``, ``fwd_done_slot[5:0]``
     - host link, line match
     - event
     - a forwarded read's second beat was handed over
   * - ``ret_push_valid``, ``ret_push_slot[5:0]``, ``ret_push_tag[15:0]``
     - read queue, host link
     - event
     - a read line is in the read buffer, with its tag
   * - ``ret_done_valid``, ``ret_done_slot[5:0]``
     - host link, read queue
     - event
     - a read line's second beat was handed over: free the slot

The host link clears ``cmd_ready_q``, the register behind ``host_cmd_ready``,
at the first ``clk_h`` edge after ``req_stop`` rises, since
``core_accept_ok`` follows the stop only after a phase 0 or phase 2 cycle.
``cmd_ready_q`` and ``wdata_ready_q`` reach their ports through an AND with
the inverted ``h_reset``, so both readies fall as soon as the synchronized
host reset asserts. The host link offers no new line on ``host_rdata`` while
``req_stop`` is high.
A line chosen but not yet offered goes back to its list, which the flush then
clears. A line offered before the stop finishes with its own data but sends no
``fwd_done`` or ``ret_done``, because the flush frees its slot and a late event
would free the slot again while a new command holds it.

Line buffers, media port and core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - kind
     - meaning
   * - ``wb_complete_valid``, ``wb_complete_slot[5:0]``
     - write buffer, line match
     - event
     - both beats of a write line are in the write buffer
   * - ``wb_sent_valid``, ``wb_sent_slot[5:0]``
     - write buffer, write queue
     - event
     - a write line has been handed to the media port
   * - ``rb_arrived_valid``, ``rb_arrived_slot[5:0]``
     - read buffer, read queue
     - event
     - a read line is written in the read buffer
   * - ``slot_valid[3:0]``, ``slot_write[3:0]``, ``slot_addr[127:0]``, ``slot_tag[23:0]``
     - picker, media port
     - level
     - the slot registers, read at each ``clk_dfi`` edge
   * - ``read_issued[63:0]``
     - picker, media port
     - level
     - read slots issued since the last flush and not yet returned
   * - ``mp_wfetch_valid``, ``mp_wfetch_slot[5:0]``
     - media port, write buffer
     - ``clk_dfi`` level
     - the write of the current ``clk_dfi`` cycle, whose line is due two
       cycles later
   * - ``wb_media_data[511:0]``
     - write buffer, media port
     - ``clk_h``
     - the fetched line, sampled at the ``clk_dfi`` edge two cycles after the
       command
   * - ``mp_rd_valid``, ``mp_rd_slot[5:0]``, ``mp_rd_data[511:0]``
     - media port, read buffer
     - ``clk_dfi`` level
     - a checked read line, for one ``clk_dfi`` cycle

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

``u_csr`` drives ``t_read[7:0]``, ``t_write[7:0]``, ``t_wtr[7:0]``,
``read_latency[4:0]``, ``die_write_limit[2:0]``, ``write_watermark[5:0]`` and
``age_limit[7:0]`` to the core. The counters are kept where their events
happen and read by ``u_csr`` as levels: ``read_count`` and ``write_count`` in
the picker, ``forward_count`` in the line match, ``drop_count`` in the media
port and ``opcode_error_count`` in the host link. All of them are cleared by
``h_reset`` alone. ``u_csr`` also reads ``queued_reads[6:0]`` and
``queued_writes[6:0]`` from the queues, ``fwd_entries[3:0]`` from the host link
and ``resetting`` from ``u_clocks``.

Register clock gating of the host link, CSR, media port and line buffers
------------------------------------------------------------------------

These units gate their registers by the rules of the Trieste-MPS
specification (Register clock gating) and of the design review (G1). A gated
group is at least 8 flops of one clock domain that load under one enable. It
is clocked through its own ``mps_clock_gate`` in the unit that owns the
registers, on the clock of its domain, with the top-level port ``scan_en`` as
test enable, so every flop shifts in the shift mode. The enable is the
group's load condition ORed with every synchronous reset that writes the
group. Inside the gated ``always_ff`` the reset keeps its priority and the
hold branch is gone, so each flop takes the value it took in release 1.1 at
every edge, and synthesis drops its hold mux. Every enable comes from
registers; none follows a port or an arbiter's choice of the same cycle. An
enable launched on ``clk_core`` into a ``clk_h`` gate, or on ``clk_h`` into
a ``clk_dfi`` gate, is a crossing and is timed as data, with no exception.

In the tables, "levels" counts the cells on the longest path from a
register to the gate's enable pin, the inverter behind a flop's ``QN`` output
and fan-out buffers included, as ``scripts/enable_levels.py`` prints them for
the synthesized netlist of commit ``b094f70`` (``make synth NUM_CORES=4``).
The registers kept ungated fall in these classes:

* port: the register captures from an input port or drives an output
  port, whose budget counts from the mean clock arrival at ungated
  registers;
* port enable: the load follows an input port in the same cycle, so a gate
  would move that port's budget onto its enable;
* late enable: the load follows an arbiter's choice of the same cycle,
  deeper than the few levels that the specification allows an enable;
* small: fewer than 8 flops load under the enable;
* every cycle: the register loads at every edge of its clock, or each flop
  has an enable of its own.

The five instances hold 4,626 flops, 1,552 of them (34%) behind 79 gates,
which is 7.7% of the block's 20,237 flops.

Host link (``u_host_link``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating. The host link has 73 gates on ``clk_h``: one for the
reserved-opcode counter, one for each of the 8 forwarding entries and one for
each of the 64 places of the return list. 1,232 of its 2,990 flops are
behind them. The entry and place gates take their push event from core
registers, the forwarding push from the line match and the return push from
the read queue, so their enables are core to ``clk_h`` crossings with one
core period. Their levels lie above the few that the specification expects,
as synthesis builds the priority encoder and the slot decode for area, and
their gating slack at placement is listed by unit. The flush and the host
reset do not write the entries or places. They only block the push, so they
stand in the enables inverted.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - source, levels
     - reset or flush in the enable
   * - ``opcode_error_count`` (``u_gate_opcode_error_count``)
     - 32
     - a reserved opcode was taken at the last edge, or the host reset
     - flops ``opcode_error_q`` and ``h_reset``, 3
     - ``h_reset``
   * - ``forward_tag[i]``, ``forward_slot[i]``, i = 0 to 7
       (``g_forward_entry[i].u_gate_entry``)
     - 8 x 22 = 176
     - a forwarded read is pushed and entry i is the lowest free one, outside
       the host reset and the flush
     - logic on flops ``fwd_push_valid`` (line match, core),
       ``forward_used`` (priority encoder), ``req_flush`` (core) and
       ``h_reset``, 5 to 8
     - none; both block the push
   * - ``return_tag[i]``, i = 0 to 63 (``g_return_tag[i].u_gate_place``)
     - 64 x 16 = 1,024
     - a read line's tag is pushed for read slot i, outside the host reset and
       the flush
     - logic on flops ``ret_push_valid`` and ``ret_push_slot`` (read queue,
       core; a 6-bit decode), ``req_flush`` and ``h_reset``, 6 to 7
     - none; both block the push

Kept ungated, of the registers with a load condition:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - class
     - reason
   * - ``hl_cmd_write``, ``hl_cmd_tag``, ``hl_cmd_addr``
     - 49
     - port
     - capture ``host_cmd`` when ``host_cmd_valid`` is taken
   * - ``stage_a_data``, ``stage_a_second``
     - 257
     - port
     - the port register of ``host_wdata``
   * - ``stage_b_data``, ``stage_b_second``
     - 257
     - port enable
     - while entry B is empty it loads on a stored beat, which follows
       ``host_wdata_valid`` in the same cycle
   * - ``hold_data``, ``hold_forward``, ``hold_slot``, ``hold_tag``,
       ``hold_index``
     - 282
     - port enable
     - the capture waits for a free hold register, which follows
       ``host_rdata_ready`` in the same cycle
   * - ``host_rdata``, ``host_rdata_tag``, ``host_rdata_valid``,
       ``host_rdata_last``
     - 274
     - port
     - drive the read return port
   * - ``read_forward``, ``read_slot``, ``read_tag``; ``read_index``
     - 23; 3
     - late enable; small
     - load on the return arbiter's choice of the same cycle, whose valid
       reads ``line_complete`` through a 64-to-1 select for each forwarding
       entry; ``read_index`` loads on a forwarded choice only
   * - ``write_slots[i]``, i = 0 to 63
     - 64 x 6 = 384
     - small
     - each entry loads at its own tail position, 6 flops
   * - ``write_slot_head``, ``write_slot_tail``, ``forward_pointer``,
       ``return_pointer``, ``out_forward`` with ``out_slot``
     - 6, 6, 3, 6, 7
     - small
     - fewer than 8 flops under each enable
   * - ``flushed_beats``
     - 8
     - port enable
     - a dropped beat follows ``host_wdata_valid``
   * - ``line_complete``, ``return_waiting``, ``forward_used``,
       ``forward_waiting``
     - 64, 64, 8, 8
     - every cycle
     - each bit is set and cleared under its own index
   * - ``owed_beats``, ``write_slot_count``, ``forward_count``, ``fwd_free``,
       the done events, ``cmd_ready_q``, ``wdata_ready_q``,
       ``hl_cmd_valid``, ``opcode_error_q``, ``ready_seen``
     - 42
     - every cycle
     - load at every ``clk_h`` edge (the ready registers also drive ports,
       through their ``h_reset`` gate)
   * - ``stage_a_valid``, ``stage_b_valid``, ``read_valid``, ``hold_valid``,
       ``hold_fresh``, ``last_forward``, ``out_stale``
     - 7
     - small
     - one flop each

CSR (``u_csr``)
~~~~~~~~~~~~~~~

Clock gating. The four timing registers of eight bits have a gate each on
``clk_h``, 32 of the unit's 119 flops. A gate opens for the host reset, which
loads the register's default, or for a stored write to its address (address
and data both held, byte 0 strobed), which loads the written byte. The
narrower ``READ_LATENCY``, ``DIE_WRITE_LIMIT`` and ``WRITE_WATERMARK`` keep
their hold mux. The ready registers ``awready_q``, ``wready_q`` and
``arready_q`` reach their ports through an AND with the inverted ``h_reset``,
so the AXI4-Lite readies fall as soon as the synchronized host reset
asserts.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - source, levels
     - reset or flush in the enable
   * - ``t_read`` (``u_gate_t_read``)
     - 8
     - host reset, or a stored write to ``T_READ``
     - logic on flops ``write_address_held``, ``write_data_held``,
       ``write_byte_enable``, ``write_address`` (decode of a 10-bit
       constant) and ``h_reset``, 5
     - ``h_reset``
   * - ``t_write`` (``u_gate_t_write``)
     - 8
     - host reset, or a stored write to ``T_WRITE``
     - as ``t_read``, 5
     - ``h_reset``
   * - ``t_wtr`` (``u_gate_t_wtr``)
     - 8
     - host reset, or a stored write to ``T_WTR``
     - as ``t_read``, 5
     - ``h_reset``
   * - ``age_limit`` (``u_gate_age_limit``)
     - 8
     - host reset, or a stored write to ``AGE_LIMIT``
     - as ``t_read``, 4
     - ``h_reset``

Kept ungated:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - class
     - reason
   * - ``write_address``, ``write_byte``, ``write_byte_enable``,
       ``read_address``
     - 10, 8, 1, 10
     - port
     - capture ``axil_awaddr``, ``axil_wdata``, ``axil_wstrb`` and
       ``axil_araddr`` on their handshakes
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_bresp``,
       ``axil_bvalid`` and the ready registers
     - 41
     - port
     - drive the AXI4-Lite outputs, the readies through their ``h_reset``
       gate
   * - ``read_latency``, ``die_write_limit``, ``write_watermark``
     - 5, 3, 6
     - small
     - each loads under its own address, fewer than 8 flops
   * - the three ``_held`` flags
     - 3
     - every cycle
     - load at every ``clk_h`` edge

Media port (``u_media_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating. One gate on ``clk_dfi`` clocks the dropped-return counter, 32
of the unit's 1,233 flops. Its enable takes ``h_reset`` from ``clk_h``, a
``clk_h`` to ``clk_dfi`` crossing timed as the counter's data was in release
1.1.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - source, levels
     - reset or flush in the enable
   * - ``drop_count`` (``u_gate_drop_count``)
     - 32
     - a read return was dropped at the last edge, or the host reset
     - flops ``drop_q`` and ``h_reset``, 3
     - ``h_reset``

Kept ungated: every other register of the unit loads at every ``clk_dfi``
edge. ``media_cmd_*`` (160 flops) and ``media_wrdata`` with its valid (513)
drive ports. ``mp_rd_data``, ``mp_rd_slot`` and ``mp_rd_valid`` (519)
capture ``media_rddata`` and its tag. ``mp_wfetch_valid``, ``mp_wfetch_slot``,
``write_due_q`` and ``drop_q`` (9) follow the slots every cycle.

Line buffers (``u_write_buffer``, ``u_read_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating. In ``u_write_buffer`` one gate on ``clk_h`` clocks the staging
register of a fetched line's low half, 256 of the instance's 277 flops. It
opens at the end of the ``h_phase0`` cycle in which the low half stands on
the macro's outputs. ``u_read_buffer`` has no group to gate. Both instances
take ``scan_en``, which only the write buffer uses.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - source, levels
     - reset or flush in the enable
   * - ``g_write.fetch_low_q`` (``g_write.u_gate_fetch_low``)
     - 256
     - ``h_phase0`` and a fetch in progress
     - flops ``h_phase0`` and ``fetch_valid_q``, 1
     - none; the flush clears ``fetch_valid_q`` and never writes the group

Kept ungated: in ``u_write_buffer``, ``fetch_valid_q`` and ``fetch_slot_q``
(7 flops, small) load while ``h_phase0`` is low. ``wb_sent_*`` and
``wb_complete_*`` (14) load every cycle. In ``u_read_buffer``,
``rb_arrived_valid`` and ``rb_arrived_slot`` (7) load every cycle.

Scheduler core
--------------

The scheduler core is the line match, the two queues, the two windows, the
partition state and the picker, all on ``clk_core``. A command moves through
them in the stages of the specification (Pipeline): the line match decodes
and allocates in cycle E and matches in E+1, the queue inserts in E+2, and
the picker grants in E+3. The picker registers its grant as the registered
pick, and every unit does its bookkeeping of a pick from that register one
cycle after the grant.

Command path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``alloc_valid``, ``alloc_write``, ``alloc_slot[5:0]``
     - line match, both queues
     - the decode register: the slot taken by a command, set in use by its
       queue
   * - ``insert_valid``, ``insert_write``, ``insert_slot[5:0]``, ``insert_tag[15:0]``, ``insert_addr[31:0]``
     - line match, both queues
     - the match register of a command that enters its queue (a forwarded
       read does not)
   * - ``release_valid``, ``release_slot[5:0]``
     - line match, read queue
     - a forwarded read gives its read slot back
   * - ``read_free[63:0]``, ``write_free[63:0]``
     - queues, line match
     - free slots, for the lowest-free allocation
   * - ``read_room``, ``write_room``
     - queues, line match
     - at most 61 slots in use, for ``core_accept_ok``
   * - ``write_ready[63:0]``
     - line match, write window
     - a queued write whose line is complete and which waits for no older
       read or write, registered
   * - ``forward_idle[63:0]``
     - line match, write queue
     - no forwarded read still has to read the write slot

The queue's own window insertion (``window_insert_valid``, ``_slot``,
``_addr``) goes to its window. A command goes straight into the window in
E+2 when the window has room and the arrival list is empty. Otherwise it
joins the arrival list, and a refill reads it back from the queue's macros
and inserts it two cycles after the read.

The two macros of a queue have one port. Entry writes take the cycles after
phases 0 and 2, tag look-ups for ``ret_push`` the cycles after phases 1 and
3, and refills take what is left.

Clock gating of the line match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_line_match`` clocks 4,229 of its 6,323 flops through 131 register gates,
by the rules of the specification (Register clock gating). Each group is an
``mps_clock_gate`` instance ``u_gate_NAME`` with ``scan_en`` on its test
enable, and its registers take their new value on the gated clock with no
hold condition, so synthesis drops their hold muxes. The gate's enable is the
group's load condition of release 1.1 with every reset term that writes the
group, so each register holds the value of release 1.1 in every cycle. No
enable follows the registered pick or the match result of its cycle (design
review, G1). The gated blocks write the registers under their release 1.1
names, one element of an array in each generate block, so the flops keep
their names through synthesis. The flop counts and the cell levels from the
launching flops' outputs to each gate's enable, here and for the queues and
windows below, are from the synthesis of commit d09b74c (``make synth``,
77,124 cells against release 1.1's 91,423).

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - enable source
     - reset and flush terms in the enable
   * - ``read_addr`` of slot s (``g_addr[s].u_gate_read_addr``, 64 gates)
     - 32 each, 2,048
     - the decode register holds a read that enters the read queue in slot
       s: ``alloc_valid``, not ``req_flush``, not ``alloc_write``,
       ``alloc_slot`` = s
     - logic on flops (decode register, ``req_flush``), a 6-bit slot decode and
       three qualifiers in the RTL, 6 cell levels in the synthesized netlist
     - none; no reset or flush writes a line address
   * - ``write_addr`` of slot s (``g_addr[s].u_gate_write_addr``, 64 gates)
     - 32 each, 2,048
     - the decode register holds a write in slot s: ``new_write`` and
       ``alloc_slot`` = s
     - logic on flops (decode register, ``req_flush``), a 6-bit slot decode and
       three qualifiers in the RTL, 4 to 8 cell levels in the synthesized
       netlist
     - none
   * - ``count_vector``, ``count_slot`` (``u_gate_count``)
     - 70
     - ``new_write``: the decode register holds a write and no flush runs
       (the match result is the group's data, not its enable)
     - logic on flops, an AND of three flops in the RTL; synthesis shares it
       with the slot decode, 7 cell levels
     - none
   * - ``wslot_alloc_valid``, ``wslot_alloc``, ``fwd_push_valid``,
       ``fwd_push_tag``, ``fwd_push_slot``, ``core_accept_ok``
       (``u_gate_host_events``)
     - 31
     - ``h_edge``: a phase 0 or phase 2 cycle
     - logic on the phase counter, the inverted output of ``phase[0]``, 0 cell
       levels
     - none; ``req_flush`` is a data term of two of them
   * - ``forward_count`` (``u_gate_forward_count``)
     - 32
     - ``h_edge`` and (``h_reset`` or ``forwarded``)
     - logic on flops (phase counter, ``h_reset`` of the ``clk_h`` reset
       synchronizer, ``forwarded``), 2 cell levels
     - ``h_reset``

Registers with a load enable that stay on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - class and reason
   * - ``read_successor``, ``write_successor``
     - 6 a slot, 768
     - they load on ``new_write`` and ``read_link[s]`` or ``youngest[s]``,
       the address match of the same cycle (design review, G1); also fewer
       than 8 flops under one enable
   * - ``pending``
     - 4 a slot, 256
     - fewer than 8 flops under one enable; the count also rises on the
       match result ``youngest[s]``
   * - ``read_wait``
     - 7 a slot, 448
     - fewer than 8 flops under one enable
   * - ``read_valid``, ``read_linked``, ``write_valid``, ``write_linked``,
       ``write_wait``, ``complete``
     - 1 a slot, 384
     - fewer than 8 flops under one enable; the valid bits also clear on
       the registered pick

The decode register (``alloc_valid``, ``alloc_write``, ``alloc_slot``,
``decode_tag``, ``decode_addr``), the match register (``insert_*``,
``release_*``, ``forwarded``, ``forwarded_source``), the pick bookkeeping
(``read_done``, ``write_done`` and their targets), ``count_first``,
``count_second``, ``count_part`` and ``write_ready`` load in every core
cycle and stay ungated. The line match has no block port.

Clock gating of the queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_read_queue`` clocks 30 of its 573 flops through one register gate.
``u_write_queue`` has no group that qualifies: its return-event registers
drive nothing, so synthesis removes them, and the 7 flops of
``queued_status`` that are left under ``h_edge`` are fewer than 8. The
parameter ``WRITE_QUEUE`` chooses between the two forms
(``g_status_gate`` and ``g_status_hold``).

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - enable source
     - reset and flush terms in the enable
   * - ``ret_push_valid``, ``ret_push_slot``, ``ret_push_tag``,
       ``queued_status`` (``g_status_gate.u_gate_status``, read queue only)
     - 30
     - ``h_edge``: a phase 0 or phase 2 cycle
     - logic on the phase counter, the inverted output of ``phase[0]``, 0 cell
       levels
     - none; the flush is a data term of ``ret_push_valid``

Registers with a load enable that stay on ``clk_core``, in each queue:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - class and reason
   * - ``list_slot`` (arrival list)
     - 6 an entry, 384
     - fewer than 8 flops under one enable (``append`` and ``list_tail`` =
       the entry)
   * - ``list_head``, ``list_tail``, ``refill_slot``, ``lookup_slot`` (read
       queue)
     - 6 each
     - fewer than 8 flops under one enable
   * - ``queued_status`` (write queue)
     - 7
     - fewer than 8 flops under ``h_edge`` once the unloaded return events
       are removed
   * - ``used``, ``sent``, ``lookup_pending``
     - 1 a slot, or 1
     - fewer than 8 flops under one enable

The refill registers ``refill_addr`` (32 flops) and ``refill_ready_slot``
load in every core cycle from the macros' output and from ``refill_slot``,
as do ``window_count``, ``list_count``, ``used_count``, ``queued`` and the
event registers, so they stay ungated: a gate on the refill would change
their value in the other cycles. The queues have no block port.

Picker loop
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``busy_next[31:0]``
     - partition state, windows
     - pair busy in the next cycle by the timers, the registered pick
       included
   * - ``die_full_next[3:0]``, ``die_edge_next[3:0]``
     - partition state, write window
     - a die at its write limit in the next cycle, or one write below it
   * - ``recovered_next[63:0]``
     - partition state, read window
     - partition recovered in the next cycle
   * - ``read_sets_busy``
     - partition state, picker
     - ``T_READ`` of 2 or more, so that a read grant sets its pair busy
   * - ``grant_pair[31:0]``, ``grant_write_die[3:0]``
     - picker, windows
     - the pair and, for a write, the die of this cycle's grant
   * - ``read_grant_entry``, ``write_grant_entry``
     - picker, windows
     - the granted entry, one-hot, which leaves its window
   * - ``read_aged_pairs[31:0]``, ``write_aged_pairs[31:0]``
     - each window, the other window (``write_aged_pairs`` also to the
       picker)
     - pairs with an aged read, or an aged write whose ``write_ready`` bit is
       set, in the window, registered
   * - ``read_aged_partitions[63:0]``
     - read window, write window
     - partitions with an aged read in the window, registered; the read
       window's ``aged_pairs`` is the OR of each pair's two bits
   * - ``read_turn[63:0]``
     - picker, both windows
     - the turn bit of each partition, 64 flops set from the registered pick:
       a write sets both bits of its pair, a read clears the bit of its
       partition, and the flush clears all
   * - ``age_step``
     - picker, both windows
     - one core cycle in 16, from the count of ``clk_dfi`` cycles
   * - ``pick_valid``, ``pick_write``, ``pick_slot[5:0]``, ``pick_partition[5:0]``
     - picker, line match, queues, partition state
     - the registered pick
   * - ``write_queued_next[6:0]``
     - write queue, picker
     - queued writes in the next cycle, by the insertion and the registered
       pick of this cycle

Each window holds per entry the valid bit, the slot, the line address, the
tile pair one-hot, for writes the die one-hot, an age count and one readiness
bit (``entry_ok``) that is registered one cycle ahead. For a read it is the
partition's recovered bit, and for a write its ``write_ready`` bit. A write's
bit is cleared while the pair is reserved and the write itself is not aged. A
read's bit is cleared while the pair is reserved and the read itself is not
aged, and while ``write_aged_pairs`` holds the pair and the read's partition
lacks the turn. The turn closes reads through the recovered bits before they
enter ``entry_ok``, and writes through the write window's busy copy. The age
matrix gives, for each pair of entries, which one came first.

An entry's age count is loaded with ``AGE_LIMIT`` while the entry is free and
counts down at each ``age_step``. The step after it reaches zero marks the
entry aged, between ``AGE_LIMIT`` x 16 + 1 and (``AGE_LIMIT`` + 1) x 16 cycles
after it entered. Each window registers the pairs of its valid aged entries,
and a pair is reserved while either window has one. The write window counts
an aged write only once its line is complete and no older command to its line
is queued. An aged write that still waits for an older read of its line would
otherwise close the pair to that read, and neither could ever be picked.

The reservation starts and ends two cycles after the aged entry ages, becomes
ready or leaves, which only holds the other entries of the pair a little
longer. In those two cycles an aged read can still be picked ahead of a write
that has just aged, and the write then waits for that read's busy time. Both
masks are registered, so the picker loop does not see them.

The loop state is the two busy copies, the window valid bits, the two bus
bits of the pick group and the write-first flag. Each busy copy is loaded from
``busy_next`` and the grant's pair, and the write window's copy also marks the
pairs of a die that is full or that this grant fills, and the pairs where an
aged read of a partition with the turn waits (``read_aged_partitions`` and
``read_turn``). Write eligibility therefore needs no die or turn term.

The read bus bit only says that the group's read data cycle is free. The
even-cycle rule is applied at the grant from a parity flag of that cycle,
registered with the bus bits, and from the write-first flag. While the flag is
set, the picker takes the oldest eligible write before any read, and reads
may claim only even data cycles.

The write-first flag is set while the write queue holds more writes than
``WRITE_WATERMARK`` or while any bit of ``write_aged_pairs`` is set. It is
registered every cycle from ``write_queued_next`` less this cycle's write
grant, so the watermark part is exact in the cycle after a grant. A write that
brings the queue down to the watermark thus lets the later picks of its group
take a read for an odd data cycle, unless a ready aged write waits. The aged
part acts one cycle after ``write_aged_pairs``, so the mode starts and ends
together with the reservation of the write's pair. Without it, reads to other
tile pairs below the watermark could take every bus cycle and hold off an aged
write for as long as they came. The OR of ``write_aged_pairs`` is merged into
both data inputs of the flag, so the grant still reaches the flag through a
single select and the loop gains no level.

The bus bits of the next group are loaded at the end of phase 2 from the ring
and the registered pick. A read granted in that phase 2 cycle also clears the
next group's write bit when ``READ_LATENCY`` is 3, because its data cycle is
then that group's write data cycle. No other grant can reach a data cycle of
the next group.

Clock gating of the windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window clocks its entry fields and age counts through 64 register
gates, by the rules of the specification (Register clock gating): 2,496 of
the read window's 3,184 flops and 2,624 of the write window's 3,312. The
fields of an entry load while its free flag is set. The flag is a flop, so
the enable is taken straight from it, and the grant reaches the fields only
through the flag one cycle later (design review, G1). The gates have
``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - group (gate)
     - flops
     - enable
     - enable source
     - reset and flush terms in the enable
   * - fields of entry i: ``entry_pair``, ``entry_slot``, ``entry_addr``,
       and in the write window ``entry_die`` (``g_entry[i].u_gate_fields``,
       32 gates)
     - 70 each, 2,240 (read); 74 each, 2,368 (write)
     - ``entry_free[i]``: the entry is empty
     - flop, 1 cell level (the flop gives only its inverted output)
     - none; the flush sets ``entry_free``, which opens the gate from the
       next cycle, as the fields loaded in release 1.1
   * - age count of entry i: ``age_left`` (``g_age[i].u_gate_age``, 32
       gates)
     - 8 each, 256
     - ``entry_free[i]`` or ``age_step``; at a step the count goes down by
       one unless it is zero, so it keeps the value that it held ungated
     - logic on flops (``entry_free``, ``age_step`` of the picker), 2 cell
       levels
     - none

Registers with a load enable that stay on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - class and reason
   * - ``entry_valid``, ``entry_free``
     - 1 an entry
     - the picker loop's state (window valid bits), loaded on the grant
   * - ``older_upper`` (age matrix)
     - 496
     - the picker loop's state; each bit loads under an enable of its own
       from the insertion
   * - ``age_done``
     - 1 an entry
     - fewer than 8 flops under one enable

The busy copy, ``entry_ok`` and ``aged_pairs`` (in the read window
``aged_partitions``) load in every core cycle and stay ungated. The windows
have no block port.

Timing of the partition state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant sets its pair busy for the next cycle, and the registered pick
loads the timer with the value for the cycle after that, ``T - 2``. The next
command to the pair is therefore picked exactly ``T`` cycles after the
previous one, and the recovery timer, loaded with ``T_WRITE + T_WTR - 2``,
lets a read of the partition through exactly ``T_WRITE + T_WTR`` cycles after
a write. A write holds its pair for at least two cycles, so the recovered
bits, which follow the registered pick, never let a read through in the cycle
after a write.

During the flush every busy timer is loaded with 255 and every recovery timer
with 510, the longest ``T_READ`` or ``T_WRITE`` and the longest
``T_WRITE + T_WTR`` that the registers can hold. A pair therefore stays busy
for the 255 cycles after the last flush cycle and a partition unrecovered for
the 510 cycles after it, which outlasts the hold of 96 cycles. The loads are
constants rather than the register values, because a reset of ``clk_h`` alone
returns the registers to their defaults while the media keeps the times it was
programmed with. The die counts start from zero. The next-cycle outputs ignore
the flush, since no pick follows within four cycles.

A write never shortens a recovery that is still running. When the partition's
recovery timer, after its count in that cycle, still holds more than the
write's load, the registered pick leaves it counting down. With fixed register
values the running recovery is always the shorter one, so this acts only after
a flush, where a write picked 255 cycles after it would otherwise let a read of
its partition out before the 510 cycles have passed, and after ``T_WRITE`` or
``T_WTR`` has been lowered.
