Window depth at the first synthesis
===================================

The first synthesis of the full RTL (run ``flow-5fd0dee-1``, commit 5fd0dee,
``WINDOW_DEPTH`` of 32) gave 89,292 cells, 19,920 of them flops, against the
plan's estimate of about 50,000 instances. Most of the difference is not in
the windows: every flop of the kit gives only QN and registers keep their
polarity, so about 20,000 inverters follow the flops, and each register with
an enable takes a hold mux. By a count of their fields, the windows of 32 hold
about 7,000 flops with their age matrices.

A window of 16 comes nearest 50,000 instances and still stays far above that
figure, since the windows hold only about a third of the flops. Run
``window-a56d9e8-16`` synthesized the frozen RTL (a56d9e8) unchanged, with
``WINDOW_DEPTH`` set to 16 as a parameter of the synthesis
(``make synth SYNTH_DIR=build/window16 SYNTH_PARAMETERS=WINDOW_DEPTH=16``)
in a build folder of its own, beside a run at 32 with the same script:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - registers
     - cell area (um2)
     - worst slack at synthesis (ps)
   * - 16
     - 73,734
     - 16,803
     - 16,745.6
     - -36.2
   * - 32
     - 90,352
     - 20,245
     - 19,121.6
     - -26.3

Halving the window saves 16,618 cells (18%) and 3,442 registers. The run at
32 gave 8 cells more than the 90,344 recorded at the freeze; both runs gave
the same counts at 4 and 8 threads. The reference model (``make -C model
reference``, seeds 1 to 5, 8,000 measured ``clk_dfi`` cycles each) shows that
it cannot carry the sustained workload:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - bus cycles lost in 8,000
     - GB/s
   * - 16
     - 2 to 6
     - below 14.400
   * - 32
     - 0
     - 14.400
   * - 48
     - 0
     - 14.400

The workload must move a line in every ``clk_dfi`` cycle of its measured
window, so the window stays at 32, the size the specification plans and the
workload figure assumes. A window of 48 would add cells and about two levels
to the picker loop for no gain. The frozen RTL (a56d9e8) synthesizes to 90,344
cells, within the sign-off ceiling of 150,000 (1.5 times the planned 100,000).
