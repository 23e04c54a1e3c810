Register clock gating in the RTL (release 1.2)
==============================================

This record covers the RTL part of release 1.2's register clock gating
(Trieste-MPS specification, Register clock gating): what changed, what
synthesis makes of it, the locked testbench and the partial sign-offs on the
RTL, hand mutants of the new enables, the equivalence trials and the gating
proof of the gated layout against release 1.1. The layout flow of the gated
design has its own record (Layout flow for register clock gating), and the
whole sign-off of the gated layout is run ``signoff-6613cd6``.

What changed
------------

Every register group of at least 8 flops in one clock domain that loads under
one enable, which is off in some cycles, now takes its clock through its own
``mps_clock_gate``, except the classes that the specification keeps ungated
(design review, G1). The gate's enable is the group's load condition of
release 1.1, ORed with every synchronous reset that writes the group, and its
test enable is ``scan_en``. Behind the gate the register has no hold branch,
so synthesis drops its hold multiplexer. The units page gives each group, its
enable, the enable's source and depth, and every register with a load enable
that stays ungated, with its class.

The RTL came in two parts, each on release 1.1's other units:

* line match, windows and read queue: commits 6c77551, 86a8a33, 9968fc3 and
  d09b74c (the last writes the gated registers under their release 1.1
  names, so that the flops keep their names through synthesis);
* host link, CSR, media port and line buffers: commits b15c05c, 7f57933,
  3db34d3 and b094f70.

The RTL of commits 6613cd6 and e91f2a0 is the union of the two: each of its
files equals the one of d09b74c or of b094f70, and ``rtl/trieste_mps.sv``
joins both sets of ``scan_en`` connections. The testbench is release 1.1's,
locked.

Runs
----

``synth-9b7e057``
    Release 1.1's RTL (commit 9b7e057) through ``make release-1.1-netlist``,
    which synthesizes it with its own Makefile and synthesis script.
``synth-e91f2a0``
    ``make synth NUM_CORES=4`` on commit e91f2a0, whose RTL is that of
    6613cd6.
``rtla-d09b74c``
    Line match, windows and read queue at commit d09b74c: the locked bench in
    both simulators, the sign-off with ``lock``, ``design``, ``bench`` and
    ``coverage`` only, and the equivalence trials of that part.
``rtlb-b094f70``
    Host link, CSR, media port and line buffers at commit b094f70: the locked
    bench in both simulators, the same partial sign-off, the bench on its
    synthesized netlist, the equivalence trial of that part and 13 hand
    mutants of its new enables.
``gating-proof-6613cd6``
    ``make gating-proof`` on the gated layout of commit 6613cd6, the layout
    that ``make signoff`` builds.
``opcode-0921509``
    ``make opcode-reset-test`` and ``make opcode-reset-test-selftest`` at
    commit 0921509 (whose RTL is that of 6613cd6), from an empty build
    folder: the reserved-opcode reset test on the RTL and on a copy with the
    mutant ``hl_opcode_no_reset``, in both simulators.

Synthesis before and after
--------------------------

Both netlists come from the same synthesis script and functional
constraints, unchanged from 9b7e057 to e91f2a0, at the slow corner. Cell
counts and areas are synthesis's own; the AO32 counts are the instances of
``AO32x1`` and ``AO32x2`` (all thresholds) in each netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``synth-9b7e057``)
     - gated (``synth-e91f2a0``)
     - change
   * - cells
     - 91,423
     - 74,396
     - -17,027 (-18.6%)
   * - registers
     - 20,237
     - 20,237
     - 0
   * - clock gates
     - 2 (the divider gates)
     - 341 (339 register gates, 2 divider gates)
     - +339
   * - flops behind register gates
     - 0
     - 10,931 (54.0%)
     -
   * - ``AO32`` cells (hold multiplexers, mostly)
     - 18,699
     - 6,875
     - -11,824
   * - ``AO32`` area
     - 2,181.1 um2
     - 801.9 um2
     - -1,379.2 um2
   * - inverters
     - 21,819
     - 13,394
     - -8,425
   * - clock gate area
     - 0.6 um2
     - 104.4 um2
     - +103.8 um2
   * - area with the memories
     - 19,209.955 um2
     - 17,970.305 um2
     - -1,239.65 um2 (-6.5%)
   * - standard-cell area (less 6,370.6 um2 of memories)
     - 12,839.3 um2
     - 11,599.7 um2
     - -9.7%
   * - thresholds (LVT, RVT, SLVT)
     - 24.4%, 74.1%, 1.5%
     - 30.8%, 67.1%, 2.1%
     -
   * - synthesis's own slack estimate on ``clk_core``
     - 10 ps
     - 1 ps
     -

The AO32 count falls by more than the flops behind register gates, and the
inverters behind the flops' ``QN`` outputs that fed the hold multiplexers go
with them. Other cell kinds moved both ways (XOR2 and XNOR2 rose by 3,858,
``OA332`` and ``AO33`` fell by 1,862); that restructuring was not traced.

Gates and flops by unit
-----------------------

From the specification's table (Register clock gating), counted on the
first gated synthesis, which ``synth-e91f2a0`` repeats (339 gates, 10,931
flops).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - register gates
     - flops behind them
   * - ``u_line_match``
     - ``clk_core``
     - 131
     - 4,229 of 6,323
   * - ``u_read_window``
     - ``clk_core``
     - 64
     - 2,496 of 3,184
   * - ``u_write_window``
     - ``clk_core``
     - 64
     - 2,624 of 3,312
   * - ``u_read_queue``
     - ``clk_core``
     - 1
     - 30 of 573
   * - ``u_host_link``
     - ``clk_h``
     - 73
     - 1,232 of 2,990
   * - ``u_csr``
     - ``clk_h``
     - 4
     - 32 of 119
   * - ``u_media_port``
     - ``clk_dfi``
     - 1
     - 32 of 1,233
   * - ``u_write_buffer``
     - ``clk_h``
     - 1
     - 256 of 277
   * - block
     -
     - 339
     - 10,931 of 20,237 (54.0%)

``u_write_queue``, ``u_read_buffer``, ``u_picker``, ``u_partition_state``
and ``u_clocks`` have no register gate.

Locked bench and partial sign-offs on the RTL
---------------------------------------------

Each part was run on its own commit, with release 1.1's other units. All 12
runs passed in Verilator and in the other simulator, with 14.401 GB/s on
``workload`` and an idle read latency of 8 core cycles on ``latency`` in
both.

The sign-off's ``lock``, ``design``, ``bench`` and ``coverage`` checks passed
on both; every other check was not run, so each verdict was SIGNOFF PARTIAL.

.. list-table::
   :header-rows: 1

   * - check
     - ``rtla-d09b74c``
     - ``rtlb-b094f70``
   * - lock
     - 3 of 3
     - 3 of 3
   * - design
     - 14 of 14
     - 14 of 14
   * - bench (12 runs, 14.401 GB/s, 8 cycles)
     - 15 of 15, 155 s
     - 15 of 15, 143 s
   * - line coverage
     - 99.89% (921 of 922)
     - 100% (929 of 929)
   * - branch coverage
     - 99.72% (360 of 361)
     - 100% (376 of 376)
   * - not covered
     - the case default in ``rtl/mps_csr.sv`` (line 181), as on release 1.1
     - nothing

On ``rtlb-b094f70`` the locked bench also ran all 12 runs on that part's
synthesized netlist (89,101 cells, 79 register gates and the 2 divider
gates) in the other simulator, with the kit's cell models and a random
two-state start: 12 of 12 passed, with 14.401 GB/s and 8 cycles.

The merged RTL was first run by the layout trial of the gating flow record
(run ``rtl-trial-0003d10``, the merge of 9968fc3 and 4b9968c): 12 of 12 in
Verilator. On the RTL of 6613cd6 the whole sign-off, run
``signoff-6613cd6``, passed ``bench`` (12 of 12 runs), ``coverage`` (100% of
lines, 936 of 936, and of branches, 357 of 357), ``gatesim`` (24 of 24: the
twelve runs on the synthesized and the final netlist, each from three
random starts and from all ones) and ``mutants`` (29 of 30 over all modules,
18 of 20 in control logic, the three survivors of release 1.1 at their new
lines). The verification page gives the details.

Hand mutants of the new enables
-------------------------------

Run ``rtlb-b094f70`` changed one enable at a time in the host link, the CSR,
the media port and the write buffer and ran the locked bench on each
mutant. 8 of 13 were caught. A ninth, ``hl_opcode_no_reset``, is caught by
the reserved-opcode reset test, a bench of its own (run ``opcode-0921509``,
below). Each of the 5 survivors of the locked bench was then synthesized
and compared with release 1.1's synthesized netlist by the equivalence tool
(registers paired, gates as enables, ``scan_en`` and ``scan_mode`` at 0).
It refused every one, exit 2, and named the mutated group's next states as
differing: 32 points for the counter, 176 for the forwarding entries, 1,024
for the return places and 256 for each write buffer mutant.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - mutant
     - change to the enable
     - verdict
     - runs that fail it, or why it survives
   * - ``csr_t_read_no_reset``
     - ``T_READ`` gate without the host reset
     - caught
     - workload, ordering, reset_core, reset_h, reset_dfi, watermark,
       media_rules, registers, random_1
   * - ``csr_t_read_always``
     - ``T_READ`` gate always open
     - caught
     - every run but latency
   * - ``csr_age_limit_no_reset``
     - ``AGE_LIMIT`` gate without the host reset
     - caught
     - workload, ordering, reset_h, watermark, media_rules, aging,
       registers, random_1
   * - ``hl_opcode_no_reset``
     - reserved-opcode counter gate without the host reset (the registered
       reserved opcode alone)
     - survives the locked bench; **a port sees it**; caught by the
       reserved-opcode reset test
     - After ``rst_h_n`` the counter keeps the count from before the reset,
       unless a reserved opcode was registered at the reset's first edge,
       where the interface (Resets at the ports) requires counters at 0.
       ``OPCODE_ERROR_COUNT`` shows it. No run reads the counter after a
       host reset: ``reset_h`` reads ``READ_COUNT``, ``WRITE_COUNT``,
       ``FORWARD_COUNT`` and ``DROP_COUNT`` after ``rst_h_n``, and the
       reserved commands of the reset runs come only in their random
       traffic, whose counters are not compared. A listed miss of the
       testbench; ``make opcode-reset-test-selftest`` fails the test on it,
       see below.
   * - ``hl_opcode_always``
     - counter gate always open
     - caught
     - every run but reset_core, reset_h and reset_dfi
   * - ``hl_forward_no_index``
     - entry gate without the free-entry decode
     - caught
     - ordering, reset_core, reset_h, reset_dfi, random_1, random_2
   * - ``hl_forward_no_flush``
     - entry gate without the flush and host reset terms
     - survives; no port sees it
     - The extra load comes only in a cycle of the flush or the host reset,
       into the lowest entry that ``forward_used`` marks free (entry 0 when
       all eight are used). The same edge clears ``forward_used``,
       ``forward_waiting`` and ``read_valid``, and aborts are blocked while
       the clear lasts, so no entry is waiting after it. An entry's tag and
       slot are read only while it waits, and it waits again only after a
       push outside the clear, which loads its tag and slot at the same
       edge.
   * - ``hl_return_no_slot``
     - place gate without the slot decode
     - caught
     - ordering, reset_core, reset_h, reset_dfi, random_1, random_2
   * - ``hl_return_no_flush``
     - place gate without the flush and host reset terms
     - survives; no port sees it
     - As for the forwarding entries: the extra load comes only in a cycle
       of the clear, which empties ``return_waiting`` at the same edge and
       blocks aborts. A place's tag is read only while the place waits, and
       a place waits again only after a push outside the clear, which loads
       its tag at the same edge. A line already offered carries its tag in
       ``host_rdata_tag``.
   * - ``mp_drop_no_reset``
     - dropped-return counter gate without the host reset
     - caught
     - reset_h (``DROP_COUNT`` after ``rst_h_n``)
   * - ``mp_drop_always``
     - counter gate always open
     - caught
     - every run
   * - ``wb_fetch_low_no_phase``
     - low-half staging gate on the fetch valid register alone, without
       ``h_phase0``
     - survives; no port sees it
     - ``fetch_valid_q`` loads only at edges that end a cycle with
       ``h_phase0`` low, so after a fetch it stays high for two ``clk_h``
       cycles and the mutant loads ``fetch_low_q`` again at the ``clk_dfi``
       edge that ends the second. The media port takes ``wb_media_data``
       only at that same edge, before the load, and only in the ``clk_dfi``
       cycle after a fetch. The next sample follows the next fetch, whose
       phase 0 load comes first, in both forms.
   * - ``wb_fetch_low_no_valid``
     - low-half staging gate on ``h_phase0`` alone
     - survives; no port sees it
     - The register also loads at phase 0 edges without a fetch. The media
       port takes it only in the ``clk_dfi`` cycle after a fetch, whose own
       phase 0 edge loads the fetched low half in both forms. The forms
       would differ only if the flush cleared ``fetch_valid_q`` on a fetch
       that the media port still sends, and a fetch comes only before the
       flush: every write picked before a reset sends its data within the
       drain (specification, Resets).

The line match, window and queue side ran no hand mutants on the bench. Its
control for the equivalence check is below.

A miss of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

``hl_opcode_no_reset`` is a behaviour that the ports show and that the locked
bench does not test: ``OPCODE_ERROR_COUNT`` read after ``rst_h_n`` that
follows reserved commands. The test that catches it sends reserved commands,
checks their count, asserts ``rst_h_n``, and after the release reads
``OPCODE_ERROR_COUNT`` as 0, then sends one more reserved command and reads 1.
The bench's files are locked and it holds the twelve runs that sign-off
allows, so the case has a bench of its own, ``tests/bench/opcode_reset_tb.sv``
on the locked bench's package and drivers (verification page, The
reserved-opcode counter through a host reset), with five reserved commands
before the reset and ``rst_h_n`` alone held low for 8 core cycles.

Run ``opcode-0921509``:

.. list-table::
   :header-rows: 1

   * - target
     - variant
     - Verilator
     - the other simulator
   * - ``make opcode-reset-test``
     - RTL of ``design.json``
     - PASS, 11 of 11 checks, 0.01 s
     - PASS, 11 of 11 checks, 0.09 s
   * - ``make opcode-reset-test-selftest``
     - the same RTL with ``tests/cases/opcode_no_reset.patch`` (the
       counter's gate without ``h_reset``)
     - FAIL as required, 2 errors, 0.02 s
     - FAIL as required, 2 errors, 0.12 s

On the patched copy both errors are the counter's: 5 read after ``rst_h_n``
where 0 was expected, and 6 after the next reserved command where 1 was. Each
run simulates 313 core cycles (348 ns). The Verilator build of each variant
took 24 s with 4 threads, and each target 25 s in all. CI runs the test and
its self-test; the sign-off command does not. The released RTL is not affected: its counter gate opens for the
host reset, and the gating proof shows the counter loading as in release 1.1.

Equivalence trials
------------------

Each part's gated synthesis was compared with release 1.1 by the equivalence
tool, with ``scan_en`` and ``scan_mode`` at 0 and the clock gates taken as
enables of their flops. Only exit 0 passes.

.. list-table::
   :header-rows: 1

   * - run, netlist
     - compared with
     - result
   * - ``rtlb-b094f70``, that part's synthesis (89,101 cells, 81 gates)
     - release 1.1's synthesized netlist, registers paired
     - equal, exit 0, 5 s
   * - ``rtla-d09b74c``, that part's synthesis with the registers under
       their release 1.1 names (260 register gates)
     - release 1.1's RTL, as the reference netlist that synthesis writes
       for the equivalence tool, registers free
     - equal, exit 0, 50 s
   * - ``rtla-d09b74c``, the same before the names were kept (9968fc3)
     - the same
     - refused, exit 2, no relation between the registers found (517 s);
       this is why d09b74c keeps the names
   * - ``rtla-d09b74c``, control: the window age gate without its
       ``age_step`` term
     - the same
     - refused, exit 2; 512 next states of the read window's age counts
       named as differing, with the age gates as suspects (137 s)
   * - ``rtlb-b094f70``, the five surviving mutants
     - release 1.1's synthesized netlist, registers paired
     - each refused, exit 2 (see the mutant table)

Gating proof
------------

Run ``gating-proof-6613cd6``: ``make gating-proof`` runs the sign-off's
equivalence check alone, in the configuration
``signoff/trieste_mps_gating_proof.toml``, on the gated layout of commit
6613cd6. That configuration takes the main configuration's limits and shared
settings and gives release 1.1's synthesized netlist (``make
release-1.1-netlist``) as the netlist to compare with, so the final netlist
of the gated layout must load every register in the same cycles as release
1.1 does.

::

   PASS  equiv        6 of 6 items passed, 118 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ports
     - the same port bits as release 1.1's netlist
   * - outputs
     - 990 of 990 proved equal
   * - registers
     - 20,238 of 20,238 next states proved equal
   * - clocks
     - 20,237 of 20,237 registers' clocks and edges proved equal
   * - resets
     - 20,237 of 20,237 registers' resets and sets proved equal
   * - macros
     - 1,208 of 1,208 macro inputs proved equal

The list of undecided points is empty. The 339 register gates, with the
copies that the flow adds where a group spreads over more than one leaf
(770 register gates and copies in the final netlist, 772 clock gates with
the two divider gates), are proved as enables of their flops. The proof
holds in the functional mode only: the 16 ``scan_out`` bits are not
compared, and the shift mode is covered by the flow's scan shift of all 16
chains and the sign-off's checks.

Not run
-------

* No hand mutants of the enables of the line match, the windows or the read
  queue on the bench; that side's one control ran in the equivalence check.
* The reserved-opcode reset test in the sign-off command; it runs in CI and
  through its own make targets (above).
* The bench on the synthesized netlist of the line match side alone, and
  its sign-off's ``mutants`` and ``gatesim`` checks on either part alone.
* The bench, coverage, mutants and netlist runs of the merged RTL are run
  ``signoff-6613cd6``'s; this record gives only their results.
* Power on the workload's activity of the gated layout, and the gating slack,
  which belong to the sign-off and the flow record.
