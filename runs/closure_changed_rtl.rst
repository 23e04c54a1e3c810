Closure of the changed RTL
==========================

After the freeze at a56d9e8 the RTL changed twice: the flush loads constant
partition times (design review S5, commit b6f50cc) and the picker goes into
write-first mode while a ready aged write waits (S7, commit 2afaeeb). The flow
gained the chain order by clock leaf (hold classes record) and kept the die
outline of the freeze. Three runs decided the closure. Each was built from a
clean clone with ``make signoff`` (synthesis, the layout flow, the ECO stage,
the whole sign-off, then the project's own checks), or with ``make eco`` and
a partial sign-off where noted.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it judged
     - verdict
   * - ``timing-2afaeeb``
     - 2afaeeb
     - the changed RTL's first layout, ``signoff run --only timing``
     - 8 of 8 timing checks passed, setup +66 ps, hold +9.4 ps
   * - ``closure-9f8c2d5``
     - 9f8c2d5
     - whole sign-off and own checks
     - SIGNOFF FAIL on goals and record, every own check passed
   * - ``signoff-d1a0421``
     - d1a0421
     - whole sign-off with ``--record`` and own checks
     - SIGNOFF PASS, 28 passed, every own check passed

Run ``closure-9f8c2d5`` failed two checks::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 39129 (at most 38955)
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 8.4533e+05, recorded as 1.1201e+06 (within 2.24e+04)

The floorplan sized the core from the synthesized area, and the changed RTL
synthesized to 91,415 cells, 1,071 more than the frozen RTL, so the core grew
by 23 sites (1.24 um). The locked limits hold the die to the freeze's outline.
The floorplan now takes the frozen outline from ``CORE_ROWS`` (504) and
``CORE_SITES`` (5,058), and still prints the size that the area asks for.
The wire length fell by a quarter because the chains no longer zigzag across
their strips: neighbours on one clock leaf lie a few microns apart. That is
the change the record check is there to show, so run ``signoff-d1a0421`` was
made with ``make signoff SIGNOFF_ARGS=--record``, and ``runs/signoff.csv``
holds its figures.

Before and after
----------------

Sign-off's figures of the frozen design (run ``signoff-08726ae``) and of the
changed RTL (run ``signoff-d1a0421``), both SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (a56d9e8)
     - changed (d1a0421)
   * - setup, ``func`` SS
     - +57 ps
     - +91 ps
   * - hold, FF (both modes)
     - +8.0 ps
     - +9.7 ps
   * - setup, ``shift`` SS
     - +1.10 ns
     - +1.10 ns
   * - synthesized cells
     - 90,344
     - 91,415
   * - placed cells
     - 107,841
     - 105,003
   * - hold buffers in the final netlist
     - 8,133 (``hold-0c3229e``)
     - 5,802
   * - wire length
     - 1,120,090 um
     - 862,396 um
   * - die
     - 277.452 x 140.4 um, 38,954 um2
     - the same
   * - IR drop, VDD
     - 2.63%
     - 2.62% (18.3 mV)
   * - power at TT
     - 76.1 mW
     - 75.0 mW
   * - workload, idle read latency
     - 14.401 GB/s, 8 cycles
     - 14.401 GB/s, 8 cycles
   * - coverage, lines and branches
     - 99.7%, 99.5%
     - 99.9%, 99.7%
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The three surviving mutants are the same as before. The verification page
says why no port sees them.

Hold classes of run ``signoff-d1a0421``, distinct ends under the 5 ps margin
before each repair:

.. list-table::
   :header-rows: 1

   * - class
     - after the tree
     - at global routing
     - in the ECO stage
   * - input port
     - 811
     - 291
     - 0
   * - SRAM pin
     - 514
     - 0
     - 0
   * - scan ``SI``
     - 18
     - 7
     - 0
   * - inside ``clk_core``
     - 2
     - 0
     - 0
   * - hold buffers inserted
     - 3,946
     - 1,822
     - 34

Of the 5,802 hold buffers, 2,696 end on flop ``D`` pins, 2,702 on gate
inputs, 218 on ports, 183 on scan ``SI`` pins and 3 on SRAM pins.

Own checks
----------

Every project check passed on the layout of run ``signoff-d1a0421`` in the same
``make signoff``: the clock report, the SLVT share (1.0%), the scan shift
through all 16 chains, the four-state run (13 of 13 outputs known), the
floorplan checks (58 of 58), the clock unit's phase bench, the netlist clock
phase with SDF delays and with zero delay, and the clock path table in both
modes at SS and FF.

Open
----

* The decks ran on 84 of the 420 windows that the sign-off draws.
* The SRAM timing and power figures rest on typical-only views.
