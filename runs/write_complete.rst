Write completion test
=====================

This record covers the write completion test (verification document, Write
completion test) and its self-test, as CI ran them on a clean clone of
commit 093243c with an empty ``HOME`` (``.ci/run``, 40 of 40 steps in
2,373 s). The RTL is release 1.6's, unchanged since commit 1ee40fa. The
whole output of both targets is in ``tools/logs/write_complete.txt``.

The fault
---------

``tests/cases/mutant_write_slot_count.patch`` changes one line of the host
link, ``rtl/mps_host_link.sv`` line 237::

   old: write_slot_count <= write_slot_count + {6'd0, write_slot_push} - {6'd0, write_slot_pop};
   new: write_slot_count <= write_slot_count + {6'd1, write_slot_push} - {6'd0, write_slot_pop};

The count of write slots that owe beats then adds two in every ``clk_h``
cycle and passes through 0 at some edges while slots are owed. A beat at the
head of the write staging waits while the count reads 0, so it is held until
the next ``clk_h`` cycle of its half, and the line completes 4 core cycles
late. The data still lands where it should.

The locked bench on the patched copy
------------------------------------

The locked bench, built in Verilator from the patched RTL with the options of
``tools/sim.mk`` and run at 1.111 ns with seed 1, from a copy of the RTL of
commit 6b37bb7 with the patch applied, passed all 12 runs::

   test=aging: BENCH PASS
   test=latency: BENCH PASS
   test=media_rules: BENCH PASS
   test=ordering: BENCH PASS
   test=random_1,seed=1: BENCH PASS
   test=random_2,seed=2: BENCH PASS
   test=registers: BENCH PASS
   test=reset_core: BENCH PASS
   test=reset_dfi: BENCH PASS
   test=reset_h: BENCH PASS
   test=watermark: BENCH PASS
   test=workload: BENCH PASS

The other CI tests were not run on the patched copy here.

Results
-------

Verilator's runs, from the log excerpt (the other simulator's four runs give
the same counts and delays)::

   verilator 1.111 ns rtl         PASS     3.4 s  (320 rounds, 576 delays checked, 0 failures)
       delays after a clk_dfi edge: 12 core cycles, 64 writes
       delays after a clk_h phase 1 edge: 10 core cycles, 512 writes
   verilator 1.000 ns rtl         PASS     3.3 s  (320 rounds, 576 delays checked, 0 failures)
   write completion test on the RTL: 4 passed, 0 failed

   verilator 1.111 ns mutant      FAILS as required     4.0 s  (320 rounds, 576 delays checked, 8 failures, 8 on the write completion)
       ERROR 10353.409 ns edge 9319: write completion: sweep A round 44, W1: write of line 0000168c (partition 12, die 0)
         accepted at edge 9253: beats taken at edges 9271 and 9273, slot time 9287, 14 core cycles after the second
         beat's clk_h phase 1 edge, expected 10
       delays after a clk_dfi edge: 12 core cycles, 64 writes
       delays after a clk_h phase 1 edge: 10 core cycles, 504 writes
       delays after a clk_h phase 1 edge: 14 core cycles, 8 writes
   write completion test self-test, the test failing on the mutant: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - variant
     - runs
     - delays checked
     - after a phase 1 edge
     - after a ``clk_dfi`` edge
   * - RTL
     - 4 of 4 pass
     - 576 in 320 rounds
     - 512 at 10
     - 64 at 12
   * - patched copy
     - 4 of 4 fail on the write completion
     - 576 in 320 rounds
     - 504 at 10, 8 at 14
     - 64 at 12

On the patched copy the same eight W1 delays of sweep A fail in every run:
rounds 44, 63, 108, 127, 172, 191, 236 and 255, two in every 64 rounds, so a
sweep of fewer than 45 rounds would not see the fault. No delay of sweep B
(one idle cycle between W1's beats) failed in these runs.

Not covered
-----------

The test runs on the RTL only. It leaves out forwarded reads, longer or
random gaps between beats, writes behind other traffic, resets during the
rounds and the window depth of 16, and it does not check W2 in sweep B.
