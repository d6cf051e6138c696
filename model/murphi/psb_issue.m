-- ----------------------------------------------------------------------------
-- psb_issue.m : command queue issue stage, cycle by cycle
-- ----------------------------------------------------------------------------

-- VARIANT 0 holds the issue rules as specified. Each other value breaks one
-- rule on purpose and must produce a counterexample (see model.mk).
--   1  the read reservation is counted when the read enters the command FIFO
--   2  later entries do not wait for the timing acknowledge
--   3  a PIM entry may pass an older read that waits for a reservation

const
  VARIANT:  0;

  DEPTH:    4;
  RESERVE:  2;
  CMDFIFO:  2;
  COMMANDS: 6;

type
  seq_t:   0..COMMANDS-1;
  pos_t:   0..DEPTH-1;
  kind_t:  enum { RD, PIM, FENCE, TIMING, MODE };
  choice_t: -1..DEPTH-1;

  entry_t: record
    kind: kind_t;
    seq:  seq_t;
  end;

var
  -- Queue table in age order, oldest at 0
  table:     array [pos_t] of entry_t;
  count:     0..DEPTH;

  -- Select register between the table and the command FIFO
  pick:      entry_t;
  pick_busy: boolean;

  reserved:  0..RESERVE;
  cfifo:     array [0..CMDFIFO-1] of entry_t;
  cfn:       0..CMDFIFO;
  timing:    boolean;
  timing_seq: seq_t;
  at_phy:    0..RESERVE;

  -- Ghost record of every command by arrival number
  arrived:   0..COMMANDS;
  kind_of:   array [seq_t] of kind_t;
  done:      array [seq_t] of boolean;

-- ============================================================================
-- Selection
-- ============================================================================

function barrier(k: kind_t): boolean;
begin
  return k = FENCE | k = TIMING | k = MODE;
end;

-- Oldest entry that may leave the table in this cycle, or -1
function select(): choice_t;
var blocked_rd: boolean;
    seen_pim: boolean;
begin
  if timing & VARIANT != 2 then return -1; endif;
  if pick_busy & cfn = CMDFIFO then return -1; endif;

  blocked_rd := false;
  seen_pim := false;
  for i: pos_t do
    if i < count then
      switch table[i].kind
        case RD:
          if !blocked_rd & reserved < RESERVE then return i; endif;
          blocked_rd := true;
        case PIM:
          if i = 0 | (VARIANT = 3 & !seen_pim) then return i; endif;
          seen_pim := true;
        case FENCE:
          if i = 0 then return i; endif;
        case TIMING, MODE:
          if i = 0 & !pick_busy & cfn = 0 & !timing
             & (table[i].kind = TIMING | at_phy = 0) then
            return i;
          endif;
      endswitch;
      if barrier(table[i].kind) then return -1; endif;
    endif;
  endfor;
  return -1;
end;

-- ============================================================================
-- Order check
-- ============================================================================

-- A command completes only after every older one, except that a read may
-- complete before an older PIM when no barrier lies between them
procedure complete(s: seq_t);
begin
  for a: seq_t do
    if a < s & a < arrived & !done[a] & !barrier(kind_of[a]) then
      assert kind_of[s] = RD & kind_of[a] = PIM
        "command completed ahead of an older one it may not pass";
      assert !exists f: seq_t do
          a < f & f < s & barrier(kind_of[f])
        end
        "read completed across a barrier";
    endif;
    if a < s & a < arrived & !done[a] & barrier(kind_of[a]) then
      assert false "command completed ahead of an older barrier";
    endif;
  endfor;
  done[s] := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset done"
begin
  undefine table;
  count := 0;
  undefine pick;
  pick_busy := false;
  reserved := 0;
  undefine cfifo;
  cfn := 0;
  timing := false;
  undefine timing_seq;
  at_phy := 0;
  arrived := 0;
  undefine kind_of;
  for s: seq_t do done[s] := false; endfor;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Inputs of the cycle: a command from the bus, a command FIFO pop by the dfi
-- side, a read beat popped to the NoC and the timing acknowledge.
ruleset arrive: 0..5; pop: boolean; beat: boolean; ack: boolean do
  rule "core cycle"
    (arrive = 0 | (arrived < COMMANDS & count < DEPTH))
    & (!pop | cfn > 0)
    & (!beat | at_phy > 0)
    & (!ack | timing)
  ==>
  var chosen: choice_t;
      next_table: array [pos_t] of entry_t;
      next_count: 0..DEPTH;
      took: entry_t;
      take_busy: boolean;
      push: boolean;
      head: entry_t;
      k: kind_t;
  begin
    chosen := select();
    push := pick_busy & cfn < CMDFIFO;

    -- Read beat frees its reservation
    if beat then
      at_phy := at_phy - 1;
      reserved := reserved - 1;
    endif;

    -- dfi side takes the command FIFO head
    if pop then
      head := cfifo[0];
      for j: 0..CMDFIFO-1 do
        if j + 1 < cfn then cfifo[j] := cfifo[j+1]; endif;
      endfor;
      undefine cfifo[cfn-1];
      cfn := cfn - 1;
      if head.kind = RD then
        assert at_phy < RESERVE "read FIFO overflow";
        at_phy := at_phy + 1;
      endif;
      complete(head.seq);
    endif;

    -- Select register into the command FIFO
    if push then
      if pick.kind = RD & VARIANT = 1 then
        assert reserved < RESERVE "reservations exceed the read FIFO";
        reserved := reserved + 1;
      endif;
      cfifo[cfn] := pick;
      cfn := cfn + 1;
      undefine pick;
      pick_busy := false;
    endif;

    -- Timing acknowledge
    if ack then
      timing := false;
      complete(timing_seq);
      undefine timing_seq;
    endif;

    -- Table entry leaves
    undefine took;
    take_busy := false;
    if chosen >= 0 then
      took := table[chosen];
      k := took.kind;
      if k = RD & VARIANT != 1 then
        assert reserved < RESERVE "reservations exceed the read FIFO";
        reserved := reserved + 1;
      endif;
      if k = TIMING then
        timing := true;
        timing_seq := took.seq;
      elsif k != FENCE then
        take_busy := true;
      endif;

      undefine next_table;
      next_count := 0;
      for i: pos_t do
        if i < count & i != chosen then
          next_table[next_count] := table[i];
          next_count := next_count + 1;
        endif;
      endfor;
      table := next_table;
      count := next_count;
    endif;

    if take_busy then
      assert !pick_busy "select register overwritten";
      pick := took;
      pick_busy := true;
    endif;

    -- Bus command arrives at the tail
    if arrive > 0 then
      switch arrive
        case 1: k := RD;
        case 2: k := PIM;
        case 3: k := FENCE;
        case 4: k := TIMING;
        else    k := MODE;
      endswitch;
      table[count].kind := k;
      table[count].seq := arrived;
      count := count + 1;
      kind_of[arrived] := k;
      arrived := arrived + 1;
    endif;

    -- A fence has no action of its own and completes once it has left the
    -- table and every older command has completed
    for f: seq_t do
      if f < arrived & !done[f] & kind_of[f] = FENCE then
        if forall a: seq_t do a >= f | done[a] end
           & !exists i: pos_t do i < count & table[i].seq = f end
        then
          done[f] := true;
        endif;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "reads at the PHY hold reservations"
  at_phy <= reserved;

liveness "queue drains"
  count = 0 & !pick_busy & cfn = 0 & !timing & at_phy = 0;
