==============================================
Run t10: psb_top with the return chain, whole
==============================================

Run t10 is the first top laid out with the read return as a registered chain
(Design Plan, section 2.4), the designed core_clk trunk (section 8), the
partition's shift-mode views and the routed ECO that ends with design-rule
repair. The partition is run r9. The layout was built by ``make final-psb_top``
with the scripts of commit 58d8965 (commit 33eaf57 later removed an unused
procedure), and its whole sign-off was run with ``--record``.

1. Return Chain and Band
========================

The chain replaced eight 266-bit buses from the partitions to a 9:1
multiplexer by one link between neighbouring hops. It was expected to lower
the worst vertical cut inside the SRAM span from about 2,977 wires (run t7)
toward the plan's 750, and with it the band and the die. It did not. Three
trials on the same chain netlist, each to global route, gave the figures
below.

=========  ===========  ======  ============================================
Band       Worst cut    Use     First global route
=========  ===========  ======  ============================================
87.2 um    3,502        129%    14,977 gcell edges short
109.6 um   3,654        96%     1 edge short, 7.8% of the die over what
                                detailed routing can fill, up to 147%
130.1 um   2,895        60%     1 edge short, 3.4% over, up to 120%
=========  ===========  ======  ============================================

A count of the nets across the worst cuts by the names of their cells showed
the cause. The cut between ``u_ch3`` and ``u_ch4``, clear of any fence,
crosses about 1,000 wires, close to the plan's table. The worst cuts lie
where a hop and a tap fence straddle an end of the SRAM span (x = 372 and
644.6 um in the 87 um trial): there the hops' own wiring (422 to 1,006 nets),
the taps' (271 to 586) and the SRAM pins' (217 to 480) come on top of the
through traffic. The chain removed the return buses, but the local wiring
around the span's ends sets the count.

The band is therefore sized for 62% of the tracks at the chain's worst cut
(2,895 wires), the use at which run t9 and the 130 um trial closed global
routing. It is 127.44 um. The specification's 9:1 then gives 1,665.684 x
185.22 um (308,518 um2, against 313,920 before), with end margins of 370 um
beyond ``u_ch0`` and ``u_ch7``. A row that spans the south edge with end
margins of a few tens of um would need a 50 um band at 9:1; with 80 um
margins and this band the outline is 1,087 x 188 um, 5.8:1. That item of the
redesign is not met, and the floorplan keeps 9:1.

2. core_clk Trunk
=================

The multiplexer at the core_clk port drives a trunk cell, which feeds a
binary tree of BUFx16f cells over eight taps on a spine 4 um above the
partitions' pin fields, with equal wires at each level. Each tap drives a
buffer at its partition's core_clk pin (with the clock gate of the
partition's scan_clk pin beside it), a local tree for the nearest top
registers and a feed for their clock gates. The NoC port registers have one
local tree of their own. After the trees are built, the script measures the
mean arrival of every branch at SS, feeds the deep gated trees under the SRAM
row from earlier points of the trunk, and pads every branch to the centre of
the partitions' flops.

In the first tree trials the gated trees under the SRAM row ended 60 ps
after the aim, and the wide gated registers (NoC write skid buffer, SRAM
write data, return FIFO and local buffer, one gate for 256 bits across the
350 um span) came up to 350 ps after the ungated ones. The RTL now gates
these registers per 64-bit slice, every gate is the three-times cell and
stands at the centre of its registers, and the gates' feeds are padded like
the rest. At the tree stage of t10 the partition pins arrived within 5 ps of
each other.

The next table gives the mean arrival of each kind of branch at SS, on the
placement estimate after the trees and the matching (report
``5_cts_branches.rpt`` of the tree stage).

==========================================  ==============  ===============
Branches                                    Before (ps)     After (ps)
==========================================  ==============  ===============
partition pins plus the partition's 175 ps  518 to 523      518 to 523
local trees of the taps                     368 to 485      518 to 534
gate feeds of the taps                      470 to 518      518 to 532
NoC port registers, ungated and gated       309 and 335     521 and 530
==========================================  ==============  ===============

The gate feeds of the taps of ``u_ch2`` to ``u_ch5``, which carry the deep
gated trees under the SRAM row, were fed from the second and first branch
points and the root. On the routed layout the figures moved: at global
route the top's registers spread from about 480 to 850 ps, the latest behind
the NoC write skid buffer's slice gates, and the flat figures were not
measured (section 4).

3. Hold and the Routed ECO
==========================

Hold is repaired from global routing on. Repaired on the placement estimate
at the tree stage too, the NoC write data paths took up to 600 ps of delay
cells for gated port registers that the estimate put 140 to 300 ps later than
the routed tree did, and missed setup by up to 88 ps once routed. The routed
ECO judges the extracted design in four rounds and mends slew and load first,
then hold, then setup, routing after every round. Its rounds gave:

=====  ============  ===========  ======================
Round  Setup (ps)    Hold (ps)    Slew or load misses
=====  ============  ===========  ======================
1      -89.5         -0.8         211
2      +1.5          -33.9        13
3      -1.2          -0.7         39
4      -160.1        +5.2         40
=====  ============  ===========  ======================

The last round's hold repair put a delay cell on ``noc_rdata[82]`` behind a
small inverter, which took setup to -160.1 ps at SS, and the stage's last
detailed route left 15 markers, 12 of them shorts, which the extraction of
the project's own checks refused (22 faults). The ECO ends after its fourth
check with no round left to mend them. The layout went on to its GDS and
sign-off as it stands.

The top holds 11,675 hold cells, classed below by the register, macro or
port that the chain of cells ends at.

===========================================  =====
Class                                        Cells
===========================================  =====
scan hops (SI) of the top's chain            5,371
partition return ports into the hops         1,483
NoC port registers and skid buffers          1,233
return root and hop links                    1,489
SRAM pins                                    674
staging, replay, configuration and dispatch  1,005
NoC outputs                                  238
other                                        182
===========================================  =====

Most of the count comes from register pairs with no logic between them
whose clocks take different branches of the tree. A scan hop links ``QN`` to
the next flop's ``SI`` by a short wire, and the top's chain of 16,141 flops is
stitched by location across the local trees of different taps, whose
registers are matched only in their mean. A return port bit leaves the
partition's register 150 ps after the partition pin at FF and is captured by
a hop register aimed 175 ps after that pin. The NoC inputs carry a minimum
delay of 0 against the mean arrival, so every input register clocked after
the mean needs the difference, and the staging SRAM's view asks for about
50 ps of hold at every pin.

4. Sign-off
===========

The whole sign-off ran with ``-j 10`` from 08:24 and ended after 12,056 s
with ``SIGNOFF FAIL psb_top (not signed off): 23 passed; failed: routing, ir,
lvs, slack; open: clocks, electrical``. It wrote its figures to
``runs/signoff.csv`` (``--record``). The report lines:

::

   PASS  lock, size, structure, design, bench (32 of 32), equiv (6 of 6),
         coverage, rtl, gatesim (24 of 24), mutants, crossings, grid,
         placement, parasitics, corners, power, exceptions, constrained,
         sdc (37 of 37), macros, levels, goals
   PASS  drc          3 of 3 items passed, 3154 s
         note: the deck ran on 635 of the die's 3173 windows
   FAIL  lvs          6 of 7 items passed, 2294 s
         fail shorts: 10 shorts: net5571 to net9313, _02398_ to _07807_, ...
   FAIL  routing      4 of 9 items passed, 12056 s
         fail rules/Short/M2: 11; rules/Short/M6: 1; Lef58EolKeepOut/M2: 3;
              Lef58SpacingEndOfLine/M2: 1, all at x = 732 um, y = 61 to 70 um
   FAIL  slack        30 of 36 items passed, 3022 s
         fail setup/func/SS: -0.030887 ns, noc_wvalid to
              u_axi_sub.u_w_fifo.out_data[256]$_DFFE_PP_/D; 82 endpoints
         fail output_setup/func/SS: -0.046804 ns, u_return.noc_rdata[82] to
              noc_rdata[82]; 1 endpoint
         fail hold/func/FF: -0.013277 ns, u_dispatch.u_local_fifo.spare[15]
              to u_dispatch.u_local_fifo.out_data[15]; 144 endpoints
         fail hold/shift/WC: -0.12431 ns, phy3_rdata[247] to
              u_ch3/phy_rdata[247]; 2336 endpoints (TC 2347, BC 2623)
   FAIL  ir           0 of 2 items passed, 9241 s
         fail drop/VDD: 5.0857 % (at most 1.5), at
              g_bank[0].u_bank.g_slice[1].u_sram.u_ram
         fail drop/VSS: 2.1296 % (at most 1.5)
   OPEN  clocks       5 of 10 items passed, 8200 s
         fail port_skew/func/SS/core_clk: 0.11443 ns (at most 0.05),
              u_axi_sub.u_w_fifo.spare[123] at 0.6539, mean 0.5395;
              904 of 1040 port registers over (TT 849, FF 843)
         fail slew/func/TT: 79.383 ps (at most 60),
              u_return.g_link[0].entry[414]; 75 of 16141 pins over
   OPEN  electrical
         fail slew/func/SS and capacitance at SS, TT and FF: hold90015/Y
              23.93 fF (at most 23.04), 0.5555 ns at WC; 1 load and up to
              35 slew misses behind two hold cells of the ECO's last round

Causes, read from the reports and the layout after the run:

- IR drop: the four SRAMs with the worst drop (5.09%, 4.5%, 2.9% and 2.2%
  of VDD) are the four that no M9 strap crosses. With the M9 pairs 21.6 um
  apart and the SRAMs 16.7 um wide, their current ran over M6 and M5 to
  the next pair; the other twelve, each under a pair, stayed near 1%.
  Run t9, on a die 1,680 um wide, read 1.15%; where its SRAMs stood
  against the pairs was not looked at.
- Port skew: the port registers stand against the mean arrival of all the
  top's registers, midway between early and late, at every corner. The
  ungated port registers and the read data output registers arrived 20 to
  80 ps before it, and one slice of the NoC write skid buffer, whose 64
  registers lay partly under the west and partly under the east end of the
  SRAM span, came 150 ps after it behind its one clock gate.

The shorts are the 12 that the ECO's last detailed route left. Routing that
round again on the saved database, and again after taking off the wires of
the 23 nets that the markers name, left 15 and then 13 markers: the short
cannot be cleared by the router alone, and the next ECO round must take the
cells that crowd those places apart first.

The shift-mode hold misses are new: with the partition's shift views, the
paths from the PHY read inputs to the partitions' read capture flops are
timed against scan_clk. The tester's minimum input delay of 0 counts from the
mean arrival of the top's registers, and the capture flops inside the
partition are clocked about 125 ps later. In shift the scan flops take
their SI input, so these D-pin paths carry nothing, but the views keep
their checks. Before t10 the partition's functional view left them untimed.

The slack check's setup misses are the NoC write and read paths at the
ports, where the gated port registers of the write skid buffer and the
output register ended 60 to 80 ps from the mean arrival after routing.
