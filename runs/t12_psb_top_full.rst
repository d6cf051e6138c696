==========================================
Run t12: psb_top after t11, whole sign-off
==========================================

Run t12 is the top rebuilt on a new machine, from the clock trunk on, with
the fixes that the partial sign-off of run t11 called for. The partition was
rebuilt from the same inputs by the flow and is run r9's layout. The top was
built by ``make final-psb_top`` with the scripts of commit 07f07b2, and its
whole sign-off was run with ``--record``. Trial t13 (section 5) then ran the
routed sessions again with the constraints read after each extraction, and
gave the layout on which the flat checks ran.

.. image:: t12_psb_top_full.png

1. Shift Hold at the Partition Inputs
=====================================

In t11 the partitions' broadcast and scan inputs missed hold in shift by up
to 65.2 ps at BC on 344 endpoints. Two causes were found.

- The clock gate that passes the trunk to each partition's ``scan_clk`` pin
  hung behind the pin buffer and its pads, so in shift the partition's
  clock came about 30 ps after its functional clock at FF. It now hangs on
  the tap's net, beside the pin buffer (clock trunk script).
- The partition's shift view clocks its inputs about 27 ps later than its
  functional view (the hold arcs of ``bc_data`` are 58 ps in the functional
  fast view and 86 ps in the shift fast view). The flow binds one view of
  the partition in a session, so it timed shift with the functional view and
  never saw these checks. A routed session of its own now binds the shift
  views and repairs shift hold.

The shift session found 145 hold misses at FF, down to -38.1 ps, where t11's
sign-off had found 344 down to -65.2 ps. Its first trial repaired every end
under the 8 ps margin with the delay cells: 2,641 cells on 629 ends, 1,641
cells resized, and 77 pins over the slew limit, up to 737 ps, where delay
cells drove the wires to the north pins and to the broadcast pins. The
session now repairs only the misses, with plain buffers (448 cells), which
left shift hold at +3.4 ps at FF in the flow and three slew misses.

2. Hold and Slew after the ECO's Last Pass
==========================================

In t11 the last pass, which moves delay cells that break the slew limit to
their loads, left 54 SRAM write data pins short of hold at FF and six slew
misses at delay cells that the moved cell had left driving a long wire. The
pass now moves the whole chain of single-load delay cells ahead of such a
cell, and a last hold repair with plain buffers mends the misses that the
moves leave. The flow's own figures:

::

   ECO round 4: setup 0.7 ps, hold 7.4 ps, 7 slew or load misses
   Delay cells moved to their loads: 4; buffered: 4
   ECO design rules: setup -37.2 ps, hold -1.4 ps, 1 slew or load misses
   ECO hold after design rules: setup -37.2 ps, hold 7.2 ps, 2 slew or load misses

The last session of functional repair after the shift session then ran
three rounds and ended at -50.2 ps of setup at SS, +4.2 ps of hold and 14
slew or load misses. The shift session's repair had resized 401 cells, which
it may do to add delay, and took functional setup from -37.2 to -59.0 ps
unseen. The shift session now sizes no cell down.

3. Router Markers
=================

The shift and closing sessions' incremental detailed routes left 53 and 42
markers, most of them above the west end of ``u_ch3`` (x = 732 um, y = 61 to
85 um) and 15 of the closing session's shorts, where their buffers crowd the broadcast pins. Run t10 had left
16 markers at the same place. An incremental route repairs only the nets
that the session changed. The routed sessions now destroy the wires of every
net that a marker names and route them again, up to three times. The flat
checks could not extract t12: the extraction found 29 nets touching another
net and kept no parasitics.

4. Sign-off
===========

``signoff run signoff/psb_top.toml -j 10 --record`` ran on the final layout
from 22:20. The checks that had ended when the session had to stop, after
about four hours, are listed below. The clocks check (port skew and clock
slew) and the routing check had not ended, so the run gave no verdict and wrote no figures to
``runs/signoff.csv``; the figures there are still run t10's.

::

   PASS  size, structure, design, equiv, bench, coverage, rtl, gatesim,
         mutants, placement, grid, crossings, macros, power, parasitics, corners
   FAIL  ir           2 of 3 items passed, 14036 s
         fail pending/drop/*: nothing fails under the pending row
              psb_top:ir:drop/*: remove the row
   FAIL  lvs          6 of 7 items passed, 2881 s
         fail shorts: 14 shorts: net10032 to net33156, _02416_ to net31730,
              _11179_ to net32015, net21981 to net23404, _08074_ to net31520
              and 9 more
   FAIL  drc          3 of 5 items passed, 7574 s
         fail rule/M4.S.2: 2 at (936.21, 80.08) and (936.24, 80.08)
         fail rule/M6.S.2: 2 at (936.31, 84.75) and (936.27, 84.75)
         note: the deck ran on 635 of the die's 3173 windows
   FAIL  electrical   13 of 14 items passed, 8007 s
         fail pending/*: nothing fails under the pending row
              psb_top:electrical:*: remove the row
   FAIL  slack        33 of 36 items passed, 8023 s
         fail setup/func/SS: -0.016064 ns, u_replay.state[1] to
              u_axi_sub.u_w_fifo.out_data[255]; 12 of 38637 endpoints miss
         fail hold/func/FF: -0.007368 ns, u_return.local_entry[807] to
              u_dispatch.done_id[3]; 17 of 38612 endpoints miss
         fail hold/shift/BC: -0.018444 ns, core_rst_n to u_ch3/core_rst_n;
              54 of 36301 endpoints miss

The IR drop check passes both rails: 1.31% on VDD and 1.30% on VSS at
143 mW (limit 1.5%), where t10 had 5.09%; it fails only on its pending row,
which is removed. The M9 straps every 10.8 um mended it. Electrical
passes: the six slew misses of t11 are gone, and the pending row is removed.
The LVS shorts are the router markers of section 3. The DRC markers lie at
x = 936 um, beside a cut spacing marker that the closing session's route
left at x = 934.6 um. Setup and hold miss by small amounts, on the paths that
section 5 explains.

The project's own checks ran on t12 where they could: SLVT share 10.6% of
74,316 cells (PASS), scan shift of all 25 chains with 2,336 PHY input bits
toggled (PASS), the four-state check (PASS) and the read return runs (PASS,
994 beats per kcycle under back-pressure). The flat clock and lane checks
could not extract the layout (section 3) and ran on trial t13.

5. Trial t13: Constraints Read after Extraction
===============================================

The NoC port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The flow read them at the
start of each session, before extraction, so the choice rested on a design
without wires. On t12's closing database that register came 55 ps after the
mean once extracted. Read again after extraction, the same database gave
-35.1 ps at ``noc_rdata[115]`` in place of -50.2 ps at the write FIFO's
output registers, so the repair had aimed at the wrong paths. Sign-off reads
its parasitics before the constraints.

Trial t13 reran the routed ECO, the shift session and the closing session
from t12's routed database, in a build folder of its own, with the
constraints read again after every extraction, the shift session sizing no
cell down and the markers routed again. The flow's own figures:

::

   ECO round 1: setup -215.5 ps, hold -69.9 ps, 92 slew or load misses
   ECO round 3: setup -57.2 ps, hold 6.6 ps, 12 slew or load misses
   ECO design rules: setup -58.1 ps, hold 6.5 ps, 3 slew or load misses
   Shift ECO before: shift_FF setup 6541.6 ps, hold -38.1 ps, 145 hold misses
   Reroute pass 1: 55 markers on 65 signal nets
   Shift ECO after: shift_FF setup 6541.9 ps, hold -11.1 ps, 1 hold misses
   Closing round 3: setup -56.9 ps, hold 6.0 ps, 3 slew or load misses
   Reroute: 0 markers left

The shift session put 442 buffers on 232 ends. The rerouting cleared every
marker of both sessions, in one pass for the shift session's 55. It moved
one broadcast wire of ``u_ch3``, which left one shift hold miss of -11.1 ps
at FF in the flow, and the three slew misses left are a delay cell and its
buffer at 365.5 ps and one pin at 321.6 ps.

Sign-off of t13 with ``--only slack,electrical,routing -j 4`` (no sign-off
run, and no figures recorded) gave the following.

::

   FAIL  slack        33 of 36 items passed, 3674 s
         fail setup/func/SS: -0.054867 ns, noc_wvalid to
              u_axi_sub.u_w_fifo.out_data[107]$_DFFE_PP_/D; 118 of 38637 endpoints miss
         fail hold/func/FF: -0.006906 ns, u_return.local_entry[807] to
              u_dispatch.done_id[3]; 19 of 38612 endpoints miss
         fail hold/shift/BC: -0.020694 ns, g_tap[3].u_tap.out_data[50] to
              u_ch3/bc_data[50]; 46 of 36301 endpoints miss
   OPEN  electrical   11 of 13 items passed, 3672 s
         fail slew/func/SS: 2 pins over; worst hold63170_drive64250/A 0.344 ns

The routing check of that run, which runs the router's checker afresh tile
by tile, had found 328 markers in 13 of its first 22 tiles by the end of
the session, most of them end-of-line and spacing rules on M3 and M5 between
x = 650 and 1,000 um, above the SRAM span and the middle partitions. The
flow's own detailed route had reported none after the rerouting, so the
router's report after an incremental route is no measure of the markers
that a fresh check finds. The next routed ECO must run the checker on the
whole die after its last route and route the markers' nets again.

With the constraints read after extraction, the flow's worst setup (-56.9 ps)
is within 2 ps of sign-off's. The trial did not improve slack: reading the
constraints again moved the budgets onto the NoC write data inputs, where
the repair cannot shorten the path (below).

The worst setup path in t13 runs from ``noc_wvalid``, which arrives 450 ps
after the mean clock edge by the NoC budget, through the load enable of the
write skid buffer's 261 output registers: an OA21 with a fanout of five and
126 ps, four inverter stages and the data multiplexer, with two hold buffers
at the register's D pin. The path spends 500 ps inside the block, where
Design Plan, section 10.2, leaves 520 ps to the first register, and misses
by 58.1 ps at SS. Sign-off of t12 found its worst setup path at the same
registers from the other side: from ``u_replay.state``, whose ready reaches
the same enable (-16.1 ps). The cause is in the RTL of ``psb_skid_fifo``:
its output register loads on ``head_free & (spare_valid | push)``, where
``head_free`` contains the consumer's ready and ``push`` the port's valid,
and that one enable drives all 261 data bits. A skid buffer whose output
register loads from registered state alone, with the port's valid and the
consumer's ready each reaching only a few control flops, removes both paths.
That is an RTL change after the freeze and was not made in this run.
