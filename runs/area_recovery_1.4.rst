Area recovery, release 1.4
==========================

Release 1.4 makes both grades smaller with the RTL, the testbench and the
targets of release 1.3. Two levers carry the gain: synthesis maps cones with
time to spare onto the kit's small drives, and the layout shrinks logic after
the clock tree where every path through it keeps the grade's margin.
Register polarity was probed and is not used (``runs/polarity_probe.rst``).
The baseline of every figure is release 1.3's census
(``runs/area_census_1.3.rst``).

Synthesis
---------

Release 1.3 barred every ``*xp*`` cell of the kit, the drives below x1, as
the platform does. Those cells cover the cones whose slack is well above
what the layout takes, at about two thirds of the x1 area (``NAND2xp33``
0.058 um2 against ``NAND2x1`` 0.087 um2), and their inverting forms absorb
most of the inverters behind the flops' ``QN``. The delay cells (``HB*``)
stay barred. Synthesis also runs at high effort, which builds at medium as
well and keeps the better netlist.

A synthesis that reads only the functional constraints spends all the time
to spare on area, so its estimate ends 1 ps inside the clock whatever the
layout later takes. With the small drives, that put the picker at placement
at -6.6 ps (``u_picker.slot_addr``) and the loop at +17.8 ps, against +49.1
and +75.6 ps in release 1.3. ``constraints/synthesis.sdc`` therefore keeps
the core's register paths inside the clock by the margin that each grade
must keep at sign-off: 75 ps at 900 MHz, which the spare reach rests on,
and the loop's 40 ps at 1000 MHz. The other clock pairs and the ports keep
the functional constraints, because release 1.3 left them hundreds of ps
over at sign-off. The register and divider gate enables and ``div_sync``
see ideal clocks at synthesis, which tells nothing about them (the divider
gates lose about 250 ps to the tree), so they are left to the repairs after
the tree.

Each variant was synthesized from release 1.3's RTL with the same
constraints; area without the eight SRAMs (6,370.6 um2):

.. list-table::
   :header-rows: 1

   * - synthesis (900 MHz unless named)
     - cells
     - standard-cell area
     - inverters
   * - release 1.3 (keep registers, same polarity)
     - 74,396
     - 11,599.7 um2
     - 13,394
   * - release 1.3, 1000 MHz
     - 74,643
     - 11,634.6 um2
     - 13,487
   * - register policy free (polarity left to synthesis)
     - 71,731
     - 11,374.2 um2
     - 12,105
   * - high effort
     - 71,544
     - 11,404.9 um2
     - 12,359
   * - goal area
     - 73,721
     - 11,535.3 um2
     - 13,131
   * - period 2,000 ps
     - 72,082
     - 11,396.9 um2
     - 12,586
   * - small drives
     - 75,727
     - 10,435.5 um2
     - 10,175
   * - small drives, high effort
     - 72,642
     - 10,268.7 um2
     - 8,230
   * - small drives, high effort, margin 75 ps (release 1.4)
     - 72,624
     - 10,267.0 um2 (-11.5%)
     - 8,208
   * - 1000 MHz: small drives, high effort, margin 40 ps (release 1.4)
     - 72,985
     - 10,290.3 um2 (-11.6%)
     - 8,415

The free register policy kept every register at its own polarity: its
register record lists all 20,237 at ``QN``, inverted, so synthesis chose no
complement on this design and only its freer logic moved the area. With the
small drives it came out larger (10,300.0 um2), so the policy stays
``keep``. The margin cost no area: the cones it speeds up are the picker's,
a few hundred cells.

Placement and the tree
----------------------

Worst setup at SS by endpoint class, from ``make endpoint-classes`` on each
stage's database (ideal clocks at placement, the built tree after it), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - 900 placed, 1.3
     - 900 placed, 1.4
     - 900 tree, 1.3
     - 900 tree, 1.4
     - 1000 placed, 1.3
     - 1000 placed, 1.4
     - 1000 tree, 1.3
     - 1000 tree, 1.4
   * - data ``clk_core`` to ``clk_core``
     - 49.1
     - 24.2
     - 45.9
     - 55.9
     - 44.7
     - 54.6
     - 34.1
     - 26.1
   * - picker loop
     - 75.6
     - 103.5
     - 72.2
     - 84.6
     - 106.3
     - 78.1
     - 34.4
     - 43.1
   * - data ``clk_core`` to ``clk_h``
     - 252.8
     - 330.8
     - 292.1
     - 91.5
     - 251.1
     - 236.9
     - 174.1
     - 73.6
   * - data ``clk_h`` to ``clk_core``
     - 201.8
     - 248.0
     - 175.4
     - 158.4
     - 147.7
     - 101.8
     - 123.0
     - 60.8
   * - data ``clk_h`` to ``clk_h``
     - 284.3
     - 316.4
     - 335.9
     - 206.1
     - 262.5
     - 215.9
     - 158.5
     - 99.8
   * - register gate enables
     - 299.1
     - 271.4
     - 176.8
     - 161.4
     - 247.4
     - 256.8
     - 190.0
     - 73.1
   * - divider gate enables
     - 380.5
     - 408.5
     - 167.4
     - 168.5
     - 294.6
     - 293.2
     - 74.8
     - 59.0
   * - ``div_sync``
     - 365.3
     - 369.3
     - 167.4
     - 168.5
     - 241.4
     - 245.5
     - 74.8
     - 59.0
   * - inputs ``host_*``
     - 284.3
     - 381.9
     - 335.9
     - 206.1
     - 262.5
     - 323.8
     - 158.5
     - 99.8
   * - inputs ``axil_*``
     - 631.0
     - 666.8
     - 564.4
     - 551.4
     - 522.8
     - 545.6
     - 486.3
     - 322.6

The remaining pairs and the media port stay above 280 ps in every column.
The 900 MHz placement's worst path runs from ``u_picker.pick_partition[2]``
through 17 cells, most of them small drives, to ``u_write_window.busy[13]``
(+24.2 ps); the repair after the tree takes it to +55.9 ps. Both gate
enable classes lose about 200 ps to the tree, as the plan foresaw, and stay
positive.

Recovery after the tree
-----------------------

``flow/area_recovery.tcl`` runs after the tree between the setup repair and
the hold repair. It takes every logic cell that is not a flop, clock gate,
clock cell, port buffer, spare or ``dont_touch`` cell, reads the worst setup
slack at its output over every scene, and gives a cell with at least 60 ps
over the margin the smallest size of its function and threshold, one with 20
to 60 ps over the next smaller size. It then times the design and gives the
old size back to every changed cell on a path under the margin, until none is
left. A repair of slew and the hold repair follow. On the 900 MHz build of
commit a40282a (margin 75 ps):

.. code-block:: text

   Area recovery: 57028 cells may shrink, margin 75.0 ps
   Area recovery: 3496 cells shrunk
   Area recovery: round 1 put back 221 cells
   Area recovery: round 2 put back 52 cells
   Area recovery: round 3 put back 16 cells
   Area recovery: round 4 put back 1 cells
   Area recovery: round 5 put back 0 cells
   Area recovery: 3206 cells kept smaller, area 19515.0 -> 19380.7 um2 (-134.3)

At 1000 MHz (margin 40 ps) 2,946 cells stayed smaller, -91.3 um2. The lever
was judged after the hold repair of the tree stage by running the same stage
without it on the same placement (standard cells less taps and endcaps,
hold buffers by class from ``scripts/hold_trace.py`` on the stage's DEF):

.. list-table::
   :header-rows: 1

   * - 900 MHz, after the tree
     - without recovery
     - with recovery
   * - standard-cell area
     - 13,080.8 um2
     - 12,964.3 um2 (-116.5)
   * - hold buffers
     - 2,856
     - 2,819
   * - of them input ``media_*`` / SRAM pins
     - 1,008 / 1,653
     - 1,000 / 1,622
   * - worst ``clk_core`` setup / picker loop (flow's report)
     - +89.3 / +120.9 ps
     - +55.9 / +84.6 ps

The net gain after the hold repair is 116.5 um2 with 37 fewer hold buffers,
so the lever is kept. The flow's own timing after the tree reads under the
margin on a few ``clk_core`` paths with the lever (+55.9 ps), because the
repair of slew and the hold buffers that follow it take time from paths
that the recovery left at the margin; the extracted sign-off reads +136.7 ps
on the same design (below).

Routing and the final layouts
-----------------------------

The smaller die holds the same nets on 8% fewer routing resources. Global
routing's final congestion report (``5_1_grt.log`` of the base variant,
all layers M2 to M7):

.. list-table::
   :header-rows: 1

   * - layout
     - resources
     - usage
     - overflow (H / V / total)
   * - 1.3, 900 MHz
     - 4,322,233
     - 33.68%
     - 7 / 1 / 55
   * - 1.4, 900 MHz
     - 3,977,282
     - 34.33%
     - 5 / 1 / 50
   * - 1.3, 1000 MHz
     - 4,332,820
     - 33.50%
     - 8 / 0 / 80
   * - 1.4, 1000 MHz
     - 3,986,462
     - 33.01%
     - 5 / 2 / 43

M4 and M6 carry the most (42.8% and 41.1% at 900 MHz), as in release 1.3,
and the detailed router left no violation in either grade. The wire length
fell from 854 to 793 mm (900 MHz) and from 843 to 760 mm (1000 MHz). The
placement pictures of both grades, read unit by unit against the data flow,
are in the specification (Floorplan, Placement by unit) with the record
``runs/unit_placement_1.4.rst``. The whole sign-offs of both layouts and
their figures beside release 1.3 are in ``runs/signoff_1.4.rst``: the final
cell area fell by 9.6% (900 MHz) and 9.3% (1000 MHz), and power less the
SRAMs by 1.69 and 1.23 mW.
