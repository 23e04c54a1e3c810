Hold of the hand-off views
==========================

Release 1.1's host input view read about 7 ps more hold slack and 4 ps less
setup slack at SS than the block's own timing, and its functional top check
left 4.1 ps of the 25 ps limit. A view that is optimistic on hold lets a top
pass that fails on silicon. This record traces the error, the fix in the
view generation and the top check, and the figures before and after on the
release 1.1 layout.

Runs
----

The build folder was a copy of run ``release-9b7e057``'s (layout, sign-off
with its SPEF, synthesis, hand-off set and top check), with dates kept. The
sources are newer than those results, so the layout was kept with ``-o eco``.
Before the hand-off was written again, its release 1.1 set was kept aside, and
the new top check ran on it too.

``views-906e11e-1.1``
   ``make top-check HANDOFF=<release 1.1's hand-off set>`` at commit 906e11e:
   the new check on release 1.1's views. 8 sessions, about 8 min.
``views-906e11e``
   At commit 906e11e, ``make handoff -o eco NUM_CORES=4 HANDOFF_THREADS=4``
   (578 s), ``make top-check TOP_CHECK_THREADS=4`` (505 s) and ``make
   top-check-selftest`` (12 s).

No sign-off ran: the layout, the SPEF and the sign-off's own slacks are those
of run ``release-9b7e057``.

Cause
-----

The block side of the top check times the routed netlist with the sign-off's
SPEF and constraints, and read for ``host_wdata[197]`` in the shift mode at
SS the same hold slack as the sign-off's report of run ``release-9b7e057``
for that register (48.1 ps). A session of OpenROAD on the same netlist and
SPEF, loaded as the hand-off session is (constraints without
``set_driving_cell``), with the clock pin's and the port's slews set to those
at the top, gave the view's hold arc of that port within the table's
interpolation (192.2 against 192.35 ps at slews of 20 and 80 ps), so the
views hold exactly what that session times. In ps, shift mode at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - block (sign-off)
     - top, release 1.1 view
   * - driving cell into the port net
     - 35.9 (RC net, derated)
     - 28.6 (17.9 fF lumped, not derated)
   * - wire delay to the port buffer
     - 0.0
     - 11.9 (ideal ramp at the pin)
   * - slew at the port buffer
     - 81.5
     - 96.5
   * - port buffer, register input
     - 46.8, 27.9
     - 49.3, 28.2
   * - late clock from the pin to the register
     - 277.2
     - 277.7
   * - hold slack
     - 48.1
     - 55.3

The clock, the derates, the choice of late clock for hold and the credit
(none for an input in the shift mode) agree within 0.5 ps. The port net does
not: the view takes an ideal ramp at the pin, with the net's whole wire delay
and the slew that the wire makes of the ramp, while the top charges the net's
capacitance to its driver as one load. The block puts its driving cell on the
net's resistance, which lies between the two. The error grows with the net:

.. list-table::
   :header-rows: 1

   * - port
     - port net
     - block hold
     - top, release check
     - top, new check
     - top, new views
   * - ``host_wdata[131]``
     - 20.3 fF
     - 72.7
     - 80.6
     - 78.8
     - 68.4
   * - ``host_wdata[197]``
     - 18.1 fF
     - 48.1
     - 55.3
     - 53.6
     - 41.8
   * - ``host_wdata[3]``
     - 11.5 fF
     - 91.0
     - 97.5
     - 96.3
     - 87.5
   * - ``media_rddata[486]``
     - 9.3 fF
     - 61.6
     - 64.7
     - 63.6
     - 59.6
   * - ``div_sync``
     - 7.6 fF
     - 62.3
     - 63.6
     - 62.6
     - 60.6
   * - ``host_cmd[48]``
     - 2.3 fF
     - 68.3
     - 68.9
     - 68.4
     - 68.1

"Release check" is the check of release 1.1, which derated the view's arcs
but not the top's driving cells; that accounts for 0.5 to 1.8 ps of the
error. "New check" derates them as the block does, on release 1.1's views.

Fix
---

* ``flow/handoff.tcl`` sets the early net delay derate of every port net to 0
  before it writes a view. Every hold arc of the four views rose, by 0.03 to
  12.1 ps at SS and to 12.2 ps at FF; the setup arcs and the minimum pulse
  width rose by 0.14 to 0.19 ps (the clock pin's net), and the
  clock-to-output and clock tree arcs did not move. The LEF, netlist, SDC files, SPEF files, GDS
  and port reference report are byte for byte release 1.1's, and the latency
  report differs in the layout's path only.
* ``scripts/top_check.tcl`` derates the whole top as the block's constraints
  derate the block, driving cells included, adds 0.5 ps of hold margin to the
  outputs' minimum delay, and writes the hold slack of every port, the
  block's without clock reconvergence credit. ``scripts/top_check_table.py``
  fails on any port that reads more hold at the top.
* ``tests/cases/top_check_cases.sh`` has two new cases, each a view with
  hold arcs lowered by ``tests/cases/optimistic_view.py``.

Figures
-------

Largest hold excess of a port (top less block without credit, with the
output margin) and the group's hold difference (top less block with credit),
in ps:

.. list-table::
   :header-rows: 1

   * - group
     - mode, corner
     - excess, 1.1 views
     - excess, new views
     - group, 1.1 views
     - group, new views
   * - host inputs
     - ``func`` SS / FF
     - 6.06 / 5.41
     - -0.13 / -0.09
     - -11.3 / -9.7
     - -23.1 / -9.7
   * - host inputs
     - ``shift`` SS / FF
     - 6.08 / 5.37
     - -0.12 / -0.13
     - 5.5 / -0.4
     - -6.4 / -0.4
   * - media inputs
     - ``func`` SS / FF
     - 2.01 / 2.13
     - -0.08 / -0.02
     - -16.4 / -9.1
     - -18.2 / -10.9
   * - media inputs
     - ``shift`` SS / FF
     - 2.03 / 2.11
     - -0.06 / -0.04
     - 1.1 / 1.0
     - -0.6 / -0.8
   * - AXI4-Lite inputs
     - ``func`` SS / FF
     - -0.07 / 0.01
     - -0.24 / -0.19
     - -16.9 / -9.5
     - -17.0 / -9.5
   * - AXI4-Lite inputs
     - ``shift`` SS / FF
     - -0.05 / -0.03
     - -0.23 / -0.23
     - -0.2 / -0.2
     - -0.2 / -0.2
   * - ``div_sync``
     - ``func`` SS / FF
     - 0.25 / 0.29
     - -1.74 / -1.76
     - 0.2 / 0.3
     - -1.8 / -1.8
   * - ``div_sync``
     - ``shift`` SS / FF
     - 0.26 / 0.29
     - -1.73 / -1.75
     - 0.3 / 0.3
     - -1.7 / -1.8
   * - scan inputs
     - ``shift`` SS / FF
     - -0.01 / -0.05
     - -0.07 / -0.14
     - -0.2 / -0.1
     - -0.3 / -0.2
   * - media, host, AXI4-Lite and scan outputs
     - both, SS / FF
     - -0.22 / -0.25 at most
     - -0.22 / -0.25 at most
     - -0.3 / -0.4 at most
     - -0.3 / -0.4 at most

The outputs' views did not change; without the 0.5 ps margin their excess is
0.13 to 0.28 ps. The new check fails on release 1.1's views (13 misses, every
input group but the scan inputs) and passes on the new ones (0 misses of
7,476 port comparisons, largest excess -0.02 ps). The group comparison
passes on both; its largest difference is now -23.1 ps (host input hold in
``func`` at SS, 1.9 ps inside the limit), against -20.9 ps (host input setup)
in run ``release-9b7e057``. The integration notes (Checking the views at a
top) give the whole table of both checks.

Self-test
---------

``make top-check-selftest`` passed 11 of 11 cases. The new ones::

   case  host input hold arcs 2 ps low in the slow shift view
   ok    host input hold 2 ps optimistic in shift (exit 1)
   FAIL  host_inputs hold in shift at SS reads 1.88 ps more at the top than in the block at host_cmd[49]
   case  media input hold arcs 5 ps low in the slow functional view
   ok    media input hold 5 ps optimistic in func (exit 1)
   FAIL  media_inputs hold in func at SS reads 4.92 ps more at the top than in the block at media_rddata[62]
   media_inputs   func   SS         1866.3       1884.7       -13.2 ...

The second view passes the group comparison (-13.2 ps, behind the credit) and
fails port by port.

Open
----

* The outputs' clock-to-output arcs keep 0.13 to 0.28 ps of optimism that no
  derate of the hand-off reaches; the integration notes' minimum output
  delays carry 0.5 ps of margin for it, and the check applies the same.
* The hold bound costs the host inputs up to 7.7 ps of hold at a top
  (``host_wdata[176]`` at FF), the price of long port nets; port buffers
  closer to the pins would shrink both that and the error it bounds.
* The check used the block's driver (``BUFx4_ASAP7_75t_R``) on every input;
  the views' slew at the port buffer still comes from an ideal ramp.
* No TT views are written, so none is checked. Release 1.1's hand-off set
  stays as released; the integration notes give the margins for it.

Release 1.3 findings
--------------------

The top check of release 1.2's hand-off set (run ``release-51b9100``) failed
on two points: the host inputs' setup in ``func`` at SS differed by -33.9 ps
(limit 25 ps), 17.9 ps of it on ``host_rdata_ready`` alone, and
``scan_out[11]`` read 0.15 ps more hold at the top than the block beyond the
0.5 ps output margin. Both were traced on release 1.2's layout and its
sign-off SPEF, and the views were written anew.

Runs
~~~~

``views-ffaa00a``
   A copy of run ``release-51b9100``'s ECO results, sign-off parasitics and
   hand-off set, with dates kept. ``make -o eco handoff HANDOFF_THREADS=2
   NUM_CORES=2`` on the tree of commit 9758c69 (9 min 2 s), then at commit
   ffaa00a ``make top-check TOP_CHECK_THREADS=2`` (7 min 34 s) and ``make
   top-check-selftest``.

The cause was found in sessions of their own on the same files: the hand-off
session as ``flow/handoff.tcl`` loads it, with ``report_checks`` and
``report_dcalc`` in place of the writer, the block in OpenROAD as the top
check loads it, and the top check's top on each set of views. No layout step
and no sign-off ran.

Setup of ``host_rdata_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view's arc and the block's path run through the same cells to
``u_host_link.host_rdata[67]`` (shift mode, SS), and their slews agree within
0.2 ps after the port buffer. The slow view's arc at slews of 0 is 548.2 ps,
which is exactly what the hand-off session times (780.5 ps of data, 28.7 ps
of setup, 261.1 ps of capture clock from the pin). One cell differs:

.. list-table::
   :header-rows: 1

   * - stage
     - hand-off session
     - block
   * - port buffering (``hold19312`` to ``input126``)
     - 73.3
     - 79.8
   * - ``_123422_`` (``AO32x1``), slew out
     - 116.2, 175.3
     - 116.1, 175.5
   * - ``_123423_`` (``AO332x1``), A2 to Y
     - 109.8
     - 92.6
   * - setup slack
     - 3860.7 (ideal ramp at the pins)
     - 3866.9

The first row is the ideal ramp at the pin against the block's driving cell,
which the view's slew axis takes up at the top. ``A2`` and ``A3`` of
``_123423_`` share the net ``_069627_``. The layout tool times the inputs of a
gate that share a net as switching together: its delay report of that arc
(kept with the tools' log excerpts) reads 88.0 ps from the cell's table and
adds 16.5 ps for the two inputs. The block's timer and the sign-off time such inputs one by one: the
sign-off's setup slack for that register in run ``release-51b9100`` is
3.866858 ns, the block's 3866.86 ps. The 16.5 ps, derated to 17.3 ps, is the
error. The driving cell, the port net's wire (0.25 ps), the clock latency in
the arc, the path that the model picks and clock reconvergence (0 ps of
credit on this path) were compared and account for none of it. The driving
cell of ``clk_core`` is already left out of the views' constraints.

Fix: ``tools/handoff_timing.tcl`` has the layout tool time such inputs one by
one, and ``flow/handoff.tcl`` reads it through ``HANDOFF_TIMING_TCL`` and
stops without it. The new slow view's arc at the top's slews is 533.0 ps
against the block's 532.5 ps, and the top reads 3866.5 ps of setup slack on
the port against the block's 3866.9 ps.

The same setting moved other arcs. Of the slow functional view's 882 setup
tables, 296 fell, by up to 17.4 ps (``host_rdata_ready``), 11.8 ps
(``media_rddata_tag[2]``) and 10.0 ps (``media_rddata_tag[4]``); of its 879
hold tables, 335 fell, by up to 6.3 ps (``axil_awvalid``, ``axil_arvalid``).
The fast views moved by up to 7.9 ps (setup) and 2.9 ps (hold). The
clock-to-output, clock tree and pulse width arcs did not move, and the
minimum period fell by 8.2 ps (``func``) and 12.5 ps (``shift``) at SS. The
AXI4-Lite inputs' lost hold came from the same cause: ``axil_arvalid`` read
6.4 ps less hold at the top than the block at SS with release 1.2's views,
and now reads 0.35 ps less. The LEF, netlist, SDC, SPEF, GDS and port
reference report are byte for byte release 1.2's, and the latency report
differs in the layout's path only.

Hold of ``scan_out[11]``
~~~~~~~~~~~~~~~~~~~~~~~~

The views' clock-to-output arcs are written at nominal delay, but the top
check derates the block's instance as the integration notes ask, and that
derate reaches them: the early arc of ``scan_out[11]`` at the top's clock slew
(17.8 ps) and load (5.9 fF) is 597.6 ps, which the top times as 567.8 ps. The
hand-off session, derated, times the same path at 567.9 ps. A view with the
derate written into its arcs would therefore read the same hold. The 0.65 ps
comes from elsewhere. The top's arrival is split below along the hand-off
session's path, in ps from the ``clk_core`` pin (shift mode, SS). The
required times differ by the 0.5 ps margin and 0.03 ps of rounding in the
port reference report.

.. list-table::
   :header-rows: 1

   * - segment
     - view at the top
     - block
     - difference
   * - driver of ``clk_core`` at the top
     - 3.76 (lumped pin load)
     - 3.93 (on the net)
     - -0.17
   * - clock port net and first clock buffer
     - 21.39
     - 21.00
     - +0.39
   * - rest of the clock tree, register to ``scan_out_gate_11``
     - 506.77
     - 506.59
     - +0.18
   * - ``scan_out_buffer_11`` and port net
     - 39.70
     - 39.32
     - +0.38
   * - interpolation of the view's table
     - -0.09
     - 0
     - -0.09
   * - arrival at ``scan_out[11]``
     - 571.52
     - 570.84
     - +0.68

The view starts from an ideal ramp at the clock pin and keeps the clock port
net's wire (0.15 ps) and the slew that it makes (18.3 ps at the first buffer
against 17.5 ps), which the views can't take off because their
clock-to-output arcs follow no derate. The layout tool's delay calculation
also gives the ``AND2x2`` in front of the scan output buffer a 1.3 ps slower
output slew than the block's timer, which costs 0.38 ps at the buffer.

Fix: ``scripts/top_check.tcl`` takes 1.0 ps of hold margin at every output
instead of 0.5 ps, and the integration notes ask the top for the same. The
largest output excess without margin is 0.65 ps (``scan_out[11]``), so the
margin leaves 0.35 ps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's views (``release-51b9100``)
     - new views (``views-ffaa00a``)
   * - host inputs' setup, ``func`` SS / FF
     - -33.9 / -11.4
     - -16.5 / -9.7
   * - host inputs' setup, ``shift`` SS / FF
     - -17.7 / -1.9
     - -0.3 / -0.3
   * - largest difference, ``func`` / ``shift``
     - -33.9 / -17.7
     - -17.2 (media outputs' hold at SS) / -7.8 (``div_sync`` hold at FF)
   * - ``scan_out[11]`` hold excess, shift SS
     - 0.15 (0.5 ps margin)
     - -0.35 (1.0 ps margin)
   * - largest excess of an input
     - -0.08 (``scan_in[11]``)
     - -0.07 (``host_wdata[217]``, ``func`` FF)
   * - largest excess of an output
     - 0.15 (``scan_out[11]``)
     - -0.35 (``scan_out[11]``)
   * - top check
     - FAIL, 2 misses
     - PASS, 0 misses of 32 rows and 7,476 port comparisons

Every other group row moved by 0.5 ps or less, the output hold rows by the
larger margin. The divided clocks' groups still read 16.2 to 17.2 ps less at
the top at SS and 9.5 to 10.5 ps at FF in ``func``, the credit that a view
can't carry, and ``div_sync`` still reads 5.0 to 5.2 ps less setup, which
stays untraced.

Self-test
~~~~~~~~~

``make top-check-selftest`` passed 11 of 11 cases on the new views. The port
rule read 1.88 ps at ``host_wdata[93]`` with the host input hold arcs 2 ps
low, and 4.87 ps at ``media_rddata[263]`` with the media input arcs 5 ps low,
where the group comparison passed at -11.8 ps::

   FAIL  host_inputs hold in shift at SS reads 1.88 ps more at the top than in the block at host_wdata[93]
   FAIL  media_inputs hold in func at SS reads 4.87 ps more at the top than in the block at media_rddata[263]

Open
~~~~

* The margin rests on this layout's outputs. Another layout, or the 1000 MHz
  grade, must take the check's own figure, and the check fails when an output
  exceeds it.
* The setting reaches only the hand-off session. The layout steps still time
  inputs on one net as switching together, which is pessimistic against the
  sign-off on such gates.
* No TT views are written, so none is checked.
