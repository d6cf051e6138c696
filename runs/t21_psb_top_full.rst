=====================================================
Run t21: psb_top, t20's routed top with a clock ECO
=====================================================

Run t21 is run t20's routed top (RTL of commit 6e894d5, partition views of
run r11) with two new stages between the route mend stage and the fill:
the clock ECO (``7_clock_eco``) and the clock mend (``7_clock_mend``) of
commit bed7020, on 12 threads. Every stage before them is t20's, unchanged.

.. image:: t21_psb_top_full.png

1. Cause
========

Run t20's whole sign-off failed its clocks check alone (run record t20,
section 5). A probe session on t20's route mend database, timed on the
flow's open-source extraction one corner at a time, read the same misses
within 2.2 ps of sign-off's figures:

- Port-register skew: the late port registers all hang on leaves 10 to 18
  of the NoC port root's tree (``clock_local_ports``). The tree builder fed
  them through three BUFx8 branch points (``clkbuf_4_2__f``, ``4_3__f`` and
  ``4_4__f``) at the end of 73 to 114 um of wire, which reached those
  branch points' inputs with 85 to 117 ps of slew at SS, and leaves 10 to 13
  are BUFx4f, one of them 53 um from its branch point. Their port registers
  came 48 to 81 ps after the mean of the top's registers at SS (flow: mean
  693.0 ps; ``u_rst_sync.chain[2]`` +80.9 ps, the write FIFO's
  ``g_ring.entry1[112]`` +79.6 ps), where the root's other 22 leaves came
  24 to 40 ps after it.
- Clock-pin slew: the two leaves that sign-off named read 65.6 ps at TT on
  the flow's extraction too, and seven more leaves of the trees of
  ``u_return``, ``g_hop[3]``, ``g_hop[4]``, ``g_tap[3]`` and
  ``clock_local_4`` read 53.6 to 59.7 ps. Sizing the worst leaf's buffer from
  BUFx12f to BUFx24, and its feed as well, left it at 65.4 ps at SS: the
  slew is the leaf wire's, over 27 flops.

2. Trials
=========

=======  ============================================  ============================================
Trial    Change                                        Result
=======  ============================================  ============================================
t21a     leaves over 60 ps at SS sized up to BUFx24,   first start: the SRAMs' clock pins were on
         their feeds too where that was not enough;    the list of registers, so their 16 clock
         late port leaves sized to BUFx12f and fed     buffers were sized too, and with every other
         anew; legaliser free                          cell locked a sized leaf went 97 um away
                                                       (stopped). Restarted on flops alone: 16
                                                       leaves sized, the worst still 65.4 ps at SS,
                                                       781 cells moved by the legaliser (stopped
                                                       in detailed routing)
t21b     leaves over 62 ps at SS split in two, a copy  9 leaves split, each under 50 ps at SS, but
         of the buffer at the far half's centre; the   the legaliser put five copies 36 to 64 um
         port leaves not sized; cells beyond 15 um of  from their centres and moved 214 cells, some
         a change locked                               by 45 um (stopped before routing)
t21c     each copy put straight into the nearest free  copies 0.03 to 0.23 um from their centres,
         stretch of a row, no legaliser                no other cell moved; kept as the stage
=======  ============================================  ============================================

3. Flow Figures
===============

Clock ECO (``7_clock_eco``, trial t21c), on the flow's extraction:

- Slew: nine leaves split (8 to 14 flops moved to each copy); their worst
  flop clock-pin slew at SS fell from 62.5 to 73.1 ps to 39.0 to 49.6 ps on
  the unrouted estimate.
- Port leaves: seven leaves fed from another ungated tree net, each the
  timed best of six (leaf 13, three write FIFO entries: +79.4 to +36.6 ps;
  leaf 12, the reset synchronizer's last stage: +61.2 to +25.6 ps; leaf 10,
  ten write FIFO entries: +66.3 to +38.8 ps).
- Routing the 34 changed nets took setup to -3.4 ps at SS and hold to
  -22.6 ps at FF on 94 endpoints, the registers whose clocks now come
  earlier launching into short paths. The repair round put in 156 hold
  buffers and resized 14 cells: setup +3.8 ps, hold +2.8 ps.
- The stage's own marker passes left 15, 13, 8 and 8 markers (M3 end of
  line and minimum width, between the same nets); the clock mend stage,
  with the route mend stage's passes, read 8, 1 and 0.

After the clock mend stage: port registers -15.7 to +43.2 ps about the
mean at SS (t20: -15.9 to +80.9 ps) and -26.8 to +37.6 ps at TT; worst flop
clock-pin slew 57.5 ps at TT (t20: 65.6 ps), on
``clknet_leaf_17_g_tap_3__u_tap__0002_``, which read 52.0 ps at TT and
60.8 ps at SS before the ECO, under the split threshold, and 67.3 ps at SS
after it (its feed also drives the copy split from leaf 13 of the same
tree, the likely cause, which was not traced); setup
+3.7 ps at SS, hold +3.2 ps at FF in both modes; design area 68,014 um2
(t20: 68,001 um2).

4. Sign-off
===========

The whole sign-off ran with ``-j 12 --record`` from 04:21 on the layout of
commit 457421f, with r11's partition sign-off in place, and ended with
SIGNOFF FAIL after 10,566 s: 27 checks passed, clocks included, and
electrical and levels failed. Electrical failed 4 of its 13 items: three
pins over the slew limit at SS (two at TT), all behind hold cells of the
clock ECO's repair round. Levels failed because the command queue's RTL
(``rtl/psb_cmd_queue.sv``) was changed in the working tree by the merge of
commit 21386a7 while the run was going, so the partition's sign-off r11 no
longer matched it; on the RTL that the run started with, r11 stands. The
command wrote the run's figures to ``runs/signoff.csv``, which was not
committed. Excerpts of its report:

===========  ====================================================================
Check        Lines of the report
===========  ====================================================================
electrical   FAIL, 9 of 13 items; ``slew/func/SS: 3 pins over; worst
             g_hop[3].u_hop.capture[21]$_DFF_P_/D 0.5377 ns (at most 0.32),
             hold59052/Y 0.5307 ns (at most 0.32)``; the third pin is
             ``hold67235/Y``, an HB1 that drives ``noc_rdata[209]``
             (406.9 ps on the flow's extraction); the same at TT, WC and TC
slack        36 of 36 items; worst setup +3.1 ps at SS, hold +3.1 ps at FF in
             ``func`` and at BC in ``shift``
clocks       10 of 10 items; ``port_skew/func/SS/core_clk: 0.04228 ns (at
             most 0.05), u_axi_sub.u_w_fifo.g_ring.entry1[125]$_DFFE_PP_/CLK
             at 0.6907, mean 0.6484; 0 of 1043 port registers over``
             (0.036012 ns at TT, 0.042381 ns at FF); ``slew/func/TT: 57.475
             ps (at most 60), g_tap[3].u_tap.out_data[246]$_DFF_P_/CLK; 0 of
             16157 pins over``
ir, power    2 of 2 and 19 of 19 items; ``drop/VDD: 1.224 %``, ``drop/VSS:
             1.2329 %`` (at most 1.5); 204 mW on the workload
routing      6 of 6 items
levels       FAIL, ``psb_channel: build/signoff/psb_channel/report.json says
             PASS, but changed since: rtl/psb_cmd_queue.sv``
lvs, drc     7 of 7 and 3 of 3 items
mutants      2 of 2 items; survivors 2, 17, 24, 27, 93, 97
===========  ====================================================================

The flow's own limits report of the clock ECO stage
(``7_clock_eco_limits.rpt``) listed the same three pins; the stage did not
act on it, and the sign-off was started without reading it. The sign-off's
timing files give the port registers -14.2 to +42.3 ps about the mean at SS
(-24.9 to +36.0 ps at TT, -34.3 to +42.4 ps at FF) and at most 55.3 ps of
flop clock-pin slew at TT, for the 1,044 port registers that the flow
counts. Commit 9be20f3 makes the stage repair slew and load behind its
hold cells and stop on any miss left; run t22 is the result.

``make check-vt clock-report lane-skew scan-psb_top CHECK_THREADS=2`` on t21:
SLVT 10.9% of 72,972 cells at the top, scan shift through all 25 chains,
flat core_clk 802.9 ps of insertion and 187.5 ps of skew (FAIL, as on t20),
dfi_clk 139.8 ps and 7.1 ps, rd_clk 165.8 ps and 5.5 ps, write lanes -37.0
to +38.2 ps at SS and -21.1 to +22.9 ps at FF (t20's figures, since the
lanes were held). ``make handoff HANDOFF_LAYOUTS= HANDOFF_JOBS=2`` built and
read back the views of r11 and t21: PASS after 336 s, the top's functional
read-back at +3.1 ps of setup and +2.6 ps of hold at SS.
