Hold buffers of release 1.4 by class
====================================

Release 1.4 synthesizes the block anew with small drives and lays it out on
a smaller outline. Its 900 MHz layout of commit ebb74fb carries 4,481 hold
buffers, below release 1.1's 4,503 already, and its 1000 MHz layout 3,950.
This record traces the two largest classes to the clock tree, changes the
tree after it is built, and gives what is left with its cause. You count
the buffers as in the record "Hold buffers of release 1.2 by class":
``scripts/hold_trace.py`` on the final DEF, with the names of the hold
buffers in ``4_cts.odb`` and ``5_1_grt.odb`` for the stage that inserted
them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - ``main-ebb74fb``, ``main-1000-ebb74fb``
     - the builds of ebb74fb at 900 and 1000 MHz as made for the release,
       read as they were
   * - ``hold-2e471be``, ``hold-1000-2e471be``
     - ``make eco NUM_CORES=4`` of commit 2e471be on copies of those
       builds (make rebuilt the floorplan and placement too, from the
       same inputs)
   * - trials A to D
     - the 900 MHz build with uncommitted versions of the change, from the
       tree on (Tried and not kept)

Every figure below is the flow's own: the stage reports, the ECO stage's
``7_eco_after.rpt`` and ``make clock-report`` on the ECO variant's final
DEF with the layout tool's extraction. No sign-off was run.

Causes
------

The classes are those of release 1.2's record. After the tree of
``main-ebb74fb``, before any hold repair and at the fast corner, 512
media inputs, 47 host inputs and 31 AXI4-Lite inputs were under the 5 ps
hold margin of the flow, and 445 write data pins of the read buffer's
memories.

Input ports. A port budget counts from the clock arrival at the register
nearest the mean arrival of its clock, in ``shift`` of all registers. The
timer gives that reference no reconvergence credit, so the whole clock
path of the reference is taken early (0.95) and that of the capture
register late (1.05). With ``R`` and ``C`` the nominal arrivals of
reference and capture register, ``d`` the path from the pin to the ``D``
pin, ``t_h`` the flop's hold time and ``u`` the uncertainty, hold slack at
FF is::

   slack = 0.95 R + d - 1.05 C - t_h - u

A register as early as its reference (``C = R``) misses by ``0.10 R + t_h
+ u - d``. So the capture register needs a lead over its reference of::

   R - C >= (0.10 R + t_h + u + m - d) / 1.05

where ``m`` is the margin that the path must keep (5 ps in the flow, 0 at
sign-off). On ``media_rddata[284]`` after the tree of ``main-ebb74fb`` at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - ps
   * - reference ``media_wrdata[305]``, early arrival
     - 156.9 (165.1 nominal)
   * - pin, wire and port buffer to ``mp_rd_data[284]/D`` (``d``)
     - 16.3
   * - capture ``mp_rd_data[284]``, late arrival
     - 181.6 (173.0 nominal)
   * - hold time of ``SDFHx1`` (RVT) ``D``, falling data (``t_h``)
     - 7.9
   * - uncertainty (``u``)
     - 10
   * - slack without hold buffers
     - -26.4

With ``R`` = 165 ps the formula asks for a lead of 22.0 ps (17.2 ps at
sign-off), where this register sat 7.9 ps after its reference, so it is
30 ps short. At SS the tree takes 1.65 times as long, so the lead is about
36 ps there.

SRAM pins. The read buffer's memories take their write data from the
``mp_rd_data`` flops through one inverter, and the fakeram needs 50 ps of
hold on every input at every corner. Between register clocks the common
path up to the divider gates is credited, so with ``F`` the feeder's and
``M`` the memory's nominal arrival, ``t_cq`` the flop's clock to output and
``p`` the credit::

   slack = 0.95 F + t_cq + d - 1.05 M - u - 50 + p
   F - M >= (0.10 F - t_cq - d + u + 50 - p + m) / 1.05

On ``mp_rd_data[77]`` to ``u_read_buffer.u_sram_low`` ``wd_in[77]``:

.. list-table::
   :header-rows: 1

   * - figure
     - ps
   * - feeder ``mp_rd_data[77]``, early arrival
     - 157.9 (166.2 nominal)
   * - clock to ``QN`` of ``SDFHx1`` (RVT), early (``t_cq``)
     - 40.7
   * - inverter and wires (``d``)
     - 16.4
   * - memory clock, late arrival
     - 188.7 (179.7 nominal)
   * - common path credit (``p``)
     - 7.0
   * - slack without hold buffers
     - -26.7

The memory needs a lead of 16.7 ps over its feeders (11.9 ps at sign-off),
about 28 ps at SS. The flow had placed it 13.5 ps after them, because it
aimed each memory at its feeders' mean.

Cost at SS. A lead moves the capture earlier on the paths into the moved
registers and the launch earlier on the paths out of them. After the tree
of ``main-ebb74fb`` the least setup slack at SS was:

.. list-table::
   :header-rows: 1

   * - paths
     - into (loses the lead)
     - out of (gains it)
   * - media port registers
     - 1,371 ps (input budget)
     - 3,867 ps
   * - host port registers
     - 212 ps (input budget)
     - 295 ps
   * - AXI4-Lite port registers
     - 557 ps (input budget)
     - 693 ps
   * - read buffer's memories
     - 1,147 ps (address), 1,261 ps (``ce_in``), 1,446 ps (``we_in``)
     - 1,691 ps (read data)
   * - write buffer's memories
     - 311 ps (address)
     - 1,603 ps (read data)
   * - queue memories
     - 113 ps (address)
     - 766 ps (read data)

The leads of 36 ps and 28 ps at SS fit everywhere. What bounds them is the
tree's reach and the clock report's 80 ps of skew within a clock.

The change
----------

After the tree, ``flow/port_leaves.tcl`` takes every register whose data
input has a hold path from a ``media_*``, ``host_*`` or ``axil_*`` input
under the margin, in either mode. The registers of each old leaf move to a
new leaf buffer beside them, and the new leaves of a clock within 80 um
(x plus y) hang under one trunk buffer (``BUFx12f``). Each trunk is timed
at the fast corner on every net above its old leaves, beside its leaves,
beside the net's driver or beside the net's load nearest its leaves, and
keeps the source with the least lead that clears the formula in both
modes, else the one that comes nearest. The means in the formula take the
moved registers where they land and the rest where they were, and the
shift that a source gives the rest of its clock counts against it. No
moved register may come more than 40 ps ahead of the latest other
register of its clock at FF, about 66 ps at SS.

Each memory is now timed at the fast corner. One with more than a tenth of
its inputs under the margin takes the target of its first place less its
shortfall over 1.05, and another keeps its feeders' mean. No memory may
come more than 40 ps ahead of the latest other memory of its clock, and
none may hang from the ``clk_core`` trunk between the pin and the divider
gates.

Global routing now estimates the tree's wires before it reads the
constraints. Without them the media port's reference was
``media_cmd_addr[106]``, 7 ps before the ``clk_dfi`` mean at FF, and the
stage padded the media inputs for it.

The tree log of ``hold-2e471be`` reads::

   Port leaves: clk_h 53 registers on 5 leaves from clknet_2_0__f__021374_, buffer beside its load, 183.8 ps to 166.6 ps at the fast corner, excess -10.0 ps
   Port leaves: clk_dfi 512 registers on 18 leaves from clknet_0__021383_, buffer beside its leaves, 168.4 ps to 164.8 ps at the fast corner, excess 28.6 ps
   Clock tree: u_read_buffer.u_sram_low.u_macro on clknet_0__021374_, clock 167.7 ps at the fast corner against its feeders' mean 165.3 ps and a target of 135.0 ps (199.9 ps on clknet_3_6_0__021374_)

The host and AXI4-Lite registers came 9 to 26 ps earlier. The read
buffer's memories came from 13.5 ps after their feeders to 0.8 and 2.4 ps
after them, as early as the clk_h root buffer reaches the north-east
corner, and the targets of 135 and 145 ps stay out of reach. The media
port registers moved 3.6 ps only. They are 512 of the 1,235 registers on
``clk_dfi``, so the func reference moves with them and only 0.585 of their
lead counts: the formula asks for 37.6 ps at FF, about 62 ps at SS, which
no net of the tree gives without delaying the rest of ``clk_dfi``.

Results
-------

Hold buffers in the final netlist, after the tree / at global routing / in
the ECO stage:

.. list-table::
   :header-rows: 1

   * - class
     - ``main-ebb74fb``
     - ``hold-2e471be``
     - ``main-1000-ebb74fb``
     - ``hold-1000-2e471be``
   * - input ``media_*``
     - 1,000 / 848 / 0 = 1,848
     - 921 / 461 / 0 = 1,382
     - 1,105 / 143 / 0 = 1,248
     - 1,068 / 671 / 0 = 1,739
   * - input ``host_*``
     - 93 / 130 / 0 = 223
     - 88 / 244 / 0 = 332
     - 534 / 437 / 0 = 971
     - 319 / 242 / 0 = 561
   * - input ``axil_*``
     - 57 / 3 / 0 = 60
     - 24 / 5 / 0 = 29
     - 63 / 35 / 0 = 98
     - 27 / 21 / 0 = 48
   * - input ``div_sync``
     - 0
     - 0
     - 0 / 1 / 0 = 1
     - 0 / 1 / 0 = 1
   * - input ``scan_in*``
     - 9 / 2 / 0 = 11
     - 10 / 8 / 1 = 19
     - 7 / 1 / 0 = 8
     - 11 / 8 / 0 = 19
   * - scan ``SI``
     - 32 / 276 / 0 = 308
     - 24 / 197 / 0 = 221
     - 42 / 139 / 0 = 181
     - 47 / 108 / 0 = 155
   * - register ``D``
     - 6 / 350 / 0 = 356
     - 33 / 560 / 0 = 593
     - 5 / 79 / 0 = 84
     - 77 / 161 / 0 = 238
   * - SRAM pins
     - 1,622 / 53 / 0 = 1,675
     - 1,229 / 209 / 0 = 1,438
     - 1,345 / 14 / 0 = 1,359
     - 907 / 325 / 0 = 1,232
   * - output port
     - 0
     - 4 / 2 / 0 = 6
     - 0
     - 0
   * - total
     - 2,819 / 1,662 / 0 = 4,481
     - 2,333 / 1,686 / 1 = 4,020
     - 3,101 / 849 / 0 = 3,950
     - 2,456 / 1,537 / 0 = 3,993

.. list-table::
   :header-rows: 1

   * - figure
     - ``main-ebb74fb``
     - ``hold-2e471be``
     - ``main-1000-ebb74fb``
     - ``hold-1000-2e471be``
   * - worst setup after the tree, SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (ps)
     - 55.9 / 91.5 / 220.3
     - 31.6 / 83.1 / 221.0
     - 26.1 / 73.6 / 95.4
     - 28.9 / 52.6 / 100.6
   * - picker loop after the tree, SS (ps)
     - 84.6
     - 86.8
     - 43.1
     - 48.6
   * - worst gating setup after the tree, SS (ps)
     - 161.4
     - 105.2
     - 59.0
     - 48.7
   * - setup at SS / hold at FF after the ECO stage (ps)
     - 116.5 / 7.5
     - 98.8 / 10.3
     - 69.3 / 8.2
     - 25.7 / 10.4
   * - standard-cell area of the ECO variant (um2)
     - 13,277.3
     - 13,220.1
     - 13,239.7
     - 13,227.0

The clock report of ``hold-2e471be`` passes at SS and FF:

.. list-table::
   :header-rows: 1

   * - SS (ps)
     - min
     - mean
     - max
     - skew
   * - ``clk_core`` registers
     - 257.2
     - 273.6
     - 294.7
     - 37.6
   * - ``clk_core`` memories
     - 256.8
     - 279.0
     - 295.1
     - 38.3
   * - ``clk_h`` registers
     - 239.2
     - 287.7
     - 307.7
     - 68.6
   * - ``clk_h`` memories
     - 250.4
     - 276.5
     - 302.8
     - 52.5
   * - ``clk_dfi`` registers
     - 252.1
     - 276.4
     - 297.7
     - 45.6

The offsets of the means at SS are 14.0 ps (``clk_h`` less ``clk_core``),
2.7 ps (``clk_dfi`` less ``clk_core``) and -11.3 ps (``clk_dfi`` less
``clk_h``). The earliest ``clk_h`` register is a moved host port register,
``u_host_link.stage_a_data[110]``.

At 1000 MHz the clock report passes too. Against ``main-1000-ebb74fb``,
timed the same way, the skew at SS went from 42.4 to 64.5 ps on the
``clk_h`` registers and from 10.5 to 58.9 ps on its memories, from 35.5 to
34.2 ps on ``clk_core`` and from 23.2 to 28.0 ps on ``clk_dfi``, and the
offset of ``clk_h`` from ``clk_core`` from 6.3 to 16.8 ps.

The 900 MHz grade lost 461 hold buffers and 57 um2 of standard cells. The
inputs fell by 380 (media 466 and AXI4-Lite 31 fewer, host 109 and scan
inputs 8 more), the SRAM class by 237 and scan ``SI`` by 87, and register
``D`` rose by 237. ECO-stage setup at SS
stays above the 75 ps that the grade's spare reach rests on.

The 1000 MHz grade gained nothing: 43 hold buffers more, 12.7 um2 of
standard cells less, and its ECO-stage setup at SS fell from 69.3 to
25.7 ps (``u_write_window.busy[28]`` to ``u_picker.slot_addr[124]``),
under the 40 ps that the grade's area recovery keeps. The host class fell
by 410 and the SRAM class by 127, but the media inputs rose by 491, all
at global routing, where that stage's setup repair resized 16,038 cells
(8,931 to another threshold) against 10,607 in ``main-1000-ebb74fb`` and
before its hold repair found only 206 ends under the margin. The change
is therefore not fit for the 1000 MHz grade as it stands.

What stays, with its cause
--------------------------

Media inputs (1,382). The media port registers are 41% of ``clk_dfi``, and
the lead they need relative to the rest of ``clk_dfi`` is beyond the tree
(Cause). In ``shift`` they count from the mean of all registers, where
their own weight is small, but the functional mode binds.

SRAM pins (1,438). The read buffer's memories reach 0.8 and 2.4 ps after
their feeders at FF, against the 16.7 ps ahead that the formula asks, and
1,229 of these buffers were inserted after the tree. An earlier clock
would need a buffered branch of its own from the ``clk_h`` divider gate
to the north-east corner.

Register ``D`` (593) and scan ``SI`` (221). These ends meet the margin
after the tree (33 and 24 buffers) and fall under it at global routing,
after that stage's setup repair has sized the cells of paths that met
timing as well (5,515 to 11,458 instances resized in the 900 MHz runs of
this record, 7,382 in ``main-ebb74fb``) and made short paths shorter. 472
of the register ``D`` buffers are on ``media_wrdata``, which takes
``fetch_low_q`` of the write buffer (``clk_h``) with no logic between. At
global routing 51 of these ends were under the margin before the repair
(worst -8.3 ps), against 12 in ``main-ebb74fb``, and the trials put 274
to 560 register ``D`` buffers in at that stage.

Host inputs (332). The host port registers came 9 to 26 ps earlier at
FF, and the tree stage repaired the rest on the placement estimate. With
global routing's estimate 318 input ends were under the margin again
before its repair, the worst -9.8 ps on ``host_wdata[93]`` in ``shift``.

Release 1.3's two grades
------------------------

Release 1.3's 900 MHz layout had 5,760 hold buffers and its 1000 MHz
layout 4,707. The final DEFs give, by class, 900 / 1000 MHz:

.. list-table::
   :header-rows: 1

   * - class
     - 900 MHz
     - 1000 MHz
     - difference
   * - SRAM pins (read buffer's write data)
     - 2,206
     - 1,473
     - 733
   * - SRAM pins (other memories)
     - 54
     - 185
     - -131
   * - register ``D``
     - 251
     - 39
     - 212
   * - scan ``SI``
     - 249
     - 155
     - 94
   * - input ``media_*``
     - 1,989
     - 1,880
     - 109
   * - input ``host_*``
     - 879
     - 817
     - 62
   * - input ``axil_*`` and ``scan_in*``
     - 132
     - 158
     - -26
   * - total
     - 5,760
     - 4,707
     - 1,053

Most of the gap is the read buffer's write data. The release's tree
databases (``4_cts.odb`` of both record builds), timed with the hold
buffers taken out at the fast corner, show why:

.. list-table::
   :header-rows: 1

   * - after the tree, FF
     - 900 MHz
     - 1000 MHz
   * - ``mp_rd_data`` mean arrival (ps)
     - 174.2
     - 176.8
   * - read buffer's memories (ps)
     - 178.0, 178.3
     - 174.4, 174.5
   * - write data ends under 5 ps, mean slack (ps)
     - 468, -21.6
     - 427, -3.9
   * - their shortfall, summed (ps)
     - 12,478
     - 3,780
   * - feeder flop and inverter
     - ``SDFHx1`` LVT, ``INVx1``
     - ``SDFHx1`` RVT, ``INVxp67``

Of the 17.7 ps between the mean slacks, 6.6 ps come from the memories'
clock, 3.9 ps after their feeders in the 900 MHz grade and 2.4 ps before
them in the 1000 MHz grade. The other 11 ps are the data path: the
1000 MHz synthesis left those 512 flops in RVT with a smaller inverter,
whose clock to output and delay are longer. Each grade's synthesis chose
its cells, so the two grades' trees and netlists differ on this path and
no common cause of the flow is behind it. The host inputs differ the same
way after the tree (287 ends under the margin at 900 MHz against 75 at
1000 MHz). Register ``D`` and scan ``SI`` come from global routing, whose
setup repair sizes differently in each run (Register ``D`` above).

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what differed
     - hold buffers
     - area (um2)
     - ECO setup at SS (ps)
     - why not kept
   * - A
     - constraints read again after the port leaves, both modes
     - 3,354
     - 13,162.9
     - 61.7
     - with the shift scenes defined, the sign-off's helper took a
       ``clk_h`` register as the ``clk_core`` reference of ``func``, so
       ``div_sync`` and ``scan_in`` read -115 ps of hold after the tree
       and took 128 buffers
   * - B1
     - the tree change without the two memory rules below, global
       routing as before
     - 3,856
     - 13,208.8
     - 87.4
     - superseded
   * - B2
     - B1 with the reference estimated at global routing
     - 3,729
     - 13,194.7
     - 91.8
     - a queue memory hung from the ``clk_core`` trunk spread the
       ``clk_core`` memories over 136.2 ps at SS once routed (limit 80 ps),
       where it had been 21 ps ahead of them at FF before routing
   * - C
     - B2 with the ``clk_core`` trunk left out, every memory with a
       short input led
     - 3,774
     - 13,263.0
     - 40.5
     - setup repair at global routing ended 36 ps lower than in B2, on
       the picker loop, and the final setup fell under 75 ps
   * - D
     - C with leads only for memories with more than a tenth of their
       inputs short, run before the comments were settled
     - 4,020
     - 13,220.1
     - 98.8
     - equal to ``hold-2e471be`` in every figure

A probe on the tree of ``main-ebb74fb`` hung the media trunk on the
``clk_dfi`` divider output beside its leaves. It brought the media port
registers to 153.9 ps at FF by delaying the other 723 ``clk_dfi``
registers by 14.6 ps, which is why the choice now counts that delay
against a source.

The hold buffer counts move by a few hundred between runs that differ
only in the tree of a memory or two, mostly at global routing, so a
change of less than that is not resolved by one run.

Not done
--------

* The aim of 4,503 or fewer is met by both grades, before and after the
  change. The 900 MHz grade keeps the change (4,020 against 4,481, with
  less area and setup above its margin). The 1000 MHz grade does not
  gain from it (3,993 against 3,950) and loses ECO-stage setup under its
  40 ps, so as it stands the change should not go into that grade's
  release; the classes above stay with their causes.
* Most buffers of global routing come from that stage's setup repair,
  which resizes cells of paths that met timing and so shortens short
  paths after the stage's hold classes were taken (126 to 384 ends under
  the margin before it, 1,408 to 1,686 buffers after it, in the 900 MHz
  runs). It also moves the figures by a few hundred buffers between
  runs. It is a repair setting, not the tree or the placement, and was
  left alone.
* No whole sign-off, hand-off, top check or scan shift was run on these
  layouts. The scan chains were reordered by the unchanged rule
  (``SCAN_LEAF_ORDER = arrival``) and the tree log lists each chain, but
  their shift rests on that alone.
* The clock report of ``main-ebb74fb`` was not taken before its build was
  rebuilt, so the 900 MHz clock figures have no before column here.
* The ECO stage still reads the constraints before its extraction.

Decision for release 1.4
------------------------

The change is not in release 1.4's flow. It serves the 900 MHz grade (4,020
hold buffers, -57 um2, setup +98.8 ps at the ECO stage), but in the 1000 MHz
grade it took the ECO stage's setup at SS from +69.3 to +25.7 ps, under the
grade's 40 ps margin, and added 43 hold buffers, and a version that acts on
one grade only was not built or checked. Both grades already stay at or
under release 1.1's 4,503 without it: 4,481 at 900 MHz (record run
``signoff-e03bf28``) and 3,950 at 1000 MHz (``signoff-1000-a06bfcd``). The
trial's flow changes stay in the history as commits 1a22f6d and 2e471be,
reachable from the merge that brought this record in. The classes that
stay, with their causes, are those of the section above: the media inputs
(the port registers are 512 of ``clk_dfi``'s 1,235 registers, so their own
mean moves with them), the read buffer's memories (no earlier branch of
``clk_h`` reaches the north-east corner), and the buffers that global
routing's repair adds after resizing short paths.
