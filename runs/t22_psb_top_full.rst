=======================================================
Run t22: psb_top, t21 with the clock ECO's slew repair
=======================================================

Run t22 is run t21 (run record t21) with the clock ECO stage of commit
9be20f3, which repairs slew and load behind the hold cells of its repair
round and stops on any miss left. Every stage before the clock ECO is t20's
(RTL of commit 6e894d5, partition views of run r11); the clock ECO, clock
mend, final and GDS stages ran again on 12 threads, in a build folder of
their own, while t21's whole sign-off was still running.

.. image:: t22_psb_top_full.png

1. Flow Figures
===============

The clock ECO made the same splits and feeds as in t21 and met the same
-3.4 ps of setup and -22.6 ps of hold after routing. Its repair round found
one slew miss before routing, which the design repair mended by sizing one
cell, and after routing no slew or load miss was left, so the design rule
rounds did not run. The figures after each step, on the flow's extraction:

==========================  ==================  ==================
Step                        t21                 t22
==========================  ==================  ==================
Repair round, setup SS      +3.8 ps             +3.6 ps
Repair round, hold FF       +2.8 ps             +4.4 ps
Markers left by the stage   8                   11
Clock mend passes           8, 1, 0             11, 1, 0
Final, setup SS             +3.7 ps             +3.2 ps
Final, hold FF              +3.2 ps             +4.7 ps
Port registers about mean   -15.7 to +43.2 ps   -16.4 to +44.2 ps
Slew or load misses         3                   0
Design area                 68,014 um2          68,014 um2
==========================  ==================  ==================

2. Sign-off
===========

Only part of the sign-off ran (``signoff run signoff/psb_top.toml --only
slack,clocks,electrical -j 12``, SIGNOFF PARTIAL after 7,088 s, three checks
passed), since a whole run could not end within the session. It reads the
same layout files as a whole run.

===========  ====================================================================
Check        Lines of the report
===========  ====================================================================
electrical   13 of 13 items passed
slack        36 of 36 items; worst setup +2.9 ps at SS, hold +4.6 ps at FF in
             ``func`` and at BC in ``shift``
clocks       10 of 10 items; ``port_skew/func/SS/core_clk: 0.043092 ns (at
             most 0.05) ... 0 of 1043 port registers over`` (0.038109 ns at
             TT, 0.044318 ns at FF); ``slew/func/TT: 54.848 ps (at most 60),
             g_hop[3].u_hop.capture[66]$_DFF_P_/CLK; 0 of 16157 pins over``
===========  ====================================================================

The checks that were not run (routing, DRC, LVS, grid, IR drop, power and
the function and structure checks) passed on t21, whose layout differs
from t22 only in the clock ECO's repair round and the nets that the
router then took again; they were not run on t22, so t22 is not signed off.
