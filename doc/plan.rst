======================
Pyrope-PSB Design Plan
======================

1. Design
=========

Pyrope-PSB is the processing-in-memory staging buffer and eight-channel HBM3
data path of an AI training accelerator. The accelerator has four HBM3 stacks
with near-bank compute and sixteen of these blocks, each serving eight
pseudo-channels. The block takes operand bursts and BF16 weight tiles from the
NoC over a 256-bit AXI4 subordinate port, holds them in four staging banks and
replays them in lockstep over a pipelined 256-bit broadcast bus to eight
channel partitions. Each partition drives one HBM3 pseudo-channel of the PHY.
Ordinary reads travel the other way, from the PHY through the partitions to
the NoC. The design is built in ASAP7 for a 1.0 GHz core clock.

The design has two levels. The top, ``psb_top``, holds the NoC port, the
staging banks with their 16 SRAMs, the replay sequencer, the broadcast and
return trees and eight instances of one hardened partition, ``psb_channel``,
named ``u_ch0`` to ``u_ch7`` in the PHY's channel order. The planned sizes are
listed below.

=========  ===============  =========  =============  =============
Level      Module           Instances  Planned cells  Cell ceiling
=========  ===============  =========  =============  =============
top        ``psb_top``      1          16,000         32,000
partition  ``psb_channel``  8          27,000         54,000
total                                  232,000
unique                                 43,000
=========  ===============  =========  =============  =============

What is seen at the ports, packets and status registers is specified in the
Interface Specification.

1.1 Size and Queue Depth
------------------------

The command queue depth ``CMDQ_DEPTH`` moves the size most. Depths of 12 to
24 entries are accepted, and the depth is set once, after the first
synthesis, to the value that comes nearest 27,000 cells per partition. The
first synthesis at SS gave the partition sizes below.

==============  ===================  ==================
``CMDQ_DEPTH``  Cells per partition  Share of the plan
==============  ===================  ==================
12              about 13,800         51%
16              about 14,600         54%
24              about 15,700         58%
==============  ===================  ==================

Every accepted depth leaves the partition well below the planned 27,000
cells. A depth of 24 comes nearest, so ``CMDQ_DEPTH`` is 24. No logic is added
to reach the planned size.

The top gave 27,626 cells at synthesis with the partition as a black box,
against 16,000 planned and a ceiling of 32,000. The whole design then comes to
8 x 15,700 + 27,626 = about 153,000 cells against the 232,000 estimated, and
to about 43,300 unique cells against 43,000. These are synthesis counts,
before scan swap, well taps and repair buffers. At 16 entries placement took
the partition from 14,313 to 16,111 cells (run p2). If the top grows by the
same 13%, it reaches about 31,100 cells, close to its ceiling, so the top's
placed count must be watched.

2. Function
===========

2.1 Top Units
-------------

Each unit of the top is a module in a file of its own, as listed below.

=====================  =======================  ================================================================
Unit                   Module                   Function
=====================  =======================  ================================================================
NoC port               ``psb_axi_sub``          AXI4 subordinate, 256-bit data, 8-bit ID, 40-bit address
Configuration          ``psb_cfg``              configuration packets, timing sets, status registers
Staging banks          ``psb_stage_bank`` x4    256 words of 256 bits, four ``fakeram_256x64`` each
SRAM wrapper           ``psb_sram_256x64``      wraps one ``fakeram_256x64``
Replay sequencer       ``psb_replay``           eight-entry descriptor table, lockstep streams
Command dispatch       ``psb_dispatch``         read commands, queue credits, per-ID order
Broadcast stage        ``psb_bcast_stage``      one register stage of the broadcast tree
Return root            ``psb_return``           merges both chain halves and local beats into the R channel
Return hop             ``psb_return_hop`` x8    one stage of the return chain, over a partition's pin field
=====================  =======================  ================================================================

2.2 Partition Units
-------------------

Each partition holds the units below, in three clock domains.

=============================  =================================  ==============
Unit                           Module                             Domain
=============================  =================================  ==============
Input and parity generation    ``psb_ch_ingress``                 core
Command queue                  ``psb_cmd_queue``                  core
Write FIFO, 6 x 288            ``psb_wr_fifo``                    core to dfi
Command FIFO, 6 entries        ``psb_cmd_fifo``                   core to dfi
Timing counters and issue      ``psb_hbm_timing``, ``psb_issue``  dfi
Write output, forwarded clock  ``psb_wr_out``                     dfi
Read capture                   ``psb_rd_capture``                 rd
Read FIFO, 6 x 290             ``psb_rd_fifo``                    rd to core
Parity check and return        ``psb_ch_egress``                  core
=============================  =================================  ==============

Synchronizers, reset synchronizers, clock multiplexers, clock gates and SRAMs
are used only through the wrappers ``psb_sync``, ``psb_reset_sync``,
``psb_clk_mux``, ``psb_clk_gate`` and ``psb_sram_256x64``.

2.3 Rates
---------

A channel writes one 288-bit beat per PHY cycle, which is 0.8 beats per core
cycle. Lockstep replay sends four broadcast beats in each five core cycles,
which matches the PHY's rate. All eight channels share the NoC's one read beat
per core cycle.

2.4 Read Return Chain
---------------------

Read beats return to the NoC through a registered chain along the partition
row, not through wires from every partition to the center. The chain has a
west half, ``u_ch0`` to ``u_ch3``, and an east half, ``u_ch7`` to ``u_ch4``.
One hop, ``psb_return_hop``, stands over each partition's north pin field. The
halves end at the root, ``psb_return``, at the center of the band, which also
takes the dispatch's local beats (staging, status and error reads) and drives
the R channel. A hop's position p counts from the outer end of its half, so
``u_ch0`` and ``u_ch7`` are at p = 0 and ``u_ch3`` and ``u_ch4`` at p = 3.

Each hop holds the registers below. A beat is 266 bits: 256 data bits, the
9-bit tag and the error flag.

==============  ============================================================
Register        Contents
==============  ============================================================
port            ``rt_valid`` registered, and the registered ``rt_grant``
capture         one beat, the partition's, loaded in the cycle of the grant
link buffer     two beats from the upstream hop, absent at p = 0
send            the registered send decision, its source and the credit count
==============  ============================================================

Every link, from a hop to the next one and from the innermost hops to the
root, works the same way. In cycle t the sender decides to send one beat, if
it holds a credit. The decision is registered at the end of t, both at the
sender (``send``) and at the receiver (``arrive``). In cycle t + 1 the chosen
register drives the link, and at the end of t + 1 the beat is written into the
receiver's link buffer and leaves the sender's register. The receiver may
decide on that beat in t + 1 already, so each hop adds one cycle. A credit
stands for one entry of the receiver's link buffer. The receiver returns it
with its own send decision, into a credit register at the sender, so the
credit loop is two cycles long and two entries carry one beat per cycle. No
decision, credit or stall crosses more than one hop in a cycle.

The hop grants its partition (``rt_grant`` at 1 for one cycle) in every
other cycle while the capture register is empty or is being sent, whether or
not a beat is offered. A grant never follows a grant in the next cycle, as the
port rules require. A grant that finds ``rt_valid`` at 0 loads nothing, and
the capture register is marked full only by a grant in which ``rt_valid`` was
1. A new beat is therefore taken in the first or second cycle after it
shows, one cycle sooner than a grant that waits for a registered
``rt_valid``, and the partition's read reservation comes back that much
sooner.

Every clock gate of the chain stands beside the registers that it drives and
is enabled by a flop of the same hop: the capture register by ``rt_grant``,
each link buffer entry by ``arrive`` and the write pointer, and the root's
output FIFO entries by its registered pick.

2.4.1 Arbitration
^^^^^^^^^^^^^^^^^

Where a hop has both a captured beat and a beat in its link buffer, it sends
them by weighted round robin: the captured beat goes after at most p beats
from the link since its own last send. Each of the four channels of a half
then gets one quarter of the half's beats when all of them are busy. The root
picks among the west half, the east half and the local beats, with weights
4, 4 and 1, so that under full load each channel and the local source get one
R beat in nine. A source with no beat is skipped, so a single busy source gets
every cycle. The order of beats from one channel never changes, because a
channel enters the chain only at its own hop and every link buffer is a FIFO.

2.4.2 Root and Flow Control
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The root holds a link buffer of two beats for each half, a local buffer of
four beats and an output FIFO of three beats whose head drives the R channel.
The root's pick is registered like a hop's send decision. A pick needs a free
output entry, counted by a registered occupancy, and ``noc_rready`` only
advances the FIFO's read pointer. A pick in cycle t is written at the end of
t + 1 and can leave in t + 2, and its entry is free for a pick in t + 3, so
three entries carry one beat per cycle while ``noc_rready`` is 1. No path
runs from ``noc_rready`` to a clock gate's enable, a credit or a hop. When
``noc_rready`` is 0 the FIFO fills, the root stops picking, the credits of
both halves run out within two cycles, and every hop holds its beats. No
beat is dropped and no partition is granted without room.

The dispatch's local grant needs a credit for the local buffer, because a
staging read returns its data three cycles after the grant. The root may pick
a local beat in the cycle that its data arrives, so four entries carry one
local beat per cycle.

A beat lands when the root picks it. The dispatch's ID table counts a beat as
returned at that point. Local beats (staging, status and error answers of
the dispatch) count in the ID table as a ninth source from their grant until
their pick, so that a later read of the same ID to a channel waits for them
as it waits for beats at another channel. Each channel's beats keep their
order in the chain, and the output FIFO keeps the order of the picks, so the
per-ID order and the order of error responses after a channel reset hold as
the Interface Specification states them (sections 8, 11 and 12).

2.4.3 Latency and Wait Bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat granted at p = 0 reaches the output FIFO after about eight cycles,
and one granted at p = 3 after about five. The latency does not
matter for the read rate, because a partition frees its read reservation when
the hop takes the beat.

While ``noc_rready`` stays 1, a beat offered on a partition's ``rt_`` port is
granted within 16 core cycles, whatever the other channels do. The bound
follows from the weights: the root serves each half at least four times in
nine cycles, each hop passes at most p beats from the link before its own,
and a hop grants again as soon as its captured beat has been sent. The worst
case, from full buffers with the root just past its turn for the half and
every hop's captured beat due, takes 13 cycles to the grant at p = 0. A
reset of the core domain clears the whole chain. A reset of one channel's
domains clears nothing in the chain, because beats already taken by a hop are
answers to reads that the partition has released.

3. Clocks, Modes and Resets
===========================

3.1 Clocks
----------

The clocks are listed below with their SDC names. ``N`` is the channel number
at the top. Hold uncertainty is 8 ps on all clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 10 34

   * - SDC name
     - Source
     - Period
     - Setup uncertainty
     - Domain contents
   * - ``core_clk``
     - port ``core_clk``
     - 1.000 ns
     - 30 ps
     - top logic and SRAMs, partition core side
   * - ``dfi_clk`` (``phyN_dfi_clk``)
     - port ``phy_dfi_clk``
     - 1.250 ns
     - 40 ps
     - write FIFO read side, issue, timing counters, write output flops
   * - ``dfi_clk_fwd`` (``phyN_dfi_clk_fwd``)
     - generated on output ``phy_dfi_clk_fwd``
     - 1.250 ns
     - 0 ps
     - forwarded clock, reference of the write window
   * - ``rd_clk`` (``phyN_rd_clk``)
     - port ``phy_rd_clk``
     - 1.250 ns
     - 40 ps
     - read capture flops, read FIFO write side
   * - ``scan_clk``
     - port ``scan_clk``
     - 10.0 ns
     - 30 ps
     - all flops, in shift mode only

core_clk comes from the SoC clock generator. dfi_clk comes from the PHY,
launches commands and write data and is forwarded back with them. rd_clk is
forwarded by the PHY with the read data. dfi_clk and rd_clk are asynchronous
to core_clk and to each other in phase. The plan assumes that the PHY and the
clock generator share one reference, so the PHY clocks run at 4/5 of core_clk.
Section 4.3 shows that a rate error of up to 300 ppm is still absorbed over a
refresh interval of up to 3,300 PHY cycles.

The forwarded clock carries no uncertainty because the write window compares
each pin with the dfi_clk edge that launched it, and source jitter is common
to both. The constraints give it 1 ps, because sign-off requires a value above
zero on a capturing clock. OCV derates still apply to it.

3.2 Modes
---------

The design has two modes, set by static test inputs.

=========  =============  ===========  =========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  =========================================
func       0              0            core_clk, dfi_clk, dfi_clk_fwd, rd_clk
shift      1              1            scan_clk clocks every flop
=========  =============  ===========  =========================================

Each domain's clock passes a ``psb_clk_mux`` that selects scan_clk when
``test_mode`` is 1. The SoC and the PHY may keep core_clk and the PHY clocks
running in shift, so the shift constraints define them too, and the
multiplexers block them; no case analysis is set on a clock. Both clock pins
of each partition take the top's multiplexed clock, so in shift scan_clk
reaches the partitions' flops through the same trunk as the top's, with the
same insertion. The partition is timed at the top with a timing view for
each mode, the shift view showing its multiplexers selecting scan_clk. The
top has one chain in the core domain and each partition one chain per
domain, 25 in all.

3.3 Resets
----------

Each domain has its own active-low reset: ``core_rst_n``, and per channel
``phyN_dfi_rst_n`` and ``phyN_rd_rst_n``. Assertion and release are both
synchronized by a ``psb_reset_sync`` in each domain that uses the reset, and
the reset of a domain is the OR of the synchronized resets that must clear it.
All flops use synchronous reset, because no ASAP7 scan flop has an
asynchronous one. A reset that reached synchronous-reset flops asynchronously
could send a corrupt HBM command or leave FIFO pointers half cleared. Each
clock runs for at least 16 of its cycles while its reset is asserted.

The read FIFO and the timing handshake reset when either of their domains
resets. The command and write FIFOs reset with the dfi domain alone, and a
core reset empties them from the dfi side, so their two sides never compare a
pointer that was cleared with one that was not.
The outcome of a reset of one domain in mid-traffic is specified in the
Interface Specification, section 12.

4. Broadcast Bus and Replay
===========================

4.1 Bus Word
------------

Each bus word carries 256 data bits, a 64-bit command word with the stream
flags and channel mask, and a separate read lane of 38 bits (valid, channel
number, 25-bit beat address, ID and last). The read lane lets reads to
channels outside a stream proceed at full rate without waiting for stream
slots.

4.2 Pipeline
------------

The bus is a balanced tree with the same number of stages to each channel.
The stages are counted below from the core edge on which a staging SRAM
captures its read address.

====  ====================================================  ====================================================
Edge  Register                                              Placed
====  ====================================================  ====================================================
0     SRAM address and enable                               SRAM row, north center
1     bank read register after the 4:1 bank multiplexer,    below each slice group
      one part per 64-bit slice
2     half-tree register, two copies                        above the boundaries of ``u_ch1``/``u_ch2`` and
                                                            ``u_ch5``/``u_ch6``
3     channel tap register, eight copies, gated by the      above each partition's north pin field
      channel's mask bit
4     partition input register                              inside the partition, at its north edge
5     parity register, 288 bits                             partition north band
6     write FIFO entry                                      partition middle band
====  ====================================================  ====================================================

The latency is six core cycles on all channels, against the limit of seven.
The spare cycle is held in reserve and is spent, if at all, on all channels
alike. The hop lengths that follow from the floorplan are given in section
7.6.

4.3 Pacing and Write FIFO Level
-------------------------------

The stream is paced, not credited. A credit loop across the bus and the
crossing would need about 12 entries at four beats per five cycles, and the
write FIFO has six. The sequencer sends beats in a fixed pattern of four in
each five core cycles, which equals the PHY's drain of one beat per 1.25 ns,
and never skips a slot inside a stream. The dfi side starts to drain one PHY
cycle after its synchronized write pointer first shows a beat.

With beat 0 written at time 0, beat k is written at w(k) = k + floor(k/4) ns,
which lies 0 to 0.75 ns before 1.25k ns. The dfi side sees beat 0 1.25 to
2.5 ns after it is written, because the first dfi edge comes within 1.25 ns
and the second synchronizer flop one PHY cycle later. A first flop that
resolves late adds one more PHY cycle. The drain starts one PHY cycle after
that and reads beat k at r(k) = D + 1.25k ns, with D between 2.5 and 5.0 ns.
Each beat stays in the FIFO for r(k) - w(k), between D and D + 0.75 ns. At 0.8
beats per ns the level is between 2.0 and 4.6 beats, so the FIFO holds 2 to 5
of its 6 entries.

Beats 4, 8, 12 and so on are written a whole number of PHY cycles after beat
0, and they reach the dfi side with the same phase as beat 0. Without the
extra PHY cycle of the start rule they would be read in the cycle their
pointer arrives, with no slack, and jitter or a small rate error would end a
healthy stream with a false empty error. With it, each read has one PHY cycle
(1.25 ns) of slack.

A stream lasts at most one refresh interval, 3,120 PHY cycles with the
default timing set, or about 3,100 beats (3,900 ns). A rate error of 300 ppm
moves the level by 3,900 ns x 300 ppm / 1.25 ns = 0.94 beats in that time. The
level stays between 1.06 and 5.54 beats. With a fast dfi_clk the read slack
shrinks to about 0.1 ns at the end of the longest stream. The slack of one
PHY cycle is used up after 1 / 300 ppm, about 3,300 PHY cycles, so a stream
absorbs a rate error of up to 300 ppm over one refresh interval of up to
3,300 PHY cycles (the default is 3,120). With a longer ``t_refi`` such an
error can end streams with a sticky stream error.

The write side needs the same margin against a full FIFO. The core side sees
the reads through two synchronizer flops of 1 ns, so while the dfi side
drains its view counts one or two reads that have already taken place. At the
top of the rated drift the FIFO holds up to 5 beats before a write, and the
core side then reads 7. A beat is written only while that view is below
eight. The dfi side takes each entry into a head register one PHY cycle before
it issues it, which frees the entry's slot a cycle early. With at least one
read still in the synchronizer, a view of 7 leaves at most 5 entries that the
dfi side has not yet taken, so the write never lands on one of them. Where the
dfi side does not drain, as with a stopped clock, an entry can be written
over, and the lap bit that each entry keeps shows it at the head register
(Interface Specification, section 9.5).

4.4 Stream Start and End
------------------------

A stream starts when every channel in its mask is ready, and
the first beat reaches all targeted write FIFOs on the same core edge. Each
channel is not ready from 32 cycles before its REF until ``t_rfc`` after it.
After dfi resets of single channels their refresh intervals run out of phase,
and eight such windows of 313 cycles can cover a whole interval of 1,561. A
start that has waited 2,048 core cycles therefore asks every channel in its
mask for an early REF, which lines the intervals up within ``t_rfc``.
``t_refi`` must then be at least 2 x ``t_rfc`` + 64 to leave a common window,
and a TIMING packet below that bound is refused. From
the start decision until the stream's last command the dispatch sends no read
to those channels. A stream ends at the end of its chain, where the channel
mask changes, or when a channel in its mask has a refresh due. The rules are
in the Interface Specification, section 9.

5. Channel Partition
====================

5.1 Command Queue
-----------------

The command queue holds reads, WR and PIM commands, fences, timing updates
and mode commands. A read may issue ahead of older WR or PIM commands unless a
fence lies between them. Reads keep their order among themselves, as do WR
and PIM commands. A WR or PIM command leaves the partition in the same PHY
cycle as its data beat and the PHY applies the write latency, so no issued
command can lose its data to a reset. In lockstep mode the sequencer has
drained the queue first, and reordering never delays a stream.

5.2 Read Reservations
---------------------

The PHY cannot be stalled, so a read leaves the queue only with a read FIFO
entry reserved for its beat, and the reservation is held until the beat is
taken by the top. Six reservations per round trip bound one channel's read
rate. The round trip is the partition's own stages and crossings, about 15 ns,
plus the PHY read latency L in PHY cycles:

   T = 15 ns + 1.25 ns x L

At L = 24 the round trip is 45 ns. One channel then reads 6 / 45 = 0.13 beats
per ns, and eight channels 48 / 45 = 1.07 beats per ns, which fills the NoC's
one read beat per core cycle. The eight channels fill the NoC while T is at
most 48 ns. A beat also waits one to four cycles at its port for the return
chain's grant, while it still holds its reservation, so the NoC stays full
for L up to about 25. Above that the rate is 48 / T beats per
core cycle, for example 0.87 at L = 32, where the drain window after a reset
also reaches its limit. Refresh lowers the rate: each REF stops the channel's
reads for ``t_rfc``, so the sustained rate is lower by up to
``t_rfc`` / (``t_refi`` + 1), 9% with the default set.

5.3 Crossings
-------------

The partition has three domains and two crossings, core to dfi and rd to
core. FIFO pointers cross in Gray code through ``psb_sync``. HBM timing
updates cross by a request and acknowledge handshake and are applied only
while the dfi side is idle. The timing set is kept in ``psb_cfg`` for each
channel and sent again after each reset, and the partition reports ready
only after the acknowledge.

6. Ports
========

Ports are named by interface, as the next table shows. The full list of ports
is in the Interface Specification, sections 2 and 3.

============================  =========  ==================================================  =======
Prefix                        Level      Interface                                           Edge
============================  =========  ==================================================  =======
``noc_``                      top        AXI4 subordinate                                    north
``phyN_``                     top        channel N of the PHY, the partition's ``phy_``      south
``phy_``                      partition  dfi clock, commands, write and read data, resets    south
``bc_``                       partition  broadcast input                                     north
``rt_``                       partition  read return                                         north
``st_``                       partition  status                                              north
``scan_``, ``test_mode``      both       scan chains and mode                                north
============================  =========  ==================================================  =======

The PHY pins follow the PHY's lane order, with each 36-bit lane's write and
read bits side by side and the clock, reset, valid and command pins at the
middle of the edge.

7. Floorplan
============

7.1 Partition Outline
---------------------

The 27,000 planned cells come to about 4,300 um² of cell area. At the starting
utilization of 58% the partition needs 4,300 / 0.58 = 7,414 um². A 2:1 outline
of that area has a height of sqrt(7,414 / 2) = 60.9 um, so the partition is
planned at 122 x 61 um (7,442 um², 57.8%). The floorplan script sizes the
outline in the same way from the synthesized cell area. The netlist with 24
queue entries (15,679 cells) gives 105.462 x 53.46 um at 58.0%. Since
commit 8c92366 the outline stays at 105.84 x 53.46 um, the slot that the
top's floorplan gives each partition, with the core one row in from each
edge; the netlist of run r12 starts there at 59.6% (section 14).

Inside the partition, the write output flops and read capture flops lie in a
south band beside their pins, the FIFOs in a middle band, and the queue,
ingress and egress in a north band. The partition routes on M1 to M6.

7.2 Partition Pins
------------------

The pin counts of the two long edges are listed below.

=======  ================================================================  ======
Edge     Pins                                                              Count
=======  ================================================================  ======
south    ``phy_wdata`` 288, ``phy_rdata`` 288, ``phy_cmd`` 40,             623
         ``phy_rvalid`` 2, three clocks, two resets
north    ``bc_`` 356, ``rt_`` 268, ``st_`` 11, clocks, reset and test 5,   646
         scan 6
=======  ================================================================  ======

On the 105.5 um edge this is one pin per 0.16 um, or about one in three M5
tracks, so pin access does not limit the outline.

7.3 North Band
--------------

The partitions abut the PHY in a row along the south edge, ``u_ch0`` at the
west end. They block M1 to M6, so all horizontal top wiring runs in the north
band above them. The band height is set by a track count at the worst
vertical cut inside the SRAM span, with at most 70% of the tracks used.

The plan first estimated the wires that cross such a cut, as listed below.

============================================================  =====
Group                                                         Wires
============================================================  =====
broadcast data, the four slices leaving toward both halves    256
command word and read lane, both ways, 2 x (64 + 38)          204
return beat with ID, response, last and valid                 268
status and control                                            about 20
total                                                         about 750
============================================================  =====

The placement stage of the top counts the wires that cross every vertical
cut, 1 um apart, and the floorplan script sizes the band from the worst
count. The table's estimate holds only at a cut clear of any fence: with the
return as a chain, the cut between ``u_ch3`` and ``u_ch4`` crosses about
1,000 wires. The worst cut lies where a hop and a tap fence, or an SRAM pin
channel, straddles an end of the SRAM span, and there the local wiring of
those cells adds about 2,000 wires to the band's through traffic. With the
star return the worst cut crossed 2,977 wires (run t7) and with the chain
2,895 (trial with a 130 um band), so the chain does not lower the count that
sizes the band.

The horizontal layers give the tracks below for each um of band height.

=====  ========  ==========  ========  ==============================================
Layer  Pitch     Tracks/um   Counted   Use
=====  ========  ==========  ========  ==============================================
M2     0.036 um  27.8        13.9      below the SRAM row, half left to rails and pins
M4     0.048 um  20.8        20.8      below the SRAM row
M6     0.064 um  15.6        14.2      whole band height, less 9% for the M6 straps
=====  ========  ==========  ========  ==============================================

The ``fakeram_256x64`` blocks M1 to M4 over its whole area, so over the SRAM
row only M6 is free. The 42 um of the row give 42 x 14.2 = 596 tracks, and
each um below the row and its 1 um halo gives 13.9 + 20.8 + 14.2 = 48.9.

The band is sized for 62% of the tracks at the worst cut, the use at which
global routing closed with at most one gcell edge one track short in run t9
(62.1%) and in a trial of the chain with a 130 um band (60.2%). Trials of the
chain with smaller bands, all on the same netlist, show the limit:

=========  ==========  =========  ============================================
Band       Worst cut   Use        First global route
=========  ==========  =========  ============================================
87.2 um    3,502       129%       15,000 gcell edges short
109.6 um   3,654       96%        1 edge short, 8% of the die over what
                                  detailed routing can fill, up to 147%
130.1 um   2,895       60%        1 edge short, 3.4% of the die over, up to 120%
=========  ==========  =========  ============================================

With the worst cut of the 130 um trial:

   2,895 / 0.62 = 4,669 tracks, (4,669 - 596) / 48.9 = 83.3 um,
   and 42 + 2 x 1 + 83.3 = 127.3 um

Rounded to whole rows the band is 127.44 um. The trees' cells are fenced as
the table shows, so that their pins spread over the band's height.

=================================================  ==========  ===============================
Fence                                              Density     Place
=================================================  ==========  ===============================
channel tap and return hop, one per partition      20%         over the partition's pin field
half-tree stages of the broadcast tree, two        20%         over the u_ch1/u_ch2 and u_ch5/u_ch6 boundaries
control units and the return root                  10% to 45%  SRAM span, up to the read fences
bank read register, one per slice group            45%         under its slice group
=================================================  ==========  ===============================

7.4 SRAM Row
------------

The 16 SRAMs stand in one row against the north edge at the center, ordered by
64-bit slice. Each group of four holds one slice of all four banks, so each
slice's bank multiplexer and write fan-out stay local. Within a group the
SRAMs form mirrored pairs whose pin edges face a shared channel. The NoC write
and read data pins lie on the north edge above their slice group, and the AXI
and replay control logic on the flanks.

A ``fakeram_256x64`` is 16.72 x 42.0 um with its 139 signal pins on the left
edge on M4. A pair brings 278 nets into its channel, where they turn south on
M3 and M5 at 27.8 + 20.8 = 48.6 tracks per um. An 8 um channel gives 389
tracks, about 70% used. The keep-outs are listed below.

==============================================  =======
Keep-out                                        Width
==============================================  =======
pin channel shared by a mirrored pair           8 um
between the back edges of the two pairs         2 um
between slice groups                            4 um
halo around the row, no cells inside its span   1 um
==============================================  =======

A slice group is 4 x 16.72 + 2 x 8 + 2 = 84.9 um wide, and the row is
4 x 84.9 + 3 x 4 = 351.5 um long. The row with its halo takes 44 um of the
band's height. Centered on the top, it spans x = 664.0 to 1,015.5 um.

7.5 Top Outline
---------------

The floorplan script derives the outline from the partition abstract and the
band. Under the partitions a strip of eight rows (2.16 um) holds the buffers
of the PHY ports, right between each die pin and the partition pin above it;
the upper four rows stay empty inside the taps' halo. With the partition at
105.462 x 53.46 um and four rows (1.08 um) of margin at each edge, the top is
1.08 + 2.16 + 53.46 + 127.44 + 1.08 = 185.22 um high. To keep the
specification's 9:1 it is 1,665.684 um wide (8.99:1), 308,518 um\ :sup:`2`.
The partitions stand at a pitch of 117.072 um, the largest multiple of the
0.432 um macro grid that keeps the channels between them within 12 um. The
channels are 11.61 um wide, the row is 7 x 117.072 + 105.462 = 925.0 um long,
and the end margins beyond ``u_ch0`` and ``u_ch7`` are 370.3 um. The top
routes on M1 to M7.

A row that spans the south edge, with end margins of a few tens of um, would
need a band of about 50 um at 9:1, which holds the SRAM row and nothing
under it. With end margins of 80 um and the band above, the outline is
1,087 x 188 um, or 5.8:1, which misses the specification's 9:1. The outline
therefore keeps 9:1 and the end margins stay.

7.6 Bus Hops
------------

The broadcast hops in this floorplan have the lengths below, measured
horizontally between the centers of the register fences.

=======================================================  ==============
Hop                                                      Length
=======================================================  ==============
edge 0 to 1, SRAM to its bank read register              under 70 um
edge 1 to 2, bank read register to half-tree register    92 to 359 um
edge 2 to 3, half-tree register to channel tap           56 to 169 um
edge 3 to 4, channel tap to partition input register     under 80 um
=======================================================  ==============

The hop from the slice group farthest from each half-tree register is
359 um, longer than the 300 um aimed for. It must be checked in routed
timing. If it does not close, the spare cycle is spent on a second register
in both branches, which keeps the latency equal on all channels.

8. Clock Structure
==================

8.1 core_clk Trunk
------------------

core_clk enters at the north center. The clock multiplexer stands at the port
and drives a trunk cell beside it, so that the whole trunk carries the
selected clock, core_clk in func and scan_clk in shift. Both clock pins of
every partition and every top register hang on that trunk, so in both modes
one structure clocks all flops of both levels.

The trunk drops from the port to a horizontal spine 4 um above the partitions'
north pin fields and branches there as a binary tree over eight taps, one
above each partition's clock pins. Each branch point stands halfway between
the two points that it feeds, so the two wires out of it have the same
length at every level, as listed below for the partition pitch p of
117.072 um.

========================================  ==========================  ==========
Stage                                     Place                       Wire out
========================================  ==========================  ==========
root                                      between the taps of u_ch3   p
                                          and u_ch4
repeaters, two                            halfway from the root to    p
                                          each first branch point
first branch points, two                  between the taps of u_ch1   p
                                          and u_ch2, u_ch5 and u_ch6
second branch points, four                between the taps of a pair  p / 2
tap, eight                                above the partition's pins  short drop
========================================  ==========================  ==========

Every trunk cell is a BUFx16f. The trunk's nets keep to M6 and M7, and the
nets of each level are matched in length. Up to run t15 they had a rule of
twice the width and spacing instead, which the router wrote as tapers of the
least width, and global routing took 168 um of the root's net and 130 um of a
first-level branch onto M2, so that the taps parted by 136 ps once routed.
The repeaters came in after run t16, whose root drove 2 p of wire to each
first branch point with 354 ps of slew at the far end (limit 320). The
scripts find the port, the multiplexer and the partition pins by query and
place the cells at these points.

8.2 Taps and Local Trees
------------------------

Each tap drives four cells: a buffer at its partition's core_clk pin, the
clock gate that passes the trunk to the partition's scan_clk pin in test
mode, the root of a local tree for the top registers nearest to it, and a
feed for the clock gates among those registers. The scan_clk gate hangs on
the tap and not behind the pin buffer, because the partition's shift view
clocks its inputs about 27 ps later than its functional view at FF (the
hold arcs of ``bc_data``), and the gate's own delay behind the pin buffer
added about 30 ps more (run t11). The gates get a feed
of their own so that every gate sits near the root of its branch; built with
the registers, a gate became a leaf five buffers deep, and its registers came
350 ps after the ungated ones. The NoC port registers share one local tree,
fed from the trunk's first cell near the north pins, so that they are timed
against one mean arrival. Every clock gate on the top's tree is the
three-times cell. Each local root is built by the tree builder as a clock of
its own, with a slew aim of 55 ps at SS: the routed wires are slower than
the placement estimate, and an aim of 80 ps left register clock pins at
79 ps at TT (run t10), against 60.

Wide registers have one clock gate for each 64-bit slice, beside that
slice's SRAMs or NoC data pins: the SRAM write data register and the
return root's output FIFO (the NoC write skid buffer had them too until its
entries moved to the ungated clock, section 14). A single gate for each
spanned 350 um, and its branch came about 290 ps deep. A gate whose
registers still lie in groups apart (more than 30 um from the next, or more
than 60 um wide) is cloned, one gate for each group, with the same clock,
enable and test pins.

The port budgets count from the mean arrival of all the top's registers, and
each register on a NoC port path must lie within 50 ps of it. The routed
wires move the branches apart from what the placement estimate gave, so the
routed ECO measures the extracted layout and brings the port registers back
to the mean: an early group moves onto a driver of its own with delay
buffers in front of it, and a late gate takes its clock from a net further
up its feed.

8.3 Arrival Window
------------------

All core_clk flops of both levels are aimed at one arrival. The partition's
own tree, from its core_clk pin to its flops, is 157 to 193 ps at SS by its
timing view, so its flops arrive at the pin's arrival plus 157 to 193 ps. The
top's registers are aimed at the centre of that window, the pin's arrival plus
175 ps. The script measures the mean arrival of each local tree, gate feed
and partition pin after the trees are built. A tree that would end later than
the aim from its tap is fed from an earlier point of the trunk instead, and
every branch is then delayed by buffers in front of it until its mean meets
the aim.

===============================================  ==========
Part of the insertion at SS                      Budget
===============================================  ==========
port to a partition clock pin                    380 ps
partition clock pin to its flops                 193 ps
margin                                           22 ps
total                                            595 ps
===============================================  ==========

The gates under each feed are matched first: every gate's clock input is
padded until the centre of its registers meets the latest gate's of the same
feed, since each gate's tree is built alone and a gate of a few registers
clocked them up to 80 ps before a gate of hundreds (run t15).

The estimates of the tree stage come from the extraction rules, and still the
routed tree parts from them: on run t16 the top's registers came 574 to
713 ps at SS once routed and extracted, the partitions' flops 620 to 648 ps.
A stage after detailed routing (``7_clock``) therefore measures the routed
tree on extracted wires and pads every leaf of the top's tree (each clock
gate, the ungated registers of each local root, each partition pin) to one
aim: the later of the latest partition flop centre and the arrival by which
95% of the top's registers are clocked. A gate more than 10 ps after the aim
and within 50 um of its feed's buffer takes its clock from the net ahead of
that buffer. Each SRAM clock pin is brought to 50 ps before the aim, by pads
or by a feed from an earlier buffer on its way from the trunk. The changed
nets are routed again, and a second round mends what the first left.

Two limits of sign-off bind single leaves, which that aim does not see: the
top's registers on port paths must lie within 50 ps of the mean arrival at
every corner, and every flop clock pin must stay under 60 ps of slew at the
typical corner. A last clock stage on the routed database (``7_clock_eco``,
run record t21) splits each leaf whose flop clock-pin slew at SS exceeds
62 ps, with the copy of its buffer put into the nearest free stretch of a
row, and feeds each leaf whose port registers come more than 40 ps after
the mean from the ungated tree net that the timer finds nearest 28 ps after
it. It then repairs the hold that the earlier clocks cost and the slew and
load behind the new cells.

The skew of at most 100 ps holds over all core_clk flops of both levels,
which only flat timing shows. It is shared as the partitions' own 36 ps, a few
ps between the partition pins, and the spread of each top tree about its
mean. The SRAMs' clock pins hang on the register tree, about one buffer
before the median register.

8.4 PHY Clocks
--------------

dfi_clk and rd_clk enter at the middle of each partition's south edge, so
their trees are short. Both stay under 350 ps of insertion and 80 ps of skew,
counted for rd_clk over the capture flops. The write output flops and the
forwarded clock hang on one dedicated branch of the dfi_clk tree, about 60 ps
from the pin. The forwarded clock leaves that branch through clock buffers
alone, with a delay matched to a write flop's clock to output and output
buffer. No gate or multiplexer carries the clock as data, so the common part
of the branch earns common-path credit in flat timing.

9. Power Grid
=============

The grid layers of both levels are listed below.

=========  ========  ==============================================================
Level      Layers    Use
=========  ========  ==============================================================
partition  M1, M2    standard-cell rails
partition  M5, M6    straps, supply pins on M6
top        M1, M2    standard-cell rails
top        M5, M6    straps in the north band
top        M5        straps over the SRAMs' M4 supply pins
top        M7        straps under the M9 straps, crossing the partitions' M6 pins
top        M8, M9    mesh fed at the bump locations on M9
=========  ========  ==============================================================

The drops of the two levels add along the path from the bumps into a
partition, so the limit of 2% per rail is shared as 1.5% for the top and 0.5%
inside a partition. Each SRAM counts 4 mW in the IR analysis, 64 mW for the
16.

10. Budgets
===========

10.1 Cell Mix
-------------

SLVT cells are at most 35% of the cells at each level. LVT is the main
flavor and is not restricted.

10.2 NoC Port
-------------

The NoC ports have 450 ps of input delay and 500 ps of output delay, counted
from the mean core_clk arrival at the port registers. Inside the top this
leaves 1,000 - 450 - 30 = 520 ps from an input pin to its first register and
1,000 - 500 - 30 = 470 ps from the last register to an output pin.

10.3 Partition Core-Side Ports
------------------------------

All partition ports are registered on both sides of the boundary. On the top
side the channel tap or return register sits above the partition's pin field,
a hop of at most about 300 um and here under 80 um. About 40% of the period
is given to the outside and the rest to the inside, as the table shows.

=========================  ====================  ====================  ===========
Ports                      Outside (SDC)         Inside                Reference
=========================  ====================  ====================  ===========
``bc_*``, ``rt_grant``     input -max 400 ps,    570 ps to the input   mean
                           -min 0                register              core_clk
``rt_`` outputs, ``st_*``  output -max 400 ps,   570 ps from the       mean
                           -min 0                output register       core_clk
=========================  ====================  ====================  ===========

The inside figure is 1,000 - 400 - 30 ps of setup uncertainty.

10.4 Read Capture Window
------------------------

Read data and valid change 100 to 550 ps after each rd_clk edge at the pins,
and the capture flop samples on the next edge, 1,250 ps later. Let D be the
delay from a pin to the capture flop's D input and C the capture flop's clock
insertion from the rd_clk pin. The two checks are:

   setup: 550 + D(max) + t(setup) + 40 <= 1,250 + C,
   so D(max) - C <= 660 ps - t(setup)

   hold: 100 + D(min) >= C + t(hold) + 8,
   so C - D(min) <= 92 ps - t(hold)

The window is lopsided. Setup has about 660 ps of room and hold about 92 ps,
and the hold check binds at FF. The capture flops therefore sit beside their
pins on a short branch of the rd_clk tree, and where their clock insertion
exceeds the input path delay by more than about 90 ps less the flop's hold
time, delay is added on the data inputs. Setup has ample room for it.

10.5 Write Window
-----------------

Each write pin must switch within 62 ps of the forwarded clock at the pins,
at SS and FF. The window is shared as the table shows. At the top the
partition is timed by its timing model, which earns no common-path credit, so
the derate is taken on the whole path from the pin, about 220 ps at SS.

=====================================================  =========
Part of the window                                     SS budget
=====================================================  =========
skew of the write branch at the 329 leaves             15 ps
clock to output spread and output buffer mismatch      10 ps
offset between forwarded clock and data, as designed   10 ps
OCV, 5% early and late on about 220 ps                 22 ps
margin                                                 5 ps
total                                                  62 ps
=====================================================  =========

The 329 leaves are the 288 data and 40 command flops and the forwarded clock
buffer.

In shift the tester strobes the write pins against the mean scan_clk
arrival of the top's registers, which the partition's write flops precede,
so a write pin can miss shift hold at the top while it meets the window. A
lane that misses gets one delay cell right after its partition pin, the
shortest that gives it 8 ps of shift hold; a cell after the port buffer
would drive the pin's load and add several times what the lane needs (run
t19). The write flops hang on one branch in both modes, so a padded lane
stays at or before its channel's latest lane. The top then centres each
channel's window on its forwarded clock, by the size of the forwarded
clock's port buffer and, where that is not enough, a delay cell after its
partition pin, and the repair rounds after it leave the write lanes alone
(run record t20).

11. Known Risks
===============

The specification names three risks, and this plan answers them as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - Answer
   * - The broadcast bus reaches 2,048 write FIFO inputs along the whole
       shoreline, with at most seven core cycles from a staging read to every
       write FIFO and the same latency on all eight channels, because the PHY
       realigns all-bank commands only within one of its cycles.
     - A balanced tree of six stages (section 4.2), with one cycle in reserve
       and hops checked in timing (section 7.6).
   * - The write output flops must hold 62 ps against their own forwarded
       clock while core_clk stays under its insertion cap.
     - A dedicated dfi_clk branch with a buffered forwarded clock (section 8)
       and the budget of section 10.5. The two trees are separate.
   * - Each small partition carries three domains and two crossings.
     - Gray-coded FIFOs and a handshake through the wrappers (section 5.3),
       and reset rules for each domain alone.

12. Targets
===========

All targets hold at SS, 0.63 V, 100 C with OCV, and hold and the lane windows
also hold at FF. The table lists them with their measured values.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - Measured
   * - Starting utilization of a partition
     - 58%
     - 58.0% (run p1)
   * - Top channels between partitions
     - at most 12 um
     - 11.61 um (run t9)
   * - core_clk insertion to any flop, partitions included
     - at most 595 ps
     - 692.5 ps, missed (flat, run t9); 637.9 ps in run t8
   * - core_clk skew over both levels
     - at most 100 ps
     - 205.4 ps, missed (flat, run t9); 123.6 ps in run t8
   * - dfi_clk insertion and skew
     - 350 ps, 80 ps
     - 150.6 ps, 9.3 ps (flat, run t9)
   * - rd_clk insertion and capture-flop skew
     - 350 ps, 80 ps
     - 197.2 ps, 7.5 ps (flat, run t9)
   * - Write pins against the forwarded clock, every lane, SS and FF
     - within 62 ps
     - -35.3 to +41.4 ps at SS, -13.7 to +25.4 ps at FF, all eight
       instances (flat, run t9)
   * - Read inputs captured from the 100 to 550 ps window, SS and FF
     - met
     - met on every lane of all eight instances (flat, run t9)
   * - SLVT share of cells, each level
     - at most 35%
     - 5.7% in the partition (run r8), 9.1% at the top (run t9)
   * - Static IR drop per rail, top and partition
     - 1.5% and 0.5%
     - 1.15% at the top (run t9), 0.30% in the partition (run r8)
   * - Broadcast latency, staging read to write FIFO
     - at most 7 cycles, equal on all channels
     - 6 cycles on all eight channels (run test=return_wait of the read
       return bench)
   * - Replay throughput, ``replay_beats_per_kcycle``
     - at least 800
     - 800 (run test=workload)
   * - Cells of a partition and of the top
     - 54,000 and 32,000
     - 15,679 and 28,083 at synthesis

The hand-off includes a table of read and write lane skew for all eight placed
instances at SS and FF, taken from flat timing. The work is done when both
levels pass sign-off and every lane in that table meets its window.

13. Verification
================

The specification and a Python reference model come before the RTL. The
command ordering, fence and lockstep replay rules are model-checked in Murphi
before the command queue RTL is written, and each counterexample becomes a
bench test. The self-checking top testbench is written from the Interface
Specification, independently of the RTL, and runs on the whole design with
all partitions in place. Its runs are listed below. The last is a run of the
read return bench, the same bench built to watch signals inside the top.

=====================  =========================================================================
Run                    Checks
=====================  =========================================================================
``test=staging``       staging writes and reads, slice strobes, error responses, status rows
``test=reads``         reads on all channels, per-ID order across channels, interleaving,
                       and an ID read at a second channel after two bursts of other IDs
                       (Interface Specification, sections 8 and 11)
``test=fence``         fence after a start, a FENCE in every queue slot with both parities
                       of its read count, a read behind a MODE issued after the MRS, and a
                       staging write against a started replay (Interface Specification,
                       sections 10.3 and 11)
``test=workload``      lockstep stream of at least 2,000 beats to all channels, throughput
``test=phase``         other dfi phases and a 300 ppm fast dfi_clk, no false empty error, and a
                       stream that two dfi_clk 3% slow cannot absorb, taken in order up to its
                       stream error (Interface Specification, sections 9.4, 9.5 and 11)
``test=stall``         one channel's drain stopped, its sticky error, others unaffected
``test=refresh``       refresh due inside a stream, chained descriptors with different masks,
                       and streams with staging writes behind them at a t_refi of 11, 1 and 32
                       (Interface Specification, sections 6.1 and 9.2)
``test=partial``       stream to mask 0x0F with reads to channels 4 to 7, read rate at L = 24
``test=reset_core``    core reset in mid-traffic, first access after it, only REF at the PHY
                       after a reset drops the reads waiting behind a refresh, and REFs
                       t_refi + 1 apart through a short core reset and a long one in a
                       stream (Interface Specification, sections 10.3, 12.1 and 12.2)
``test=reset_dfi``     dfi reset of one channel in mid-traffic, first access after it
``test=reset_rd``      rd reset of one channel in mid-traffic, first access after it
``test=parity``        corrupted read beat and ``phy_rvalid`` fault
``test=return_wait``   longest wait at the ``rt_`` ports (section 2.4.3), and the broadcast
                       latency of every beat on every channel (section 4.2)
=====================  =========================================================================

The workload run prints ``FIGURE replay_beats_per_kcycle``, which must be at
least 800, and gives the activity for power. The partial run prints
``FIGURE idle_read_beats_per_kcycle`` and ``FIGURE read_beats_per_kcycle``,
and the return wait run ``FIGURE return_wait_cycles`` and
``FIGURE broadcast_latency_cycles``.

Sign-off covers the bench on RTL and netlists, coverage, mutants, equivalence,
clock-domain crossings, timing in both modes at SS and FF with extracted
parasitics and 5% OCV, port budgets, physical checks, the power grid with
static IR, DRC and LVS. The project's own scripts add a scan shift simulation
through each chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across both levels for the lane skew
table, and each target above that sign-off does not measure. Figures that rest
on the typical-only SRAM timing model are estimates. Each finding of the Design
Review has a test or run that covers it.

14. RTL Freeze
==============

The RTL is frozen from commit 354f92e on. The last change before the freeze
reset the AXI subordinate's write response ID and code, because the
four-state check of the top found them unknown after reset. Any later change
to rtl/ needs a reason from a report, a review or a failing test, given in
its commit.

The NoC write skid buffer changed after the freeze for the sign-off slack
report: in runs t12 and t13 its output register loaded on one enable that
held the NoC write valid and the consumer's ready and drove all 261 data
bits, and the worst setup paths of the top ended there (-16.1 ps and
-54.9 ps at SS). The buffer now writes and reads two entries in turn. The
entry that the write pointer names loads on every cycle in which it is
free, so the data registers' enables hold registered state alone, a
multiplexer on the registered read pointer gives the output, and ready and
valid come straight from registers. The entries load through plain enables
on the ungated clock, as the old output register did: with a clock gate for
each entry and slice (run t14) they hung on the early gated branches of the
tree, and the routed repair needed 7,264 hold cells instead of 4,279. Its ports behave as before;
the address and read address buffers and the dispatch's local buffer keep
the head-and-spare form, whose output is a register.

The channel partition changed after the freeze for faults shown by
simulation at its ports: a REF that fell due during a core reset never
reached the PHY, a write into the full write FIFO went undetected, a healthy
stream at the rated drift was cut by a refused write, a stopped dfi clock
gave no ``st_error``, and some refresh settings stopped every stream. Sections
6.1, 9.2, 9.5, 10.3 and 12.1 of the Interface Specification give the rules
that the mended RTL keeps. The sequencer sends the ALIGN command of section
9.2, and the configuration unit refuses a TIMING packet below the bound of
section 6.1. The partition's outline was sized from its cell area, so it
grew with those mends to 105.84 x 53.46 um. Since commit 8c92366 the outline
stays there, the slot that the top's floorplan gives each partition, and the
command queue's per-entry flags of commit 21386a7 fill it denser.

The outlines frozen with the RTL and those of the current layouts (runs r12
and t23) are listed below. The partition of r12 starts at 59.6% utilization,
with its core one row in from each edge of that outline, and so misses the
starting utilization of 58%, at which its netlist would need a die of about
5,820 um2, over the outline goal of 5,700 um2.

===============  =====================  =====================  ============
Level            Frozen die             Current die            Current area
===============  =====================  =====================  ============
``psb_channel``  105.462 x 53.46 um     105.84 x 53.46 um      5,658.2 um²
``psb_top``      1,680.156 x 186.84 um  1,665.684 x 185.22 um  308,518.0 um²
===============  =====================  =====================  ============
