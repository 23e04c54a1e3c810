Whole sign-off of release 1.4's layouts
=======================================

Both grades were built in the working tree with the area levers of release
1.4 (``runs/area_recovery_1.4.rst``) and judged by ``make signoff
SIGNOFF_ARGS=--record``, the whole sign-off followed by the project's 11 own
checks on the same layout:

* run ``signoff-e03bf28``, the 900 MHz grade at commit e03bf28;
* run ``signoff-1000-a06bfcd``, the 1000 MHz grade (``GRADE=1000``) at commit
  a06bfcd, whose design, flow and constraints equal e03bf28's.

The layouts were built from commit ebb74fb's flow, which later commits up to
the release leave as it is (the picker region trial is off by default, and
the hold trial is not in the flow). Their final DEFs have the MD5 sums
``67158de2196548f35c19b1e362e02c25`` (900 MHz) and
``ae35574ad1ad67287edea09196bcd584`` (1000 MHz).

Verdicts
--------

::

   PASS  slack        42 of 42 items passed, 341 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  rtl          7 of 7 items passed, 741 s
   SIGNOFF PASS trieste_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

   PASS  slack        42 of 42 items passed, 622 s
   PASS  power        3 of 3 items passed, 672 s
   PASS  rtl          7 of 7 items passed, 1051 s
   SIGNOFF PASS trieste_mps_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

``record`` was not applicable, since both runs renewed it. Each check's
time is in ``runs/check_times.csv``. The loop slack check now holds the
900 MHz grade to 75 ps and the 1000 MHz grade to 40 ps; the 900 MHz run
above was checked at 40 ps and passed at 75 ps on the same layout afterwards
(+137.4 ps).

Both grades beside release 1.3
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, 900 MHz (``signoff-89c4db8``)
     - 1.4, 900 MHz (``signoff-e03bf28``)
     - 1.3, 1000 MHz (``signoff-1000-ca8b1cd``)
     - 1.4, 1000 MHz (``signoff-1000-a06bfcd``)
   * - final cell area (``cell_area_um2``)
     - 14,573 um2
     - 13,172.9 um2 (-9.6%)
     - 14,490 um2
     - 13,135.2 um2 (-9.3%)
   * - synthesized standard-cell area
     - 11,599.7 um2
     - 10,267.0 um2 (-11.5%)
     - 11,634.6 um2
     - 10,290.3 um2 (-11.6%)
   * - die
     - 36,683 um2
     - 34,060 um2
     - 36,756 um2
     - 34,102 um2
   * - synthesized / placed cells
     - 74,388 / 89,013
     - 72,616 / 87,219
     - 74,635 / 87,732
     - 72,977 / 87,140
   * - inverters in the final netlist
     - 15,304
     - 10,660
     - 15,448
     - 11,366
   * - hold buffers
     - 5,760
     - 4,481
     - 4,707
     - 3,950
   * - power less the SRAMs, workload
     - 20.35 mW
     - 18.66 mW
     - 21.64 mW
     - 20.41 mW
   * - clock network / registers / other logic
     - 6.80 / 9.94 / 3.61 mW
     - 6.38 / 9.51 / 2.78 mW
     - 7.28 / 10.60 / 3.77 mW
     - 6.72 / 10.68 / 3.01 mW
   * - power with the SRAMs' estimate
     - 64.25 mW
     - 62.55 mW
     - 67.19 mW
     - 65.95 mW
   * - static IR drop
     - 2.51%
     - 2.29%
     - 2.63%
     - 2.41%
   * - SLVT share
     - 2.9%
     - 2.3%
     - 3.3%
     - 3.1%
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi`` (latest register)
     - 291 / 298 / 287 ps
     - 290.8 / 294.0 / 294.3 ps
     - 296 / 306 / 293 ps
     - 283.2 / 289.5 / 276.1 ps
   * - skew at SS
     - 31.5 / 43.1 / 24.0 ps
     - 31.6 / 38.9 / 28.5 ps
     - 32.3 / 31.8 / 24.1 ps
     - 33.1 / 42.8 / 23.0 ps
   * - offsets at SS, ``clk_h`` and ``clk_dfi`` from ``clk_core``
     - +0.4 / -1.3 ps
     - +1.2 / +5.3 ps
     - +8.1 / +3.3 ps
     - +5.2 / +0.8 ps
   * - setup at SS, ``func``
     - +74.6 ps
     - +136.7 ps
     - +37.3 ps
     - +89.2 ps
   * - hold, worst corner
     - +8.2 ps (FF)
     - +4.7 ps (SS), +8.0 ps (FF)
     - +9.4 ps (FF)
     - +8.2 ps (FF)
   * - picker loop (``make loop-slack``)
     - +85.5 ps
     - +137.4 ps
     - +64.3 ps
     - +90.3 ps
   * - gating slack, setup / hold (worst unit)
     - +174.3 / +60.8 ps
     - +178.4 / +69.8 ps
     - +86.3 / +64.1 ps
     - +92.1 / +62.6 ps
   * - spare reach at the least setup margin (plan formula)
     - 30 um
     - 30 um (the formula gives 57 um)
     - 11 um
     - 30 um (the formula gives 37 um)
   * - farthest control register from its spare
     - 29.1 um
     - 29.3 um
     - 28.1 um
     - 29.9 um
   * - wire length
     - 854 mm
     - 793 mm
     - 843 mm
     - 760 mm
   * - workload, idle read latency
     - 14.401 GB/s, 8
     - 14.401 GB/s, 8
     - 16.0 GB/s, 8
     - 16.0 GB/s, 8

Hold buffers by class in the final DEFs (``scripts/hold_trace.py``):

.. list-table::
   :header-rows: 1

   * - class
     - 1.3, 900 MHz
     - 1.4, 900 MHz
     - 1.3, 1000 MHz
     - 1.4, 1000 MHz
   * - input ``media_*``
     - 1,989
     - 1,848
     - 1,880
     - 1,248
   * - input ``host_*``
     - 879
     - 223
     - 817
     - 971
   * - input ``axil_*``, ``scan_in*``, ``div_sync``
     - 132
     - 71
     - 158
     - 107
   * - scan ``SI``
     - 249
     - 308
     - 155
     - 181
   * - register ``D``
     - 251
     - 356
     - 39
     - 84
   * - SRAM pins
     - 2,260
     - 1,675
     - 1,658
     - 1,359
   * - total
     - 5,760
     - 4,481
     - 4,707
     - 3,950

The area targets are met in both grades: the final cell area is 9.6% and
9.3% below release 1.3's (targets 13,844 and 13,765 um2 at most), the
synthesized standard-cell area 11.5% and 11.6% below each grade's own
baseline (target 4%), and both dies are smaller. Both grades stay under
release 1.1's 4,503 hold buffers. Power less the SRAMs fell in both
grades, although the 1000 MHz grade's registers take 0.08 mW more than in
release 1.3.

Worst paths
-----------

The 900 MHz grade's worst setup path at SS runs from
``u_write_window.entry_pair[541]`` to ``u_write_window.busy[9]`` (+136.7
ps): 23 cells, most of them small drives, with the launch clock on a
register gate's leaf 46 ps after the capture flop's ungated leaf, and no
hold buffer on the path. The 1000 MHz grade's worst runs from
``u_read_window.busy[30]`` to ``u_picker.slot_addr[51]`` (+89.2 ps), a
picker loop path whose capture flop's leaf is 64 ps earlier than the launch
flop's (launch at 306 ps, capture at 242 ps of insertion at SS), so that skew, not the
logic, sets it. Release 1.3's 1000 MHz grade lost 39 ps on
``u_read_queue.used[63]`` to ``u_line_match.wslot_alloc[1]`` with its hold
fixes, for a cause that was not traced. That path is not among
the paths of release 1.4's setup report at SS, and the grade's least margin
(+89.2 ps) no longer limits the spare reach, so it was not traced further.

Excerpts of the setup reports at SS (``timing/func/SS/setup.rpt`` of each
run), the worst path's ends and totals:

::

   Startpoint: u_write_window.entry_pair[541]$_DFF_P_
   Endpoint: u_write_window.busy[9]$_DFF_P_
                    0.0407    0.0009    0.3004 ^ u_write_window.entry_pair[541]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        1.1948   data arrival time
                    0.0225    0.0006    1.3663 ^ u_write_window.busy[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0330    1.3333   clock uncertainty
                              0.0167    1.3500   clock reconvergence pessimism
                             -0.0185    1.3315   library setup time
                                        0.1367   slack (MET)

   Startpoint: u_read_window.busy[30]$_DFF_P_
   Endpoint: u_picker.slot_addr[51]$_DFFE_PP_
                    0.0328    0.0011    0.3057 ^ u_read_window.busy[30]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                    0.0284    0.0017    1.2416 ^ u_picker.slot_addr[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0300    1.2116   clock uncertainty
                              0.0150    1.2266   clock reconvergence pessimism
                                        0.0892   slack (MET)
