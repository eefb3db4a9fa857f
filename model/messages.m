-- grimma_tc protection and generation protocol, message level

const
  -- fetch requests in flight in the block (two run far past five minutes)
  FETCH_DEPTH: 1;

type
  page_t: scalarset(2);
  slot_t: scalarset(2);
  fetch_count_t: 0..FETCH_DEPTH;

  -- A translation as firmware made it. stale is set when the page index is
  -- bumped after firmware read the generation, which is what the generation
  -- compare sees, and no generation comes round in this model. current is a
  -- ghost cleared by every bump and by every store to the page, and mine is
  -- cleared by every line that overwrites the translation's bundles.
  translation_t: record
    page: page_t;
    slot: slot_t;
    stale: boolean;
    current: boolean;
    mine: boolean;
  end;

  op_kind_t: enum { OP_LINE, OP_INSTALL, OP_CLEAR, OP_ARM, OP_RETIRE };
  held_state_t: enum { HELD, ISSUED, DRAINING };
  work_state_t: enum { NO_WORK, TRANSLATED, LINE_SENT, INSTALL_SENT };

  entry_t: record
    valid: boolean;
    translation: translation_t;
  end;

  request_kind_t: enum { LOOKUP, SEQUENTIAL };
  request_phase_t: enum { ACCEPTED, TAG_READ, CHECKED, READ };

  request_t: record
    kind: request_kind_t;
    phase: request_phase_t;
    page: page_t;
    valid: boolean;
    translation: translation_t;
    hit: boolean;
    marked: boolean;
  end;

var
  -- protection: both pages have the same page index and differ in the stored
  -- tag, so they share the armed flag, the generation and the pending report
  armed: boolean;
  armed_page: page_t;
  report_pending: boolean;
  protect_busy: boolean;
  protect_kind: op_kind_t;
  protect_page: page_t;

  -- tag array (entry p holds the translation of guest PC p, which lies in
  -- page p) and scrub
  entry: array[page_t] of entry_t;
  scrubbing: boolean;
  scrub_read: array[page_t] of boolean;
  scrub_done: boolean;

  -- fetch requests in the block, oldest first
  request: array[0..FETCH_DEPTH-1] of request_t;
  requests: fetch_count_t;

  -- fill unit
  line_held: boolean;
  line_slot: slot_t;
  inst_held: boolean;
  inst_state: held_state_t;
  inst_kind: op_kind_t;
  inst_page: page_t;
  line_first: boolean;
  fence_needed: boolean;

  -- L2: the oldest firmware operation not yet taken, on its link
  queued: boolean;
  queue_kind: op_kind_t;
  queue_page: page_t;
  queue_slot: slot_t;

  -- firmware
  last_arm_valid: boolean;
  last_arm: page_t;
  work_state: work_state_t;
  work: translation_t;
  slot_in_use: array[slot_t] of boolean;

  -- decode
  pair_valid: boolean;
  pair: translation_t;
  lookups_out: fetch_count_t;
  sent_kind: array[0..FETCH_DEPTH-1] of request_kind_t;

-- ghost updates

procedure age_translation(var t: translation_t);
begin
  t.stale := true;
  t.current := false;
end;

procedure stale_translation(var t: translation_t; p: page_t);
begin
  if t.page = p then
    t.current := false;
  endif;
end;

procedure overwrite_translation(var t: translation_t; b: slot_t);
begin
  if t.slot = b then
    t.mine := false;
  endif;
end;

procedure bump();
begin
  for p: page_t do
    if entry[p].valid then
      age_translation(entry[p].translation);
    endif;
  endfor;
  if pair_valid then
    age_translation(pair);
  endif;
  if work_state != NO_WORK then
    age_translation(work);
  endif;
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].valid then
      age_translation(request[n].translation);
    endif;
  endfor;

  fence_needed := true;
end;

procedure code_changed(p: page_t);
begin
  for e: page_t do
    if entry[e].valid then
      stale_translation(entry[e].translation, p);
    endif;
  endfor;
  if pair_valid then
    stale_translation(pair, p);
  endif;
  if work_state != NO_WORK then
    stale_translation(work, p);
  endif;
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].valid then
      stale_translation(request[n].translation, p);
    endif;
  endfor;
end;

-- Firmware writes one line per translation and starts the next translation
-- after the install was sent, so a line belongs to the translation in work.
procedure bundles_written(b: slot_t);
begin
  for e: page_t do
    if entry[e].valid then
      overwrite_translation(entry[e].translation, b);
    endif;
  endfor;
  if pair_valid then
    overwrite_translation(pair, b);
  endif;
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].valid then
      overwrite_translation(request[n].translation, b);
    endif;
  endfor;
  if (work_state = LINE_SENT | work_state = INSTALL_SENT) & work.slot = b then
    work.mine := true;
  endif;
end;

-- Firmware drops a translation that it has not yet sent to install when it
-- arms or retires the page index or takes its report, because otherwise the
-- generation it read could come round again before the install.
procedure firmware_drops_work();
begin
  if work_state = TRANSLATED | work_state = LINE_SENT then
    work_state := NO_WORK;
    undefine work;
  endif;
end;

-- firmware knows that the page index was bumped or will be before its next line
procedure firmware_frees_slots();
begin
  for b: slot_t do
    slot_in_use[b] := false;
  endfor;
end;

procedure send(kind: op_kind_t; p: page_t);
begin
  queued := true;
  queue_kind := kind;
  queue_page := p;
end;

procedure unqueue();
begin
  queued := false;
  undefine queue_kind;
  undefine queue_page;
  undefine queue_slot;
end;

procedure release_inst();
begin
  inst_held := false;
  undefine inst_state;
  undefine inst_kind;
  undefine inst_page;
end;

-- Requests that read the tag array before an install or clear wrote it, and
-- every request in flight when a fence entered, must leave the bundle read
-- before the operation completes.
procedure mark_requests(from_tag_read: boolean);
begin
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].phase != READ
       & (!from_tag_read | request[n].phase != ACCEPTED) then
      request[n].marked := true;
    endif;
  endfor;
end;

function drained(): boolean;
begin
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].marked then
      return false;
    endif;
  endfor;
  return true;
end;

procedure operation_takes_effect();
begin
  if line_held & line_first then
    error "an operation took effect before an earlier line";
  endif;
end;

startstate "reset"
begin
  armed := false;
  undefine armed_page;
  report_pending := false;
  protect_busy := false;
  undefine protect_kind;
  undefine protect_page;
  for p: page_t do
    entry[p].valid := false;
    undefine entry[p].translation;
  endfor;
  scrubbing := false;
  for p: page_t do
    scrub_read[p] := false;
  endfor;
  scrub_done := false;
  undefine request;
  requests := 0;
  line_held := false;
  undefine line_slot;
  inst_held := false;
  undefine inst_state;
  undefine inst_kind;
  undefine inst_page;
  line_first := true;
  fence_needed := false;
  queued := false;
  undefine queue_kind;
  undefine queue_page;
  undefine queue_slot;
  last_arm_valid := false;
  undefine last_arm;
  work_state := NO_WORK;
  undefine work;
  for b: slot_t do
    slot_in_use[b] := false;
  endfor;
  pair_valid := false;
  undefine pair;
  lookups_out := 0;
  undefine sent_kind;
end;

-- firmware

ruleset p: page_t do
  rule "firmware sends ARM"
    !queued
  ==>
  begin
    firmware_drops_work();
    if last_arm_valid & last_arm != p then
      firmware_frees_slots();
    endif;
    last_arm_valid := true;
    last_arm := p;
    send(OP_ARM, p);
  end;

  -- Firmware reads the generation and the guest code once PAGE_STATUS shows
  -- ARMED with no report pending and its last arm of the index was this page.
  rule "firmware reads PAGE_STATUS and translates"
    work_state = NO_WORK & armed & !report_pending & last_arm_valid & last_arm = p
  ==>
  begin
    work_state := TRANSLATED;
    work.page := p;
    undefine work.slot;
    work.stale := false;
    work.current := true;
    work.mine := false;
  end;

  rule "firmware sends CLEAR"
    !queued
  ==>
  begin
    send(OP_CLEAR, p);
  end;
end;

rule "firmware sends RETIRE"
  !queued
==>
begin
  firmware_drops_work();
  firmware_frees_slots();
  queued := true;
  queue_kind := OP_RETIRE;
end;

rule "firmware takes the report"
  report_pending
==>
begin
  if !last_arm_valid then
    error "report for a page index that firmware never armed";
  endif;
  report_pending := false;
  firmware_drops_work();
  firmware_frees_slots();
end;

-- a slot is reused only after its translation was retired or bumped
ruleset b: slot_t do
  rule "firmware sends LINE"
    work_state = TRANSLATED & !queued & !slot_in_use[b]
  ==>
  begin
    work.slot := b;
    work_state := LINE_SENT;
    slot_in_use[b] := true;
    send(OP_LINE, work.page);
    queue_slot := b;
  end;
end;

rule "firmware sends INSTALL"
  work_state = LINE_SENT & !queued
==>
begin
  work_state := INSTALL_SENT;
  send(OP_INSTALL, work.page);
end;

-- fill unit: a transfer is taken on one link only when nothing taken on the
-- other link is still pending

rule "fill takes a line"
  queued & queue_kind = OP_LINE & !line_held & !inst_held
==>
begin
  line_held := true;
  line_slot := queue_slot;
  if inst_held then
    line_first := false;
  endif;
  unqueue();
end;

rule "fill takes an operation"
  queued & queue_kind != OP_LINE & !inst_held & !line_held
==>
begin
  inst_held := true;
  inst_state := HELD;
  inst_kind := queue_kind;
  if queue_kind != OP_RETIRE then
    inst_page := queue_page;
  endif;
  if line_held then
    line_first := true;
  endif;
  unqueue();
end;

-- after any bump no line is written until a fence has passed the pipeline
rule "fence enters the fetch pipeline"
  fence_needed & line_held
==>
begin
  fence_needed := false;
  mark_requests(false);
end;

rule "line is written"
  line_held & !fence_needed & drained()
==>
begin
  if inst_held & inst_state != DRAINING & !line_first then
    error "a line was written before an earlier operation";
  endif;
  for n: 0..FETCH_DEPTH-1 do
    if n < requests & request[n].hit & request[n].phase = CHECKED
       & request[n].translation.slot = line_slot then
      error "line overwrites bundles that a hit in flight still reads";
    endif;
  endfor;
  bundles_written(line_slot);
  line_held := false;
  undefine line_slot;
  line_first := true;
end;

-- installs and clears wait for a running scrub
rule "install or clear takes the tag array"
  inst_held & inst_state = HELD & (inst_kind = OP_INSTALL | inst_kind = OP_CLEAR)
  & !scrubbing
==>
var p: page_t;
begin
  operation_takes_effect();
  p := inst_page;
  if inst_kind = OP_CLEAR then
    entry[p].valid := false;
    undefine entry[p].translation;
  else
    if work_state != INSTALL_SENT then
      error "install that firmware did not send";
    endif;
    if armed & !work.stale then
      entry[p].valid := true;
      entry[p].translation := work;
    endif;
    work_state := NO_WORK;
    undefine work;
  endif;
  mark_requests(true);
  inst_state := DRAINING;
end;

rule "install or clear completes"
  inst_held & inst_state = DRAINING & drained()
==>
begin
  release_inst();
  line_first := true;
end;

rule "fill issues an arm or retire"
  inst_held & inst_state = HELD & (inst_kind = OP_ARM | inst_kind = OP_RETIRE)
  & !protect_busy
==>
begin
  inst_state := ISSUED;
  protect_busy := true;
  protect_kind := inst_kind;
  if inst_kind = OP_ARM then
    protect_page := inst_page;
  endif;
end;

rule "protection performs the arm or retire"
  protect_busy
==>
begin
  operation_takes_effect();
  if protect_kind = OP_ARM then
    if armed & armed_page != protect_page then
      bump();
    endif;
    armed := true;
    armed_page := protect_page;
  else
    bump();
    armed := false;
    undefine armed_page;
  endif;
  protect_busy := false;
  undefine protect_kind;
  undefine protect_page;

  -- done to the fill unit
  if !inst_held | inst_state != ISSUED then
    error "protection done that the fill unit did not expect";
  endif;
  release_inst();
  line_first := true;
end;

-- Stores. Only the protected line of each page is modelled.
ruleset p: page_t do
  rule "store"
    true
  ==>
  begin
    code_changed(p);
    if armed & armed_page = p then
      armed := false;
      undefine armed_page;
      bump();
      report_pending := true;
    endif;
  end;
end;

-- scrub

-- The scrub starts by itself on the bump count or on the APB command. The
-- count and its thresholds are in the pipeline model, so here a scrub may
-- start at any time.
rule "scrub starts"
  !scrubbing
==>
begin
  scrubbing := true;
end;

-- the sweep order is left free
ruleset p: page_t do
  rule "scrub reads a set"
    scrubbing & !scrub_read[p]
  ==>
  var done: boolean;
  begin
    if entry[p].valid & entry[p].translation.stale then
      entry[p].valid := false;
      undefine entry[p].translation;
    endif;
    scrub_read[p] := true;
    done := true;
    for q: page_t do
      done := done & scrub_read[q];
    endfor;
    if done then
      scrubbing := false;
      for q: page_t do
        scrub_read[q] := false;
      endfor;
      scrub_done := true;

      -- every sequential fetch misses from here until decode's next lookup,
      -- which replaces the pair, so the pair is dropped now
      pair_valid := false;
      undefine pair;
    endif;
  end;
end;

-- decode and the fetch requests

ruleset p: page_t do
  rule "decode sends a lookup"
    requests < FETCH_DEPTH
  ==>
  begin
    request[requests].kind := LOOKUP;
    request[requests].phase := ACCEPTED;
    request[requests].page := p;
    request[requests].valid := false;
    undefine request[requests].translation;
    request[requests].hit := false;
    request[requests].marked := false;
    sent_kind[requests] := LOOKUP;
    requests := requests + 1;
    pair_valid := false;
    undefine pair;
    lookups_out := lookups_out + 1;
  end;
end;

-- decode continues only the translation of its latest lookup
rule "decode sends a sequential fetch"
  requests < FETCH_DEPTH & pair_valid & lookups_out = 0
==>
begin
  request[requests].kind := SEQUENTIAL;
  request[requests].phase := TAG_READ;
  request[requests].page := pair.page;
  request[requests].valid := true;
  request[requests].translation := pair;
  request[requests].hit := false;
  request[requests].marked := false;
  sent_kind[requests] := SEQUENTIAL;
  requests := requests + 1;
end;

ruleset n: 0..FETCH_DEPTH-1 do
  rule "lookup reads the tag array"
    n < requests & request[n].phase = ACCEPTED
    & (n = 0 | request[n - 1].phase != ACCEPTED)
  ==>
  begin
    request[n].phase := TAG_READ;
    request[n].valid := entry[request[n].page].valid;
    if entry[request[n].page].valid then
      request[n].translation := entry[request[n].page].translation;
    endif;
  end;

  rule "generation check"
    n < requests & request[n].phase = TAG_READ
    & (n = 0 | request[n - 1].phase = CHECKED | request[n - 1].phase = READ)
  ==>
  begin
    request[n].phase := CHECKED;
    if request[n].kind = LOOKUP then
      request[n].hit := request[n].valid & !request[n].translation.stale;
      scrub_done := false;
    else
      request[n].hit := !request[n].translation.stale & !scrub_done;
    endif;
    if request[n].hit then
      assert request[n].translation.current "a translation that is no longer current hits";
      assert request[n].translation.mine "a hit points at bundles of another translation";
    else
      request[n].valid := false;
      undefine request[n].translation;
    endif;
  end;

  rule "bundle read"
    n < requests & request[n].phase = CHECKED
    & (n = 0 | request[n - 1].phase = READ)
  ==>
  begin
    request[n].phase := READ;
    request[n].marked := false;
    if request[n].hit then
      assert request[n].translation.mine "a hit returns bundles of another translation";
    endif;
  end;
end;

rule "decode takes a beat"
  requests > 0 & request[0].phase = READ
==>
begin
  if sent_kind[0] != request[0].kind then
    error "beat that decode did not expect";
  endif;
  if request[0].kind = LOOKUP then
    lookups_out := lookups_out - 1;
    if request[0].hit & lookups_out = 0 then
      pair_valid := true;
      pair := request[0].translation;
    endif;
  elsif !request[0].hit & lookups_out = 0 then
    pair_valid := false;
    undefine pair;
  endif;
  for n: 0..FETCH_DEPTH-1 do
    if n + 1 < requests then
      request[n] := request[n + 1];
      sent_kind[n] := sent_kind[n + 1];
    endif;
  endfor;
  undefine request[requests - 1];
  undefine sent_kind[requests - 1];
  requests := requests - 1;
end;

-- ownership and data in every state

invariant "an entry that can hit holds a current translation"
  forall p: page_t do
    entry[p].valid & !entry[p].translation.stale
    -> entry[p].translation.current & entry[p].translation.mine
  endforall;

invariant "decode's page and generation are current while they can hit"
  pair_valid & !pair.stale & !scrub_done
  -> pair.current & pair.mine;

-- the run reaches its cases

cover "a sequential fetch hits"
  exists n: 0..FETCH_DEPTH-1 do
    n < requests & request[n].kind = SEQUENTIAL & request[n].hit
  endexists;

cover "a line waits for a fence behind a hit in flight"
  line_held & exists n: 0..FETCH_DEPTH-1 do
    n < requests & request[n].hit & request[n].marked
  endexists;

cover "an install waits for the scrub"
  inst_held & inst_state = HELD & inst_kind = OP_INSTALL & scrubbing;

cover "an operation waits behind a pending line"
  queued & queue_kind != OP_LINE & line_held;

-- every pending operation completes

liveness "every pending operation completes"
  !queued & !line_held & !inst_held & !protect_busy & requests = 0 & !scrubbing;
