Project sign-off scripts
========================

The sign-off command leaves several properties of ``trieste_mps`` to the
project: the latency of the three clocks against the specification's limits,
the share of SLVT cells, the scan chains in the shift mode, the reset of the
RTL in four states, the clocks' phase on the final netlist and the timing of
every path among the three clocks. The project checks them with its own
scripts. Each one reads the newest layout or
the RTL, prints what it read and what it measured, and writes its results
under ``build/own``.

A check exits with 0 when every figure is within its limit, with 1 on a miss
and with 2 when it could not run (a missing or unreadable file, no clock, no
register, a line it cannot parse). A check that could not run never passes.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - self-test target
   * - ``clock-report``
     - insertion delay, skew and mean arrival of ``clk_core``, ``clk_h`` and
       ``clk_dfi`` at SS and FF
     - see below
     - ``clock-report-selftest``
   * - ``vt-share``
     - standard cells by threshold voltage
     - at most 32% SLVT
     - ``vt-share-selftest``
   * - ``scan-shift``
     - length and shift of each of the 16 scan chains
     - every chain shifts its pattern
     - ``scan-shift-selftest``
   * - ``xcheck``
     - unknown values on the control outputs after the reset
     - none
     - ``xcheck-selftest``
   * - ``netlist-clock-phase``
     - the clock pins at the near and far ends of the three trees of the
       final netlist, with SDF delays at SS and with zero delay, after a
       ``div_sync`` pulse at each counter phase (verification page, Clocks
       in phase on the final netlist)
     - all three clocks rise on the first core edge after the pulse
     - ``netlist-clock-phase-selftest``
   * - ``crossing-table``
     - endpoints, required time and worst setup and hold slack of each pair
       of ``clk_core``, ``clk_h`` and ``clk_dfi`` in both modes at SS and FF,
       and the paths each exception touches (constraints page, Paths between
       the clocks)
     - no exception between two clocks, no pair losing endpoints
     - ``crossing-table-selftest``
   * - ``spare-check``
     - spare cells by kind and cluster, their ties and open outputs, and the
       distance from every register of the control units to the nearest
       spare of each kind (specification, Spare cells)
     - the planned population, nothing floating or loaded, at most 30 um
     - ``spare-check-selftest``
   * - ``loop-slack``
     - setup slack at SS with the sign-off's parasitics among the picker
       loop's registers (the windows' entry bits and busy copies, the
       picker's bus bits), and into ``entry_valid`` and ``entry_free``
     - at least 40 ps (``LOOP_MARGIN_PS``)
     - ``loop-slack-selftest``
   * - ``gating-slack``
     - the worst setup and hold slack of the clock-gate enables of each unit
       (below)
     - no enable below zero
     - ``gating-slack-selftest``

``make signoff`` runs all of these after the sign-off command, with
``check-floorplan`` and ``check-clock-phase``, in either grade
(``GRADE=1000`` reads ``build/grade_1000``). ``make own-checks`` runs the
first four alone, and ``make own-selftests`` the self-tests of the first
five and of the spare check. The crossing table's self-test needs the sign-off's parasitics and runs
on its own. ``make bench-selftest`` shows the testbench's ``div_sync``
assertion failing on a pulse out of phase, and ``make top-check`` times the
hand-off views under a top (integration notes). ``make handoff`` checks the
shift views with ``scripts/view_arcs.py``, which counts the ports of each group
that have arcs to ``clk_core`` and fails when a ``scan_in`` port lacks its
setup and hold arcs or a ``scan_out`` port its clock-to-output arc.
``make top-check-selftest`` shows it failing on the functional view. By default the checks read
``build/flow/results/asap7/trieste_mps/base/6_final.def`` and ``6_final.v``.
You can point them at another layout with ``CLOCK_DEF``, ``VT_DESIGN`` and
``SCAN_NETLIST``. The layout tool's ``.odb`` files cannot be read by OpenROAD,
so the scripts read DEF and Verilog only. The simulator commands are in
``tools/scan.mk`` (see tools/README.rst for the tools).

Clock latency report
--------------------

``scripts/clock_report.tcl`` runs in OpenROAD on a layout after the clock
tree. It reads the technology, cell and memory LEFs, the DEF, the Liberty
files of one corner and the parasitics, from the first of these that exists:

#. the SPEF that ``CLOCK_SPEF`` names, which must be newer than the DEF
#. the SPEF that has the DEF's name, from the layout tool's extraction
#. an estimate from the placement with the wire settings of
   ``flow/parasitics.tcl``.

``make clock-report`` gives each corner ``CLOCK_SPEF_DIR/SS.spef`` or
``FF.spef`` when you set ``CLOCK_SPEF_DIR``. ``make signoff`` and ``make
handoff`` set it to ``build/signoff/trieste_mps/parasitics``, so the report
of the signed-off layout and the hand-off latency report rest on the
sign-off's extraction, as the timing views do. The report's ``parasitics``
line names the source it read. The script then reads ``constraints/func.sdc`` with
``::clock_tree_built`` set to 1 and propagates every clock. The SDC's derates
are removed, and the arrival of each sink is taken as the mean of its early
and late rising arrival.

Each session loads one corner, so ``make clock-report`` starts one session for
SS and one for FF, side by side with two threads each. Every register clock
pin and every memory clock pin is sorted by the clock that reaches it. The
report gives, for each clock, the least, mean and largest insertion delay from
the ``clk_core`` port to the register clock pins, their spread (skew), the same
for the memory clock pins separately, the earliest and latest pin, and the
offset between the clocks' mean register arrivals.

Registers behind a register clock gate (an integrated clock gate other than
the two divider gates, straight or through the tree's buffers below it) are
measured with the rest: the ``registers`` row of each clock, which holds
them all, is the one judged. Below it the ``ungated`` and ``gated`` rows
give the same figures for each part, and the ``gated`` line at the top says
how many register clock pins stand behind how many gates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - corner
   * - insertion, ``clk_core`` registers
     - 350 ps
     - SS
   * - insertion, ``clk_h`` and ``clk_dfi`` registers
     - 420 ps
     - SS
   * - skew of the registers of one clock
     - 80 ps
     - SS and FF
   * - skew of the memories of one clock
     - 80 ps
     - SS and FF
   * - offset between two clocks' mean arrivals
     - 40 ps
     - SS and FF

The insertion limits are the caps of the specification (Clocking), and the
skew and offset limits its targets (Clock tree). You can tighten a limit for
one run with ``INSERTION_LIMIT_CORE_PS``, ``INSERTION_LIMIT_DIVIDED_PS``,
``SKEW_LIMIT_PS`` or ``OFFSET_LIMIT_PS``::

    make clock-report SKEW_LIMIT_PS=60

The report also fails when a clock reaches no register and when a clock pin has
no clock or several. Before any timing, it checks that a buffer of the tree
drives every register and memory clock pin, or a register clock gate that a
buffer of the tree drives. A pin that hangs straight from the ``clk_core``
port or a divider gate, or behind a register gate that does, means that the
layout has no clock tree, and the report stops there with exit code 1.
``make clock-report-selftest`` shows it on a copy of the DEF with one register
gate hung on the ``clk_core`` port; a layout without register gates fails
that case, since it cannot be made. Both corners are written to
``build/own/clock_report.txt``.

The report does not check clock slew, the port budgets or any path between the
clocks. Sign-off times those. It reads the functional mode only.

Threshold share
---------------

``scripts/vt_share.py`` counts the ASAP7 standard cells of a Verilog netlist
or a DEF by the suffix of their names (``_L``, ``_R``, ``_SL``). Fill, decap
and tap cells and the memories are left out, so a netlist and the DEF of the
same layout give the same counts. The SLVT cells may be at most 32% of the
counted cells. You can give another limit on the command line::

    python3 scripts/vt_share.py build/synth/trieste_mps.v --limit 25

A cell that is neither an ASAP7 standard cell nor one of the two memories
stops the count with exit code 2. The script does not weigh cells by area or
leakage.

Scan shift
----------

``make scan-shift`` first traces the chains in the netlist with
``scripts/scan_shift.py trace``. Each chain starts at ``scan_in[k]`` and
follows the ``SI`` and ``QN`` pins through buffers and inverters to
``scan_out[k]``. The ASAP7 scan flop has only ``QN``, so every flop inverts,
and the trace counts the inversions of the whole chain. A chain that splits,
stops, ends on another port or passes a flop twice is reported, and so is a
scan flop that is on no chain. The chain lengths and inversions go to
``build/own/scan/chains.txt``.

The testbench (``tb/scan``) then runs the netlist with the kit's Verilog cell
models and the memory models of ``rtl/macros``. The kit ships models of its
RVT cells only, so ``scripts/scan_shift.py cells`` writes a copy under every
threshold's names into ``build/own/cells``. In that copy the flop outputs have
a delay of 10 ps, so that no flop can see its neighbour's new value on the
edge that made it, whatever order the simulator evaluates the zero-delay clock
tree in.

The testbench holds ``scan_mode`` and ``scan_en`` high and the resets low, and
runs ``clk_core`` at 100 MHz. In the shift mode the divider gates are open, so
every flop shifts on ``clk_core``. The testbench drives a pseudo-random stream
into each ``scan_in[k]`` for the longest chain's length plus 64 cycles. From
cycle L on, where L is the chain's length, each ``scan_out[k]`` must equal the
input of L cycles earlier, inverted where the chain inverts. A chain passes
when every one of these bits is known and right. Because the stream is random,
a chain that is one flop longer or shorter than traced fails on about half of
its bits.

The shift check does not cover capture, the functional inputs of the scan
flops, the memories or any timing. The gates switch in zero time.

Four-state reset run
--------------------

``make xcheck`` runs the RTL in the simulator in four states. Every register
starts unknown, with no random start values. The testbench (``tb/xcheck``)
follows the reset sequence of the specification (Resets) and the integration
notes:

#. ``clk_core`` runs at 900 MHz with all three resets asserted.
#. ``div_sync`` is pulsed for one core cycle.
#. The resets are released together.
#. The testbench waits for the flush and hold, until ``host_cmd_ready`` is
   high at a ``clk_h`` edge, at most 400 core cycles.

The reset counts as done at that edge. The testbench then sends a write, a
forwarded read, two reads to the media and a command with a reserved opcode,
writes one register and reads a mapped and an unmapped address. A small media
model returns each read line eight ``clk_dfi`` cycles after its command, as
``READ_LATENCY`` is 8 after the reset.

These outputs are sampled in the middle of every core cycle:
``host_cmd_ready``, ``host_wdata_ready``, ``host_rdata_valid``,
``host_rdata_last``, ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid``, ``axil_rvalid``, ``media_cmd_valid``, ``media_cmd_write``,
``media_wrdata_valid`` and ``scan_out``. For each one the run prints the time
from which it stays known. Some are known before the ``div_sync`` pulse,
because the simulator takes a change of a clock from 0 to unknown as a rising
edge, and the synchronous resets act on it. It fails when an output is unknown after the reset,
when one goes unknown later, when the reset does not end or when the traffic
does not complete within 600 core cycles.

The run does not check the data outputs (``host_rdata``, ``media_wrdata``,
addresses and tags) for unknowns, nor the values that any output takes. The
top-level testbench checks function.

Spare cells
-----------

``scripts/spare_check.py`` reads the final DEF of the ECO stage with the
technology, cell and memory LEFs (``make spare-check``, or ``SPARE_DEF`` for
another layout). Every instance named ``spare_*`` counts as a spare, and its
name gives its cluster (``spare_r2c0_nand2_1`` is the second NAND of cluster
``r2c0``). The check fails when:

* a kind's total differs from its count per cluster times the plan's cluster
  count (``SPARE_CLUSTERS`` in ``flow/config.mk``, 43 on release 1.2's
  outline), a cluster lacks a cell of the plan or holds one too many, or the
  clusters are not as many as the plan's,
* a spare is unplaced or named outside that pattern,
* a spare input is unconnected or on a net with no driver (a cell output or
  an input port),
* a spare output reaches any pin but the inputs of its own cluster's spares,
  which only the tie-low cell may drive,
* the largest distance, in x plus y between cell centres, from a register of
  ``u_picker``, ``u_partition_state``, ``u_read_window``, ``u_write_window``,
  ``u_csr``, ``u_host_link`` or ``u_media_port`` to the nearest spare of any
  kind exceeds ``SPARE_REACH_UM`` (30 um).

It prints the counts by kind, and a table of the largest distance by unit and
kind, into ``build/own/spare_check.txt``. The check does not judge whether a
spare can be routed to in metal alone, and does not time a fix. It reads
positions and connections only.

Gating slack and power by group
-------------------------------

Two scripts read a finished sign-off run and print what the sign-off does
not sum up. ``make gating-slack`` (``scripts/gating_slack.py``), an own
check of ``make signoff`` since release 1.3, takes the
timing tables of the functional mode at SS, TT and FF and prints, for each
unit, the worst setup and hold slack of the enables of its clock gates and
the path of the worst setup. It fails on a negative enable slack, a missing
corner, a slack line it cannot parse, or a corner without any enable check.
``make gating-slack-selftest`` gives it five bad copies of a run's tables
(``tests/cases/gating_slack_cases.sh``).

``scripts/power_groups.py`` splits the sign-off's power on the workload into
the clock network, registers, other logic and SRAMs by Liberty cell and by
clock-net membership, and fails unless its groups add up to the sign-off's
``power_mw`` within 0.01 mW. ``tests/cases/power_groups_cases.sh`` gives it
nine bad copies of a run. It is not part of ``make signoff``, since it
judges no limit. The run records name the runs they
were used on.

Self-tests
----------

Each self-test gives its check bad inputs, and passes only when the check fails
on each of them with the expected message.

.. list-table::
   :header-rows: 1

   * - target
     - bad inputs
     - expected
   * - ``clock-report-selftest``
     - skew limit of 10 ps on the final layout (with the SPEF of SS in
       ``CLOCK_SPEF_DIR`` where given); ``3_place.def``, which has no clock
       tree; a SPEF older than the DEF; a missing DEF; a limit that is not a
       number
     - exit 1, 1, 2, 2, 2
   * - ``vt-share-selftest``
     - a netlist copy with every RVT cell renamed to SLVT; a limit of 0.1%; a
       truncated netlist; a missing netlist
     - exit 1, 1, 2, 2
   * - ``scan-shift-selftest``
     - a netlist copy in which the middle flop of chain 5 takes ``SI`` from a
       constant (``tests/cases/cut_scan_chain.py``); a missing netlist
     - the trace and the shift fail on chain 5 alone; exit 2
   * - ``xcheck-selftest``
     - a run that releases the resets without the ``div_sync`` pulse, so the
       divided clocks stay unknown
     - exit 1, ``host_cmd_ready`` never known
   * - ``loop-slack-selftest``
     - a margin of 1,000 ps; a missing SPEF
     - exit 1 with FAIL; exit 1 with "cannot read"
   * - ``spare-check-selftest``
     - copies of the final DEF (``tests/cases/spare_def_edit.py``) with a
       spare NAND input taken off its tie, a cluster's tie-low output taken
       off its net, a spare inverter output hung on a picker register's data
       net, one AO22 removed, one spare flop removed, and every cluster of
       the two northern lattice rows removed; a truncated DEF; a missing DEF
     - exit 1 with the failing item named, six times; exit 2, 2
