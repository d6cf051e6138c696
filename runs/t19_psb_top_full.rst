==================================================================
Run t19: psb_top on the mended RTL, stopped in its closing session
==================================================================

Run t19 is the whole top flow on the RTL of commit 6e894d5 (the partition's
mends and the sequencer's ALIGN command), with the partition views of run
r11 and the flow of commit 440af1d, on 12 threads. Its outline is t18's
(1,665.684 x 185.22 um, 8.99:1), because r11's partition is 0.27 um wider
than r10's and the channels between partitions narrow from 11.93 to 11.66
um. The floorplan check passed.

1. Flow Figures
===============

The routed ECO stage ended with the following worst slacks over its
scenes::

    scene        setup_ps    hold_ps
    func_SS          -4.0        6.3
    func_FF          31.4        4.8

The next table compares them, and the closing session's rounds, with t18.

==================  ====================  ====================
Figure              t18                   t19
==================  ====================  ====================
ECO, setup at SS    +6.1 ps               -4.0 ps
ECO, hold at FF     +8.0 ps               +4.8 ps
Closing 1           -89.8 ps, +3.4 ps     -78.8 ps, +5.6 ps
Closing 2           +2.5 ps, -7.0 ps      -166.4 ps, -3.3 ps
Closing 3           +2.6 ps, +7.5 ps      -188.3 ps, +5.4 ps
==================  ====================  ====================

From the second round on, every worst endpoint is a write pin of channel 7
(``phy7_wdata[197]``, ``phy7_wdata[223]``, ``phy7_cmd[19]``), with 190 to
264 endpoints failing, and the setup repair finds no move that helps. After
the ECO stage the same pins met the write window by only 7.5 ps at SS
(``phy7_wdata[149]``: data at 278.2 ps, forwarded clock edge plus 62 ps at
285.7 ps). The partition's own write window margin fell from +30.3 ps in
r10 to +15.4 ps in r11, so the top starts the closing session with less room
on these pins. The partition flow's forwarded clock balance shows why: it
left r10's write pins +29.5 ps from setup and +26.7 ps from hold at the
partition pins, and r11's only +15.5 ps and +19.1 ps, so the spread of the
write pins' arrivals grew by about 22 ps in the partition placed at 60.0%.
At the top, the data of ``phy7_wdata[149]`` leaves the partition pin 254.5
ps after the clock (t18's ``phy0_wdata[120]``: 238.6 ps) while the forwarded
clock reaches its pin at 224.7 ps (t18: 237.7 ps). Whether the closing
rounds then add delay to these pins for hold or move their routes was not
read before the session ended, so the cause within the rounds is not known.

2. State
========

The run was stopped in its fourth closing round before the session landed,
so it has no closed routed database, no GDS and no sign-off. The top's last whole
sign-off, run t18, is of the RTL before commit 6e894d5. The next step is to
bring the partition's write pins back to r10's spread (the output flops'
placement in the south band at the denser utilization), read the write-pin
paths of channel 7 after each closing round, and run the top again to GDS
and through its whole sign-off.
