Whole sign-off of the tall derivative
=====================================

The tall derivative was built in the working tree at commit 45c9681 with
``OUTLINE=tall`` (the kept plan of ``runs/tall_trial.rst``, the column with
a step) and judged by ``make signoff OUTLINE=tall SIGNOFF_ARGS=--record``,
the whole sign-off of ``signoff/trieste_mps_tall.toml`` followed by the
project's 11 own checks on the same layout. The run is
``signoff-tall-45c9681``. The layout took release 1.4's synthesized 900 MHz
netlist as it is and was built with ``NUM_CORES=8``. The same session
rebuilt both wide layouts with the same flow and got release 1.4's DEFs byte
for byte (MD5 ``67158de2196548f35c19b1e362e02c25`` at 900 MHz and
``ae35574ad1ad67287edea09196bcd584`` at 1000 MHz), so the flow changes for
the derivative leave the wide grades as they were.

Verdicts
--------

::

   PASS  equiv        6 of 6 items passed, 239 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  bench        15 of 15 items passed, 875 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 1623 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trieste_mps_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

The floorplan check took the derivative's rule::

   PASS  utilization at floorplan           52.0% of a 127.1 x 254.9 um core (cells 10267, macros 6576 um2), target 52% +- 1
   PASS  core aspect 1:2                    2.006
   PASS  long edges east and west           127.1 wide, 254.9 high
   PASS  pin order of pin_order_tall.txt    3 edges listed, 0 out of order
   PASS  clk_core in the middle of north    0.0 um from the middle

Beside the wide layout
----------------------

The wide column is release 1.4's 900 MHz layout, run ``signoff-e03bf28``
(``runs/signoff_1.4.rst``). Every tall figure is from run
``signoff-tall-45c9681`` unless the row names a script, which then read that
run's layout and sign-off folder.

.. list-table::
   :header-rows: 1

   * - figure
     - wide, 900 MHz
     - tall
     - band of the derivative
   * - die
     - 258.498 x 131.760 um (34,060 um2)
     - 131.382 x 259.200 um (34,054 um2)
     -
   * - core
     - 254.178 x 127.440 um, 472 rows of 4,707 sites
     - 127.062 x 254.880 um, 944 rows of 2,353 sites
     -
   * - utilization at the floorplan
     - 52.0%
     - 52.0% (52.01% in the outline file)
     - 52% +- 1
   * - final cell area (``cell_area_um2``)
     - 13,172.9 um2
     - 13,140.3 um2 (-0.2%)
     - at most 13,568 um2
   * - synthesized / placed cells
     - 72,616 / 87,219
     - 72,616 / 86,630
     -
   * - hold buffers
     - 4,481
     - 4,119
     - at most 4,503 (aim)
   * - power less the SRAMs, workload
     - 18.66 mW
     - 18.55 mW
     - at most 19.59 mW
   * - clock network / registers / other logic (``scripts/power_groups.py``)
     - 6.38 / 9.51 / 2.78 mW
     - 6.21 / 9.56 / 2.77 mW
     -
   * - power with the SRAMs' estimate
     - 62.55 mW
     - 62.43 mW
     -
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.22 / 2.29%
     - 2.16 / 2.12%
     - at most 3%
   * - SLVT share (``make vt-share``)
     - 2.3%
     - 3.0%
     - at most 32%
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (latest register)
     - 290.8 / 294.0 / 294.3 ps
     - 307.8 / 314.1 / 315.6 ps
     - at most 350 / 420 / 420 ps
   * - skew at SS
     - 31.6 / 38.9 / 28.5 ps
     - 29.1 / 35.8 / 27.8 ps
     - at most 80 ps
   * - offsets at SS, ``clk_h`` and ``clk_dfi`` from ``clk_core``
     - +1.2 / +5.3 ps
     - +3.1 / +6.6 ps
     - at most 40 ps
   * - setup, ``func`` at SS / TT / FF
     - +136.7 / +276.5 / +321.1 ps
     - +112.4 / +260.4 / +318.8 ps
     - at least 75 ps at SS
   * - hold, ``func`` at SS / TT / FF
     - +4.7 / +6.9 / +8.0 ps
     - +34.4 / +18.6 / +9.9 ps
     - at least 0
   * - setup, ``shift`` at SS / TT / FF
     - +976.4 / +1,022.4 / +1,046.5 ps
     - +981.2 / +1,025.2 / +1,048.8 ps
     - at least 0
   * - hold, ``shift`` at SS / TT / FF
     - +4.8 / +7.8 / +7.0 ps
     - +34.4 / +18.6 / +9.9 ps
     - at least 0
   * - picker loop at SS (``make loop-slack``)
     - +137.4 ps
     - +142.2 ps
     - at least 75 ps
   * - gating slack, setup / hold (worst unit, ``make gating-slack``)
     - +178.4 / +69.8 ps
     - +143.9 (dividers) / +63.3 ps (write window)
     - at least 0
   * - spare reach at the least setup margin (plan formula)
     - 30 um (the formula gives 57 um)
     - 30 um (the formula gives 47 um)
     - 30 um at 75 ps
   * - farthest control register from its spare (``make spare-check``)
     - 29.3 um
     - 28.2 um
     - at most 30 um
   * - spare clusters
     - 41
     - 39
     -
   * - wire length
     - 793 mm
     - 813 mm (+2.5%)
     - at most 832 mm
   * - global route, wire and edges over the adjusted capacity (flow)
     - 979.8 mm, 47
     - 1,002.6 mm, 14 (all with free tracks)
     - no overflow
   * - tracks used over the 64x256 macros, M5 / M6 / M7 (``scripts/macro_tracks.py``)
     - 12 to 24% / 18 to 66% / 20 to 27%
     - 16 to 34% / 35 to 47% / 26 to 35%
     -
   * - workload, idle read latency
     - 14.401 GB/s, 8
     - 14.401 GB/s, 8
     - at least 14.4 GB/s, at most 12

Every figure lies inside its band. The final cell area, power and hold
buffers are a little lower than in the wide layout, the wire 2.5% longer,
and the setup margin 24 ps smaller.

Hold buffers by class in the final DEFs (``scripts/hold_trace.py``):

.. list-table::
   :header-rows: 1

   * - class
     - wide, 900 MHz
     - tall
   * - input ``media_*``
     - 1,848
     - 1,527
   * - input ``host_*``
     - 223
     - 676
   * - input ``axil_*``, ``scan_in*``, ``div_sync``
     - 71
     - 97
   * - scan ``SI``
     - 308
     - 281
   * - register ``D``
     - 356
     - 90
   * - SRAM pins
     - 1,675
     - 1,448
   * - total
     - 4,481
     - 4,119

The host inputs take 453 more hold buffers than in the wide layout and the
register ``D`` class 266 fewer. The host pins stand on the long west edge,
and their registers stand in a band along it, so the short input nets meet
registers whose clock leaves come last in the tree (insertion up to 314 ps on
``clk_h``), which the input's minimum delay must cover. That was read from
the classes alone and was not traced path by path.

Congestion over the macros
--------------------------

The media data crosses the column westward on M6 alone. The share of the
M6 track length over each 64x256 macro that routed wires and straps take,
from the final DEFs (``openroad -python scripts/macro_tracks.py DEF``):

::

   tall (signoff-tall-45c9681)                   M5     M6     M7
   u_read_buffer.u_sram_high.u_macro        96.0, 2.2  21.4%  46.9%  25.7%
   u_read_buffer.u_sram_low.u_macro        96.0, 51.1  34.2%  43.3%  34.5%
   u_write_buffer.u_sram_high.u_macro     96.0, 161.3  23.2%  34.7%  33.5%
   u_write_buffer.u_sram_low.u_macro      96.0, 210.2  15.6%  39.9%  28.3%

   wide (release 1.4's DEF, rebuilt)
   u_read_buffer.u_sram_high.u_macro      223.1, 82.8  12.2%  18.2%  20.3%
   u_read_buffer.u_sram_low.u_macro       173.8, 82.8  19.9%  64.7%  25.6%
   u_write_buffer.u_sram_high.u_macro      51.4, 82.8  24.3%  65.8%  27.0%
   u_write_buffer.u_sram_low.u_macro        2.2, 82.8  16.4%  18.2%  21.1%

The share counts the straps, which take a fixed part of every layer. In the
tall layout the four macros carry the crossings evenly at 35 to 47% on M6,
while in the wide layout the two inner macros carry the centre's traffic at
65% and the outer ones 18%. No gcell over the column overflowed at global
routing.

Worst path
----------

The worst setup path at SS runs from ``u_clocks.req_flush`` (``clk_core``)
to ``u_host_link.host_rdata_tag[9]`` (``clk_h``), +112.4 ps, an excerpt of
``timing/func/SS/setup.rpt``::

   Startpoint: u_clocks.req_flush$_DFF_P_
   Endpoint: u_host_link.host_rdata_tag[9]$_DFFE_PP_
                    0.0278    0.0008    1.4252 ^ u_clocks.req_flush$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    48   28.2307    0.0935    0.0850    1.8458 ^ rebuffer9887/Y (BUFx5_ASAP7_75t_R)
                                        2.2816   data arrival time
                    0.0266    0.0010    2.4835 ^ u_host_link.host_rdata_tag[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0670    2.4165   clock uncertainty
                              0.0111    2.4276   clock reconvergence pessimism
                             -0.0335    2.3941   library setup time
                                        0.1124   slack (MET)

The flush request is one register of the clock unit, placed at (32.1,
155.5) um, that reaches every return-tag register of the host link through
a buffer tree of fanouts 48, 30 and 17. The endpoint stands at (3.1, 63.7) um
by the host read pins on the west edge, about 120 um of Manhattan distance
away, as far as the same two registers stand apart in the wide layout. The
launch leaf is at 314 ps of insertion and the capture leaf at 261 ps, so
53 ps of the margin go to the two clocks' leaves, and the rest to about
860 ps of logic and wire. The path is not among the worst of the wide
layout, and how its slack there compares was not read. The margin stays
37 ps above the 75 ps band, so the path was not changed.

Not done
--------

* The hold buffer classes of the host inputs were compared by count only.
* The worst path's slack in the wide layout was not read.
* The insertion delay is 17 to 21 ps longer than in the wide layout though
  the trunk is as long (129.6 um against 129.2 um). The cause was not
  traced, since every clock stays 34 ps or more inside its limit.
* Only one layout of the kept plan was signed off, at one thread count.
