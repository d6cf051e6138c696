=====================================================
Run t15: psb_top with the write skid buffer rebuilt
=====================================================

Run t15 is the top rebuilt from synthesis with the RTL of commit c4c3492,
whose NoC write skid buffer loads its data registers on registered state
alone, and with the flow of commit b462e7d: the routed sessions after the
bulk ECO time on the open-source extraction, and a new stage checks the
whole routed die with the open-source checker and mends what it finds. The
partition is run r9's layout, unchanged. The top was built by ``make
final-psb_top`` on 12 threads. Trials t14a and t14 (section 5) ran the same
flow on the first form of the buffer and were stopped in the routed ECO.

.. image:: t15_psb_top_full.png

1. Write Skid Buffer
====================

The worst setup paths of run t12 (-16.1 ps at SS, from ``u_replay.state``)
and of trial t13 (-54.9 ps, from ``noc_wvalid``) ended at the 261 output
registers of the NoC write skid buffer. Their one load enable, the head's,
held the NoC write valid and the consumer's ready, and drove every data bit.
The buffer now writes and reads two entries in turn (Design Plan, section
14): the entry that the write pointer names loads on every cycle in which it
is free, so the data enables hold registered state alone, a multiplexer on
the registered read pointer gives the output, and ready and valid come from
registers. The ports behave as before.

- The address buffers and the dispatch's local buffer keep the
  head-and-spare form. A first synthesis with the ring form in all four
  moved the latest path of the synthesis estimate to the read address
  buffer's output (-93.3 ps, against +9.3 ps before).
- The first ring (commit 638d214) gave each entry a clock gate per 64-bit
  slice. Those gates hung on the early gated branches of the top's tree.
  On t14's routed database, 1,065 of the 1,933 ends under the 8 ps hold
  margin at FF were reached from the entries (``u_cfg.timing_set``, the
  replay entries, the SRAM write data register); on t13's, 274 of 773 were
  reached from the buffer's registers. The routed ECO of trial t14 put in
  7,264 hold cells (t13: 4,279), and setup at SS was -340.8 ps after its
  first round. The entries now load through plain enables on the ungated
  clock (commit c4c3492).

The function checks ran on both forms (``signoff run --only
design,bench,coverage,mutants``): design 14 of 14, bench 32 of 32,
coverage 3 of 3 and mutants 2 of 2 items pass, with the survivors of the
verification notes. A new bench, ``make skid-bench``, runs the two forms
side by side on 200,000 cycles of random traffic and passes; a ring that
sees the consumer's ready a cycle late fails it with 162,281 errors. The
return bench and the four-state check pass.

2. Extraction in the Routed Sessions
====================================

On trial t13 the flow's hold at FF read +6.0 ps where sign-off found
-6.9 ps (``u_return.local_entry[807]`` to ``u_dispatch.done_id[3]``). The
router's timer, given sign-off's own parasitics, gives -6.8 ps on that
path, so the timers agree and the extractions do not: the router's
extraction gave +11.1 ps on the final layout, with or without the kit's cut
resistances. The routed sessions after the bulk ECO therefore write the
layout as DEF, extract it with the open-source release that sign-off uses
(``flow/psb_top/extract.tcl``: one process corner, the kit's rules, each
cut layer at the kit's resistance) and read the SPEF. On t13's closing
database that gave -6.8 ps on the same path and -60.2 ps of setup at SS
(sign-off: -54.9 ps), in 269 s on 4 threads. The log excerpts are in
``tools/logs/extract_t13.txt``.

The bulk ECO keeps the router's extraction. On the open-source one its
first hold repair found 3,005 ends under its 8 ps margin and put in 7,501
cells, whose routes took setup at SS to -413.6 ps after the first round and
-469.0 ps after the second (trial t14a, which was stopped).

3. Router Markers over the Whole Die
====================================

The routed sessions route only the nets that they change and check only
there. On t13 they ended with no marker of their own, and sign-off's
routing check then found 328 in 13 of its first 22 tiles. The router's own
checker, run on the whole die of t13's closing database, finds none; the
open-source release's checker, with sign-off's grid of 17/7 um, finds the
84 that sign-off found in its tile 17-5 (``tools/logs/route_check_t13.txt``).

A new stage, ``7_route_fix`` (``flow/psb_top/route_fix.tcl``), writes the
closing database as DEF, checks the whole die in 120 um strips with the
open-source checker (``flow/psb_top/route_check.tcl``), routes every signal
net that a marker names again from scratch, and checks the strips that
those nets span, up to four passes. A marker that comes back at the same
place moves the cells whose outline holds it by two sites. On t13's closing
database:

=====  ========================  ===============================
Pass   Markers                   Then
=====  ========================  ===============================
1      193 (whole die)           69 nets routed again
2      69 (3 strips)             21 nets routed again
3      48 (3 strips)             15 nets routed again
4      43 (4 strips)             stop
=====  ========================  ===============================

The 43 left were end-of-line keep-out and spacing markers on M2 and M3 at
the pins of flops and complex gates, where the router took the same pin
access each time, and spacing between a wire's end and the router's own
patch on the same net (2 nm gaps on M4). Moving the cells under them by two
sites, tried once on that result, left 30. Markers that sit between a
wire and a patch of the same net are not mended by routing again.

4. Port Hold in Shift
=====================

Sign-off's constrained check fails ``port_hold`` on the 2,336 PHY read
data, read valid and reset pins: in shift they were timed against scan_clk
for setup with their hold check cut, because nothing samples them there
(run record t11). They now keep a bound of one scan_clk period, clock
latency ignored, as asynchronous inputs. The early sign-off run on the
synthesized top passes its constrained check with this (4 checks passed).

5. Trials t14a and t14
======================

Both trials ran the flow of this run on the first ring, whose entries had a
clock gate per slice (commit 638d214), and were stopped in the routed ECO.

==========  ==================  ===============================  ==================================
Trial       ECO extraction      First hold repair                Setup at SS after ECO rounds
==========  ==================  ===============================  ==================================
t13         router's            1,670 ends, 4,279 cells          -215.5, -104.4, -57.2, -58.1 ps
t14a        open-source         3,005 ends, 7,501 cells          -413.6, -469.0 ps, stopped
t14         router's            2,744 ends, 7,264 cells          -340.8 ps, stopped
t15         router's            4,463 ends, 5,973 cells          -144.1, -111.6, -78.7 ps, stopped
==========  ==================  ===============================  ==================================

The counts are those of the ECO's first hold repair, which takes every end
under its 8 ps margin over the functional and shift scenes. t14a showed
that the bulk repair must not run on the open-source extraction; t14 that
the gated entries were the cause of its extra hold cells (section 1).

6. Run t15 in the Flow
======================

Run t15 started at 05:29 and had reached the routed ECO's fourth round when
the session had to land; no later stage, no GDS and no sign-off run exist
for it. The picture above is its routed database before the ECO
(``7_route``). The flow's own figures, core_clk at SS with 5% OCV, on
estimated parasitics up to global route and on the router's extraction in
the ECO:

======================  ==========================================================
Stage                   Figures
======================  ==========================================================
Synthesis               37,098 cells, 16,145 registers; the layout estimate misses
                        the clock by 4 ps
Placement               core_clk +47.1 ps
Clock tree              core_clk +39.7 ps; partition pins 201.1 to 378.9 ps
Global route            core_clk -2.4 ps (t14: -22.7 ps); one gcell edge a track
                        short
Detailed route          no router marker (the router's own report)
ECO, first repair       4,463 ends under the 8 ps hold margin, 5,973 hold cells;
                        the route of its changes ran 37 minutes (41 in round
                        1) and left 243 router markers for the rounds
ECO round 1             setup -144.1 ps, hold -38.9 ps, 310 slew or load misses
ECO round 2             setup -111.6 ps, hold -22.6 ps, 99 slew or load misses
ECO round 3             setup -78.7 ps, hold -36.6 ps, 85 slew or load misses
======================  ==========================================================

On the routed database before the ECO, 3,923 ends lie under the 8 ps hold
margin at FF (t13: 773). 1,516 of them are reached from the write skid
buffer (its entries, and its ``held`` register to the configuration
counters); the rest lie on the replay, return, SRAM write and broadcast
paths, which t13 had too, in smaller numbers. The cause is the core_clk
tree: its branches end within 542 to 558 ps in the clock tree stage's own
estimate (``5_cts_branches.rpt``), but at global route the timer puts
core_clk from 377.5 ps at ``u_ch7``'s pin (some 575 ps at its flops, with
the partition's own insertion) to 752.9 ps at an SRAM clock pin
(``6_groute_latency_func_SS.rpt``); one scan hop of t14 launched at 337 ps
from a clock gate on one trunk branch and captured at 483 ps behind a gate
on the other; and the flat skew of t13 was 299 ps (limit 100). Each hold cell that the ECO adds
for such skew costs setup on the paths that run the other way, which is
why the ECO's rounds close slowly. The tree is the next cause to fix; the
flat core_clk targets stay pending after three attempts.
