=====================================
Run r12: psb_channel, whole sign-off
=====================================

The partition was laid out again because its RTL changed for the command
queue's fault: an ALIGN that newer reads passed never left the queue, so
its REF was never issued, its credit never came back and ``st_ready`` stayed
0 (commit 21386a7, whose message gives the cause and the mend). Each order
entry now keeps a flag that every older read has left. The partition bench
gained ``test=align_order``, which failed on the earlier RTL (merge
6290017). The layout ran on the flow of commit 8c92366 with 8 threads, and
its views were written one corner and mode a session (``make
views-psb_channel``). The whole sign-off ran with ``-j 3`` and was recorded
with ``--record``.

The verdict is SIGNOFF PASS: 27 checks passed, and frozen, macros,
antenna, rebuilt, levels, faults and record had nothing to judge. The run
took 23.3 minutes.

.. image:: r12_psb_channel_full.png
   :width: 600

1. Outline
==========

The per-entry flags grew the synthesized cell area from 3,291.8 to 3,323.0
um2 (16,485 cells, 8,602 of them registers). The floorplan of r11 sized
the core at 58% and raised the utilization in steps of 0.5%, up to 60%,
until the die fitted the outline goal of 5,700 um2; at 60% this netlist
would have needed a die of 106.27 x 53.73 um (5,710 um2), over the goal,
with every pin and strap moved from where the top's floorplan meets them.

The die is now fixed at r11's 105.84 x 53.46 um, the slot that the top
gives each partition, and the core is the die less one row on each side
(two before): 105.30 x 52.92 um. The netlist starts there at 59.6%, inside
the floorplan check's 56% to 60%, and still over the specification's 58%,
which stays a missed target (``signoff/pending``, utilization_channel). The
pins keep their inset of 1.54 um from the die's corners and the straps their
offset of 1.62 um, so the abstract differs from r11's only in its M6 supply
pins, which run 0.27 um further at each end. Every signal pin stands where
it stood in r11.

2. Figures
==========

The next table gives the figures that moved since r11.

=========================  ===========  ===========
Figure                     r11          r12
=========================  ===========  ===========
Cells at synthesis         16,182       16,485
Starting utilization       60.0%        59.6%
Core                       5,487.3 um2  5,572.5 um2
Die                        5,658.2 um2  5,658.2 um2
Setup slack                +15.4 ps     +20.9 ps
Hold slack                 +4.0 ps      +4.2 ps
Cell area                  4,359.0 um2  4,388.5 um2
Power (workload)           7.37 mW      7.38 mW
Static IR drop             0.32%        0.33%
Lines covered              99.6%        99.6%
Branches covered           97.9%        97.9%
Mutants, all               28 of 30     28 of 30
Mutants, control draw      18 of 20     18 of 20
=========================  ===========  ===========

The worst setup slack is the write window at the PHY pins
(``phy_wdata[17]`` at SS, +20.9 ps). Inside the partition the worst
core_clk path at SS has +180.3 ps (``u_cmd_queue.read_count[0]`` to
``u_ctrl.error_pending``), and the path from the command queue's order head
that the mend lengthened has +196.7 ps (``u_cmd_queue.order_head[15]`` to
the command FIFO). The worst hold slack is +4.2 ps (shift, FF). DRC passed
on 36 of the die's 66 windows, as the check's note says, so the other 30
were not drawn; the router left no marker.

Excerpt of the sign-off's summary::

    PASS  slack        30 of 30 items passed, 331 s
    PASS  clocks       16 of 16 items passed, 1029 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS psb_channel: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The mutant survivors are those of r11: 10 (the acknowledge synchronizer of
the timing set held at 0), 30 (the dfi reset never reaching the issue
stage, whose flops then start at 0 in the simulator), 102 (a constant of
the PIM spacing timer's look-ahead changed from 1 to 0) and 107 (a read and
a barrier leaving the queue in the same cycle, which no run reaches). The
bench has no test yet that catches them.

3. Views Against r11
====================

The partition's timing views moved at its pins, since the whole block was
placed and its trees built again. A comparison of the largest entry of each
timing table in the slow views of r11 and r12 (a throwaway script, not kept)
found the largest move on a setup arc at 92.9 ps (``bc_cmd[0]``, 225.9 to
132.9 ps), on a clock-to-output arc at 59.8 ps (``phy_wdata[190]``, 467.9
to 408.2 ps), and on a hold arc at 56.7 ps (``bc_data[163]``). The top was
therefore laid out again from its floorplan on these views (run record
t23), not patched.
