t8: clock tree at the builder's skew limit, first whole top sign-off
===================================================================

1. Result
---------

Run t7 was repeated from its placement with the clock tree built at a skew
limit of 72 ps. Global route ended at -23.0 ps with two gcell edges each one
track short (its log; an earlier version of this record said no overflow).
Detailed routing and the routed ECO left no violation, and the flow's report after the
ECO read core_clk at -0.2 ps with hold met. The whole sign-off of the top was
run on this layout, on commit 048434a (layout from e99fb79, fill from 048434a). The pictures show the routed top and
its centre with the signal wires hidden: the control fence under the SRAM
row, the half-tree fences at its sides and the port fences over the
partitions.

.. image:: t8_psb_top_full.png
   :width: 720

.. image:: t8_psb_top_centre.png
   :width: 600

.. code-block:: text

   FAIL  electrical   8 of 13 items passed, 2458 s
         fail slew/func/SS: 373 pins over; worst u_stage_ctrl.sram_enable[10]$_DFF_P_/SE
                            0.4998 ns (at most 0.32)
         fail port_buffers: 2636 ports meet logic with no buffer or pad between:
                            noc_arready, noc_awready, noc_bvalid, noc_wready, phy0_cmd[0] and 2631 more
   FAIL  slack        33 of 36 items passed, 2464 s
         fail setup/func/SS: -0.015233 ns, noc_wvalid to u_axi_sub.u_w_fifo.out_data[239]$_DFFE_PP_/D;
                             23 of 29827 endpoints miss, by 0.1812 ns in all
         fail hold/func/FF: -0.001167 ns, u_dispatch.entry_count[24]$_DFFE_PP_/QN to
                            u_return.g_entry[1].word[219]$_DFF_P_/SI; 2 of 29802 endpoints miss
   PASS  lvs          7 of 7 items passed, 3037 s
   PASS  drc          3 of 3 items passed, 6063 s
         note: the deck ran on 643 of the die's 3211 windows

The run had not finished its ir, clocks, sdc, constrained, exceptions,
levels and record checks when the session stopped, so those stay unrun.

2. Diagnosis
------------

The first attempt at this run was killed by the system for lack of memory
with 42 GB in use: the die is sized by the band's wiring and is mostly empty,
and full rows had given it 7,994,309 fillers. The fill now stops at the taps
beside the outermost cells of each row (1,696,174 fillers remain), and the
run repeated on that layout is the one recorded here.

Bench, coverage, mutants, equivalence, crossings, the grid, power, LVS and the
rest passed. Setup misses by 15.2 ps on 23 endpoints, all NoC write inputs
into the write skid buffer, which stands far from the west flank's pins, and
hold by 1.2 ps on two scan hops. Electrical fails on two counts. The scan
enable reaches 373 flop SE pins with up to 500 ps of slew at SS, because the
flow buffers scan_en only as a repair net. And every output port, and each
PHY output that leaves a partition pin, needs a buffer of its own at the top:
the flow buffers only the inputs, on the reading that a port driven by a
partition pin was exempt, which this run disproves.

Flat timing (``make clock-report lane-skew``) puts the top's own core_clk
flops between 514 and 638 ps and the partitions' between 517 and 565 ps, so
insertion misses 595 ps by 43 ps and skew misses 100 ps by 24 ps. The late
tail is in the control fence, which the tree reaches through 14 buffer levels
after the clock multiplexer. A trial without the BUFx8 cells in the tree
lowered the earliest arrivals but widened the spread at global route (536 to
768 ps), and setup fell to -150.3 ps, so it was not taken. The dfi_clk and
rd_clk trees and all 80 lane rows at SS and FF meet their limits.

3. Fix
------

Open, for the next layout: ``buffer_ports -outputs`` at the top, with the PHY
output buffers in the strip under the partitions; a buffer tree on
``scan_en``; the write skid buffer fenced near the west flank pins; and a
deeper look at the control fence's clock branches for the flat core_clk
figures. These items stand in ``signoff/pending``.

4. Figures
----------

The figures below were read from sign-off's report of this run and from the
project's flat checks on the same layout.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Setup, worst                -15.2 ps (func SS), 23 endpoints
Hold, worst                 -1.2 ps (func and shift FF), 2 endpoints
Slew                        373 pins over at SS (scan enable)
Ports without a buffer      2,636
Router violations           0
core_clk flat, SS           637.9 ps insertion, 123.6 ps skew
dfi_clk, rd_clk flat, SS    149.9 ps and 9.3 ps, 196.9 ps and 7.5 ps
Write lanes, SS and FF      -34.1 to +29.3 ps, -15.0 to +24.9 ps
Read lanes, SS and FF       every margin at 0 or more
Cells                       60,077 (8.0% SLVT)
Die                         1,680.2 x 186.8 um
==========================  ==========================================
