Power of release 1.1 by group, the gated-clock activity, and the enable census
==============================================================================

Release 1.1 is commit 9b7e057 and its sign-off run is ``release-9b7e057``.
This record gives the base that release 1.2's register clock gating counts
from (Trieste-MPS specification, Register clock gating (release 1.2)): the
block's power on the workload's activity split into the clock network,
registers, other logic and SRAMs; whether the sign-off's power figure sees
the activity of a gated clock net; and, by unit, the flops whose register has
a load enable, with where that enable comes from. Every figure below is from
run ``release-9b7e057``: its sign-off folder (``report.json``,
``power/instances.tsv``, ``power/power.tcl``, ``power/unannotated.txt``,
``activity/``, ``layout/final.v``) and its synthesized netlist. Nothing was
rebuilt or rerun.

Method
------

``scripts/power_groups.py RUN --activity`` reads the sign-off's per-instance
power table (internal, switching and leakage of each of 226,586 instances),
the final netlist and the kit's Liberty files, and classes every instance by
its Liberty cell and by clock-net membership, never by its name, so the same
script runs unchanged on release 1.2's layout, where gating renames nets:

- clock network: every buffer, inverter and integrated clock gate that a
  backward trace from a clock pin (Liberty ``clock : true`` of a flop, a
  clock gate or an SRAM) passes on its way to the clock port. The timer books
  a net's switching power on the instance that drives it, so the switching of
  every clock net driven by a cell, the flops' and SRAMs' clock-pin
  capacitance included, lies in this group. The one net from the
  ``clk_core`` port to the first trunk buffer has no driving instance; it is
  in no instance's figure and not in the sign-off's total either.
- registers: cells with a Liberty ``ff`` group, the 46 spare flops included.
  A flop's internal power holds its clock pin's internal power, so the clock
  pins' own power is counted here, not in the clock network.
- SRAMs: cells with a Liberty ``memory`` group, plus the power that the
  sign-off configuration declares for each macro (``[power] macro_mw``: 5 mW
  for each ``fakeram7_64x256``, 2 mW for each ``fakeram7_64x28``), which the
  sign-off adds to its total.
- other logic: every other cell with a function; fill, decap and tap cells
  (not in the netlist, no power) are counted apart at 0.

The script fails (exit 2) on a missing file, a power-table line it cannot
read or whose total is not the sum of its parts, an instance with power that
the netlist lacks, or a clock pin reached through anything but a buffer, an
inverter or a clock gate; it fails (exit 1) when the groups miss the
sign-off's ``power_mw`` by more than 0.01 mW. Its self-test,
``tests/cases/power_groups_cases.sh RUN WORK``, passed 10 of 10 cases on this
run's folder: the untouched run passes, and the power table missing, a line
with a field missing, a figure that is not a number, an instance that the
netlist lacks, a clock tree buffer turned into an AND gate, a netlist cut
short, a flop's power taken a thousand times (exit 1), no declared SRAM power
and an unreadable activity line each fail.

Power by group, run release-9b7e057
-----------------------------------

Workload run (two reads to one write, seed 1, 23,721 ns), mode ``func``,
corner TT, with the sign-off's own activity.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal mW
     - switching mW
     - leakage or declared mW
     - total mW
     - share
   * - clock network
     - 490
     - 2.187
     - 5.734
     - 0.002
     - 7.924
     - 10.5%
   * - \ tree buffers and inverters
     - 480
     - 2.174
     - 5.663
     - 0.002
     - 7.839
     -
   * - \ buffers driving an SRAM clock pin
     - 8
     - 0.011
     - 0.067
     - 0.000
     - 0.078
     -
   * - \ divider clock gates
     - 2
     - 0.003
     - 0.004
     - 0.000
     - 0.007
     -
   * - registers
     - 20,283
     - 19.574
     - 0.282
     - 0.054
     - 19.910
     - 26.5%
   * - \ on ``clk_core`` (no gate)
     - 15,652
     - 17.088
     - 0.133
     - 0.041
     - 17.261
     -
   * - \ behind the ``clk_h`` divider gate
     - 3,396
     - 1.983
     - 0.056
     - 0.009
     - 2.048
     -
   * - \ behind the ``clk_dfi`` divider gate
     - 1,235
     - 0.503
     - 0.093
     - 0.004
     - 0.600
     -
   * - other logic
     - 83,630
     - 1.074
     - 2.296
     - 0.051
     - 3.420
     - 4.6%
   * - SRAMs
     - 8
     - 14.580
     - 0.294
     - 29.031
     - 43.906
     - 58.4%
   * - \ Liberty figures
     - 8
     - 14.580
     - 0.294
     - 1.031
     - 15.906
     -
   * - \ declared in the configuration
     -
     -
     -
     - 28.000
     - 28.000
     -
   * - total
     - 104,411
     - 37.415
     - 8.606
     - 29.138
     - 75.159
     - 100%

The groups add up to the sign-off's ``power_mw`` of 75.159 mW (difference
+0.0000 mW), and each group equals the sign-off's own figure
(``clock_power_mw`` 7.924, ``sequential_power_mw`` 19.910,
``combinational_power_mw`` 3.420, ``macro_power_mw`` 43.906): the sign-off's
clock group (the 490 instances whose outputs carry a clock in its timing
session) is the same set of cells that the backward trace finds. The block's
power less the SRAMs' share is 31.253 mW, so the 20% target of release 1.2 is
at most 25.00 mW on the same workload and activity method.

Where the power lies, for the gating job: the flops' internal power (19.57
mW) is almost all clock-pin power. An idle ``SDFHx1`` (no transition on any
data or output pin) books 1.140 uW on ``clk_core``, more than the 1.089 uW
mean of all 15,444 ``SDFHx1`` flops on ``clk_core``. The clock network adds 7.92 mW,
of which 5.73 mW is the switching of the clock nets. The 17,840 ``AO32``
cells of the final netlist, most of them hold multiplexers, take 0.348 mW, so
the hold multiplexers cost area far more than power. By the census below
(joined by register name with the power table), the 18,332 load-enabled flops
take 18.42 mW: 5.25 mW with a flop as enable, 10.83 mW with logic on flops,
0.87 mW with logic on ports, 0.15 mW with the grant and 1.32 mW with the
match of the same cycle; the flops without a load enable take 1.49 mW.

The gated clock nets in the sign-off's power figure
---------------------------------------------------

The sign-off's power figure takes each clock net at its simulated activity,
not at a clock's rate: a gated clock net's pulses are counted from the
sign-off's own simulation and annotated on that net, so the figure can
measure register clock gating, and no ``tool:`` row is needed. The evidence:

- How the activity is made. ``activity/`` holds the sign-off's own
  simulation of the workload on the final netlist: ``activity/flat.sv`` is
  ``layout/final.v`` with every cell written out as its function, each divider
  gate as its enable latch and an AND gate (so its output pulses only while
  the latched enable is high), and every net handed to a counter
  (``activity/count.cpp``) that counts its settled transitions and its time
  high. ``activity/activity.tcl`` sets the counts on every pin by name
  (461,509 entries): ``set_power_pin_activity`` for pins,
  ``set_power_input_port_activity`` for ports.
- How the power step reads it. ``power/power.tcl`` reads the layout, the TT
  parasitics, ``power/ports.sdc`` (931 ``set_driving_cell`` and 1,006
  ``set_load`` lines, no ``create_clock``) and the activity file. No clock is
  defined in that session, so no pin can take a clock's rate; each pin's
  power is computed with the activity that was set on it. The script then
  reads each pin's activity back and lists in ``power/unannotated.txt`` every
  pin whose activity did not come from the annotation: the file is empty, and
  ``power.log`` counts 459,015 pins, so 459,015 of 459,015 pins (100%, the
  sign-off's bar is 95%) carry simulated activity, the divider gates' outputs
  and every clock tree net among them.
- The figures annotated (transitions per second, duty; the share of
  ``clk_core``'s rate from ``power_groups.py --activity``):

  .. list-table::
     :header-rows: 1

     * - pin or net
       - annotated
       - share of ``clk_core``
     * - port ``clk_core``
       - 1.80018e9, duty 0.4996
       - 1
     * - ``u_clocks.u_gate_h.u_icg`` CLK / ENA / GCLK
       - 1.80018e9 / 9.00132e8 (duty 0.5000) / 9.00132e8 (duty 0.2498)
       - 1 / 0.5000 / 0.5000
     * - ``u_clocks.u_gate_dfi.u_icg`` CLK / ENA / GCLK
       - 1.80018e9 / 4.50066e8 (duty 0.2500) / 4.50066e8 (duty 0.1249)
       - 1 / 0.2500 / 0.2500
     * - 357 tree cells and 15,656 sink clock pins on ``clk_core``
       - all at the port's rate
       - 1.0000 (min = max)
     * - 94 tree cells and 3,400 sink clock pins below the ``clk_h`` gate
       - all at the gate's output rate
       - 0.5000 (min = max)
     * - 37 tree cells and 1,235 sink clock pins below the ``clk_dfi`` gate
       - all at the gate's output rate
       - 0.2500 (min = max)

  Over the 23,720.961 ns of the run (21,351 ``clk_core`` rising edges), the
  counts are 10,676 pulses on ``clk_h``'s gate output and 5,338 on
  ``clk_dfi``'s.
- The power follows the annotation. Idle ``SDFHx1`` flops book 1.1404 uW of
  internal power on ``clk_core`` (1,836 flops), 0.5698 uW behind the
  ``clk_h`` gate (381 flops, 0.4996 of the ``clk_core`` figure) and 0.2834 uW
  behind the ``clk_dfi`` gate (68 flops, 0.2485): a flop's clock-pin power
  scales with the rate annotated on its own clock pin.

The divider gates pass every second and every fourth pulse, so on release 1.1
a simulated annotation and one taken from the generated clocks' definitions
give the same rates; what shows that the figure is simulated is that the
power session defines no clock at all and that every pin's activity reads back
as the annotated one. A register gate of release 1.2 that stays closed for a
cycle removes that pulse from the simulated count of its output net, its tree
and its flops' clock pins, and the figure will show it. Two limits stay: the
simulation has no cell delays, so glitch power is left out (the sign-off says
so in its notes), and the SRAMs' power is an estimate (typical Liberty plus
the declared figure).

Load-enable census by unit
--------------------------

``scripts/enable_census.py NETLIST --csv runs/enable_census.csv`` reads a
flat netlist and the kit's Liberty files. For each flop it builds the fan-in
cone of D from the cells' Liberty functions, cut at flops, ports and SRAM
outputs and after 6 logic levels or 16 inputs (12 and 20 on a second try),
keeping the shortest paths from the flop's own output to its D whole, and
computes on truth tables whether D keeps the flop's value under some
condition (the hold term of an AO32, or any other form). That condition is
the load enable. It is named by the net that carries it, traced back through
buffers and inverters, or by its function over the cone's inputs; a counter
bit is grouped under its register's enable rather than its own carry. For
each enable the script gives its depth in logic levels from flops or ports
(buffers and inverters not counted), the registers and ports it reads, and a
source class: a flop, logic on flops, logic on ports, the grant of the same
cycle (the cone reads a window's age matrix, which only the picker's
oldest-first select reads) or the match of the same cycle (the cone reads the
queued line addresses with the decoded address, which only the match
comparators read together). ``runs/enable_census.csv`` is generated by it
from the final netlist of run ``release-9b7e057`` (3,360 rows: 3,286 of unit
and enable of the load-enabled flops and 74 of registers without an RTL
enable, with the registers behind each, the enable's source, levels, class
and the basis of the class). Its self-test,
``tests/cases/enable_census_cases.sh WORK``, passed 7 of 7 cases: the known
enables of a small netlist are found, and a netlist cut short, a cell that no
Liberty file holds, a pin that a cell lacks and a missing netlist each fail.

.. list-table:: Flops of the final netlist of run release-9b7e057 by unit and
   the source class of their load enable
   :header-rows: 1

   * - unit
     - flops
     - load-enabled
     - share
     - enables
     - flop
     - logic on flops
     - logic on ports
     - grant
     - match
     - in groups of 8 or more
   * - ``u_line_match``
     - 6,323
     - 6,085
     - 96.2%
     - 822
     - 31
     - 4,902
     - 0
     - 0
     - 1,152
     - 4,209
   * - ``u_read_window``
     - 3,184
     - 3,088
     - 97.0%
     - 658
     - 2,240
     - 784
     - 0
     - 64
     - 0
     - 2,240
   * - ``u_write_window``
     - 3,312
     - 3,216
     - 97.1%
     - 671
     - 2,368
     - 784
     - 0
     - 64
     - 0
     - 2,368
   * - ``u_read_queue``
     - 573
     - 503
     - 87.8%
     - 135
     - 30
     - 473
     - 0
     - 0
     - 0
     - 30
   * - ``u_write_queue``
     - 620
     - 537
     - 86.6%
     - 196
     - 7
     - 530
     - 0
     - 0
     - 0
     - 0
   * - ``u_csr``
     - 119
     - 113
     - 95.0%
     - 12
     - 0
     - 46
     - 67
     - 0
     - 0
     - 96
   * - ``u_host_link``
     - 2,990
     - 2,946
     - 98.5%
     - 309
     - 0
     - 1,729
     - 1,217
     - 0
     - 0
     - 2,373
   * - ``u_media_port``
     - 1,233
     - 32
     - 2.6%
     - 1
     - 0
     - 32
     - 0
     - 0
     - 0
     - 32
   * - ``u_write_buffer``
     - 277
     - 263
     - 94.9%
     - 2
     - 7
     - 256
     - 0
     - 0
     - 0
     - 256
   * - ``u_read_buffer``
     - 7
     - 0
     - 0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_picker``
     - 380
     - 345
     - 90.8%
     - 100
     - 83
     - 262
     - 0
     - 0
     - 0
     - 247
   * - ``u_partition_state``
     - 1,193
     - 1,193
     - 100%
     - 375
     - 41
     - 1,152
     - 0
     - 0
     - 0
     - 443
   * - ``u_clocks``
     - 26
     - 11
     - 42.3%
     - 5
     - 1
     - 10
     - 0
     - 0
     - 0
     - 0
   * - top (spare flops)
     - 46
     - 0
     - 0%
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 20,283
     - 18,332
     - 90.6% of 20,237
     - 3,286
     - 4,808
     - 10,960
     - 1,284
     - 128
     - 1,152
     - 12,294

18,332 of the design's 20,237 flops (90.6%; the 46 spare flops have none)
have a load enable: 4,808 (23.8% of all flops) take it from a flop, 10,960
(54.2%) from logic on flops, 1,284 (6.3%) from logic that reads an input
port, 128 (0.6%) from the picker's grant of the same cycle and 1,152 (5.7%)
from the line match of the same cycle. The logic-on-flops enables are 1 to 2
levels deep for 1,014 flops, 3 to 4 for 6,883, 5 to 8 for 2,841 and 9 or more
for 215 (the windows' age matrix, whose insertion decode is a priority chain
over the free flags, and the host link's read-return arbiter); the other 7
(bit 0 of seven recovery timers) were decided by the RTL. 12,294 flops sit in
groups of at least 8 flops under one enable. The main groups, read against
the RTL:

- ``u_read_window``, ``u_write_window``: the entry fields (address, one-hot
  pair, slot, die; 2,240 and 2,368 flops in 32 groups each) load under the
  entry's free flag, a flop, as the plan says; the age matrix (496 flops)
  and the aging counters (288) load under logic on flops; the valid and free
  flags (64 in each window) follow the grant of the same cycle.
- ``u_line_match``: the 4,096 queued line addresses load under the decoded
  allocation (``alloc_valid``, ``alloc_write``, ``alloc_slot``, the flush; 3
  to 4 levels, 128 groups of 32); the successor fields (768), the link flags
  (128) and the pending-forward counts (256) follow the match of the same
  cycle.
- ``u_host_link``: the return tags (1,024) and write slots (384) load under
  logic on flops; the port registers and what they hand on (``hl_cmd_*``, the
  beat stages, the hold and ``host_rdata`` registers) load under logic that
  reads the host ports.
- ``u_partition_state``: every register has a load enable; the timers load
  under the flush, the registered pick or while not zero, and the settings
  under the phase.
- ``u_media_port``: only the drop counter (32) has one; the command and data
  registers load in every ``clk_dfi`` cycle.

What the netlist decided and what the RTL decided. The netlist decided which
flops hold their value, their enables, the enables' depth, and the classes
flop, logic on flops and logic on ports. The RTL decided five things, held in
the script's ``RTL_READING`` table and named in the CSV's ``class_basis``
column:

- The grant and match classes rest on the RTL's roles of the age matrix and
  the line addresses (the two rules above).
- 84 flops of 21 registers hold their value under some condition in the
  netlist, but the RTL assigns them in every cycle (the queue counters
  ``queued``, ``list_count``, ``used_count``, ``window_count``, the host
  link's ``owed_beats``, ``forward_count``, ``write_slot_count``, the stage
  valid flags and ``host_wdata_ready``, the picker's bus-free flags and
  ``write_first``, the CSR's held flags, the divider's ``phase_q`` and the
  reset sequencer's ``state_q``). They are listed in the CSV as ``no RTL
  enable`` and not counted.
- The 64 busy-copy flops of the two windows are left undecided by the
  netlist (their next value reaches back to them through the picker), and the
  RTL assigns them in every cycle: no load enable.
- Bit 0 of 7 of the 64 recovery timers is left undecided (its cone reads the
  timer through the longer-recovery comparator); the RTL writes the timer
  under the flush, the registered pick of its partition, or while not zero:
  load-enabled, logic on flops.
- Where a cut cone mixed data logic into an enable's inputs, the RTL set the
  class of the register: ``count_vector`` (the netlist put 20 of its 64 flops
  under the match; it loads under ``new_write``, and the match vector is its
  data), ``slot_addr`` (1 flop put under the grant; it loads under the flush
  or its slot's phase) and ``recovery_load_above`` (2 flops put under logic
  on flops; it loads under the phase flop).

Cross-checks: the same script on the synthesized netlist of release 1.1
(before scan insertion and the layout's buffering) gives the same totals by
unit and by class, and for every register the same number of load-enabled
flops as the synthesis's own enable inference (the ``_DFFE_`` mark in the
register names), 18,332 in all.

Not run, and open
-----------------

- Nothing was rerun: no sign-off, no power step of its own, no simulation.
  The gated-clock finding rests on the sign-off's files of run
  ``release-9b7e057`` and on the per-instance figures it wrote; the sign-off's
  power step was not repeated with a changed annotation.
- The power of the net from the ``clk_core`` port to the first trunk buffer
  is in no group and not in the sign-off's total; it was not sized.
- The flops' internal power was not split into clock-pin and data parts; the
  idle-flop figure (1.14 uW per ``SDFHx1`` at 900 MHz) stands for the
  clock-pin part.
- The census reads the functional mode only (scan enable at 0), bounds each
  cone, and leaves the RTL to decide 71 flops (64 window busy copies and 7
  timer bits) and the class of 23 more; the class power split above joins
  the census to the power table by register name.
- Only the TT corner's power exists; SRAM power is the Liberty's plus the
  declared figure, an estimate.
