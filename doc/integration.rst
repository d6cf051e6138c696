============================
Pyrope-PSB Integration Notes
============================

1. Design
=========

``psb_top`` is one hard block of the accelerator, built in ASAP7 for a 1.0 GHz
core clock. It holds the NoC port, the staging banks with their 16
``fakeram_256x64`` SRAMs, the replay sequencer and the broadcast and return
trees, and eight copies of one hardened partition, ``psb_channel``, named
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

The last hand-off run was made before the top had a final database. The
following table gives the state of each view in that run.

=================  =========================  ==========================================
View               ``psb_channel``            ``psb_top``
=================  =========================  ==========================================
GDS                built and read back        not built, no final GDS
LEF abstract       built and read back        not built, no final database
Liberty, func      3 built and read back      not built, no final database
Liberty, shift     3 built and read back      not built, no final database
Netlist            built and read back        not built, no final database
SPEF               built and read back        not built, no final database
SDC                2 built and read back      not built, no final database
=================  =========================  ==========================================

The partition's views took 21 s with four jobs. Its shift views were written
by its own view script outside the make flow and named in
``CHANNEL_SHIFT_VIEWS``, because the flow had not written them yet. The top's
views other than the GDS were also built and read back once from its routed
database before the ECO (``7_route.odb``) in place of the final one, which
took 207 s with four jobs. The read-back times the views but judges no slack,
which is the sign-off's task.

2.2 Sign-off State
------------------

The partition passes its whole sign-off (run r8, SIGNOFF PASS). The top does
not: its whole sign-off (run t9) meets setup, hold and IR drop and fails
electrical, clocks and constrained, as ``signoff/pending`` lists. The open
items of the design are listed in the Design Review.

3. Outline and Pins
===================

3.1 Outline
-----------

The partition's outline follows its netlist. The floorplan script sizes the
core for 58% utilization at 2:1 and adds two rows of margin. The top is a
rectangle near 9:1, and its height is the partition height plus the north
band that carries the top's horizontal wiring.

=====================  ===========================  ==============================
Level                  Outline                      Basis
=====================  ===========================  ==============================
``psb_channel``        100.872 x 51.03 um           LEF abstract, 16 queue entries
``psb_top``            1,291.896 x 143.64 um        Design Plan, section 7.5
=====================  ===========================  ==============================

Both outlines were built with the partition at 16 queue entries. They grow
when the partition is rebuilt at 24 entries.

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
``psb_top``        VDD, VSS    M9     vertical straps 1.6 um wide at a 21.6 um pitch over
                                      the whole die, on an M8 mesh of the same pitch
``psb_channel``    VDD, VSS    M6     horizontal straps 0.288 um wide at a 4.32 um pitch
=================  ==========  =====  ======================================================

The top joins each partition's M6 pins from its M9 straps through stacked
vias, and the SRAMs' M4 pins through M5 straps. The limit of 2% static IR drop
per rail is shared as 1.5% in the top and 0.5% inside a partition, counted
from the M9 pins. Each SRAM is counted at 4 mW. The IR drop and power of the
block are not yet measured.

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
insertion and skew of the top are not yet measured. In the routed partition
the mean arrivals at SS are 166 ps for core_clk, 117 ps for dfi_clk and
151 ps for rd_clk (run r3).

5.2 Resets
----------

Each domain has its own active-low reset. A reset can be asserted and
released at any time, because each domain that uses it synchronizes both
edges.

=====================  =====================================  ================================
Port                   Domain                                 Held asserted for at least
=====================  =====================================  ================================
``core_rst_n``         top and every partition's core side    16 cycles of ``core_clk``
``phyN_dfi_rst_n``     dfi domain of channel N                16 cycles of ``phyN_dfi_clk``
``phyN_rd_rst_n``      rd domain of channel N                 16 cycles of ``phyN_rd_clk``
=====================  =====================================  ================================

The clock of a domain must run while its reset is asserted. What a reset of
one domain does in mid-traffic is specified in the Interface Specification,
section 12.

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
constrained mode.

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
0            top, core_clk                16,141 flops
3N + 1       channel N, core_clk          5,688 flops
3N + 2       channel N, dfi_clk           492 flops
3N + 3       channel N, rd_clk            2,050 flops
===========  ===========================  ==========================

The lengths were read from the stitching files of the layouts of run t10
(top) and run r9 (partition, 24 queue entries). The chains are stitched in
the layout by location after global placement, so ``scan_out`` is 0 in RTL
simulation. At 100 MHz the top's chain takes about 161 us to load, and the
longest partition chain about 57 us.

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
pins to the PHY must add no skew of their own. The read and write lane skew of
all eight placed channels at SS and FF, taken from flat timing, is not yet
measured. In the routed partition alone the write pins meet the window with at
least 23.9 ps of setup slack and 19.0 ps of hold slack at SS (run r3).

6.3 NoC Read Rate
-----------------

The eight channels share the NoC's one read beat per core cycle. They fill it
at a PHY read latency of up to 24 PHY cycles when the reads keep every
channel's queue below full, for example in bursts of four beats sent to the
channels in turn. The rate bound and the traffic behind it are given in the
Interface Specification, section 10.4.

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
  one refresh interval. A larger error can end streams with a sticky stream
  error.
- Place the VDD and VSS bumps on M9, over the block's M9 straps.
- Keep each reset asserted for the cycles of section 5.2, with its clock
  running.
- Hold ``test_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
  operation.
- Abut the PHY along the south edge in channel order, with ``u_ch0`` at the
  west end, and keep the PHY's pins opposite the ``phyN_*`` pins.
- Use a PHY read latency of at most 32 PHY cycles, which is what the drain
  window after a reset covers. The full read rate needs the latency of
  section 6.3.
