=====================================
Run r9: psb_channel, whole sign-off
=====================================

The partition was laid out again, because its RTL changed for one reason: a
data beat in the check register of ``psb_ch_egress`` when a reset of the
channel is seen is now answered SLVERR (Design Review, item O3, found by run
``test=reset_return``). Its scripts are those of run r8 apart from the
shift-mode timing views, which are written from the partition's shift
constraints in sessions of their own. The whole sign-off ran on the layout of
commit 9cde8c4, with the top's RTL of commit a9a7da4, and was recorded with
``--record``.

The verdict is SIGNOFF PASS: 27 checks passed, and frozen, macros, antenna,
rebuilt, levels, faults and record had nothing to judge. The next table gives
the figures that moved since r8.

=========================  ===========  ===========
Figure                     r8           r9
=========================  ===========  ===========
Setup slack                +31.9 ps     +20.8 ps
Hold slack                 +5.6 ps      +5.1 ps
Cell area                  4,178.6 um2  4,179.0 um2
Idle read rate (bench)     530          543
All-channel read rate      977          975
Power (workload)           not taken    6.49 mW
=========================  ===========  ===========

The read rates come from the top's bench, which tests the partition where it
stands, so they move with the top's read return chain. DRC passed, but the
deck ran on 36 of the die's 66 windows, as the check's note says, so the
other 30 windows were not checked. The mutants check caught 28 of 30 and
17 of 20 of the control draw, with the same survivors as in r8 (10 and 26;
97, 98 and 102 of the control draw), which the Top-Level Testbench document,
section 6.3, lists with their reasons.
