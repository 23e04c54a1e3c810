Timing constraints
==================

One clock, ``clk_core``, enters the block. In ``u_clocks`` two integrated
clock gates pass every second and every fourth ``clk_core`` pulse, and their
outputs are ``clk_h`` and ``clk_dfi``. Every edge of a divided clock is a
``clk_core`` edge delayed by one gate, so the three clocks are one synchronous
family. A path between two of them is timed from its launching edge to the
next capturing edge, like any path inside one clock, in both modes. The
constraints hold no false path, clock group or multicycle path between the
clocks, and the RTL is written to need none.

The constraints are in ps and fF, the units of the ASAP7 libraries. Each mode
has one file, ``constraints/func.sdc`` and ``constraints/shift.sdc``, and both
read the speed grade's numbers from ``constraints/grades.sdc``: the core
period and the budgets of the media port, host link and AXI4-Lite ports, in
one table. The grade is taken from the environment variable ``GRADE`` (900 or
1000), which make exports and each mode of the sign-off configurations sets,
and the constraints stop with an error without it. The tables below give the
900 MHz grade. At 1000 MHz the periods are 1000, 2000 and 4000 ps, the setup
uncertainties 30, 60 and 120 ps, and the budgets as the specification's
speed grades table states them (Clocking, Speed grades).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ps)
     - edges of ``clk_core``
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``clk_core``
     - port ``clk_core``
     - 1111
     -
     - 33
     - 10
   * - ``clk_h``
     - ``u_clocks.u_gate_h.u_icg/GCLK``
     - 2222
     - {1 2 5}
     - 67
     - 10
   * - ``clk_dfi``
     - ``u_clocks.u_gate_dfi.u_icg/GCLK``
     - 4444
     - {1 2 9}
     - 133
     - 10

``clk_h`` and ``clk_dfi`` are generated clocks with ``clk_core`` as master and
the ``clk_core`` port as source. Their latency is traced from the port through
the clock arc of the gate. The gate cell has no arc from ``ENA`` to ``GCLK``,
so the timer never follows the enable back into the phase counter, and no
combinational master clock is needed on the gate output. On a routed test
netlist with the real clock unit, the propagated latency of each divided clock
was the ``clk_core`` port, the gate and its own tree, and the hold check of a
``clk_dfi`` to ``clk_h`` path compared the same ``clk_core`` edge on both
sides.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all three, as above
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` only, 10000 ps, 300 ps setup and 10 ps hold uncertainty

In ``shift`` the divider gates have ``scan_mode`` on their test enable, and
every other gate has ``scan_en``. All gates are open, so the ``clk_h`` and
``clk_dfi`` trees carry ``clk_core`` itself and no generated clock is
declared. The functional mode is the main mode of sign-off and the one that
synthesis and layout read.

The scan chains are timed in ``func`` too. A scan flop's ``SI`` checks do not
depend on ``scan_en``, so the flow repairs hold on the chains while it works
from ``constraints/func.sdc``, and it needs no scan file of its own. If you
time ``shift`` in OpenROAD with the kit's Liberty, note that the registers
behind the gates appear unclocked. A gate whose test enable is held at 1
passes no rising edge there, because a conditional falling arc disables the
default arc. Sign-off reads the gate without that condition and times those
registers.

Port budgets
------------

A budget is the time that the outside of the block takes, counted from the
mean clock arrival at the block's registers. The files source the sign-off
helper ``/opt/signoff/sdc.tcl`` and take the clock of each group of ports from
``at_mean_arrival``. Before the clock tree exists this gives the plain clock.
Once ``::clock_tree_built`` is 1 it also gives, as ``-reference_pin``, the
clock pin of the register that lies nearest the mean arrival at every corner.
The flow must therefore read the SDC again right after the clock tree is built,
with ``::clock_tree_built`` set, before it repairs timing. Synthesis reads the
same file and needs read access to ``/opt/signoff``.

Clocks, case analysis, drivers, loads and derates are set before the port
delays, because the mean arrival depends on all of them.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``media_*``
     - ``clk_dfi``
     - 1780
     - 1780
   * - ``host_*``
     - ``clk_h``
     - 1110
     - 1110
   * - ``axil_*``
     - ``clk_h``
     - 1220
     - 1220
   * - ``div_sync``
     - ``clk_core``
     - 500
     -
   * - ``scan_in[*]``, ``scan_out[*]``
     - ``clk_core``
     - 555
     - 555

Minimum delays are 0 on every port. Every input, ``clk_core`` included, is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. A port on a
divided clock is timed against that clock, never against ``clk_core`` with a
multicycle path.

The scan ports carry nothing useful in ``func``, but after stitching they are
wired to the ends of the chains, whose flops also hold functional state. They
get half the ``clk_core`` period (555 ps), the same share as in ``shift``, so
that they stay clocked and sign-off does not take them for asynchronous
inputs. That leaves 523 ps, after the 33 ps uncertainty, for the
clock-to-output of the last flop in a chain (about 90 ps at SS) and the
buffers to the west edge.

Scan shift budgets
~~~~~~~~~~~~~~~~~~

In ``shift`` every data port (``scan_in[*]``, ``scan_out[*]``, ``div_sync``,
``axil_*``, ``host_*`` and ``media_*``) gets 5000 ps in and out against
``clk_core``, half of the 10 ns shift period. The scan ports connect to pads
or to the chains of other blocks, and the functional ports face neighbours
that shift on the same clock. Two blocks that both keep to this rule can be
joined port to port, since neither inside path then takes more than half the
period. Inside the block 4700 ps remain after the 300 ps uncertainty, many
times what a port path needs, because the data ports are registered at the
boundary and ``div_sync`` drives only the divider gates. The sign-off
configuration states these budgets, and the scan budgets of ``func``, as the
project's own ``[[timing.port]]`` entries.

Variation
---------

Every cell and net delay is derated by 5% early and late. The SRAM macros
(``fakeram7_64x256`` and ``fakeram7_64x28``) have a typical view only, so their
cell delays take 10% instead. Timing through them is an estimate.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - constraint
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_mode`` and ``scan_en``
     - both
     - They select the mode (0 and 0 in ``func``, 1 and 1 in ``shift``).
   * - ``create_generated_clock`` on the two gate outputs
     - ``func``
     - Each gate passes whole ``clk_core`` pulses, so the divided clocks start
       at the gate and not at the phase counter.
   * - ``set_max_delay -ignore_clock_latency 1111 -from`` the three resets
     - both
     - ``rst_core_n``, ``rst_h_n`` and ``rst_dfi_n`` reach only the clear pins
       of their two-flop synchronizers. The bound keeps each raw reset net
       short and buffered, since the synchronizer accepts a release at any
       time. The timer does not propagate through the synchronizers'
       clear-to-output arcs, so the bound covers only the raw nets to the
       clear pins.
   * - ``set_false_path -hold -from`` the three resets
     - both
     - A release next to a clock edge can only delay the synchronized reset by
       one cycle, so removal is not checked.

The synchronized resets are used as synchronous resets inside their domains.
Their release leaves each synchronizer's second flop at an edge of its clock
and is timed as an ordinary path into every register that the reset clears,
in its own domain and in the other domains. Their assertion is not timed. It
reaches the reset sequence only through one sampling flop per reset, clocked
at every core edge (``u_clocks.core_reset_seen_q``, ``h_reset_seen_q`` and
``dfi_reset_seen_q``), and the ready outputs of the ``clk_h`` ports only
through their gates. Any other register that a reset clears may see the
assertion one edge late and is held cleared until the release.

Sign-off lists the raw resets as crossings of the reset scheme in ``func``, and
again in ``shift`` in an entry of its own. The synchronizers have no scan twin,
so they stay out of the chains, and no test path bypasses them. If a later
change adds a reset bypass for test, the ``shift`` entry must become an entry
of the scheme ``other`` with that reason.

Paths between the clocks
------------------------

Every path among ``clk_core``, ``clk_h`` and ``clk_dfi`` must be timed as a
synchronous path in both modes, with no false path between two clocks and a
written reason for each multicycle path. ``make crossing-table`` shows this on
a routed layout. It reads the final netlist and the SPEF files that the
sign-off extracted, and times each mode at SS and at FF in an OpenROAD session
of its own, because generated clocks mix the latencies of corners that are
loaded together. By default it reads the ECO layout's ``6_final.v`` and the
``SS.spef`` and ``FF.spef`` of the sign-off in ``build/signoff/trieste_mps``.
You can point it at another layout with ``CROSSING_NETLIST`` and
``CROSSING_SPEF`` (the folder of the two SPEF files), and the table is written
to ``CROSSING_TABLE``. Two sessions run at a time with two threads each
(``CROSSING_JOBS`` and ``CROSSING_THREADS``). ``make signoff`` runs it among
the project's own checks.

Each session reads the constraints with the path exceptions and clock groups
held back. It counts the endpoints of every ordered pair of clocks (launch,
capture) for setup and for hold, and finds the endpoints and clock pairs that
each exception would cover. It then applies the exceptions and reports, for
each pair, the endpoints, the time from the launching to the capturing edge
that the timer uses, and the worst setup and hold slack with its path. A
session fails when:

* an exception covers a path between two different clocks, or a clock group
  names two clocks,
* a pair has fewer endpoints once the exceptions are applied,
* the endpoints of the pairs differ from those that the timer checks for each
  capturing clock,
* a register clock pin has no clock, or an endpoint has no check.

It exits with 2 when it can't run, for example on a missing SPEF file, an
unexpected set of clocks or a report it can't read.

The sequential Liberty files are read through a copy that drops the condition
on the clock gates' falling arc, as the sign-off reads them, so that the
registers behind the gates stay clocked in ``shift`` (see Modes). The LEFs are
read as well, because the port budgets can then tell the SRAMs from the
registers. Read in OpenSTA without them, the budgets took another reference
register, and a ``shift`` port path came out 1.8 ps better than in the
sign-off.

Case analysis and disabled arcs act while the constraints are read, so the
count without exceptions keeps them. They are listed with their pins, but a
constant on an inner pin that cut a crossing would not be caught. A multicycle
path within one clock is listed, with the comment above it as its reason. Only
one that spans two clocks fails. The worst path of a pair includes port paths,
whose clock is that of the port's delay.

Results of run signoff-6613cd6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the signed-off layout of release 1.2, with register
clock gating (run ``signoff-6613cd6``), as ``make signoff`` wrote them. The
timer uses one ``clk_core`` period (1111 ps) between ``clk_core`` and either
divided clock, in both directions, one ``clk_h`` period (2222 ps) between
``clk_h`` and ``clk_dfi``, and the clock's own period within one clock. Every
hold check compares the same edge at launch and capture (0 ps). The endpoints
of each pair are the same for setup and hold and at both corners. No clock is
declared at a register clock gate, so a register behind one counts to the
clock of its tree, and the pairs are the nine of release 1.1.

.. list-table:: Functional mode, slack in ps
   :header-rows: 1

   * - launch
     - capture
     - endpoints
     - required (ps)
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - ``clk_core``
     - ``clk_core``
     - 31968
     - 1111
     - 60.2
     - 343.0
     - 32.4
     - 10.0
   * - ``clk_core``
     - ``clk_h``
     - 2738
     - 1111
     - 196.0
     - 369.7
     - 43.5
     - 21.8
   * - ``clk_core``
     - ``clk_dfi``
     - 684
     - 1111
     - 190.7
     - 312.1
     - 58.8
     - 19.5
   * - ``clk_h``
     - ``clk_core``
     - 1332
     - 1111
     - 214.8
     - 607.2
     - 48.1
     - 17.8
   * - ``clk_h``
     - ``clk_h``
     - 6521
     - 2222
     - 221.1
     - 637.2
     - 33.0
     - 9.9
   * - ``clk_h``
     - ``clk_dfi``
     - 546
     - 2222
     - 1345.2
     - 1702.4
     - 54.4
     - 22.2
   * - ``clk_dfi``
     - ``clk_core``
     - 1
     - 1111
     - 844.3
     - 962.6
     - 111.4
     - 44.0
   * - ``clk_dfi``
     - ``clk_h``
     - 579
     - 2222
     - 1613.1
     - 1869.8
     - 81.6
     - 17.4
   * - ``clk_dfi``
     - ``clk_dfi``
     - 2973
     - 4444
     - 1650.6
     - 2104.1
     - 34.1
     - 11.5

In ``shift`` the one clock ``clk_core`` carries all 43429 endpoints with
10000 ps. Its worst setup slack is 3802.4 ps at SS and 4264.2 ps at FF, from
``media_rddata_tag[2]`` to ``u_media_port.drop_q``, and its worst hold slack
32.4 ps at SS and 9.9 ps at FF.

The worst setup path of the functional mode at SS stays within ``clk_core``,
in the picker loop from ``u_write_window.entry_free[1]`` to
``u_write_window.entry_free[27]`` with 60.2 ps to spare (release 1.1, run
``signoff-0bcd151``: 157.4 ps). The worst crossing between registers runs
from ``u_clocks.req_flush`` on ``clk_core`` to
``u_host_link.return_waiting[15]`` on ``clk_h`` with one core period and
196.0 ps to spare. The worst port path into another clock runs from
``scan_in[15]``, whose delay is on ``clk_core``, to the scan input of
``u_media_port.drop_count[14]`` on ``clk_dfi``, with 190.7 ps to spare. The
one ``clk_dfi`` to ``clk_core`` endpoint is ``u_clocks.dfi_reset_seen_q``,
behind the ``clk_dfi`` reset synchronizer. The ``clk_h`` to ``clk_dfi`` pair
ends at the enable of the media port's register clock gate
(``u_media_port.u_gate_drop_count``), from the ``clk_h`` reset synchronizer,
with 1345.2 ps to spare: an enable into a gate is timed as a crossing like
any data. The nine pairs hold 47342 endpoints against the 43413 clocked
endpoints of the timer, because 3929 endpoints are reached from more than one
clock. The only path exceptions are the bound and the dropped removal check
of the raw resets. Each covers the six clear pins of the reset synchronizers,
which no clock launches, so no pair lost an endpoint to them. The report
reads, at SS in ``func``:

.. code-block:: text

   setup: 43419 path ends = clk_core 32029 + clk_h 8243 + clk_dfi 3141 (by capturing clock) + 6 without a launching clock + 0 other
          the pairs hold 47342, so 3929 endpoints are reached from more than one clock
   registers: 20288 clock pins, 0 without a clock; 0 endpoints without a check
     func.sdc:80  set_max_delay -ignore_clock_latency 1111 -from $resets
         covers    6 endpoints (max), such as u_clocks.u_sync_core.second_q$_DFF_PN0_/RESETN
         clocks    - -> - (6) (launch -> capture, - for none)
         slack     setup 1099.3 ps
         verdict   not between two clocks
   func SS: PASS, 0 misses

The worst slack of each capturing clock equals that of the sign-off's own
setup and hold reports of the same run, to the reports' 0.1 ps, in both modes
and at both corners. So does the slack of the reset bound (1099.3 ps at SS and
1106.5 ps at FF).

``make crossing-table-selftest`` times copies of ``constraints/func.sdc`` at
FF, one with a false path from ``clk_h`` to ``clk_core`` and one with a setup
and hold multicycle path from ``clk_h`` to ``clk_dfi``, and then a SPEF folder
that does not exist. On the layout of the release run (``release-c1446c0``,
the same layout as ``signoff-d1a0421``) every bad input fails as it must, and
the self-test passes 4 of 4 cases, as it did on the frozen design's layout
(run ``signoff-08726ae``).
The false path covers every ``clk_h`` to ``clk_core`` endpoint and leaves
them untimed, the multicycle paths cover the 545 ``clk_h`` to ``clk_dfi``
endpoints, and the missing SPEF stops the session with exit 2. Runs
``signoff-0bcd151`` and ``signoff-6613cd6`` did not include the self-test.
