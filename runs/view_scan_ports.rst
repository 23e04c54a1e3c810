Scan port hold of the hand-off views
====================================

Release 1.4's top check failed with one port hold comparison in each grade,
both scan ports in the shift mode at SS. ``scan_in[6]`` of the 900 MHz grade
read 0.118 ps more hold slack at the top than the block's own timing, and
``scan_out[15]`` of the 1000 MHz grade 0.315 ps more beyond the 1.0 ps output
margin. This record traces both to their cause, gives the fixes in the
hand-off and the top check of both grades before and after them.

Runs
----

The layouts were release 1.4's, rebuilt byte for byte in the main build
folder (the final DEF of each grade has the MD5 sum of release 1.4's), with
the sign-off's parasitics of each corner. The hand-off and the top check ran
in a build folder of their own against those files, with the layout kept by
``-o``::

   E=<main build>/flow/results/asap7/trieste_mps/eco
   P=<main build>/signoff/trieste_mps/parasitics
   C=<main build>/synth/trieste_mps_complemented_registers.txt
   make -o eco -o $C handoff ECO_RESULTS=$E HANDOFF_SPEF_DIR=$P COMPLEMENTED=$C \
     NUM_CORES=4 HANDOFF_THREADS=4
   make top-check TOP_CHECK_NETLIST=$E/6_final.v TOP_CHECK_SPEF=$P TOP_CHECK_THREADS=4

and the same with ``GRADE=1000`` and the 1000 MHz grade's folders.

``views-be4670f``
   The clock port lumped on the early side. Hand-off 836 s and top check
   473 s (900 MHz), both grades side by side.
``views-c0abee0``
   The views take the sign-off timer's delays behind the port cells.
   Hand-off 1578 s and top check 419 s (900 MHz), 1699 s and 410 s
   (1000 MHz), both grades side by side on a loaded machine.

The paths were read in sessions of their own on the same files: the
hand-off session as ``flow/handoff.tcl`` loads it, with ``report_checks``
and ``report_dcalc`` at the top's slews in place of the writer, in the
layout tool and in OpenROAD, and the top check's block and top sessions with
``report_checks`` from each port. No layout step and no sign-off ran.

Cause of the scan output miss
-----------------------------

A view's clock-to-output arc is timed from an ideal ramp at the ``clk_core``
pin, through the clock port's net and the tree to the register and on to the
output. The early derate of the port nets takes the wire's delay away but
keeps the slower edge that the wire makes of the ramp, and the
clock-to-output arcs are written at nominal delay, which no derate of the
hand-off reaches. The first clock buffer therefore took a slower edge than
a top's driver gives it, and every clock-to-output arc read a little more
delay, so more hold at the top. Lumping the clock port's net on the early
side, as the short input nets already were, gives the first buffer the
pin's slew. The late side keeps the wire, so the hold arcs of the inputs
did not move, while their setup arcs, which take the early clock, moved by
a few tenths of a picosecond. Run ``views-be4670f`` took ``scan_out[15]``
of the 1000 MHz grade from 0.315 ps over the output margin to 0.058 ps
inside it (322.564 against 322.622 ps), and the check of that grade passed::

   scan_outputs   shift  SS         16        0    -0.06  scan_out[15]
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

Cause of the scan input miss
----------------------------

``scan_in[6]`` of the 900 MHz grade drives its port buffer, a 15.6 fF net
with 12.8 ps of wire to the slew buffer ``load_slew13553``, and a 15.9 fF
net with 15.4 ps of wire to the scan input of
``u_write_window.entry_addr[778]``, whose clock passes a register clock
gate. The top check of run ``views-be4670f`` read::

   top    79.883   slack (MET)   (driver 1.409, clock driver 2.155, view's hold arc 163.447)
   block  79.765   slack (MET)   (driver 1.486, clock driver 2.260)

The top drives the pin at 15.352 ps (data, falling) and 14.665 ps
(``clk_core``, rising). At those slews the hand-off session in the layout
tool times the arc as 163.449 ps, the view's table within 0.002 ps of it.
The same session in OpenROAD, the sign-off's timer, on the same netlist,
parasitics and constraints, times it as 163.729 ps. The block's own arc, the
capture clock from its pin and the register's hold less the data from its
pin, is 163.537 ps. In ps, with a positive term giving the top more hold
slack:

.. list-table::
   :header-rows: 1

   * - term
     - view
     - block
     - effect on the top's slack
   * - data driver at the pin
     - 1.409 (lumped 0.769 fF)
     - 1.486 (on the net)
     - -0.077
   * - clock driver at the pin
     - 2.155
     - 2.260
     - +0.105
   * - table interpolation
     - 163.447
     - 163.449 (layout tool's session)
     - +0.002
   * - layout tool's delay calculation
     - 163.449
     - 163.729 (OpenROAD's session)
     - +0.280
   * - ideal ramp at the pin, lumped data net
     - 163.729
     - 163.537 (block)
     - -0.192
   * - excess
     -
     -
     - +0.118

The layout tool's delay calculation is the one term that the view's own
bounds do not take back. The top's clock driver, 0.105 ps faster than the
block's on the lumped pin, is more than taken back by the ideal ramp
through the clock port's net, which makes the view's clock 0.208 ps later
than the block's from its pin. The layout tool's session and OpenROAD's
agree on every pi model that the parasitics reduce to, and differ in the
effective capacitance that a driver sees. With the layout's own SPEF and
12 ps at the pin, the port buffer saw 11.033 against 10.988 fF at a falling
edge and 11.892 against 11.841 fF at a rising one
(``tools/logs/handoff_delays.txt``). With the sign-off's SPEF at the top's
slews, the data reached the register 0.154 ps later, the clock 0.118 ps
earlier and the hold check read 0.008 ps less than in OpenROAD. Both tools
name their delay calculator alike, and the layout tool implements no other.
The table, the reference report's 0.001 ps and clock reconvergence take no
part, since the port rule leaves the credit out of the block. Of the five
other scan inputs over zero (``scan_in[7]``, ``[8]``, ``[3]``, ``[1]`` and
``[2]``, 0.074 to 0.012 ps), ``scan_in[7]`` was traced, and the layout tool
gives its arc 0.229 ps less than OpenROAD at 12 and 15 ps.

Fix
---

* ``flow/handoff.tcl`` lumps the ``clk_core`` port net on the early side with
  the short input nets (commit be4670f).
* ``flow/handoff_delays.tcl`` loads each mode and corner in OpenROAD as the
  block's own timing does, with the view's constraints, and writes the
  delays and checks of every cell and net as SDF, less the 1,875 cells on
  port nets and the 1,891 port net wires. ``flow/handoff.tcl`` reads the file
  before it writes the view, so every delay behind the port cells is the
  sign-off timer's, and the port cells keep the layout tool's own
  calculation, which follows the slews at the pins. ``make handoff`` runs
  the two sessions for each view and deletes the SDF file after it.

Read so, the layout tool's hand-off session gives the arc of ``scan_in[6]``
as 163.739 ps at the top's slews, 0.010 ps above OpenROAD's. Every internal
net arc and all but the port cells' 2,897 cell arcs (2,806 in the 1000 MHz
grade) are annotated. The tool warns of arcs whose early delay in the file
lies above the late one (152 and 204 in the 900 MHz views at SS and FF, 508
and 565 in the 1000 MHz grade's), which it times in order.

Every session loads only its own corner: the four view sessions read the
15 Liberty files of that corner and the two SRAM views, and one SPEF, as
their logs show (17 ``read_liberty -corner slow`` and none ``fast`` in the
slow views), and the delay sessions read the same files.

Figures
-------

Largest hold excess of a port (hold slack at the top less the block's without
credit, with the output margin at the outputs) and the largest group
difference of each mode, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ``views-be4670f``
     - ``views-c0abee0``
   * - 900 MHz, largest port hold excess
     - 0.118 (``scan_in[6]``, shift SS)
     - 0.118 (``scan_in[6]``, shift SS)
     - -0.06 (``host_wdata[223]``, FF)
   * - 900 MHz, ``scan_in[6]`` / ``scan_out[15]``, shift SS
     - 0.118 / \-
     - 0.118 / -0.219
     - -0.171 / -1.795
   * - 900 MHz, scan inputs / scan outputs, shift SS
     - 0.12 / -0.06
     - 0.12 / -0.19
     - -0.12 / -1.59
   * - 900 MHz, largest difference in func
     - -19.1 (host inputs' hold, SS)
     - -19.1 (host inputs' hold, SS)
     - -19.8 (host inputs' hold, SS)
   * - 900 MHz, largest difference in shift
     - -3.2 (host inputs' hold, SS)
     - -3.2 (host inputs' hold, SS)
     - -8.0 (scan outputs' setup, SS)
   * - 1000 MHz, largest port hold excess
     - 0.315 (``scan_out[15]``, shift SS)
     - -0.06 (``scan_out[15]``, shift SS)
     - -0.20 (``scan_in[15]``, shift FF)
   * - 1000 MHz, ``scan_in[6]`` / ``scan_out[15]``, shift SS
     - \- / 0.315
     - -0.287 / -0.058
     - -0.397 / -1.877
   * - 1000 MHz, scan inputs / scan outputs, shift SS
     - -0.08 / 0.31
     - -0.08 / -0.06
     - -0.25 / -1.73
   * - 1000 MHz, largest difference in func
     - -19.9 (media inputs' hold, SS)
     - -19.9 (media inputs' hold, SS)
     - -19.9 (media inputs' hold, SS)
   * - 1000 MHz, largest difference in shift
     - -1.5 (media inputs' hold, SS)
     - -1.5 (media inputs' hold, SS)
     - -7.6 (scan outputs' setup, SS)
   * - verdict, 900 / 1000 MHz
     - FAIL / FAIL
     - FAIL / PASS
     - PASS / PASS

The release 1.4 column is the record of that release's top checks. The
rebuilt layouts and parasitics are the same, and run ``views-be4670f`` read
the same slacks at the two ports that the fix of that run leaves alone
(79.883 against 79.765 ps at ``scan_in[6]``).

The checks of run ``views-c0abee0`` end::

   900 MHz
   largest difference in func -19.8 ps (host_inputs hold at SS), limit 25 ps
   largest difference in shift -8.0 ps (scan_outputs setup at SS), limit 25 ps
   largest hold excess of a port -0.06 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

   1000 MHz
   largest difference in func -19.9 ps (media_inputs hold at SS), limit 25 ps
   largest difference in shift -7.6 ps (scan_outputs setup at SS), limit 25 ps
   largest hold excess of a port -0.20 ps, limit 0 ps
   top check: PASS, 32 rows, 7476 port hold comparisons, 0 misses

Release 1.4's checks had ended on these lines (``runs/release_1.4.rst``)::

   FAIL  scan_inputs hold in shift at SS reads 0.12 ps more at the top than in the block at scan_in[6]
   FAIL  scan_outputs hold in shift at SS reads 0.31 ps more at the top than in the block at scan_out[15]

The sign-off timer's delays moved the clock-to-output arcs apart. Every
scan output now reads 1.4 to 1.8 ps less hold at the top than the block
with the output margin, where it read 0.06 to 0.6 ps less, and the scan
outputs' worst setup 7.6 to 8.0 ps less at SS and 3.4 ps less at FF, where
it read 0.2 ps less. The host inputs' setup in the functional mode at SS
reads 19.7 ps less in the 900 MHz grade (16.2 ps before). Both only lower
what a top reads, and no group comes near the 25 ps limit, but the cause was
not traced.

Not checked
-----------

* The self-test of the top check was not run on the new views.
* The fix rests on release 1.4's two layouts. The port cells still take the
  layout tool's own delay calculation, 0.03 ps slower than OpenROAD's
  behind ``scan_in[6]``, so an input whose port cell drives a long net can
  still read a few hundredths of a picosecond more hold at a top.
* The arcs that the layout tool times in order after its warning were not
  compared one by one with OpenROAD's.
* The clock-to-output arcs now read up to 1.8 ps less hold and 8.0 ps less
  setup at a top than the block (Figures). Why the annotated delays widen
  them was not traced. A top pays that much hold and setup at the outputs
  for nothing.
* Every setup arc and clock-to-output arc moved with the delays, and only
  the groups of the top check judged them.
* No TT views are written, so none is checked.
