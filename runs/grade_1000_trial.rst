Trial of the 1000 MHz grade at placement
========================================

The grade is built from the RTL of release 1.2 with ``GRADE=1000``. All runs
below used the flow of commit 68872e2 in the build folder
``build/grade_1000`` (run ``trial-1000-68872e2``), with 8 threads. The flow's
loop report was widened to the windows' entry bits after the first
placement, which moves no cell.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (release 1.2)
     - 1000 MHz
   * - cells
     - 74,396
     - 74,643 (+0.3%)
   * - registers
     - 20,237
     - 20,237
   * - cell and macro area
     - 17,970.3 um2
     - 18,005.3 um2 (+0.2%)
   * - SLVT cells after synthesis
     - 1,944 (2.6%) in both
     -
   * - outline at 52%
     - 488 rows x 4,912 sites
     - 488 rows x 4,922 sites
   * - die
     - 269.568 x 136.080 um, 36,683 um2
     - 270.108 x 136.080 um, 36,756 um2

The synthesis estimate met 1,000 ps with 9 ps to spare. ``make outline
GRADE=1000`` derived the outline by the floorplan rule and wrote
``flow/outline_1000.mk``. The die is 10 sites wider than the 900 MHz die and
within the locked 38,955 um2. The pins keep their edges and order, and their
places follow the wider die. The spare lattice gives the same 43 clusters,
and the IR feed points of the 900 MHz grade lie on this grid's straps too
(``make feed-points GRADE=1000``).

Placed slack by clock pair
--------------------------

Setup at SS after detailed placement, with scan flops, clock gates, OCV and
uncertainty and ideal clocks, beside the plan's expectation from release
1.2's sign-off:

.. list-table::
   :header-rows: 1

   * - group
     - expected at 1000 MHz
     - placed at 1000 MHz
     - worst path
   * - ``clk_core`` to ``clk_core``
     - about -48 ps (picker loop)
     - +44.7 ps
     - ``u_write_window.entry_slot[74]`` to ``aged_pairs[12]``
   * - picker loop (entry bits, busy copies, bus bits)
     - about -48 ps
     - +106.3 ps
     - ``u_read_window.busy[7]`` to ``u_write_window.busy[11]``
   * - ``clk_core`` to ``clk_h``
     - 80 to 105 ps
     - +185.7 ps
     - ``scan_in[14]`` to ``u_host_link.hl_cmd_addr[5]/SI``
   * - ``clk_h`` to ``clk_core``
     - 80 to 105 ps
     - +147.7 ps
     - ``u_csr.age_limit[7]`` to ``u_write_window.aged_pairs[18]``
   * - ``clk_core`` to ``clk_dfi``
     - 148 ps (a scan input)
     - +101.0 ps
     - ``scan_in[15]`` to ``u_media_port.drop_q/SI``
   * - ``clk_h`` to ``clk_h``
     - about 117 ps (host port path)
     - +262.5 ps
     - ``host_rdata_ready`` to ``u_host_link.return_waiting[28]``
   * - divider gate enables from ``div_sync``
     - about 55 ps
     - +241.4 ps (+294.6 ps at the enables)
     - ``div_sync`` to ``u_clocks.phase_q[0]``
   * - line match gate enables
     - about 80 ps
     - +247.4 ps
     - ``u_line_match.alloc_slot[1]`` to a write address gate
   * - ``clk_h`` and ``clk_dfi`` to ``clk_dfi``
     - 1,100 ps or more
     - +1,328.2 ps and +1,491.2 ps
     -

At placement the clocks are ideal, so the port paths read the full budget
and more slack than behind the tree. The plan's figures were scaled from
the sign-off of release 1.2, whose netlist was synthesized for 1,111 ps.
Synthesized for 1,000 ps, the netlist's loop is shorter (at sign-off its
worst path takes about 90 ps less than the 900 MHz grade's, record of
release 1.3's sign-offs). The picker loop is no longer the worst ``clk_core``
path, and the worst is the write window's
aged-pair lookup (``entry_slot`` selects a ready bit of ``condition_next``).
After the tree the flow reads +28.1 ps for ``clk_core`` and +36.5 ps on the
loop, and the ECO stage +72.7 ps setup and +8.2 ps hold on the extracted
layout.

Closing the picker loop
-----------------------

Each step was judged at placement on the worst setup slack of all
``clk_core`` endpoints at SS.

Step 1, a region for the loop. ``flow/loop_region.tcl`` finds the loop's
registers by name (the windows' entry valid and free bits, age matrix and
busy copies, the picker's registers other than its command fields, and the
partition state's busy timers, write flags and die limit), adds the cells
that both come from a loop register and feed one, and makes an inclusive
region of them before the full global placement, centred between the two
windows where a placement for wire length alone puts them, sized for the
cells at a density of 0.5. It found 1,994 registers and 13,091 cells
(1,879 um2), in a box of 65 x 64 um around the die centre.

::

   loop region: 1994 registers, 13091 cells, 1878.6 um2 of cells
   loop region: box (86.00, 41.00) to (151.00, 105.00) um, 3958.3 um2 free, density 0.50

.. list-table::
   :header-rows: 1

   * - figure
     - without the region
     - with the region
   * - worst ``clk_core`` setup
     - +44.7 ps
     - -53.2 ps (30 ends failing)
   * - picker loop
     - +106.3 ps
     - +61.0 ps
   * - final overflow of the global placement
     - 0.10
     - 0.10

The region drew the picker away from its inputs at the die's edges. The
worst path became ``u_clocks.phase_q[0]``, the phase counter at the west
edge, to the picker's command fields (``slot_addr``), which now sat at the
die centre with their window fields outside the region. The loop itself also
lost 45 ps, since the cells of the 64 busy timers and the two age matrices
spread the region over a quarter of the core. The region is not used
(``LOOP_REGION = 0`` in ``flow/grade_1000.mk``). The picture of the trial
is not committed.

Step 2, SLVT on the loop. On the placed database without a region, the
loop's 14,059 cells (found as in step 1) were swapped to their SLVT twins
where they had one (11,462 cells), with the parasitics estimated again:

.. list-table::
   :header-rows: 1

   * - figure
     - LVT and RVT (as placed)
     - loop in SLVT
   * - worst ``clk_core`` setup
     - +44.7 ps
     - +44.3 ps
   * - picker loop
     - +106.3 ps
     - +154.2 ps
   * - SLVT share of the standard cells
     - 2.6%
     - 18.9% (cap 32%)
   * - leakage at SS
     - 1.71 mW
     - 2.49 mW (+46%)

The swap gives the loop 48 ps but leaves the worst ``clk_core`` path, which
is not in the loop, unchanged, so it buys no slack at the judged endpoint
for 0.78 mW of leakage at SS. It is not used.

Step 3, an RTL change of the loop, starts only with a negative placed
``clk_core`` slack after steps 1 and 2. The slack stayed at +44.7 ps, so the
RTL is unchanged and serves both grades as in release 1.2. The oldest-eligible
pick test (verification page, section on oldest-eligible issue) runs on it
at 1.000 ns.

Not checked
-----------

The region trial was judged at placement only and was not routed. The SLVT
trial swapped masters on the placed database without legalization or
repair, so its figures are estimates. Congestion was not compared between
the trials.
