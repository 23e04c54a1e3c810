Unit placement of release 1.4
=============================

Release 1.4's new outlines were read unit by unit against the data flow,
with release 1.3's 900 MHz layout beside them. The specification
(Floorplan, Placement by unit) gives the tables and the reasons. This record
gives the inputs, the commands, the path figures behind the reasons and the
one placement trial.

Inputs
------

The placements and final layouts of both grades were built at commit
e03bf28 and copied into this work's own build folder at 19:58 UTC on
21 December 2026, with the synthesis and the 900 MHz layout folder at
20:35 UTC, while no layout run was working on them.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - SHA-256 of the DEF (first 16 digits)
   * - 900 MHz placement (run ``place-e03bf28``)
     - 81,856
     - 9b3f0e23d9fc908a
   * - 900 MHz final layout, ECO stage
     - 87,219
     - 62c55d3d7206945f
   * - 1000 MHz placement
     - 82,121
     - 37a193a0d1a28aac
   * - release 1.3 final layout, 900 MHz (run ``signoff-89c4db8``)
     - 89,013
     - 0d8fc6a38ce35d4c

The 900 MHz placement was run again from the copied floorplan with
``make place NUM_CORES=4`` (4 threads against the 7 of the first run) and
gave the same DEF byte for byte, so the figures below stand for either
thread count. The final layout of release 1.4 puts every part of the host
link and the picker of 20 cells or more within 8 um of its placed centre,
which is why release 1.3's final layout serves for the comparison.

Commands
--------

::

   make unit-placement UNIT_DEF=build/inputs/900/3_place.def
   make unit-placement GRADE=1000 UNIT_DEF=build/inputs/1000/3_place.def
   make unit-placement UNIT_DEF=build/inputs/900/6_final.def UNIT_NAME=6_final
   make unit-placement UNIT_DEF=build/inputs/release13_900/6_final.def UNIT_NAME=release_1.3_6_final
   make placement-picture PLACEMENT_DEF=build/inputs/900/3_place.def
   make placement-picture GRADE=1000 PLACEMENT_DEF=build/inputs/1000/3_place.def
   make unit-placement-selftest

The report breaks ``u_host_link`` and ``u_picker`` down by register name
(``UNIT_DETAIL``). The self-test passed its 19 cases: the figures of a small
hand-written layout, and a refusal with its own message for each of eight
broken copies (a cut file, an unplaced cell, an unknown instance, a wrong
component count, an unknown master, an unreadable net member, an unplaced
pin, no rows), a wrong macro count and a missing file. The unit counts of
both grades agree with those that the placement picture prints.

The worst path of each group of registers came from ``find_timing_paths``
at the slow corner on each grade's ``3_place.odb`` and on release 1.3's
placed database of the 900 MHz grade, whose cells stand where its final
layout has them, with the placement's parasitics estimate and ideal clocks,
as the flow's slack report reads them.

Units
-----

.. list-table:: Cells and centre (um) of each unit
   :header-rows: 1

   * - unit
     - 900 MHz
     - 1000 MHz
     - release 1.3, 900 MHz
   * - ``u_line_match``
     - 22,838 (184, 61)
     - 22,846 (199, 43)
     - 22,824 (202, 55)
   * - ``u_read_window``
     - 12,933 (62, 58)
     - 13,170 (68, 56)
     - 12,647 (71, 54)
   * - ``u_write_window``
     - 11,926 (107, 46)
     - 11,909 (108, 59)
     - 12,063 (117, 57)
   * - ``u_host_link``
     - 11,889 (141, 44)
     - 11,880 (128, 33)
     - 13,139 (149, 26)
   * - ``u_partition_state``
     - 7,527 (40, 20)
     - 7,780 (27, 50)
     - 8,581 (30, 52)
   * - ``u_media_port``
     - 5,118 (122, 113)
     - 5,093 (122, 113)
     - 8,801 (168, 114)
   * - ``u_write_queue``
     - 2,463 (200, 30)
     - 2,398 (154, 86)
     - 2,699 (162, 91)
   * - ``u_read_queue``
     - 2,373 (193, 27)
     - 2,260 (162, 81)
     - 2,264 (148, 101)
   * - ``u_picker``
     - 1,704 (83, 73)
     - 1,726 (85, 61)
     - 1,817 (96, 66)
   * - ``u_write_buffer``
     - 711 (117, 86)
     - 682 (113, 88)
     - 723 (119, 91)
   * - ``u_csr``
     - 629 (11, 63)
     - 642 (8, 61)
     - 733 (9, 63)

Release 1.3's final layout holds the tree's and the hold repair's buffers,
which the rule of the unit report gives to the units they serve, so its
counts run higher, most visibly in the media port. The two grades of
release 1.4 differ mainly at the west end and in the queues. In the 900 MHz
grade the partition state fills the south-west ninth and the queues' arrival
lists stand in the south-east corner, and in the 1000 MHz grade the
partition state lies along the west edge and the arrival lists in the north
gap, as in release 1.3.

Paths at placement
------------------

.. list-table:: Worst setup slack at SS (ps) by group of registers
   :header-rows: 1

   * - group
     - 900 MHz
     - 1000 MHz
     - release 1.3, 900 MHz
   * - ``clk_core``, worst path
     - +24.2
     - +54.6
     - +49.1
   * - from the registered pick (``pick_partition``, ``pick_slot``, ``pick_valid``, ``pick_write``, ``pick_port``)
     - +24.2
     - +66.9
     - +87.2
   * - into the slot registers
     - +99.6
     - +54.6
     - +49.1
   * - into the bus bits
     - +259.6
     - +209.2
     - +225.1
   * - out of the bus bits
     - +314.2
     - +233.4
     - +361.9
   * - into the ring and its indices
     - +345.9
     - +246.7
     - +249.3
   * - into the issue counters
     - +201.0
     - +99.7
     - +110.8
   * - from the host inputs
     - +381.9
     - +323.8
     - +284.3
   * - into the return line
     - +440.3
     - +349.2
     - +229.1
   * - into the write staging
     - +503.4
     - +339.7
     - +252.8
   * - to the host outputs
     - +674.5
     - +610.5
     - +733.3

A group's inputs include its scan inputs, so the worst path into the
return line of release 1.3 and into the write staging at 1000 MHz comes
from a scan input port.

The worst path of the 900 MHz grade runs from the registered partition
through the partition state's busy logic to the write window's busy
copies::

   105.9  u_picker.pick_partition[2]$_DFF_P_/QN   (43.7,48.6)  SDFHx1_ASAP7_75t_L
   608.4  _108273_/Y                              (35.3,30.2)  AO33x2_ASAP7_75t_R
   956.2  _124679_/Y                              (53.9,27.8)  INVx2_ASAP7_75t_L
  1007.6  u_write_window.busy[13]$_DFF_P_/D       (90.9,29.2)  SDFHx4_ASAP7_75t_L
                                                   24.2   slack (MET)

Its first 15 gates stand within the partition state, and the last gate
with the 37 um of wire to the busy copy takes 51 ps. The worst of the 1000 MHz grade and
of release 1.3 end at the slot registers in the north gap, from a window
busy copy or entry.

Picker region trial
-------------------

The picker's bus ring, bus bits, registered pick bits and settings copies
stand at the west edge in the 900 MHz grade (centre 30, 62 um) and in the
south-west corner in the 1000 MHz grade (34, 24), where release 1.3 had
them between the windows (78, 27). ``flow/picker_region.tcl`` (commit
c0f33ea) holds them in an inclusive region between the windows' busy
copies. It finds the registers by name, adds the logic that both comes from
one of them and feeds one, takes the centre from a placement for wire
length alone and sizes a square for the cells at a density of 0.5. Run
``picker-region-c0f33ea`` placed the 900 MHz grade once with it, with
``make place NUM_CORES=4 PICKER_REGION=1``::

   picker region: 80 registers, 404 cells, 55.9 um2 of cells
   picker region: busy copies' centres (117.6, 69.9) and (117.7, 69.9) um
   picker region: box (112.00, 64.00) to (122.00, 75.00) um, density 0.50

.. list-table:: 900 MHz placement (``3_5_place_dp_clocks.rpt``, ``3_5_place_dp.log``)
   :header-rows: 1

   * - figure
     - ``place-e03bf28``
     - ``picker-region-c0f33ea``
   * - worst setup, ``clk_core``
     - +24.2 ps
     - -50.9 ps, 4 ends failing, -202.5 ps in all
   * - worst setup, ``clk_h``
     - +293.0 ps
     - +264.4 ps
   * - worst setup, ``clk_dfi``
     - +325.0 ps
     - +247.2 ps
   * - picker loop (194 flops)
     - +103.5 ps
     - +59.6 ps
   * - design area after detailed placement
     - 19,131 um2, 59%
     - 19,156 um2, 59%
   * - centre of the region's group
     - 30, 62 um
     - 117, 69 um
   * - centre of the write window
     - 107, 46 um
     - 138, 86 um
   * - centre of the host link
     - 141, 44 um
     - 97, 29 um

The placement for wire length alone put both windows' busy copies at the
die centre, about 45 um east and 40 um north of where the full placement
puts them (70 to 74, 27 to 30 um). The region drew the busy copies and the
write window towards it, the host link moved west and the line match
south. The worst ``clk_core`` path now ran from the read window's entry
fields to the slot registers, which had kept +99.6 ps::

  -50.9  u_read_window.entry_pair[862]$_DFF_P_/QN (75,33) -> u_picker.slot_tag[7]$_DFFE_PP_/D (129,118)

A first start of the run stopped in the hook before any placement, because
the cells have no place yet when it runs and it found no busy copy. The hook
then took its centre from a placement for wire length alone, as the loop
region does, and the run above is the only placement made with it.

The trial cost placed slack, so the region is off (``PICKER_REGION = 0`` in
``flow/grade_900.mk``). With it off, the placement of the branch equals
``place-e03bf28`` byte for byte.

Not done
--------

* Nothing was routed, and the trial's figures are those of placement with
  estimated parasitics.
* The region was tried once, on the 900 MHz grade. A region at the busy
  copies' places of the full placement was not tried. Every path of the
  group keeps more than 200 ps at placement in both grades, so it could
  gain no placed slack.
* No change was tried for the host link. Its data registers stand on the
  straight way between their pins and their SRAMs, and a region at the
  south edge would move the 256-bit wire without shortening it.
* The 1000 MHz grade's worst path ends at the slot registers, whose own
  paths keep more than 700 ps. Moving them towards the windows could trade
  that slack, and it was not tried.
* Release 1.3's 1000 MHz layout was not read by unit.
* The unit of an unnamed cell comes from a vote of its neighbours, so the
  selects between two units' registers (for example the low half of the
  return line, counted to the write buffer) can count to either unit.
* The integration notes (Floorplan) still describe release 1.2's placement,
  and the specification's outline paragraph still gives release 1.3's
  outlines.
* The self-test is not among CI's steps.
