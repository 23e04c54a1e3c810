Whole sign-off of release 1.3's layouts
=======================================

Both grades were built in the working tree from an empty layout folder and
judged by ``make signoff SIGNOFF_ARGS=--record``, the whole sign-off followed
by the project's 11 own checks on the same layout:

* run ``signoff-89c4db8``, the 900 MHz grade at commit 89c4db8, with the
  memory clock placement and the scan order by leaf arrival, and the ECO
  stage's hold repair limited to ends under its margin;
* run ``signoff-1000-ca8b1cd``, the 1000 MHz grade (``GRADE=1000``) at commit
  ca8b1cd, whose design, flow and constraints equal 89c4db8's.

Before them, run ``signoff-1000-0efb15e`` judged the 1000 MHz grade on the
flow without the two hold fixes: **SIGNOFF PASS**, 28 passed, and the 11 own
checks passed (setup +76.3 ps, hold +8.1 ps, 67.31 mW, 5,362 hold buffers,
loop +104.3 ps). Its layout is not released.

Verdicts
--------

::

   PASS  slack        42 of 42 items passed, 318 s
   PASS  clocks       16 of 16 items passed, 1268 s
   PASS  sdc          20 of 20 items passed, 1269 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trieste_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

   PASS  bench        15 of 15 items passed, 231 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  power        3 of 3 items passed, 659 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 1410 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trieste_mps_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the sign-off and 11 own checks passed

``record`` was not applicable, since both runs renewed it. Each check's
time is in ``runs/check_times.csv``.

Both grades beside release 1.2
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``signoff-6613cd6``)
     - 1.3, 900 MHz (``signoff-89c4db8``)
     - 1.3, 1000 MHz (``signoff-1000-ca8b1cd``)
   * - setup at SS, ``func``
     - +60.2 ps
     - +74.6 ps
     - +37.3 ps
   * - hold at FF
     - +9.9 ps
     - +8.2 ps
     - +9.4 ps
   * - picker loop (``make loop-slack``)
     - not measured
     - +85.5 ps
     - +64.3 ps
   * - power on the workload
     - 64.35 mW
     - 64.25 mW
     - 67.19 mW
   * - less the SRAMs (limit 25.0 mW)
     - 20.44 mW
     - 20.35 mW
     - 21.64 mW
   * - clock network / registers / other logic
     - 6.70 / 9.91 / 3.82 mW
     - 6.80 / 9.94 / 3.61 mW
     - 7.28 / 10.60 / 3.77 mW
   * - static IR drop
     - 2.51%
     - 2.51%
     - 2.63%
   * - synthesized / placed cells
     - 74,388 / 90,957
     - 74,388 / 89,013
     - 74,635 / 87,732
   * - cell area
     - 14,769 um2
     - 14,573 um2
     - 14,490 um2
   * - die
     - 36,683 um2
     - 36,683 um2
     - 36,756 um2
   * - SLVT share
     - 2.5%
     - 2.9%
     - 3.3%
   * - hold buffers
     - 7,480
     - 5,760
     - 4,707
   * - insertion at SS, ``clk_core`` / ``clk_h`` / ``clk_dfi``
     - 293 / 305 / 291 ps
     - 291 / 298 / 287 ps
     - 296 / 306 / 293 ps
   * - skew at SS
     - 32 / 46 / 27 ps
     - 31.5 / 43.1 / 24.0 ps
     - 32.3 / 31.8 / 24.1 ps
   * - offsets at SS, ``clk_h`` and ``clk_dfi`` from ``clk_core``
     - up to 5.8 ps
     - +0.4 / -1.3 ps
     - +8.1 / +3.3 ps
   * - workload, idle read latency
     - 14.401 GB/s, 8
     - 14.401 GB/s, 8
     - 16.0 GB/s, 8
   * - wire length
     - 828 mm
     - 854 mm
     - 843 mm
   * - spares, farthest reach
     - 559, 29.7 um
     - 559, 29.1 um
     - 559, 28.1 um

Power is split by ``scripts/power_groups.py`` on each run, as for release
1.2. The 1000 MHz grade's power less the SRAMs is 1.29 mW (6.3%) above the
900 MHz grade's, for a clock 11% faster. The plan's estimate was 22.7 mW.

Why the 900 MHz figures moved
-----------------------------

The layout is release 1.2's up to placement (the same synthesized netlist
and the same ``3_place.def``). Three changes act after it:

* Each SRAM's clock buffer is placed where the memory's clock meets the mean
  clock of its feeders, which moved the read buffer's memories 21 ps earlier
  and removed 648 SRAM-pin hold buffers.
* The scan chains follow the clock leaves latest first, which removed 579
  scan ``SI`` hold buffers and made the chains 45% longer (more wire).
* The ECO stage no longer pads ends that already meet the hold margin, which
  removed 217 buffers and 2.4 ps of hold slack at FF (9.9 to 8.2 ps with the
  other changes).

Setup rose from +60.2 to +74.6 ps, with the read window's busy copies into
the picker's command fields (``slot_addr``) still the worst path; the cause
of the gain was not traced. The record's cell area, hold, power, setup and
wire length were renewed.

Loop and margins of the 1000 MHz grade
--------------------------------------

The worst ``func`` setup path at SS is ``u_read_queue.used[63]`` to
``u_line_match.wslot_alloc[1]`` (+37.3 ps), then the write window's busy
copies into the picker's command fields (``slot_tag``, +49.2 ps). The loop
keeps +64.3 ps, above the 40 ps that the plan asks::

   loop                   64.3 ps  pass  u_write_window.busy[24]$_DFF_P_/QN -> u_write_window.busy[18]$_DFF_P_/D
   into entry_valid      139.8 ps  pass  u_read_window.entry_free[1]$_DFFE_PP_/QN -> u_read_window.entry_valid[30]$_DFFE_PP_/D
   into entry_free       132.7 ps  pass  u_read_window.entry_free[1]$_DFFE_PP_/QN -> u_read_window.entry_free[30]$_DFFE_PP_/D

The hold fixes cost the grade 39 ps of setup against run
``signoff-1000-0efb15e`` (+76.3 ps there, on the same path). The cause was
not traced. The least gating slack is
+86.3 ps at the divider gates' enables from ``div_sync``, beside the plan's
expected 55 ps.

The 1000 MHz grade's clock report at SS, from the sign-off's SPEF (its tree
has 743 register gates after the split, against 770 at 900 MHz)::

   clock    sinks     count      min     mean      max     skew  result
   clk_core registers 15649    263.3    279.4    295.6     32.3  PASS
   clk_core macros        4    272.7    280.9    287.4     14.7  PASS
   clk_h    registers  3396    274.6    287.4    306.4     31.8  PASS
   clk_h    macros        4    287.0    291.0    294.7      7.7  PASS
   clk_dfi  registers  1235    269.0    282.7    293.2     24.1  PASS
   offset   clk_h   - clk_core      8.1 ps  PASS
   offset   clk_dfi - clk_core      3.3 ps  PASS

and its worst setup paths of ``func`` at SS (``timing/func/SS/setup.rpt``)::

   0.0373 u_read_queue.used[63]$_DFFE_PP_ -> u_line_match.wslot_alloc[1]$_DFF_P_
   0.0431 u_read_queue.used[63]$_DFFE_PP_ -> u_line_match.alloc_slot[1]$_DFF_P_
   0.0492 u_write_window.busy[10]$_DFF_P_ -> u_picker.slot_tag[2]$_DFFE_PP_

Not run or not checked
----------------------

The metal-only ECO proof was not repeated on either layout, so the
``metal_eco`` variant's record rows are release 1.2's. The SRAMs' timing,
power and DRC remain estimates from their typical-only views. The DRC deck
drew its own windows, as in release 1.2.
