-- Slot protocol of the interleave buffer

const
  SLOTS: 4;
  CODEWORDS: 2;
  SUPPLY: 3;
  CAP_DEFAULT: 1;
  CAP_PROGRAMMED: 2;
  CAP_MAX: 2;
  DECODER_DEPTH: 2;
  RESETS: 1;

  -- The switches select the fixes. make model also runs each with false and
  -- expects its counterexample.
  JOIN_FIX: true;
  NEW_AVAIL_FIX: true;
  CONTROL_FIX: true;

  -- With false, the decoder keeps the codewords that it read before a core
  -- reset and writes them back afterwards.
  DECODER_ABANDONS: true;

type
  slot_t: 0..SLOTS-1;
  codeword_t: 0..CODEWORDS-1;
  sector_t: 0..SUPPLY-1;
  iteration_t: 1..CAP_MAX;
  held_t: 0..DECODER_DEPTH-1;
  pass_index_t: 0..1;

  slot_state_t: enum { FREE, DETECT, WAIT_DECODE, DECODING, WRITING, DRAINING, WRITTEN };
  sector_state_t: enum { UNUSED, LIVE, QUEUED, DONE, DROPPED };
  ext_state_t: enum { EXT_IDLE, EXT_OFFERED, EXT_STREAMING };

  -- which decode produced the words held for a slot
  data_t: record
    sector: sector_t;
    iteration: iteration_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    sector: sector_t;
    codeword: codeword_t;
    iteration: iteration_t;
  end;

  member_t: record
    live: boolean;
    slot: slot_t;
  end;

  pass_t: record
    sector: sector_t;
    new: boolean;
    members: array [codeword_t] of member_t;
  end;

  codeword_ref_t: record
    valid: boolean;
    stale: boolean;
    slot: slot_t;
    sector: sector_t;
    codeword: codeword_t;
    iteration: iteration_t;
  end;

var
  -- slot table and sectors
  slots: array [slot_t] of slot_entry_t;
  sector_state: array [sector_t] of sector_state_t;
  sector_cap: array [sector_t] of iteration_t;
  pass_queue: array [sector_t] of sector_t;
  pass_count: 0..SUPPLY;
  decode_queue: array [slot_t] of slot_t;
  decode_count: 0..SLOTS;

  -- control transfer
  core_cap: iteration_t;
  control_pending: boolean;
  resets_left: 0..RESETS;

  -- detector port
  ext_state: ext_state_t;
  ext_new: boolean;
  ext_pass: pass_t;
  llr_passes: array [pass_index_t] of pass_t;
  llr_count: 0..2;

  -- memories
  llr_data: array [slot_t] of data_t;
  ext_data: array [slot_t] of data_t;
  ext_next: array [slot_t] of data_t;
  ext_flux: array [slot_t] of boolean;

  -- decoder write port
  stream_open: boolean;
  stream_valid: boolean;
  stream_slot: slot_t;

  -- detector
  det_new_avail: boolean;
  next_sector: 0..SUPPLY;
  det_tags: array [pass_index_t] of sector_t;
  det_count: 0..2;

  -- decoder
  held: array [held_t] of codeword_ref_t;
  writing: boolean;
  writing_index: held_t;
  crossing: boolean;

-- Helpers

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function held_count(): 0..DECODER_DEPTH;
var n: 0..DECODER_DEPTH;
begin
  n := 0;
  for h: held_t do
    if held[h].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function same_data(a: data_t; sector: sector_t; iteration: iteration_t): boolean;
begin
  return !isundefined(a.sector) & a.sector = sector & a.iteration = iteration;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].sector;
  undefine slots[s].codeword;
  undefine slots[s].iteration;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
end;

procedure clear_ref(var r: codeword_ref_t);
begin
  undefine r;
  r.valid := false;
  r.stale := false;
end;

-- Join a sector for its repeated pass
-- A sector is queued once every codeword that has not retired is decoded and
-- drained. The unfixed rule queues it as soon as one codeword is written.
procedure join(k: sector_t);
var any_written: boolean;
var all_written: boolean;
var owned: boolean;
var detecting: boolean;
begin
  if sector_state[k] != LIVE then return; endif;
  any_written := false;
  all_written := true;
  owned := false;
  detecting := false;
  for s: slot_t do
    if slots[s].state != FREE & slots[s].sector = k then
      owned := true;
      if slots[s].state = WRITTEN then
        any_written := true;
      else
        all_written := false;
      endif;
      if slots[s].state = DETECT | slots[s].state = WAIT_DECODE then
        detecting := true;
      endif;
    endif;
  endfor;

  if !owned then
    sector_state[k] := DONE;
    return;
  endif;

  if (JOIN_FIX & all_written) | (!JOIN_FIX & any_written & !detecting) then
    sector_state[k] := QUEUED;
    pass_queue[pass_count] := k;
    pass_count := pass_count + 1;
  endif;
end;

procedure retire(s: slot_t);
var k: sector_t;
begin
  k := slots[s].sector;
  clear_slot(s);
  join(k);
end;

-- Detector pass start

rule "offer repeated pass"
  ext_state = EXT_IDLE & llr_count < 2 & pass_count > 0 & !control_pending
==>
var k: sector_t;
begin
  k := pass_queue[0];
  for i: sector_t do
    if i < pass_count - 1 then
      pass_queue[i] := pass_queue[i + 1];
    endif;
  endfor;
  undefine pass_queue[pass_count - 1];
  pass_count := pass_count - 1;

  assert sector_state[k] = QUEUED "repeated pass of a sector that is not queued";
  sector_state[k] := LIVE;

  clear_pass(ext_pass);
  ext_pass.sector := k;
  ext_pass.new := false;
  for c: codeword_t do
    ext_pass.members[c].live := false;
  endfor;
  for s: slot_t do
    if slots[s].state != FREE & slots[s].sector = k then
      ext_pass.members[slots[s].codeword].live := true;
      ext_pass.members[slots[s].codeword].slot := s;
      switch slots[s].state
        case WRITTEN:
          slots[s].state := DETECT;
          assert slots[s].iteration < sector_cap[k] "repeated pass beyond the cap";
          slots[s].iteration := slots[s].iteration + 1;
        case WAIT_DECODE, DECODING, WRITING, DRAINING:
          assert !JOIN_FIX "slot joins a pass before its write-back";
        else
          error "slot in an unexpected state at pass start";
      endswitch;
    endif;
  endfor;
  ext_new := false;
  ext_state := EXT_OFFERED;
end;

rule "offer new-sector pass"
  ext_state = EXT_IDLE & llr_count < 2 & pass_count = 0
  & free_slots() >= CODEWORDS
  & (!NEW_AVAIL_FIX | det_new_avail)
  & !control_pending
==>
begin
  ext_new := true;
  ext_state := EXT_OFFERED;
end;

-- A new sector takes its slots when the detector takes the first beat.
-- Nothing else can take a slot while the offer stands.
rule "detector takes first beat"
  ext_state = EXT_OFFERED & det_count < 2 & (!ext_new | det_new_avail)
==>
var k: sector_t;
var c: 0..CODEWORDS;
begin
  if ext_new then
    assert next_sector < SUPPLY "new-sector pass without a sector";
    k := next_sector;
    next_sector := next_sector + 1;
    det_new_avail := false;
    assert core_cap = CAP_PROGRAMMED "sector enters with a control value that CTRL does not hold";
    assert free_slots() >= CODEWORDS "slots taken while a new-sector pass was offered";

    sector_state[k] := LIVE;
    sector_cap[k] := core_cap;
    clear_pass(ext_pass);
    ext_pass.sector := k;
    ext_pass.new := true;
    c := 0;
    for s: slot_t do
      if c < CODEWORDS & slots[s].state = FREE then
        slots[s].state := DETECT;
        slots[s].sector := k;
        slots[s].codeword := c;
        slots[s].iteration := 1;
        ext_pass.members[c].live := true;
        ext_pass.members[c].slot := s;
        c := c + 1;
      endif;
    endfor;
  endif;

  llr_passes[llr_count] := ext_pass;
  llr_count := llr_count + 1;
  det_tags[det_count] := ext_pass.sector;
  det_count := det_count + 1;
  ext_state := EXT_STREAMING;
end;

rule "last extrinsic beat"
  ext_state = EXT_STREAMING
==>
begin
  clear_pass(ext_pass);
  undefine ext_new;
  ext_state := EXT_IDLE;
end;

-- Detector pass end
-- The last LLR word of the pass reaches its bank. The detector can only
-- send it after it has taken the pass's last extrinsic beat.
rule "last LLR word lands"
  det_count > 0
  & !(ext_state = EXT_STREAMING & llr_count = 1)
==>
var p: pass_t;
begin
  assert llr_count > 0 "LLR pass that the block did not start";
  p := llr_passes[0];
  assert p.sector = det_tags[0] "LLR pass returned with another tag";

  for c: codeword_t do
    if p.members[c].live then
      alias e: slots[p.members[c].slot] do
        switch e.state
          case DETECT:
            assert e.sector = p.sector & e.codeword = c "LLR words written to a slot of another codeword";
            e.state := WAIT_DECODE;
            llr_data[p.members[c].slot].sector := e.sector;
            llr_data[p.members[c].slot].iteration := e.iteration;
            decode_queue[decode_count] := p.members[c].slot;
            decode_count := decode_count + 1;
          else
            error "pass end for a slot that is not in detect";
        endswitch;
      endalias;
    endif;
  endfor;

  if llr_count = 2 then
    llr_passes[0] := llr_passes[1];
    det_tags[0] := det_tags[1];
  else
    undefine llr_passes[0];
    undefine det_tags[0];
  endif;
  undefine llr_passes[1];
  undefine det_tags[1];
  llr_count := llr_count - 1;
  det_count := det_count - 1;
end;

-- Decoder read
-- After a core reset the crossing write stream is assumed to end before the
-- first read, because a new sector needs a whole pass to reach the decoder.
rule "decoder reads codeword"
  decode_count > 0 & held_count() < DECODER_DEPTH & !crossing
==>
var s: slot_t;
var h: held_t;
begin
  s := decode_queue[0];
  for i: slot_t do
    if i < decode_count - 1 then
      decode_queue[i] := decode_queue[i + 1];
    endif;
  endfor;
  undefine decode_queue[decode_count - 1];
  decode_count := decode_count - 1;

  alias e: slots[s] do
    switch e.state
      case WAIT_DECODE:
        assert same_data(llr_data[s], e.sector, e.iteration) "decoder reads LLRs of another pass";
        if e.iteration > 1 then
          assert !ext_flux[s] "decoder reads extrinsics that are still being written";
          assert same_data(ext_data[s], e.sector, e.iteration - 1) "decoder reads stale extrinsics";
        endif;
        e.state := DECODING;
      else
        error "read start for a slot that is not waiting for decode";
    endswitch;

    h := 0;
    while held[h].valid do h := h + 1; endwhile;
    held[h].valid := true;
    held[h].stale := false;
    held[h].slot := s;
    held[h].sector := e.sector;
    held[h].codeword := e.codeword;
    held[h].iteration := e.iteration;
  endalias;
end;

-- Decoder write-back
ruleset h: held_t do
  rule "write stream starts"
    !writing & held[h].valid & !crossing
  ==>
  var s: slot_t;
  begin
    s := held[h].slot;
    writing := true;
    writing_index := h;
    stream_open := true;
    stream_slot := s;

    alias e: slots[s] do
      if e.state = DECODING then
        assert e.sector = held[h].sector & e.codeword = held[h].codeword
          & e.iteration = held[h].iteration "write stream taken for another codeword";
        e.state := WRITING;
        stream_valid := true;
        ext_flux[s] := true;
        ext_next[s].sector := e.sector;
        ext_next[s].iteration := e.iteration;
      else
        stream_valid := false;
      endif;
    endalias;
  end;
endruleset;

ruleset converged: boolean do
  rule "write stream ends"
    writing
  ==>
  var s: slot_t;
  begin
    s := held[writing_index].slot;

    if !stream_open then
      -- stream that crossed a core reset: its next beat is taken as a first beat
      assert crossing "write beat without an open stream";
      assert slots[s].state != DECODING "stream from before a core reset taken as valid";
      crossing := false;
    elsif stream_valid then
      alias e: slots[s] do
        switch e.state
          case WRITING:
            if converged | e.iteration = sector_cap[e.sector] then
              retire(s);
            else
              e.state := DRAINING;
            endif;
          else
            error "write end for a slot that is not being written";
        endswitch;
      endalias;
    endif;

    stream_open := false;
    undefine stream_valid;
    undefine stream_slot;
    clear_ref(held[writing_index]);
    writing := false;
    undefine writing_index;
  end;
endruleset;

-- Queue drain
ruleset s: slot_t do
  rule "write queues drain"
    ext_flux[s] & !(stream_open & stream_slot = s)
  ==>
  begin
    ext_data[s] := ext_next[s];
    undefine ext_next[s];
    ext_flux[s] := false;
    switch slots[s].state
      case DRAINING:
        slots[s].state := WRITTEN;
        join(slots[s].sector);
      case FREE, DETECT, WAIT_DECODE, DECODING, WRITING:
        -- a retired codeword's words, or an older owner's
      else
        error "drain for a slot that is already written";
    endswitch;
  end;
endruleset;

-- Detector
rule "detector has a new sector"
  !det_new_avail & next_sector < SUPPLY
==>
begin
  det_new_avail := true;
end;

-- Control transfer
rule "control value reaches the core"
  control_pending
==>
begin
  core_cap := CAP_PROGRAMMED;
  control_pending := false;
end;

-- Core reset alone
-- The detector and, unless DECODER_ABANDONS is false, the decoder drop the
-- work they hold from before the reset. A write stream in progress goes on.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for s: slot_t do
    clear_slot(s);
    if ext_flux[s] then
      undefine ext_data[s];
      undefine ext_next[s];
      ext_flux[s] := false;
    endif;
  endfor;
  for k: sector_t do
    if sector_state[k] = LIVE | sector_state[k] = QUEUED then
      sector_state[k] := DROPPED;
    endif;
  endfor;
  undefine pass_queue;
  pass_count := 0;
  undefine decode_queue;
  decode_count := 0;

  ext_state := EXT_IDLE;
  undefine ext_new;
  clear_pass(ext_pass);
  undefine llr_passes;
  llr_count := 0;
  undefine det_tags;
  det_count := 0;

  stream_open := false;
  undefine stream_valid;
  undefine stream_slot;
  crossing := writing;
  for h: held_t do
    if held[h].valid then
      held[h].stale := true;
      if DECODER_ABANDONS & !(writing & writing_index = h) then
        clear_ref(held[h]);
      endif;
    endif;
  endfor;

  core_cap := CAP_DEFAULT;
  if CONTROL_FIX then
    control_pending := true;
  endif;
end;

-- End of work
-- A new-sector pass that stands offered to a detector with no sector left
-- holds nothing up once every slot is free.
rule "all sectors finished"
  next_sector = SUPPLY & ext_state != EXT_STREAMING & llr_count = 0
  & free_slots() = SLOTS & held_count() = 0 & !writing
==>
begin
end;

startstate
begin
  for s: slot_t do
    clear_slot(s);
    undefine llr_data[s];
    undefine ext_data[s];
    undefine ext_next[s];
    ext_flux[s] := false;
  endfor;
  for k: sector_t do
    sector_state[k] := UNUSED;
  endfor;
  undefine sector_cap;
  undefine pass_queue;
  pass_count := 0;
  undefine decode_queue;
  decode_count := 0;

  -- the end of both resets starts a transfer
  core_cap := CAP_DEFAULT;
  control_pending := true;
  resets_left := RESETS;

  ext_state := EXT_IDLE;
  undefine ext_new;
  undefine ext_pass;
  undefine llr_passes;
  llr_count := 0;

  stream_open := false;
  undefine stream_valid;
  undefine stream_slot;

  det_new_avail := false;
  next_sector := 0;
  undefine det_tags;
  det_count := 0;

  for h: held_t do
    clear_ref(held[h]);
  endfor;
  writing := false;
  undefine writing_index;
  crossing := false;
end;

-- Ownership

invariant "a slot belongs to one live sector"
  forall s: slot_t do
    slots[s].state != FREE
    -> (sector_state[slots[s].sector] = LIVE | sector_state[slots[s].sector] = QUEUED)
  endforall;

invariant "a codeword holds one slot"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slots[s1].state != FREE & slots[s2].state != FREE
     & slots[s1].sector = slots[s2].sector)
    -> slots[s1].codeword != slots[s2].codeword
  endforall endforall;

invariant "decode queue holds slots waiting for decode"
  forall i: slot_t do
    i < decode_count -> slots[decode_queue[i]].state = WAIT_DECODE
  endforall
  & forall s: slot_t do
    slots[s].state = WAIT_DECODE
    -> exists i: slot_t do i < decode_count & decode_queue[i] = s endexists
  endforall;

invariant "decoder holds only codewords in decode"
  forall h: held_t do
    (held[h].valid & !held[h].stale)
    -> (slots[held[h].slot].state = DECODING | slots[held[h].slot].state = WRITING)
       & slots[held[h].slot].sector = held[h].sector
       & slots[held[h].slot].codeword = held[h].codeword
  endforall;

invariant "iteration within the sector's cap"
  forall s: slot_t do
    slots[s].state != FREE -> slots[s].iteration <= sector_cap[slots[s].sector]
  endforall;

-- Data

invariant "repeated pass reads the final extrinsics"
  (ext_state = EXT_STREAMING & !ext_pass.new) ->
  forall c: codeword_t do
    ext_pass.members[c].live ->
      slots[ext_pass.members[c].slot].state = DETECT
      & !ext_flux[ext_pass.members[c].slot]
      & same_data(ext_data[ext_pass.members[c].slot], ext_pass.sector,
                  slots[ext_pass.members[c].slot].iteration - 1)
  endforall;

invariant "LLR pass writes only its own slots"
  forall i: pass_index_t do
    i < llr_count ->
    forall c: codeword_t do
      llr_passes[i].members[c].live ->
        slots[llr_passes[i].members[c].slot].state = DETECT
        & slots[llr_passes[i].members[c].slot].sector = llr_passes[i].sector
        & slots[llr_passes[i].members[c].slot].codeword = c
    endforall
  endforall;

-- Order and deadlock

invariant "no pass before the control transfer"
  ext_state = EXT_OFFERED -> !control_pending;

liveness "every sector finishes"
  next_sector = SUPPLY & free_slots() = SLOTS & held_count() = 0 & !writing;
