=================================================================
Run t18: psb_top with the slew repeater and the route mend stage
=================================================================

Run t18 is run t17's top with its last routed stages run again on commit
dce17b0, on 12 threads, with the partition views of run r10. The stages up
to ``7_eco_shift`` are t17's (commit 7408dd7); ``7_eco_close``,
``7_route_fix``, the new ``7_route_mend`` and ``8_final`` ran again. The
four stages took 40 minutes. The cause was the pair of misses that t17's
sign-off reports held: one pin over the slew limit and 7 route-check
markers, which the sign-off's routing check also found in its strips.

.. image:: t18_psb_top_full.png

1. Trials
=========

Four trials came first, each stopped or discarded; their figures led to
the scripts of commit dce17b0. They read the views of an earlier build of
the partition, not those of r10, so none of their layouts was kept.

=======  ==========================================  =============================================
Trial    Change                                      Result
=======  ==========================================  =============================================
t18a     four closing rounds, six route fix passes   round 3 made the driver of the slew pin
                                                     larger (INVx5 to INVx8): 339.2 ps, still over
                                                     320; a second start with the repeater step
                                                     read 0 misses. Markers by pass: 184, 59, 14,
                                                     4, 5, 19
t18b     marker boxes closed to the router in each   184, 48, 13, 20 (stopped): the M3 minimum
         pass                                        width shape moved two tracks along
t18c     minimum width markers close the cut layer   184, 38, 15, 7, 7, 10, 9, 4: the last 4 are
         above in a 2 um band                        two M2 end-of-line pairs that alternate
                                                     between two places
t18d     route mend stage, obstructions in the       its check read the obstructions themselves
         checked DEF                                 (shorts with wires that were not routed
                                                     again); stopped, and the obstructions now
                                                     stand only while the router runs
=======  ==========================================  =============================================

The M3 minimum width markers of t17 (three of its seven) sit at rows where
an M2 track and an M4 track lie 3 nm apart: the router stacks V23 on V34
with a 3 nm M3 jog and a 12 nm M3 patch, and the checker reads the patch as
too narrow. A move of the cells by two sites gave the same shape at the new
x, so the route fix stage now closes the V3 cut in a band across the M3
direction while it routes those nets again.

2. Flow Figures
===============

The closing session's rounds gave the following worst slacks over their
scenes (setup at SS, hold at FF).

==================  ===========  ==========  ======================
Round               Setup (ps)   Hold (ps)   Slew or load misses
==================  ===========  ==========  ======================
Closing 1           -89.8        +3.4        1
Closing 2           +2.5         -7.0        0
Closing 3           +2.6         +7.5        1
Closing 4           +2.6         +7.3        0
==================  ===========  ==========  ======================

Round 3 made the driver of the SRAM write data net larger (``_21190_``,
INVx5 to INVx8) and put one
repeater (``slew_rep52688``, BUFx4f) halfway between it and the delay cell
``hold52563``; round 4 read no miss. The route fix stage found 181 markers
over the whole die and left 4 after eight passes (181, 39, 25, 11, 4, 4, 4,
4). They were two M2 end-of-line pairs, each between two pins of one cell
(``g_slice[3].u_bank_read._255_``, ``u_cfg._4638_``). The route mend stage
read the same 4 over the whole die, moved three cells by two sites in its
second pass with the places of both passes closed, and its third check read
0. After it the flow timed +1.4 ps of setup at SS and +6.6 ps of hold at FF
(shift: +6.6 ps of hold at FF), with no slew or load miss. The design area
stays 67,702 um2.

3. Sign-off
===========

The whole sign-off ran with ``-j 12 --record`` from 08:27 on the layout of
commit 484b10e, with the partition views of r10. About an hour and a half
later the machine was shut down, and the run ended with it: it gave no
verdict and recorded no figure, and its reports were lost with the build
folder. Its log had printed these checks as passed by then: lock, size,
structure, equiv, design, bench, rtl, coverage, gatesim, mutants,
placement, grid (after 1,231 s), lvs (1,483 s), crossings and drc
(2,824 s). Antenna had nothing to judge, since the kit has no antenna
rules. Slack, clocks, electrical, routing, IR drop, power and the
constraint checks had not printed a verdict.

The build folder did not survive the shutdown, so both levels were rebuilt
from the committed files on commit 8153ff2, the partition on 8 threads and
the top on 12 (``make final-psb_channel``, ``make views-psb_channel``,
``make final-psb_top``). The partition's whole sign-off passed again with
r10's figures (setup +30.3 ps, hold +3.2 ps, 6.65 mW). Every top stage gave
the figures of t17 and t18 above: the balance stage's arrivals, the ECO
rounds (-57.1, +6.1, +6.1 ps of setup), the closing rounds, the route fix
stage's markers (181 to 4) and the route mend stage's (4 to 0). ``make
checks`` on the rebuilt layouts gave the figures of section 4. The top's
flow took 117 minutes, 105 of them in the stages after detailed routing.

The whole sign-off then ran again with ``-j 12 --record`` on the rebuilt
layout, from 11:54.

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, antenna (the
kit has no antenna rules), rebuilt, faults and record (its figures were
written to ``runs/signoff.csv``) had nothing to judge. The run took 3.3
hours (11,795 s to the routing check's verdict). Excerpts of its report:

===========  ====================================================================
Check        Lines of the report
===========  ====================================================================
slack        36 of 36 items; worst setup +1.3 ps at SS (``noc_rready`` to
             ``u_return.noc_rdata[6]``), hold +1.9 ps at BC in ``shift``
             (``g_tap[3].u_tap.out_data[122]`` into ``u_ch3``), +6.9 ps at FF in
             ``func``
electrical   13 of 13 items
clocks       10 of 10 items
routing      6 of 6 items; no marker in any strip
drc          3 of 3 items; ``the deck ran on 635 of the die's 3173 windows``
lvs          7 of 7 items; the partitions traced to their pins
ir           2 of 2 items; 1.28% on VDD and 1.13% on VSS in its logs
power        19 of 19 items; 197.0 mW on the workload, the partitions at r10's
             6.645 mW each, SRAM power an estimate
levels       1 of 1 item: the partition's whole run passed on this GDS and RTL
mutants      26 of 30 and 18 of 20 caught; survivors 2, 17, 24, 27, 93, 97
===========  ====================================================================

The recorded figures are setup slack 0.001272 ns, hold slack 0.001917 ns,
197.035 mW, 37,074 cells at synthesis and 83,124 timed endpoints.

4. Flat Checks and Hand-off
===========================

``make checks`` on t18 (run again on the rebuilt layout, same figures) passes every check but the flat core_clk figures:
SLVT 8.6% of 70,068 cells at the top and 5.2% of 19,840 in the partition,
scan shift through all 25 top chains and the partition's three, the
four-state check, the read return runs, dfi_clk (131.4 ps, 8.6 ps) and
rd_clk (178.2 ps, 5.4 ps), and all 80 lane rows at SS (write pins -40.2 to
+43.6 ps) and FF (-20.4 to +27.7 ps). Flat core_clk reads 788.3 ps of
insertion and 192.6 ps of skew (t17: 787.6 ps and 192.5 ps), against 595 ps
and 100 ps: t18 kept t17's clock trees.

``make handoff HANDOFF_LAYOUTS= HANDOFF_JOBS=4`` rebuilt the hand-off views
of r10 and t18 and read them back: PASS after 184 s. Its timer read-back of
the top's netlist, parasitics and functional constraints gave +7.1 ps of
setup and +9.4 ps of hold at SS.
