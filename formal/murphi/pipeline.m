-- reassembly pipeline, one step per core cycle
-- two channels, two slots, staging of depth two per bank pair
-- each pair queue drains one entry every fourth cycle in order, so a bounded
-- depth also bounds the wait of every staged write

const
  NCH: 2;
  NSLOT: 2;
  DEPTH: 2;
  XNEED: 2;

type
  ch_t: 0..NCH-1;
  pair_t: 0..3;
  beat_t: 0..3;
  slot_t: 0..NSLOT-1;
  fill_t: 0..4;
  depth_t: 0..DEPTH;
  qpos_t: 0..DEPTH-1;
  need_t: 0..XNEED;

  kind_t: enum { K_VALUE, K_INDEX, K_X };
  state_t: enum { S_FREE, S_LINE, S_OUT };

  -- a staged write is a line beat or an element by its slot's state
  entry_t: record
    slot: slot_t;
  end;

  queue_t: record
    n: depth_t;
    e: array [qpos_t] of entry_t;
  end;

  line_t: record
    active: boolean;
    kind: kind_t;
    beat: beat_t;
    slot: slot_t;
    xbeat: beat_t;
    xpair: pair_t;
  end;

  slot_rec_t: record
    st: state_t;
    pending: boolean;
    issued: need_t;
    fill: array [pair_t] of fill_t;
  end;

var
  t: pair_t;
  line: array [ch_t] of line_t;
  q: array [ch_t] of array [pair_t] of queue_t;
  slot: array [slot_t] of slot_rec_t;

-- pair written by a beat, or -1
function target(l: line_t): -1..3;
begin
  switch l.kind
  case K_VALUE:
    return l.beat;
  case K_INDEX:
    return (l.beat + 2) % 4;
  case K_X:
    if l.beat = l.xbeat then
      return l.xpair;
    endif;
    return -1;
  endswitch;
end;

function slot_busy(s: slot_t): boolean;
begin
  for c: ch_t do
    -- an x line writes nothing after its element's beat
    if line[c].active & line[c].slot = s
       & (line[c].kind != K_X | line[c].beat <= line[c].xbeat) then
      return true;
    endif;
    for p: pair_t do
      for i: qpos_t do
        if i < q[c][p].n & q[c][p].e[i].slot = s then
          return true;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

procedure drain(c: ch_t);
var p: pair_t;
var head: entry_t;
begin
  p := (t + c) % 4;
  if q[c][p].n > 0 then
    head := q[c][p].e[0];
    for i: qpos_t do
      if i + 1 < q[c][p].n then
        q[c][p].e[i] := q[c][p].e[i + 1];
      endif;
    endfor;
    undefine q[c][p].e[q[c][p].n - 1];
    q[c][p].n := q[c][p].n - 1;
    assert slot[head.slot].st != S_FREE "write to a free slot";
    if slot[head.slot].st = S_LINE then
      assert slot[head.slot].fill[p] = 0 "line pair written twice";
      slot[head.slot].fill[p] := 4;
    else
      assert slot[head.slot].fill[p] < 4 "element count past four";
      slot[head.slot].fill[p] := slot[head.slot].fill[p] + 1;
    endif;
  endif;
end;

procedure arrive(c: ch_t);
var p: -1..3;
begin
  p := target(line[c]);
  if p >= 0 then
    assert q[c][p].n < DEPTH "staging queue overflow: a beat is lost";
    q[c][p].e[q[c][p].n].slot := line[c].slot;
    q[c][p].n := q[c][p].n + 1;
  endif;
  if line[c].beat = 3 then
    undefine line[c];
    line[c].active := false;
  else
    line[c].beat := line[c].beat + 1;
  endif;
end;

startstate
begin
  t := 0;
  for c: ch_t do
    undefine line[c];
    line[c].active := false;
    for p: pair_t do
      undefine q[c][p];
      q[c][p].n := 0;
    endfor;
  endfor;
  for s: slot_t do
    slot[s].st := S_FREE;
    slot[s].pending := false;
    slot[s].issued := 0;
    for p: pair_t do
      slot[s].fill[p] := 0;
    endfor;
  endfor;
end;

-- one core cycle: drain by schedule, then arrivals
ruleset go0: boolean do
  ruleset go1: boolean do
    rule "cycle"
      (go0 -> line[0].active) & (go1 -> line[1].active)
    ==>
    begin
      for c: ch_t do
        drain(c);
      endfor;
      if go0 then
        arrive(0);
      endif;
      if go1 then
        arrive(1);
      endif;
      t := (t + 1) % 4;
    end;
  endruleset;
endruleset;

-- planner allocates a slot
ruleset s: slot_t do
  rule "allocate line slot"
    slot[s].st = S_FREE
  ==>
  begin
    assert !slot_busy(s) "slot allocated with writes pending";
    slot[s].st := S_LINE;
    slot[s].pending := true;
    for p: pair_t do
      slot[s].fill[p] := 0;
    endfor;
  end;

  rule "allocate output slot"
    slot[s].st = S_FREE
  ==>
  begin
    assert !slot_busy(s) "slot allocated with writes pending";
    slot[s].st := S_OUT;
    slot[s].issued := 0;
    for p: pair_t do
      slot[s].fill[p] := 0;
    endfor;
  end;
endruleset;

-- controller starts the next line on a channel
ruleset c: ch_t do
  ruleset s: slot_t do
    ruleset k: kind_t do
      ruleset xb: beat_t do
        ruleset xp: pair_t do
          rule "line starts"
            !line[c].active
            & ((k != K_X & slot[s].st = S_LINE & slot[s].pending & xb = 0 & xp = 0)
              | (k = K_X & slot[s].st = S_OUT & slot[s].issued < XNEED))
          ==>
          begin
            line[c].active := true;
            line[c].kind := k;
            line[c].beat := 0;
            line[c].slot := s;
            line[c].xbeat := xb;
            line[c].xpair := xp;
            if k = K_X then
              slot[s].issued := slot[s].issued + 1;
            else
              slot[s].pending := false;
            endif;
          end;
        endruleset;
      endruleset;
    endruleset;
  endruleset;
endruleset;

-- reader takes a filled slot and frees it
ruleset s: slot_t do
  rule "read line slot"
    slot[s].st = S_LINE & !slot[s].pending
    & slot[s].fill[0] = 4 & slot[s].fill[1] = 4 & slot[s].fill[2] = 4 & slot[s].fill[3] = 4
  ==>
  begin
    assert !slot_busy(s) "line slot read with writes pending";
    slot[s].st := S_FREE;
    for p: pair_t do
      slot[s].fill[p] := 0;
    endfor;
  end;

  rule "read output slot"
    slot[s].st = S_OUT & slot[s].issued = XNEED
    & slot[s].fill[0] + slot[s].fill[1] + slot[s].fill[2] + slot[s].fill[3] = XNEED
  ==>
  begin
    assert !slot_busy(s) "output slot read with writes pending";
    slot[s].st := S_FREE;
    slot[s].issued := 0;
    for p: pair_t do
      slot[s].fill[p] := 0;
    endfor;
  end;
endruleset;

invariant "a filled line has every pair at four or none"
  forall s: slot_t do
    forall p: pair_t do
      slot[s].st = S_LINE -> (slot[s].fill[p] = 0 | slot[s].fill[p] = 4)
    endforall
  endforall;

invariant "an output slot never counts more elements than it issued"
  forall s: slot_t do
    slot[s].st = S_OUT ->
      slot[s].fill[0] + slot[s].fill[1] + slot[s].fill[2] + slot[s].fill[3] <= slot[s].issued
  endforall;
