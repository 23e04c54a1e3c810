Tall derivative at placement and global route
=============================================

The tall derivative takes release 1.4's synthesized 900 MHz netlist as it
is (``build/synth/trieste_mps.v``) and builds it with ``OUTLINE=tall`` in
``build/tall``. The floorplan rule gives 944 rows of 2,353 sites, a core of
127.062 x 254.880 um at 52.01%, an aspect of 1:2.006 and a die of 131.382 x
259.200 um (34,054.2 um2). Every figure below comes from the flow's own
reports at each stage, with ``NUM_CORES=8``, against the wide 900 MHz layout
of release 1.4 (its build of commit 4178cb2's flow, the layout of run
``signoff-e03bf28``).

Three plans were read, in this order:

* column, abutted (commit 483f438): the four line buffer macros in one
  column flush with the east core edge, R0 (pins west), the write pair at the
  north end and the read pair at the south end, the two macros of a pair
  touching;
* facing pairs (commit a9388bd, ``TALL_MACRO_PLAN=pairs``): each pair as in
  the wide outline, the low macro MY and the high macro R0 across a 16 um
  channel, flush with the east edge, the write pair at the north end and the
  read pair at the south end;
* column with a step (commit a9388bd, the kept plan): the column with the
  two macros of each pair 2.16 um (eight rows) apart.

The queue macros stand in the middle of the logic west of the column in all
three, in two short columns as in the wide outline.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage, figure
     - wide, release 1.4
     - column, abutted
     - facing pairs
     - column with a step
   * - placement, worst ``clk_core`` setup at SS (ps)
     - 24.2
     - 14.7
     - 53.6
     - 56.9
   * - placement, picker loop (ps)
     - 103.5
     - 69.4
     - 118.0
     - 103.3
   * - after the tree, worst ``clk_core`` setup (ps)
     - 55.9
     - 19.7
     - 20.1
     - 23.2
   * - after the tree, picker loop (ps)
     - 84.6
     - 57.5
     - 40.5
     - 46.3
   * - global route, worst setup (ps)
     - 78.1
     - 72.2
     - 24.7
     - 81.2
   * - global route, wire length (mm)
     - 979.8
     - 1,021.3
     - 1,004.3
     - 1,002.6
   * - global route, gcell edges over the adjusted capacity (tracks)
     - 47 (49)
     - 17 (17)
     - 197 (213)
     - 14 (14)
   * - global route, hold ends under 5 ps
     - 476
     - 679
     - 179
     - 9
   * - media data port nets, mean half-perimeter at placement (um)
     - 21.2
     - 35.1
     - 34.8
     - 35.5
   * - host data port nets, mean half-perimeter (um)
     - 63.4
     - 50.6
     - 29.4
     - 51.9
   * - nets on the 64x256 macros' pins, mean half-perimeter (um)
     - 64.6
     - 71.4
     - 76.4
     - 70.2

Every gcell edge over the adjusted capacity still had free tracks in all
four layouts, so no plan overflowed. The half-perimeters come from a script
over the placed DEFs that was not kept.

What the figures show
---------------------

The column lengthens the 512-bit media buses. In the wide outline the media
pins stand above their macro and the data registers in the channel beside
it, so a media data net spans about half a macro width (21 um). In the tall
outline the pins stand east of the column and the registers west of it, so
every net crosses a macro's 33.25 um on M6 (35 um). Facing pairs don't
change that (34.8 um), because the east macro of each pair still stands
between the pins and the channel. They shorten the host buses, whose pins
then face the pairs across less logic, but they took 82.5 um of the
127 um core width at both ends, lost 52 ps of global-route slack to the
column and congested six times as many gcell edges. The column was kept.

The abutted column left two M4 spacing faults after detailed routing, at
the corner pins where the two macros of each pair touch (``DRT-9910``, at
y = 48.96 and 210.24 um). One eight-row step between the macros of each pair
cleared them, and it also moved the placement, which the later figures show:
better slack at placement and global route, and almost no hold ends under
the margin at global route. That run is the one signed off
(``runs/signoff_tall.rst``).

Over the column, the routed layout uses 24 to 36% of the M6 tracks above
each 64x256 macro, against 7 to 54% in the wide layout, whose two inner
macros carry the crossings of the centre gap. M5 and M7 carry 6 to 25% and
4 to 12%. The share counts every track over the macro, power straps
included, from the final DEFs of ``build/tall`` and ``build``.

Not done
--------

* Only one run of each plan was made, at one seed.
