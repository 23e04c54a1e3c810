Release 1.2
===========

Run ``release-51b9100``: a clean clone of commit 51b9100, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and
``make top-check``. ``make signoff`` rebuilt the design from the gated RTL
(synthesis, the layout flow with the gate placement and split and the spare
cells, and the ECO stage), ran the whole sign-off with the release bars, and
then the project's nine own checks on the same layout. The commits after
51b9100 add records, documents and a test of their own (the reserved-opcode
reset test with its CI steps); the design, the flow, the constraints and the
sign-off configuration are those of 51b9100.

Verdict
-------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1353 s
   PASS  clocks       16 of 16 items passed, 1952 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trieste_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 9 own checks passed
   handoff: 13 files in build/handoff
   largest difference in func -33.9 ps (host_inputs setup at SS), limit 25 ps
   largest difference in shift -17.7 ps (host_inputs setup at SS), limit 25 ps
   largest hold excess of a port 0.15 ps, limit 0 ps
   FAIL  host_inputs setup in func at SS differs by -33.9 ps
   FAIL  scan_outputs hold in shift at SS reads 0.15 ps more at the top than in the block at scan_out[11]
   top check: FAIL, 32 rows, 7476 port hold comparisons, 2 misses

Every check of the sign-off passed, the lock among them, and the record check
found all 17 recorded figures (those of run ``signoff-6613cd6``) within their
bounds. The timing audit of ``func`` at SS took 32.5 minutes, within the 180
minutes of the configuration's patience.

Figures against the README
--------------------------

Every figure in the README's table was compared with this run. The sign-off's
93 figures equal those of run ``signoff-6613cd6`` to the last digit (setup
0.060218 ns, hold 0.009853 ns, IR drop 2.5137%, 90,957 placed cells,
64.345 mW, 14.401 GB/s), but for the simulator's own run time. The final DEF
is byte for byte that of run ``signoff-6613cd6``, and the own checks' reports
(clock latency at SS and FF, SLVT share 2.5%, scan shift 16 of 16, four-state
run, floorplan, netlist clock phase, the clock-pair table and the spare check)
read the same. No figure of the README had to change.

Hand-off set
------------

``make handoff`` wrote 13 files into ``build/handoff``, each mode's and
corner's view in a session of its own, from the sign-off's parasitics, and
without early wire delay on the port nets. The LEF, the netlist, all four
Liberty views, both SDC files and the port reference report are byte for byte
those that ``make handoff`` wrote on run ``signoff-6613cd6``'s layout; the two
SPEF files differ in their date line only, the GDS in its date records only,
and the latency report in the layout's path only.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``trieste_mps.gds``
     - routed layout with the cells and SRAMs merged in, spares included
   * - ``trieste_mps.lef``
     - abstract of the 269.568 x 136.08 um block with the pins and the
       blockages
   * - ``trieste_mps.v``
     - routed netlist, with the 770 register clock gates and the 559 spare
       cells
   * - ``trieste_mps_slow.lib``, ``trieste_mps_fast.lib``
     - timing views of ``func`` at SS and FF
   * - ``trieste_mps_shift_slow.lib``, ``trieste_mps_shift_fast.lib``
     - timing views of ``shift`` at SS and FF, with every scan port's arcs
   * - ``trieste_mps_slow.spef``, ``trieste_mps_fast.spef``
     - the sign-off's parasitics at SS and FF
   * - ``trieste_mps_func.sdc``, ``trieste_mps_shift.sdc``
     - the block's constraints of each mode
   * - ``trieste_mps_clock_latency.txt``
     - per-clock insertion, skew and offsets at SS and FF with gated and
       ungated sinks, from the sign-off's parasitics (new with this release:
       ``clk_core`` 260.9 to 292.9 ps at SS, release 1.1 up to 267 ps)
   * - ``trieste_mps_port_reference.txt``
     - the clock arrivals that the port budgets count from, per mode and
       corner

Top check
---------

The top check timed the views under a top against the block's own timing with
the sign-off's parasitics, in both modes at SS and FF, and failed on two of
its points. They are the same two that it found on run ``signoff-6613cd6``'s
hand-off set, since the views are the same.

* The host inputs' setup at SS in ``func`` reads 33.9 ps less slack at the top
  (187.2 ps) than in the block (221.1 ps), against the check's 25 ps. About
  16 ps is the clock reconvergence credit that the block takes and a view
  cannot carry. The rest is ``host_rdata_ready`` alone: the slow view's setup
  arc for it is 550.4 ps, where the block's own path (through two hold
  buffers, the port buffer and about 770 ps of logic to
  ``u_host_link.host_rdata[67]``) gives about 533 to 537 ps, while every other
  host input agrees within 2 ps. The view errs on the safe side, so a top
  would see the input as later than it is. The cause was not traced in this
  release.
* ``scan_out[11]`` reads 0.15 ps more hold at the top than in the block,
  beyond the 0.5 ps output margin that the top is asked to keep. The views'
  clock-to-output arcs are written at nominal delay, which no derate
  reaches, so the output margin stands for that error. The integration notes
  now ask the top for 0.7 ps at the scan outputs.

Every other port agrees. No input's hold view reads more slack at the top
than the block does without the credit (the host inputs read up to 6 ps too
much in release 1.1's views), 7,476 port comparisons in all. The check's limit
and margins were not changed to make it pass.

The metal-only ECO proof
------------------------

The proof change of ``eco/proof_spares.tcl`` (30 spares of every kind in
clusters r4c1, r2c4 and r0c7) was applied to this release's layout in the
working tree, whose final DEF is byte for byte the release run's, and the
variant was judged whole (run ``metal-eco-51b9100``, runs/metal_eco_proof.rst):
**SIGNOFF PASS**, 29 passed, with ``frozen`` (0 changes in the base layers,
pins, outline and ports; the 3 cells counted as added are the three spare
tie-high cells that the change connects for the first time) and equivalence
(20,238 registers) among them. The proof layout is not released.

Landing checks
--------------

``make ci`` through ``.ci/run``, with an empty ``HOME`` and a bare ``PATH``,
in a clean clone of commit a146d1b (documents, records and the
reserved-opcode reset test after 51b9100): 16 of 16 steps passed, 1,125 s of
steps, the two new steps of that test among them.

Not run
-------

* The hand-off views at TT, which the set does not hold.
* The cause of the pessimistic ``host_rdata_ready`` setup arc was not traced;
  its path reaches no clock gate's enable (a timing query of the block found
  none).
* DRC ran on the windows that the sign-off draws, 76 of 378.

Release notes
-------------

Release 1.2 adds register clock gating to release 1.1 (specification,
Register clock gating). The function at every port, the testbench (locked as
release 1.1 left it), the specification's rules and the locked limits are
those of release 1.1. The commits after 51b9100 also add a pin-order item to
the floorplan check. The record run's figures are in
``runs/signoff_gating.rst``.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Register clock gating. Every group of at least 8 flops in one clock domain
  that loads under one enable from flops takes its clock through a gate of
  its own. Such groups are in the line match, both windows, the read queue,
  the CSR, the host link, the media port and the write buffer (339 gates,
  10,931 of 20,237 flops). The picker loop's state, the port registers, the
  divider counter, the reset synchronizers and the registers that load every
  cycle stay ungated, and the specification gives the reason for each class.
  The hold muxes of the gated flops are gone, and the 91,415 synthesized
  cells became 74,388.
* Power. The block's power less the SRAMs' share fell from 31.25 mW to
  20.44 mW on the workload, 34.6% below release 1.1 against a target of 20%.
  The registers took 9.91 mW (19.91 mW before), the clock network 6.70 mW
  (7.92 mW) and other logic 3.82 mW (3.42 mW). The whole block takes
  64.35 mW, of which the SRAMs' estimate is 43.91 mW
  (``runs/power_release_1.1.rst``).
* Outline. It was derived anew from the first gated synthesis by the
  floorplan rule, a die of 269.568 x 136.08 um (36,683 um2, against
  38,954 um2 in release 1.1) around a core of 265.248 x 131.76 um at 52.0%.
  Every pin keeps release 1.1's edge and order. The spare lattice holds 43
  clusters (559 cells) on the new core.
* Clock tree. The gates are nodes of their clock's tree, placed at their
  flops and copied where the flops spread (770 gates with the copies), with
  at most one buffer level below each. Insertion at SS is 293, 305 and
  291 ps on ``clk_core``, ``clk_h`` and ``clk_dfi`` (267, 278 and 272 ps in
  release 1.1), so a top must take the new latency report.
* Equivalence with release 1.1. The sign-off's equivalence check proves the
  gated layout's final netlist equal to release 1.1's synthesized netlist,
  with the gates as enables (``make gating-proof``, 20,238 registers, nothing
  undecided, ``runs/gating_rtl.rst``). ``make release-1.1-netlist``
  synthesizes release 1.1's tree from git for this proof without changing
  the working tree.
* Hand-off views. No input's hold view is more optimistic than the block's
  own timing, the outputs keep a hold margin that the top must take, and the
  top check compares hold port by port and fails on an optimistic view
  (``runs/view_hold.rst``).

Signed off
~~~~~~~~~~

The block ``trieste_mps`` is signed off from RTL to GDS at 900 MHz in both
modes, with register clock gating, in run ``signoff-6613cd6`` and again in
the release run on the same layout, together with the hand-off set above and
the top check's two misses.

After the release
~~~~~~~~~~~~~~~~~

Release 1.3 closed the top check's two misses (the ``host_rdata_ready`` setup
arc among them), traced the hold buffers and the ECO stage's padding, and
keeps the other open items (``runs/release_1.3.rst``).
