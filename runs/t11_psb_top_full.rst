==================================================
Run t11: psb_top after t10, routed, partly signed
==================================================

Run t11 is the top rebuilt from the power grid on with the fixes that the
sign-off of run t10 called for. The partition is run r9, rebuilt by the flow
from the same inputs and found byte for byte equal (final DEF, LEF and the
timing views compared). The layout was built by ``make final-psb_top`` with
the scripts of commit 655572d. Its sign-off was run with ``--only
slack,electrical,clocks,ir,lvs,routing``, so it is no sign-off and records no
figures; there was no time left in the session for a whole run.

.. image:: t11_psb_top_full.png

1. IR Drop
==========

In t10 the four SRAMs that no M9 strap pair crosses dropped up to 5.09%
(limit 1.5%): with the M9 pairs 21.6 um apart and the SRAMs 16.7 um wide,
their current ran over M6 and M5 to the next pair. The M9 straps now stand
every 10.8 um, so that every SRAM has a VDD and a VSS strap right over it.
They meet only M8, and M9 carries no signal.

2. Shift Hold at the PHY Inputs
===============================

In t10 the partition's shift views timed the PHY read data, read valid and
reset pins against scan_clk, and 2,336 endpoints missed hold by up to
124 ps. Inside the partition these pins reach only D pins of scan flops,
which load SI while ``scan_en`` is 1. The shift constraints now set
``set_false_path -hold`` from these pins, with that reason. The scan shift
simulation holds the claim: it toggles the 2,336 bits at every scan_clk edge
and all 25 chains still shift through (section 5).

3. NoC Port Registers
=====================

The clocks check holds each register on a NoC port path within 50 ps of the
mean arrival of all the top's registers. In t10, 904 of 1,040 missed: the
ungated port registers and the read data output registers came 20 to 80 ps
early, and one 64-bit slice of the write skid buffer, split over both ends
of the SRAM span behind one clock gate, 150 ps late. Two changes answer it.

- The tree stage clones a clock gate for each group of its registers that
  lies more than 30 um from the next or spans more than 60 um. In t11 it
  cloned 61 gates into 92 more.
- The routed ECO times the extracted layout, moves the port registers of
  each early leaf onto a driver of their own (a copy of the leaf's cell at
  their centre) with delay buffers in front of it, and feeds a gate whose
  port registers come late from a net further up its feed. It runs before
  the first repair and again, with a tolerance of 25 ps, in each round.

Three trials of the ECO on this layout failed before the fourth, each for a
cause that the next one removes:

=====  ===============================================  =====================
Trial  Alignment                                        Result after the ECO
=====  ===============================================  =====================
A      buffers in front of each early leaf              gated port registers
                                                        70 to 120 ps late:
                                                        some leaves also
                                                        drove clock gates
B      as A, leaves of port registers only              the gates' enables
                                                        counted as port
                                                        registers, the same
C      two-times buffers driving the registers          setup -202.6 ps, hold
                                                        -87.6 ps: 171 ps of
                                                        clock slew behind them
D      own driver of the leaf's cell, delay buffers     setup -1.9 ps, hold
       in front of it                                   +6.5 ps, 24 slew misses
=====  ===============================================  =====================

In trial D the port leaves came to 584 to 611 ps at SS against an aim of
599 ps at the first call. The ECO added 129 delay buffers and fed 4 gates
from earlier nets, and the later calls changed nothing beyond 25 ps.

4. Electrical Misses after the ECO
==================================

All 24 slew misses that trial D left were delay cells (HB1xp67) of the
ECO's hold repair on the partitions' broadcast write data pins (``wd_in``).
No delay cell drives more than the smallest buffer, so sizing could not mend
them. The ECO's last pass now moves each such cell to its loads and puts a
four-times buffer behind it there. It buffered 19 and left 6 misses, and
the last detailed route moved worst hold at FF to -12.3 ps on an SRAM write
data pin (the flow's own figures):

::

   ECO round 4: setup -1.9 ps, hold 6.5 ps, 24 slew or load misses
   Delay cells moved to their loads and buffered: 19
   ECO design rules: setup -2.1 ps, hold -12.3 ps, 6 slew or load misses

The router left no marker after the ECO's last detailed route.

5. Own Checks
=============

``make checks`` ran on the final layouts of t11 and r9:

===========================  ==========================================  ======
Check                        Figure                                      Result
===========================  ==========================================  ======
SLVT share                   top 10.6% of 72,652 cells, partition 5.6%   PASS
Scan shift, partition        3 chains, 8,230 flops, 292 bits toggled     PASS
Scan shift, top              25 chains, 81,981 flops, 2,336 bits         PASS
                             toggled
Four-state outputs           27 control outputs known in 807 samples     PASS
Read return runs             rready 994 beats per kcycle, wait bound 5   PASS
Flat clocks at SS            core_clk 743.8 ps insertion (limit 595),    FAIL
                             624.4 ps skew (limit 100)
Lane table, SS and FF        80 of 80 rows in window, write pins -34.5   PASS
                             to 42.9 ps at SS, -16.8 to 26.8 ps at FF
===========================  ==========================================  ======

The flat clock report counts 81,997 flops under core_clk, every flop of both
levels. 20,336 of them, exactly the dfi and rd domain flops of the eight
partitions, arrive from 119 ps, which sets the reported skew. A dump of the
same run's arrivals gives the 61,661 core_clk flops of both levels 456.2 to
743.8 ps, a skew of 287.6 ps, which also misses the limit. Why the flat
timing reaches the other domains' flops from core_clk, through the
partitions' scan_clk pins, was not found; the check's skew figure is not
trusted until it is.

6. Sign-off
===========

``signoff run signoff/psb_top.toml --only slack,electrical,clocks,ir,lvs,routing
-j 12`` ran on the final layout from 17:59. The checks that had ended at the
time of writing:

::

   FAIL  lvs          7 of 8 items passed, 3095 s
         fail pending/shorts: nothing fails under the pending row
              psb_top:lvs:shorts: remove the row
   FAIL  slack        31 of 38 items passed, 2686 s
         fail hold/func/SS: -0.009704 ns, noc_wdata[206] to
              u_axi_sub.u_w_fifo.spare[211]; 26 of 38612 endpoints miss
         fail hold/func/FF: -0.01633 ns, u_stage_ctrl.sram_write_data[63]
              to g_bank[0].u_bank.g_slice[0].u_sram.u_ram/wd_in[63]; 54
         fail hold/shift/WC: -0.009964 ns, noc_wdata[206]; 28 endpoints
         fail hold/shift/TC: -0.03717 ns, scan_in[7] to u_ch2/scan_in[0]; 85
         fail hold/shift/BC: -0.065171 ns, g_tap[4].u_tap.out_data[31] to
              u_ch4/bc_data[31]; 344 endpoints
   OPEN  electrical   11 of 13 items passed, 2685 s
         fail slew/func/SS: 6 pins over; worst hold90703/Y 0.3573 ns
              (at most 0.32); no load miss

The clocks, IR drop and routing checks had not ended when this record was
written, nor had a second run with ``--only ir,clocks`` started beside the
first at 19:20.

Setup and output setup pass at every corner, the worst at +4.1 ps at SS.
Against t10, the LVS shorts, the setup misses and the 2,336 shift hold
misses at the PHY inputs are gone. The shift hold misses left are the
partitions' broadcast and scan inputs at BC and TC. The flow times shift
with the partition's functional view, since it can bind one view only per
session, and so its hold repair never sees the shift views' checks at those
pins. The next fix is an ECO session of its own with the shift views loaded,
which repairs those inputs' hold after the functional rounds. The functional
hold misses (-16.3 ps at FF) came from the ECO's last pass, which moved and
buffered delay cells after the last hold repair.
