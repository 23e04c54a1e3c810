Input hold of the hand-off views
================================

Release 1.3's top check passed on the views of the 900 MHz grade and failed
on those of the 1000 MHz grade, where seven input hold comparisons read 0.01
to 0.09 ps more slack at the top than the block's own timing without clock
reconvergence credit. This record traces the seven to their cause on release
1.3's layouts, and gives the fix in the hand-off and the figures of both
grades before and after it.

Runs
----

The build folder held copies of release 1.3's builds of both grades, with
dates kept: the layouts of runs ``signoff-89c4db8`` and
``signoff-1000-ca8b1cd``, their sign-off parasitics, hand-off sets and top
checks. In a fresh worktree ``make -n handoff`` would have run synthesis and
the layout again, so the hand-off kept the layout with ``-o eco``::

   make -o eco handoff GRADE=1000 NUM_CORES=4 HANDOFF_THREADS=4
   make top-check GRADE=1000 TOP_CHECK_THREADS=4
   make -o eco handoff NUM_CORES=4 HANDOFF_THREADS=4
   make top-check TOP_CHECK_THREADS=4
   make top-check-selftest GRADE=1000
   make top-check-selftest

``views-a418bf3``
   Every loaded data input lumped on the early side. Hand-off 17 min 53 s
   and top check 5 min 16 s for the 1000 MHz grade, 15 min 48 s and
   6 min 24 s for the 900 MHz grade.
``views-3a3433f``
   Input nets under 2 ps of wire delay lumped, port reference report to
   0.001 ps. Hand-off 10 min 27 s and top check 4 min 12 s (1000 MHz),
   12 min 26 s and 5 min 17 s (900 MHz), and both self-tests.

The paths were read in sessions of their own on the same files: the
hand-off session as ``flow/handoff.tcl`` loads it, with ``report_checks`` at
the top's slews in place of the writer, and the top check's block and top
sessions with ``report_checks`` from each port. No layout step and no
sign-off ran. The sign-off's own hold slacks of run ``signoff-1000-ca8b1cd``
at ``scan_in[2]`` and ``scan_in[5]`` (85.845 and 44.041 ps) equal the block
side of the check.

Cause
-----

A view's hold arc of an input is what the hand-off session times from an
ideal ramp at the pin: the late capture clock from the ``clk_core`` pin to
the register, plus the register's hold, less the early data path from the
pin. The top adds its own driving cell with the port net's capacitance
lumped at the pin, and takes the minimum input delay from the port reference
report. The paths of the five ports, in ps (view at the top's slews against
the block):

.. list-table::
   :header-rows: 1

   * - port (mode, corner)
     - port net
     - driver and wire, top / block
     - slew at first cell, view / block
     - first cell, view / block
     - clock at register, top / block
     - hold, view / block
   * - ``media_rddata_tag[3]`` (func, SS)
     - 2.29 fF, 0.45 ps
     - 4.192 / 4.554
     - 20.15 / 18.85
     - 45.319 / 44.775
     - 302.609 / 302.474
     - 6.396 / 6.396
   * - ``host_rdata_ready`` (func, SS)
     - 1.27 fF, 0.16 ps
     - 2.321 / 2.460
     - 16.96 / 16.41
     - 33.878 / 33.635
     - 310.734 / 310.615
     - 6.374 / 6.356
   * - ``scan_in[2]`` (shift, SS)
     - 0.81 fF, 0.08 ps
     - 1.480 / 1.551
     - 15.63 / 15.38
     - 42.234 / 42.099
     - 317.007 / 316.986
     - 9.315 / 9.300
   * - ``media_rddata[279]`` (func, FF)
     - 1.70 fF, 0.23 ps
     - 1.481 / 1.684
     - 8.56 / 7.91
     - 21.056 / 20.826
     - 186.603 / 186.549
     - 7.757 / 7.757
   * - ``scan_in[5]`` (shift, FF)
     - 1.03 fF, 0.12 ps
     - 0.926 / 1.046
     - 7.49 / 7.13
     - 18.559 / 18.433
     - 186.812 / 186.819
     - -2.513 / -2.503

The top's slack less the block's splits into the terms below, which add up to
each excess within 0.001 ps. A positive term gives the top more hold slack.

.. list-table::
   :header-rows: 1

   * - port
     - mode, corner
     - excess
     - input min
     - driver and wire
     - first cell
     - later cells
     - clock
     - hold
     - table
   * - ``media_rddata_tag[3]``
     - func, SS
     - 0.086
     - 0.012
     - -0.363
     - 0.544
     - 0.040
     - -0.135
     - 0.001
     - -0.013
   * - ``host_rdata_ready``
     - func, SS
     - 0.032
     - 0.034
     - -0.138
     - 0.242
     - 0.032
     - -0.119
     - -0.018
     - -0.002
   * - ``media_rddata_tag[3]``
     - shift, SS
     - 0.091
     - 0.017
     - -0.363
     - 0.544
     - 0.040
     - -0.135
     - 0.001
     - -0.013
   * - ``host_rdata_ready``
     - shift, SS
     - 0.014
     - 0.017
     - -0.138
     - 0.242
     - 0.032
     - -0.119
     - -0.018
     - -0.002
   * - ``scan_in[2]``
     - shift, SS
     - 0.057
     - 0.017
     - -0.071
     - 0.135
     - 0.009
     - -0.021
     - -0.015
     - 0.004
   * - ``media_rddata[279]``
     - func, FF
     - 0.015
     - 0.031
     - -0.203
     - 0.230
     - 0.011
     - -0.054
     - 0.001
     - -0.001
   * - ``scan_in[5]``
     - shift, FF
     - 0.080
     - -0.015
     - -0.120
     - 0.126
     - 0.064
     - 0.007
     - 0.010
     - 0.008

The first cell is the cause. The hand-off takes the early wire delay of the
port nets away, but the wire still slows the ideal ramp at the pin down to
the first cell, 0.24 to 1.30 ps beyond the edge that the block's driver
brings there through the same wire. That made the first cell 0.13 to
0.54 ps slower in the view, and the cells behind it up to 0.06 ps more. The
bound on the driver and wire won back only 0.07 to 0.36 ps on these short
nets. The hand-off session with the port net lumped on the early side, so
that the first cell takes the pin's slew, gives ``media_rddata_tag[3]`` a hold
arc of 152.935 ps at the top's slews against 152.593 ps. Views written so
(run ``views-a418bf3``) took five of the seven below zero and left
``scan_in[2]`` and ``scan_in[5]`` 0.004 and 0.001 ps over.

The port reference report rounded each minimum input delay to 0.1 ps, which
added up to 0.034 ps (``clk_h`` at SS in the functional mode, 266.766 ps
written as 266.8). The clock reads up to 0.13 ps later at the top than in the
block, which works against the misses. The register's hold and the
view's table (its rounding to 0.01 ps and interpolation) stay within
0.02 ps. Clock reconvergence takes no part, since the port rule leaves it
out of the block and the top takes none.

Fix
---

* ``flow/handoff.tcl`` lumps each input net with less than 2 ps of wire
  delay to its loads on the early side: ``sta::set_pi_model -min`` with the
  net's early capacitance and no resistance, and ``sta::set_elmore -min`` of
  0 to each load. The late side keeps the extracted wire. That lumps 487
  (slow) and 481 (fast) of the 884 loaded data inputs of the 1000 MHz grade,
  and 695 and 684 of the 900 MHz grade. The session stops when a loaded input
  has no early parasitics.
* ``scripts/port_reference.tcl`` writes the arrivals to 0.001 ps.

Against release 1.3's sets, only the hold tables of the lumped inputs moved,
up by 0.00 to 1.62 ps, and the early pin capacitance of each lumped input
took the smaller of its rise and fall values, up to 0.06 fF less. The
setup, clock-to-output, clock tree, pulse width and period tables are equal.
The GDS, LEF, netlist, SDC and SPEF files are byte for byte release 1.3's,
and the latency report differs in the layout's path only.

The first try (run ``views-a418bf3``) lumped every loaded input. It left
``scan_in[2]`` and ``scan_in[5]`` of the 1000 MHz grade 0.004 and 0.001 ps
over, inside the check's 0.01 ps, but the long nets lost much more hold at
the top: the host inputs' hold of the 1000 MHz grade went from -17.5 to
-22.0 ps in ``func`` at SS, and ``div_sync`` of the 900 MHz grade, whose net
has 44 ps of wire delay, from -23.0 to -27.0 ps at FF, past the 25 ps limit.
By wire delay to the farthest load (as the hand-off session reads it, at SS
for the 1000 MHz grade and at FF for the 900 MHz grade), the largest hold
excess of release 1.3's views and the change that lumping brought, in ps,
over both modes and corners:

.. list-table::
   :header-rows: 1

   * - wire delay
     - inputs, 1000 / 900 MHz
     - release 1.3, 1000 MHz
     - release 1.3, 900 MHz
     - lumped less release 1.3, both grades
   * - under 0.5 ps
     - 190 / 329
     - 0.091
     - -0.027
     - -0.04 to -0.39
   * - 0.5 to 1 ps
     - 78 / 136
     - 0.005
     - -0.121
     - -0.33 to -0.75
   * - 1 to 2 ps
     - 215 / 215
     - -0.165
     - -0.321
     - -0.41 to -1.55
   * - 2 to 4 ps
     - 121 / 170
     - -0.314
     - -0.401
     - -1.24 to -2.94
   * - 4 to 16 ps
     - 240 / 28
     - -1.169
     - -0.891
     - -2.36 to -11.16
   * - 16 ps and more
     - 35 / 1
     - -4.514
     - -19.353
     - -3.93 to -14.00

From 1 ps on, where the wire delay that the early derate takes away outweighs
the slower edge, release 1.3's views already read 0.16 ps or more less hold
than the block, and from 2 ps on 0.31 ps or more. The 2 ps limit lumps every
net on which those views read more hold than the block, the longest of them
under 1 ps, and leaves the long nets as they were.

Figures
-------

Hold excess of the seven ports in the 1000 MHz grade, in ps (hold slack at the
top less the block's without credit):

.. list-table::
   :header-rows: 1

   * - port
     - mode, corner
     - release 1.3
     - ``views-a418bf3``
     - ``views-3a3433f``
   * - ``media_rddata_tag[3]``
     - func, SS
     - 0.086
     - -0.240
     - -0.252
   * - ``host_rdata_ready``
     - func, SS
     - 0.032
     - -0.090
     - -0.124
   * - ``media_rddata_tag[3]``
     - shift, SS
     - 0.091
     - -0.236
     - -0.252
   * - ``host_rdata_ready``
     - shift, SS
     - 0.014
     - -0.107
     - -0.125
   * - ``scan_in[2]``
     - shift, SS
     - 0.057
     - 0.004
     - -0.013
   * - ``media_rddata[279]``
     - func, FF
     - 0.015
     - -0.146
     - -0.178
   * - ``scan_in[5]``
     - shift, FF
     - 0.080
     - 0.001
     - 0.016

Hold difference of the input groups (top less block, with credit), release
1.3 and run ``views-3a3433f``, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - grade
     - func SS
     - shift SS
     - func FF
     - shift FF
   * - media inputs
     - 1000 MHz
     - -17.5 / -17.5
     - -1.2 / -1.2
     - -10.4 / -10.5
     - -1.1 / -1.1
   * - host inputs
     - 1000 MHz
     - -17.5 / -17.6
     - -1.7 / -1.7
     - -10.9 / -10.9
     - -1.7 / -1.6
   * - AXI4-Lite inputs
     - 1000 MHz
     - -16.0 / -16.1
     - -0.2 / -0.2
     - -9.4 / -9.6
     - -0.1 / -0.3
   * - ``div_sync``
     - 1000 MHz
     - -0.8 / -1.3
     - -0.8 / -1.3
     - -0.7 / -1.1
     - -0.7 / -1.1
   * - scan inputs
     - 1000 MHz
     -
     - 0.0 / -0.1
     -
     - -0.1 / -0.1
   * - media inputs
     - 900 MHz
     - -16.7 / -17.0
     - -0.3 / -0.6
     - -9.5 / -10.2
     - -0.2 / -0.9
   * - host inputs
     - 900 MHz
     - -16.5 / -16.6
     - -0.3 / -0.4
     - -10.6 / -10.6
     - -1.2 / -1.3
   * - AXI4-Lite inputs
     - 900 MHz
     - -16.5 / -16.6
     - -0.3 / -0.4
     - -9.5 / -9.6
     - -0.1 / -0.2
   * - ``div_sync``
     - 900 MHz
     - -19.3 / -19.3
     - -19.4 / -19.4
     - -23.0 / -23.0
     - -23.0 / -23.0
   * - scan inputs
     - 900 MHz
     -
     - -0.2 / -0.2
     -
     - -0.2 / -0.2

Every setup row and every output row moved by 0.1 ps or less, from the
report's rounding. The checks of run ``views-3a3433f`` end::

   1000 MHz
   largest difference in func -17.6 ps (host_inputs hold at SS), limit 25 ps
   largest difference in shift -1.7 ps (host_inputs hold at SS), limit 25 ps
   largest hold excess of a port 0.02 ps, limit 0 ps
   FAIL  scan_inputs hold in shift at FF reads 0.02 ps more at the top than in the block at scan_in[5]
   top check: FAIL, 32 rows, 7476 port hold comparisons, 1 misses

   900 MHz
   largest difference in func -23.0 ps (div_sync hold at FF), limit 25 ps
   largest difference in shift -23.0 ps (div_sync hold at FF), limit 25 ps
   largest hold excess of a port -0.11 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

The remaining miss
~~~~~~~~~~~~~~~~~~

``scan_in[5]`` of the 1000 MHz grade reads 0.016 ps more hold at the top.
Split as above: driver and wire -0.120, first cell 0.051, later cells 0.064,
clock 0.007, hold 0.010, table 0.004. The first cell now takes the pin's
slew, 0.06 ps above the block's, and the layout tool's delay calculation
gives the port buffer 0.04 ps more than the sign-off's timer at the same
slew, and the slew buffer ``load_slew13599`` with its long net to the
register 0.06 ps more. On the seven ports the view's path behind the pin is
up to 0.14 ps slow, and the bound of the shortest port nets is about 0.07 ps
(``scan_in[2]``). The integration notes (Checking the views at a top, Input
hold margin) therefore ask a top for 0.1 ps of hold margin at every input of
either grade. The check compares without it and lists the miss.

Self-test
---------

``make top-check-selftest`` passed 11 of 11 cases on each grade's new views.
The port rule caught the lowered hold arcs::

   FAIL  host_inputs hold in shift at SS reads 1.91 ps more at the top than in the block at host_wdata_valid
   FAIL  media_inputs hold in func at SS reads 4.86 ps more at the top than in the block at media_rddata_tag[1]

(1000 MHz) and 1.70 ps at ``host_wdata[223]`` and 4.72 ps at
``media_rddata[283]`` (900 MHz). The 1000 MHz cases also list the
``scan_in[5]`` miss of the views themselves.

Open
----

* ``scan_in[5]`` of the 1000 MHz grade stays 0.016 ps over, a difference
  between the layout tool's delay calculation and the sign-off's. The
  0.1 ps input margin covers it at a top, and the check keeps failing on it.
* The 0.1 ps margin and the 2 ps limit rest on release 1.3's two layouts and
  seven traced ports. The input nets of 2 ps or more still give the first
  cell an ideal ramp through the wire. On a new layout the top check decides.
* Near the limit a net may be lumped at one corner and not at the other,
  since the pin loads differ by corner (6 nets in the 1000 MHz grade, 11 in
  the 900 MHz grade).
* The README's section on release 1.3 still gives that release's top check.
* No TT views are written, so none is checked.
