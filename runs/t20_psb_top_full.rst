============================================================
Run t20: psb_top on the mended RTL, write lanes padded alone
============================================================

Run t20 is run t19's top (RTL of commit 6e894d5, partition views of run
r11, outline 1,665.684 x 185.22 um) with its routed sessions from the shift
session on run again with the scripts of commits f184911 and 3d93cb2, on
12 threads. The stages up to the routed ECO (``7_eco``) are t19's.

.. image:: t20_psb_top_full.png

1. Cause
========

The shift session of t19 timed the write pins against the mean scan_clk
arrival of the top's registers, which the tester's strobe stands for in
that mode. The partition's write flops are clocked ahead of that mean, and
r11's shift views give the write pins 27 to 32 ps less clock to output than
r10's (``phy_wdata[287]`` 278.6 ps against 306.0 ps at SS), so the write
pins missed shift hold by up to 27.4 ps at SS and 17.8 ps at FF on 1,320
endpoints. The hold repair put two or three BUFx2 after the port buffer of
each missing lane, where they drive the pin's 10 fF and its wire: on
``phy7_cmd[28]`` the lane took 121 ps more (``hold64149`` 46.0 ps,
``hold64150`` 75.5 ps at 95 ps of slew). Functional setup of the write
window then fell to -78.8 ps on 1,323 pins, and the closing rounds, which
sized the lanes for it, left -166.4 and -188.3 ps on extracted parasitics
where their estimate had read -21.6 ps. A session with the slow corner
alone read the same -78.8 ps, so the corners' mixing was not the cause.

2. Trials
=========

=======  ============================================  ============================================
Trial    Change                                        Result
=======  ============================================  ============================================
t20a     every lane of a channel that missed, and its  shift hold met (worst +14.0 ps), but the
         forwarded clock, padded with one HB cell      room of each padded channel's window (setup
                                                       plus hold) fell from 18.7 to about 2 ps:
                                                       channel 7 -13.4 ps setup after a centring
                                                       pad; stopped in closing round 2 at -56.2 ps
t20b     each missing lane padded alone with the       shift hold met (worst +8.0 ps); the window
         shortest of ten cells; forwarded clock port   of channels 0, 1, 6 and 7 late (channel 7
         buffer chosen per channel                     setup -21.2 ps, hold +46.5 ps), the port
                                                       buffer alone moved it 8.7 ps; stopped on a
                                                       held cell that the sizing step tried
t20c     a pad on the forwarded clock where the        every window met by 8.7 ps or more; closing
         window stays off centre, lanes held in the    rounds ended at +1.0 ps of setup, under the
         closing rounds                                1.3 ps by which t18's sign-off read below
                                                       its flow
=======  ============================================  ============================================

The pad of t20a costs the window because each HB cell's delay follows its
own load (the lanes' port buffers range from BUFx2 to BUFx12f) and the
derates of data and forwarded clock part over the cell's whole delay. In
t20b a lane that misses gets one cell right after its partition pin, the
shortest of BUFx2 (SL, L, R) and HB1 to HB4 that brings its shift hold to
8 ps. The write flops hang on one clock branch in both modes, so a padded
lane stays at or before the channel's latest lane in the functional mode as
well; in channels 0, 1, 6 and 7 nearly every lane missed, so the whole
window moved later, which the forwarded clock then follows.

3. Flow Figures
===============

Shift session (t20): 1,312 lanes padded in channels 0, 1, 6 and 7 (328 of
the 329 in each, most with BUFx2 SL, 24 lanes of channel 7 with HB1), one
in channel 2 and two in channel 5, none in 3 and 4; shift hold of the write pins +8.0 ps or
more in every channel, and the rest of the shift repair left 0 hold misses
(SS +8.0 ps, FF +7.0 ps).

Forwarded clock centring and closing session (t20):

=======  ========================  =================================  ========================
Channel  Before (setup, hold)      Forwarded clock cells              Routed (setup, hold)
=======  ========================  =================================  ========================
0        -13.0 ps, +37.8 ps        pad BUFx2 SL, port BUFx8 R         +9.8 ps, +11.8 ps
1        -13.2 ps, +40.3 ps        pad BUFx2 L, port BUFx8 R          +12.9 ps, +10.4 ps
2        +7.5 ps, +14.1 ps         port BUFx6f R                      +9.9 ps, +11.2 ps
3        +7.5 ps, +11.2 ps         port BUFx8 L                       +8.9 ps, +9.7 ps
4        +7.4 ps, +11.3 ps         port BUFx8 L                       +8.7 ps, +9.8 ps
5        +7.4 ps, +20.2 ps         port BUFx24 R                      +12.6 ps, +13.8 ps
6        -13.0 ps, +36.3 ps        pad BUFx2 SL, port BUFx8 R         +10.1 ps, +10.0 ps
7        -21.2 ps, +46.5 ps        pad BUFx2 R, port BUFx8 R          +10.3 ps, +10.4 ps
=======  ========================  =================================  ========================

The closing rounds (setup at SS, hold at FF, over both modes): -26.2 and
+5.6 ps, -22.5 and -7.7 ps, -0.7 and +7.5 ps, +1.4 and +7.5 ps, then +1.4
ps twice with no move found; no slew or load miss. The worst endpoint is
``noc_rvalid``, whose path starts at the reset synchronizer
(``u_rst_sync.chain[2]``) on the port registers' delayed branch.

The route fix stage found 149 markers over the whole die and left 6 after
eight passes (149, 35, 13, 15, 6, 8, 6); the route mend stage read 6, 8
and 1 in its passes and 0 in its fourth check. The design area is
68,001 um2 (t18: 67,702 um2).

4. Flat Checks and Hand-off
===========================

``make checks`` on t20 passes every check but the flat core_clk figures:
SLVT 10.9% of 72,807 cells at the top and 5.5% of 20,414 in the partition,
scan shift through all 25 top chains and the partition's three, the
four-state check, the read return runs, dfi_clk (139.8 ps, 7.1 ps) and
rd_clk (165.8 ps, 5.5 ps), and all 80 lane rows at SS (write pins -37.0 to
+38.2 ps) and FF (-21.1 to +22.9 ps). Flat core_clk reads 803.4 ps of
insertion and 187.6 ps of skew over 61,869 flops, against 595 ps and 100 ps.
The floorplan check passed (channels 11.66 um, north band cut at 58.8% of
its tracks).

``make handoff HANDOFF_LAYOUTS= HANDOFF_JOBS=4`` built the hand-off views of
r11 and t20 and read them back: PASS after 198 s. Its timer read-back of the
top's netlist, parasitics and functional constraints gave +8.0 ps of setup
and +4.7 ps of hold at SS.

5. Sign-off
===========

The whole sign-off ran with ``-j 12 --record`` from 22:26 on the layout of
commit 3d93cb2, with r11's partition sign-off in place, and ended after
about 2.8 hours (10,201 s) with SIGNOFF FAIL: 28 checks passed, routing included (no
marker in any strip), and clocks failed 3 of its 10 items; frozen, antenna
(the kit has no antenna rules), rebuilt, faults and record had nothing to
judge. The command wrote the run's figures to ``runs/signoff.csv`` despite
the verdict; that change was not committed, so the file keeps the figures
of t18, the top's last passing run. The figures were setup slack 0.002931
ns, hold slack 0.005137 ns, 203.944 mW, 36,700 cells at synthesis, 72,807
placed cells and 83,198 timed endpoints. Excerpts of its report:

===========  ====================================================================
Check        Lines of the report
===========  ====================================================================
slack        36 of 36 items; worst setup +2.9 ps at SS (``noc_rready`` to
             ``u_return.noc_rdata[192]``), hold +5.1 ps at FF in ``func`` and
             at BC in ``shift`` (``g_hop[6].u_hop.g_link.entry[526]``)
clocks       FAIL, 7 of 10 items: ``port_skew/func/SS/core_clk: 0.078657 ns (at
             most 0.05), u_rst_sync.chain[2]$_DFF_P_/CLK at 0.7271, mean
             0.6484; 25 of 1043 port registers over``; ``slew/func/TT: 65.616
             ps (at most 60), u_return.g_link[0].entry[435]$_DFF_P_/CLK; 42 of
             16157 pins over``, and the same at TC in ``shift``
electrical   13 of 13 items
routing      passed; ``nets with a non-default rule were held to the LEF's
             spacing, not to that rule's``
drc          3 of 3 items
lvs          7 of 7 items; the partitions traced to their pins
ir           2 of 2 items; ``drop/VDD: 1.224 % (at most 1.5)``,
             ``drop/VSS: 1.2329 % (at most 1.5)``
power        19 of 19 items; 203.9 mW on the workload, each partition at
             r11's 7.368 mW, SRAM power an estimate
mutants      2 of 2 items; 26 of 30 and 18 of 20 caught; survivors 2, 17,
             24, 27, 93, 97
coverage     3 of 3 items; 99.6% of lines, 98.6% of branches
===========  ====================================================================

The 42 clock pins over the slew limit hang on two leaf nets of the tree,
``clknet_leaf_2_u_return__02944_`` (26 return entry registers) and
``clknet_leaf_3_g_hop_3__u_hop__0002_`` (16 hop entry registers), at 62.3
to 65.6 ps against 60. The port register that the skew item names, the
reset synchronizer's last stage, is clocked from the port registers'
delayed branch at 727.1 ps against the mean of 648.4 ps; some entries of
the NoC write FIFO (``u_axi_sub.u_w_fifo.g_ring``), which the report's list
of sinks shows at 701.7 to 725.7 ps, are the likely others, which were not
matched one by one against the 25. Both
misses come from t19's clock trees, which t20 kept: t18 kept t17's trees
and passed this check. The next step is a scripted ECO stage on t20's
routed database that sizes or splits the two leaf nets' drivers and brings
the late port registers back to the mean (as the routed ECO's port clock
alignment does, with a margin for sign-off's extraction), and then a whole
sign-off.
