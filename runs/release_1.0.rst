Release 1.0
===========

Run ``release-c1446c0``: a clean clone of commit c1446c0, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and
``make top-check``. ``make signoff`` rebuilt the design from the RTL
(synthesis, the layout flow and the ECO stage), ran the whole sign-off with
the release bars, and then the project's own checks on the same layout. The
commits after c1446c0 change documents and records only.

Verdict
-------

::

   PASS  record       17 of 17 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trieste_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off and 8 own checks passed
   handoff: 11 files in build/handoff
   largest difference -19.3 ps (axil_inputs hold in func at SS), limit 25 ps
   top check: PASS, 0 misses, 2 left out

Every check of the sign-off passed, the lock among them, and the record check
found all 17 recorded figures within their bounds.

Figures against the README
--------------------------

Every figure in the README's table was compared with this run. The sign-off's
figures equal those of run ``signoff-d1a0421`` to the last digit (setup
0.090927 ns, hold 0.009748 ns, IR drop 2.6211%, 105,003 placed cells, wire
length 862,396 um, 14.401 GB/s), and the clock reports at SS and FF, the SLVT
share, the scan shift (16 of 16), the four-state run (13 of 13), the floorplan
checks (58 of 58) and the netlist clock phase (2 of 2) read the same as in
that run. No figure of the README had to change, and nothing had to be fixed.

The hand-off views, the port reference report and the top-level check also
read the same as in run ``signoff-d1a0421``: both Liberty views and the port
reference report are byte for byte equal, and the top-level check's table is
the one in the integration notes (largest difference -19.3 ps against the
25 ps limit, the scan outputs left out with the reason it prints).

Hand-off set
------------

``make handoff`` wrote these files into ``build/handoff``, from the sign-off's
parasitics, each corner's views in a session of its own:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``trieste_mps.gds``
     - routed layout with the cells and SRAMs merged in
   * - ``trieste_mps.lef``
     - abstract with the pins and the blockages
   * - ``trieste_mps.v``
     - routed netlist
   * - ``trieste_mps_slow.lib``, ``trieste_mps_fast.lib``
     - timing views of the functional mode at SS and FF
   * - ``trieste_mps_slow.spef``, ``trieste_mps_fast.spef``
     - the sign-off's parasitics
   * - ``trieste_mps_func.sdc``, ``trieste_mps_shift.sdc``
     - constraints of both modes
   * - ``trieste_mps_clock_latency.txt``
     - per-clock insertion, skew and offsets at SS and FF
   * - ``trieste_mps_port_reference.txt``
     - the clock arrivals that the port budgets count from

Not run
-------

* CI (``make ci``) passed in a clean clone of commit 587b521 with an empty
  home folder, in 28 minutes on a loaded machine. It was not run again on
  c1446c0, whose changes since 587b521 are documents.
* The design-rule deck ran on 84 of the die's 420 windows, which the sign-off
  draws at random.

Release notes
-------------

The RTL was frozen at commit a56d9e8 and signed off in run
``signoff-08726ae``. A reading of that design found three faults (design
review S5 to S7), which changed the specification and the RTL, and release
1.0 is the design with them fixed. It has no spare cells and no shift-mode
views.

Repeat on a second machine
~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of commit 84169fe (the same design and flow as c1446c0),
built with an empty build folder on another machine of this kind, ran ``make
signoff SIGNOFF_ARGS=--release`` and got **SIGNOFF FAIL**. Its layout equalled
the release's to the last digit (setup 0.090927 ns, hold 0.009748 ns, 91,415
cells, 38,954 um2, 14.401 GB/s, 75.05 mW), and 24 checks and every own check
passed. The sign-off's timing audit of ``func`` at SS had not finished after
its 60-minute time-out, so ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` failed and the record lacked four figures. That machine ran
every check about three times slower than the release machine (mutants
3,439 s, against 1,069 s in run ``signoff-08726ae`` and 1,511 s in run
``release-c1446c0``). The time-out was the only failure.

Commit 1d1d8e3 sets the sign-off's patience for this design (each time-out
three times as long, with the reason in the configuration), and no check is
relaxed. To rebuild release 1.0 on a machine slower than the release machine,
first add the line ``patience = 3`` under ``design = ...`` in
``signoff/trieste_mps.toml``, as commit 1d1d8e3 does.
