-- Bank pair arbitration, cycle by cycle

const
  WQ_DEPTH: 2;

  -- cycles that the scheduler waits after a stream's last beat before it
  -- treats the slot as drained or landed
  DRAIN_CYCLES: 5;

  -- most cycles that one prefetch may wait, so that four fit in 32 cycles
  PREFETCH_WAIT_MAX: 6;

  -- Model LLR words closer than the gather delivers them (one per bank in
  -- 32 cycles). More frequent writes can only fill the queue sooner.
  LLR_SPACING: 8;

  -- With false the detector port issues a prefetch every cycle without
  -- waiting for the previous grant.
  PREFETCH_FIX: true;

type
  -- slots 0 and 1 are followed through their life cycle, and slot 2 stands
  -- for every other slot's decoder traffic
  slot_t: 0..2;
  beat_t: 0..8;
  tracked_t: 0..1;
  pair_t: 0..1;
  depth_t: 0..WQ_DEPTH;
  entry_t: slot_t;

  phase_t: enum { DETECT, LANDING, WAIT_DECODE, READING, DECODING, WRITING, DRAINING };

  stream_t: record
    active: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  queue_t: record
    count: depth_t;
    entries: array [0..WQ_DEPTH-1] of entry_t;
  end;

  tracked_slot_t: record
    phase: phase_t;
    timer: 0..DRAIN_CYCLES;
  end;

var
  -- decoder streams, seen at the bank control register
  read_stream: stream_t;
  write_stream: stream_t;
  write_ready: boolean;
  write_flight: 0..3;

  -- pair 0
  ext_queue: queue_t;
  llr_queue: queue_t;
  llr_gap: 0..LLR_SPACING-1;

  -- prefetch requests waiting at pair 0 and pair 1
  prefetch_pending: array [pair_t] of boolean;
  prefetch_slot: array [pair_t] of tracked_t;
  prefetch_wait: array [pair_t] of 0..PREFETCH_WAIT_MAX;
  grant_returned: boolean;
  next_pair: pair_t;

  slots: array [tracked_t] of tracked_slot_t;

-- Bank map
-- Word w of slot s is in bank (w + s) mod 9. Beat k carries words 2k and
-- 2k+1, and the pattern repeats every nine beats (144 is a multiple of 9).
function hits(b: 0..8; s: slot_t; k: beat_t): boolean;
begin
  return (2 * k + s) % 9 = b | (2 * k + 1 + s) % 9 = b;
end;

function queue_holds(q: queue_t; e: entry_t): boolean;
begin
  for i: 0..WQ_DEPTH-1 do
    if i < q.count & q.entries[i] = e then return true; endif;
  endfor;
  return false;
end;

procedure push(var q: queue_t; e: entry_t);
begin
  assert q.count < WQ_DEPTH "write queue overflow";
  q.entries[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..WQ_DEPTH-1 do
    if i + 1 < q.count then q.entries[i] := q.entries[i + 1]; endif;
  endfor;
  undefine q.entries[q.count - 1];
  q.count := q.count - 1;
end;

-- Slot events between cycles

ruleset t: tracked_t do
  rule "pass ends"
    slots[t].phase = DETECT & !(prefetch_pending[0] & prefetch_slot[0] = t)
    & !(prefetch_pending[1] & prefetch_slot[1] = t)
  ==>
  begin
    slots[t].phase := LANDING;
    slots[t].timer := DRAIN_CYCLES;
  end;

  rule "write-back drained, next pass starts"
    slots[t].phase = DRAINING & slots[t].timer = 0
  ==>
  begin
    slots[t].phase := DETECT;
    undefine slots[t].timer;
  end;

  rule "codeword landed"
    slots[t].phase = LANDING & slots[t].timer = 0
  ==>
  begin
    slots[t].phase := WAIT_DECODE;
    undefine slots[t].timer;
  end;
endruleset;

-- Stream starts
-- A stream starts on beat 0 of a codeword, on a followed slot that is ready
-- for it or on the other slot.
ruleset s: slot_t do
  rule "read stream starts"
    !read_stream.active
    & (s >= 2 | slots[s].phase = WAIT_DECODE)
  ==>
  begin
    read_stream.active := true;
    read_stream.slot := s;
    read_stream.beat := 0;
    if s < 2 then slots[s].phase := READING; endif;
  end;

  rule "write stream starts"
    !write_stream.active
    & (s >= 2 | slots[s].phase = DECODING)
    & !(read_stream.active & read_stream.slot = s)
  ==>
  begin
    write_stream.active := true;
    write_stream.slot := s;
    write_stream.beat := 0;
    if s < 2 then slots[s].phase := WRITING; endif;
  end;
endruleset;

-- One clock cycle
ruleset read_go: boolean; write_go: boolean; llr_go: boolean; llr_slot: tracked_t;
        issue: boolean; stream_end: boolean do
  rule "cycle"
    -- a stream may end only where its pattern wraps
    !(stream_end & !((read_stream.active & read_go & read_stream.beat = 8)
                     | (write_stream.active & write_go & write_ready & write_stream.beat = 8)))
    & (llr_go -> slots[llr_slot].phase = DETECT & llr_gap = 0)
    & (!llr_go -> llr_slot = 0)
  ==>
  var read_hit: boolean;
  var read_tag: entry_t;
  var read_hit_1: boolean;
  var granted: array [pair_t] of boolean;
  var flight: 0..3;
  begin
    -- decoder read at pair 0 and pair 1
    read_hit := read_stream.active & read_go
                & hits(0, read_stream.slot, read_stream.beat);
    read_hit_1 := read_stream.active & read_go
                  & hits(1, read_stream.slot, read_stream.beat);
    if read_hit then
      read_tag := read_stream.slot;
      assert !queue_holds(ext_queue, read_tag) | read_tag = 2 "decoder read overtakes a queued extrinsic write";
      assert !queue_holds(llr_queue, read_tag) | read_tag = 2 "decoder read overtakes a queued LLR write";
    endif;

    -- extrinsic bank: decoder read, then queue head, then prefetch
    granted[0] := false;
    granted[1] := false;
    if read_hit then
    elsif ext_queue.count > 0 then
      pop(ext_queue);
    elsif prefetch_pending[0] then
      assert !queue_holds(ext_queue, prefetch_slot[0]) "prefetch overtakes a queued write";
      granted[0] := true;
    endif;

    -- LLR bank: decoder read, then queue head
    if !read_hit & llr_queue.count > 0 then
      pop(llr_queue);
    endif;

    -- pair 1 holds only what the shared return lane needs
    if !read_hit_1 & prefetch_pending[1] then
      granted[1] := true;
    endif;
    assert !(granted[0] & granted[1]) "two prefetches drive the return lane in one cycle";

    for p: pair_t do
      if granted[p] then
        prefetch_pending[p] := false;
        undefine prefetch_slot[p];
        undefine prefetch_wait[p];
      elsif prefetch_pending[p] then
        assert prefetch_wait[p] < PREFETCH_WAIT_MAX "prefetch misses its budget";
        prefetch_wait[p] := prefetch_wait[p] + 1;
      endif;
    endfor;

    -- writes reach the queues
    if write_flight != 3 then
      push(ext_queue, write_flight);
    endif;
    if llr_go then
      push(llr_queue, llr_slot);
      llr_gap := LLR_SPACING - 1;
    elsif llr_gap > 0 then
      llr_gap := llr_gap - 1;
    endif;

    -- write beat transfer and distribution
    flight := 3;
    if write_stream.active & write_go & write_ready then
      if hits(0, write_stream.slot, write_stream.beat) then
        flight := write_stream.slot;
      endif;
      if write_stream.beat = 8 then
        write_stream.beat := 0;
      else
        write_stream.beat := write_stream.beat + 1;
      endif;
    endif;
    write_flight := flight;

    -- dec_wr_ready for the next cycle, counting the word in flight
    write_ready := ext_queue.count + (flight != 3 ? 1 : 0) < WQ_DEPTH;

    -- read stream advance
    if read_stream.active & read_go then
      if read_stream.beat = 8 then
        read_stream.beat := 0;
      else
        read_stream.beat := read_stream.beat + 1;
      endif;
    endif;

    -- stream end at a wrap
    if stream_end then
      if read_stream.active & read_go & read_stream.beat = 0 then
        if read_stream.slot < 2 then slots[read_stream.slot].phase := DECODING; endif;
        read_stream.active := false;
        undefine read_stream.slot;
        undefine read_stream.beat;
      elsif write_stream.active & write_stream.beat = 0 then
        if write_stream.slot < 2 then
          slots[write_stream.slot].phase := DRAINING;
          slots[write_stream.slot].timer := DRAIN_CYCLES;
        endif;
        write_stream.active := false;
        undefine write_stream.slot;
        undefine write_stream.beat;
      endif;
    endif;

    -- drain and landing timers
    for t2: tracked_t do
      if (slots[t2].phase = DRAINING | slots[t2].phase = LANDING) & slots[t2].timer > 0 then
        slots[t2].timer := slots[t2].timer - 1;
      endif;
    endfor;

    -- detector port issues a prefetch
    -- Fixed: one ungranted prefetch in the block, and the next request only
    -- after the registered grant has come back.
    if PREFETCH_FIX then
      if issue & grant_returned & !prefetch_pending[0] & !prefetch_pending[1]
         & exists t3: tracked_t do slots[t3].phase = DETECT endexists then
        prefetch_pending[next_pair] := true;
        prefetch_wait[next_pair] := 0;
        prefetch_slot[next_pair] := (slots[0].phase = DETECT ? 0 : 1);
        next_pair := 1 - next_pair;
        grant_returned := false;
      elsif granted[0] | granted[1] then
        grant_returned := true;
      endif;
    else
      if issue & !prefetch_pending[next_pair]
         & exists t3: tracked_t do slots[t3].phase = DETECT endexists then
        prefetch_pending[next_pair] := true;
        prefetch_wait[next_pair] := 0;
        prefetch_slot[next_pair] := (slots[0].phase = DETECT ? 0 : 1);
        next_pair := 1 - next_pair;
      endif;
    endif;
  end;
endruleset;

startstate
begin
  read_stream.active := false;
  undefine read_stream.slot;
  undefine read_stream.beat;
  write_stream.active := false;
  undefine write_stream.slot;
  undefine write_stream.beat;
  write_ready := true;
  write_flight := 3;

  ext_queue.count := 0;
  undefine ext_queue.entries;
  llr_queue.count := 0;
  undefine llr_queue.entries;
  llr_gap := 0;

  for p: pair_t do
    prefetch_pending[p] := false;
    undefine prefetch_slot[p];
    undefine prefetch_wait[p];
  endfor;
  grant_returned := true;
  next_pair := 0;

  slots[0].phase := DETECT;
  undefine slots[0].timer;
  slots[1].phase := DECODING;
  undefine slots[1].timer;
end;

invariant "prefetch reads only a slot in detect"
  forall p: pair_t do
    prefetch_pending[p] -> slots[prefetch_slot[p]].phase = DETECT
  endforall;

invariant "a drained slot holds no queued write"
  forall t: tracked_t do
    (slots[t].phase = DETECT | slots[t].phase = WAIT_DECODE | slots[t].phase = READING)
    -> !queue_holds(ext_queue, t) & write_flight != t
  endforall;

invariant "a landed slot holds no queued LLR word"
  forall t: tracked_t do
    (slots[t].phase = WAIT_DECODE | slots[t].phase = READING)
    -> !queue_holds(llr_queue, t)
  endforall;

liveness "queues and prefetches can empty"
  ext_queue.count = 0 & llr_queue.count = 0
  & !prefetch_pending[0] & !prefetch_pending[1];
