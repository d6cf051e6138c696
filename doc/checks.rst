======================
Pyrope-PSB Own Checks
======================

1. Checks
=========

The sign-off command judges timing, layout and function at each level but
does not trace scan chains, time the hierarchy flat or count threshold
flavours. Six short checks of the project cover those targets. Each prints a
result line ending in PASS or FAIL with its figure and exits non-zero on
failure. A check that cannot run (a missing file, an unparsed line, a missing
report section or a simulator error) prints FAIL with the cause.

The following table lists the checks, their make targets and their limits.

=====================  ========================================  ========================================
Check                  Target                                    Limit
=====================  ========================================  ========================================
Scan shift             ``scan-psb_channel``, ``scan-psb_top``    every chain shifts with its own length
Four-state outputs     ``xcheck``                                no control output unknown after reset
SLVT share             ``check-vt``                              at most 35% of the cells at each level
Clock insertion, skew  ``clock-report``                          see section 5
Lane windows           ``lane-skew``                             see section 6
All of the above       ``checks``                                every check passes
=====================  ========================================  ========================================

The flat timing checks read ``build/pnr/LEVEL/final.v`` and extract
``build/checks/spef/LEVEL.spef`` from ``build/pnr/LEVEL/final.odb`` with
``scripts/extract_spef.tcl``. They run at ``psb_top`` by default, with every
partition instance reading the partition netlist and SPEF under its own path
(``read_spef -path u_chN``). ``CHECK_LEVEL=psb_channel`` times the partition
alone. Reports and logs go to ``build/checks/``.

2. Scan Shift Simulation
========================

``scripts/scan_shift.py`` writes a testbench, a file list and cell models for
the final netlist of a level, and the simulator runs them. The chain lengths
come from the chain order files that the layout writes next to each netlist
(``scan_chains.txt``). At the top, ``scan_in[0]`` is the top's own chain and
``scan_in[3N+1]`` to ``scan_in[3N+3]`` are the core, dfi and rd chains of
``u_chN``, each as long as the partition's chain.

The cell models are written from the SS Liberty of all three flavours by
``scripts/cell_models.py``. Gates have no delay, and every flop and latch
output changes 10 ps after its edge. The clock trees settle before any data
moves, so a flop behind a deeper branch cannot take its neighbour's new value
in the same step. Fill and tap cells are empty modules, and the staging SRAM
drives unknown outputs.

The testbench holds ``test_mode`` and ``scan_en`` at 1, every functional clock
at 0 and every reset released. It clocks ``scan_clk`` at 100 MHz and drives a
pseudo-random stream of its own into each chain for the longest chain length
plus 128 cycles. A chain passes when every bit that leaves ``scan_out`` equals
the bit that entered exactly one chain length earlier. Because the ASAP7 scan
flop has only QN, each flop inverts, and the bit is expected inverted when the
length is odd. On a mismatch the testbench searches other delays and reports
the one that the output follows, if any.

The testbench also holds the claim of the shift constraints that no flop
loads the PHY's read data, read valid and reset pins in shift (the top's
shift constraints, section PHY inputs in shift, whose hold checks are false
paths for that reason). With ``--toggle`` it gives the inputs whose names
match a pattern new pseudo-random values at every rising and falling edge of
``scan_clk``, in the same time step as the edge, and the chains must still
shift exactly what ``scan_in`` gave them. ``make scan-psb_top`` toggles
``phyN_rdata``, ``phyN_rvalid``, ``phyN_dfi_rst_n`` and ``phyN_rd_rst_n``
(2,336 bits on the netlist of run t10, PASS), and ``make scan-psb_channel``
the partition's same pins (292 bits, PASS). The check was seen to fail on a
bad input: with ``scan_en`` toggled as well, all three chains of the
partition failed.

The following table gives the bad inputs on which the check was seen to fail.

===========================================================  ==============================================
Bad input                                                    Result
===========================================================  ==============================================
Partition netlist, SI of chain 1 position 200 tied to 0      chain 1 FAIL, chains 0 and 2 PASS
Partition chain file with 491 of the 492 flops of chain 1    chain 1 FAIL, output follows after 492 cycles
Top synthesized netlist, own chain not stitched              chain 0 FAIL, chains 1 to 24 PASS
===========================================================  ==============================================

The check does not cover capture mode, shift timing, the clock multiplexers in
functional mode or any fault inside a flop.

3. Four-State Check After Reset
===============================

``tb/psb_xcheck_tb.sv`` runs ``psb_top`` as RTL in the simulator, in four
states, with every register starting unknown. The staging SRAM is the kit's
model, which returns an unknown word while the SRAM is not enabled, and the
kit cells in the RTL use the models of section 2. Every reset is asserted
from time 0. Each channel's PHY clocks run with a phase of their own. After
24 core cycles the check starts, and four cycles later the resets are released
between edges, in a different order on each channel. The run ends 400 core
cycles later. The NoC inputs stay idle, with ``noc_bready`` and ``noc_rready``
at 1.

Every control output is sampled on both core clock edges and must never be
unknown. The following table lists the outputs under check.

==========================================================  ===========================
Outputs                                                     Count
==========================================================  ===========================
``noc_awready``, ``noc_wready``, ``noc_arready``            3
``noc_bvalid``, ``noc_bid``, ``noc_bresp``                  3
``noc_rvalid``, ``noc_rid``, ``noc_rresp``, ``noc_rlast``   4
``scan_out``                                                1
``phyN_dfi_clk_fwd``, ``phyN_cmd`` for N = 0 to 7           16
==========================================================  ===========================

Two data buses are left out. ``noc_rdata`` counts only while ``noc_rvalid`` is
asserted, and ``phyN_wdata`` counts only with a WR or PIM opcode on
``phyN_cmd``. Both carry staging SRAM words, which are unknown until written.

The check was seen to fail on the RTL before the freeze, whose registers
behind ``noc_bid`` and ``noc_bresp`` had no reset and stayed unknown until
the first write response. With those registers reset (commit 354f92e) it
passes, with all 27 outputs known in 807 samples. The check does not cover
outputs while traffic flows, registers whose unknown value no idle output
shows, or netlists.

4. SLVT Share
=============

``scripts/check_vt.py`` counts the standard cells of one level in its final
netlist or DEF by the flavour suffix of the cell name (``_L``, ``_R``,
``_SL``). Fill and tap cells, the staging SRAMs and the partition instances are
not counted, and each partition is counted at its own level. The SLVT share
must be at most 35%. An unparsed netlist statement or a DEF whose component
count differs from its header fails. The check was seen to fail on a copy of
the partition netlist with every RVT cell renamed to SLVT (94.4%).

5. Clock Insertion and Skew
===========================

``scripts/clock_report.tcl`` times the level at SS with propagated clocks and
the functional constraints. Insertion is the late arrival at the clock pin of
a flop, and skew is the spread of those late arrivals over the clock's flops,
so OCV is not counted twice. Macros and clock gates are not sinks. The
following table gives the limits.

==================  ==============  =========  ====================================
Clock               Insertion (ps)  Skew (ps)  Skew taken over
==================  ==============  =========  ====================================
``core_clk``        595             100        every flop of both levels
``phyN_dfi_clk``    350             80         every flop of ``u_chN``'s dfi domain
``phyN_rd_clk``     350             80         capture flops of ``phyN_rdata``, ``phyN_rvalid``
==================  ==============  =========  ====================================

The capture flops are found as the endpoints that the read ports reach. At
the top the walk starts from the nets of the partition pins, since it stops
at the PHY port buffers that feed the partition instances. The check was
seen to fail on a copy of the partition constraints with 450 ps of
source latency on ``core_clk`` (insertion 639 ps). It does not cover the FF
corner, scan_clk or the SRAM clock pins.

At the top, each partition's ``scan_clk`` pin hangs on a clock gate of the
core_clk trunk. The timer carries a clock through that gate and through the
AO22 of the partition's clock multiplexers whatever ``test_mode`` holds, and
a case value on the multiplexer's scan input did not stop it. Until run t12
the check therefore counted every dfi and rd flop of the eight partitions
under core_clk (81,997 flops, where 61,661 are core_clk flops), and took the
core flops' arrival through the scan tree as well. The flat design now
disables the scan_clk arc of the 24 partition multiplexers in the functional
mode, which is what ``test_mode`` at 0 does, and fails if it does not find
exactly 25 multiplexers. On the netlists of run t12 this left 61,661 flops
under core_clk and none of them under a PHY clock. The flat core_clk figures
of runs t8 to t11 include the scan tree and are not comparable.

6. Lane Windows
===============

``scripts/lane_skew.tcl`` gives a table of the write and read lanes of every
channel at SS and at FF, one session a corner, so that the forwarded clocks
never mix corners. For each 36-bit lane, and for ``phyN_cmd`` and
``phyN_rvalid`` as rows of their own, it gives the following figures.

===============  ==================================================================
Column           Figure
===============  ==================================================================
Write early      worst hold slack against the window, less 62 ps
Write late       62 ps less the worst setup slack against the window
Read setup       worst setup slack of the capture flops
Read hold        worst hold slack of the capture flops
===============  ==================================================================

The write window is the constraints' own, 62 ps on each side of
``phyN_dfi_clk_fwd`` with common-path credit, so a row passes when both write
figures lie within ±62 ps. The read margins come from the constraints' input
delays of 100 ps and 550 ps after ``phyN_rd_clk`` and pass at 0 ps or more. A
port without a timing check fails the check. The extraction rules have one
corner, so the same SPEF serves SS and FF.

The check was seen to fail on a copy of the partition SPEF in which the net of
``phy_wdata[5]`` carries 1,500 ohm and 30 fF more at the pin, as a pin moved
away from its flop would add (lane 0 late by 93.0 ps).

7. Results
==========

The following table gives the results of ``make checks`` on the routed
partition of run r8 and the routed top of run t9, with the figures of run t8
beside them where they differ. The flat figures time both levels together,
each partition instance with the partition's own netlist and SPEF under its
instance path.

======================================  ==========================================  ======
Check                                   Figure, run t9 (run t8)                     Result
======================================  ==========================================  ======
Partition scan shift, 3 chains          8,230 flops on the final partition netlist  PASS
Top scan shift, 25 chains               77,644 flops on the routed top netlist      PASS
SLVT share, partition                   5.7% of 19,496 cells                        PASS
SLVT share, top                         9.1% of 67,754 cells (8.0% of 60,077)       PASS
Four-state outputs (RTL)                27 outputs known in 807 samples             PASS
``core_clk``, partition alone           199.2 ps insertion, 26.0 ps skew            PASS
``core_clk``, flat over both levels     692.5 ps insertion, 205.4 ps skew           FAIL
                                        (637.9 ps, 123.6 ps)
``phyN_dfi_clk``, flat                  150.0 ps insertion, 9.3 ps skew             PASS
``phyN_rd_clk``, flat                   197.2 ps insertion, 7.5 ps capture skew     PASS
Write lanes at SS, eight instances      -35.3 to +41.4 ps (-34.1 to +29.3)          PASS
Write lanes at FF, eight instances      -13.7 to +25.4 ps (-15.0 to +24.9)          PASS
Read lanes at SS and FF                 every setup and hold margin at 0 or more    PASS
Floorplan check, both levels            north band cut at 62.1% of its tracks       PASS
======================================  ==========================================  ======

Flat in run t8, the partitions' core_clk flops lie between 517 and 565 ps and
the partition clock pins between 333 and 360 ps, so the partitions' share is
about 205 ps. The top's own flops lie between 514 and 638 ps, with 90% of them
by 597 ps. The late tail lies in the control fence (``u_cfg``, the return
entry and capture registers and the replay stages), which the top's tree
reaches through 14 buffer levels after the clock multiplexer, some of them
BUFx8 cells on long wires. The figures of run t7, before the skew limit of
the tree was raised, were 713.0 ps and 215.6 ps.

In run t9 the top's own flops lie between 495 and 693 ps (top-level timing
with the partition views, which gives the same latest flop as the flat
check), and 2,175 of 11,732 lie beyond 595 ps; the latest are the return
entry registers (582 to 693 ps), behind their clock gates. The tree builder's
own estimate at the clock tree stage was 303 to 554 ps, partition pins
included, with a skew of 62.1 ps among its sinks, so the routed tree ends
about 140 ps later than the builder planned. The write lanes now pass a
buffer at the top pin, the forwarded clock too, and still stay inside their 62 ps window.

The routed top of run t18 with the partition of run r10 gives the results
below (``make checks`` and the floorplan check on commit 484b10e). Run t18
kept t17's placement and clock trees and ran its closing and routing stages
again. The figures of earlier layouts are in their run records.

======================================  ==========================================  ======
Check                                   Figure, run t18 (partition r10)             Result
======================================  ==========================================  ======
Partition scan shift, 3 chains          8,234 flops, 292 input bits toggled         PASS
Top scan shift, 25 chains               82,017 flops, 2,336 input bits toggled      PASS
SLVT share, partition                   5.2% of 19,840 cells                        PASS
SLVT share, top                         8.6% of 70,068 cells                        PASS
Four-state outputs (RTL)                27 outputs known in 807 samples             PASS
Read return runs (RTL)                  rready (994 beats per kcycle),              PASS
                                        return_wait (5 cycles, broadcast 6
                                        cycles), reset_return
``core_clk``, flat over both levels     788.3 ps insertion, 192.6 ps skew over      FAIL
                                        61,689 flops
``phyN_dfi_clk``, flat                  131.4 ps insertion, 8.6 ps skew             PASS
``phyN_rd_clk``, flat                   178.2 ps insertion, 5.4 ps capture skew     PASS
Write lanes at SS, eight instances      -40.2 to +43.6 ps                           PASS
Write lanes at FF, eight instances      -20.4 to +27.7 ps                           PASS
Read lanes at SS and FF                 every setup and hold margin at 0 or more    PASS
Floorplan check, both levels            north band cut at 53.8% of its tracks       PASS
======================================  ==========================================  ======


The routed top of run t20 (the RTL of commit 6e894d5, the partition of run
r11, the flow of commit 3d93cb2) gives the results below (``make checks``
and the floorplan check, run on its final layouts).

======================================  ==========================================  ======
Check                                   Figure, run t20 (partition r11)             Result
======================================  ==========================================  ======
Partition scan shift, 3 chains          8,578 flops                                 PASS
Top scan shift, 25 chains               84,781 flops                                PASS
SLVT share, partition                   5.5% of 20,414 cells                        PASS
SLVT share, top                         10.9% of 72,807 cells                       PASS
Four-state outputs (RTL)                27 outputs known in 807 samples             PASS
Read return runs (RTL)                  rready (994 beats per kcycle),              PASS
                                        return_wait (5 cycles, broadcast 6
                                        cycles), reset_return
``core_clk``, flat over both levels     803.4 ps insertion, 187.6 ps skew over      FAIL
                                        61,869 flops
``phyN_dfi_clk``, flat                  139.8 ps insertion, 7.1 ps skew             PASS
``phyN_rd_clk``, flat                   165.8 ps insertion, 5.5 ps capture skew     PASS
Write lanes at SS, eight instances      -37.0 to +38.2 ps                           PASS
Write lanes at FF, eight instances      -21.1 to +22.9 ps                           PASS
Read lanes at SS and FF                 every setup and hold margin at 0 or more    PASS
Floorplan check, both levels            north band cut at 58.8% of its tracks,      PASS
                                        channels 11.66 um
======================================  ==========================================  ======

Run t21 is t20's routed top with the clock ECO and clock mend stages of
commit bed7020 (run record t21). Its placement, write lanes and partition
are t20's, so only the checks that read the top's final layout were run on
it (``make check-vt clock-report lane-skew scan-psb_top CHECK_THREADS=2``);
the partition's scan shift, the four-state check, the read return runs and
the floorplan check were not run again and keep t20's results above.

======================================  ==========================================  ======
Check                                   Figure, run t21 (partition r11)             Result
======================================  ==========================================  ======
Top scan shift, 25 chains               84,781 flops, 2,336 input bits toggled      PASS
SLVT share, top                         10.9% of 72,972 cells                       PASS
``core_clk``, flat over both levels     802.9 ps insertion, 187.5 ps skew over      FAIL
                                        61,869 flops
``phyN_dfi_clk``, flat                  139.8 ps insertion, 7.1 ps skew             PASS
``phyN_rd_clk``, flat                   165.8 ps insertion, 5.5 ps capture skew     PASS
Write lanes at SS, eight instances      -37.0 to +38.2 ps                           PASS
Write lanes at FF, eight instances      -21.1 to +22.9 ps                           PASS
Read lanes at SS and FF                 setup 594.4 ps, hold 55.9 ps at the least   PASS
======================================  ==========================================  ======

Run t23 is the top laid out again on the RTL of commit 21386a7 with the
partition of run r12 (run record t23). ``make checks CHECK_THREADS=3`` and
the floorplan check ran on both final layouts; ``make checks`` failed on
its flat core_clk figures alone.

======================================  ==========================================  ======
Check                                   Figure, run t23 (partition r12)             Result
======================================  ==========================================  ======
Partition scan shift, 3 chains          8,602 flops                                 PASS
Top scan shift, 25 chains               84,973 flops                                PASS
SLVT share, partition                   5.1% of 20,625 cells                        PASS
SLVT share, top                         7.8% of 72,563 cells                        PASS
Four-state outputs (RTL)                27 outputs known in 807 samples             PASS
Read return runs (RTL)                  rready (994 beats per kcycle),              PASS
                                        return_wait (5 cycles, broadcast 6
                                        cycles), reset_return
``core_clk``, flat over both levels     766.3 ps insertion, 154.0 ps skew over      FAIL
                                        62,061 flops
``phyN_dfi_clk``, flat                  138.6 ps insertion, 6.1 ps skew             PASS
``phyN_rd_clk``, flat                   166.9 ps insertion, 4.9 ps capture skew     PASS
Write lanes at SS, eight instances      -35.9 to +37.8 ps                           PASS
Write lanes at FF, eight instances      -19.2 to +22.9 ps                           PASS
Read lanes at SS and FF                 every setup and hold margin at 0 or more    PASS
Floorplan check, both levels            partition 59.6% at the start, north band    PASS
                                        cut at 55.4% of its tracks, channels
                                        11.66 um
======================================  ==========================================  ======
