Layout runs
===========

1. Runs
-------

Every layout run that decided something is listed below, failed ones
included. For the placement runs p1 and p2, WNS and TNS are setup figures at SS
(0.63 V, 100 C) with 5% OCV and ideal clocks, for the worst clock other than
the forwarded one, whose window closes only after the clock tree (see each
record), and hold is the worst hold slack before any hold repair. Run r1 gives
the flow's own figures after the clock tree, with propagated clocks. From r2
on, WNS, TNS and hold are sign-off's worst slack over both modes and all three
corners, on extracted parasitics. Overflow counts the gcell edges short of
tracks after global routing; the top runs t7 to t9 went on to detailed
routing with one or two gcell edges a track short, which detailed routing
cleared. DRC counts the router's markers (from r4 on
also the KLayout deck's, outside the rules that stock blocks break). Area is
the placed cell area, with taps and repair buffers for p1 and p2 and without
taps and fill from r2 on.

The top runs t1 to t7 had no sign-off run to the end. Their WNS and TNS are
the flow's own figures for core_clk at the last stage reached, SS with 5% OCV,
on estimated parasitics at global route and on extracted ones after routing.
Their overflow is the gcell overflow left at the end of the global route
stage, and their area the design area that the flow reports, taps included.
Runs t8, t9 and t10 give sign-off's worst slack over both modes and all three
corners, with the overflow and area counted as for t1 to t7. The trials
t10a to t10c ran the chain's netlist to global route with three band
heights (run record t10, section 1); t10c's WNS is the flow's own figure
at global route, with the first version of the trunk.
Run t11 ran only part of sign-off (slack, electrical, clocks, IR drop, LVS
and routing): its WNS and hold are sign-off's over both modes and all six
corners, and no setup endpoint failed. Run t12 gives the slack of its whole sign-off, which was stopped before its clocks and routing checks ended, and its DRC counts the flow's 42 router markers and the deck's four. Trial t13 (run record t12, section 5) gives the slack of a sign-off run with ``--only slack,electrical,routing``. Trials t14a and t14 and run t15 (run record t15) were stopped in the routed ECO and had no sign-off run: their WNS and hold are the flow's own worst figures over its scenes after the last ECO round reached, SS setup and FF hold, and t15's overflow is that of its global route. Trial t16a (run record t16) ran t15's placement with the new trunk and estimates to detailed routing: its WNS and TNS are the flow's at global route. Run t16 ran to GDS and through sign-off groups (``--only``): WNS and TNS are sign-off's slack check over both modes and six corners, which found no hold miss, DRC counts sign-off's routing check (none; the decks had not ended), and area is the flow's design area. Run t17 ran to GDS and into a whole sign-off that had not ended when the session landed: WNS and hold are the worst of its timing reports over both modes and six corners, overflow is that of its global route stage, DRC counts the markers that the flow's route check left (sign-off's DRC deck found none in the 635 windows it drew), and area is the flow's design area. Run t18 reran t17's closing and routing stages, and was rebuilt whole from the committed files after a shutdown took its first sign-off: WNS and hold are those of its whole sign-off over both modes and six corners, overflow is t17's, DRC counts the markers that the flow's route mend stage left (sign-off's routing and DRC checks found none), and area is the flow's design area. Run t19 (run record t19) was stopped in its closing session: its WNS, TNS and hold are the flow's own figures of its third closing round, setup at SS and hold at FF. The trials t20a to t20c (run record t20) ran t19's routed ECO database through new shift and closing sessions; their WNS and hold are the flow's own figures of their last closing round reached, setup at SS and hold at FF. Run t20 ran to GDS and through a whole sign-off that failed its clocks check only: WNS and hold are those of that sign-off over both modes and six corners, overflow is that of t19's global route stage, DRC counts the markers that the flow's route mend stage left (sign-off's routing and DRC checks: see run record t20), and area is the flow's design area. The trials t21a and t21b (run record t21) were stopped in the clock ECO stage before it timed a routed result. Run t21 is t20's routed top with the clock ECO and clock mend stages, to GDS and through a whole sign-off that failed its electrical check, and its levels check once the partition's RTL changed during the run; run t22 is t21 with the clock ECO's slew repair, to GDS and through the slack, clocks and electrical checks alone. Their WNS and hold are those of their sign-off runs over both modes and six corners, overflow is that of t19's global route stage, DRC counts the markers that the clock mend stage left, and area is the flow's design area. Run r12 is the partition on the command queue's mend, through a whole sign-off. The trials t23a to t23h (run record t23) ran the top on r12's views from its floorplan and were stopped in the closing session or, for t23f, in the route fix stage after it: their WNS and hold are the flow's own figures of their last closing round reached, setup at SS and hold at FF. Run t23 is that top to GDS and through a whole sign-off that passes: WNS and hold are those of the sign-off over both modes and six corners, overflow is that of its global route stage, DRC counts the markers that the clock mend stage left (sign-off's routing and DRC checks found none), and area is the flow's design area.

The following table lists the runs.

===== ========== =========== ================== ========= ========= ========= ========== ===== ===========
Run   Date       Level       Stage reached      WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)
===== ========== =========== ================== ========= ========= ========= ========== ===== ===========
p1    2026-12-22 psb_channel placement, gate    +206.9    0         -6.9      not routed --    3,580
                             failed
p2    2026-12-22 psb_channel placement          +214.7    0         -6.9      not routed --    3,580
r1    2026-12-22 psb_channel global route,      +190.5    0         --        1,010      --    4,195
                             gate failed
r2    2026-12-22 psb_channel routed, timing     +32.7     0         -41.6     0          0     3,769
                             and layout signed
r3    2026-12-22 psb_channel routed, timing     +23.9     0         +3.1      0          0     3,811
                             and layout signed
r4    2026-12-22 psb_channel whole sign-off     +23.9     0         +3.1      0          0     3,811
r5    2026-12-22 psb_channel whole sign-off     +41.7     0         +4.7      0          0     4,199
r6    2026-12-22 psb_channel whole sign-off     +31.9     0         +5.6      0          0     4,179
r7    2026-12-22 psb_channel timing signed      +31.9     0         +5.6      0          0     4,179
r8    2026-12-22 psb_channel whole sign-off,    +31.9     0         +5.6      0          0     4,179
                             passes
t1    2026-12-22 psb_top     routed, GDS        -803.3    -232,042  --        0          1,299 --
t2    2026-12-22 psb_top     global route       -599.8    -85,242   --        0          --    --
t3    2026-12-22 psb_top     global route,      --        --        --        11         --    --
                             failed
t4    2026-12-22 psb_top     global route,      --        --        --        16,566     --    --
                             failed
t5    2026-12-22 psb_top     global route,      --        --        --        350        --    --
                             failed
t6    2026-12-22 psb_top     routed, GDS        -35.2     -172.7    -57.0     0          87    --
t7    2026-12-22 psb_top     routed ECO, GDS    -72.5     -733.2    +5.0      1          0     65,833
t8    2026-12-22 psb_top     whole sign-off     -15.2     -181.2    -1.2      2          0     65,298
t9    2026-12-22 psb_top     whole sign-off     +9.6      0         +0.2      1          0     66,255
r9    2026-12-23 psb_channel whole sign-off,    +20.8     0         +5.1      0          0     4,179
                             passes
t10a  2026-12-23 psb_top     global route,      --        --        --        14,977     --    --
                             87 um band, failed
t10b  2026-12-23 psb_top     global route,      --        --        --        1          --    --
                             110 um band
t10c  2026-12-23 psb_top     global route,      -340.0    -96,926   --        1          --    --
                             130 um band
t10   2026-12-23 psb_top     whole sign-off     -46.8     -849.3    -124.3    1          15    67,820
t11   2026-12-23 psb_top     routed ECO, part   +4.1      0         -65.2     1          0     68,200
                             of sign-off
t12   2026-12-23 psb_top     whole sign-off,    -16.1     -54.9     -18.4     1          46    68,034
                             stopped
t13   2026-12-24 psb_top     routed ECO trial   -54.9     -1,927    -20.7     1          0     67,958
t14a  2026-12-24 psb_top     routed ECO,        -469.0    --        -37.3     1          --    --
                             stopped
t14   2026-12-24 psb_top     routed ECO,        -340.8    --        -19.6     1          --    --
                             stopped
t15   2026-12-24 psb_top     routed ECO,        -78.7     --        -36.6     1          --    --
                             stopped
t16a  2026-12-24 psb_top     routed, trial      -28.6     -57.4     --        1          0     --
t16   2026-12-24 psb_top     GDS, part of       -11.4     -32.3     0 misses  1          0     67,624
                             sign-off
r10   2026-12-25 psb_channel whole sign-off,    +30.3     0         +3.2      0          0     4,198
                             passes
t17   2026-12-25 psb_top     GDS, whole         +2.2      0         +2.0      15         7     67,702
                             sign-off not ended
t18   2026-12-25 psb_top     whole sign-off,    +1.3      0         +1.9      15         0     67,702
                             passes
r11   2026-12-25 psb_channel whole sign-off,    +15.4     0         +4.0      0          0     4,359
                             passes
t19   2026-12-25 psb_top     closing session,   -188.3    -13,657   +5.4      --         --    --
                             stopped
t20a  2026-12-25 psb_top     closing session,   -56.2     --        -0.9      --         --    --
                             trial, stopped
t20b  2026-12-25 psb_top     closing session,   -26.2     --        +5.6      --         --    --
                             trial, stopped
t20c  2026-12-25 psb_top     closing session,   +1.0      0         +7.3      --         --    --
                             trial
t20   2026-12-25 psb_top     whole sign-off,    +2.9      0         +5.1      1          0     68,001
                             clocks fail
t21a  2026-12-26 psb_top     clock ECO trial,   --        --        --        --         --    --
                             stopped
t21b  2026-12-26 psb_top     clock ECO trial,   --        --        --        --         --    --
                             stopped
t21   2026-12-26 psb_top     whole sign-off,    +3.1      0         +3.1      1          0     68,014
                             electrical fails
t22   2026-12-26 psb_top     GDS, part of       +2.9      0         +4.6      1          0     68,014
                             sign-off
r12   2026-12-26 psb_channel whole sign-off,    +20.9     0         +4.2      0          0     4,388
                             passes
t23a  2026-12-26 psb_top     closing session,   -127.4    --        +2.3      --         --    --
                             trial, stopped
t23b  2026-12-26 psb_top     closing session,   -134.5    --        +2.3      --         --    --
                             trial, stopped
t23c  2026-12-26 psb_top     closing session,   -274.3    --        +2.3      --         --    --
                             trial, stopped
t23d  2026-12-26 psb_top     closing session,   -291.5    --        +2.7      --         --    --
                             trial, stopped
t23e  2026-12-26 psb_top     closing session,   -377.2    --        +2.9      --         --    --
                             trial, stopped
t23f  2026-12-26 psb_top     route fix, trial,  +1.1      --        +5.3      --         --    --
                             stopped
t23g  2026-12-26 psb_top     closing session,   -274.3    --        -2.1      --         --    --
                             trial, stopped
t23h  2026-12-26 psb_top     closing session,   -274.3    --        +2.3      --         --    --
                             trial, stopped
t23   2026-12-26 psb_top     whole sign-off,    +9.9      0         +5.95     13         0     67,993
                             passes
===== ========== =========== ================== ========= ========= ========= ========== ===== ===========

2. Records
----------

The records are ``p1_psb_channel_place.rst``, ``p2_psb_channel_place.rst``
and ``rN_psb_channel_*.rst`` for the routed partition runs, and
``tN_psb_top_*.rst`` for the top. Their pictures are rendered
from the stage DEF by ``flow/common/image.tcl``.
