-- ----------------------------------------------------------------------------
-- psb_messages.m : read, fence, replay and reset message model
-- ----------------------------------------------------------------------------

-- VARIANT 0 holds the rules as specified. Each other value breaks one rule on
-- purpose and must produce a counterexample (see model.mk).
--   1  drain window starts at reset release, ignoring older reads not yet issued
--   2  reads flushed from the queue are answered before reads at the PHY
--   3  dispatch answers a read to a channel in reset at once
--   4  a fence is queued without waiting for earlier started streams
--   5  the sequencer samples ready without waiting for the read lane to land
--   6  a staging write does not wait for a started replay of its bank
--   7  the timing acknowledge waits for an empty command FIFO
--   8  the dispatch does not hold an ID outstanding at another channel

const
  VARIANT:  0;

  CHANNELS: 2;
  IDS:      2;
  SLOTS:    2;
  QUEUE:    3;
  RESERVE:  2;
  CMDFIFO:  1;
  PHYDEPTH: 3;

  READS:    2;
  LONGEST:  2;
  STAGES:   1;
  STARTS:   1;
  FENCES:   1;
  RESETS:   1;

type
  chan_t:  scalarset(CHANNELS);
  id_t:    scalarset(IDS);
  slot_t:  scalarset(SLOTS);
  beat_t:  0..1;
  len_t:   1..2;
  ver_t:   0..STAGES+1;

  kind_t:  enum { CMD_RD, CMD_PIM, CMD_FENCE };
  drain_t: enum { LIVE, WAITING, WINDOW };
  seq_t:   enum { IDLE, HOLD, RUN };
  pkt_t:   enum { PKT_STAGE, PKT_START, PKT_FENCE };

  -- Queue and FIFO entry, with the ghost tag (slot, beat) of a read
  cmd_t: record
    kind:  kind_t;
    slot:  slot_t;
    beat:  beat_t;
    id:    id_t;
    last:  boolean;
    addr:  beat_t;
    ver:   ver_t;
  end;

  tag_t: record
    slot:  slot_t;
    beat:  beat_t;
    id:    id_t;
    last:  boolean;
  end;

  data_t: record
    slot:   slot_t;
    beat:   beat_t;
    ver:    ver_t;
    old:    boolean;
    orphan: boolean;
  end;

  channel_t: record
    lane:        cmd_t;
    lane_busy:   boolean;
    queue:       array [0..QUEUE-1] of cmd_t;
    qn:          0..QUEUE;
    cfifo:       array [0..CMDFIFO-1] of cmd_t;
    cfn:         0..CMDFIFO;
    issue:       cmd_t;
    issue_busy:  boolean;
    issue_orphan: boolean;
    phy:         array [0..PHYDEPTH-1] of data_t;
    pn:          0..PHYDEPTH;
    rfifo:       array [0..RESERVE-1] of data_t;
    rn:          0..RESERVE;
    tags:        array [0..RESERVE-1] of tag_t;
    tn:          0..RESERVE;
    doomed:      0..RESERVE;
    errs:        array [0..QUEUE-1] of tag_t;
    en:          0..QUEUE;
    rst_dfi:     boolean;
    rst_rd:      boolean;
    drain:       drain_t;
    timing_ok:   boolean;
    hold:        boolean;
    mem:         array [beat_t] of ver_t;
  end;

  read_t: record
    busy:    boolean;
    id:      id_t;
    chan:    chan_t;
    addr:    beat_t;
    len:     len_t;
    sent:    0..2;
    got:     0..2;
    minver:  array [beat_t] of ver_t;
  end;

  idq_t: record
    list: array [0..SLOTS-1] of slot_t;
    n:    0..SLOTS;
  end;

  idtab_t: record
    chan:  chan_t;
    count: 0..4;
  end;

var
  ch:        array [chan_t] of channel_t;

  -- Host and AXI
  rd:        array [slot_t] of read_t;
  idq:       array [id_t] of idq_t;
  ar:        slot_t;
  ar_busy:   boolean;
  wr_busy:   boolean;
  wr_kind:   pkt_t;
  wr_mask:   array [chan_t] of boolean;

  -- Dispatch
  idtab:     array [id_t] of idtab_t;

  -- Replay sequencer and staging bank
  seq:       seq_t;
  seq_mask:  array [chan_t] of boolean;
  seq_beat:  beat_t;
  seq_ver:   ver_t;
  bank:      ver_t;

  -- Ghost state and budgets
  streamver: array [chan_t] of ver_t;
  known:     array [chan_t] of ver_t;
  unsure:    array [chan_t] of boolean;
  reads:     0..READS;
  stages:    0..STAGES;
  starts:    0..STARTS;
  fences:    0..FENCES;
  resets:    0..RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function st_reset(c: chan_t): boolean;
begin
  return ch[c].rst_dfi | ch[c].rst_rd | ch[c].drain != LIVE
       | ch[c].doomed > 0 | ch[c].en > 0;
end;

function ready(c: chan_t): boolean;
begin
  return ch[c].qn = 0 & ch[c].cfn = 0 & !ch[c].issue_busy
       & ch[c].timing_ok & !st_reset(c);
end;

procedure queue_remove(c: chan_t; i: 0..QUEUE-1);
begin
  for j := 0 to QUEUE-2 do
    if j >= i & j + 1 < ch[c].qn then
      ch[c].queue[j] := ch[c].queue[j+1];
    endif;
  endfor;
  undefine ch[c].queue[ch[c].qn-1];
  ch[c].qn := ch[c].qn - 1;
end;

procedure cfifo_pop(c: chan_t);
begin
  for j := 0 to CMDFIFO-1 do
    if j + 1 < ch[c].cfn then
      ch[c].cfifo[j] := ch[c].cfifo[j+1];
    endif;
  endfor;
  undefine ch[c].cfifo[ch[c].cfn-1];
  ch[c].cfn := ch[c].cfn - 1;
end;

procedure phy_pop(c: chan_t);
begin
  for j := 0 to PHYDEPTH-2 do
    if j + 1 < ch[c].pn then
      ch[c].phy[j] := ch[c].phy[j+1];
    endif;
  endfor;
  undefine ch[c].phy[ch[c].pn-1];
  ch[c].pn := ch[c].pn - 1;
end;

procedure rfifo_pop(c: chan_t);
begin
  for j := 0 to RESERVE-2 do
    if j + 1 < ch[c].rn then
      ch[c].rfifo[j] := ch[c].rfifo[j+1];
    endif;
  endfor;
  undefine ch[c].rfifo[ch[c].rn-1];
  ch[c].rn := ch[c].rn - 1;
end;

procedure tags_pop(c: chan_t);
begin
  for j := 0 to RESERVE-2 do
    if j + 1 < ch[c].tn then
      ch[c].tags[j] := ch[c].tags[j+1];
    endif;
  endfor;
  undefine ch[c].tags[ch[c].tn-1];
  ch[c].tn := ch[c].tn - 1;
end;

procedure errs_pop(c: chan_t);
begin
  for j := 0 to QUEUE-2 do
    if j + 1 < ch[c].en then
      ch[c].errs[j] := ch[c].errs[j+1];
    endif;
  endfor;
  undefine ch[c].errs[ch[c].en-1];
  ch[c].en := ch[c].en - 1;
end;

procedure errs_push(c: chan_t; e: cmd_t);
begin
  assert ch[c].en < QUEUE "error list overflow";
  ch[c].errs[ch[c].en].slot := e.slot;
  ch[c].errs[ch[c].en].beat := e.beat;
  ch[c].errs[ch[c].en].id   := e.id;
  ch[c].errs[ch[c].en].last := e.last;
  ch[c].en := ch[c].en + 1;
end;

-- Host side of the R channel with the order, ownership and data checks
procedure deliver(s: slot_t; b: beat_t; id: id_t; last: boolean;
                  err: boolean; v: ver_t);
begin
  assert rd[s].busy "response to a read that is not outstanding";
  assert rd[s].id = id "response carries the wrong ID";
  assert idq[id].n > 0 & idq[id].list[0] = s "per-ID read order broken";
  assert rd[s].got = b "beats of one burst out of order";
  assert last = (b = rd[s].len - 1) "RLAST not on the last beat";
  if !err & !unsure[rd[s].chan] then
    assert v >= rd[s].minver[b] "read after a fence returned old data";
  endif;

  rd[s].got := rd[s].got + 1;
  if rd[s].got = rd[s].len then
    undefine rd[s];
    rd[s].busy := false;
    for j := 0 to SLOTS-2 do
      if j + 1 < idq[id].n then
        idq[id].list[j] := idq[id].list[j+1];
      endif;
    endfor;
    undefine idq[id].list[idq[id].n-1];
    idq[id].n := idq[id].n - 1;
  endif;
end;

procedure retire(id: id_t);
begin
  idtab[id].count := idtab[id].count - 1;
  if idtab[id].count = 0 then
    undefine idtab[id].chan;
  endif;
end;

-- Reset of one partition domain: queued reads become errors, PIM and fences drop
procedure flush_queue(c: chan_t);
begin
  for i := 0 to QUEUE-1 do
    if i < ch[c].qn then
      if ch[c].queue[i].kind = CMD_RD then
        errs_push(c, ch[c].queue[i]);
      endif;
    endif;
  endfor;
  undefine ch[c].queue;
  ch[c].qn := 0;
  ch[c].doomed := ch[c].tn;
  ch[c].drain := WAITING;
  unsure[c] := true;
end;

function can_dispatch(): boolean;
var s: slot_t; c: chan_t; id: id_t;
begin
  if !ar_busy then return false; endif;
  s := ar;
  c := rd[s].chan;
  id := rd[s].id;
  if st_reset(c) then
    return VARIANT = 3 | idtab[id].count = 0;
  endif;
  if idtab[id].count > 0 & VARIANT != 8 then
    if idtab[id].chan != c then return false; endif;
  endif;
  if ch[c].hold then return false; endif;
  return !ch[c].lane_busy & ch[c].qn < QUEUE;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset done"
begin
  undefine ch;
  for c: chan_t do
    ch[c].lane_busy := false;
    ch[c].qn := 0;
    ch[c].cfn := 0;
    ch[c].issue_busy := false;
    ch[c].issue_orphan := false;
    ch[c].pn := 0;
    ch[c].rn := 0;
    ch[c].tn := 0;
    ch[c].doomed := 0;
    ch[c].en := 0;
    ch[c].rst_dfi := false;
    ch[c].rst_rd := false;
    ch[c].drain := LIVE;
    ch[c].timing_ok := true;
    ch[c].hold := false;
    for a: beat_t do ch[c].mem[a] := 0; endfor;
    streamver[c] := 0;
    known[c] := 0;
    unsure[c] := false;
  endfor;

  undefine rd;
  for s: slot_t do rd[s].busy := false; endfor;
  undefine idq;
  for i: id_t do idq[i].n := 0; endfor;
  undefine idtab;
  for i: id_t do idtab[i].count := 0; endfor;
  undefine ar;
  ar_busy := false;
  wr_busy := false;
  undefine wr_kind;
  undefine wr_mask;

  seq := IDLE;
  undefine seq_mask;
  undefine seq_beat;
  undefine seq_ver;

  -- Memory starts at 0 and the bank at 1, so the first replay writes new data
  bank := 1;

  reads := 0;
  stages := 0;
  starts := 0;
  fences := 0;
  resets := 0;
end;

-- ============================================================================
-- Host requests
-- ============================================================================

ruleset s: slot_t; id: id_t; c: chan_t; len: len_t; a: beat_t do
  rule "host read"
    !rd[s].busy & !ar_busy & reads < READS & len <= LONGEST & (len = 1 | a = 0)
  ==>
  begin
    rd[s].busy := true;
    rd[s].id := id;
    rd[s].chan := c;
    rd[s].addr := a;
    rd[s].len := len;
    rd[s].sent := 0;
    rd[s].got := 0;
    for b: beat_t do
      if b < len then
        rd[s].minver[b] := known[c];
      endif;
    endfor;
    idq[id].list[idq[id].n] := s;
    idq[id].n := idq[id].n + 1;
    ar := s;
    ar_busy := true;
    reads := reads + 1;
  end;
end;

rule "host staging write"
  !wr_busy & stages < STAGES
==>
begin
  wr_busy := true;
  wr_kind := PKT_STAGE;
  stages := stages + 1;
end;

-- Mask of channel c alone, or of both channels
ruleset c: chan_t; both: boolean do
  rule "host start packet"
    !wr_busy & starts < STARTS
  ==>
  begin
    wr_busy := true;
    wr_kind := PKT_START;
    for d: chan_t do wr_mask[d] := both | d = c; endfor;
    starts := starts + 1;
  end;

  rule "host fence packet"
    !wr_busy & fences < FENCES
  ==>
  begin
    wr_busy := true;
    wr_kind := PKT_FENCE;
    for d: chan_t do wr_mask[d] := both | d = c; endfor;
    fences := fences + 1;
  end;
end;

-- ============================================================================
-- Configuration packets, in arrival order
-- ============================================================================

rule "staging write lands"
  wr_busy & wr_kind = PKT_STAGE & (seq = IDLE | VARIANT = 6)
==>
begin
  bank := bank + 1;
  wr_busy := false;
  undefine wr_kind;
end;

rule "start accepted"
  wr_busy & wr_kind = PKT_START & seq = IDLE
==>
begin
  seq := HOLD;
  seq_mask := wr_mask;
  seq_ver := bank;
  for c: chan_t do
    if wr_mask[c] then
      ch[c].hold := true;
      streamver[c] := bank;
    endif;
  endfor;
  wr_busy := false;
  undefine wr_kind;
  undefine wr_mask;
end;

rule "fence queued"
  wr_busy & wr_kind = PKT_FENCE & (seq = IDLE | VARIANT = 4)
  & forall c: chan_t do
      !wr_mask[c] | (!st_reset(c) & !ch[c].lane_busy & ch[c].qn < QUEUE)
    end
==>
begin
  for c: chan_t do
    if wr_mask[c] then
      ch[c].queue[ch[c].qn].kind := CMD_FENCE;
      ch[c].qn := ch[c].qn + 1;
      known[c] := streamver[c];
    endif;
  endfor;
  wr_busy := false;
  undefine wr_kind;
  undefine wr_mask;
end;

-- ============================================================================
-- Dispatch of reads
-- ============================================================================

rule "dispatch beat"
  can_dispatch()
==>
var s: slot_t; c: chan_t; id: id_t; b: beat_t; last: boolean;
begin
  s := ar;
  c := rd[s].chan;
  id := rd[s].id;
  b := rd[s].sent;
  last := b = rd[s].len - 1;

  rd[s].sent := rd[s].sent + 1;
  if rd[s].sent = rd[s].len then
    ar_busy := false;
    undefine ar;
  endif;

  if st_reset(c) then
    deliver(s, b, id, last, true, 0);
  else
    ch[c].lane.kind := CMD_RD;
    ch[c].lane.slot := s;
    ch[c].lane.beat := b;
    ch[c].lane.id := id;
    ch[c].lane.last := last;
    ch[c].lane.addr := rd[s].addr + b;
    ch[c].lane_busy := true;
    idtab[id].chan := c;
    idtab[id].count := idtab[id].count + 1;
  endif;
end;

-- ============================================================================
-- Replay sequencer
-- ============================================================================

rule "stream start"
  seq = HOLD
  & forall c: chan_t do
      !seq_mask[c] | (ready(c) & (!ch[c].lane_busy | VARIANT = 5))
    end
==>
begin
  seq := RUN;
  seq_beat := 0;
end;

rule "stream beat"
  seq = RUN
==>
begin
  assert bank = seq_ver "replay sent data written after its start";
  for c: chan_t do
    if seq_mask[c] then
      if st_reset(c) then
        unsure[c] := true;
      else
        assert ch[c].qn < QUEUE "stream command finds the queue full";
        ch[c].queue[ch[c].qn].kind := CMD_PIM;
        ch[c].queue[ch[c].qn].addr := seq_beat;
        ch[c].queue[ch[c].qn].ver := bank;
        ch[c].qn := ch[c].qn + 1;
      endif;
    endif;
  endfor;

  if seq_beat = 1 then
    seq := IDLE;
    for c: chan_t do ch[c].hold := false; endfor;
    undefine seq_mask;
    undefine seq_beat;
    undefine seq_ver;
  else
    seq_beat := 1;
  endif;
end;

-- ============================================================================
-- Channel partition
-- ============================================================================

ruleset c: chan_t do

  -- Read lane into the queue
  rule "read lands"
    ch[c].lane_busy
  ==>
  begin
    if st_reset(c) then
      errs_push(c, ch[c].lane);
    else
      assert !(seq = RUN & seq_mask[c]) "read entered a streaming channel";
      assert ch[c].qn < QUEUE "read finds the queue full";
      ch[c].queue[ch[c].qn] := ch[c].lane;
      ch[c].qn := ch[c].qn + 1;
    endif;
    undefine ch[c].lane;
    ch[c].lane_busy := false;
  end;

  -- Queue to command FIFO
  ruleset i: 0..QUEUE-1 do
    rule "queue read leaves"
      i < ch[c].qn & !st_reset(c)
      & ch[c].queue[i].kind = CMD_RD
      & ch[c].tn < RESERVE & ch[c].cfn < CMDFIFO
      & forall j: 0..QUEUE-1 do
          j >= i | ch[c].queue[j].kind = CMD_PIM
        end
    ==>
    begin
      ch[c].tags[ch[c].tn].slot := ch[c].queue[i].slot;
      ch[c].tags[ch[c].tn].beat := ch[c].queue[i].beat;
      ch[c].tags[ch[c].tn].id   := ch[c].queue[i].id;
      ch[c].tags[ch[c].tn].last := ch[c].queue[i].last;
      ch[c].tn := ch[c].tn + 1;
      ch[c].cfifo[ch[c].cfn] := ch[c].queue[i];
      ch[c].cfn := ch[c].cfn + 1;
      queue_remove(c, i);
    end;
  end;

  rule "queue head leaves"
    ch[c].qn > 0 & !st_reset(c) & ch[c].queue[0].kind != CMD_RD
    & (ch[c].queue[0].kind = CMD_FENCE | ch[c].cfn < CMDFIFO)
  ==>
  begin
    if ch[c].queue[0].kind = CMD_PIM then
      ch[c].cfifo[ch[c].cfn] := ch[c].queue[0];
      ch[c].cfn := ch[c].cfn + 1;
    endif;
    queue_remove(c, 0);
  end;

  -- dfi side
  rule "command to issue stage"
    ch[c].cfn > 0 & !ch[c].issue_busy & ch[c].timing_ok & !ch[c].rst_dfi
  ==>
  begin
    ch[c].issue := ch[c].cfifo[0];
    ch[c].issue_busy := true;
    ch[c].issue_orphan := false;
    cfifo_pop(c);
  end;

  rule "command to PHY"
    ch[c].issue_busy & !ch[c].rst_dfi
  ==>
  begin
    if ch[c].issue.kind = CMD_RD then
      assert ch[c].pn < PHYDEPTH "more reads at the PHY than reservations";
      ch[c].phy[ch[c].pn].slot := ch[c].issue.slot;
      ch[c].phy[ch[c].pn].beat := ch[c].issue.beat;
      ch[c].phy[ch[c].pn].ver := ch[c].mem[ch[c].issue.addr];
      ch[c].phy[ch[c].pn].old := false;
      ch[c].phy[ch[c].pn].orphan := ch[c].issue_orphan;
      ch[c].pn := ch[c].pn + 1;
    else
      ch[c].mem[ch[c].issue.addr] := ch[c].issue.ver;
    endif;
    undefine ch[c].issue;
    ch[c].issue_busy := false;
    ch[c].issue_orphan := false;
  end;

  rule "timing set acknowledged"
    !ch[c].timing_ok & !ch[c].rst_dfi & !ch[c].issue_busy
    & (VARIANT != 7 | ch[c].cfn = 0)
  ==>
  begin
    ch[c].timing_ok := true;
  end;

  -- rd side
  rule "read beat captured"
    ch[c].pn > 0
  ==>
  begin
    if !ch[c].rst_rd & !ch[c].rst_dfi & ch[c].drain = LIVE then
      assert ch[c].rn < RESERVE "read FIFO overflow";
      ch[c].rfifo[ch[c].rn] := ch[c].phy[0];
      ch[c].rfifo[ch[c].rn].old := false;
      ch[c].rn := ch[c].rn + 1;
    endif;
    phy_pop(c);
  end;

  -- Drain window after a reset of one domain
  rule "drain window opens"
    ch[c].drain = WAITING & !ch[c].rst_dfi & !ch[c].rst_rd
    & (VARIANT = 1 | (ch[c].cfn = 0 & !ch[c].issue_busy))
  ==>
  begin
    for j := 0 to PHYDEPTH-1 do
      if j < ch[c].pn then
        ch[c].phy[j].old := true;
      endif;
    endfor;
    ch[c].drain := WINDOW;
  end;

  rule "drain window closes"
    ch[c].drain = WINDOW
    & forall j: 0..PHYDEPTH-1 do j >= ch[c].pn | !ch[c].phy[j].old end
  ==>
  begin
    undefine ch[c].rfifo;
    ch[c].rn := 0;
    ch[c].drain := LIVE;
  end;

  -- Return to the NoC in command order
  rule "read beat returned"
    ch[c].tn > 0 & ch[c].doomed = 0 & ch[c].rn > 0
    & ch[c].drain = LIVE & !ch[c].rst_dfi & !ch[c].rst_rd
  ==>
  var t: tag_t; d: data_t;
  begin
    t := ch[c].tags[0];
    d := ch[c].rfifo[0];
    assert !d.orphan & d.slot = t.slot & d.beat = t.beat
      "read beat delivered to another read";
    tags_pop(c);
    rfifo_pop(c);
    retire(t.id);
    deliver(t.slot, t.beat, t.id, t.last, false, d.ver);
  end;

  rule "drained read answered with SLVERR"
    ch[c].tn > 0 & ch[c].doomed > 0 & ch[c].drain = LIVE
    & !ch[c].rst_dfi & !ch[c].rst_rd
  ==>
  var t: tag_t;
  begin
    t := ch[c].tags[0];
    tags_pop(c);
    ch[c].doomed := ch[c].doomed - 1;
    retire(t.id);
    deliver(t.slot, t.beat, t.id, t.last, true, 0);
  end;

  rule "queued read answered with SLVERR"
    ch[c].en > 0 & (ch[c].tn = 0 | VARIANT = 2)
  ==>
  var t: tag_t;
  begin
    t := ch[c].errs[0];
    errs_pop(c);
    retire(t.id);
    deliver(t.slot, t.beat, t.id, t.last, true, 0);
  end;

  -- Resets of one partition domain
  rule "dfi reset asserted"
    !ch[c].rst_dfi & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    ch[c].rst_dfi := true;
    flush_queue(c);
    undefine ch[c].cfifo;
    ch[c].cfn := 0;
    undefine ch[c].issue;
    ch[c].issue_busy := false;
    ch[c].issue_orphan := false;
    ch[c].timing_ok := false;
  end;

  rule "dfi reset released"
    ch[c].rst_dfi
  ==>
  begin
    ch[c].rst_dfi := false;
  end;

  rule "rd reset asserted"
    !ch[c].rst_rd & resets < RESETS
  ==>
  begin
    resets := resets + 1;
    ch[c].rst_rd := true;
    flush_queue(c);
    undefine ch[c].rfifo;
    ch[c].rn := 0;
  end;

  rule "rd reset released"
    ch[c].rst_rd
  ==>
  begin
    ch[c].rst_rd := false;
  end;

end;

-- core_rst_n is one port, so it clears the top and every partition core side.
-- It is a single step because no port accepts a transfer while it is asserted.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for c: chan_t do
    undefine ch[c].lane;
    ch[c].lane_busy := false;
    undefine ch[c].queue;
    ch[c].qn := 0;
    undefine ch[c].cfifo;
    ch[c].cfn := 0;
    ch[c].issue_orphan := ch[c].issue_busy;
    for j := 0 to PHYDEPTH-1 do
      if j < ch[c].pn then
        ch[c].phy[j].orphan := true;
      endif;
    endfor;
    undefine ch[c].rfifo;
    ch[c].rn := 0;
    undefine ch[c].tags;
    ch[c].tn := 0;
    ch[c].doomed := 0;
    undefine ch[c].errs;
    ch[c].en := 0;
    ch[c].drain := WAITING;
    ch[c].timing_ok := false;
    ch[c].hold := false;
    unsure[c] := true;
  endfor;

  undefine rd;
  for s: slot_t do rd[s].busy := false; endfor;
  undefine idq;
  for i: id_t do idq[i].n := 0; endfor;
  undefine idtab;
  for i: id_t do idtab[i].count := 0; endfor;
  undefine ar;
  ar_busy := false;
  wr_busy := false;
  undefine wr_kind;
  undefine wr_mask;
  seq := IDLE;
  undefine seq_mask;
  undefine seq_beat;
  undefine seq_ver;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- One combined goal keeps the liveness pass short
liveness "every read, packet and stream completes"
  !wr_busy & seq = IDLE & forall s: slot_t do !rd[s].busy end;

invariant "reservations cover the read FIFO"
  forall c: chan_t do ch[c].rn <= ch[c].tn | ch[c].doomed > 0 end;
