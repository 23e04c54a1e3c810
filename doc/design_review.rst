Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the
plan, the fix that the specification now carries, and the bench run or layout
run that covers it. Bench runs are named by their ``+test`` argument (see the
verification page). A second set of cases (S1 to S3) came from a later reading
of the plan and was settled in the specification before the RTL.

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
       other pairs below the watermark remain bounded by the watermark only
       (specification, Picking).
     - ``aging`` (write behind a read stream, aged write against aged
       reads)
