==================================
Pyrope-PSB Interface Specification
==================================

1. Design
=========

Pyrope-PSB (``psb_top``) connects the NoC to eight HBM3 pseudo-channels of the
PHY. The NoC writes operand bursts and BF16 weight tiles into four staging
banks through a 256-bit AXI4 subordinate port, and controls the block with
configuration packets written to the same port. A replay sequencer reads the
banks and sends their beats over a broadcast bus to eight channel partitions
(``psb_channel``, instances ``u_ch0`` to ``u_ch7`` in the PHY's channel order),
which issue them to the PHY as write or PIM commands. Ordinary HBM reads enter
through the same port, pass through the partition that owns the address and
return on the AXI read channel.

Pin timing, clocks, floorplan and budgets are given in the Design Plan.

1.1 Parameters
--------------

The following sizes hold at both levels.

=====================  ============  ==================================================
Item                   Value         Note
=====================  ============  ==================================================
``CMDQ_DEPTH``         24            queue entries per channel, 12 to 24 accepted
NoC beat               256 bits      32 bytes
PHY beat               288 bits      8 lanes of 36 bits (section 10.2)
HBM beat address       25 bits       32-byte beats within one channel
Staging bank           256 x 256     4 banks, each of four 256x64 SRAMs
Descriptor table       8 entries
Write FIFO             6 x 288       per channel, core_clk to dfi_clk
Command FIFO           6 entries     per channel, core_clk to dfi_clk
Read FIFO              6 x 290       per channel, beat and ``phy_rvalid``
Read reservations      6             per channel, one per read FIFO entry
ID table               16 entries    outstanding read IDs in the dispatch
Drain window           48 cycles     core_clk, after a reset (section 12.3)
=====================  ============  ==================================================

``CMDQ_DEPTH`` was set to 24 after the first synthesis, as the Design Plan,
section 1.1, derives. It is read back in status row 9, and the top never
overrides it.

2. Top-Level Ports
==================

2.1 Clocks, Resets and Test
---------------------------

The top has the following clock, reset and test ports.

=================  ===  =====  ==========  ==================================================
Port               Dir  Width  Clock       Description
=================  ===  =====  ==========  ==================================================
``core_clk``       in   1      (clock)     core clock, 1.0 GHz
``core_rst_n``     in   1      (async)     core reset, active low
``scan_clk``       in   1      (clock)     shift clock, 100 MHz, used when ``test_mode`` is 1
``scan_en``        in   1      scan_clk    scan shift enable
``test_mode``      in   1      (static)    selects ``scan_clk`` in all clock domains
``scan_in``        in   25     scan_clk    scan chain inputs
``scan_out``       out  25     scan_clk    scan chain outputs
=================  ===  =====  ==========  ==================================================

The two modes are set by the test inputs as follows.

=========  =============  ===========
Mode       ``test_mode``  ``scan_en``
=========  =============  ===========
func       0              0
shift      1              1
=========  =============  ===========

In shift, ``scan_clk`` clocks every flop at both levels, and each
``phyN_dfi_clk_fwd`` carries ``scan_clk``. The SoC may keep ``core_clk``
running or stop it, and the PHY may do the same with ``phyN_dfi_clk`` and
``phyN_rd_clk``. The clock multiplexers block all three in this mode, so the
scan chains do not depend on them.

The scan chains are numbered as the next table shows, with N the channel
number. ``scan_out`` is 0 in RTL simulation because the chains are stitched
in the layout.

================  ============================================
Bit               Chain
================  ============================================
0                 top, core_clk domain
3N + 1            channel N, core_clk domain
3N + 2            channel N, dfi_clk domain
3N + 3            channel N, rd_clk domain
================  ============================================

2.2 NoC Port
------------

The NoC port is an AXI4 subordinate in the core_clk domain with the following
signals. AXI4 signals not listed here are not present.

=================  ===  =====  ====================================================
Port               Dir  Width  Description
=================  ===  =====  ====================================================
``noc_awvalid``    in   1      write address valid
``noc_awready``    out  1      write address ready
``noc_awid``       in   8      write ID
``noc_awaddr``     in   40     byte address (section 4)
``noc_awlen``      in   8      beats minus one
``noc_awsize``     in   3      must be 5 (32 bytes)
``noc_awburst``    in   2      must be INCR (01)
``noc_wvalid``     in   1      write data valid
``noc_wready``     out  1      write data ready
``noc_wdata``      in   256    write data
``noc_wstrb``      in   32     byte strobes
``noc_wlast``      in   1      last beat of the burst
``noc_bvalid``     out  1      write response valid
``noc_bready``     in   1      write response ready
``noc_bid``        out  8      write response ID
``noc_bresp``      out  2      OKAY 00, SLVERR 10, DECERR 11
``noc_arvalid``    in   1      read address valid
``noc_arready``    out  1      read address ready
``noc_arid``       in   8      read ID
``noc_araddr``     in   40     byte address (section 4)
``noc_arlen``      in   8      beats minus one
``noc_arsize``     in   3      must be 5 (32 bytes)
``noc_arburst``    in   2      must be INCR (01)
``noc_rvalid``     out  1      read data valid
``noc_rready``     in   1      read data ready
``noc_rid``        out  8      read ID
``noc_rdata``      out  256    read data
``noc_rresp``      out  2      OKAY 00, SLVERR 10, DECERR 11
``noc_rlast``      out  1      last beat of the burst
=================  ===  =====  ====================================================

2.3 PHY Channels
----------------

Each of the eight PHY channels has the ports below, with N from 0 to 7. Port
``phyN_x`` is the port ``phy_x`` of partition ``u_chN``.

======================  ===  =====  ===================  ============================================
Port                    Dir  Width  Clock                Description
======================  ===  =====  ===================  ============================================
``phyN_dfi_clk``        in   1      (clock)              dfi clock from the PHY, 800 MHz
``phyN_dfi_rst_n``      in   1      (async)              dfi domain reset, active low
``phyN_dfi_clk_fwd``    out  1      (clock)              dfi clock forwarded with commands and data
``phyN_cmd``            out  40     phyN_dfi_clk_fwd     command (section 10.1)
``phyN_wdata``          out  288    phyN_dfi_clk_fwd     write beat (section 10.2)
``phyN_rd_clk``         in   1      (clock)              read clock forwarded by the PHY, 800 MHz
``phyN_rd_rst_n``       in   1      (async)              rd domain reset, active low
``phyN_rdata``          in   288    phyN_rd_clk          read beat (section 10.2)
``phyN_rvalid``         in   2      phyN_rd_clk          bit 0 for lanes 0 to 3, bit 1 for lanes 4 to 7
======================  ===  =====  ===================  ============================================

3. Partition Ports
==================

All core-side ports of ``psb_channel`` are registered on both sides of the
partition boundary. PHY outputs come straight from flops and PHY inputs go
straight into capture flops. A signal therefore takes one cycle on each side,
and the rules below are stated at the partition's pins.

3.1 Clocks, Resets and Test
---------------------------

The partition receives the raw top-level clock, reset and test signals listed
below and synchronizes its resets itself.

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
``core_clk``       in   1      core clock
``core_rst_n``     in   1      core reset, active low, from the top port
``scan_clk``       in   1      shift clock
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      selects ``scan_clk``
``scan_in``        in   3      bit 0 core chain, bit 1 dfi chain, bit 2 rd chain
``scan_out``       out  3      same order as ``scan_in``, 0 in RTL
=================  ===  =====  =====================================================

After ``core_rst_n`` rises, ``bc_`` input is taken from the fifth ``core_clk``
rising edge on. Earlier input is lost without a credit.

In shift, the partition's clock multiplexers select ``scan_clk`` in all three
domains. ``core_clk``, ``phy_dfi_clk`` and ``phy_rd_clk`` may run or stop, as
at the top (section 2.1).

3.2 Broadcast Input
-------------------

The broadcast input is in the core_clk domain. The top's channel tap has
already gated the command lane by the channel's mask bit and decoded the read
lane's channel number, and the partition sees only what is meant for it.

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
``bc_valid``       in   1      command lane valid
``bc_data``        in   256    beat data, or the payload of a TIMING command
``bc_cmd``         in   64     command word (section 3.3)
``bc_rd_valid``    in   1      read lane valid
``bc_rd_addr``     in   25     HBM beat address of the read
``bc_rd_id``       in   8      ARID of the read
``bc_rd_last``     in   1      last beat of the AXI burst
=================  ===  =====  =====================================================

A read on the read lane is one HBM beat. The command lane and the read lane
can both be valid in the same cycle. A command on the command lane is older
than a read on the read lane in the same cycle. Inside a stream, from the
ready report on which it started until the cycle after its last beat, only the
stream's beats may arrive, and no read or other command.

3.3 Broadcast Command Word
--------------------------

The command word ``bc_cmd`` has the fields below. Reserved bits are driven 0.

=========  =============================================================================
Bits       Field
=========  =============================================================================
[3:0]      opcode: 0 NONE, 1 WR, 2 PIM, 3 FENCE, 4 TIMING, 5 MODE, 6 ALIGN
[4]        first beat of a stream
[5]        last beat of a stream
[30:6]     HBM beat address (WR, PIM)
[38:31]    PIM operation (PIM) or mode value (MODE), else 0
[55:39]    reserved
[63:56]    channel mask, used by the taps and ignored inside the partition
=========  =============================================================================

A TIMING command carries the timing set in ``bc_data`` at the bit positions of
the TIMING packet (section 6.1). Bits [15:0] of the payload are not used. The
sequencer alone sends ALIGN, which asks the channel for an early REF (section
10.3).

On the top's bus the read lane also carries ``bc_rd_chan[2:0]``, the channel
number, which the tap decodes into ``bc_rd_valid`` of one partition.

3.4 Read Return
---------------

The partition offers one read beat at a time to the top's return tree through
the ports below, in the core_clk domain.

=================  ===  =====  =====================================================
Port               Dir  Width  Description
=================  ===  =====  =====================================================
``rt_valid``       out  1      a read beat is offered
``rt_data``        out  256    beat data, parity bits removed
``rt_tag``         out  9      ``{id[7:0], last}`` of the read
``rt_err``         out  1      the beat is answered with SLVERR
``rt_grant``       in   1      the top takes the offered beat
=================  ===  =====  =====================================================

A beat is taken in a cycle in which ``rt_valid`` and ``rt_grant`` are both 1.
The partition holds ``rt_valid``, ``rt_data``, ``rt_tag`` and ``rt_err``
steady until then. The next beat, or ``rt_valid`` at 0, shows from the second
cycle after the transfer, so the top must not grant one channel in two
consecutive cycles. Beats are offered in the order of the read commands.
``rt_err`` is set for a parity error, a ``phy_rvalid`` fault and a read
answered at the end of a drain window (section 12). ``rt_data`` is not reset
and is unknown in a four-state simulation until the first beat is offered.

3.5 Status
----------

The status outputs are in the core_clk domain and have the following meaning.

=====================  ===  =====  =================================================================
Port                   Dir  Width  Description
=====================  ===  =====  =================================================================
``st_ready``           out  1      the channel can start a stream (section 9.2)
``st_reset``           out  1      a domain is in reset, or the drain and its answers are unfinished
``st_level``           out  3      write FIFO level as seen by the core side, saturates at 7
``st_credit``          out  1      pulse returning one command credit
``st_refresh_due``     out  1      a refresh is due or falls due soon (section 10.3)
``st_need_timing``     out  1      the timing set must be sent again
``st_error``           out  1      pulse when a stream ends on an underflow or overflow
``st_drop``            out  1      pulse for each WR or PIM command dropped for a reset
``st_parity_err``      out  1      pulse for each read beat with a parity or valid fault
=====================  ===  =====  =================================================================

The top keeps a command credit count for each channel, which starts at
``CMDQ_DEPTH`` after a core reset. Each command on the command lane (opcodes 1
to 6) and each read on the read lane takes one credit. The partition returns
one ``st_credit`` pulse for each of them, also for a command that never takes
a queue entry or is dropped for a reset. Pulses come at most one per cycle and
can trail their command by a few cycles. FENCE, TIMING and MODE commands are
sent only while ``st_reset`` is 0. One that arrives while it is 1 is dropped,
except that a TIMING may be applied while ``st_need_timing`` is also 1. Either
way its credit is returned. An ALIGN can arrive at any time outside a
stream, and while ``st_reset`` is 1 it is dropped in the same way.

``st_ready`` falls within three core cycles of a command or read at the pins.
``st_need_timing`` is set after a reset of any domain and cleared by the
acknowledge of a TIMING command.

3.6 PHY
-------

The partition's PHY ports are those of section 2.3 without the channel number,
as the next table lists.

======================  ===  =====  ===================  ============================================
Port                    Dir  Width  Clock                Description
======================  ===  =====  ===================  ============================================
``phy_dfi_clk``         in   1      (clock)              dfi clock
``phy_dfi_rst_n``       in   1      (async)              dfi domain reset, active low
``phy_dfi_clk_fwd``     out  1      (clock)              forwarded dfi clock
``phy_cmd``             out  40     phy_dfi_clk_fwd      command
``phy_wdata``           out  288    phy_dfi_clk_fwd      write beat
``phy_rd_clk``          in   1      (clock)              read clock
``phy_rd_rst_n``        in   1      (async)              rd domain reset, active low
``phy_rdata``           in   288    phy_rd_clk           read beat
``phy_rvalid``          in   2      phy_rd_clk           beat valid, one bit per half
======================  ===  =====  ===================  ============================================

4. Address Map
==============

The 40-bit AXI byte address selects one of three windows, as the next table
shows. One beat is 32 bytes, and address bits [4:0] are ignored.

==============  ==================================  ===========================================  ==========================
Window          Byte addresses                      Decode                                       Access
==============  ==================================  ===========================================  ==========================
staging         0x00_0000_0000 to 0x00_0000_7FFF    bank = addr[14:13], row = addr[12:5]         write and read
configuration   0x00_0001_0000 to 0x00_0001_FFFF    row = addr[12:5] for reads                   write packets, read status
HBM             0x80_0000_0000 to 0xFF_FFFF_FFFF    channel = addr[14:12], beat address =        read only
                                                    {addr[32:15], addr[11:5]}
other           all other addresses                                                              DECERR, no effect
==============  ==================================  ===========================================  ==========================

Address bits [15:13] of the configuration window and [38:33] of the HBM window
are ignored. Each 4 KB line of the HBM window belongs to one channel, and the
lines of consecutive addresses rotate through channels 0 to 7.

Responses follow these rules:

- An access outside the windows, and any write to the HBM window, is answered
  DECERR for the whole burst and changes nothing.
- Inside a window, a burst with a size other than 5 or a burst type other than
  INCR is answered SLVERR for the whole burst and changes nothing. A burst
  that has both faults is answered either DECERR or SLVERR.
- A read burst with an error returns ``noc_arlen`` + 1 beats, each with the
  error code, and ``noc_rlast`` on the last. The data of any beat answered
  with an error is not defined.
- A write burst gets one response, after all of its beats are accepted. A
  burst whose ``noc_wlast`` disagrees with its length is answered SLVERR.
- A burst must not cross a 4 KB boundary, as AXI4 requires. The result of one
  that does is not defined.

5. Staging Banks
================

A write to the staging window fills rows of one bank, starting at the
addressed row and incrementing by one per beat. Each 64-bit slice of a beat is
written whole when any of its eight strobe bits is set, including the bytes
whose strobes are 0. A slice with all strobes at 0 is left unchanged. The
write response is OKAY and is sent when all beats have reached their SRAMs.

A staging write waits while a descriptor of an earlier START that names the
same bank still has rows to read (section 11). A read of the staging window
returns the addressed rows with OKAY. It is served in the slot that replay
leaves free in each five core cycles and does not disturb a stream. SRAM
contents are not cleared by any reset.

6. Configuration Packets
========================

Each beat written to the configuration window is one packet, held in
``noc_wdata[255:0]``. Write strobes and the address within the window are
ignored for packets. Bits [7:0] hold the opcode.

6.1 Packet Formats
------------------

The packets and their fields are listed below. A field named mask selects
channels, with bit i of the mask for channel i. Bits not listed are ignored.

==========  ======  ==========  ============================================  =========
Packet      Opcode  Bits        Field                                         Default
==========  ======  ==========  ============================================  =========
MODE        0x01    [15:8]      channel mask
MODE        0x01    [23:16]     mode value, sent to the PHY in an MRS
TIMING      0x02    [15:8]      channel mask
TIMING      0x02    [19:16]     ``t_ccd``, RD to RD                           2
TIMING      0x02    [28:24]     ``t_wtr``, WR or PIM to RD                    8
TIMING      0x02    [36:32]     ``t_rtw``, RD to WR or PIM                    6
TIMING      0x02    [43:40]     ``t_pim``, PIM to PIM                         1
TIMING      0x02    [63:48]     ``t_refi``, refresh interval                  3120
TIMING      0x02    [73:64]     ``t_rfc``, REF to any command                 280
FENCE       0x03    [15:8]      channel mask
DESCRIPTOR  0x04    [10:8]      descriptor index
DESCRIPTOR  0x04    [17:16]     bank
DESCRIPTOR  0x04    [31:24]     start row
DESCRIPTOR  0x04    [39:32]     length minus one, 1 to 256 beats
DESCRIPTOR  0x04    [47:40]     channel mask
DESCRIPTOR  0x04    [51:48]     opcode, 1 WR or 2 PIM
DESCRIPTOR  0x04    [63:56]     PIM operation
DESCRIPTOR  0x04    [88:64]     HBM base beat address
DESCRIPTOR  0x04    [103:96]    repeat count minus one, 1 to 256 passes
START       0x05    [10:8]      first descriptor index
START       0x05    [18:16]     count minus one, 1 to 8 descriptors
CLEAR       0x06    [15:8]      channel mask
==========  ======  ==========  ============================================  =========

The timing values count dfi_clk cycles, and their use is given in section
10.3. Each timing value must be at least 1. A descriptor's mask must not be 0,
and a START must name only descriptors written since the last core reset. The
result of breaking these rules is not defined. A TIMING packet whose
``t_refi`` is below 2 x ``t_rfc`` + 64 is answered SLVERR, whatever its mask,
and changes no set,
because the channels could then find no common window to start a stream in
(section 10.3). The HBM3 interval at twice the rate, 1,560 cycles with a
``t_rfc`` of 280, lies well above this bound. A DESCRIPTOR packet with an
opcode other than 1 or 2 is answered SLVERR and not stored. A packet with an
unknown packet opcode is answered SLVERR and has no effect. A MODE, TIMING,
FENCE or CLEAR packet whose mask is 0 has no effect and is answered OKAY.

The configuration unit keeps one timing set for each channel. A TIMING packet
writes the set of each channel in its mask, and that copy is sent to the
channel again whenever the channel reports ``st_need_timing`` with
``st_reset`` at 0. After a core reset all sets hold the defaults.

A CLEAR packet clears the sticky stream error bit, the dropped command count
and the parity error count of each channel in its mask.

6.2 Processing and Write Responses
----------------------------------

Write bursts are handled one at a time in arrival order, whatever their
window, and their responses leave in the same order. Packets are processed
strictly in arrival order, each after every earlier staging write has reached
its SRAM. A FENCE, TIMING or MODE command is sent to the channels only after
the last command of all earlier STARTs has been sent.

The write response of a burst is sent when each of its packets has met the
condition below. It is SLVERR if any packet of the burst was refused, and
OKAY otherwise.

==========  ===============================================================================
Packet      Response sent when
==========  ===============================================================================
MODE        the MODE command stands in the command queue of each targeted channel
TIMING      the new sets are stored
FENCE       the FENCE command stands in the command queue of each targeted channel
DESCRIPTOR  the descriptor is stored
START       the sequencer has accepted the chain, which may wait for earlier STARTs
CLEAR       the bits and counts are cleared
==========  ===============================================================================

A FENCE to a channel that is in reset or in its drain window waits until the
channel's ``st_reset`` falls and is then delivered, so no fence is dropped. A
MODE to such a channel is not delivered there. The MODE packet is then
answered SLVERR, and software must send it again once the channel is ready.

7. Status Registers
===================

A read of the configuration window returns one 256-bit status row per beat,
with OKAY. The rows are listed in the next table. Bits and rows not listed
read 0.

=======  =========  ==================================================================
Row      Bits       Content
=======  =========  ==================================================================
0        [7:0]      ready (``st_ready``) of channels 0 to 7
0        [15:8]     sticky stream error of channels 0 to 7
0        [23:16]    reset or drain (``st_reset``) of channels 0 to 7
0        [31:24]    refresh due (``st_refresh_due``) of channels 0 to 7
0        [32]       sequencer busy, a START is accepted and not yet finished
1 to 8   [15:0]     dropped command count of channel row - 1
1 to 8   [31:16]    parity error count of channel row - 1
1 to 8   [34:32]    write FIFO level (``st_level``) of channel row - 1, saturates at 7
9        [7:0]      ``CMDQ_DEPTH``
9        [15:8]     build identifier, 0x01
=======  =========  ==================================================================

The two counts stop at 0xFFFF. The counts and the sticky bits are cleared by a
CLEAR packet and by a core reset. The status bits follow the channel's ports
with a delay of a few core cycles.

8. HBM Reads
============

The dispatch turns each read burst to the HBM window into one read command
per beat and sends them on the bus's read lane to the channel that owns the
address. Beat i of the burst reads beat address base + i. A read command is
sent only while the dispatch holds a queue credit for the channel, and the
read lane carries at most one read command per core cycle for all channels
together.

Each read command returns one beat. The partition returns beats in command
order, drops the parity bits and reports a parity error or a ``phy_rvalid``
fault on the beat, which is then answered SLVERR. The beats of one burst
leave on the R channel in order, with ``noc_rlast`` on the last. A burst can
mix OKAY and SLVERR beats when a reset of its channel falls between them.

Reads with the same ARID are returned in the order of their requests, across
all windows. The dispatch keeps an ID table of 16 entries, each with an ID, a
channel and a count of outstanding beats. A read whose ID is outstanding at
another channel waits in the dispatch until all beats of those reads have
their place on the R channel. Staging, status and error answers of the
dispatch count as a source of their own in the table, so a read of an ID
that such an answer still waits to return waits for it in the same way. A staging, status or error read whose ID has HBM reads
outstanding is answered after them. A read with a new ID waits while the
table is full. Beats of different IDs can interleave on the R channel.

The dispatch takes read bursts one at a time, in arrival order, and sends
each burst beat by beat. A beat waits at the head of the dispatch while its ID
must wait, while the ID table is full, while its channel is held for a stream,
and until the dispatch holds a queue credit for its channel. A waiting beat
holds every later read burst, whatever its ID, window or channel. A burst to a
channel whose queue is full therefore holds later bursts to channels that
have credits.

A beat to a channel that reports ``st_reset`` is answered SLVERR by the
dispatch without being sent (section 12). If its ID still has reads
outstanding, the beat first waits at the head until they have left, and it is
sent to the channel normally if ``st_reset`` has fallen by then. A read to a
channel inside a stream is held in the dispatch until the stream's last
command has been sent (section 9.2).

9. Replay Streams
=================

9.1 Descriptors and Chains
--------------------------

A descriptor names a bank, a start row, a length, a channel mask, a WR or PIM
opcode with its PIM operation, an HBM base beat address and a repeat count.
Beat i of pass p reads row (start row + i) mod 256 of the bank and is written
to HBM beat address base + p x length + i (mod 2\ :sup:`25`) of each channel
in the mask. All passes of a descriptor run before the next descriptor.

A START packet runs a chain of descriptors from its first index, wrapping
from index 7 to index 0. The sequencer runs one stream at a time, in START
order. Chained descriptors with equal masks are joined into one stream with
no gap between them. Where the mask of the next descriptor differs, the
current stream ends with its last beat marked and the next descriptor starts
a new stream under the start rule. A START uses the descriptors as they were
stored when the START was processed, and a later DESCRIPTOR packet to the same
index does not change it.

9.2 Stream Start
----------------

A stream starts only when all channels in its mask report ``st_ready``. A
channel is ready when all of the following hold:

- its command queue, command FIFO and write FIFO are empty,
- its timing set has been acknowledged,
- no refresh falls due within the lead of section 10.3 (``st_refresh_due``
  is then 0) and the timing counters allow a WR or PIM command,
- none of its domains is in reset and no drain window runs.

A start that has waited 2,048 core cycles without all of these reports sends
an ALIGN to every channel in the mask, and again after each further 2,048
cycles. This lines up refresh intervals that drifted apart, for example after
dfi resets of single channels (section 10.3). A channel waiting only for its
own refresh takes at most about 1,320 cycles, even at the largest ``t_rfc``.

From the start decision until the stream's last command the dispatch sends no
read to any channel in the mask. The sequencer reads the ready reports only
after this hold has lasted the bus latency plus the status latency, to avoid
starting on a report older than a read already on its way. Reads to channels
outside the mask use the read lane at full rate during the stream.

The first beat of a stream reaches the write FIFOs of all channels in the mask
on the same core_clk edge, six core cycles after the staging SRAM captured its
address. Beats carry the first-beat flag on the first and the last-beat flag
on the last beat of the stream.

9.3 Pacing and Drain
--------------------

The sequencer sends four beats in each five core cycles in a fixed pattern
and skips no slot inside a stream. The write FIFO has no credit loop. Each
channel's dfi side starts to drain one PHY cycle after its synchronized write
pointer first shows a beat, then issues one WR or PIM command with its beat
in each dfi_clk cycle until the beat marked last. On the PHY pins a stream is
therefore a run of WR or PIM commands in consecutive dfi_clk cycles, with no
gap. The first commands of the channels differ on the pins by less than one
PHY cycle, because only the phases of their dfi clocks differ.

9.4 End of a Stream
-------------------

A stream ends at the end of its chain, where the mask changes, or when a
channel in its mask reports a refresh due, whichever comes first. The
sequencer marks the last beat, each channel in the mask whose refresh is due
issues its REF in the gap, and the rest of the chain continues as a new stream
under the start rule. No beat is lost or repeated at such a break.

9.5 Stream Errors
-----------------

Before each read of an entry the dfi side checks its synchronized write
pointer, and it detects a write into a full FIFO on its own side. An empty
FIFO inside a stream, or an overflow, ends the stream on that channel. The
channel issues no further command of the stream and pulses ``st_error``, which
sets its sticky error bit in status row 0. It discards the remaining beats up
to the one marked last without counting them until a reset of the channel
begins. From then on they are dropped and counted as section 12.2 states. The
other channels continue. The channel rejoins at the next stream start.

The core side writes a beat into the write FIFO, or a stream command into the
command FIFO, only while its own view of that FIFO's level, taken before the
write, is below eight. The dfi side takes each entry into a head register one
dfi_clk cycle before it issues it. The core side's view counts the reads late,
and while the dfi side drains, at least one of its reads is still in the
synchronizer, so no entry is written over before the dfi side has taken it.
Each entry also holds the lap of the write pointer that wrote it, so an entry
written over while the dfi side did not drain is seen when it reaches the head
register, and the stream ends ahead of it. The first write refused ends the
stream on that channel, and every later write of the stream is refused.
``st_error`` follows once the dfi side has taken the stream's last intact
beat.

``phyN_dfi_clk`` must not stop in functional operation. If it does, the stream
ends on that channel with ``st_error``, and the channel, with any stream start
that includes it, waits until the PHY has reset the dfi domain. The core side
takes beats that stay unread for 16 core cycles, or a refused write, as the
end of the stream, and ``st_error`` follows when the dfi reset reaches it.
Until the reset acts on the dfi side, intact beats of the stream can still
leave on ``phyN_cmd`` after that pulse. The PHY must assert ``phyN_dfi_rst_n`` before the clock runs again and hold it for
16 of its cycles. ``phyN_cmd`` is not defined until that reset has acted.

9.6 Replay Throughput
---------------------

A stream sustains 800 beats per 1,000 core cycles on each channel. The
figure ``replay_beats_per_kcycle`` is measured on a stream of at least 2,000
beats to all eight channels, at the PHY pins. For each channel, N is the
number of beats of the stream and T the time in core_clk periods from its
first beat to its last. The figure is the lowest over the channels of
1000 x N / T, rounded down, and must be at least 800. A stream with no gap
gives 800 x N / (N - 1).

10. PHY Interface
=================

10.1 Commands
-------------

One command leaves on ``phy_cmd`` in each dfi_clk cycle, launched together
with its write data. The command format is shown below.

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[39:36]    opcode: 0 NOP, 1 RD, 2 WR, 3 PIM, 4 REF (all-bank refresh), 5 MRS
[35:28]    PIM operation (PIM) or mode value (MRS), else 0
[27:25]    0
[24:0]     HBM beat address (RD, WR, PIM), else 0
=========  ==========================================================================

A WR or PIM command carries its data beat on ``phy_wdata`` in the same
dfi_clk cycle. With any other command ``phy_wdata`` is 0. A cycle without a
command is NOP with all bits 0. The PHY applies the HBM write latency, and it
applies the PIM operation of a PIM command to the addressed beat. The
testbench's PHY model writes the beat for PIM operation 0x00 and XORs it into
the stored beat for any other operation.

10.2 Beat Format and Parity
---------------------------

A PHY beat has eight lanes of 36 bits. Lane k (0 to 7) carries data bytes 4k
to 4k + 3 and one even parity bit for each byte, as the table shows.

==================================  =====================================================
PHY bits                            Content
==================================  =====================================================
``wdata[36k+31:36k]``               ``data[32k+31:32k]``
``wdata[36k+32+j]``, j = 0 to 3     ``^data[32k+8j+7:32k+8j]``, parity of byte 4k + j
==================================  =====================================================

``phy_rdata`` uses the same layout. On a read beat the partition checks all 32
parity bits and requires ``phy_rvalid`` to be 11. A beat with ``phy_rvalid``
at 01 or 10, or with any parity bit wrong, is answered SLVERR and counted in
the channel's parity error count. ``phy_rvalid`` at 00 means no beat.

10.3 HBM Timing Set
-------------------

The timing counters hold the following minimum spacings between commands on
``phy_cmd``, counted in dfi_clk cycles from one command to the next.

=========  ==================================  ===============================
Value      From                                To
=========  ==================================  ===============================
t_ccd      RD                                  RD
t_wtr      WR or PIM                           RD
t_rtw      RD                                  WR or PIM
t_pim      PIM                                 PIM
t_rfc      REF                                 any command
=========  ==================================  ===============================

Other pairs may follow in consecutive cycles. A refresh falls due ``t_refi``
cycles after the previous REF, or after the dfi reset, and an idle channel
issues the REF in the following cycle, so that REFs stand ``t_refi`` + 1
cycles apart. The channel raises ``st_refresh_due`` 32 dfi_clk cycles earlier
(counted in the dfi domain, and the crossing to the core pins takes up to three
core cycles) and withdraws ``st_ready`` until ``t_rfc`` has passed after the
REF, so that a stream started on an older ready report reaches the dfi side
before the REF and is not starved by ``t_rfc``. ``st_ready`` is therefore 0
whenever ``st_refresh_due`` is 1. The top sends no set below the bound of
section 6.1, and a partition given one behaves in a way that is not defined.

An ALIGN command (section 9.2) makes the channel issue a REF as soon as its
current command has issued, and the refresh interval restarts at that REF. If
a REF left within the last ``t_rfc`` cycles, the channel drops the ALIGN
instead. After an ALIGN to several channels, their REFs therefore stand at
most ``t_rfc`` apart, and with the bound of section 6.1 a window of at least
32 cycles remains in each interval in which all of them can be ready. A REF
that an ALIGN issues early counts as the next REF of the interval.

Outside a stream
the channel issues REF when it falls due, once its current command has issued.
Inside a stream the refresh waits for the stream's last beat (section 9.4). An
MRS is issued after all earlier commands of the channel have issued and the
beats of all earlier reads have been captured.

A new timing set applies to all commands behind the TIMING command in the
queue. It is applied on the dfi side only while that side is idle. The spacing
after a command follows the set under which that command issued. A new set
shortens a running refresh interval to its ``t_refi`` but never lengthens it.
The interval after a dfi reset starts with the default ``t_refi``. A dfi reset
restarts the spacing counters, so spacing to commands issued before it is not
kept. The PHY keeps the HBM's timing across its own reset.

Because a stream issues one command per PHY cycle, ``t_pim`` must be 1 while
PIM streams are started. The result of a larger value with a PIM stream is not
defined.

10.4 Read Data and Latency
--------------------------

The PHY answers each RD with one beat, in order, a fixed read latency after
the command. The read latency counts PHY cycles from the RD's launch on
``phy_cmd`` to the ``phy_rd_clk`` edge that launches its beat. The beat is
launched 100 to 550 ps after a ``phy_rd_clk`` rising edge and is captured on
the next one. The design assumes a read latency of at most 24 PHY cycles, at
which the eight channels together can fill the NoC's one read beat per core
cycle. The drain window after a reset covers a latency of up to 32 PHY cycles,
and a PHY with a longer latency is not supported.

A read holds one of the channel's six reservations from the time it leaves
the command queue until its beat is taken by the top. With a read latency of
L PHY cycles the reservation round trip is about T = 15 ns + 1.25 ns x L,
which is 45 ns at L = 24. The read rate is at most 6 / T beats per ns for one
channel and min(1, 48 / T) beats per core cycle for all eight. Above a latency
of 26 PHY cycles the eight channels no longer fill the NoC, and at 32 PHY
cycles the bound is 0.87 beats per core cycle. Refresh lowers it: each REF
stops the channel's reads for ``t_rfc``, so the sustained rate is lower by up
to ``t_rfc`` / (``t_refi`` + 1), 9% with the default set.

The all-channel bound is reached only while no beat waits for queue credits
at the dispatch head (section 8), for example with bursts of four beats sent
to the channels in turn. A burst with more beats than its channel's queue has
free entries waits at the head and holds the bursts behind it, so the rate
with long bursts is lower.

11. Ordering
============

The table below gives the outcome wherever two requests meet on one address
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Reads to one channel
     - Issued and returned in request order.
   * - WR and PIM commands to one channel
     - Issued in descriptor order, beat by beat.
   * - A read and an older queued WR or PIM to the same HBM address, with no
       fence between them
     - Free. The read may issue ahead of the WR or PIM and return the old
       data, or after it and return the new data.
   * - A read sent after the write response of a FENCE that follows a START,
       to a channel in the fence's mask
     - The read is issued after all commands of that START and returns the
       new data.
   * - Two reads of one ID at two channels
     - The second is held in the dispatch until all beats of the first have
       left on the R channel. Responses keep per-ID order.
   * - Reads of different IDs
     - Free. Their beats can interleave on the R channel.
   * - A read burst behind an earlier burst that waits at the dispatch head
     - Held until every beat of the earlier burst has been sent or answered,
       whatever the IDs, windows and channels (section 8).
   * - A read to a channel inside a stream
     - Held in the dispatch until the stream's last command has been sent,
       then sent normally.
   * - A staging write and a started replay of the same bank
     - The write waits until every descriptor of an earlier START that names
       the bank has made its last read, repeats included. The replay sends the
       old data, and the write response follows the wait.
   * - A staging read and a replay of the same bank
     - No conflict. The read is served in the free slot and returns the
       stored data.
   * - A staging read and a staging write of the same row
     - A read sent after the write response returns the new data. Otherwise
       the order is free.
   * - A configuration packet and earlier staging writes
     - The packet is processed after the earlier staging writes have reached
       their SRAMs.
   * - A FENCE, TIMING or MODE packet and an earlier START
     - The command is sent after the last command of that START.
   * - A DESCRIPTOR packet and an earlier START using the same index
     - The START runs with the old descriptor.
   * - A TIMING packet and a later read
     - The read can be issued under the old or the new set, unless it is sent
       after the response of a FENCE that follows the TIMING packet.
   * - A read and an older queued MODE or TIMING
     - The read is issued after the MRS, or under the new set.
   * - A read and an ALIGN to one channel
     - A read sent before the ALIGN is issued before its REF. A later read
       can be issued before or after the REF.
   * - Two STARTs
     - Their streams run in START order, one stream at a time.
   * - Chained descriptors with different masks
     - Separate streams. The earlier ends with its last beat marked, and the
       next starts under the start rule.
   * - A refresh due inside a stream
     - The stream ends with its last beat marked, each channel in the mask
       whose refresh is due issues its REF in the gap, and the chain continues
       as a new stream.
   * - Write responses
     - Returned in arrival order of the bursts.
   * - A request and a reset of one domain
     - As section 12 states.

The dispatch, command queue, fence, stream start and reset rules of sections
8, 9.2, 11 and 12 were model-checked in Murphi at the smallest size at which
requests collide, with one model of the messages between the units and one of
the queue's issue stage cycle by cycle. The models leave out pacing, FIFO
levels, stream errors, refresh, parity, chained descriptors with different
masks, a full ID table and a PHY that drops reads at its own reset. The
testbench covers pacing, stream errors, refresh, parity and chained
descriptors, and sees FIFO levels only through status rows 1 to 8. It also
fills the ID table. A PHY that drops reads is not tested.

12. Resets
==========

12.1 Common Rules
-----------------

Each domain has its own active-low reset: ``core_rst_n`` for the top and for
the core side of all partitions, and ``phyN_dfi_rst_n`` and ``phyN_rd_rst_n``
for channel N. Assertion and release are both synchronized, separately in each
domain that uses the reset. A reset therefore acts a few cycles of the domain
clock after its pin changes. The core clock must run for at least 16 cycles with
``core_rst_n`` low, and the PHY clocks for at least 16 of their cycles with
their resets low. Each PHY clock must also run for at least 16 of its cycles
while ``core_rst_n`` is low.

The read FIFO is reset when either of its domains is reset. The command and
write FIFOs are reset with the dfi domain, and while the core domain is in
reset the dfi side discards their entries. While a domain of a
channel is in reset, and during the drain window that follows, the channel
reports ``st_reset`` and not ``st_ready``. While a dfi domain is in reset its
``phy_cmd`` is NOP and its ``phy_wdata`` is 0. ``phy_dfi_clk_fwd`` keeps
running. No port accepts a transfer while the logic behind it is in reset.

12.2 Reset of One Domain
------------------------

The next table gives the outcome of a reset of one domain alone, in
mid-traffic. A queued read is one in the command queue, and a read at the PHY
is one that has been issued on ``phy_cmd`` and whose beat has not been
captured.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - ``core_rst_n``
     - ``phyN_dfi_rst_n``
     - ``phyN_rd_rst_n``
   * - NoC port
     - Accepts no transfer. Transactions outstanding at the reset are lost
       without a response.
     - Unaffected.
     - Unaffected.
   * - Other channels
     - All channels are reset.
     - Unaffected.
     - Unaffected.
   * - Queued reads
     - Lost.
     - Answered SLVERR in request order, after the reads at the PHY.
     - Answered SLVERR in request order, after the reads at the PHY.
   * - Reads in the command FIFO or issue stage
     - Lost. A read in the dfi issue stage still goes to the PHY.
     - Cleared with the FIFO and answered SLVERR in request order.
     - Still issued to the PHY, then treated as reads at the PHY.
   * - Reads at the PHY
     - Lost. Their beats are discarded in the drain window.
     - Keep their reservations. Beats captured from the start of the reset
       to the end of the drain window are discarded, and the reads are
       answered SLVERR at its end.
     - As for a dfi reset.
   * - Beats captured before the reset
     - Lost.
     - Not returned. The reads are answered SLVERR at the end of the drain
       window.
     - Lost with the read FIFO. The reads are answered SLVERR.
   * - New reads to the channel
     - Not accepted during the reset. Answered SLVERR during the drain window.
     - Answered SLVERR by the dispatch until ``st_reset`` falls. A read whose
       ID is still outstanding first waits at the dispatch head (section 8).
     - As for a dfi reset.
   * - Queued WR and PIM commands
     - Lost. The counts are cleared.
     - Dropped and counted.
     - Dropped and counted.
   * - WR and PIM commands in the command FIFO
     - Lost.
     - Cleared with the FIFO and not counted.
     - Dropped and not counted.
   * - Queued FENCE, TIMING and MODE commands
     - Lost.
     - Dropped and not counted. A MODE already answered OKAY is not issued,
       and software sends it again once the channel is ready.
     - As for a dfi reset.
   * - Beats in the write FIFO
     - Lost.
     - Lost and not counted.
     - Discarded and not counted.
   * - Stream
     - Ends on all channels. The sequencer is reset.
     - The channel leaves the stream and the others continue. The rest of
       the stream's commands for the channel are dropped and counted. The
       sticky stream error bit is not set.
     - As for a dfi reset.
   * - Timing set
     - All sets return to the defaults and are sent to all channels.
     - The dfi copy returns to the defaults. The stored set is sent again.
     - The stored set is sent again.
   * - Ready
     - After the drain window and the timing acknowledge.
     - After the drain window and the timing acknowledge.
     - After the drain window and the timing acknowledge.
   * - Drain window starts
     - When the core reset has ended and no read remains in the dfi issue
       stage, which a core reset does not clear.
     - When the dfi reset ends.
     - When the rd reset has ended and no read from before the reset remains
       in the command FIFO or issue stage.

A beat that is already offered on ``rt_`` when the reset reaches the
channel's core side, a few core cycles after the pin, is held there by the
port rules (section 3.4) and returned with its data and OKAY. A data beat
behind it, in the partition's check register, is answered SLVERR in its
place, and every later beat of a read from before the reset is discarded as
the table states.

A WR or PIM command leaves the partition in the same PHY cycle as its data
beat, so a command issued before any reset always carries its own beat. The
responses of a channel stay in request order through a reset, no read
returns OKAY with the data of another read, and each accepted read is answered
once, except for the transactions that a core reset loses.

12.3 Drain Window
-----------------

The drain window opens once all domains of the channel are out of reset and no
read remains in the command FIFO or the dfi issue stage. It lasts 48 core_clk
cycles, longer than 32 PHY cycles of read latency plus the capture and
crossing. From the start of the reset until the window closes, the channel
discards each beat it captures without a parity check or count and returns no
data beat. When the window closes the read FIFO is cleared, and the reads that
hold reservations are answered SLVERR, followed by the queued reads and the
reads that arrived during the reset, all in request order. ``st_reset`` falls
when the last of these answers has entered the partition's return registers,
ahead of any later beat, so no new read can be queued ahead of an older read's
error. The answers can still be offered on ``rt_`` for a few cycles after it
falls. Because the window waits for the last older read to go to the PHY, a
read delayed in the command FIFO, for example by a refresh, cannot return its
beat to a newer read.

12.4 First Access After a Reset
-------------------------------

A NoC transfer offered in the first cycle after ``core_rst_n`` rises is
accepted once the release has passed the reset synchronizer, and it is served
normally. An HBM read at that time is answered SLVERR, because all channels
are still in their drain windows. After a dfi or rd reset of channel N, a read
to channel N in the first cycle after the reset ends is answered SLVERR when
no earlier read waits at the dispatch. An earlier burst whose ID still has
reads at the channel waits at the dispatch head (section 8) and holds the
later reads, and those that leave the head after ``st_reset`` has fallen are
queued and answered OKAY. Once ``st_reset`` has fallen reads to the channel
are queued normally, and they issue after the timing set has been
acknowledged. A channel that left a stream through a reset or an error rejoins
at the next stream start.
