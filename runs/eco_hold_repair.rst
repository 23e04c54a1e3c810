Hold repair in the ECO stage
============================

The ECO stage (``make eco``) extracts the routed design of the base
variant, classes its hold ends and repairs hold in both modes at both
corners with a 5 ps margin (``HOLD_SLACK_MARGIN``), then repairs setup. On
the layout of release 1.2 it added 217 hold buffers, although its class
report found no end under the margin::

   stage 7_eco, hold ends under 5 ps
   slow         none                         0
   fast         none                         0
   shift_slow   none                         0
   shift_fast   none                         0
   all          total                        0
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0032] Inserted 217 hold buffers.

Both runs below start from release 1.2's ``base/6_final.odb`` and differ
only in the stage script and its hold repair options. Run ``eco-c27c582``
is the stage as released, and its netlist and DEF are equal to those of
release 1.2's ``eco`` variant. Run ``eco-9428000`` has the fix. You repeat either with ``make
eco`` at that commit, or on a copied layout with ``make -o`` naming
``base/6_final.odb``, so that the earlier stages are not rebuilt.

Cause
-----

The router's hold repair pads, by default, ends that meet the hold margin
narrowly, for up to 0.6 % of the cell area. Its own log says so in the line
after "No hold violations found", and its table starts at a worst slack of
6.2 ps, over the margin, and ends at 9.8 ps. The log excerpts of hold
repair in the tools folder hold these lines.

A copy of the stage that counted the cells of each call found the
following. Slew and load repair added no cell and setup repair added no
cell, so every new cell came from hold repair. Each of its 217 buffers was
traced through any further new buffers to the ends that it delays, and the
worst of these ends had a slack between 6.2 and 20.1 ps before the repair
(median 12.2 ps). There were 196 ends on scan ``SI`` pins, 20 on flop ``D``
pins and 1 on an SRAM address pin.

The other suspects were ruled out. The repair sees the same four scenes
(func and shift at SS and FF), the same extraction and the same margin as
the class report, because both run in one session right after each other.
The flow's fast scene does not read hold more pessimistically than the
sign-off does at FF, which times each corner alone: after the stage as
released, the flow gives 9.8 ps and the sign-off 9.9 ps. With the fix the
flow reads 6.2 ps and the sign-off 5.5 ps, at the same end, so any
difference lies on the other side.

Fix
---

The stage now passes ``HOLD_REPAIR_ARGS`` to its hold repair. The
variable is set in the tool's make include and holds the router's option
that keeps the repair to the ends under the margin. The margin is still
5 ps. To see that the repair still acts on real misses, the same copy of
the stage was run at an 8 ps margin with the option: it found 6 ends under
8 ps, all ``SI`` pins, and inserted 6 buffers, after which the stage's
timer found no end under 8 ps (before a new extraction).

On release 1.2's layout the stage now adds no cell. Its netlist and DEF are
equal to those of the base variant.

Results
-------

Slack is from ``signoff run signoff/trieste_mps.toml --only slack`` on each
layout (PASS, 42 of 42 items, for both).

.. list-table::
   :header-rows: 1

   * - figure
     - as released (``eco-c27c582``)
     - fixed (``eco-9428000``)
   * - ends under 5 ps before the repair
     - 0
     - 0
   * - cells added by slew and load repair
     - 0
     - 0
   * - hold buffers added (cells resized)
     - 217 (32)
     - 0 (0)
   * - cells added by setup repair
     - 0
     - 0
   * - setup, func at SS
     - 60.2 ps
     - 60.2 ps
   * - setup, shift at SS
     - 1099.3 ps
     - 1099.3 ps
   * - setup, func at FF
     - 312.1 ps
     - 310.8 ps
   * - setup, shift at FF
     - 1106.5 ps
     - 1106.5 ps
   * - hold, func and shift at SS
     - 32.4 ps
     - 25.4 ps
   * - hold, func and shift at FF
     - 9.9 ps
     - 5.5 ps

Open
----

* Without the padding the worst hold at FF is 5.5 ps at sign-off, where
  the flow reads 6.2 ps at the same end (``entry_slot[121]`` on its ``SI``
  pin). An end that the flow leaves just over the margin can therefore
  reach sign-off up to about 0.7 ps under it, still with positive slack.
* The stage does not run again when only ``HOLD_REPAIR_ARGS`` changes,
  because the make include is not among the stage's inputs.
* The repairs after the clock tree and at global routing were not changed.
  In release 1.2 they had 1,585 and 554 ends under the margin. Whether the
  padding adds buffers there too was not checked.
* The 1,823 buffers of release 1.0's ECO stage (2 ends under the margin)
  fit the same cause, but no log of that run was at hand to confirm it.
* Only slack was judged on the fixed layout, not a whole sign-off.
