Pyrope-PSB Model Check of Ordering, Fence and Reset Rules
=========================================================

1. Models
=========

The ordering, fence, replay and reset rules of the Interface Specification
(sections 8, 9, 11 and 12) are checked in two Murphi models before the command
queue RTL is written. Both are explicit-state models at the smallest size at
which requests collide, checked with rumur. ``make model`` generates the C
verifier of every run, compiles it with ``-O2 -mcx16`` and runs it on two
threads under a limit of five minutes. Its output is placed in
``build/model/``.

The two models are listed in the following table.

==================================  ================================================================
Model                               Content
==================================  ================================================================
``model/murphi/psb_messages.m``     host reads and packets, dispatch with its ID table, read hold,
                                    replay sequencer, per-channel queue, command FIFO, dfi issue
                                    stage, PHY, read FIFO, return path, resets of each domain
``model/murphi/psb_issue.m``        issue stage of one command queue, cycle by cycle: queue table,
                                    select register, reservation counter and command FIFO
==================================  ================================================================

In the messages model every unit is a set of rules that consume and produce
messages, and any interleaving of them is explored. A message that a state
does not expect stops the run with an error. Every read carries a ghost tag
(its burst and beat) from the AXI request to the R channel, and every PHY
beat carries the tag of the command that caused it. In the issue model one
rule is one core cycle. Its inputs are a new bus command, a command FIFO pop by
the dfi side, a read beat pop and the timing acknowledge, in every combination.

2. Sizes
========

The sizes below are those of the committed models. The queue of the messages
model holds a two-beat stream and one read. Its read FIFO and command FIFO are
cut to two entries and one, the least depths at which a read can wait for a
reservation and a command can wait for the dfi side.

==========================  ============  ==========  =========
Quantity                    Messages      Issue       Design
==========================  ============  ==========  =========
Channels                    2             1           8
ARIDs                       2             none        256
Outstanding bursts          2             none        16 IDs
Beats per burst             1 or 2        none        1 to 256
Command queue entries       3             4           24
Read FIFO reservations      2             2           6
Command FIFO entries        1             2           6
dfi issue stage             1             none        1
Stream beats                2             none        1 to 256
Staging banks               1             none        4
Requests per run            see below     6           unbounded
==========================  ============  ==========  =========

The messages model is run at three budgets, because a run with all events
together (and a command FIFO of two) explored 14 million states without
finishing in five minutes. The budgets are given in the next table.

====================  =============  =========  ============  ======================
Run                   Read bursts    Resets     Packets       Burst length
====================  =============  =========  ============  ======================
``messages_resets``   2              1          none          1 or 2
``messages_packets``  2              none       one each      1
``messages_mixed``    1              1          one each      1
====================  =============  =========  ============  ======================

One each means one staging write, one START and one FENCE, in any order, with
a mask of one channel or both. The one reset is any of ``core_rst_n``, a dfi
reset or an rd reset, asserted at any point.

3. Properties
=============

The properties that are checked are listed in the following table.

=====================  ==========================================================================
Property               Check
=====================  ==========================================================================
Ownership              a beat taken from the read FIFO carries the tag of the oldest reserved read,
                       and no beat of a read issued before ``core_rst_n`` is ever returned
Data                   a read requested after a FENCE write response returns the data of every
                       stream started before the fence, and a replay sends the bank data as it
                       was when the START was processed
Order                  beats of one ARID return in request order, beats of a burst in order,
                       RLAST exactly on the last beat, and in the issue model every command
                       completes after every older one, except a read after an older PIM or WR
                       with no barrier between them
Hold                   no read enters the queue of a channel between the first and last command
                       of its stream
Capacity               no queue, command FIFO or read FIFO is written when full, and the read
                       FIFO never holds more beats than reservations
Progress               from every reachable state, a state can be reached in which every read is
                       answered, every packet has its write response and the sequencer is idle
=====================  ==========================================================================

A read against a queued PIM or WR on one address with no fence between them
may return old or new data, so the data check applies only to reads ordered by
a fence. After a reset the dropped commands leave the memory undefined, so a
channel that has been reset is checked for ownership and order only.

4. Results
==========

The runs of ``make model`` gave the following results. Each run that breaks a
rule on purpose must fail, and ``make model`` fails if it passes.

===================================  ========  ============  ========  =========================================================
Run                                  Expected        States  Time (s)  Error found
===================================  ========  ============  ========  =========================================================
``messages_resets``                  pass            59,689         5  none
``messages_packets``                 pass         1,545,278       111  none
``messages_mixed``                   pass         1,058,311        66  none
``issue``                            pass           296,131        12  none
``messages_drain_early``             fail             7,546         1  invariant: reservations cover the read FIFO
``messages_errors_early``            fail             2,605         0  per-ID read order broken
``messages_dispatch_error_early``    fail               174         0  per-ID read order broken
``messages_fence_early``             fail           153,932         2  read after a fence returned old data
``messages_sample_early``            fail             1,464         0  read entered a streaming channel
``messages_staging_early``           fail             3,684         0  replay sent data written after its start
``messages_timing_waits_fifo``       fail            59,689         5  liveness: every read, packet and stream completes
``messages_no_id_wait``              fail             2,147         0  per-ID read order broken
``issue_reserve_at_push``            fail             3,313         1  reservations exceed the read FIFO
``issue_timing_no_ack``              fail            13,990         0  command completed ahead of an older barrier
``issue_pim_passes_read``            fail            79,051         1  command completed ahead of an older one it may not pass
===================================  ========  ============  ========  =========================================================

A failing run stops at its first error, and with two threads the number of
states explored before it differs from run to run. Each broken rule is
described in section 6 with its counterexample.

5. Decisions
============

The models settled the following points, which the plan and the design review
leave open. The Interface Specification states each of them as a rule.

The dispatch answers a read to a channel with ``st_reset`` set only when no
read of the same ARID is outstanding. Until then the burst waits at the head of
the read dispatch. A burst can therefore return OKAY and SLVERR beats mixed,
with RLAST on its last beat.

The read hold of a stream starts when the sequencer accepts the START and ends
when the stream's last command has been written to the queues. The sequencer
samples ``st_ready`` only after every read sent before the hold has landed in
its queue and the status path has carried that queue's state.

A FENCE is processed only when the sequencer has no accepted, waiting or
running stream. It is then written to all targeted queues in one bus word, and
its write response follows. A FENCE to a channel with ``st_reset`` set waits
until it clears, so no fence is dropped by a reset. A staging write waits until
every started stream that names its bank has read its last beat.

In the command queue a PIM or WR entry leaves only as the oldest entry, even
when an older read is stalled for a reservation. The reservation counter is
raised in the cycle in which the read is selected from the table. A TIMING
entry leaves when it is the oldest entry and the select register and command
FIFO are empty, and every later entry waits for its acknowledge. A MODE entry
leaves under the same conditions and also waits until no read is at the PHY.

At the assertion of a dfi or rd reset, the queued reads move in order to an
error list, and queued PIM, WR and fence entries are dropped. Reads that left
the queue earlier keep their reservations. A read that reaches the channel
while ``st_reset`` is set joins the error list. From the assertion until the
drain window closes, every captured beat is discarded and no data beat of the
channel is returned, including beats already in the read FIFO at a dfi reset.

The drain window opens when every domain of the channel is out of reset and
the command FIFO and the dfi issue stage hold no command. It closes 48 core
cycles later and clears the read FIFO. The reads that left the queue before the
reset are then answered with SLVERR in command order, then the reads of the
error list. ``st_reset`` stays set until the error list is empty, so that no new
read can be queued ahead of an older read's error. Note that ``core_rst_n``
does not reset the dfi issue stage, so a read held there still reaches the PHY
after a core reset.

After a core or dfi reset, the dfi side applies the resent timing set when its
issue stage is empty, whatever the command FIFO holds, and the issue stage takes
no command from the command FIFO before the acknowledge.

6. Broken Rules and Tests
=========================

Each run in the following table breaks one rule and must fail. Its
counterexample is written as a test sequence in ``tests/cases/``.

===================================  ====================================================  ====================================
Run                                  Broken rule and counterexample                        Test
===================================  ====================================================  ====================================
``messages_drain_early``             drain window opened at reset release while a read     ``murphi_drain_early.txt``
                                     was in the issue stage, whose beat then arrived
                                     after the window with no reservation behind it
``messages_errors_early``            queued reads answered before reads at the PHY, so     ``murphi_errors_early.txt``
                                     an SLVERR overtook an older beat of the same ARID
``messages_dispatch_error_early``    dispatch SLVERR returned at once, ahead of an older   ``murphi_dispatch_error_early.txt``
                                     read of the same ARID at the other channel
``messages_fence_early``             fence queued before a waiting stream started, so a    ``murphi_fence_early.txt``
                                     read after the fence returned old data (review R4)
``messages_sample_early``            ready sampled with a read on the lane, which then     ``murphi_sample_early.txt``
                                     landed in a streaming channel (review R2)
``messages_staging_early``           staging write applied during a started replay of its  ``murphi_staging_early.txt``
                                     bank, so the second beat carried new data
``messages_timing_waits_fifo``       timing acknowledge waited for an empty command FIFO   ``murphi_timing_waits_fifo.txt``
                                     that waited for the acknowledge (deadlock)
``messages_no_id_wait``              a read sent to a second channel while its ARID was    ``murphi_no_id_wait.txt``
                                     outstanding at the first, which a reset then let
                                     return first
``issue_reserve_at_push``            reservation counted at the command FIFO, so two       ``murphi_reserve_at_push.txt``
                                     reads in consecutive cycles took one free entry
``issue_timing_no_ack``              a read behind TIMING issued before the acknowledge    ``murphi_timing_no_ack.txt``
``issue_pim_passes_read``            a PIM passed an older read stalled for a reservation  ``murphi_pim_passes_read.txt``
===================================  ====================================================  ====================================

Note that a PIM or WR entry can never be younger than a queued read when seen
from the ports of ``psb_top``, because a stream starts only with an empty
queue. The last test is therefore a unit test of ``psb_cmd_queue``.

7. Limits
=========

The models leave out stream pacing, write FIFO levels, stream underflow and
overflow errors, refresh, parity, the lockstep first-beat edge, chained
descriptors with different masks, TIMING and MODE packets in the messages
model (the issue model has both), a full ID table and a PHY that drops reads at
its own reset. Time is abstracted in three places. The drain window closes only
when every read issued before it opened has returned, which a window longer
than the longest read latency ensures. The hold lasts until every read sent
before it has landed. A write command and its beat travel as one entry, as the
rule that they leave the partition in one PHY cycle ensures. The liveness
check is of the form that a quiet state can always be reached, so it finds
deadlocks and livelocks that no fair schedule escapes, but not starvation under
an unfair schedule. Both models carry a beat from the partition's return
register, or an answer from the dispatch, to the R channel in one step, so the
return chain with its hops, root and local buffer (Design Plan, section 2.4)
lies outside them, and so does the count of the dispatch's own answers in the
ID table until the root picks them.
