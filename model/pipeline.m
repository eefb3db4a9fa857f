-- grimma_tc store and lookup pipelines, cycle by cycle

const
  SCRUB_AT: 3;
  HOLD_AT: 6;
  STORE_WAIT_LIMIT: 2;
  ARM_YIELDS: true;

  -- Each run checks one part. STORE_LOOP has the exact store ports and
  -- arbitration and no lookups. GENERATIONS has the bump count, scrub and
  -- generation arithmetic, with stores taking the bank in any free cycle and
  -- no lines. BUNDLES has lines, fences and drains, with stale generations
  -- that never come round and a scrub that starts at any time.
  STORE_LOOP: 1;
  GENERATIONS: 2;
  BUNDLES: 3;
  CHECK: 2;
  STORE_PORTS: CHECK = STORE_LOOP;

type
  page_t: 0..1;
  slot_t: 0..1;
  age_t: 0..7;
  count_t: 0..7;
  wait_t: 0..7;
  bumps_t: 0..3;
  position_t: 1..5;
  store_choice_t: 0..8;
  fetch_t: 0..19;

  -- A translation as firmware made it. Its generation is kept as an age, the
  -- number of bumps of the page index since firmware read the generation, so
  -- 0 compares equal. live is cleared by every bump; it differs from age = 0
  -- only when the generation has wrapped.
  translation_t: record
    page: page_t;
    slot: slot_t;
    age: age_t;
    live: boolean;
  end;

  entry_t: record
    valid: boolean;
    translation: translation_t;
  end;

  port_t: record
    valid: boolean;
    page: page_t;
    waited: wait_t;
  end;

  stage_t: record
    valid: boolean;
    page: page_t;
  end;

  arm_state_t: enum { ARM_IDLE, ARM_WRITE, RETIRE_BUMP };
  op_kind_t: enum { OP_LINE, OP_INSTALL, OP_CLEAR, OP_ARM, OP_RETIRE };
  inst_state_t: enum { HELD, ISSUED, DRAINING };
  work_state_t: enum { NO_WORK, TRANSLATED, LINE_SENT, INSTALL_SENT };
  request_kind_t: enum { LOOKUP, SEQUENTIAL };

  -- the one request followed through the lookup pipeline
  tracked_t: record
    valid: boolean;
    kind: request_kind_t;
    page: page_t;
    position: position_t;
    entry: entry_t;
    hit: boolean;
    slot: slot_t;
    version: boolean;
  end;

var
  -- protection bank (both pages have the same page index and differ in the
  -- stored tag, so they share the armed flag, generation and pending report)
  port: array[0..1] of port_t;
  priority_port: 0..1;
  compare: stage_t;
  store_bump: boolean;
  other_bumps: bumps_t;
  armed: boolean;
  stored_tag: page_t;
  report_pending: boolean;
  arm_state: arm_state_t;
  arm_page: page_t;
  arm_gap: boolean;

  -- tag array, scrub and bump count
  entry: array[page_t] of entry_t;
  bump_count: count_t;
  scrub_count: count_t;
  scrubbing: boolean;
  scrub_read: array[page_t] of boolean;
  scrub_done: boolean;

  -- lookup pipeline and bundle store
  tracked: tracked_t;
  version: array[slot_t] of boolean;
  drain_left: 0..4;
  fence_left: 0..5;
  fence_needed: boolean;

  -- fill unit and the link from L2
  link_valid: boolean;
  link_kind: op_kind_t;
  link_page: page_t;
  link_slot: slot_t;
  line_held: boolean;
  line_slot: slot_t;
  inst_held: boolean;
  inst_state: inst_state_t;
  inst_kind: op_kind_t;
  inst_page: page_t;

  -- firmware
  last_arm_valid: boolean;
  last_arm: page_t;
  work_state: work_state_t;
  work: translation_t;
  slot_in_use: array[slot_t] of boolean;

  -- decode
  pair_valid: boolean;
  pair: translation_t;

-- generation bumps, applied at the end of a cycle

procedure age_translation(var t: translation_t; n: bumps_t);
begin
  if n > 0 then
    if CHECK = BUNDLES then
      t.age := 1;
    else
      t.age := (t.age + n) % 8;
    endif;
    t.live := false;
  endif;
end;

function saturated(c: count_t; n: bumps_t): count_t;
begin
  if CHECK != GENERATIONS then
    return 0;
  endif;
  if c + n > 7 then
    return 7;
  endif;
  return c + n;
end;

procedure apply_bumps(n: bumps_t);
begin
  for p: page_t do
    if entry[p].valid then
      age_translation(entry[p].translation, n);
    endif;
  endfor;
  if pair_valid then
    age_translation(pair, n);
  endif;
  if work_state != NO_WORK then
    age_translation(work, n);
  endif;
  if tracked.valid & tracked.kind = LOOKUP & tracked.position >= 2
     & tracked.position <= 3 & tracked.entry.valid then
    age_translation(tracked.entry.translation, n);
  endif;
  if n > 0 then
    fence_needed := true;
  endif;
end;

-- firmware

procedure firmware_drops_work();
begin
  if work_state = TRANSLATED | work_state = LINE_SENT then
    work_state := NO_WORK;
    undefine work;
  endif;
end;

procedure firmware_frees_slots();
begin
  for b: slot_t do
    slot_in_use[b] := false;
  endfor;
end;

procedure present(kind: op_kind_t);
begin
  link_valid := true;
  link_kind := kind;
end;

-- control decisions of a cycle, from the state at its start

function install_cycle(): boolean;
begin
  return inst_held & inst_state = HELD
         & (inst_kind = OP_INSTALL | inst_kind = OP_CLEAR) & !scrubbing;
end;

function released(): boolean;
begin
  return CHECK != GENERATIONS | bump_count < HOLD_AT;
end;

function retire_starts(): boolean;
begin
  return inst_held & inst_state = HELD & inst_kind = OP_RETIRE
         & arm_state = ARM_IDLE & released();
end;

-- An arm reads the bank's tag macro in one cycle and writes both macros in
-- the next. With ARM_YIELDS it starts only when no store waits for the bank;
-- otherwise it leaves the cycle after each arm write to the stores.
function arm_starts(): boolean;
begin
  if !(inst_held & inst_state = HELD & inst_kind = OP_ARM
       & arm_state = ARM_IDLE & released()) then
    return false;
  endif;
  if ARM_YIELDS then
    return !port[0].valid & !port[1].valid;
  endif;
  return !arm_gap;
end;

function bank_busy(): boolean;
begin
  return arm_state = ARM_WRITE | arm_starts();
end;

function granted(k: 0..1): boolean;
begin
  return !bank_busy() & port[k].valid & (!port[1 - k].valid | priority_port = k);
end;

function line_may_go(): boolean;
begin
  return line_held & !fence_needed & fence_left = 0;
end;

-- input combinations that cannot happen in this state
function possible(store: store_choice_t; fetch: fetch_t;
                  write_line: boolean; apb_scrub: boolean): boolean;
var
  accept_kind: 0..3;
  event_kind: 0..3;
begin
  if STORE_PORTS then
    if fetch != 0 | write_line | apb_scrub then
      return false;
    endif;
    if store / 3 != 0 & port[0].valid & !granted(0) then
      return false;
    endif;
    if store % 3 != 0 & port[1].valid & !granted(1) then
      return false;
    endif;
    return true;
  endif;
  if store > 2 | store != 0 & bank_busy() then
    return false;
  endif;
  if apb_scrub & scrubbing then
    return false;
  endif;
  if install_cycle() & fetch != 0 then
    return false;
  endif;
  if (fetch = 2 | fetch = 3) & (!scrubbing | scrub_read[fetch - 2]) then
    return false;
  endif;
  if fetch = 1 & !line_may_go() then
    return false;
  endif;
  if write_line & (fetch = 1 | !line_may_go()) then
    return false;
  endif;

  -- fetch reads have priority over a normal line write to the same macros
  if write_line & tracked.valid & tracked.hit & tracked.position >= 4
     & tracked.slot = line_slot then
    return false;
  endif;

  if fetch < 4 then
    return true;
  endif;
  accept_kind := (fetch - 4) / 4;
  event_kind := (fetch - 4) % 4;
  if accept_kind != 0 & tracked.valid then
    return false;
  endif;
  if accept_kind = 3 & !pair_valid then
    return false;
  endif;
  if event_kind != 0 & tracked.valid then
    return false;
  endif;
  if event_kind = 3 & !pair_valid then
    return false;
  endif;
  return true;
end;

startstate "reset"
begin
  for k: 0..1 do
    port[k].valid := false;
    undefine port[k].page;
    undefine port[k].waited;
  endfor;
  priority_port := 0;
  compare.valid := false;
  undefine compare.page;
  store_bump := false;
  other_bumps := 0;
  armed := false;
  undefine stored_tag;
  report_pending := false;
  arm_state := ARM_IDLE;
  undefine arm_page;
  arm_gap := false;
  for p: page_t do
    entry[p].valid := false;
    undefine entry[p].translation;
    scrub_read[p] := false;
  endfor;
  bump_count := 0;
  scrub_count := 0;
  scrubbing := false;
  scrub_done := false;
  undefine tracked;
  tracked.valid := false;
  for b: slot_t do
    version[b] := false;
    slot_in_use[b] := false;
  endfor;
  drain_left := 0;
  fence_left := 0;
  fence_needed := false;
  link_valid := false;
  undefine link_kind;
  undefine link_page;
  undefine link_slot;
  line_held := false;
  undefine line_slot;
  inst_held := false;
  undefine inst_state;
  undefine inst_kind;
  undefine inst_page;
  last_arm_valid := false;
  undefine last_arm;
  work_state := NO_WORK;
  undefine work;
  pair_valid := false;
  undefine pair;
end;

-- Firmware and L2 act between clock edges. L2 presents one transfer at a time
-- in firmware order, and firmware keeps the rules of the fill links.

ruleset p: page_t do
  rule "firmware sends ARM"
    !link_valid
  ==>
  begin
    firmware_drops_work();
    if last_arm_valid & last_arm != p then
      firmware_frees_slots();
    endif;
    last_arm_valid := true;
    last_arm := p;
    present(OP_ARM);
    link_page := p;
  end;

  rule "firmware reads PAGE_STATUS and translates"
    !STORE_PORTS & work_state = NO_WORK & armed & !report_pending & last_arm_valid & last_arm = p
  ==>
  begin
    work_state := TRANSLATED;
    work.page := p;
    undefine work.slot;
    work.age := 0;
    work.live := true;

    -- this run writes no lines
    if CHECK = GENERATIONS then
      work.slot := 0;
      work_state := LINE_SENT;
    endif;
  end;

  rule "firmware sends CLEAR"
    !STORE_PORTS & !link_valid
  ==>
  begin
    present(OP_CLEAR);
    link_page := p;
  end;
end;

rule "firmware sends RETIRE"
  !link_valid
==>
begin
  firmware_drops_work();
  firmware_frees_slots();
  present(OP_RETIRE);
end;

rule "firmware takes the report"
  report_pending
==>
begin
  report_pending := false;
  firmware_drops_work();
  firmware_frees_slots();
end;

ruleset b: slot_t do
  rule "firmware sends LINE"
    work_state = TRANSLATED & !link_valid & !slot_in_use[b]
  ==>
  begin
    work.slot := b;
    work_state := LINE_SENT;
    slot_in_use[b] := true;
    present(OP_LINE);
    link_slot := b;
  end;
end;

rule "firmware sends INSTALL"
  work_state = LINE_SENT & !link_valid
==>
begin
  work_state := INSTALL_SENT;
  present(OP_INSTALL);
  link_page := work.page;
end;

-- One clock cycle. The inputs are the stores presented on the two ports, the
-- fetch pipeline's choice (fetch), a normal line write (write_line) and the
-- APB scrub command. fetch 0 holds the pipeline on the fetch queue, 1 holds
-- it for a forced line write, 2 and 3 hold it for a scrub step of set 0 or 1;
-- 4 to 19 advance it, with (fetch - 4) div 4 the request accepted into the
-- followed slot (0 none, 1 and 2 a lookup of page 0 or 1, 3 a sequential
-- fetch) and (fetch - 4) mod 4 the untracked request passing cycle 3 (same
-- coding).

ruleset store: store_choice_t; fetch: fetch_t;
        write_line: boolean; apb_scrub: boolean do
  rule "clock"
    possible(store, fetch, write_line, apb_scrub)
  ==>
  var
    advance: boolean;
    install: boolean;
    scrub_step: boolean;
    scrub_set: page_t;
    forced_line: boolean;
    accept_kind: 0..3;
    event_kind: 0..3;
    arm_start: boolean;
    retire_start: boolean;
    grant: array[0..1] of boolean;
    store_hit: boolean;
    replace_bump: boolean;
    retire_bump: boolean;
    bumps_now: bumps_t;
    next_bumps: bumps_t;
    next_store_bump: boolean;
    next_armed: boolean;
    completes: boolean;
    line_now: boolean;
    fence_now: boolean;
    drain_now: boolean;
    hit: boolean;
    all_read: boolean;
    t: entry_t;
  begin
    -- pipeline control for this cycle
    install := install_cycle();
    forced_line := fetch = 1;
    scrub_step := fetch = 2 | fetch = 3;
    if scrub_step then
      scrub_set := fetch - 2;
    endif;
    advance := fetch >= 4;
    if advance then
      accept_kind := (fetch - 4) / 4;
      event_kind := (fetch - 4) % 4;
    else
      accept_kind := 0;
      event_kind := 0;
    endif;
    line_now := forced_line | write_line;
    fence_now := line_held & fence_needed & fence_left = 0;

    -- store bank: arm or retire issue, arbitration, compare
    arm_start := arm_starts();
    retire_start := retire_starts();
    for k: 0..1 do
      grant[k] := granted(k);
    endfor;
    if grant[0] & port[1].valid | grant[1] & port[0].valid then
      priority_port := 1 - priority_port;
    endif;

    next_armed := armed;
    store_hit := false;
    if compare.valid then
      store_hit := armed & stored_tag = compare.page;
      if store_hit then
        next_armed := false;
      endif;
    endif;

    replace_bump := false;
    if arm_state = ARM_WRITE then
      assert !compare.valid "store compare in an arm's write cycle";
      replace_bump := armed & stored_tag != arm_page;
      next_armed := true;
      stored_tag := arm_page;
    endif;
    retire_bump := false;
    if retire_start then
      retire_bump := true;
      next_armed := false;
    endif;

    -- the bumps registered last cycle are applied at the end of this one
    bumps_now := other_bumps;
    if store_bump then
      bumps_now := bumps_now + 1;
      report_pending := true;
    endif;
    next_store_bump := store_hit;
    next_bumps := 0;
    if replace_bump then
      next_bumps := next_bumps + 1;
    endif;
    if retire_bump then
      next_bumps := next_bumps + 1;
    endif;

    -- tag array: install or clear, which holds lookups for this cycle
    drain_now := false;
    if install then
      if inst_kind = OP_CLEAR then
        entry[inst_page].valid := false;
        undefine entry[inst_page].translation;
      else
        assert work_state = INSTALL_SENT "install that firmware did not send";
        if armed & work.age = 0 then
          entry[inst_page].valid := true;
          entry[inst_page].translation := work;
        endif;
        work_state := NO_WORK;
        undefine work;
      endif;
      drain_now := true;
    endif;

    -- scrub step: clear the entry if its generation differs from the page's
    completes := false;
    if scrub_step then
      if entry[scrub_set].valid & entry[scrub_set].translation.age != 0 then
        entry[scrub_set].valid := false;
        undefine entry[scrub_set].translation;
      endif;
      scrub_read[scrub_set] := true;
      all_read := true;
      for p: page_t do
        all_read := all_read & scrub_read[p];
      endfor;
      completes := all_read;
    endif;

    -- cycle 3 of the followed request or of an untracked one
    if advance & tracked.valid & tracked.position = 3 then
      if tracked.kind = LOOKUP then
        hit := tracked.entry.valid & tracked.entry.translation.age = 0;
        scrub_done := false;
        if hit then
          assert tracked.entry.translation.live "a lookup hits a retired translation";
          pair_valid := true;
          pair := tracked.entry.translation;
        else
          pair_valid := false;
          undefine pair;
        endif;
      else
        hit := pair_valid & !scrub_done;
        if hit then
          hit := pair.age = 0;
        endif;
        if hit then
          assert pair.live "a sequential fetch hits a retired translation";
        else
          pair_valid := false;
          undefine pair;
        endif;
      endif;
      tracked.hit := hit;
      if hit then
        if tracked.kind = LOOKUP then
          tracked.slot := tracked.entry.translation.slot;
        else
          tracked.slot := pair.slot;
        endif;
        tracked.version := version[tracked.slot];
      endif;
      undefine tracked.entry;
    endif;
    if advance & event_kind != 0 then
      if event_kind = 3 then
        hit := pair_valid & !scrub_done;
        if hit then
          hit := pair.age = 0;
        endif;
        if !hit then
          pair_valid := false;
          undefine pair;
        endif;
      else
        t := entry[event_kind - 1];
        scrub_done := false;
        if t.valid & t.translation.age = 0 then
          pair_valid := true;
          pair := t.translation;
        else
          pair_valid := false;
          undefine pair;
        endif;
      endif;
    endif;

    -- move the followed request; its tag read is at the end of cycle 1
    if advance & tracked.valid then
      if tracked.position = 5 then
        undefine tracked;
        tracked.valid := false;
      else
        if tracked.position = 1 & tracked.kind = LOOKUP then
          tracked.entry := entry[tracked.page];
        endif;
        if tracked.position = 3 & (!tracked.hit | CHECK = GENERATIONS) then
          undefine tracked;
          tracked.valid := false;
        else
          tracked.position := tracked.position + 1;
        endif;
      endif;
    endif;
    if accept_kind != 0 then
      undefine tracked;
      tracked.valid := true;
      tracked.position := 1;
      tracked.hit := false;
      if accept_kind = 3 then
        tracked.kind := SEQUENTIAL;
      else
        tracked.kind := LOOKUP;
        tracked.page := accept_kind - 1;
      endif;
    endif;

    -- bundle store: a line is written when no fence or drain is outstanding
    if line_now then
      version[line_slot] := !version[line_slot];
      line_held := false;
      undefine line_slot;
    endif;

    -- fence and drain count pipeline advances
    if advance & fence_left > 0 then
      fence_left := fence_left - 1;
    endif;
    if fence_now then
      fence_needed := false;
      if advance then
        fence_left := 4;
      else
        fence_left := 5;
      endif;
    endif;
    if advance & drain_left > 0 then
      drain_left := drain_left - 1;
    endif;
    if inst_held & inst_state = DRAINING & drain_left = 0 then
      inst_held := false;
      undefine inst_state;
      undefine inst_kind;
      undefine inst_page;
    endif;
    if drain_now then
      inst_state := DRAINING;
      drain_left := 4;
    endif;

    -- arm and retire progress
    if arm_state = ARM_WRITE | arm_state = RETIRE_BUMP then
      arm_state := ARM_IDLE;
      undefine arm_page;
      inst_held := false;
      undefine inst_state;
      undefine inst_kind;
      undefine inst_page;
      arm_gap := true;
    else
      arm_gap := false;
    endif;
    if arm_start then
      arm_state := ARM_WRITE;
      arm_page := inst_page;
      inst_state := ISSUED;
    endif;
    if retire_start then
      arm_state := RETIRE_BUMP;
      inst_state := ISSUED;
    endif;

    -- store ports and compare stage
    compare.valid := false;
    undefine compare.page;
    if !STORE_PORTS & store != 0 then
      compare.valid := true;
      compare.page := store - 1;
    endif;
    for k: 0..1 do
      if grant[k] then
        assert port[k].waited <= STORE_WAIT_LIMIT "a store waited too long for its bank";
        compare.valid := true;
        compare.page := port[k].page;
        port[k].valid := false;
        undefine port[k].page;
        undefine port[k].waited;
      elsif port[k].valid then
        if port[k].waited < 7 then
          port[k].waited := port[k].waited + 1;
        endif;
      endif;
    endfor;
    if STORE_PORTS & store / 3 != 0 then
      port[0].valid := true;
      port[0].page := store / 3 - 1;
      port[0].waited := 0;
    endif;
    if STORE_PORTS & store % 3 != 0 then
      port[1].valid := true;
      port[1].page := store % 3 - 1;
      port[1].waited := 0;
    endif;
    armed := next_armed;

    -- fill unit takes a transfer on one link only when nothing taken on the
    -- other link is still pending
    if link_valid & !line_held & !inst_held then
      if link_kind = OP_LINE then
        line_held := true;
        line_slot := link_slot;
      else
        inst_held := true;
        inst_state := HELD;
        inst_kind := link_kind;
        if link_kind != OP_RETIRE then
          inst_page := link_page;
        endif;
      endif;
      link_valid := false;
      undefine link_kind;
      undefine link_page;
      undefine link_slot;
    endif;

    -- generation bumps and the bump count
    apply_bumps(bumps_now);
    store_bump := next_store_bump;
    other_bumps := next_bumps;
    if completes then
      bump_count := saturated(scrub_count, bumps_now);
      scrub_count := 0;
      scrubbing := false;
      for p: page_t do
        scrub_read[p] := false;
      endfor;
      scrub_done := true;

      -- sequential fetches miss until decode's next lookup replaces the pair
      pair_valid := false;
      undefine pair;
    else
      bump_count := saturated(bump_count, bumps_now);
      if scrubbing then
        scrub_count := saturated(scrub_count, bumps_now);
      elsif bump_count >= SCRUB_AT | apb_scrub then
        scrubbing := true;
        scrub_count := 0;
      endif;
    endif;
  end;
end;

-- generations never come round to a stale entry or pair that can still hit

invariant "an entry whose generation compares equal is live"
  forall p: page_t do
    entry[p].valid & entry[p].translation.age = 0 -> entry[p].translation.live
  endforall;

invariant "decode's page and generation compare equal only while live"
  pair_valid & pair.age = 0 & !scrub_done -> pair.live;

-- no line overwrites bundles that a hit in flight still reads

invariant "bundles under a hit in flight are unchanged"
  tracked.valid & tracked.hit & tracked.position >= 4
  -> version[tracked.slot] = tracked.version;

liveness "arms and retires are released"
  bump_count < HOLD_AT;
