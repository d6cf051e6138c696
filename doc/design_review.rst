========================
Pyrope-PSB Design Review
========================

1. Findings
===========

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show. Findings R1 to R11 come from that review, and S1 to S6 from a second
review of the corrected plan. C1 and C2 come from a review of the read
return chain (Design Plan, section 2.4), which replaced the star-shaped
return of the first layouts. Items O1 to O3 were found later, in the
testbench runs and the RTL, where the design misses a rule of the Interface
Specification or a rate of the plan. Items A1 to A3 review later changes of
the architecture: the ALIGN command, the bound on ``t_refi``, and the command
queue's handling of an ALIGN that newer reads pass. Severity is high where a
requirement was missed or the design failed, and medium where a budget or
rule was at real risk.

Results of the bench runs are kept in the Top-Level Testbench document and
those of the layout runs in runs/. The bench runs named in rows R1 to O3
passed on the RTL with ``CMDQ_DEPTH`` at 16 and again at 24, and those of
rows A1 and A2 passed with ``CMDQ_DEPTH`` at 24.

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - Beats enter the write FIFO at core edges 0, 1, 2, 3, 5, 6, 7 and 8.
       The core side sees the read pointer two synchronizer stages late,
       reads a level of 5 or 6 in each five-cycle pattern and skips a slot.
       Each skip costs one beat of lead, and after about three the dfi side
       sends a stale beat with valid parity. One skip in 256 beats also gives
       797 beats per kcycle.
     - high
     - The slot skip is removed. The PHY clocks are locked to 4/5 of
       core_clk, a stream lasts at most one refresh interval, and the dfi
       side checks its synchronized write pointer before each read and ends
       the stream with a sticky error on underflow or overflow.
     - Runs test=workload (no gap on any channel, each beat compared),
       test=phase and test=stall (sticky error on the stalled channel alone).
     - Fixed. All three runs pass.
   * - R2
     - A read to channel 3 arrives at beat 100 of a stream to all channels.
       It enters the queue through the free fifth slot or a stale ready
       report, issues ahead of the stream's commands and costs two or more
       PHY cycles of bus turnaround. The paced FIFO overflows and channel 3
       falls behind the others.
     - high
     - From the start decision until the stream's last command the dispatch
       sends no read to a channel in the mask. The sequencer samples the ready
       reports only after that hold has lasted the bus and status latency.
     - Run test=reads (a START swept across a read on the read lane) and run
       test=partial (reads to streaming channels held, no RD between two
       beats of a stream).
     - Fixed. Both runs pass.
   * - R3
     - Channel 5's refresh falls due in the second of three chained
       descriptors. If the dfi side drains through the pause, the FIFO
       empties in 5 ns and stale entries leave. If the pause ends the stream,
       any of eight free-running refresh counters can break it.
     - high
     - A stream ends at the end of its chain or when a channel in its mask
       has a refresh due. The last beat is marked, each masked channel
       refreshes in the gap, and throughput is measured from the first to the
       last beat of a stream.
     - Run test=refresh: each stream gap holds a REF on each masked channel,
       and no beat is lost or repeated.
     - Fixed. The run passes.
   * - R4
     - The host writes a descriptor with a PIM write to address A on channel
       3, a start and a fence, waits for the fence response and reads A. The
       start waits for channel 3 to become ready, the fence reaches the queue
       first, and the read returns the old data across the fence.
     - high
     - Configuration packets are processed strictly in order. A fence enters
       the command stream behind all commands of earlier starts, and its
       response is sent only when it stands in each targeted queue.
     - Run test=fence: the read after the fence response returns the new
       data.
     - Fixed. The run passes.
   * - R5
     - Channel 2 has reads issued to the PHY when phy2_dfi_rst_n asserts.
       They are answered SLVERR and their reservations freed, but their beats
       still arrive. The next read takes an old beat with OKAY, and six new
       reservations plus two stray beats overflow the read FIFO. A short rd
       reset or a core reset does the same.
     - high
     - Reads at the PHY keep their reservations. After the reset the channel
       stays not ready and discards captured beats for a drain window longer
       than the longest read latency, then answers those reads SLVERR and
       clears the read FIFO and reservations together.
     - Runs test=reset_core, test=reset_dfi and test=reset_rd: reads at the
       PHY through the reset and a read in the first cycle after it, with
       data and responses compared.
     - Fixed. All three runs pass.
   * - R6
     - ASAP7 has no multiplexer cell, and an AO22 is about 30 ps faster than
       a flop's clock to output at SS. Where a clock is data, sign-off gives
       no common-path credit. At 350 ps of insertion the late data path is
       1.05 x 409 ps and the early clock 0.95 x 378 ps, a 70 ps gap before
       skew. A 40 ps setup uncertainty on the forwarded clock would leave
       22 ps of the 62.
     - high
     - The write flops and the forwarded clock hang on one dedicated branch
       about 60 ps from the pin, and the forwarded clock leaves it through
       delay-matched clock buffers alone. The window is budgeted with the
       derate on the whole path that the partition's timing model takes at
       the top. The forwarded clock carries no uncertainty.
     - Partition: run r3, in which all 328 write pins meet the window at SS
       and FF, with a worst slack of +23.9 ps for setup and +19.0 ps for
       hold at SS. Top: sign-off timing of the top on the write ports and
       the lane skew table (make lane-skew), not yet run.
     - Met at the partition. Open at the top.
   * - R7
     - At a cut just east of bank 0, with each bank's four SRAMs side by
       side, about 1,260 to 1,420 wires cross. The 59 um band offers about
       1,275 horizontal tracks, or about 900 at a routable 70%.
     - high
     - The SRAM row is ordered by 64-bit slice, the NoC data pins stand above
       their slices, and the band height is set by a track count at every
       cut with at most 70% used. This gives about 70 um and a top of about
       1,180 x 131 um.
     - Cut-line track count in the top floorplan script, and top global
       routing with no overflow. Not yet run.
     - Open.
   * - R8
     - With a stream to channels 0 to 3 taking four of every five bus words,
       reads to idle channels 4 to 7 get the fifth word alone, at most 0.2
       beats per cycle.
     - medium
     - Each bus word carries a separate read lane with its own channel
       number.
     - Run test=partial: ``idle_read_beats_per_kcycle`` of at least 400 (530
       measured).
     - Fixed. The run passes. See O1.
   * - R9
     - With six reservations per channel, eight channels fill one beat per ns
       only if the round trip is at most 48 ns. The partition's own stages
       take 12 to 20 ns, and a read latency of 40 ns gives about 0.84 beats
       per cycle.
     - medium
     - The plan assumes a PHY read latency of at most 24 PHY cycles, for a
       round trip of about 45 ns. The Interface Specification states the
       read rate bound for longer latency.
     - Run test=partial: ``read_beats_per_kcycle`` of at least 950 at a
       latency of 24 PHY cycles, with bursts of four beats sent to the
       channels in turn (977 measured).
     - Fixed for the traffic that the Interface Specification, section 10.4,
       names. See O2.
   * - R10
     - Software programs a shorter refresh interval, then channel 2's dfi
       domain resets alone. The dfi copy returns to its reset values while
       the configuration unit holds the new set, and the channel issues on
       the wrong timing with no error. A core reset alone gives the reverse.
     - medium
     - The stored set stays in ``psb_cfg`` and is sent again after each
       reset of either domain. The channel reports ready only after the
       acknowledge.
     - Runs test=reset_dfi, test=reset_rd and test=reset_core: command
       spacing against the programmed set after the reset.
     - Fixed. All three runs pass.
   * - R11
     - ``core_rst_n`` asserts during a stream. Write commands already issued
       by the dfi side need their beats one write latency later, and a reset
       FIFO pointer returns an older beat with valid parity.
     - medium
     - A WR or PIM command leaves the partition in the same PHY cycle as its
       data beat, and the PHY applies the write latency, so no issued command
       lacks its data.
     - Runs test=reset_core and test=reset_dfi: each WR or PIM beat matched
       to its own address and data, none twice.
     - Fixed. Both runs pass.
   * - S1
     - A dfi edge just after beat 0 captures it at once. Beat 4, written four
       PHY cycles later, is read in the cycle its pointer arrives, with near
       zero slack. Jitter or a 300 ppm rate error ends a healthy stream with
       a false empty error.
     - high
     - The dfi side starts draining one PHY cycle after the synchronized
       write pointer first shows a beat, and overflow is detected on the dfi
       side.
     - Run test=phase: other dfi phases and a 300 ppm fast dfi_clk, with no
       gap and no sticky error.
     - Fixed. The run passes.
   * - S2
     - After an rd reset, reads waiting in the command FIFO behind a refresh
       are answered at the end of the drain window, then issue and return
       their beats to new reads.
     - high
     - The drain window starts only when the rd reset has ended, no older
       read remains in the command FIFO or issue stage, and the last such
       read has gone to the PHY.
     - Run test=reset_rd: a reset while reads wait behind a refresh, then new
       reads with their data compared.
     - Fixed. The run passes.
   * - S3
     - A reset asserted asynchronously into flops with synchronous reset can
       send a corrupt HBM command or leave FIFO pointers half cleared.
     - high
     - Assertion is synchronized as well as release, separately in each
       domain that uses the reset, and core_clk must run for at least 16
       cycles in reset.
     - Runs test=reset_core, test=reset_dfi and test=reset_rd: releases
       between clock edges, known opcodes and NOP during reset on the PHY
       pins.
     - Fixed. All three runs pass.
   * - S4
     - After a channel reset, error responses to queued reads and new reads
       overtake older reads of the same ID that are still at the PHY.
     - high
     - Queued reads, and new reads with an ID still outstanding at that
       channel, are answered only after the reads already at the PHY, in
       request order.
     - Runs test=reset_dfi and test=reset_rd: per-ID order of all responses
       through the reset.
     - Fixed. Both runs pass.
   * - S5
     - Descriptors with masks 0x0F and 0xFF are chained into one stream.
       Channels 4 to 7 never passed the start rule, so their FIFOs start
       mid-stream without a ready check or a read hold, and they underrun or
       lose writes.
     - high
     - Only descriptors with equal masks are chained. Where the mask changes,
       the last beat is marked and a new stream starts under the start rule.
     - Run test=refresh: a chain with masks 0xFF, 0x0F and 0xFF, with no beat
       lost or repeated.
     - Fixed. The run passes.
   * - S6
     - A staging write can change a row that a started replay has not read
       yet, and the start's write response says nothing about the bank.
     - high
     - A staging write to a bank waits until every descriptor of an earlier
       start that names the bank has made its last read, repeats included.
       The Interface Specification states the rule.
     - Run test=fence: a staging write to a bank that a started replay still
       reads, then a replay of the new data.
     - Fixed. The run passes.
   * - C1
     - The root's single output register is loaded by a registered pick.
       A beat picked in t is loaded at the end of t + 1, so the R channel
       carries one beat in two. Picking again in t + 1 on the guess that the
       beat leaves in t + 2 loses a beat, already counted as landed, when
       ``noc_rready`` is 0 in t + 2. Picking on ``noc_rready`` in the same
       cycle keeps the rate but drives the output gate, the credits of both
       halves and the ID table from the pin within about 520 ps.
     - high
     - A three-entry output FIFO with a registered pick and a registered
       count of used entries. ``noc_rready`` only advances the read
       pointer. The loop of pick, write and pop is three cycles, so three
       entries carry one beat per cycle.
     - Run test=rready: every source busy, ``noc_rready`` patterns 1; 1,0;
       1,1,0 and a long run of 0, with no loss, no repeat, per-ID order and
       the rate while ``noc_rready`` is 1.
     - Fixed. The run passes on the chain, with 994 beats per kcycle while
       ``noc_rready`` is 1 (``make return-bench``).
   * - C2
     - A local SLVERR answer for beat 0 of a burst to a channel at the end
       of its drain window waits in the root's local buffer while
       ``noc_rready`` is 0. The ID table does not count it, so beat 1 goes
       to the channel, returns through the west half and is picked first,
       and RLAST leaves ahead of beat 0. A staging read of ID x followed by
       a read of ID x to ``u_ch4`` does the same.
     - high
     - Local beats count in the ID table as a ninth source from their grant
       to their pick. The Interface Specification, section 8, states the
       rule.
     - Run test=rready of the read return bench, with ``noc_rready`` held at 0
       for 80 cycles: a staging read of
       ID x, then a read of ID x to channel 4, and a burst across the end of
       a drain window, each checking ID order and RLAST.
     - Fixed in the dispatch's ID table. Test=rready's 80-cycle hold with a
       staging read and a read of the same ID to channel 4 passes. The burst
       across the end of a drain window is in no run yet.
   * - O1
     - A stream runs to channels 0 to 3 when a read burst to channel 0
       reaches the head of the dispatch, where it is held for the stream.
       Read bursts to channels 4 to 7 that arrive after it wait behind it
       until the stream's last command, up to one refresh interval, although
       the Interface Specification, section 9.2, lets them use the read lane
       at full rate. Seen in the dispatch RTL, which takes a new burst only
       when the last beat of the current one has been sent.
     - medium
     - None yet. The dispatch takes bursts one at a time in arrival order
       (Interface Specification, section 8).
     - No run. Run test=partial sends its held reads after the idle-channel
       reads, so it does not show the case.
     - Open.
   * - O2
     - Reads of 16 beats sent to the eight channels in turn, at a latency of
       24 PHY cycles and with 16 queue entries, gave 850 beats per kcycle,
       where the plan expects the NoC to be filled. A burst that waits for
       its channel's queue credits holds every later burst at the dispatch
       head.
     - medium
     - The Interface Specification, section 10.4, now names the traffic
       behind the rate bound. With 24 queue entries a 16-beat burst fits the
       queue, but that has not been measured.
     - Run test=partial covers four-beat bursts only. The 16-beat case was
       run once with 16 entries and is not a run of the bench.
     - Open.
   * - O3
     - Channel 2 has reads of one ID at the PHY while ``noc_rready`` is 0.
       One beat is offered on ``rt_``, and the next has already passed the
       parity check into the check register, when ``phy2_dfi_rst_n`` (or
       ``phy2_rd_rst_n``) falls. The discard acts five core cycles later, on
       the read FIFO only, so the check register's beat is returned with
       OKAY, where the Interface Specification, section 12.2, says that
       beats captured before the reset are not returned.
     - high
     - The check register's data beat is turned into an SLVERR answer when
       the discard starts. The beat on the port is held by the port rules
       and returned, and section 12.2 now states that exception.
     - Run test=reset_return of the read return bench (dfi and rd reset,
       OKAY and SLVERR counts and per-ID order).
     - Fixed. The run passes; it failed on the partition before the fix.
   * - A1
     - Under ``t_refi`` 1560 and ``t_rfc`` 280, dfi resets of single
       channels leave the REFs of channels 1 to 7 at 193 to 1,362 dfi cycles
       after channel 0's. The refresh windows of the eight channels, each
       from 32 cycles before a REF to ``t_rfc`` after it, then cover the whole
       interval, and a START to all channels never finds them all ready.
     - high
     - A start that has waited 2,048 core cycles sends an ALIGN to every
       channel of its mask. Each channel issues it as a REF once its current
       command has issued, or drops it when a REF left within ``t_rfc``, so
       the intervals line up within ``t_rfc``. The Interface Specification,
       sections 9.2 and 10.3, states the rule.
     - Run test=reset_dfi: the REF offsets after the resets are measured,
       and the START, a staging write and a read must finish within 3,000
       core cycles with REFs ``t_rfc`` to ``t_refi`` + 1 cycles apart.
     - Fixed. The run passes.
   * - A2
     - A TIMING set with ``t_refi`` at or below ``t_rfc`` hangs the reads of
       the channel, and one below ``t_rfc`` + 64 cuts streams. Below
       2 x ``t_rfc`` + 64, channels whose REFs an ALIGN has lined up within
       ``t_rfc`` share a window of less than 32 cycles in each interval, or
       none.
     - high
     - The configuration unit answers a TIMING packet with ``t_refi`` below
       2 x ``t_rfc`` + 64 with SLVERR and changes no set (Interface
       Specification, section 6.1). The HBM3 interval at twice the rate,
       1,560 cycles at a ``t_rfc`` of 280, lies above the bound.
     - Run test=refresh: sets with ``t_refi`` 7 at ``t_rfc`` 97 and 94 at
       ``t_rfc`` 46 are refused, and the set at the bound (``t_refi`` 156)
       is taken and carries 16 streams with no beat lost.
     - Fixed. The run passes.
   * - A3
     - A partition with ``CMDQ_DEPTH`` at 12 gets reads in core cycles n to
       n + 2, a MODE in n + 3, an ALIGN in n + 4 and a read in n + 6. The
       last read leaves the queue as soon as the MODE has, ahead of the
       ALIGN. The ALIGN waits for the count of reads that have left to equal
       the count of reads older than it, which happens again only when the
       count wraps round in a cycle in which no read leaves. Its REF never
       issues, its credit never returns and ``st_ready`` stays 0. Any entry
       that newer reads pass (WR, PIM or ALIGN) can meet the same test.
     - high
     - Each order entry of the command queue keeps a flag that is set when
       the count of reads that have left reaches its own count, and the entry
       at the head waits for that flag. At most ``CMDQ_DEPTH`` older reads
       lie between the two counts, so the equality is not missed, and the
       flag holds however far newer reads run ahead. Newer reads still pass
       an ALIGN, and the Interface Specification, section 11, states the
       order of a read and an ALIGN.
     - The bench run align_order.
     - Fixed in the command queue.
