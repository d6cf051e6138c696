===============================================================
Run t23: psb_top on the command queue's mend, with r12's views
===============================================================

Run t23 is the whole top flow on the RTL of commit 21386a7, with the
partition views of run r12, on 12 threads. The top's netlist is the same as
t21's (the command queue lies inside the partition), and so are its
outline (1,665.684 x 185.22 um) and the partition's signal pins; the views
moved at the partition's pins by up to 93 ps in their largest table entries
(run record r12, section 3), so the top was laid out again from its
floorplan rather than patched. The stages up to the shift session ran
with the flow of commit 8c92366. The closing session and the clock ECO
stage were mended during the run (section 2), and every stage from the
closing session on ran with the scripts of commit d242045, in which some
comments of the closing session were edited after it ran (its code is the
same). The flow took 95 minutes from the closing session to GDS, and 28
minutes from the floorplan to the shift session. The make timestamps of
``7_eco.odb`` and ``7_eco_shift.odb`` were touched after ``upsize.tcl`` lost
the slew mover of delay cells, which those two stages do not call, and that
of ``7_eco_close.odb`` after the comment edits above, so that make did not
run them again; a build from the committed files runs every stage.

.. image:: t23_psb_top_full.png

1. Flow Figures
===============

The floorplan and placement passed as for t19 (same outline and pins).
Global routing ended with 13 tracks of overflow on 13 gcell edges, which
detailed routing cleared. The routed balance stage (``7_clock``) set the
top's registers 654.9 to 764.3 ps and the partitions' flops (pin arrival
plus the centre of r12's tree) 668.1 to 684.2 ps at SS. The figures after
each later stage, on the flow's extraction (worst over the scenes, setup
at SS and hold at FF):

========================  ====================  ====================
Stage                     t21                   t23
========================  ====================  ====================
Routed ECO (``7_eco``)    -4.0 ps, +4.8 ps      -296.2 ps, +3.5 ps
Shift session, shift      +8.0 ps SS, +7.0 ps   +8.0 ps SS, +6.5 ps
hold after its round      FF                    FF
Closing session           +1.4 ps, +7.6 ps      +9.2 ps, -2.8 ps
Route fix                 +0.9 ps, +5.1 ps      +9.2 ps, -3.0 ps
Clock ECO, final          +3.7 ps, +3.2 ps      +9.2 ps, +6.0 ps
Port registers about      -15.7 to +43.2 ps     -19.8 to +44.3 ps
mean (clock ECO)
Flop clock-pin slew at    67.3 ps               60.7 ps
SS, worst (clock ECO)
Leaves split / port       9 / 7                 4 / 0
leaves fed anew
Markers after clock mend  0                     0
Design area               68,014 um2            67,993 um2
========================  ====================  ====================

The closing session's six rounds (section 2) read setup -274.3, +9.2, +9.2,
+9.2, +9.2 and +9.2 ps and hold +2.3, -2.9, -2.8, -2.8, -2.8 and -2.8 ps; the
hold miss on ``noc_rdata[162]``, whose delay cells the session had taken
out, went to the clock ECO stage's repair round, which mended it with delay
cells (hold +5.9 ps at FF), and that round's design repair also left no
slew miss, so the design rule rounds and their swap did not run. The write
windows ended at 9.2 to 13.3 ps of setup and 11.0 to 13.5 ps of hold.
The routed top holds 92,153 cells besides fill (19,566 of them taps), and
72,587 without taps.

2. Closing Session
==================

The routed ECO (stage ``7_eco``) ended four rounds with setup at -296.2 ps
at SS, all of it on one output, ``noc_rdata[162]``, whose next endpoint
missed by 8.8 ps. The path ran through three delay cells of the ECO's own
hold repair, and the legaliser had put the middle one, ``hold32672``, at
(847.7, 82.5) um, some 60 um below its driver and its load near (888,
139.6) um under the SRAM row, so two wires of about 60 um came to 283 and
310 ps of slew. On the routed layout the legaliser takes as free only the
places that the routing leaves open: an unconnected cell put into a free
stretch of a row, which ``check_placement`` passed, went 28 to 75 um away
in a trial on the shift session's database.

The trials of the closing session, each on the shift session's database:

=======  =============================================  =============================================
Trial    Change                                         Result
=======  =============================================  =============================================
t23a     stray delay cells moved onto the centre of     the legaliser moved a slew repeater 99.8 um
         their nets, then legalised                     and a clock leaf buffer 102.1 um; setup
                                                        -274.3, -436.0, -127.4 ps; stopped in round 3
t23b     the stray cells put straight into the nearest  a clock leaf buffer moved 52.3 um; setup
         free stretch of a row                          -274.3, -436.1, -134.5 ps; stopped in round 3
t23c     also the slew movers' cells and repeaters;     a repeater put into a free stretch went 99.4
         unchanged cells held (LOCKED) while the        um; stopped in round 1
         legaliser places the changed ones
t23d     every changed cell into its free stretch,      setup -274.3, +1.1, -122.0, -291.5 ps: a
         fenced ones to the legaliser                   repeater of the chain, fenced, went from
                                                        (888.7, 139.6) to (847.4, 82.5) um; stopped
t23e     fenced cells into free stretches of their      the chain's cells went back and forth between
         fences; a buffer for a delay cell's own pin    its two places (-274.3, -31.1, -223.0, -377.2
         over the slew limit                            ps); stopped in round 4
t23f     stray delay cells taken out, the round's hold  six rounds: setup +1.1 ps (channel 6's write
         repair putting in what hold then needs; the    window, 1.0 ps setup and 22.1 ps hold, under
         slew mover of delay cells left out             the pad rule's 25 ps); one slew miss left
                                                        (hold51515/Y, 321.6 ps); stopped in route fix
t23g,    a pad on the forwarded clock from an           the pads came out of routing 5 to 12 ps later
t23h     imbalance of 15 ps, put into a free stretch    than timed (channel 6: setup 21.8 and hold
         after (g) or before (h) the choice             -2.1 ps in g, 16.9 and 3.4 ps in h); stopped
t23      pads left to the legaliser                     every window met by 9.2 ps or more; six rounds
                                                        ended at setup +9.2 ps, hold -2.8 ps at FF
                                                        (``noc_rdata[162]``, which plain buffers did
                                                        not mend) and one slew miss: a delay cell
                                                        after the port buffer of ``noc_rdata[250]``
=======  =============================================  =============================================

The closing session of commit d242045 keeps what t23 ran: delay cells of a
failing setup path that stand more than 20 um from the centre of their nets
are taken out, every unchanged cell stays where it is, each new or changed
cell goes into the free stretch of a row nearest its own place (a fenced
one into its fence, or else to the legaliser), a delay cell's own pin over
the slew limit gets a buffer for its loads, the slew misses of the
extracted wires at the start of a round are carried into it, and the
forwarded clock of a channel gets a pad from an imbalance of 15 ps, left
to the legaliser, and is taken out again if the window's worse side gains
nothing.

The clock ECO stage repairs the hold that the closing session left, with
plain and delay cells, as before. Its design rule rounds now first swap a
delay cell that drives a port with the buffer that drives it alone, since
no sizing mends a delay cell's slew.

3. Sign-off
===========

The whole sign-off (``signoff run signoff/psb_top.toml -j 12 --record``)
ran from 11:46 to 15:08 (201.7 minutes) on the routed top and r12's
sign-off, with no change to the RTL in the working tree during the run. Its
verdict is SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt,
faults and record had nothing to judge. Excerpts of its report::

    PASS  mutants      2 of 2 items passed, 614 s
    PASS  lvs          7 of 7 items passed, 1868 s
    PASS  drc          3 of 3 items passed, 3226 s
    PASS  electrical   13 of 13 items passed, 3380 s
    PASS  slack        36 of 36 items passed, 3383 s
    PASS  clocks       10 of 10 items passed, 10528 s
    PASS  ir           2 of 2 items passed, 11598 s
    PASS  routing      6 of 6 items passed, 12088 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS psb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    port_skew/func/SS/core_clk 0.042402 ns (at most 0.05) ... 0 of 1043 port registers over
    port_skew/func/FF/core_clk 0.046041 ns (at most 0.05) ... 0 of 1043 port registers over
    slew/func/TT 54.562 ps (at most 60), g_tap[3].u_tap.out_data[246]$_DFF_P_/CLK; 0 of 16157 pins over
    drop/VDD 1.2329 % (at most 1.5), 8.63 mV at clkbuf_0_clock_local_ports_net (832.788, 138.51)
    drop/VSS 1.2343 % (at most 1.5), 8.64 mV at u_ch3 (773.928, 28.62)

=========================  ===================  ===================
Figure                     t21 (failed)         t23
=========================  ===================  ===================
Setup slack                +3.1 ps (SS)         +9.9 ps (SS)
Hold slack                 +3.1 ps              +5.95 ps (func FF,
                                                shift BC)
Port skew, worst corner    42.4 ps              46.0 ps (FF)
Flop clock-pin slew, TT    57.5 ps              54.6 ps
IR drop, worst rail        1.23%                1.23%
Power (workload)           204.0 mW             203.7 mW
Placed cells               72,972               72,563
Mutants, all / control     26 of 30, 18 of 20   26 of 30, 19 of 20
=========================  ===================  ===================

The mutant survivors are the top's of the function checks on this RTL: 2,
17, 24, 27 (all) and 97 (control). The run was recorded with ``--record``,
so runs/signoff.csv holds t23's figures.

4. Project Checks
=================

``make checks CHECK_THREADS=3`` ran on r12 and t23 beside the sign-off
(3 minutes 12 seconds) and failed on the flat core_clk figures alone
(``signoff/pending``, flat_clocks_top); the floorplan check passed on both
levels, and ``make handoff HANDOFF_LAYOUTS=`` built and read back every
view of both levels (PASS, 427 s; read-back of the top at SS: setup +6.7
ps, hold +7.1 ps). Excerpts::

    check_vt psb_channel: SLVT 5.1% of 20625 cells (limit 35%): PASS
    check_vt psb_top: SLVT 7.8% of 72563 cells (limit 35%): PASS
    scan_shift psb_channel: 3 chains, 8602 flops: PASS
    scan_shift psb_top: 25 chains, 84973 flops: PASS
    XCHECK PASS: 27 control outputs known in all 807 samples from 24 core cycles into reset
    core_clk  62061  766.3  595  154.0  100  FAIL  u_ch_status.parity_err[5]$_DFF_P_/CLK
    clock_report psb_top SS: 1 of 17 clocks over their limits: FAIL
    lane_skew psb_top SS: write pins -35.9 to 37.8 ps of the forwarded clock, 0 of 80 rows outside: PASS
    lane_skew psb_top FF: write pins -19.2 to 22.9 ps of the forwarded clock, 0 of 80 rows outside: PASS
