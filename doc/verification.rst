Pyrope-PSB Top-Level Testbench
==============================

1. Testbench
============

The testbench ``psb_tb`` holds the design once, as ``dut`` (``psb_top`` with
its eight partitions), and drives it only at its ports. It was written from
the interface specification, the Architecture Plan and the Design Review of
the Architecture Plan, not from the RTL. Every check is made in the bench
itself, and a run ends with ``BENCH PASS`` only when none failed. The bench
has the following parts.

===========================  ===============================================================
File                         Content
===========================  ===============================================================
``tb/psb_tb.sv``             clocks and resets, the design, case-program runner, timed actions
``tb/psb_noc_manager.sv``    AXI4 manager of the NoC port and scoreboard of B and R beats
``tb/psb_phy_model.sv``      one PHY pseudo-channel: clocks, resets, command checks, HBM memory
``tb/psb_bench_pkg.sv``      record layouts, shared settings and counters, beat format
``tb/runs.txt``              plusargs of the twelve runs
``tb/psb_channel_tb.sv``     partition bench: one ``psb_channel`` driven at its own ports
``tests/gen_cases.py``       writes the case files from the reference model
``tests/cases/*``            generated case programs and expected PHY commands
===========================  ===============================================================

The bench reads case files with ``$readmemh`` and writes none. It uses no DPI,
overrides no parameter and makes no hierarchical reference into ``dut``.

The read return bench is the same top compiled with ``RETURN_RUNS`` defined.
It adds three runs (section 4) with the checks of sections 3.4 and 3.5. Its
only references into ``dut`` are the ``rt_`` pins of the eight partitions, the
read enables and data of the four staging banks and the input of each
channel's write FIFO. It is not a sign-off bench, because the main bench may
have twelve runs and no reference into ``dut``, and the sign-off command's
mutant build flattens the partitions, so their pins have no name there.
``make return-bench`` runs it in the simulator on the RTL, one process a run,
and fails unless each run ends with ``BENCH PASS``. It is part of
``make checks`` and of continuous integration.

The partition bench (``tb/psb_channel_tb.sv``) holds one ``psb_channel`` as
``dut`` with one PHY model (``psb_phy_model``, channel 0), and drives its
broadcast command and read lanes directly. It plays the top's part for the
credits, the timing set and ``rt_grant``, which it never gives in two
consecutive cycles. It exists because the top's sequencer sends an ALIGN only
while the dispatch holds reads to the channel, so some orders of requests at
a partition cannot be produced from the ports of ``psb_top``. It keeps the
partition at its own ``CMDQ_DEPTH`` of 24 and overrides no parameter. The
main bench already has the twelve runs that the sign-off command allows, so
the partition's sign-off configuration names this bench as an extra bench,
with its one run ``test=align_order`` (section 4). Its ``coverage`` and
``mutants`` checks build and run it, and the ``bench`` check does not.
Both require the run to pass, and the coverage check was seen to fail with
it (section 6.1).

The skid buffer bench (``tb/psb_skid_tb.sv``, ``make skid-bench``) holds
the two forms of ``psb_skid_fifo`` side by side, since the write skid
buffer took the ring form after the freeze (Design Plan, section 14) and
the main bench reaches it only through the NoC write traffic of its runs.
Both forms take the same random pushes and pops over 200,000 cycles, with a
reset about every 5,000, and must agree on ``in_ready`` and ``out_valid`` at
every edge and on ``out_data`` whenever ``out_valid`` is 1; a scoreboard
checks that the ring gives out each accepted word once and in order. The
runs on the RTL of commits 638d214 and c4c3492 pass (88,447 pushes,
88,397 pops, 52 resets each).
Built with ``SKID_DEFINES=-DSKID_BAD``, where the ring sees the consumer's
ready one cycle late, it fails with 162,281 errors, as it must. It is part
of continuous integration.

2. Clocks and Resets
====================

``core_clk`` has the period given by ``+period_ns`` (1.0 ns in every run).
Each PHY model drives its own ``phyN_dfi_clk`` and ``phyN_rd_clk`` at 1.25
times that period. Every channel has its own dfi phase and its own rd phase,
and both change from run to run, so the three domains of a channel meet in a
different phase relation in each run. The phases, and the launch time of read
data, lie on a grid of 125 ps offset by 62.5 ps, which ``core_clk`` edges
never meet. The grid keeps the number of distinct event times low, because
each one costs a full evaluation of the design. It made the runs three times
faster. In ``test=phase`` the dfi clocks run 300 ppm fast, later 300 ppm
slow, and leave the grid. Channel 0's dfi clock is disturbed in two runs. In
``test=stall`` it runs at the core period for 24 cycles, and in
``test=phase`` one of its cycles is stretched by 1.0 ns. In ``test=stall``
channel 2's dfi clock also stops, and its PHY model asserts
``phy2_dfi_rst_n`` while the clock is stopped, without waiting for an edge.
``scan_clk``, ``scan_en``, ``test_mode`` and ``scan_in`` stay at 0.

``core_rst_n`` is held low for 20 core cycles and each PHY reset for 20 or 22
cycles of its own clock. Every release falls between clock edges. Read data
from a PHY model changes 125 to 500 ps after each ``phyN_rd_clk`` rising edge,
at a time chosen per run, and a PHY answers each RD after the run's read
latency of 8 to 24 PHY cycles.

Each run has a watchdog budget in core cycles, about a quarter above the
run's length (section 6.1). The budgets of ``test=stall``, ``test=refresh``,
``test=reset_core`` and ``test=reset_dfi`` also cover the bounded waits of
their last steps on a hung design. A run that reaches it fails. The budgets
keep a hung mutant from holding the mutant check for long.

3. Checks
=========

3.1 NoC Port
------------

The manager sends AW, W and AR requests from queues and holds each request
valid until it is taken. It keeps one queue of expected beats for each ID,
filled when the AR handshake takes place, so beats of different IDs may
interleave while each ID keeps its order. Each R beat is compared for RLAST,
RRESP and, on OKAY, the data under a compare mask. An R or B beat with no
open transaction fails. The manager also checks the AXI rule that a response
held without ready keeps its payload. Where a run allows SLVERR in place of
an OKAY beat, as after a reset, the data of every OKAY beat is still compared.

While ``core_rst_n`` has been low for four cycles or more, any
``noc_awready``, ``noc_wready`` or ``noc_arready`` fails the run. When it
rises, open transactions are forgotten, and a later response to one of them
fails as unexpected.

3.2 PHY Pins
------------

Each PHY model samples ``phyN_cmd`` and ``phyN_wdata`` at the falling edge of
``phyN_dfi_clk_fwd``, so the forwarded clock must run, and its cycle count is
compared with that of ``phyN_dfi_clk`` at the end of every run. Every command
is checked as follows:

- the opcode is known, bits 27:25 are 0, a NOP is all zeros, and
  ``phyN_wdata`` is 0 unless the command is WR or PIM,
- a WR or PIM beat has correct parity and equals the expected command of the
  case file (opcode, operation, address and all 288 bits),
- the spacing from the last RD, WR or PIM and PIM meets the timing set that
  the bench last wrote to that channel, and every command, REF and MRS
  included, stands at least t_rfc after the last REF,
- no command other than NOP appears once ``phyN_dfi_rst_n`` has been low for
  four cycles,
- no RD appears between two beats of one stream, and a gap between two beats
  of one stream contains a REF,
- an RD that the case file marks as sent after a MODE's response follows the
  channel's next MRS.

The interface specification gives the timing values as minimum spacings
(section 10.3) and does not promise that a waiting command issues at the
minimum, so the spacing checks are minimums only. What the specification does
promise at the ports, the read rates of section 10.4, is measured in
``test=partial``.

The expected commands of an undisturbed channel are matched in order. For a
channel that a reset or a stopped clock takes out of a stream, they are
matched by address, so that each beat must still carry its own data and no
beat may appear twice. The gap checks still apply to the streams that such a
channel is expected to take whole. Where a step ends a stream early on a
channel, the bench marks the stream as cut there, and any later command of
it fails as out of place. After a dfi reset that the PHY asserts with the
clock stopped, the mark is set once the clock has run four cycles in the
reset, because ``phyN_cmd`` is not defined until the reset has acted
(Interface Specification, section 9.5). Each PHY model keeps its channel's
HBM memory, which starts with the reference model's initial contents, applies
WR and PIM commands as the reference model does and answers each RD with one
beat after the run's read latency.

Some steps also watch the refresh interval of every channel. A REF must then
stand within given bounds of the previous one, and a missing REF is reported
once it is overdue. A REF may come early when the sequencer asks the channels
of a held stream start to refresh together (Interface Specification,
sections 9.2 and 10.3), so REFs stand at most t_refi + 1 cycles apart and no
longer exactly. ``test=reset_dfi`` holds them to t_rfc to t_refi + 1 cycles
while a start waits for that request. ``test=reset_core`` still holds them to
exactly t_refi + 1 cycles, because no stream start waits there long enough
for the request.

3.3 Case Files
--------------

``tests/gen_cases.py`` drives the reference model through the same sequence
as the bench and writes, for each run, a program of NoC steps with expected
responses (``NAME.steps``) and the expected WR, PIM and MRS commands of each
channel (``NAME.phy``). Where the model allows more than one outcome, the bits
that differ are left out of the compare. The case files must be written again
after any change to the generator or the model::

    python3 tests/gen_cases.py

A missing or truncated case file fails the run.

3.4 Partition Return Ports
--------------------------

The bench watches ``rt_valid`` and ``rt_grant`` at the pins of ``u_ch0`` to
``u_ch7`` (Interface Specification, section 3.4) in every run of the read
return bench and checks the following:

- ``rt_grant`` of a channel is never 1 in two consecutive cycles,
- each transfer (``rt_valid`` and ``rt_grant`` both 1) is counted per channel,
- the wait of each beat is timed, from the first cycle in which it stands
  offered to the cycle of its grant.

A beat stands offered from the cycle in which ``rt_valid`` rises, or from the
second cycle after the previous transfer while ``rt_valid`` stays 1, because
the port still shows the old beat in the cycle after a transfer. A wait is
counted only if ``noc_rready`` was 1 in each of its cycles. The Design Plan
(section 2.4.3) bounds it at 32 core cycles, and ``test=return_wait`` fails
above that bound. Counted from the cycle of the previous transfer instead, a
wait is two cycles longer.

The NoC manager can also drive ``noc_rready`` in fixed patterns (alternating,
runs of given length at 0 and 1, and a random pattern at a given percentage
from its own xorshift register with a fixed seed), so that these runs see the
same pattern in every simulator.

3.5 Broadcast Latency
---------------------

In ``test=return_wait`` the read return bench also times the broadcast bus
(Design Plan, section 4.2). At the falling edge before each rising edge of
``core_clk`` it notes every staging bank read (a slice enabled and none
written) and every write into each channel's write FIFO, and pairs each beat
with its staging read by data. The latency is counted in core cycles from the
edge on which the staging SRAM captures the read address to the edge of the
write FIFO write. The run fails when a beat takes more than seven cycles or
reaches two channels on different edges. The plusarg ``+latency_shift=N``
moves channel 7's write edges N cycles later, so that the check can be seen
to fail.

4. Runs
=======

The table lists the twelve runs of the main bench, followed by the three of
the read return bench and the run of the partition bench. Each row names the
review findings that the run covers (R1 to R11 from the design review, S1 to
S6 from the second review, C1 and C2 from the review of the read return
chain). For the later steps of six runs it also names the sections of the
Interface Specification (IS) or the Design Plan (DP) whose rules they test.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Run
     - Checks
     - Covers
     - Figures
   * - ``test=staging``
     - Staging writes and reads with whole beats and slice strobes, bursts up
       to a 4 KB line, DECERR for the HBM and unmapped windows, SLVERR for a
       bad size, burst type or packet opcode with no effect, configuration
       bursts, an MRS to channels 0 and 7, status rows 0 to 10 and 255.
     - none
     - none
   * - ``test=reads``
     - HBM reads on every channel, two IDs moving across channels, per-ID
       order, RLAST, interleave between IDs, high address bits, random R
       back-pressure, and a START swept across a read on the read lane.
       Then, with R held, a 16-beat burst fills the return path and fifteen
       single-beat reads of new IDs fill the ID table. Each of them must
       reach its PHY, and the read of a seventeenth ID must not. Once R runs
       again every ID reads at another channel. Last, ID 0x14 takes the third
       ID table entry with 16 beats at channel 6, and after bursts of two
       other IDs a read of it at channel 1 must wait for all 16 beats.
     - R2, IS 8, 11
     - none
   * - ``test=fence``
     - A PIM start to channel 3 while reads keep it busy, a fence, and a read
       after the fence response that must see the new data. A mode change as
       a fence. A read against a queued PIM without a fence. Two TIMING
       packets to channel 0 in one burst, the second with a t_ccd of 15, and
       reads held to the second set. A start to channel 0 while six of its
       reads wait out that t_ccd in the command FIFO, which the stream must
       not overtake. A FENCE in each of the 24 queue slots of channel 0, each
       behind a read that waits for it, swept twice so that every slot sees
       both parities of the read count. Six reads under a t_ccd of 15, a
       TIMING, a FENCE, two reads and a MODE to channel 0, then a read that
       must reach the PHY after the MRS. A staging write to a bank that a
       started replay still reads, and a replay of the new data.
     - R4, S6, IS 10.3, 11
     - none
   * - ``test=workload``
     - A chained WR and PIM stream of 2,048 beats to all channels with no
       gap, equal first-beat time on all channels within one PHY cycle, and
       every beat compared.
     - R1
     - ``replay_beats_per_kcycle``, ``stream_first_ns``, ``stream_last_ns``
   * - ``test=phase``
     - A stream of 1,024 beats with other dfi phases and a dfi clock 300 ppm
       fast, with no gap and no sticky error. Halfway through, one dfi clock
       cycle of channel 0 is stretched by 1.0 ns. This is the level drift of a
       300 ppm slow clock over the longest stream (0.94 beats, Design Plan,
       section 4.3), taken at once, and the stream must absorb it. Then a
       stream of 400 beats runs with the dfi clocks of channels 3 and 6 3%
       slow, and each of them must end it with its sticky error after an
       unbroken prefix and issue none of it later. Last, every dfi clock runs
       300 ppm slow under the default timing set while a PIM chain of 256
       beats repeated 64 times runs to all channels. Refresh breaks cut it
       into streams of about one interval. Every beat must reach every
       channel in order, every gap must hold a REF, and no sticky error may be
       set.
     - R1, S1, IS 9.4, 9.5, 11
     - none
   * - ``test=stall``
     - Channel 5's dfi clock stops for 12 cycles in a stream, and in the same
       stream channel 0's runs at the core period for 24 cycles, so its write
       FIFO runs dry. In a second stream of 128 beats the dfi clocks of the
       other seven channels stop together for 12 cycles, 80 beats in, so each of them drops about 40
       beats, more than its queue credits. Each stalled channel sets its own
       sticky error bit, its beats stay correct and the unstalled channels
       finish the stream. After a clear, every channel rejoins a third
       stream and then serves a read of 30 beats, more than its credits.
       Last, channel 2's dfi clock stops in a stream of 512 beats once 12
       beats have reached its PHY. Its PHY asserts the dfi reset 250 core
       cycles later, runs the clock again 5 core cycles after that and
       releases the reset after 16 of its cycles. Channel 2 must set its
       sticky error bit, and its beats must be correct and not repeated,
       with none of the stream once the reset has acted. The other channels
       finish the stream, and after a clear channel 2 rejoins the next one.
       The same stop and reset then come in a stream of 64 beats, 6 beats
       before its end, when two beats are still to be written into channel
       2's write FIFO and no write is refused. Only the beats left unread for
       16 core cycles can end that stream. The same checks of the error bit,
       the beats and the other channels apply, and after a clear channel 2
       must report ready.
     - R1, IS 9.5
     - none
   * - ``test=refresh``
     - A refresh interval of 400 PHY cycles inside a chain of three
       descriptors with masks ``0xFF``, ``0x0F`` and ``0xFF``. Every stream
       gap holds a REF on every masked channel, and no beat is lost or
       repeated. Then, with ``t_refi`` at 192 and ``t_rfc`` at 64, a
       four-beat stream to each channel alone is started as soon as status
       row 0 shows that channel's refresh due. Its first WR must follow the
       REF by at least ``t_rfc``, and the stream must end without an error.
       TIMING sets with ``t_refi`` at 11, 1 and 32 and ``t_rfc`` at 1 must
       be answered SLVERR, and each is followed by a START of five PIM beats
       to mask ``0xEC`` and a staging write to the bank it reads, which must
       both finish within 600 cycles under the set in force. A TIMING to
       channel 4 with ``t_refi`` 7 and ``t_rfc`` 97 must be answered SLVERR,
       and 20 reads to channel 4 must then finish within 1,000 cycles. Last,
       a set with ``t_refi`` 94 and ``t_rfc`` 46 must be answered SLVERR and
       the set at the bound, ``t_refi`` 156, is taken. Sixteen streams of 4
       to 200 beats to all channels then start at random times, with no
       beat lost and no sticky error.
     - R3, S5, IS 6.1, 9.2, 10.3
     - none
   * - ``test=partial``
     - Reads to channels 4 to 7 during a stream to channels 0 to 3, held
       reads to channels 0 and 2, then reads of four beats in turn on all
       channels at a latency of 24 PHY cycles.
     - R2, R8, R9
     - ``idle_read_beats_per_kcycle``, ``read_beats_per_kcycle``
   * - ``test=reset_core``
     - A core reset with reads at the PHY of channel 6 and a stream to
       channels 0 to 3, a status read held through the reset, an HBM read in
       the first cycle after it, then recovery and a new stream. A core reset
       while reads to channel 0 wait out t_rfc in its command FIFO, after
       which only NOP and REF may reach its PHY until new reads are sent.
       Last, every
       channel's REFs must stay t_refi + 1 (301) PHY cycles apart through a
       core reset of 16 cycles, asserted 4 to 18 PHY cycles before they fall
       due, and through one of 1,000 cycles in a stream to channels 0 to 3,
       during which only NOP and REF may reach a PHY.
     - R5, R10, R11, S3, IS 10.3, 12.1, 12.2
     - none
   * - ``test=reset_dfi``
     - A dfi reset of channel 2 with reads at its PHY while the other
       channels stream, then one in a stream of channel 2, each followed by
       a read in the first cycle after it. Command spacing under a
       non-default timing set afterwards. Last, under ``t_refi`` 1560 and
       ``t_rfc`` 280, dfi resets of channels 1 to 7 place their REFs 193,
       388, 582, 778, 973, 1,168 and 1,362 dfi cycles after channel 0's, as
       measured at the PHY models, so that in every cycle some channel
       withdraws ``st_ready``. A START of 32 beats to all channels, a
       staging write to its bank and a read of channel 5 must then finish
       within 3,000 core cycles of the START, with REFs t_rfc to t_refi + 1
       cycles apart.
     - R5, R10, R11, S3, S4, IS 9.2, 10.3
     - none
   * - ``test=reset_rd``
     - As ``test=reset_dfi`` for the rd domain of channel 6, plus a reset
       while reads wait in the command FIFO behind a refresh.
     - R5, R10, S2, S3, S4
     - none
   * - ``test=parity``
     - A read beat with a data bit flipped, one with a parity bit flipped and
       one with ``phy_rvalid`` at 01 each give SLVERR and one count in the
       channel's parity error count, which a clear resets.
     - none
     - none
   * - ``test=rready``
     - All eight channels read their own IDs in bursts of four, while four
       more IDs move over channels of both halves and over staging and
       status reads. ``noc_rready`` follows the patterns 1,0; 1,1,0; 48
       cycles at 0 and 12 at 1; and random at 50%. Then ``noc_rready`` is
       held at 0 for 80 cycles after a staging read of one ID and a read of
       the same ID to channel 4. Every beat is compared for data, RRESP,
       RLAST and per-ID order, and R must hold its payload while
       ``noc_rready`` is 0. Last, 512 beats on all channels with
       ``noc_rready`` held at 1 give the R rate.
     - C1, C2
     - ``r_beats_per_kcycle``
   * - ``test=return_wait``
     - Bursts of four beats to all eight channels at full rate, with a
       status read after every second round and ``noc_rready`` at 1. The
       longest wait of a beat at each channel's ``rt_`` port must be within
       32 core cycles, with at least 90 beats timed per channel. Last, a
       stream of 256 WR beats goes to all eight channels, and the broadcast
       latency of each beat must meet section 3.5.
     - DP 2.4.3, 4.2
     - ``return_wait_cycles``, ``broadcast_latency_cycles``
   * - ``test=reset_return``
     - One ID moves over channel 2, channel 5, status and staging reads,
       with ``noc_rready`` random at 60%. A last burst of 16 beats goes to
       channel 2. R is held until a beat of that burst has been taken into
       the return path, and a dfi reset of channel 2 follows, later an rd
       reset. The burst must be answered OKAY for every beat taken before
       the reset, SLVERR from the first beat not yet offered, and with no
       OKAY after a SLVERR. Reads to channel 2 during the reset and in the
       first cycle after it get SLVERR. The ID then reads channel 5 and a
       status row, which must follow the error answers, and channel 2 again
       after recovery.
     - R5
     - none
   * - ``test=align_order``
     - Partition bench, default timing set acknowledged, channel idle. Reads
       on the read lane in cycles n, n + 1 and n + 2, a MODE on the command
       lane in n + 3, an ALIGN in n + 4 and a read in n + 6. The ALIGN must
       issue a REF, since none left within t_rfc before it, every one of the
       six credits must return, the MRS and all four read beats must come,
       and ``st_ready`` must return. Then 40 rounds, each started on an idle
       channel, of 4 to 12 requests drawn from reads, FENCE, TIMING (the
       default set), MODE and ALIGN by the bench's own xorshift generator
       (``+seed``, 1 by default), one lane or both in a cycle. Each round
       must settle in the same way within its bound, and a round with an
       ALIGN must see a REF. A step that does not settle is ended with a core
       reset, and the next step starts on an idle channel again.
     - IS 3.5, 9.2, 10.3
     - none

The replay rate is the lowest over the channels of 1000 x N / T, with N the
beats of the stream and T the core cycles from its first to its last beat at
the PHY pins, and it must be at least 800. The read rates count the beats of
the run's own IDs on the R channel, from the first beat to the last.
``idle_read_beats_per_kcycle`` must be at least 400, against 533 for six
reservations per 45 ns round trip on four channels and 200 for the free slot
alone. ``read_beats_per_kcycle`` must be at least 950, because eight channels
fill the NoC's one beat per cycle at that latency. ``stream_first_ns`` and
``stream_last_ns`` bound the workload stream for the power window.
``r_beats_per_kcycle`` counts the beats of the last 512 reads of
``test=rready`` in the same way and must be at least 950, as for
``read_beats_per_kcycle``. ``return_wait_cycles`` is the longest wait of
section 3.4 over all channels of ``test=return_wait``, and
``broadcast_latency_cycles`` the longest latency of section 3.5 over all its
beats and channels.

In ``test=reset_dfi`` the bound of 3,000 core cycles for the START, the
staging write and the read follows from the refresh alignment (Interface
Specification, sections 9.2 and 10.3). The sequencer holds the start for
2,048 core cycles before it asks every channel of the mask to refresh, and
the stream can start once t_rfc (280 PHY cycles, 350 core cycles) has passed
after those REFs. The stream of 32 beats, the write and the read take under
200 cycles, which leaves about 400 cycles for the request through the command
queues and for the ready reports. Each dfi reset is released 57 PHY cycles
ahead of the wanted REF offset, the time that was measured from a release
until the set that the top sends again restarts the interval. The run notes
the offsets it finds and fails if any cycle of the interval lies outside
every channel's window, from 32 cycles before its REF to t_rfc after it.

In ``test=align_order`` a step has settled when every credit has returned,
every read beat has been taken, every MRS of the step has issued and
``st_ready`` is 1. Its bound in core cycles is 200 + 400 x (A + 1) + 40 x C,
for A ALIGN commands and C requests in the step. Each REF that the step can
cause (one for each ALIGN and one that falls due) stops the channel for
t_rfc, 350 core cycles under the default set, and 50 cycles are added for
its report. A request is given 40 cycles, enough for an MRS that waits for
the beats of older reads at a read latency of 24 PHY cycles, and the last
200 cycles cover the crossings and the ready report. The bound serves to
find a hang, and it does not measure latency. Because a step starts only on
``st_ready``, at least t_rfc has passed since the last REF, so the first
ALIGN of a step is never dropped.

A step of ``test=refresh`` or ``test=reset_dfi`` that finds the design hung
fails at its bound and ends the hang with a core reset, so that the steps
after it still run.

In ``test=reset_return`` the beat that stands on the ``rt_`` port of channel 2
when the reset comes may be answered either way. The port must hold it until
it is taken (Interface Specification, section 3.4), while a reset discards
captured beats (section 12.2). Every later beat of the burst must be SLVERR,
because the channel returns no data beat from the start of the reset to the
end of its drain window (section 12.3).

5. Murphi Counterexamples
=========================

Each counterexample of the protocol models is a step sequence in one of the
runs, as the next table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Counterexample
     - Run
     - Step
   * - ``murphi_dispatch_error_early``
     - ``test=reset_dfi``, ``test=reset_rd``
     - A read of an ID still open at another channel, sent during the reset.
   * - ``murphi_drain_early``
     - ``test=reset_core``, ``test=reset_rd``
     - A reset while reads wait behind a REF with a t_rfc of 80 cycles.
   * - ``murphi_errors_early``
     - ``test=reset_dfi``
     - A burst split between the PHY and the queue, then reads once ``st_reset`` falls.
   * - ``murphi_fence_early``
     - ``test=fence``
     - START and FENCE sent back to back while channel 0 is busy.
   * - ``murphi_no_id_wait``
     - ``test=reads``
     - One ID moving over channels 0, 3, 0, 7 and 5, and over all eight.
   * - ``murphi_pim_passes_read``
     - none
     - Not reachable from the ports of ``psb_top``.
   * - ``murphi_reserve_at_push``
     - ``test=reads``
     - Seven single-beat reads to channel 2, with the reads at the PHY held to six.
   * - ``murphi_sample_early``
     - ``test=reads``
     - A read and a START to channel 1, at offsets of -2 to 4 cycles.
   * - ``murphi_staging_early``
     - ``test=fence``
     - A staging write right after a START that waits for a busy channel.
   * - ``murphi_timing_no_ack``
     - ``test=fence``
     - TIMING with a t_ccd of 7, FENCE, then reads held to the new spacing.
   * - ``murphi_timing_waits_fifo``
     - ``test=reset_core``, ``test=reset_dfi``, ``test=reset_rd``
     - Reads of two IDs as soon as ``st_reset`` falls.

``murphi_pim_passes_read`` needs a PIM entry younger than a queued read, which
the ports of ``psb_top`` cannot produce, because a stream starts only on an
empty queue. It is covered by no run of this bench.

6. Results
==========

6.1 Runs
--------

The runs were made by the ``bench`` check of the partition's whole sign-off,
run r11, on the RTL of commit 6e894d5 and the bench of commit 0438571, with
``CMDQ_DEPTH`` at 24 (Verilator 5.046). All twelve runs ended with
``BENCH PASS``. The next table gives the result of each run, with its
length, the wall time that the run reports and its watchdog budget.

====================  ======  ===========  ========  ======  ======================================================================
Run                   Result  Core cycles  Time (s)  Budget  Figures
====================  ======  ===========  ========  ======  ======================================================================
``test=staging``      pass    632          0.07      1,000
``test=reads``        pass    2,656        0.32      3,300
``test=fence``        pass    3,324        0.39      4,200
``test=workload``     pass    2,866        0.34      3,700   ``replay_beats_per_kcycle`` 800
``test=phase``        pass    25,572       5.00      32,000
``test=stall``        pass    2,793        0.32      4,000
``test=refresh``      pass    11,474       1.47      16,000
``test=partial``      pass    1,893        0.22      2,500   ``idle_read_beats_per_kcycle`` 543, ``read_beats_per_kcycle`` 975
``test=reset_core``   pass    3,956        0.41      11,000
``test=reset_dfi``    pass    9,619        0.99      12,000
``test=reset_rd``     pass    2,627        0.35      3,400
``test=parity``       pass    349          0.07      600
====================  ======  ===========  ========  ======  ======================================================================

The twelve runs take 10.0 s together, against the sign-off command's limit
of 40 s. In ``test=phase`` every channel took the 16,384 beats of the chain
at 300 ppm slow whole, in seven streams cut by six refresh breaks, and in its
last step the slow channels ended the stream with the sticky error after 46
and 50 of its 400 beats, none out of place. In ``test=refresh`` the refused
sets left the stream and the staging write to finish in 37, 148 and 37
cycles for ``t_refi`` at 11, 1 and 32, and the 20 reads after the refused
set with ``t_refi`` 7 in 235 cycles. In ``test=reset_dfi`` the REFs of the
eight channels stood 0, 193, 388, 583, 779, 974, 1,168 and 1,362 cycles
after channel 0's, and the stream, the staging write and the read behind
it finished 2,472 cycles after the START. The workload stream lasts from
245 ns to 2,806 ns. With 2,048 beats its rate is 800 x 2048 / 2047, which
rounds down to 800.

The second stop of ``test=stall``, 6 beats before the end of a stream, was
added after run r11. In a run of the ``design`` and ``bench`` checks on the
RTL of commit 82552f7, which is the RTL of r11, all twelve runs ended with
``BENCH PASS``. ``test=stall`` then took 3,284 core cycles and 0.58 s against
its new budget of 4,100, and the twelve runs took 11.1 s together. The other
runs' lengths did not change, and the table above keeps the figures of r11. A
copy of that RTL with ``core_stalled`` held at 0 in ``psb_wr_fifo.sv``, so
that beats left unread never end a stream, passed every run of the bench
before this step. With the step, ``test=stall`` failed at 3,728.5 ns with
``status row 0 reads ...00ff, expected ...0400 under mask ...ff00``, because
channel 2 never set its sticky error bit.

On the RTL of commit 1721af5, before the mends, the new steps failed as
follows: ``test=phase`` with ``ch1: command 3 op 5a addr 1940f34, expected
3 op 5a addr 1940f23 (entry 5300), beat differs``, ``test=stall`` with the
sticky error bit of channel 2 never set, ``test=reset_dfi`` with none of the
stream's WRs issued 3,000 cycles after its START, and ``test=refresh`` with
``bresp 0, expected 2`` for the sets below the bound.

The three read return runs were added for the return chain of the Design
Plan, section 2.4. They were first run on the star-shaped return (commit
``b689cc1``), then on the chain (commit ``611c1cb`` and later), as the next
table shows. On the chain the runs are made by ``make return-bench``.

========================  =============  ==========  ===============================
Run                       Star return    Chain       Figures on the chain
========================  =============  ==========  ===============================
``test=rready``           pass           pass        ``r_beats_per_kcycle`` 994
``test=return_wait``      pass           pass        ``return_wait_cycles`` 5,
                                                     ``broadcast_latency_cycles`` 6
``test=reset_return``     fail           pass
========================  =============  ==========  ===============================

On the star return the longest wait at an ``rt_`` port was 3 or 4 cycles on
every channel, with 96 beats timed per channel; on the chain it is 5, against
the bound of 16 of the Design Plan, section 2.4.3. ``test=reset_return``
failed on both resets with the same outcome. Two beats of the burst had been
taken when the reset began and one more stood on the port, but four were
answered OKAY and twelve SLVERR::

    note 646.863 ns: dfi reset of ch2 with R held, 2 beats of the burst taken, 1 reads at its PHY
    note 947.520 ns: dfi reset: burst answered with 4 OKAY, then 12 SLVERR
    BENCH FAIL 947.520 ns: dfi reset: 4 beats of the burst OKAY, 2 to 3 expected
    BENCH FAIL 1862.520 ns: rd reset: 4 beats of the burst OKAY, 2 to 3 expected

The fourth beat had been loaded into the check register of ``psb_ch_egress``
4.3 ns before the pin fell and waited there behind the beat on the port. The
discard stopped only loads into the check register. The partition now turns a
data beat in its check register into an SLVERR answer when the discard
starts (Design Review, item O3), and the run passes on both resets.

The broadcast latency was added to ``test=return_wait`` in commit 988320b. On
the RTL of commit d2b517c each of its 256 beats reached the write FIFOs of all
eight channels six core cycles after its staging read::

    return-bench return_wait: FIGURE broadcast_latency_cycles 6
    note 1430.520 ns: broadcast latency 6 to 6 core cycles over 256 beats per channel

The check was seen to fail with ``+latency_shift=1``, on every beat, and with
``+latency_shift=2`` also on the bound of seven cycles::

    BENCH FAIL 1055.020 ns: staging read of cycle 1050 reached the write FIFO of ch0 at cycle 1056 and of ch7 at 1057
    BENCH FAIL 1055.020 ns: ch7: beat written to the write FIFO 8 cycles after its staging read, at most 7 allowed

The new checks were seen to fail on bad input, each on a copy of the RTL or
of the bench outside the repository, in the simulator, as the next table
shows.

====================================================  =====================  =============================================================
Change in the copy                                    Run                    First failure
====================================================  =====================  =============================================================
``psb_return`` may grant a channel in the next cycle  ``test=return_wait``   ``ch0: rt_grant at 1 in two consecutive cycles``
``psb_return`` reloads its output while R is held     ``test=rready``        ``R channel dropped or changed a beat before rready``
``psb_return`` flips data bit 0 of every last beat    ``test=rready``        ``status row 0 reads ...fe``, then ``rid 32: rdata ...``
``psb_return`` reloads its output only when empty     ``test=rready``        ``R rate 500 beats per kcycle with noc_rready at 1``
Wait bound set to 3 in the bench                      ``test=return_wait``   ``a beat waited 4 cycles for rt_grant, the bound is 3``
One SLVERR of the burst logged as OKAY in the bench   ``test=reset_return``  ``dfi reset: beat 14 of the burst answered 0 after an error``
====================================================  =====================  =============================================================

The burst across the end of a drain window that the Design Review names for
C2 is not yet in any run.

The bench was seen to fail on bad input. A flipped bit in one expected beat
of ``workload.phy`` failed ``test=workload`` on every channel at that beat. A
``staging.steps`` cut after 100 lines failed ``test=staging`` as truncated.
A copy of the RTL whose input stage inverts one parity bit failed
``test=workload`` at its first beat on the parity and beat checks. Each
check added for mutants of earlier draws of the top was seen to fail on the
mutant that it answers: the ID table count on mutants 12 and 105, the sticky
error compare on mutant 20, the stall after dropped beats on mutant 5 and the
refresh start on mutant 16.

The checks added for mutants of earlier partition draws were seen to fail in
the same way. For each, a copy of the RTL outside the repository had the
mutant written in by hand, in ``u_ch0`` alone, and its run was made in the simulator. The
next table gives the first failure of each copy. The same runs pass on the
RTL, as section 6.1 shows.

======  ===================  ===============================================================
Mutant  Run                  First failure on the copy
======  ===================  ===============================================================
4       ``test=stall``       watchdog at 2,500 ns, channel 0 reports no error and never ready
18      ``test=fence``       ``ch0: 0 of 2 commands of segment 6 after 600 cycles``
28      ``test=fence``       ``ch0: 0 of 2 commands of segment 6 after 600 cycles``
29      ``test=phase``       watchdog at 2,100 ns, ``ch0: 525 of 1024 commands of segment 1``
======  ===================  ===============================================================

With mutant 18 the stream to channel 0 starts while two reads still wait in
its command FIFO, and its two WR commands never appear on the pins. With
mutant 28 the second RD never issues, so the channel never becomes ready for
the stream. With mutant 29 the slip of ``test=phase`` shows as an overflow at
the dfi side 13 beats later, and the stream ends there.

The all-channel read rate depends on the traffic. Reads of 16 beats sent to
the channels in turn gave 850 beats per kcycle, because a burst that waits for
queue credits holds every later burst at the dispatch. Reads of four beats in
turn, as the run sends them, give 975 in the run above. The Design Review
keeps the 16-beat case as open item O2. In ``test=partial`` the held reads to
channels 0 and 2 are sent after the idle-channel reads, because a held read at
the dispatch head would stop them (open item O1). The gate-level runs of
sign-off were not made.

The partition bench's run ``test=align_order`` fails on the RTL of commit
457421f, which is the RTL before the mend of the ALIGN order. It was run by
the ``coverage`` check of the partition's sign-off, in 0.23 s of wall time
for 25.0 us of simulated time. The ALIGN that the last read passes never
issues its REF, its credit never returns and ``st_ready`` stays 0, while the
three reads, the MRS and the fourth read reach the PHY::

    BENCH FAIL 1351.520 ns: reads, MODE, ALIGN, read: 5 of 6 credits returned after 1240 core cycles
    BENCH FAIL 1351.520 ns: reads, MODE, ALIGN, read: st_ready still 0 1240 core cycles after the last command, channel never idle
    BENCH FAIL 1351.520 ns: reads, MODE, ALIGN, read: no REF for 1 ALIGN within 1240 core cycles
    note 24954.520 ns: 30 of 40 random rounds settled

The check reports it as ``run test=align_order of psb_channel_tb does not
pass``, and the simulator gives the same lines. On the mended RTL (commit
21386a7) the same check runs it to ``BENCH PASS``: the ALIGN behind the MODE
issues one REF with no credit outstanding and ``st_ready`` at 1, and all 40
random rounds settle, in 12.8 us of simulated time.

6.2 Coverage
------------

The ``coverage`` check passed on both levels, against 90% for lines and for
branches, as the next table shows. The partition's figures come from its
whole sign-off (run r11), and the top's from the continuous integration run
on commit 2758de5, both on the RTL of commit 6e894d5.

===============  ===================  ===================
Level            Lines                Branches
===============  ===================  ===================
``psb_channel``  506 of 508 (99.6%)   231 of 236 (97.9%)
``psb_top``      1,305 of 1,310       562 of 570
                 (99.6%)              (98.6%)
===============  ===================  ===================

On the mended command queue (commit 21386a7, with ``test=align_order``),
the function checks of both levels gave 509 of 511 lines and 235 of 240
branches for the partition and 1,308 of 1,313 lines and 566 of 574
branches for the top. The two case defaults of the queue below then lie at
``psb_cmd_queue.sv:305`` and ``:311``.

The lines and branches not reached are listed below. The first two rows hold
for both levels, and ``psb_cfg.sv`` is part of the top only. Branches at
``psb_gap_timer.sv:35``, ``psb_hbm_timing.sv:171`` (a refresh count that
reaches 0 with no REF issued) and ``psb_timing_xfer.sv:101`` are also not
reached on either level.

==========================  ===============================================================
Location                    Case
==========================  ===============================================================
``psb_cmd_queue.sv:288``    a read and a barrier leave the queue in the same cycle
``psb_cmd_queue.sv:294``    a read and an order entry leave the queue in the same cycle
``psb_cfg.sv:151`` to 153   SLVERR for a DESCRIPTOR with a bad opcode (Interface
                            Specification, section 6.1), which no run sends
``psb_cfg.sv:218``          a configuration command not taken in its first cycle of SEND
==========================  ===============================================================

6.3 Mutants
-----------

The ``mutants`` check passed on both levels. The next table gives its
scores against the bars of the sign-off command, on the RTL of commit
34f80e4 and on that of commit 6e894d5 (the partition's whole sign-off r11
and the continuous integration run on commit 2758de5). The draw changes with
the RTL, so the mutant numbers of the two columns name different changes.

==========================================  ========  ========  ========  ======
Item                                        34f80e4   6e894d5   21386a7   Needed
==========================================  ========  ========  ========  ======
Partition, draw over all modules            29 of 30  28 of 30  28 of 30  26
Partition, control logic                    18 of 20  18 of 20  18 of 20  14
Top, draw over all modules                  26 of 30  26 of 30  26 of 30  26
Top, control logic                          18 of 20  18 of 20  19 of 20  14
Time of the partition's check               184 s     198 s     350 s
Time of the top's check                     570 s     580 s     1,017 s
==========================================  ========  ========  ========  ======

The column of commit 21386a7 comes from the function checks of both levels
on the mended command queue with ``test=align_order``, run with two jobs
beside a layout run, which explains the longer times. Its partition
survivors are the same four as on commit 6e894d5. The top's are 2, 17, 24,
27 and 97. Its mutant 93 of the draw on 6e894d5 lay in the order head's
count comparison, which the mend replaced.

The partition's check applies each of its mutants to ``u_ch0`` of this
bench, and the top's check draws over all modules of ``psb_top``. The
partition's draw set aside seven mutants by rule, without proof, and drew them
again (RAM idle pins, unused reads, word order or scan mode). On the draw of
commit 34f80e4, three mutants were caught by the later steps of section 4,
each seen to fail as the next table shows.

=============  ========================================  =====================  ================================================================
Mutant         Change                                    Run                    First failure
=============  ========================================  =====================  ================================================================
Partition 16   ``psb_reset_sync.sv:22``, the core reset  ``test=reset_core``    ``ch0: command 1 at 0006040 after a core reset, where only NOP
               never reaches the dfi side of ``u_ch0``                          and REF may follow``
Partition 27   ``psb_cmd_queue.sv:239``, bit 0 of the    ``test=fence``         watchdog, the FENCE in slot 14 of the second sweep never leaves
               read count of slot 14 read as 0
Top 95         ``psb_dispatch.sv:359``, entry 2 of the   ``test=reads``         ``rid 14: rlast 1, expected 0``
               ID table loads the current burst's ID
               in every cycle
=============  ========================================  =====================  ================================================================

The MRS order check of ``test=fence`` failed on a bench copy that expected
one MRS too many (``ch0: RD at 0000a50 issued ahead of the MRS of an older
MODE``).

The survivors on the RTL of commit 6e894d5 are listed below with the reasons
found for them. None of them is proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Reason
   * - Partition 10
     - ``psb_timing_xfer.sv:60``, the core side of the timing handshake
       does not wait for the acknowledge to fall, so its next request is
       shortened
     - A shortened request still contains the dfi edge that applies the set.
       The set could be lost only with the dfi side busy, which a TIMING
       never finds, or with its clock stopped, which the specification
       forbids.
   * - Partition 30
     - ``psb_issue.sv:184``, the issue stage never sees the dfi reset
     - A dfi reset also raises the abort request, which takes the issue
       stage to its discard state, and the simulator starts its flops at 0,
       which is the idle state. No run was found to tell the two apart; this
       reason was reasoned out, not shown.
   * - Partition 102 (control)
     - ``psb_gap_timer.sv:24``, the t_pim counter opens one cycle late
     - It acts only with t_pim above 1, where the specification leaves PIM
       streams undefined.
   * - Partition 107 (control)
     - ``psb_cmd_queue.sv:287``, a read behind a barrier is cleared to leave
       as soon as the read ahead of it leaves
     - Partition 107, top 2 and top 93 act only when a read and an order or
       barrier entry leave the queue in the same cycle. That happens only in
       a reset flush, for one cycle in which the queue empties, and coverage
       shows both case arms unreached (section 6.2). No input was found that
       shows them.
   * - Top 2
     - ``psb_cmd_queue.sv:288`` in ``u_ch7``, the arm for a read and a barrier
       leaving in one cycle counts no barrier
     - As for partition 107.
   * - Top 93 (control)
     - ``psb_cmd_queue.sv:293`` in ``u_ch6``, an order entry and a read
       leaving in one cycle take the arm for the order entry alone
     - As for partition 107.
   * - Top 17
     - ``psb_gap_timer.sv:35`` in ``u_ch1``, RD follows RD one cycle later
       than t_ccd
     - The specification gives t_ccd as a minimum spacing only, so a later
       RD is legal.
   * - Top 24
     - ``psb_wr_fifo.sv:69`` in ``u_ch6``, the refusal flag of the write
       FIFO is cleared in every cycle outside reset
     - The command FIFO is pushed in the same cycle with the same level
       view, refuses the same beat and raises the abort itself. With the
       mutant one more beat enters the write FIFO with no command, and the
       dfi side discards it. The flag matters only if the two read pointer
       synchronizers resolve a cycle apart, which a zero-delay simulation
       never does, and the sign-off bench may not reach inside ``dut``.
   * - Top 27
     - ``psb_clk_mux.sv:18`` in ``u_ch7``, ``test_mode`` seen as 0 by the
       rd clock multiplexer
     - It shows only with ``test_mode`` at 1. The RTL has no stitched chains,
       and scan is covered by the scan shift simulation of the netlist among
       the project's own checks.
   * - Top 97 (control)
     - ``psb_dispatch.sv:176``, the match of ID table entry 0 inverted in
       the lookup of the burst's full flag
     - It acts only when an ID table entry reaches 63 outstanding beats,
       which the queue credits, the six reservations and the local FIFO keep
       far below.

7. Limits of the Bench
======================

The following weaknesses of the bench are known and not yet removed:

- Later checks sit at the end of runs, so an early hang hides the steps after
  it. Because the sign-off bench allows at most twelve runs, the steps for
  the REF spacing, the write FIFO overflow, the short refresh intervals, the
  second FENCE sweep, the MRS order, the read of ID 0x14 at a second
  channel, the 300 ppm slow chain, the stopped dfi clock with a dfi reset,
  the refused timing sets and the refresh intervals out of phase were added
  late in existing runs.
- ``test=align_order`` runs in the ``coverage`` and ``mutants`` checks only,
  because the ``bench`` check runs no extra bench. It requires at least one
  REF in a step that holds an ALIGN, and does not tell which ALIGN issued it
  or whether a later ALIGN was rightly dropped. Its settling bound finds a
  hang but measures no latency, its TIMING commands always carry the default
  set, and its reads see only the initial HBM contents. Sign-off runs it at
  ``CMDQ_DEPTH`` 24 alone.
- No run sends a DESCRIPTOR with a bad opcode, so its SLVERR
  (``psb_cfg.sv:151`` to 153) is not checked. ``psb_cfg.sv:218`` is not
  reached either (section 6.2).
- The broadcast latency is checked only in the read return bench
  (``make return-bench``), not in the bench of the sign-off command.
- The rated 300 ppm is run only under the default timing set, in
  ``test=phase``. A stream of 16,384 beats with ``t_refi`` at 65535, longer
  than the interval over which a stream absorbs that drift, was not run.
- In ``test=refresh`` the streams under the set at the bound (``t_refi`` 156,
  ``t_rfc`` 46) start at 16 random times only, so a start a few cycles before
  a REF may not be among them.
- ``test=stall`` matches the commands of a stalled channel by address and
  excuses the rest of its stream, so it cannot see a lost or reordered beat.
  With the lap check of the write and command FIFOs removed
  (``read_overwritten`` held at 0 in ``psb_async_fifo.sv``), all twelve runs
  still passed (probe on commit 453af96). That check acts only where a dfi
  clock stops in a stream and runs again without the dfi reset that the
  Interface Specification, section 9.5, requires, so no run within the
  specification can show it.
  On the RTL before commit d2b517c a dfi clock stop of 12 cycles gave three
  out-of-place WRs on each stalled channel, and the run did not catch them.
- In ``test=reset_core`` the watch for stale commands during a core reset
  starts 8 core cycles after the reset is asserted.
- In ``test=reset_core`` REF spacing is held to exactly t_refi + 1 only
  until 8 core cycles after each release of the core reset. From then on any
  spacing up to the default interval passes, because the default set that
  the reset sends may already have reached the dfi side.
- The REF offsets of ``test=reset_dfi`` rest on the measured 57 cycles from
  the release of a dfi reset to the restart of the interval. A design whose
  time differs from it by more than about 110 cycles fails the check of the
  offsets before it reaches the START.
