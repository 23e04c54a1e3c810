Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the
plan, the fix that the specification now carries, and the bench run or layout
run that covers it. Bench runs are named by their ``+test`` argument (see the
verification page). A second set of cases (S1 to S3) came from a later reading
of the plan and was settled in the specification before the RTL. A reading of
the signed-off design (RTL a56d9e8) found S5 to S7, which changed the
specification and the RTL after the freeze. Each got a test that failed on
the frozen RTL and passes on the changed one. Register clock gating, added
for release 1.2, was reviewed in the same way before its RTL was written, and
gave G1 and G2. The 1000 MHz speed grade of release 1.3 was reviewed from the
requirements, the plan and release 1.2's records before its design work, and
gave F1 to F5. Release 1.4's area recovery was reviewed from the
requirements and the plan before its design work, and gave A1 to A6. The
tall derivative of release 1.5 was reviewed from the requirements, the plan
and the kit's LEF files before its design work, and gave T1 to T3. A reading
of release 1.5 at its ports and of its reset sequence found S8 to S11, which
changed the specification and the RTL of every layout. Each got a test that
fails on release 1.5's RTL and passes on the changed one. The changed plan
was reviewed from the requirements and the specification alone, and gave M1
to M6. The reference model then found M7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four writes to four dies picked in four consecutive core cycles fell
       into one ``clk_dfi`` cycle, but the media bus carries one line per
       ``clk_dfi`` cycle, so three lines were late and paired with the wrong
       commands.
     - high
     - The bus is shared. Write data leaves two ``clk_dfi`` cycles after its
       command and read data returns ``READ_LATENCY`` cycles after it. A ring
       of 32 bus cycles is part of eligibility.
     - ``media_rules`` (four-die write burst, four-read burst), ``workload``;
       the media model flags two lines in one cycle
   * - R2
     - Reads to one tile pair picked at 4m+3 and 4m+10 reached the media only
       4 cycles apart with a busy time of 7, because the pick-to-slot delay
       depended on the phase.
     - high
     - A pick in cycles 4m+3 to 4m+6 fills slot 0 to 3 of the cycle at 4m+8,
       five cycles at every phase, and the timers count from the pick.
     - ``media_rules`` (all four pick phases, busy times of each residue
       mod 4); the media model checks slot-time distances
   * - R3
     - A write whose beats were held back was picked and sent the previous
       line's data, and a forwarded read returned that stale line.
     - high
     - A line-complete bit per write slot gates write eligibility and the
       start of a forward.
     - ``ordering`` (write data delayed 0 to N cycles), ``random_*``
   * - R4
     - A reset of one domain between the two beats of a write made the next
       write's first beat count as the second beat of the flushed one, and a
       flush dropped ``host_rdata_valid`` mid-line.
     - high
     - ``host_wdata_last``, an owed-beat count that only ``rst_h_n`` clears,
       discarding of flushed writes' beats, a started line always finished,
       ``rst_h_n`` shared with the transaction layer's link logic.
     - ``reset_core``, ``reset_h``, ``reset_dfi``
   * - R5
     - A read's late data came back after a reset of one domain under a tag
       reused by a new read.
     - high
     - No pick for ``4 x READ_LATENCY`` core cycles after the flush, an issued
       bit per tag that drops other returns, each synchronized reset held for a
       ``clk_dfi`` cycle.
     - ``reset_core``, ``reset_h``, ``reset_dfi`` (late return across the
       reset); message model
   * - R6
     - The picker loop budget was about 100 ps too generous.
     - high
     - At most 18 levels with at most 5 buffers, LVT or SLVT in the loop,
       one-hot pairs at insertion, busy copies per window, window of 48 only
       after a trial.
     - placed timing of the picker loop at SS (runs record)
   * - R7
     - A forwarded read under long read back-pressure read a write buffer line
       that had been freed and reused.
     - medium
     - A per-slot count of pending forwarded reads blocks reuse, and a full
       forwarding queue stops ``host_cmd_ready``.
     - ``ordering`` (forward under back-pressure with new writes); message
       model
   * - R8
     - A write, then a short ``rst_core_n``, let a read of the same partition
       through before the recovery time.
     - medium
     - After a reset the recovery timers load ``T_WRITE + T_WTR - 1``.
     - ``reset_core``
   * - R9
     - A registered ``div_sync`` aligned the clocks one core edge late.
     - medium
     - The pulse drives both gate enables directly, in parallel with the
       counter load.
     - clock unit bench, pulse at each of the four phases
   * - R10
     - A read matched only the window and missed a younger write held only in
       the queue macro, and returned stale data.
     - medium
     - Both queues keep their line addresses in flops and match all 64
       entries in a core cycle of its own.
     - ``ordering`` (matching write beyond the window); cell count at the
       first synthesis
   * - R11
     - A clock root on the west edge put the north-east sinks about 430 ps
       from the root in RVT, over the 420 ps cap.
     - medium
     - A trunk to the die centre, the divider gates there, LVT or SLVT clock
       cells, crossings budgeted with 120 ps of skew.
     - the clock tree's latency report at SS and FF
   * - S1
     - With a read latency of 20 and write data after 2, a steady stream of
       reads claimed every future bus cycle, so 50 queued writes never left
       although the write queue was above the watermark.
     - high
     - While the write queue is above the watermark, reads may claim only even
       bus cycles.
     - ``watermark``; picker model
   * - S2
     - A stream of writes to partition P kept restarting P's recovery time, so
       a queued read of P never became eligible.
     - medium
     - A read that has waited longer than ``AGE_LIMIT`` x 16 core cycles
       reserves its tile pair for the aged commands (``AGE_LIMIT`` was
       ``READ_AGE_LIMIT`` before S4).
     - ``aging``; picker model
   * - S3
     - A reset one cycle after a write command had left on the media port
       flushed the write pipeline, and the media received no data for a
       command it had accepted.
     - high
     - Any reset first stops picks, then drains for 20 core cycles so that
       every picked write still sends its data, and only then flushes.
     - ``reset_core``, ``reset_h``, ``reset_dfi`` (reset right after a write
       command); message model
   * - S4
     - A write to a tile pair that received a steady stream of reads to the
       pair's other partition was never picked: below the watermark the reads
       won every idle cycle, and above it the pair turned idle only in pick
       groups whose write data cycle a read had already claimed. Found by the
       reference model after S2 was settled.
     - medium
     - Writes age like reads. A ready aged write reserves its tile pair and
       goes before the pair's aged reads, which would otherwise age too under
       a short ``AGE_LIMIT`` and keep winning. Writes held off by reads to
       other pairs below the watermark were left to the watermark, which S7
       closes.
     - ``aging`` (write behind a read stream, aged write against aged
       reads)
   * - S5
     - The media's times were ``T_WRITE`` 255 and ``T_WTR`` 255, and the
       registers were programmed so. A write to partition P left on the media
       port and ``rst_h_n`` alone was pulsed one core cycle later. The reset
       returned the registers to their defaults, the flush loaded the timers
       from those defaults, and after the hold the block sent a read of P 168
       core cycles after the write and a write to P's tile-pair neighbour
       196 cycles after it, where the media needed 510 and 255.
     - high
     - The flush loads constants, the longest times that the registers can
       hold: every pair stays busy for 255 core cycles after the flush and
       every partition unrecovered for 510. A write leaves a longer running
       recovery in place (specification, Resets and Partition state).
     - ``reset_h`` (partition times of 255 through the reset; the media
       model keeps the programmed times), every reset of ``reset_core``,
       ``reset_h`` and ``reset_dfi`` (first write and first read no earlier
       than 255 and 510 cycles after ``host_cmd_ready`` returns); message
       model
   * - S6
     - The specification forbids a ``div_sync`` pulse out of phase while any
       domain is out of reset, but nothing checked it. A pulse in phase 1
       moved both divided clocks against the neighbours' and went unnoticed.
     - medium
     - An assertion at the block's ports in the testbench fails on a
       ``div_sync`` pulse while any reset is released and the divider
       counter is not in phase 3.
     - every bench run; ``make bench-selftest`` (a pulse in phase 1 stops
       the run with one error, a pulse in phase 3 passes)
   * - S7
     - One write to partition P was queued, the write queue stayed below
       ``WRITE_WATERMARK``, and the host kept the read queue full with reads
       to other tile pairs. Reads won every bus cycle, and an aged write
       reserved only its own pair, so the write waited 1,231 core cycles, as
       long as the reads came.
     - medium
     - While a ready aged write waits, the picker is in write-first mode:
       writes go before reads and reads claim only even data cycles. The
       specification states the write wait bound (Picking).
     - ``aging`` (write wait 67 core cycles against a bound of 256, and 145
       against 288); picker model
   * - G1
     - The read window is full and the read in slot 9 wins the pick in core
       cycle t. Had slot 9's fields (about 80 flops behind two or three
       gates) loaded at edge t+1 under the grant, the gates' enables would
       lie in the picker loop and would have to arrive 100 to 150 ps before
       the loop's other ends, most of the 157 ps that release 1.1 left at
       SS. Registering the enable instead would load the slot one edge late
       and change the function. In release 1.1's RTL the fields load while
       the entry's free flag, a flop, is set, so the case does not arise
       there.
     - medium
     - A group is gated only when its enable is a flop or a few levels of
       logic on flops. A group whose load follows the grant or the line
       match of the same cycle stays ungated with the loop's state
       (specification, Register clock gating).
     - gating slack by unit at placement and in sign-off (run
       ``signoff-6613cd6``, worst setup +191 ps among the register gates);
       equivalence of the gated layout with release 1.1's synthesized
       netlist (``make gating-proof``, run ``gating-proof-6613cd6``), which
       fails on a late load
   * - G2
     - Removing about one hold mux for each gated flop takes about
       1,000 um2 of cells out, so utilization in the released outline would
       fall from 52% to about 49 or 50%, against the specification's 52% and
       the floorplan check. The gates also move ``clk_core`` insertion from
       267 ps to about 300 ps, so the latency report changes, although every
       figure of release 1.1 was to be held.
     - medium
     - The outline is derived again at the first gated synthesis by the
       floorplan rule, within the specification's die area. Release 1.2 is
       held to the targets and the power target, and its latency report is
       issued anew.
     - the floorplan check at 52% on the new outline; the clock report;
       the reissued latency report and the top check (runs
       ``signoff-6613cd6`` and ``release-51b9100``)
   * - F1
     - The flow's placement report of the picker loop covered the busy copies
       and bus bits but not ``entry_free``, the worst path of release 1.2 at
       sign-off, and read 27 ps better than the worst ``clk_core`` path. A
       rule that started an RTL change of the loop only when the loop was
       more than 5% short would have left a loop at about -59 ps alone.
     - high
     - Each step of the loop's closure is judged on the worst setup slack of
       all ``clk_core`` endpoints at placement, the loop report includes the
       windows' ``entry_valid`` and ``entry_free`` bits, and a negative
       placed slack after the region and SLVT steps starts the RTL change.
       The grade keeps at least 40 ps on the loop at sign-off.
     - placed slack by clock and the loop steps in run
       ``trial-1000-68872e2`` (``runs/grade_1000_trial.rst``); ``make
       loop-slack`` in the grade's sign-off (run ``signoff-1000-ca8b1cd``)
   * - F2
     - A change of the loop that picked among group winners by group order
       instead of age would pass all 12 runs of the locked bench, because the
       bench never checks which eligible command is issued.
     - medium
     - A change of the loop is proved against release 1.2's netlist where
       the registers correspond, and a bench of its own checks each pick
       against the oldest-eligible rule. The missing check is listed as a
       weakness of the locked bench.
     - ``make pick-order-test`` on the RTL at 1.111 and 1.000 ns, and its
       self-test on a copy that picks by entry group (run
       ``pick-order-4583759``); the RTL was not changed, so no equivalence
       run was needed
   * - F3
     - The plan promised the same pin places on a die that the grade's own
       synthesis may widen.
     - medium
     - The grades share each pin's edge and order only, and the integration
       notes tell a top to take each grade's LEF pin coordinates.
     - the floorplan check's pin-order item on the grade's layout (run
       ``signoff-1000-ca8b1cd``)
   * - F4
     - The spare reach of 30 um rests on 75 ps of setup margin, which the
       grade did not plan.
     - low
     - The grade derives its reach from the same formula and its own margin,
       or the integration notes state that a fix needs base-layer changes.
     - the spare check of the grade's layout and the reach in the
       integration notes (Speed grades), run ``signoff-1000-ca8b1cd``
   * - F5
     - The locked bench fails the workload only below 14.4 GB/s, so a
       1000 MHz build that left one bus cycle in ten empty would pass.
     - low
     - The grade has its own design file at 1.000 ns, its sign-off holds
       ``bench_gbps`` at 16.0 or more, and CI runs the grade's bench at that
       period.
     - the goal in run ``signoff-1000-ca8b1cd`` (16.0 GB/s); CI step
       ``signoff_bench_1000``
   * - A1
     - Sizing down on ideal clocks takes the divider and register gate
       enables below zero once the tree is built: at placement the path from
       ``div_sync`` to the divider gates reads about 578 ps less the gate's
       setup instead of the tree-corrected 166 ps.
     - high
     - Cells shrink only after the tree with propagated clocks, between the
       setup and the hold repair. Synthesis holds only the core's register
       paths to a margin, and leaves the gate enables and ``div_sync`` to
       the repairs after the tree (specification, Area).
     - endpoint classes at placement and after the tree (``make
       endpoint-classes``, ``runs/area_recovery_1.4.rst``: divider gates
       +168.5 ps and +59.0 ps after the tree); the netlist clock-phase
       check and gating slack in runs ``signoff-e03bf28`` and
       ``signoff-1000-a06bfcd`` (divider gates +178.4 and +92.1 ps)
   * - A2
     - Sizing down after the last hold repair, or in the metal-only stage,
       breaks hold at FF or the metal-only rule.
     - high
     - The recovery stage runs before the tree stage's hold repair, the
       repairs at global routing and in the ECO stage size only ahead of
       their own hold repair, and the metal-only stage never sizes.
     - hold at FF in both record runs (+8.0 and +8.2 ps); the metal-only
       proof's ``frozen`` check on both layouts
       (``runs/metal_eco_proof.rst``)
   * - A3
     - Complementing a register on a direct link only moves its inverter
       and takes a delay from a hold path that is already padded.
     - high
     - Polarity is probed first with the sign-off's logic checks, and not
       used where they fail. Every lever is judged after the tree, with the
       hold buffers by class and the net area.
     - run ``polarity_probe`` (``runs/polarity_probe.rst``: the sign-off's
       equiv and rtl fail on 119 complemented registers, so no register is
       complemented); the post-tree table of the recovery lever
       (-116.5 um2 net, 37 fewer hold buffers)
   * - A4
     - A 40 ps loop target at 900 MHz is below the 75 ps margin behind the
       30 um spare reach.
     - medium
     - The 900 MHz grade keeps 75 ps on the loop and sizes no path below
       75 ps; the 1000 MHz grade keeps 40 ps and derives its reach again.
     - ``make loop-slack`` at 75 and 40 ps (+137.4 and +90.3 ps) and the
       spare check of each grade in the record runs; the reach of each
       grade in ``runs/signoff_1.4.rst``
   * - A5
     - Two targets were not measurable as written: 13,766 um2 admits less
       than 5%, and the 1000 MHz grade had no synthesized baseline.
     - low
     - The limit is 13,765 um2, the 1000 MHz baseline is its own synthesis
       of release 1.3, and every lever is judged after the tree as well.
     - the census of release 1.3 (``runs/area_census_1.3.rst``) and the
       table of both grades in ``runs/signoff_1.4.rst`` (13,135.2 um2 at
       1000 MHz)
   * - A6
     - The plan's scan chain length did not match the flop count.
     - low
     - The plan states about 1,265 flops a chain, within one clock tree
       each.
     - ``make scan-shift`` in both record runs: 16 chains, longest 1,301
       flops, mean 1,264.4
   * - T1
     - Both blocks' views carry the name ``trieste_mps``, so a top with a
       wide and a tall channel reads two different ``MACRO trieste_mps``
       definitions, and its netlist and GDS merge keep only one.
     - high
     - The hand-off writer names the derivative ``trieste_mps_tall`` in the
       netlist's module, the LEF macro, the Liberty cell, the GDS top cell
       and the SPEF design. Every other cell that a block's GDS defines
       beyond the kit's cells and the SRAMs takes the block's name as a
       prefix. The renamed netlist is proved equal to the signed-off one,
       the renamed GDS is compared with the signed-off GDS by an XOR of
       every layer, and the top check reads both blocks into one top.
     - ``make handoff OUTLINE=tall`` (equivalence and XOR of the renamed
       set), ``make top-check OUTLINE=tall`` with ``TOP_PAIR_WIDE`` and
       ``TOP_PAIR_TALL`` (the two-block read), ``make top-pair-selftest``
       and ``make handoff-names-selftest`` (a pair that shares a name fails),
       ``runs/handoff_names.rst``, ``runs/release_1.5.rst``
   * - T2
     - The derivative's outline and pin edges contradict the outline clause
       as the plan stated it, and the floorplan check enforces that clause.
     - high
     - The clause binds the wide block in both grades, which stays as it
       is. The derivative has its own rule in the specification (Tall
       derivative), and the floorplan check takes each outline's edges and
       order.
     - both wide layouts rebuilt byte for byte with the derivative's flow
       (``runs/signoff_tall.rst``); ``make check-floorplan`` with each
       outline's rule in the record runs; ``make check-floorplan-selftest``
       on both outlines, each failing on a layout with a media pin moved to
       another edge
   * - T3
     - 52% and an exact 1:2 core can't both hold at whole sites and
       eight-row multiples.
     - low
     - Utilization governs and the aspect follows from the rounding, as in
       the wide outline.
     - the floorplan check of run ``signoff-tall-45c9681``: 52.0% at the
       floorplan and an aspect of 1:2.006 (944 rows of 2,353 sites)
   * - S8
     - Registers at their defaults but ``AGE_LIMIT`` 8, 50 writes to
       partition P kept queued and one read of P: a write to P was picked
       every 97 core cycles and the read not in 20,000. Each write waited
       past its aging time, so a ready aged write always closed P's pair to
       the read, and each restarted P's recovery of 128 cycles.
     - high
     - Aged reads and ready aged writes of one pair take turns by a turn bit
       per partition, set for both partitions by a write pick and cleared by
       a read pick of the partition. The specification states a read wait
       bound beside the write bound (Picking).
     - ``make aging-test`` (the case at ``AGE_LIMIT`` 8 and 64, both window
       depths, and the mirror case of S4), its self-test on the release 1.5
       rule; picker model and reference model
   * - S9
     - The clock unit took the asynchronously asserting synchronized resets
       into the next-state logic of the sequence. With the count flops
       seeing ``rst_core_n`` 60 ps later than the state flops, the flush
       started 4 core cycles after the reset instead of 22, and two write
       commands already sent got no data.
     - high
     - Each synchronized reset enters the sequence through one flop sampled
       at every core edge, and only those flops feed it. The drain counts the
       stop cycle as its first (specification, Resets).
     - ``make reset-tests`` (clock race, 1,008 cases of late flop inputs) and
       its self-test on the release 1.5 clock unit
   * - S10
     - With the picker picking in most cycles, ``rst_h_n`` asserted in a
       phase 1 cycle let picks through one and two cycles later, and after
       ``rst_dfi_n`` ``host_cmd_ready`` stayed high and a new line was offered
       about 5 core cycles on. The divided resets were sampled only in some
       phases and stopped the picks a cycle after that.
     - high
     - The sampled resets stop picks and requests in the cycle after the
       assertion, for every reset and phase.
     - ``make reset-tests`` (reset stop, 36 cases) and its self-test
   * - S11
     - An AXI4-Lite write offered just after a ``clk_h`` edge with ``rst_h_n``
       falling 0.3 ns later was taken at the next edge by registers in reset
       and never answered. All five ready outputs were high at that edge in 8
       of 8 cases.
     - high
     - The five ready outputs are gated by the synchronized ``rst_h_n`` and
       fall at once.
     - ``make reset-tests`` (reset ready, 31 cases) and its self-test
   * - M1
     - As first written, an aged read was eligible only while its partition
       had the turn, whether or not a write waited. A read and then a write
       to one line, the read aged without a turn: the write is not ready
       behind the read, so no write pick ever gives the turn, and the pair
       is closed to both. After every flush, which clears the turns, aged
       reads behind the flush's busy time would be closed too.
     - high
     - The turn closes a pair to an aged read only while a ready aged write
       waits for the pair, as the RTL built it. The text was corrected.
     - ``make aging-test``; picker model
   * - M2
     - Neither wait bound counted the older reads that take the even pick
       groups while a waiting write keeps the picker in write-first mode.
       With ``AGE_LIMIT`` 1, times of 3 and 20 older reads, a write bounded
       at t + 104 went at t + 163.
     - medium
     - Both bounds add 8 core cycles for each of the ``WINDOW_DEPTH`` - 1
       other entries (248 at a window of 32).
     - ``make aging-test`` (a write behind the pair's turn-holding reads and
       18 older reads waited 225 and 231 core cycles against 125 under the
       first bound, within the corrected 373)
   * - M3
     - ``rst_core_n`` falling just before a ``clk_h`` edge: ``host_cmd_ready``
       falls only at the ``clk_h`` edge after the stop, so commands taken at
       the edges between are lost with the flush, against the plan's "low
       from the stop".
     - medium
     - No change to the block. The host link is not in reset under
       ``rst_core_n`` or ``rst_dfi_n``, and requests accepted before the
       flush are lost, which the transaction layer must expect with any
       reset. The specification now says that ``host_cmd_ready`` is low from
       the first ``clk_h`` edge after the stop and that such commands are
       lost.
     - ``make reset-tests`` (reset stop checks the ready from that edge)
   * - M4
     - ``rst_h_n`` falling 100 ps before a ``clk_h`` edge: the gated readies
       are still high at that edge, so the transaction layer counts a
       transfer that the block may drop.
     - medium
     - The specification calls a transfer at that edge undefined and asks
       both partners of each ``clk_h`` link, the AXI4-Lite master included,
       to share ``rst_h_n``.
     - none; the fall is not a timed path
   * - M5
     - An assertion within the sampling flop's setup window can leave it
       metastable, and its paths into the picker have only their slack to
       settle in, so the pick registers could disagree.
     - medium
     - Kept at one flop, because a second one would stop the picks a cycle
       later than the stop rule allows. The specification states the
       residual exposure (Resets).
     - none
   * - M6
     - The stop step named one fall of ``host_cmd_ready`` for every reset,
       the crossing rules did not cover a stop that starts at any core edge,
       and ``T_WRITE`` of 2 lets a second write go before the turn acts.
     - low
     - The stop names the fall for each reset, the crossing rules call the
       stop a level of at least 20 core cycles, and the wait bounds hold for
       ``T_READ`` and ``T_WRITE`` of 3 or more.
     - none
   * - M7
     - With ``AGE_LIMIT`` 8 under the sustained workload, a ready aged write
       whose pair a read's turn closed still held the picker in write-first
       mode, so reads left the odd bus cycles empty that no write could take.
       Bus use fell from 94.4% to 88.2%. Found by the reference model after
       M1 to M6 were settled.
     - medium
     - Write-first mode comes only from ready aged writes whose pair no turn
       closes. Bus use is 93.9% at ``AGE_LIMIT`` 8 and 98.5% at 16 (98.6%
       before the turns), and unchanged at the default of 64.
     - reference model (``make -C model reference``), picker model
