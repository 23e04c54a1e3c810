Spare cells
===========

Run ``spares-b1a7fdc`` is the layout of commit b1a7fdc, the first with spare
cells, built with ``make eco NUM_CORES=4`` from an empty build folder. The
RTL, the constraints and the outline are those of release 1.0, and synthesis
gave the same netlist. The placement step added 46 clusters of 13 cells
after the scan chains were stitched (specification, Spare cells). You repeat
the run with ``make eco`` at that commit. The layout is in
``build/flow/results/asap7/trieste_mps/eco``.

What changed
------------

The spares take 0.6% of the cells and 0.4% of the cell area, so the
placement and the clock tree came out different in detail only. The 46 spare
flops joined the ``clk_core`` tree as sinks, with no error from the tree
builder, and its insertion delay stayed at 271 to 284 ps. Every repair left
the spares as they were. The repairs at placement, after the tree and at
global routing each warned once that the 46 tie-low cells drive too many
pins, and left them so, because they are ``dont_touch``. The ECO stage added
40 cells and rerouted 19 nets, against 34 and 16 in a rerun of release 1.0's
flow on the same machine.

``make spare-check`` on the final DEF of the ECO stage:

::

   PASS  spares by kind                     598 spares, off the plan: none
   PASS  clusters                           46 of 46, incomplete: none
   PASS  spare inputs tied or driven        0 floating
   PASS  spare outputs open                 0 driving a load
   PASS  reach of the spares                largest 27.5 um, plan 30 um

The final netlist of the ECO stage holds all 598 spares with the planned
cells: 92 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, and 46 each of the
other seven kinds. ``make handoff`` writes the hand-off netlist from the same
database with the physical-only cells left out, so the spares are in it too.
The floorplan check passed 58 of 58 on the placed design, with the 16 chains
as long as in release 1.0 (1,131 to 1,301 flops) and the 46 spare flops off
them, and the scan trace found all 20,231 scan flops on the chains.
``make spare-check-selftest`` passed 8 of 8 cases on the same DEF. The
buffer removal of the flow runs before global placement, before the spares
exist, and the ECO stage repairs with buffer removal off, so no step could
take a spare out.

``make clock-report`` on the final DEF, with the layout tool's extraction
rather than the sign-off's parasitics, passed at SS and FF. At SS the
``clk_core`` registers, spare flops included, see 245 to 263 ps (17 ps of
skew), ``clk_h`` 248 to 275 ps and ``clk_dfi`` 258 to 269 ps. The latest
``clk_core`` register at FF is a spare flop, ``spare_r4c1_flop_0``, 7 ps
after the mean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-c1446c0``)
     - with spares (``spares-b1a7fdc``)
   * - placed cells
     - 105,003
     - 104,403
   * - spare cells
     - none
     - 598 (0.6% of the cells, 63.7 um2, 0.4% of the cell area)
   * - standard-cell area
     - 15,575.7 um2
     - 15,518.6 um2
   * - utilization of the core (cells and SRAMs)
     - 59.6%
     - 59.8%
   * - setup at the ECO stage, ``func`` at SS
     - +75.4 ps
     - +147.9 ps
   * - hold at the ECO stage, worst scene
     - +10.3 ps (FF)
     - +8.9 ps (``shift`` at FF)
   * - setup at sign-off, ``func`` at SS
     - +90.9 ps
     - +157.4 ps
   * - hold at sign-off, worst scene
     - +9.7 ps
     - +5.8 ps (``shift`` at FF)

Partial sign-off
----------------

``signoff run signoff/trieste_mps.toml --only
structure,equiv,placement,slack,electrical,clocks`` on this layout, with the
configuration of release 1.0 and no entry for the spares:

::

   PASS  placement    4 of 4 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
           note: unread inputs that are listed: 46
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        42 of 42 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 1725 s
   figures: die_area_um2=38954 core_area_um2=37168 cell_area_um2=15519 period_ns=1.111 setup_slack_ns=0.15744 hold_slack_ns=0.005776
   SIGNOFF PARTIAL trieste_mps (not signed off): 6 passed; not run: lock, design, ...

No check named the spares. The structure check found no constant output and
no unread input beyond the 46 ports that the configuration lists already,
equivalence accepted the spare flops without an entry, and the clock check
found every register clocked through the tree, with 28 ps of skew and a
largest mean arrival of 267 ps at SS. The die stays at 38,954 um2. The
placed design has 600 cells fewer than release 1.0's although it holds the
598 spares, because the repairs added fewer buffers to this placement.

Open points
-----------

The worst hold slack at sign-off fell from +9.7 to +5.8 ps, on a path from
``media_rddata[485]`` to its register in the shift mode at FF, which the
spares do not touch. It is the layout moved by the spares, not the spares
themselves, and it passes. The sign-off record holds release 1.0's figures
(hold 0.009748 ns, setup 0.090927 ns), so a whole sign-off of this layout
must renew them with ``--record``. The whole sign-off, the own checks that
need its parasitics (crossing table, netlist clock phase), the scan shift
simulation, and the hand-off with its top check were not run on this layout.
The checks of the sign-off that were left out (DRC, LVS, IR drop, routing,
crossings, the timing audit's sdc, constrained and exceptions among them)
have not judged the spares.
