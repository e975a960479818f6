-- tag and return protocol of one channel, message by message
-- host reads in order, tag and slot allocation, request queue, controller
-- with reordering and tag posting, partition pipe and tag queue,
-- reassembly, in-order responses

const
  NTAG: 4;
  NSLOT: 3;
  NAR: 4;
  NSEQ: 5;
  POSTMAX: 2;
  TQ: 4;
  PIPE: 4;
  BEATS: 4;
  REQQ: 1;

type
  tag_t: 0..NTAG-1;
  slot_t: 0..NSLOT-1;
  seq_t: 0..NSEQ-1;
  beat_t: 0..BEATS-1;
  arn_t: 0..NAR;
  arpos_t: 0..NAR-1;
  tqn_t: 0..TQ;
  tqpos_t: 0..TQ-1;
  pipen_t: 0..PIPE;
  pipepos_t: 0..PIPE-1;
  reqn_t: 0..REQQ;
  reqpos_t: 0..REQQ-1;
  postn_t: 0..POSTMAX;

  ar_t: record
    seq: seq_t;
    sent: boolean;
    slot: slot_t;
    filled: boolean;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    slot: slot_t;
    beats: 0..BEATS;
  end;

  ctl_state_t: enum { C_IDLE, C_ACCEPTED, C_POSTED };

  ctl_t: record
    st: ctl_state_t;
    seq: seq_t;
    next: beat_t;
  end;

  pipe_beat_t: record
    seq: seq_t;
    beat: beat_t;
  end;

var
  ar: array [arpos_t] of ar_t;
  arn: arn_t;
  next_seq: seq_t;
  slot_busy: array [slot_t] of boolean;
  table: array [tag_t] of entry_t;
  reqq: array [reqpos_t] of tag_t;
  reqn: reqn_t;
  ctl: array [tag_t] of ctl_t;
  posted: postn_t;
  order: array [0..POSTMAX-1] of tag_t;
  tq: array [tqpos_t] of tag_t;
  tqn: tqn_t;
  pipe: array [pipepos_t] of pipe_beat_t;
  pipen: pipen_t;
  match_beat: beat_t;

procedure pop_ar();
begin
  for i: arpos_t do
    if i + 1 < arn then
      ar[i] := ar[i + 1];
    endif;
  endfor;
  undefine ar[arn - 1];
  arn := arn - 1;
end;

startstate
begin
  undefine ar;
  arn := 0;
  next_seq := 0;
  for s: slot_t do
    slot_busy[s] := false;
  endfor;
  for t: tag_t do
    undefine table[t];
    table[t].valid := false;
    undefine ctl[t];
    ctl[t].st := C_IDLE;
  endfor;
  undefine reqq;
  reqn := 0;
  posted := 0;
  undefine order;
  undefine tq;
  tqn := 0;
  undefine pipe;
  pipen := 0;
  match_beat := 0;
end;

-- host issues a read
rule "host AR"
  arn < NAR
==>
begin
  ar[arn].seq := next_seq;
  ar[arn].sent := false;
  ar[arn].filled := false;
  undefine ar[arn].slot;
  arn := arn + 1;
  next_seq := (next_seq + 1) % NSEQ;
end;

-- request side takes a slot and the lowest free tag for the oldest unsent read
ruleset i: arpos_t do
  ruleset s: slot_t do
    rule "allocate and request"
      i < arn & !ar[i].sent
      & forall j: arpos_t do j < i -> ar[j].sent endforall
      & !slot_busy[s]
      & exists t: tag_t do !table[t].valid endexists
      & reqn < REQQ
    ==>
    var tag: tag_t;
    begin
      tag := 0;
      for t: tag_t do
        if !table[NTAG - 1 - t].valid then
          tag := NTAG - 1 - t;
        endif;
      endfor;
      slot_busy[s] := true;
      ar[i].sent := true;
      ar[i].slot := s;
      table[tag].valid := true;
      table[tag].seq := ar[i].seq;
      table[tag].slot := s;
      table[tag].beats := 0;
      reqq[reqn] := tag;
      reqn := reqn + 1;
    end;
  endruleset;
endruleset;

-- controller accepts the head request
rule "controller accepts"
  reqn > 0
==>
var tag: tag_t;
begin
  tag := reqq[0];
  assert ctl[tag].st = C_IDLE "controller got a tag that is still in use";
  ctl[tag].st := C_ACCEPTED;
  ctl[tag].seq := table[tag].seq;
  ctl[tag].next := 0;
  for i: reqpos_t do
    if i + 1 < reqn then
      reqq[i] := reqq[i + 1];
    endif;
  endfor;
  undefine reqq[reqn - 1];
  reqn := reqn - 1;
end;

-- controller posts the tag of any accepted line; lines return in posting order
ruleset t: tag_t do
  rule "controller posts tag"
    ctl[t].st = C_ACCEPTED & posted < POSTMAX
  ==>
  begin
    assert tqn < TQ "tag queue overflow: a posted tag is lost";
    tq[tqn] := t;
    tqn := tqn + 1;
    order[posted] := t;
    posted := posted + 1;
    ctl[t].st := C_POSTED;
  end;
endruleset;

-- the oldest posted line sends its next beat; lines never interleave
rule "beat crosses the pins"
  posted > 0 & pipen < PIPE
==>
var t: tag_t;
begin
  t := order[0];
  pipe[pipen].seq := ctl[t].seq;
  pipe[pipen].beat := ctl[t].next;
  pipen := pipen + 1;
  if ctl[t].next = BEATS - 1 then
    undefine ctl[t];
    ctl[t].st := C_IDLE;
    for i: 0..POSTMAX-1 do
      if i + 1 < posted then
        order[i] := order[i + 1];
      endif;
    endfor;
    undefine order[posted - 1];
    posted := posted - 1;
  else
    ctl[t].next := ctl[t].next + 1;
  endif;
end;

-- partition tag match and reassembly of the beat
rule "tag match and write"
  pipen > 0
==>
var tag: tag_t;
var b: pipe_beat_t;
begin
  assert tqn > 0 "beat with no posted tag";
  tag := tq[0];
  b := pipe[0];
  for i: pipepos_t do
    if i + 1 < pipen then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  undefine pipe[pipen - 1];
  pipen := pipen - 1;

  assert b.beat = match_beat "beat order lost at tag match";
  assert table[tag].valid "return for a free tag";
  assert table[tag].seq = b.seq "beat carries another line's data";
  assert slot_busy[table[tag].slot] "write to a free slot";
  table[tag].beats := table[tag].beats + 1;

  if match_beat = BEATS - 1 then
    match_beat := 0;
    for i: tqpos_t do
      if i + 1 < tqn then
        tq[i] := tq[i + 1];
      endif;
    endfor;
    undefine tq[tqn - 1];
    tqn := tqn - 1;
    for i: arpos_t do
      if i < arn & ar[i].sent & ar[i].seq = table[tag].seq & ar[i].slot = table[tag].slot then
        assert !ar[i].filled "line filled twice";
        ar[i].filled := true;
      endif;
    endfor;
    undefine table[tag];
    table[tag].valid := false;
  else
    match_beat := match_beat + 1;
  endif;
end;

-- host side returns the oldest read once its slot is filled
rule "R response"
  arn > 0 & ar[0].filled
==>
begin
  slot_busy[ar[0].slot] := false;
  pop_ar();
end;

invariant "posted tags never exceed the contract"
  posted <= POSTMAX;

invariant "a filled read is answered in order only"
  forall i: arpos_t do
    (i < arn & ar[i].filled) -> ar[i].sent
  endforall;
