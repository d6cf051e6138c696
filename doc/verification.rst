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
``tests/gen_cases.py``       writes the case files from the reference model
``tests/cases/*``            generated case programs and expected PHY commands
===========================  ===============================================================

The bench reads case files with ``$readmemh`` and writes none. It uses no DPI,
overrides no parameter and makes no hierarchical reference into ``dut``.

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
faster. In ``test=phase`` the dfi clocks run 300 ppm fast and leave the grid.
``scan_clk``, ``scan_en``, ``test_mode`` and ``scan_in`` stay at 0.

``core_rst_n`` is held low for 20 core cycles and each PHY reset for 20 or 22
cycles of its own clock. Every release falls between clock edges. Read data
from a PHY model changes 125 to 500 ps after each ``phyN_rd_clk`` rising edge,
at a time chosen per run, and a PHY answers each RD after the run's read
latency of 8 to 24 PHY cycles.

Each run has a watchdog budget in core cycles, about a quarter above the
run's length (section 6.1). A run that reaches it fails. The budgets keep a
hung mutant from holding the mutant check for long.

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
- the spacing from the last RD, WR or PIM, PIM and REF meets the timing set
  that the bench last wrote to that channel,
- no command other than NOP appears once ``phyN_dfi_rst_n`` has been low for
  four cycles,
- no RD appears between two beats of one stream, and a gap between two beats
  of one stream contains a REF.

The interface specification gives the timing values as minimum spacings
(section 10.3) and does not promise that a waiting command issues at the
minimum, so the spacing checks are minimums only. What the specification does
promise at the ports, the read rates of section 10.4, is measured in
``test=partial``.

The expected commands of an undisturbed channel are matched in order. For a
channel that a reset or a stopped clock takes out of a stream, they are
matched by address, so that each beat must still carry its own data and no
beat may appear twice. The gap checks still apply to the streams that such a
channel is expected to take whole. Each PHY model keeps its channel's HBM
memory, which starts with the reference model's initial contents, applies WR
and PIM commands as the reference model does and answers each RD with one beat
after the run's read latency.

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

4. Runs
=======

The table lists the twelve runs. Each covers the review findings named in its
row (R1 to R11 from the design review, S1 to S6 from the second review).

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
       again every ID reads at another channel.
     - R2
     - none
   * - ``test=fence``
     - A PIM start to channel 3 while reads keep it busy, a fence, and a read
       after the fence response that must see the new data. A mode change as
       a fence. A read against a queued PIM without a fence. A staging write
       to a bank that a started replay still reads, and a replay of the new
       data.
     - R4, S6
     - none
   * - ``test=workload``
     - A chained WR and PIM stream of 2,048 beats to all channels with no
       gap, equal first-beat time on all channels within one PHY cycle, and
       every beat compared.
     - R1
     - ``replay_beats_per_kcycle``, ``stream_first_ns``, ``stream_last_ns``
   * - ``test=phase``
     - A stream of 1,024 beats with other dfi phases and a dfi clock 300 ppm
       fast, with no gap and no sticky error.
     - R1, S1
     - none
   * - ``test=stall``
     - Channel 5's dfi clock stops for 12 cycles in a stream. In a second
       stream of 128 beats the dfi clocks of the other seven channels stop
       together for 12 cycles, 80 beats in, so each of them drops about 40
       beats, more than its queue credits. Each stalled channel sets its own
       sticky error bit, its beats stay correct and the unstalled channels
       finish the stream. After a clear, every channel rejoins a third
       stream and then serves a read of 30 beats, more than its credits.
     - R1
     - none
   * - ``test=refresh``
     - A refresh interval of 400 PHY cycles inside a chain of three
       descriptors with masks ``0xFF``, ``0x0F`` and ``0xFF``. Every stream
       gap holds a REF on every masked channel, and no beat is lost or
       repeated. Then, with ``t_refi`` at 160 and ``t_rfc`` at 64, a
       four-beat stream to each channel alone is started as soon as status
       row 0 shows that channel's refresh due. Its first WR must follow the
       REF by at least ``t_rfc``, and the stream must end without an error.
     - R3, S5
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
       the first cycle after it, then recovery and a new stream.
     - R5, R10, R11, S3
     - none
   * - ``test=reset_dfi``
     - A dfi reset of channel 2 with reads at its PHY while the other
       channels stream, then one in a stream of channel 2, each followed by
       a read in the first cycle after it. Command spacing under a
       non-default timing set afterwards.
     - R5, R10, R11, S3, S4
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

The replay rate is the lowest over the channels of 1000 x N / T, with N the
beats of the stream and T the core cycles from its first to its last beat at
the PHY pins, and it must be at least 800. The read rates count the beats of
the run's own IDs on the R channel, from the first beat to the last.
``idle_read_beats_per_kcycle`` must be at least 400, against 533 for six
reservations per 45 ns round trip on four channels and 200 for the free slot
alone. ``read_beats_per_kcycle`` must be at least 950, because eight channels
fill the NoC's one beat per cycle at that latency. ``stream_first_ns`` and
``stream_last_ns`` bound the workload stream for the power window.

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

The runs were made by the sign-off command's ``design`` and ``bench`` checks
(Verilator 5.046) on the RTL as committed, with ``CMDQ_DEPTH`` at 24. Both
checks passed with all twelve runs, in 85 s including the build. The runs
also passed in a local build with the cell models that the sign-off command
writes. The next table gives the result of each run in the sign-off check,
with its length, its wall time and its watchdog budget.

====================  ======  ===========  ========  ======  ======================================================================
Run                   Result  Core cycles  Time (s)  Budget  Figures
====================  ======  ===========  ========  ======  ======================================================================
``test=staging``      pass    632          0.12      1,000
``test=reads``        pass    2,471        0.64      3,300
``test=fence``        pass    1,694        0.34      2,300
``test=workload``     pass    2,866        0.95      3,700   ``replay_beats_per_kcycle`` 800
``test=phase``        pass    1,579        0.72      2,100
``test=stall``        pass    1,923        0.74      2,500
``test=refresh``      pass    3,388        1.01      4,300
``test=partial``      pass    1,889        0.46      2,500   ``idle_read_beats_per_kcycle`` 530, ``read_beats_per_kcycle`` 977
``test=reset_core``   pass    1,686        0.42      2,200
``test=reset_dfi``    pass    1,482        0.44      2,000
``test=reset_rd``     pass    2,629        0.63      3,400
``test=parity``       pass    349          0.09      600
====================  ======  ===========  ========  ======  ======================================================================

The twelve runs take 6.5 s together, against the sign-off command's limit of
40 s. The workload stream lasts from 245 ns to 2,806 ns. With 2,048 beats its
rate is 800 x 2048 / 2047, which rounds down to 800.

The bench was seen to fail on bad input. A flipped bit in one expected beat
of ``workload.phy`` failed ``test=workload`` on every channel at that beat. A
``staging.steps`` cut after 100 lines failed ``test=staging`` as truncated.
A copy of the RTL whose input stage inverts one parity bit failed
``test=workload`` at its first beat on the parity and beat checks. Each
check added for the mutants of section 6.3 was seen to fail on the mutant that
it answers: the ID table count on mutants 12 and 105, the sticky error compare
on mutant 20, the stall after dropped beats on mutant 5 and the refresh start
on mutant 16.

The all-channel read rate depends on the traffic. Reads of 16 beats sent to
the channels in turn gave 850 beats per kcycle, because a burst that waits
for queue credits holds every later burst at the dispatch. Reads of four
beats in turn, as the run sends them, gave 977. The Design Review keeps the
16-beat case as open item O2. In ``test=partial`` the held reads to channels 0
and 2 are sent after the idle-channel reads, because a held read at the
dispatch head would stop them (open item O1). The gate-level runs of
sign-off were not made.

6.2 Coverage
------------

The sign-off command's ``coverage`` check passed in 73 s, with 98.6% of the
lines (1,121 of 1,137) and 96.9% of the branches (473 of 488) reached, against
90% for each. The lines not reached include the two arms of the queue's head
clearance in which both heads leave in one cycle (``psb_cmd_queue.sv:287`` and
``293``) and the HOLD and ERROR states of ``psb_issue``, because in every stall
of the runs the core side's level limit ends the stream before the dfi side
sees the FIFO run dry.

6.3 Mutants
-----------

The sign-off command's ``mutants`` check passed with four jobs in 628 s. It
caught 26 of the 30 mutants drawn over all modules, where 26 are needed, and
17 of the 20 drawn in control logic, where 14 are needed. No run hung, because
each watchdog ends a stopped run soon after its normal length. The next table
compares it with the first run of the check on the same RTL and draw, which
was made while the new tests were being written and still had the 40 us
watchdog in every run.

====================================  ========  ========
Item                                  Before    After
====================================  ========  ========
Caught, draw over all modules         24 of 30  26 of 30
Caught, control logic                 15 of 20  17 of 20
Mutants caught by hanging             12        0
Time of the check                     865 s     628 s
====================================  ========  ========

Mutants 5, 12, 16 and 20 of the draw over all modules are caught by the
tests added to ``test=stall``, ``test=reads`` and ``test=refresh`` (section
4). The four survivors below cannot be reached from the ports under the
interface specification, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - Mutant
     - Change
     - Reason
   * - 2
     - ``psb_cmd_queue.sv:287``, the case in which a read and a barrier
       leave the queue in the same cycle, in ``u_ch7``
     - The case never occurs. FENCE and MODE leave only in a cycle in which
       no read leaves, a TIMING holds every younger read until it has been
       applied, and a reset drops the barriers in its first cycles, long
       before the queued reads are answered after the drain window.
       Coverage shows the line unreached (section 6.2).
   * - 15
     - ``psb_gap_timer.sv:35``, the t_ccd counter of ``u_ch1`` loads the gap
       instead of the gap minus one, so RD follows RD one cycle late
     - The specification gives minimum spacings only (section 3.2), and the
       read rates that it promises are not reduced by one cycle of t_ccd.
   * - 25
     - ``psb_clk_mux.sv:18``, ``test_mode`` seen as 0 by the rd clock
       multiplexer of ``u_ch7``
     - The change shows only with ``test_mode`` at 1, which every run of this
       functional bench holds at 0. The scan shift check of the Own Checks
       document shifts every chain with ``test_mode`` at 1 on the netlist.
   * - 28
     - ``psb_cmd_fifo.sv:30``, the command FIFO of ``u_ch6`` takes pushes up
       to a level of 11 instead of 10
     - Only stream commands are pushed without a space check, and the write
       FIFO limit of nine has already aborted their stream when the level
       passes ten. The extra entry still fits the ring and is discarded with
       the rest of the aborted stream.

The control draw leaves mutants 94, 96 and 97 in the command queue and the
dispatch ID table. They were not analysed further, because the control bar
is met.

