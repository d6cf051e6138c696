=====================================
Run r11: psb_channel, whole sign-off
=====================================

The partition was laid out again because its RTL changed for the faults of
a healthy stream cut at the rated drift, a stopped dfi clock without
``st_error`` and refresh settings that stopped every stream (commit
6e894d5, whose message gives each cause and mend). The write and command
FIFOs gained a head register on the dfi side and a lap bit per entry, the
core side a check for beats that stay unread, and the issue stage the
ALIGN command. The bench gained a test of each fault, and each failed on the
earlier RTL (merge 0438571). The whole sign-off ran on the layout of commit
440af1d and was recorded with ``--record``.

The verdict is SIGNOFF PASS: 27 checks passed, and frozen, macros,
antenna, rebuilt, levels, faults and record had nothing to judge. The run
took 20.2 minutes with ``-j 3``.

1. First Layout and Its Fix
===========================

The first layout of the mended RTL kept the floorplan's 58% starting
utilization. Its whole run passed every check but the outline goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 5852 (at most 5700)

The head registers add 327 flops to the netlist (289 for the write FIFO, 38
for the command FIFO), and the cell area at synthesis rose from 3,173.9 to
3,291.8 um2. At 58% the core grew to 106.218 x 53.46 um. A head register of
one beat is the least storage with which the core side's view of eight
stays safe (Design Plan, section 4.3), so the outline goal that was set from
the frozen netlist is kept by placing the grown netlist denser. The
floorplan now raises the utilization in steps of 0.5%, up to 60%, until
the die fits the goal (commit 440af1d). It stopped at 60.0%, where the
row count falls back to 194, and the project's floorplan check, which
allows 56% to 60%, passes.

2. Figures
==========

The next table gives the figures that moved since r10.

=========================  ===========  ===========
Figure                     r10          r11
=========================  ===========  ===========
Cells at synthesis         15,807       16,182
Starting utilization       58.0%        60.0%
Die                        5,643.8 um2  5,658.2 um2
Setup slack                +30.3 ps     +15.4 ps
Hold slack                 +3.2 ps      +4.0 ps
Cell area                  4,198.3 um2  4,359.0 um2
Power (workload)           6.65 mW      7.37 mW
Lines covered              99.6%        99.6% (506 of 508)
Branches covered           97.8%        97.9% (231 of 236)
Mutants, all               27 of 30     28 of 30
Mutants, control draw      18 of 20     18 of 20
=========================  ===========  ===========

The outline is 105.84 x 53.46 um. The worst setup slack is the write window
at the PHY pins (``phy_wdata[149]`` at SS, +15.4 ps), and the worst slack
inside the partition is +177.9 ps at SS. DRC passed on 36 of the die's 66
windows, as the check's note says, so the other 30 were not drawn.

The mutant survivors are 10 (the acknowledge synchronizer of the timing
set held at 0), 30 (the dfi reset never reaching the issue stage, whose
flops then start at 0 in the simulator), 102 (a constant of the PIM
spacing timer's look-ahead changed from 1 to 0) and 107 (a read and a barrier leaving the
queue in the same cycle, which no run reaches). The bench has no test yet
that catches them.

.. image:: r11_psb_channel_full.png
   :width: 600
