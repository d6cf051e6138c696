===============================================
Run t16: psb_top with the core_clk tree rebuilt
===============================================

Run t16 is the top rebuilt from the floorplan with the RTL of commit c4c3492
(as run t15) and the flow of commit 53258f8, on 12 threads. The partition is
run r9's layout, unchanged. The changes since t15 are all in the top's
core_clk tree, the cause that t15's record named: its routed arrivals had
parted from the tree stage's plan by up to 200 ps, and the routed ECO's
thousands of hold cells then cost setup and routing time.

.. image:: t16_psb_top_full.png

1. Trunk Wires
==============

The routed trunk of t15 (DEF of ``7_route``, read by a script outside the
repository) had 168 um of the root's net and 130 um of one first-level
branch on M2, whose resistance is four times M6's, although the clock
layers were set to M4-M7; the router wrote the trunk's rule of twice the
width and spacing as tapers of the least width. On extracted wires at SS
the root's far loads came 167.6 to 243.1 ps, the first branch points' loads
317.9 to 408.2 ps, and the taps 402 to 538 ps: 136 ps apart where the tree
stage's estimate had 325 to 347 ps.

The trunk's nets now keep to M6 and M7 with each level's lengths matched
(hook ``trunk_routing``), the rule of twice the width is gone, and the
estimates from the trunk stage on come from the extraction rules (hook
``estimates``; ``tools/README.rst``, section 6). Trial t16a, the same
placement with these changes alone, routed the trunk on M6 and M7 only (root
net 585 um, first-level nets 351 and 356 um) and put the partition pins at
450 to 495 ps (t15: 444 to 552).

2. Clock Gates and SRAMs at the Tree Stage
==========================================

The tree stage padded each feed of clock gates as one branch, but built
each gate's tree alone, so a gate of a few registers clocked them up to
80 ps before a gate of hundreds. The stage now pads every gate's clock
input until the centre of its registers meets the latest gate's of its feed
(187 gates, 527 pads on t16), before the branches are matched. The SRAMs
joined the register trees before the pads and moved with them (t15: SRAM
clock pins 645 ps at the tree stage and 753 ps routed, against registers
of about 550); they now join after the pads.

3. Balance on the Routed Tree
=============================

A new stage, ``7_clock`` (``flow/psb_top/clock_balance.tcl``), measures the
routed tree on the router's extraction and pads every leaf of the top's
tree (clock gates, the ungated registers of each local root, the partition
pins) to one aim, the later of the latest partition flop centre and the
arrival by which 95% of the top's registers are clocked; a gate more than
10 ps after the aim and within 50 um of its feed's buffer takes its clock
from ahead of that buffer, and each SRAM clock pin is brought to 50 ps
before the aim. Two rounds, each routed again. The stage's report
(``7_clock_summary.rpt``), at SS:

==========  ====================  =========  ======================  ==================
Point       Top registers (ps)    Median     Partition flops (ps)    SRAM clock pins
==========  ====================  =========  ======================  ==================
t15 routed  528 to 778            n/a        619 to 727 (pins+175)   537 to 845
before      574 to 713            636        620 to 648              611 to 687
round 1     658 to 772            683        675 to 688              629 to 696
round 2     661 to 772            685        675 to 688              596 to 684
==========  ====================  =========  ======================  ==================

The aim was 680.5 ps; round 1 put in 513 pads and fed 11 SRAM clock buffers
from earlier buffers, round 2 18 pads and 3 SRAMs. The latest registers,
some 90 ps after the median, are the deepest gate trees (the capture and
link gates of return hops 2 and 4, 266 registers each), which stood more
than 50 um from their feeds and were not moved. A first form of the stage,
which padded every branch to the latest one, moved the median from 652 to
763 ps on trial t16a and was dropped.

Ends under the ECO's 8 ps hold margin at FF on the balanced routed database,
functional scenes, router's extraction: 1,012 (t15 before its ECO: 3,923).

4. ECO and Closing
==================

The flow's own figures, core_clk at SS with 5% OCV:

======================  ==========================================================
Stage                   Figures
======================  ==========================================================
Placement               core_clk +47.1 ps
Clock tree              core_clk +15.7 ps
Global route            core_clk -11.6 ps; one gcell edge a track short
Detailed route          no router marker
ECO, first repair       2,879 ends under the 8 ps margin over the functional and
                        shift scenes, 5,502 hold cells (t15: 4,463 and 5,973);
                        the route of its changes ran 5.8 minutes (t15: 37)
ECO round 1             setup -21.3 ps, hold +2.6 ps, 6 slew or load misses
                        (t15: -144.1, -38.9 ps, 310)
ECO round 2             setup +7.4 ps, hold -12.4 ps, 2 misses
ECO rounds 3 and 4      setup +6.9 ps, hold +4.2 ps, 1 miss: 354 ps of slew at
                        ``clock_trunk_l1_0/A`` (limit 320)
Shift session           175 hold misses at FF down to -11.0 ps before, none
                        after two rounds; 3 slew or load misses
Closing session         trunk repeaters (below); rounds at -148.9, -79.0 and
                        -16.5 ps of setup, hold +7.9 ps, 6 slew misses
======================  ==========================================================

The first branch point's slew comes from the root's net, 234 um of M6 and
M7 to each first branch point, driven by the largest buffer. The closing
session now puts a repeater halfway on each half (366 to 118 ps of slew on
the open-source extraction). That moved every sink under the root, but not
the NoC port registers, whose tree hangs on the trunk's drive cell, so the
read data outputs (``noc_rdata``) missed their budget by 148.9 ps in the
first closing round; the closing rounds sized that back to -16.5 ps and
left six slew misses up to 419 ps. The routed ECO brings the port registers
to the mean arrival before it repairs (``align_port_clocks``); the closing
session does not, and should after the repeaters, or the trunk stage should
build them.

5. Flat Checks and Sign-off
===========================

The project's flat checks on the final layout (``make clock-report
lane-skew``, the router's extraction of both levels):

- core_clk over 61,665 flops at SS: insertion 812.1 ps (limit 595), skew
  233.1 ps (limit 100); latest flop ``u_replay.g_entry[0].stored[25]``.
  t13 gave 751.9 ps and 299.2 ps. The balance of stage ``7_clock`` held the
  top's registers to 661 to 772 ps and the partitions' flops to 675 to
  688 ps, but the closing session's repeaters came after it and changed the
  two halves of the trunk unequally (the western half's input had 366 ps of
  slew, the eastern one less), so the skew grew again. The trunk stage now
  builds the repeaters (commit 7d92078), before either matching step.
- dfi_clk 130.7 ps and 7.0 ps, rd_clk 179.1 ps and 7.8 ps (capture flops):
  pass.
- Lane table: 80 of 80 rows in their windows at SS (writes -31.6 to
  +36.6 ps of the forwarded clock) and at FF (-15.4 to +26.0 ps): pass.

Sign-off ran in four groups with ``--only``, each with its own ``--out``,
side by side (not a whole run, and not recorded):

==================================  ========================================================
Group                               Result
==================================  ========================================================
placement, macros, grid, routing,   placement, macros and grid pass; routing passes all its
antenna                             items on this layout, and fails only because the pending
                                    row ``psb_top:routing:*`` then covers nothing, so the row
                                    is removed; antenna N/A (the kit has no antenna rules)
power, ir                           pass: 143.9 mW on the bench's workload, IR drop 1.24%
                                    (8.7 mV; limit 1.5% for the top's share)
timing                              corners and parasitics pass; slack fails only on setup
                                    at SS, -11.4 ps on 8 of 38,635 endpoints
                                    (``u_return.local_read`` to ``u_return.entry``), with no
                                    hold miss in either mode, so the two hold pending rows
                                    are removed; electrical fails on 6 slew pins at SS, up
                                    to 419 ps (a scan input of the write skid buffer and
                                    hold cells of the closing rounds); clocks, sdc,
                                    constrained and exceptions had not ended when the
                                    session had to land
decks (drc, lvs)                    had not ended when the session had to land
==================================  ========================================================

The open-source checker of stage ``7_route_fix`` found 139 markers over the
whole die and left 12 after four passes, where sign-off's routing check
finds none on the final DEF.

6. Next
=======

Rebuild the top from the trunk stage with commit 7d92078 (repeaters in the
trunk stage, the closing session's port clock alignment), so that both
matching steps see the final trunk, and run the whole sign-off with
``--record``.
