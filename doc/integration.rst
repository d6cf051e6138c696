============================
Pyrope-PSB Integration Notes
============================

1. Design
=========

``psb_top`` is one hard block of the accelerator, built in ASAP7 for a 1.0 GHz
core clock. It holds the NoC port, the staging banks with their 16
``fakeram_256x64`` SRAMs, the replay sequencer, the broadcast tree, the
registered read return chain, and eight copies of one hardened partition, ``psb_channel``, named
``u_ch0`` to ``u_ch7``. Each partition drives one HBM3 pseudo-channel of the
PHY. The block is placed with its south edge against the PHY, channel 0 at the
west end, and its north edge towards the NoC.

The behavior at the ports is specified in the Interface Specification, and
the floorplan, clocking and budgets are derived in the Design Plan.

2. Deliverables
===============

2.1 Views
---------

``make handoff`` builds the views of both levels from their final routed
databases into one folder, ``build/handoff/LEVEL/``, and reads each view back
once with the tool that uses it. ``LEVEL`` is ``psb_channel`` or ``psb_top``,
and ``ROLE`` is ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF). The views
and their read-back checks are listed below.

=================  ===================================  ================================================
View               File                                 Read back
=================  ===================================  ================================================
GDS                ``LEVEL.gds``                        KLayout finds the top cell, and at the top each
                                                        partition cell with its layout
LEF abstract       ``LEVEL.lef``                        OpenROAD reads a block with signal pins, supply
                                                        pins and blocked routing layers
Liberty, func      ``LEVEL_ROLE.lib``                   OpenSTA links the cell in a wrapper and times a
                                                        path through an input and an output
Liberty, shift     ``LEVEL_shift_ROLE.lib``             as the func views
Netlist            ``LEVEL.v``                          OpenSTA links it with a timing view for every
                                                        cell but the tap cells
SPEF               ``LEVEL.spef``                       OpenSTA annotates every driver that has a load
SDC                ``LEVEL_func.sdc``,                  OpenSTA reads each on the netlist and SPEF with
                   ``LEVEL_shift.sdc``                  no unmatched object
=================  ===================================  ================================================

The GDS is the flow's merged stream with the standard cells and, at the top,
the partitions' own GDS. The staging SRAM has no layout in the platform and
stays an empty cell. Each LEF abstract blocks the routing layers that its
level uses over the whole outline and carries the supply straps of section 4
as its VDD and VSS pins.

Each Liberty view is a timing model of one corner and one mode, written in a
session of its own, because with several corners loaded the fast model takes
the slow clock to output. The constraints lose their ``set_driving_cell``
lines first, so the user of a view adds its own drivers. The top's views read
the partition's view of the same corner and mode. The netlist holds the
stitched scan chains and leaves out the fill cells. It keeps the tap cells,
which LVS compares with the layout and which have no timing view. The kit has
one set of extraction rules, so one SPEF of each level serves all corners.

The constraints in ``constraints/LEVEL/`` take their port budgets from
``at_mean_arrival`` in the sign-off command's SDC helper, which names a
register near the mean clock arrival of the routed layout. The hand-off SDC
files are these constraints read at SS on the hand-off SPEF and written out
again by the timer, so they name that register as ``-reference_pin`` and need
no helper. Sign-off at FF can choose another register of the same tree.

The last hand-off run (``make handoff HANDOFF_LAYOUTS=`` with two jobs,
427 s) took both levels from the current layouts, the partition of run r12
and the top of run t23. Every view was built and read back, as the next
table shows.

=================  ===================================  ===================================
View               ``psb_channel``                      ``psb_top``
=================  ===================================  ===================================
GDS                built and read back                  built and read back, partitions
                                                        with layout
LEF abstract       1,269 signal pins, VDD and VSS,      5,737 signal pins, VDD and VSS,
                   obstructions M1 to M6                obstructions M1 to M9
Liberty, func      3 built and read back, 3 clocks      3 built and read back, 17 clocks
Liberty, shift     3 built and read back, scan_clk      3 built and read back, scan_clk
Netlist, SPEF,     read back, worst setup +19.2 ps      read back, worst setup +6.7 ps
SDC (func)         and hold +11.1 ps at SS              and hold +7.1 ps at SS
Netlist, SPEF,     read back                            read back
SDC (shift)
=================  ===================================  ===================================

The read-back times the views with the timer but is no sign-off.

2.2 Sign-off State
------------------

The partition passes its whole sign-off on the RTL of commit 21386a7 (run
r12, SIGNOFF PASS, recorded with ``--record``): setup and hold in both modes
at every corner, electrical limits, clocks, LVS, DRC, routing, the power
grid, IR drop, power, the constraint checks and the function and logic
checks. The top, laid out on that RTL with r12's views in run t23, passes
its whole sign-off on the same checks (SIGNOFF PASS, recorded with
``--record``): setup +9.9 ps at SS and hold +5.95 ps. Section 9 lists the
open items and the targets that are still missed, which ``signoff/pending``
also lists. The open items of
the design are listed in the Design Review.

3. Outline and Pins
===================

3.1 Outline
-----------

The partition's outline is the slot that the top's floorplan gives each of
its eight partitions, 105.84 x 53.46 um, within the outline goal of 5,700
um2; the top was laid out around it. The floorplan script keeps that die,
takes the core one row in from each edge and places the pins and straps at
fixed offsets from the die's corner, so that a new netlist fills the same
outline. Run r12 starts at 59.6% and so misses the specification's starting
utilization of 58%: its cell area of 3,323.0 um2 would need a die of about
5,820 um2 at 58%. The top is a rectangle near 9:1, and its height is the partition
height plus the north band that carries the top's horizontal wiring. Both
outlines are given below.

=====================  ===========================  =============  ==============================
Level                  Outline                      Area           Basis
=====================  ===========================  =============  ==============================
``psb_channel``        105.84 x 53.46 um            5,658.2 um2    Design Plan, section 7.1
``psb_top``            1,665.684 x 185.22 um        308,518 um2    Design Plan, section 7.5
=====================  ===========================  =============  ==============================

In the layout of run t23 the partition row spans 928.4 um of the top's south
edge, nearly centred, with 368.5 um of die west of ``u_ch0`` and 368.8 um
east of ``u_ch7``. The PHY abuts the partition row, and the ends of the south
edge carry no pin.

3.2 Pin Sides
-------------

The pins stand on the two long edges of each level, as the next table shows.
No pin stands on the east or west edge.

===========  =====  =====  =====================================================================
Level        Edge   Layer  Pins
===========  =====  =====  =====================================================================
psb_top      south  M5     ``phyN_*`` of channel N, each exactly under the partition pin it
                           feeds, 623 per channel
psb_top      north  M7     ``noc_wdata`` and ``noc_rdata`` above their 64-bit slice group,
                           ``core_clk``, ``core_rst_n``, ``scan_clk``, ``noc_wvalid`` and
                           ``noc_rready`` at the center
psb_top      north  M7     west flank: write address, the rest of write data control, write
                           response, ``scan_en``, ``test_mode``, scan chains 0 to 12
psb_top      north  M7     east flank: read address, the rest of read data control, scan
                           chains 13 to 24
psb_channel  south  M5     ``phy_*`` in the PHY's lane order, each lane's write and read bits
                           side by side, clocks, resets, ``phy_rvalid`` and ``phy_cmd`` at
                           the middle
psb_channel  north  M5     ``bc_*``, ``rt_*``, ``st_*``, ``core_clk``, ``core_rst_n`` and the
                           test pins
===========  =====  =====  =====================================================================

The next table counts the signal pins of each level by edge and layer, from
the final DEF of the partition (run r11) and of the top (run t20). It was
written by ``scripts/pin_table.py``; the port groups and their counts are in
its output.

===========  =====  =====  =====  ==================================================================
Level        Edge   Layer  Pins   Ports
===========  =====  =====  =====  ==================================================================
psb_channel  north  M5     646    ``bc_*``, ``rt_*``, ``st_*``, ``core_clk``, ``core_rst_n``, test pins
psb_channel  south  M5     623    ``phy_*``: 288 ``phy_wdata``, 288 ``phy_rdata``, 40 ``phy_cmd``,
                                  2 ``phy_rvalid``, clocks and resets
psb_top      north  M7     753    ``noc_*``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
                                  ``scan_en``, ``test_mode``, 25 ``scan_in`` and 25 ``scan_out``
psb_top      south  M5     4,984  ``phyN_*`` of the eight channels, 623 each
===========  =====  =====  =====  ==================================================================

3.3 Routing Layers
------------------

The partitions route signals on M1 to M6, and the top on M1 to M7. M8 and M9
carry the block's power mesh over the whole die, so no chip-level wire can
cross the block.

4. Supplies
===========

The block has one supply domain with the nets ``VDD`` and ``VSS`` and no
power switch. The supply pins of each level are listed below.

=================  ==========  =====  ======================================================
Level              Nets        Layer  Pins
=================  ==========  =====  ======================================================
``psb_top``        VDD, VSS    M9     vertical straps 1.6 um wide, each net every 10.8 um
                                      over the whole die, on an M8 mesh at 21.6 um
``psb_channel``    VDD, VSS    M6     horizontal straps 0.288 um wide at a 4.32 um pitch
=================  ==========  =====  ======================================================

The top joins each partition's M6 pins from its M9 straps through stacked
vias, and the SRAMs' M4 pins through M5 straps. The limit of 2% static IR drop
per rail is shared as 1.5% in the top and 0.5% inside a partition, counted
from the M9 pins. Each SRAM is counted at 4 mW.

4.1 Power and IR Drop
---------------------

The sign-off command's power check takes the final netlist of each level
with its parasitics and the activity of the testbench's sustained workload
(``test=workload``, a lockstep stream of at least 2,000 beats to all
channels) at 1.0 GHz and the typical corner. The static IR drop follows
from that power. The figures are the following.

=================  ==========  ====================  ============================
Level              Power       IR drop, worst rail   Run
=================  ==========  ====================  ============================
``psb_channel``    7.38 mW     0.33%                 r12, whole sign-off
``psb_top``        203.7 mW    1.23% (VSS)           t23, whole sign-off
=================  ==========  ====================  ============================

The top's power counts the eight partitions at r12's figure (7.376 mW
each). The SRAMs count only with what their typical Liberty view gives, so
the top's power and IR drop are estimates. The top's VDD drop is 1.23%.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The block has the clock ports below. N is the channel number, 0 to 7.

====================  ====  =========  =================================  ==========================
Port                  Dir   Frequency  Source                             Insertion, skew
====================  ====  =========  =================================  ==========================
``core_clk``          in    1.0 GHz    SoC clock generator                at most 595 ps, 100 ps
``phyN_dfi_clk``      in    800 MHz    PHY channel N                      at most 350 ps, 80 ps
``phyN_dfi_clk_fwd``  out   800 MHz    ``phyN_dfi_clk``, forwarded        reference of the write
                                                                          window
``phyN_rd_clk``       in    800 MHz    PHY channel N, with the read data  at most 350 ps, 80 ps at
                                                                          the capture flops
``scan_clk``          in    100 MHz    tester, shift mode only
====================  ====  =========  =================================  ==========================

The core_clk insertion of 595 ps is counted from the ``core_clk`` port to any
flop of both levels and matches the NoC and the neighboring controllers, so
their clock must arrive with the same delay. ``phyN_dfi_clk`` and
``phyN_rd_clk`` are asynchronous to ``core_clk`` and to each other. The
insertion that the SoC must balance against is the measured one in the next
table, taken from flat timing of both levels at SS (``make clock-report``).

====================  ==============  ==============  ================================
Clock                 Insertion       Skew            Layout
====================  ==============  ==============  ================================
``core_clk``          766.3 ps        154.0 ps        run t23
``phyN_dfi_clk``      138.6 ps        6.1 ps          run t23
``phyN_rd_clk``       166.9 ps        4.9 ps          run t23, capture flops
====================  ==============  ==============  ================================

The PHY clock rows give the worst of the eight channels. The core_clk
figures miss the limits of 595 ps and 100 ps (section 9).

5.2 Resets
----------

Each domain has its own active-low reset. A reset can be asserted and
released at any time, because each domain that uses it synchronizes both
edges. The next table gives what each reset does alone, in mid-traffic; the
Interface Specification, section 12, gives every case.

=====================  ==========================  ===============================================
Port                   Held asserted for at least  Effect alone
=====================  ==========================  ===============================================
``core_rst_n``         16 cycles of ``core_clk``,  the top and the core side of every partition
                       and each PHY clock must     are reset, NoC transactions outstanding at the
                       also run for at least 16    reset are lost without a response
                       of its cycles while
                       ``core_rst_n`` is low
``phyN_dfi_rst_n``     16 cycles of                the dfi domain of channel N is reset, its reads
                       ``phyN_dfi_clk``            are answered SLVERR in request order, its
                                                   queued writes are dropped and counted, other
                                                   channels go on
``phyN_rd_rst_n``      16 cycles of                the rd domain of channel N is reset, captured
                       ``phyN_rd_clk``             beats are discarded and their reads answered
                                                   SLVERR, other channels go on
=====================  ==========================  ===============================================

The clocks that a row names must run while its reset is asserted. A channel
reports ``st_reset`` until its drain window has closed and its error answers
have entered the return registers.

5.3 Modes
---------

The two modes are selected by static inputs, as the table shows.

=========  =============  ===========  ============  =====================================
Mode       ``test_mode``  ``scan_en``  ``scan_clk``  Clocks of all domains
=========  =============  ===========  ============  =====================================
func       0              0            held low      core_clk, dfi_clk, rd_clk
shift      1              1            100 MHz       scan_clk
=========  =============  ===========  ============  =====================================

Each domain's clock passes a multiplexer that selects ``scan_clk`` when
``test_mode`` is 1. ``test_mode`` and ``scan_en`` must not change while a mode
lasts. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not a
constrained mode. In shift the SoC and the PHY may keep ``core_clk`` and the
PHY clocks running or stop them, since the multiplexers block them.

The constraints of each mode stand in ``constraints/LEVEL/MODE.sdc``, and
the hand-off SDC files are the same constraints written out by the timer.
Their clocks, case analysis and exceptions are summarized below. Each
exception carries its reason in the SDC.

=======  ==============================  ===========================  =========================================
Mode     Clocks                          Case analysis                Exceptions
=======  ==============================  ===========================  =========================================
func     ``core_clk`` 1,000 ps,          ``test_mode`` 0,             reset pins: max delay 1,000 ps without
         ``phyN_dfi_clk`` and            ``scan_en`` 0,               latency, no hold check; write outputs:
         ``phyN_rd_clk`` 1,250 ps,       ``scan_clk`` 0               zero-cycle multicycle against the
         ``phyN_dfi_clk_fwd``                                         forwarded clock; inside the partition,
         generated from dfi_clk                                       domain crossings at max delay 1,000 ps
                                                                      without hold
shift    ``scan_clk`` 10,000 ps,         ``test_mode`` 1,             PHY read data, read valid and reset pins:
         ``phyN_dfi_clk_fwd``            ``scan_en`` 1                max delay 10,000 ps without latency, no
         generated from scan_clk                                      hold check, since no flop loads them
                                                                      while ``scan_en`` is 1
=======  ==============================  ===========================  =========================================

In func the NoC ports are timed against the mean core_clk arrival of the
top's registers, and in shift every tester pin gets 3,000 ps of the
10,000 ps scan_clk cycle (section 6.2).

6. Interfaces
=============

6.1 Scan Chains
---------------

The block has 25 chains, one in the top's core_clk domain and one in each
domain of each partition. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
as listed below.

===========  ===========================  ==========================
Chain        Domain                       Length
===========  ===========================  ==========================
0            top, core_clk                16,157 flops
3N + 1       channel N, core_clk          5,736 flops
3N + 2       channel N, dfi_clk           816 flops
3N + 3       channel N, rd_clk            2,050 flops
===========  ===========================  ==========================

The lengths are those of the layouts of run t23 (top) and run r12
(partition, 24 queue entries). ``make scan-psb_top`` shifted every chain
through at those lengths on the netlist of run t23, and
``make scan-psb_channel`` shifted the partition's three chains on the
netlist of run r12. The chains are stitched in the layout by location after
global placement, so ``scan_out`` is 0 in RTL simulation. At 100 MHz the
top's chain takes about 161 us to load, and the longest partition chain
about 57 us.

6.2 Port Budgets and Windows
----------------------------

The block is timed against the budgets below at SS, 0.63 V, 100 C with 5% OCV,
and hold and the PHY windows also at FF. Every input is assumed to be driven
by a ``BUFx4_ASAP7_75t_L`` and every output to drive 10 fF.

=====================================  ======================  ==========================================
Ports                                  Clock                   Budget or window
=====================================  ======================  ==========================================
``noc_*`` inputs                       core_clk                input delay 450 ps (max), 0 ps (min)
``noc_*`` outputs                      core_clk                output delay 500 ps (max), 0 ps (min)
``phyN_rdata``, ``phyN_rvalid``        ``phyN_rd_clk``         change 100 to 550 ps after each rising
                                                               edge at the pins
``phyN_wdata``, ``phyN_cmd``           ``phyN_dfi_clk_fwd``    each pin switches within 62 ps of the
                                                               forwarded edge at the pins
``scan_in[k]``, ``scan_out[k]``, func  clock of chain k        input and output delay 400 ps
every pin, shift                       ``scan_clk``            3,000 ps of the 10,000 ps cycle
=====================================  ======================  ==========================================

The NoC delays are counted from the mean core_clk arrival at the port
registers, not from the ``core_clk`` port. The PHY samples each write lane at
eye center and deskews only 62 ps either way, so the wires from the block's
pins to the PHY must add no skew of their own. The read and write lane windows of all eight placed channels at SS and FF,
taken from flat timing, are given in section 6.4.

6.3 NoC Read Rate
-----------------

The eight channels share the NoC's one read beat per core cycle. They fill it
at a PHY read latency of up to 24 PHY cycles when the reads keep every
channel's queue below full, for example in bursts of four beats sent to the
channels in turn. Refresh lowers the rate: each REF stops the channel's reads
for ``t_rfc``, so the sustained rate is lower by up to
``t_rfc`` / (``t_refi`` + 1), 9% with the default set. The rate bound and the
traffic behind it are given in the Interface Specification, section 10.4.

6.4 Lane Table
--------------

The table below gives each lane of the eight placed channels, from flat
timing of both levels (``make lane-skew``) on the layouts of run t23 (top)
and run r12 (partition). A write lane's figures are the earliest and latest
switching of its 36 pins against the forwarded clock edge, in ps, which
must lie within -62 to +62. A read lane's figures are the setup and hold slack of its capture
flops, in ps, for data that changes 100 to 550 ps after ``phyN_rd_clk``, and
must not be negative. Lane ``cmd`` is the 40 command pins, and lane ``valid``
the two ``phyN_rvalid`` pins. The table was written by
``scripts/lane_table.py`` from the SS and FF reports.

=======  =====  =============  ============  =============  ============  ======
Channel  Lane   SS write       SS read       FF write       FF read       Result
=======  =====  =============  ============  =============  ============  ======
0        0      -34.1 to 32.6  595.6 / 60.6  -17.5 to 21.8  641.8 / 59.8  PASS
0        1      -30.1 to 32.1  599.8 / 76.6  -14.0 to 20.4  643.5 / 65.5  PASS
0        2      -31.3 to 32.9  598.1 / 57.4  -15.5 to 21.2  641.7 / 58.8  PASS
0        3      -31.1 to 32.7  599.6 / 54.7  -15.3 to 20.8  642.7 / 57.3  PASS
0        4      -31.9 to 33.9  602.1 / 54.6  -16.1 to 21.2  643.5 / 56.7  PASS
0        5      -31.5 to 31.6  605.5 / 53.7  -15.5 to 20.4  645.2 / 55.9  PASS
0        6      -33.4 to 32.0  601.3 / 54.7  -17.2 to 20.5  644.4 / 55.3  PASS
0        7      -33.9 to 32.5  603.1 / 56.1  -17.6 to 21.3  645.4 / 56.7  PASS
0        cmd    -31.8 to 31.8  -             -15.8 to 19.0  -             PASS
0        valid  -              630.3 / 55.4  -              654.8 / 57.3  PASS
1        0      -33.5 to 32.5  595.4 / 60.7  -17.1 to 21.8  641.7 / 59.8  PASS
1        1      -30.1 to 32.2  599.8 / 76.8  -14.0 to 20.4  643.5 / 65.6  PASS
1        2      -31.2 to 32.9  598.4 / 57.6  -15.5 to 21.2  641.8 / 58.8  PASS
1        3      -31.0 to 32.7  599.5 / 54.8  -15.3 to 20.8  642.6 / 57.4  PASS
1        4      -31.5 to 33.9  601.8 / 54.8  -16.0 to 21.2  643.4 / 56.9  PASS
1        5      -31.6 to 31.6  605.4 / 53.7  -15.6 to 20.4  645.2 / 56.1  PASS
1        6      -33.3 to 32.1  601.2 / 55.1  -17.2 to 20.5  644.3 / 55.5  PASS
1        7      -31.2 to 32.5  603.0 / 56.3  -15.1 to 21.3  645.4 / 56.8  PASS
1        cmd    -31.8 to 31.8  -             -15.8 to 19.1  -             PASS
1        valid  -              630.3 / 55.6  -              654.8 / 57.4  PASS
2        0      -34.0 to 32.5  595.5 / 60.9  -17.3 to 21.8  641.7 / 59.9  PASS
2        1      -30.2 to 32.2  599.8 / 76.8  -14.0 to 20.4  643.5 / 65.6  PASS
2        2      -31.3 to 32.9  598.3 / 57.6  -15.5 to 21.1  641.8 / 58.9  PASS
2        3      -31.1 to 32.6  599.3 / 54.9  -15.3 to 20.8  642.6 / 57.4  PASS
2        4      -31.6 to 33.9  601.9 / 54.8  -16.1 to 21.2  643.4 / 56.9  PASS
2        5      -31.6 to 31.5  605.4 / 53.7  -15.6 to 20.4  645.2 / 56.1  PASS
2        6      -33.5 to 32.1  601.1 / 55.3  -17.2 to 20.5  644.3 / 55.6  PASS
2        7      -34.0 to 32.5  602.9 / 56.4  -17.6 to 21.4  645.3 / 56.8  PASS
2        cmd    -31.9 to 31.7  -             -15.8 to 19.0  -             PASS
2        valid  -              630.1 / 55.6  -              654.7 / 57.4  PASS
3        0      -33.9 to 32.6  595.4 / 60.8  -17.3 to 21.8  641.7 / 59.9  PASS
3        1      -30.1 to 32.1  599.7 / 76.7  -14.0 to 20.4  643.4 / 65.6  PASS
3        2      -31.2 to 32.9  598.3 / 57.6  -15.5 to 21.2  641.8 / 58.9  PASS
3        3      -31.0 to 32.7  599.6 / 54.9  -15.2 to 20.8  642.7 / 57.4  PASS
3        4      -31.9 to 34.0  602.0 / 55.0  -16.1 to 21.2  643.5 / 57.0  PASS
3        5      -31.5 to 31.6  605.4 / 53.7  -15.5 to 20.4  645.2 / 56.0  PASS
3        6      -33.3 to 32.0  601.3 / 54.9  -17.1 to 20.5  644.4 / 55.5  PASS
3        7      -33.8 to 32.6  602.9 / 56.3  -17.5 to 21.4  645.3 / 56.8  PASS
3        cmd    -31.8 to 31.7  -             -16.1 to 19.0  -             PASS
3        valid  -              630.2 / 55.7  -              654.7 / 57.4  PASS
4        0      -33.6 to 32.5  595.4 / 60.8  -17.2 to 21.8  641.6 / 59.9  PASS
4        1      -30.2 to 32.2  599.8 / 76.8  -14.0 to 20.4  643.5 / 65.6  PASS
4        2      -31.3 to 32.9  598.2 / 57.7  -15.5 to 21.1  641.8 / 58.9  PASS
4        3      -31.1 to 32.6  599.5 / 54.9  -15.3 to 20.8  642.6 / 57.4  PASS
4        4      -31.5 to 33.9  601.9 / 54.7  -16.0 to 21.2  643.4 / 56.8  PASS
4        5      -31.6 to 31.5  605.5 / 53.7  -15.6 to 20.4  645.2 / 56.1  PASS
4        6      -33.4 to 32.0  601.3 / 54.9  -17.2 to 20.5  644.4 / 55.5  PASS
4        7      -33.9 to 32.5  602.9 / 56.4  -17.8 to 21.3  645.3 / 56.9  PASS
4        cmd    -31.8 to 31.7  -             -16.1 to 19.0  -             PASS
4        valid  -              630.0 / 55.6  -              654.7 / 57.4  PASS
5        0      -33.9 to 32.5  595.6 / 60.7  -17.3 to 21.8  641.7 / 59.8  PASS
5        1      -30.2 to 32.0  600.0 / 76.5  -14.0 to 20.4  643.4 / 65.5  PASS
5        2      -31.3 to 32.9  598.4 / 57.5  -15.5 to 21.2  641.9 / 58.8  PASS
5        3      -31.1 to 32.6  599.6 / 54.7  -15.3 to 20.8  642.7 / 57.2  PASS
5        4      -31.9 to 33.9  602.0 / 54.7  -16.1 to 21.2  643.5 / 56.8  PASS
5        5      -31.6 to 31.5  605.5 / 53.6  -15.6 to 20.4  645.3 / 56.0  PASS
5        6      -33.4 to 32.0  601.4 / 54.8  -17.2 to 20.5  644.4 / 55.4  PASS
5        7      -31.2 to 32.6  603.1 / 56.5  -15.1 to 21.4  645.4 / 56.7  PASS
5        cmd    -31.8 to 31.7  -             -16.1 to 19.0  -             PASS
5        valid  -              630.4 / 55.4  -              654.9 / 57.3  PASS
6        0      -35.9 to 35.6  595.4 / 60.9  -18.8 to 22.9  641.7 / 59.9  PASS
6        1      -35.2 to 34.2  599.7 / 76.7  -17.2 to 21.6  643.5 / 65.6  PASS
6        2      -35.9 to 36.3  598.3 / 57.7  -17.4 to 22.5  641.8 / 58.9  PASS
6        3      -34.2 to 35.7  599.6 / 55.0  -16.9 to 21.9  642.7 / 57.4  PASS
6        4      -35.3 to 37.1  601.7 / 54.9  -18.0 to 22.3  643.3 / 56.9  PASS
6        5      -34.5 to 34.5  605.4 / 53.7  -17.1 to 21.4  645.2 / 56.1  PASS
6        6      -35.1 to 34.7  601.2 / 55.0  -18.5 to 21.6  644.3 / 55.5  PASS
6        7      -35.6 to 35.8  602.8 / 56.5  -19.2 to 22.6  645.3 / 56.9  PASS
6        cmd    -35.2 to 35.0  -             -17.9 to 20.3  -             PASS
6        valid  -              630.2 / 55.6  -              654.8 / 57.4  PASS
7        0      -34.3 to 37.8  595.4 / 60.7  -17.3 to 21.7  641.7 / 59.8  PASS
7        1      -33.8 to 37.6  599.7 / 76.9  -17.5 to 21.0  643.5 / 65.6  PASS
7        2      -34.8 to 37.7  598.3 / 57.7  -17.7 to 20.8  641.8 / 58.9  PASS
7        3      -34.6 to 37.8  599.6 / 55.0  -18.1 to 20.6  642.7 / 57.4  PASS
7        4      -34.5 to 37.4  601.5 / 54.8  -18.3 to 20.3  643.2 / 56.9  PASS
7        5      -34.5 to 37.7  605.3 / 53.8  -17.8 to 20.5  645.2 / 56.0  PASS
7        6      -34.4 to 37.7  601.2 / 54.8  -17.2 to 20.8  644.3 / 55.4  PASS
7        7      -34.7 to 37.5  602.9 / 56.3  -17.7 to 20.9  645.3 / 56.8  PASS
7        cmd    -34.2 to 36.3  -             -18.1 to 19.0  -             PASS
7        valid  -              630.3 / 55.6  -              654.8 / 57.4  PASS
=======  =====  =============  ============  =============  ============  ======

80 of 80 rows pass at both corners (SS report PASS, FF report PASS).

6.5 PHY Rules
-------------

The PHY must follow the rules below, which the Interface Specification,
section 10, gives in full.

====================  ==================================================================
Rule                  Value
====================  ==================================================================
Clock rate            ``phyN_dfi_clk`` and ``phyN_rd_clk`` at 800 MHz, 4/5 of core_clk
                      from one shared reference, at most 300 ppm apart over one refresh
                      interval of up to 3,300 PHY cycles
Commands              one command on ``phyN_cmd`` in each dfi_clk cycle, with its write
                      beat on ``phyN_wdata`` in the same cycle
Write window          each ``phyN_wdata`` and ``phyN_cmd`` pin within 62 ps of the
                      forwarded clock edge at the block's pins
Read data             one beat for each RD, in order, launched 100 to 550 ps after a
                      ``phyN_rd_clk`` rising edge and captured on the next one
Read latency          at most 24 PHY cycles for the full read rate, at most 32 supported
Beat format           eight lanes of 36 bits, lane k with data bytes 4k to 4k + 3 and
                      their even parity, ``phyN_rvalid`` 11 for a beat
Pin order             the PHY's lane order along the south edge, each lane's write and
                      read bits side by side, channel 0 at the west end
====================  ==================================================================

7. Queue Depth
==============

The depth of each partition's command queue is the parameter ``CMDQ_DEPTH``
of ``psb_channel``. It is 24, within the accepted 12 to 24, and the hardened
partition is built with that default. ``psb_top`` never overrides it and
keeps a local copy of the same value for the dispatch's command credits and
for status row 9, where software can read it. The two values must be equal,
so a new depth needs a change in both files, new synthesis and new views of
both levels. An integrator cannot change the depth of the delivered block.

8. Integration Rules
====================

The integrator must meet the following rules.

- Feed ``phyN_dfi_clk`` and ``phyN_rd_clk`` from PHY channel N, never from
  the SoC clock generator, and return ``phyN_dfi_clk_fwd`` to the PHY with the
  commands and write data of that channel.
- Run the PHY clocks at 4/5 of ``core_clk``, derived with the core clock from
  one shared reference. A stream absorbs a rate error of up to 300 ppm over
  one refresh interval of up to 3,300 PHY cycles (the default is 3,120). With
  a longer ``t_refi`` such an error, and any larger error, can end streams
  with a sticky stream error.
- Program ``t_refi`` to at least 2 x ``t_rfc`` + 64. A TIMING packet below
  that bound is answered SLVERR and changes no set.
- ``phyN_dfi_clk`` must not stop in functional operation. If it does, the
  stream ends on that channel with ``st_error``, and the channel, with any
  stream start that includes it, waits until the PHY has reset the dfi domain:
  ``phyN_dfi_rst_n`` asserted before the clock runs again and held for 16 of
  its cycles. ``phyN_cmd`` is not defined until that reset has acted.
- Place the VDD and VSS bumps on M9, over the block's M9 straps.
- Keep each reset asserted for the cycles of section 5.2, with the clocks
  that its row names running.
- Hold ``test_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
  operation.
- Abut the PHY along the south edge in channel order, with ``u_ch0`` at the
  west end, and keep the PHY's pins opposite the ``phyN_*`` pins.
- Use a PHY read latency of at most 32 PHY cycles, which is what the drain
  window after a reset covers. The full read rate needs the latency of
  section 6.3.

9. Open Items
=============

Both levels pass their whole sign-off on the current RTL (runs r12 and
t23). Two targets of the specification are missed, and
``signoff/pending`` holds them: flat core_clk insertion and skew, which
three attempts have missed, and the partition's starting utilization. The
table lists them.

===========================  ==========================================  ==========
Item                         Figure                                      Run
===========================  ==========================================  ==========
Flat core_clk insertion      766.3 ps, limit 595 ps                      t23
Flat core_clk skew           154.0 ps, limit 100 ps                      t23
Partition utilization        59.6% at the start, target 58%              r12
===========================  ==========================================  ==========
