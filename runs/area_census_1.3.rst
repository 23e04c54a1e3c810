Cell area of release 1.3 by kind
================================

Release 1.3's 900 MHz grade has 11,600 um2 of standard cells in its
synthesized netlist and 14,573 um2 in the final netlist of run
``signoff-89c4db8``. The 1000 MHz grade has 11,635 um2 and, in run
``signoff-1000-ca8b1cd``, 14,490 um2. This record splits these areas by
kind of cell, the final buffers by the stage that named them, and the
inverters by what drives them and what they drive.

You make the census with ``make cell-census`` (``scripts/cell_census.py``,
commit 46f0fd3). It reads a flat netlist and the kit's Liberty files at SS
for the three thresholds and the two memories, takes every area from the
Liberty, and classes a cell by its Liberty description: a flop has an
``ff`` group, a clock gate is an integrated clock gating cell, an inverter
or a buffer has one input whose negation or copy is its one output, a tie
has a constant output, and an SRAM has a ``memory`` group. Every other cell
with a function is logic. The census on release 1.3's netlists (read-only
copies of the synthesized netlist of each grade and of each record run's
final netlist) was made with::

   make cell-census CENSUS_SYNTH=/var/cache/trieste_mps/baseline13/900/synth.v \
     CENSUS_FINAL=/var/cache/trieste_mps/baseline13/900/6_final.v
   make cell-census GRADE=1000 CENSUS_SYNTH=/var/cache/trieste_mps/baseline13/1000/synth.v \
     CENSUS_FINAL=/var/cache/trieste_mps/baseline13/1000/6_final.v

The reports are ``build/census/synth.txt`` and ``final.txt`` (and the same
under ``build/grade_1000/census``), with the chain registers of the last
table in ``synth_chains.txt`` and ``final_chains.txt``.
``make cell-census-selftest`` counts a small hand-written netlist
(``tests/cases/cell_census_small.v``) against its expected lines and feeds
the script eight broken copies, each of which must stop it with an error.

Cells by kind
-------------

Count and area (um2) of each kind. The final netlists hold 43 spare flops,
86 spare ties and the other spare cells of the lattice. Tap, fill and decap
cells stand only in the DEF and are not counted.

.. list-table::
   :header-rows: 1

   * - kind
     - 900 MHz synthesized
     - 900 MHz final
     - 1000 MHz synthesized
     - 1000 MHz final
   * - flops
     - 20,237 / 5,903.063
     - 20,280 / 7,408.258
     - 20,237 / 5,902.961
     - 20,280 / 7,414.061
   * - clock gates
     - 341 / 104.407
     - 772 / 236.371
     - 341 / 104.407
     - 745 / 228.104
   * - inverters
     - 13,394 / 592.852
     - 15,304 / 724.932
     - 13,487 / 596.803
     - 15,448 / 739.221
   * - buffers
     - 160 / 25.588
     - 11,793 / 1,163.411
     - 171 / 32.426
     - 10,445 / 1,060.287
   * - logic
     - 40,254 / 4,973.675
     - 40,758 / 5,035.509
     - 40,397 / 4,997.937
     - 40,709 / 5,043.309
   * - ties
     - 2 / 0.087
     - 106 / 4.636
     - 2 / 0.087
     - 105 / 4.593
   * - standard cells
     - 74,388 / 11,599.673
     - 89,013 / 14,573.118
     - 74,635 / 11,634.621
     - 87,732 / 14,489.575
   * - SRAM macros
     - 8 / 6,370.632
     - 8 / 6,370.632
     - 8 / 6,370.632
     - 8 / 6,370.632

The totals agree with the figures that the Trieste-MPS architecture
(Area recovery, release 1.4) starts from.
The 900 MHz synthesized standard cells come to 11,599.7 um2 (architecture: 11,600),
and the final areas equal the sign-off's ``cell_area_um2`` of the record
runs to the last digit (14,573.11824 and 14,489.57484 um2), so that figure
holds the standard cells of the final netlist without the tap cells. The
counts equal the sign-off's ``synth_cells`` (74,388 and 74,635) and
``placed_cells`` (89,013 and 87,732). The 1000 MHz synthesized netlist is
that of run ``trial-1000-68872e2`` (18,005.3 um2 with the memories). The
memories' Liberty areas (1,517.4 and 75.2 um2) are smaller than their LEF
outlines, from which the sign-off's ``macro_area_um2`` of 6,575.52 um2 comes.

Flops by master:

.. list-table::
   :header-rows: 1

   * - master
     - 900 MHz synthesized
     - 900 MHz final
     - 1000 MHz synthesized
     - 1000 MHz final
   * - ``DFFHQNx1`` LVT
     - 20,140
     -
     - 20,146
     -
   * - ``DFFHQNx2`` / ``x3`` LVT
     - 84 / 7
     -
     - 79 / 6
     -
   * - ``SDFHx1`` LVT / RVT
     -
     - 19,555 / 0
     -
     - 2,848 / 16,563
   * - ``SDFHx2`` LVT / RVT
     -
     - 569 / 0
     -
     - 463 / 56
   * - ``SDFHx3`` LVT / RVT
     -
     - 91 / 0
     -
     - 49 / 221
   * - ``SDFHx4`` LVT
     -
     - 59
     -
     - 74
   * - ``DFFASRHQNx1`` LVT (reset synchronizers)
     - 6
     - 6
     - 6
     - 6

From synthesis to the final netlist the 900 MHz grade gains 2,973.4 um2
and the 1000 MHz grade 2,855.0 um2:

.. list-table::
   :header-rows: 1

   * - kind
     - 900 MHz
     - 1000 MHz
   * - flops (scan swap, sizing, 43 spares)
     - +1,505.2
     - +1,511.1
   * - buffers
     - +1,137.8
     - +1,027.9
   * - inverters
     - +132.1
     - +142.4
   * - clock gates (copies)
     - +132.0
     - +123.7
   * - logic
     - +61.8
     - +45.4
   * - ties
     - +4.5
     - +4.5

The scan swap alone, ``DFFHQNx1`` (0.2916 um2) to ``SDFHx1`` (0.3645 um2)
on 20,237 flops, accounts for 1,475 um2 of the flops' growth.

Buffers of the final netlists by name
-------------------------------------

Each buffer is classed by the prefix of its instance name, which the
layout stage that inserted it gives.

.. list-table::
   :header-rows: 1

   * - name
     - 900 MHz
     - 1000 MHz
   * - ``hold*``
     - 5,760 / 502.194
     - 4,707 / 412.512
   * - ``clkbuf*``
     - 1,333 / 240.891
     - 1,242 / 233.849
   * - ``rebuffer*``
     - 1,813 / 177.497
     - 1,554 / 162.815
   * - ``input*``
     - 866 / 63.233
     - 866 / 63.306
   * - ``output*``
     - 990 / 74.737
     - 990 / 74.241
   * - ``scan_enable_*``
     - 935 / 95.295
     - 937 / 99.334
   * - ``spare*``
     - 43 / 4.389
     - 43 / 4.389
   * - ``split*``
     - 0
     - 0
   * - ``load_slew*``
     - 20 / 1.808
     - 73 / 6.474
   * - other names (``scan_out_buffer_*``, ``port_buffer_*``)
     - 33 / 3.368
     - 33 / 3.368
   * - all buffers
     - 11,793 / 1,163.411
     - 10,445 / 1,060.287

The hold buffers take 502 um2 in the 900 MHz grade, not the architecture's
estimate of about 420 um2 at 0.073 um2 each, because 2,822 of the 5,760 are
``BUFx4`` (0.102 um2) and 2,938 ``BUFx2``. The 1000 MHz grade has 2,379
``BUFx4`` and 2,328 ``BUFx2``.

Inverters
---------

In the synthesized netlists about two thirds of the inverters, and of
their area, stand behind a flop's ``QN``. Loads are listed as the set of
kinds that the inverter's output reaches. A buffer or inverter as a load
is named as such, and "logic" is any other logic cell.

.. list-table::
   :header-rows: 1

   * - driver -> loads
     - 900 MHz synthesized
     - 1000 MHz synthesized
   * - flop ``QN`` -> logic
     - 6,978 / 307.434
     - 6,975 / 306.851
   * - logic -> logic
     - 4,098 / 181.711
     - 4,227 / 187.645
   * - flop ``QN`` -> output port
     - 675 / 29.524
     - 673 / 29.437
   * - flop ``QN`` -> SRAM pin
     - 512 / 22.395
     - 512 / 22.395
   * - logic -> flop ``D``
     - 316 / 13.822
     - 313 / 13.691
   * - flop ``QN`` -> output port + logic
     - 314 / 13.734
     - 316 / 13.822
   * - flop ``QN`` -> flop ``D`` + logic
     - 132 / 7.130
     - 141 / 7.494
   * - flop ``QN`` -> flop ``D``
     - 72 / 3.149
     - 71 / 3.106
   * - flop ``QN`` -> clock gate enable + logic
     - 62 / 2.712
     - 63 / 2.785
   * - inverter -> logic
     - 37 / 1.662
     - 31 / 1.356
   * - logic -> buffer + logic
     - 36 / 2.129
     - 24 / 1.545
   * - flop ``QN`` -> SRAM pin + logic
     - 33 / 1.443
     - 33 / 1.458
   * - logic -> flop ``D`` + logic
     - 26 / 1.225
     - 21 / 0.919
   * - logic -> clock gate enable + logic
     - 20 / 0.875
     - 18 / 0.787
   * - other combinations (fewer than 20 each)
     - 83 / 3.907
     - 69 / 3.512
   * - all inverters
     - 13,394 / 592.852
     - 13,487 / 596.803

By driver alone:

.. list-table::
   :header-rows: 1

   * - driver
     - 900 MHz synthesized
     - 900 MHz final
     - 1000 MHz synthesized
     - 1000 MHz final
   * - flop ``QN``
     - 8,827 / 389.883
     - 8,435 / 381.821
     - 8,824 / 389.317
     - 8,338 / 380.057
   * - logic
     - 4,519 / 200.825
     - 4,577 / 211.424
     - 4,621 / 205.651
     - 4,749 / 221.003
   * - inverter
     - 39 / 1.750
     - 1,277 / 76.104
     - 35 / 1.531
     - 1,342 / 82.304
   * - buffer
     - 3 / 0.131
     - 929 / 50.561
     - 0
     - 933 / 50.838
   * - input port
     - 6 / 0.262
     - 0
     - 7 / 0.306
     - 0
   * - tie (spare inverters)
     - 0
     - 86 / 5.016
     - 0
     - 86 / 5.016

In the final netlists the inverters behind ``QN`` no longer reach ports
or SRAM pins directly, because output buffers and hold buffers stand
between. The layout adds inverters of its own: in the 900 MHz grade 2,114
named ``rebuffer*``, 145 named ``remap*`` and 86 spares, while 435 of
synthesis's inverters are gone, and most of the inverters driven by
inverters and buffers are among these.

Inverters that only polarity could remove
-----------------------------------------

An inverter on a direct register-to-register link (flop ``QN``, the
inverter, and flop ``D`` pins alone) would go if its driver stored the
complement:

.. list-table::
   :header-rows: 1

   * - netlist
     - inverters
     - area um2
   * - 900 MHz synthesized / final
     - 72 / 57
     - 3.149 / 2.566
   * - 1000 MHz synthesized / final
     - 71 / 49
     - 3.106 / 2.304

A register loses an inverter at both ends if it stored its complement when
its ``QN`` is read by one inverter alone (scan ``SI`` and ``SE`` aside) and
its ``D`` comes from a gate that reads nothing else and has a complement
of the same threshold: an inverter, which goes, or ``AND2``, ``NAND2``,
``OR2``, ``NOR2``, ``XOR2`` or ``XNOR2``, which becomes its complement. The
census takes each cell for the first such register in netlist order only.
In ASAP7 each of these gates has the same area as its complement at the
smallest usable size, so the saving is the inverter behind ``QN``, and the
one in front of ``D`` where there is one.

.. list-table::
   :header-rows: 1

   * - gate in front of ``D``
     - 900 MHz synthesized
     - 900 MHz final
     - 1000 MHz synthesized
     - 1000 MHz final
   * - ``NOR2`` to ``OR2``
     - 377 / 16.490
     - 292 / 12.816
     - 383 / 16.752
     - 376 / 16.446
   * - ``AND2`` to ``NAND2``
     - 295 / 12.947
     - 290 / 12.685
     - 292 / 12.816
     - 286 / 12.539
   * - inverter removed
     - 22 / 1.925
     - 22 / 2.100
     - 26 / 2.274
     - 31 / 3.033
   * - ``OR2`` to ``NOR2``
     - 6 / 0.262
     - 1 / 0.044
     - 6 / 0.262
     - 5 / 0.248
   * - ``NAND2`` to ``AND2``
     - 0
     - 2 / 0.087
     - 0
     - 0
   * - all
     - 700 / 31.624
     - 607 / 27.731
     - 707 / 32.105
     - 698 / 32.266

Complementing these registers would save about 32 um2 of the 11,600 um2
synthesized, 0.3%. Most of the 390 um2 of inverters behind ``QN`` (6,978
of 8,827 in the 900 MHz grade) feed logic alone. They would go under
polarity only where the logic that reads them can take the inversion,
which this census does not judge.
