Reference Model
===============

1. Design
---------

The reference model (``model/psb_model.py``) computes what ``psb_top`` shows
at its NoC and PHY ports for a sequence of NoC transfers. It is written in
Python 3.11 with the standard library only, and it is used by the testbench's
case generator to write the expected results of directed tests.

The model works at transaction level. Every call is treated as complete before
the next one starts, so the testbench must wait for a write response before a
read that has to see the write, and for a read's last beat before a packet
that the read must precede. The model keeps no cycle timing. Where the
specification leaves an order free, the model returns every allowed outcome.

The model holds the staging banks, the descriptor table, the HBM timing set of
each channel, the status counters and, per channel, the ordered list of PHY
commands and the HBM memory as the PHY applies it. A replay chain is expanded
when its start packet is accepted. Beat ``i`` of pass ``p`` of a descriptor
reads row ``(start_row + i) mod 256`` and writes HBM beat address
``base + p * length + i`` on every channel in the mask, in chain order.

2. Interface
------------

The class ``PsbModel`` has the following methods. Addresses are 40-bit AXI byte
addresses and data beats are 256-bit integers.

=========================================  =============================================================
Method                                     Result
=========================================  =============================================================
``PsbModel(cmdq_depth=24)``                model with empty staging banks and the default timing set
``noc_write(addr, beats, strb, awid)``     BRESP of the burst (staging writes and packets)
``noc_read(addr, arlen, arid)``            list of ``ReadBeat(rdata, rresp, rlast)``, one per beat
``phy_commands(channel)``                  list of ``Command(opcode, addr, op, wdata)`` in queue order
``check_commands(channel, observed)``      list of error strings, empty when the observed order is legal
``hbm_memory(channel)``                    dictionary of beat address to 256-bit data for written beats
``timing(channel)``                        timing set held for the channel (``t_ccd`` to ``t_rfc``)
``settle()``                               marks a quiet point (see below)
``reset_channel(channel, domain)``         ``ResetOutcome`` for a reset of ``core``, ``dfi`` or ``rd``
``channel_ready(channel)``                 ends the recovery of one channel after a reset
``phy_fault(channel, beats=1)``            the next read beats of the channel arrive with a parity fault
``stream_error(channel)``                  the channel leaves its stream with a sticky error
=========================================  =============================================================

Both NoC calls also take the size and burst type (``awsize``, ``awburst``,
``arsize``, ``arburst``), which default to 5 and INCR. A burst that crosses a
4 KB line raises ``ValueError``.

A quiet point is a moment at which every response has arrived, the sequencer
is idle and every channel reports ready. The testbench reaches it by polling
status row 0, and the generator calls ``settle()`` at the same place.

The module also provides the following functions.

==============================================================================  ==========================================================
Function                                                                        Result
==============================================================================  ==========================================================
``phy_beat(data)``                                                              288-bit PHY beat with lane layout and even parity per byte
``check_beat(beat)``                                                            ``(data, parity_ok)``
``initial_beat(channel, addr)``                                                 HBM contents of a beat that has never been written
``staging_addr(bank, row)``, ``config_addr(row)``, ``hbm_addr(channel, beat)``  byte address of a staging row, a status row or an HBM beat
==============================================================================  ==========================================================

The packet helpers return one 256-bit configuration packet each, with the
fields in place, as the following table shows. A mask has one bit per channel.

=========================================================================================  ============================================
Helper                                                                                     Packet
=========================================================================================  ============================================
``pkt_mode(mask, value)``                                                                  MODE, an MRS to each channel after it drains
``pkt_timing(mask, t_ccd=2, t_wtr=8, t_rtw=6, t_pim=1, t_refi=3120, t_rfc=280)``           TIMING, the set held for each channel, or
                                                                                           SLVERR with no effect for a ``t_refi`` below
                                                                                           2 x ``t_rfc`` + 64
``pkt_fence(mask)``                                                                        FENCE
``pkt_descriptor(index, bank, start_row, length, mask, opcode, pim_op, base, repeat=1)``   DESCRIPTOR (``length`` and ``repeat`` 1 to 256)
``pkt_start(first, count=1)``                                                              START of a chain of ``count`` descriptors
``pkt_clear(mask)``                                                                        CLEAR of the sticky bits and counters
=========================================================================================  ============================================

3. Formats
----------

PHY lane ``k`` carries data bits ``32k+31`` to ``32k`` in bits ``36k+31`` to
``36k``, and bit ``36k+32+j`` holds the even parity of data byte ``4k+j``.

The effect of each PHY command on the HBM memory is given in the following
table. The testbench's PHY model must apply the same rules.

=======  =========  ===========================================
Command  Operation  Effect on the stored beat
=======  =========  ===========================================
WR       0x00       replaced by the data beat
PIM      0x00       replaced by the data beat
PIM      other      XOR of the stored beat and the data beat
=======  =========  ===========================================

A beat that has never been written holds, in its 32-bit word ``w``, the value
``(channel << 28) | (addr << 3) | w``. Because every beat differs, a wrong
channel or address decode shows in the read data.

4. Free outcomes
----------------

A value that is not fixed is returned as a ``Choice``, which holds a set of
allowed values and a mask of the bits that are compared.
``Choice.accepts(observed)`` and ``ReadBeat.accepts(rdata, rresp, rlast)`` test
an observed value. The data of an error beat is never compared. A BRESP or
RRESP is a ``Choice`` only for a burst that is both unmapped and of a wrong
size or burst type, which can answer SLVERR or DECERR.

A read that meets a queued WR or PIM command on its own address with no fence
between them returns the stored beat after any prefix of those commands. After
a fence or mode packet to the channel has been answered, the read returns the
data with every earlier command applied. A timing packet is not a barrier for
the host, because it is answered when stored and not when it stands in the
queues.

The PHY command order follows Architecture Plan, section 5. The rules that
``check_commands`` applies to an observed list are these:

* NOP and REF commands are removed first, because the model cannot predict
  when a refresh falls due. Refresh spacing is checked separately against
  ``t_refi`` and ``t_rfc``.
* WR, PIM and MRS commands appear exactly in the model's order, and so do RD
  commands among themselves.
* A read can issue ahead of older WR and PIM commands, but never ahead of a
  command older than a fence or mode packet, and never after a younger command.

A testbench that compares the non-read commands and the reads as two separate
ordered lists meets the first two rules and misses only the third.

In status row 0 the ready and refresh-due bits are never compared, because a
refresh can fall due between any two reads. The busy bit and the write FIFO
levels in rows 1 to 8 are compared only at a quiet point.

5. Resets and faults
--------------------

``reset_channel`` stands for the whole reset, from assertion to release. After
it, reads to the channel return SLVERR and reach no PHY until
``channel_ready`` or ``settle`` is called, which the generator does once
status row 0 shows the channel ready again. A read in the first cycle after
the reset therefore expects SLVERR, because the drain window is still running.

The outcome of each reset is given in the following table. Open means issued
since the last quiet point.

========  ======================================================  ==========================================
Domain    Open reads                                              Open WR, PIM and MRS commands
========  ======================================================  ==========================================
``dfi``   each beat OKAY with its data, or SLVERR                 any prefix issued, drop count 0 to the rest
``rd``    each beat OKAY with its data, or SLVERR                 any prefix issued, drop count 0 to the rest
``core``  completed, or no response at all                        any prefix issued, counters cleared
========  ======================================================  ==========================================

A core reset also restores the default timing set on every channel, clears
the descriptor table and leaves each staging row written since the last quiet
point holding either its old or its new data. The HBM memory is kept, since it
belongs to the PHY. ``ResetOutcome.at_risk`` lists the commands that may be
missing on the PHY, and ``check_commands`` accepts any prefix of them.

``phy_fault`` makes the next read beats of a channel return SLVERR and raise
its parity error count. ``stream_error`` sets the channel's sticky error and
treats its open WR and PIM commands like those of a reset, without counting
drops.

6. Limits
---------

The model leaves the following out. Each is checked by the testbench alone, or
not at all.

* Cycle timing, throughput, refresh and the spacing of commands under the
  timing set. The model only gives the timing set that must hold.
* The order of beats between different read IDs and the per-ID order across
  channels, which the testbench's scoreboard checks.
* Narrowing of later outcomes by earlier observed ones. A second read of one
  address may not return older data than a first read, which the model does
  not enforce.
* The exact drop count after a reset, which the model gives only as a range.
* Rewriting a descriptor of a chain that has not finished, a start of an
  unwritten descriptor, configuration packets with partial strobes, and a
  replay of a staging row with unknown contents. The model raises
  ``ValueError`` for every such input except the first, because the
  specification gives it no result.

7. Checks
---------

The unit checks in ``model/test_psb_model.py`` cover the lane layout and
parity, the address map and its error responses, staging slice strobes, replay
expansion with row wrap, the fence sequence of Design Review finding R4, read
passing and barriers in ``check_commands``, and the dfi and core resets. They
run from the repository root with ``python3 -m unittest model.test_psb_model``.
Odd parity in ``phy_beat`` or a fence that does not advance the barrier makes
them fail.
