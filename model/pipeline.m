-- grimma_tc store and lookup pipelines, cycle by cycle

const
  SCRUB_AT: 3;
  HOLD_AT: 6;

  -- cycles a store may wait in its port register, and from presentation to
  -- its bank (a request accepted 5 cycles after the store was presented reads
  -- the generation in the cycle after the bump lands)
  BANK_WAIT_LIMIT: 2;
  STORE_WAIT_LIMIT: 4;

  -- Each run checks one part. STORE_LOOP has the exact store ports and
  -- arbitration and no lookups. GENERATIONS has the bump count, scrub and
  -- generation arithmetic, with stores taking the bank in any free cycle and
  -- no lines. BUNDLES has lines, fences and drains, with stale generations
  -- that never come round and a scrub that starts at any time.
  STORE_LOOP: 1;
  GENERATIONS: 2;
  BUNDLES: 3;
  CHECK: 2;

type
  page_t: 0..1;
  slot_t: 0..1;
  age_t: 0..7;
  count_t: 0..7;
  wait_t: 0..7;
  bumps_t: 0..3;
  position_t: 1..5;
  choice_t: 0..2;
  fetch_t: 0..19;

  -- A translation as firmware made it. Its generation is kept as an age, the
  -- number of bumps of the page index since firmware read the generation, so
  -- 0 compares equal. live is cleared by every bump, and it differs from
  -- age = 0 only when the generation has come round.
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
    presented: wait_t;
  end;

  stage_t: record
    valid: boolean;
    page: page_t;
  end;

  arm_state_t: enum { ARM_IDLE, ARM_COMPARE, BUMP_WAIT };
  op_kind_t: enum { OP_LINE, OP_INSTALL, OP_CLEAR, OP_ARM, OP_RETIRE };
  inst_state_t: enum { HELD, CHECKED, ISSUED, DRAINING };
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
  offer: array[0..1] of port_t;
  port: array[0..1] of port_t;
  priority_port: 0..1;
  compare: stage_t;
  store_bump: boolean;
  other_bumps: bumps_t;
  armed: boolean;
  stored_tag: page_t;
  report_pending: boolean;
  arm_state: arm_state_t;
  install_passed: boolean;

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
  if n > 0 & CHECK = BUNDLES then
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

-- An INSTALL checks its page's armed flag and generation in one cycle and
-- writes its tag word in a later one. A CLEAR writes in one cycle. Each of
-- these cycles holds the lookups, and a scrub does not start between an
-- INSTALL's check and its write.
function install_cycle(): boolean;
begin
  return inst_held & (inst_kind = OP_INSTALL | inst_kind = OP_CLEAR)
         & (inst_state = HELD & !scrubbing | inst_state = CHECKED);
end;

function install_in_progress(): boolean;
begin
  return inst_held & inst_state = CHECKED;
end;

-- The hold counts the bumps already registered but not yet applied, because
-- an ARM started in the cycle after a store hit would otherwise see the count
-- one short.
function released(): boolean;
var
  pending: 0..4;
begin
  pending := other_bumps;
  if store_bump then
    pending := pending + 1;
  endif;
  return CHECK != GENERATIONS | bump_count + pending < HOLD_AT;
end;

-- An ARM or RETIRE takes one cycle of the bank, and only when no waiting
-- store would then wait more than two cycles.
function stores_allow_operation(): boolean;
begin
  for k: 0..1 do
    if port[k].valid & port[k].waited >= 2 then
      return false;
    endif;
  endfor;
  return !(port[0].valid & port[0].waited >= 1 & port[1].valid & port[1].waited >= 1);
end;

function operation_starts(): boolean;
begin
  return inst_held & inst_state = HELD & (inst_kind = OP_ARM | inst_kind = OP_RETIRE)
         & arm_state = ARM_IDLE & released() & stores_allow_operation();
end;

function bank_busy(): boolean;
begin
  return operation_starts();
end;

-- of two stores waiting for the bank the older goes first, and stores of
-- equal age alternate between the ports
function granted(k: 0..1): boolean;
begin
  if bank_busy() | !port[k].valid then
    return false;
  endif;
  if !port[1 - k].valid then
    return true;
  endif;
  if port[k].waited != port[1 - k].waited then
    return port[k].waited > port[1 - k].waited;
  endif;
  return priority_port = k;
end;

function line_may_go(): boolean;
begin
  return line_held & !fence_needed & fence_left = 0;
end;

-- input combinations that cannot happen in this state

function ports_possible(store0: choice_t; store1: choice_t): boolean;
begin
  return (store0 = 0 | !offer[0].valid) & (store1 = 0 | !offer[1].valid);
end;

function fetch_possible(store: choice_t; fetch: fetch_t): boolean;
var
  accept_kind: 0..3;
  event_kind: 0..3;
begin
  if fetch >= 4 then
    if tracked.valid & fetch != 4 | install_cycle() then
      return false;
    endif;
    accept_kind := (fetch - 4) / 4;
    event_kind := (fetch - 4) % 4;
    if (accept_kind = 3 | event_kind = 3) & !pair_valid then
      return false;
    endif;

    -- Only page 0 is translated, so a lookup of page 1 always misses and is
    -- not followed. The generation run follows lookups only.
    if accept_kind = 2 | accept_kind = 3 & CHECK = GENERATIONS then
      return false;
    endif;
  elsif fetch = 1 then
    if !line_may_go() then
      return false;
    endif;
  elsif fetch >= 2 then
    if !scrubbing | scrub_read[fetch - 2] then
      return false;
    endif;
  endif;
  return store = 0 | !bank_busy();
end;

startstate "reset"
begin
  for k: 0..1 do
    port[k].valid := false;
    undefine port[k].page;
    undefine port[k].waited;
    undefine port[k].presented;
    offer[k].valid := false;
    undefine offer[k].page;
    undefine offer[k].waited;
    undefine offer[k].presented;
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
  install_passed := false;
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

  -- Firmware translates page 0 only. Page 1 shares its index and is armed
  -- and stored to, so that arms replace each other.
  rule "firmware reads PAGE_STATUS and translates"
    CHECK != STORE_LOOP & p = 0 & work_state = NO_WORK & armed & !report_pending
    & last_arm_valid & last_arm = p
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
    CHECK != STORE_LOOP & p = 0 & !link_valid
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
    (CHECK != BUNDLES | b = 0) & work_state = TRANSLATED & !link_valid & !slot_in_use[b]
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

-- One clock cycle. Its inputs are the stores (store0 and store1 presented at
-- the two ports in the STORE_LOOP run, store taking the bank otherwise) and
-- the fetch pipeline's choice. A fetch of 0 holds the pipeline on the fetch
-- queue, 1 holds it for a forced line write, and 2 and 3 hold it for a scrub
-- step of set 0 or 1. Values 4 to 19 advance it. Then (fetch - 4) div 4 is
-- the request accepted into the followed slot (0 none, 1 and 2 a lookup of
-- page 0 or 1, 3 a sequential fetch) and (fetch - 4) mod 4 is an untracked
-- request passing cycle 3, coded the same way.
procedure cycle(store0: choice_t; store1: choice_t; store: choice_t; fetch: fetch_t);
var
  advance: boolean;
  install: boolean;
  scrub_step: boolean;
  scrub_set: page_t;
  forced_line: boolean;
  accept_kind: 0..3;
  event_kind: 0..3;
  operation: boolean;
  replacing: boolean;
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
  if install then
    forced_line := false;
  endif;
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
  line_now := forced_line;
  fence_now := line_held & fence_needed & fence_left = 0;

  -- store bank: arm or retire, arbitration, compare with the armed flag
  -- tested and cleared
  operation := operation_starts();
  for k: 0..1 do
    grant[k] := granted(k);
  endfor;
  if (grant[0] & port[1].valid | grant[1] & port[0].valid)
     & port[0].waited = port[1].waited then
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

  -- An ARM writes tag and line bits and reads the old tag in the same
  -- cycle. It replaces an arming of the other page only if that arming is
  -- still in place after a store's test and clear in the same cycle, and
  -- its own armed flag wins over that clear.
  replace_bump := false;
  retire_bump := false;
  replacing := false;
  if operation & inst_kind = OP_ARM then
    replacing := armed & !store_hit & stored_tag != inst_page;
    next_armed := true;
    stored_tag := inst_page;
  elsif operation then
    retire_bump := true;
    next_armed := false;
  endif;
  if arm_state = ARM_COMPARE then
    replace_bump := true;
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

  -- tag array: install check, install write or clear, each holding the
  -- lookups for its cycle
  drain_now := false;
  if install then
    if inst_kind = OP_CLEAR then
      entry[inst_page].valid := false;
      undefine entry[inst_page].translation;
      drain_now := true;
    elsif inst_state = HELD then
      assert work_state = INSTALL_SENT "install that firmware did not send";
      install_passed := armed & work.age = 0;
      inst_state := CHECKED;
    else
      if install_passed then
        entry[inst_page].valid := true;
        entry[inst_page].translation := work;
      endif;
      install_passed := false;
      work_state := NO_WORK;
      undefine work;
      drain_now := true;
    endif;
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
      if hit then
        assert pair.live "a sequential fetch hits a retired translation";
      else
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

  -- Move the followed request. Its tag read is at the end of cycle 1.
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
  if drain_now & CHECK = BUNDLES then
    inst_state := DRAINING;
    drain_left := 4;
  elsif drain_now then
    inst_held := false;
    undefine inst_state;
    undefine inst_kind;
    undefine inst_page;
  endif;

  -- An ARM that replaces the other page's arming decides so when the old
  -- tag comes out of the macro, and like a RETIRE it is done only when its
  -- bump has been applied, so that the next line sees the bump and waits
  -- for a fence.
  if arm_state = BUMP_WAIT then
    arm_state := ARM_IDLE;
    inst_held := false;
    undefine inst_state;
    undefine inst_kind;
    undefine inst_page;
  elsif arm_state = ARM_COMPARE then
    arm_state := BUMP_WAIT;
  endif;
  if operation & inst_kind = OP_ARM & replacing then
    arm_state := ARM_COMPARE;
    inst_state := ISSUED;
  elsif operation & inst_kind = OP_ARM then
    inst_held := false;
    undefine inst_state;
    undefine inst_kind;
    undefine inst_page;
  elsif operation then
    arm_state := BUMP_WAIT;
    inst_state := ISSUED;
  endif;

  -- store ports and compare stage
  compare.valid := false;
  undefine compare.page;
  if store != 0 then
    compare.valid := true;
    compare.page := store - 1;
  endif;
  for k: 0..1 do
    if grant[k] then
      assert port[k].waited <= BANK_WAIT_LIMIT
        "a store waited more than two cycles for its bank";
      assert port[k].presented + port[k].waited <= STORE_WAIT_LIMIT
        "a store bumps too late for a request accepted 5 cycles after it was presented";
      compare.valid := true;
      compare.page := port[k].page;
      port[k].valid := false;
      undefine port[k].page;
      undefine port[k].waited;
      undefine port[k].presented;
    elsif port[k].valid & port[k].waited < 7 then
      port[k].waited := port[k].waited + 1;
    endif;
  endfor;

  -- a presented store is taken into a port register that is free or
  -- leaving, and otherwise stays presented
  if store0 != 0 then
    offer[0].valid := true;
    offer[0].page := store0 - 1;
    offer[0].waited := 0;
  endif;
  if store1 != 0 then
    offer[1].valid := true;
    offer[1].page := store1 - 1;
    offer[1].waited := 0;
  endif;
  for k: 0..1 do
    if offer[k].valid & !port[k].valid then
      port[k].valid := true;
      port[k].page := offer[k].page;
      port[k].waited := 0;
      port[k].presented := offer[k].waited;
      offer[k].valid := false;
      undefine offer[k].page;
      undefine offer[k].waited;
    elsif offer[k].valid & offer[k].waited < 7 then
      offer[k].waited := offer[k].waited + 1;
    endif;
  endfor;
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

    -- A lookup held in cycle 2 or 3 has a tag word read before the scrub
    -- cleared the stale entries, and a long hold can bring its generation
    -- round again, so the word is dropped and the lookup misses.
    if tracked.valid & tracked.kind = LOOKUP & tracked.position >= 2
       & tracked.position <= 3 then
      tracked.entry.valid := false;
      undefine tracked.entry.translation;
    endif;
  else
    bump_count := saturated(bump_count, bumps_now);
    if scrubbing then
      scrub_count := saturated(scrub_count, bumps_now);
    elsif bump_count >= SCRUB_AT & !install_in_progress() then
      scrubbing := true;
      scrub_count := 0;
    endif;
  endif;
end;

ruleset store0: choice_t; store1: choice_t do
  rule "clock with stores at the ports"
    CHECK = STORE_LOOP & ports_possible(store0, store1)
  ==>
  begin
    cycle(store0, store1, 0, 0);
  end;
end;

ruleset store: choice_t; fetch: fetch_t do
  rule "clock"
    CHECK != STORE_LOOP & fetch_possible(store, fetch)
  ==>
  begin
    cycle(0, 0, store, fetch);
  end;
end;

-- a normal line write goes in a cycle in which the fetch read does not use
-- its macros
rule "line is written"
  line_may_go()
  & !(tracked.valid & tracked.hit & tracked.position >= 4 & tracked.slot = line_slot)
==>
begin
  version[line_slot] := !version[line_slot];
  line_held := false;
  undefine line_slot;
end;

rule "APB scrub command"
  CHECK != STORE_LOOP & !scrubbing & !install_in_progress()
==>
begin
  scrubbing := true;
  scrub_count := 0;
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

-- Arms and retires held at the threshold are released: a scrub runs or
-- starts by itself, and the bumps left once arms are held are bounded, so a
-- scrub completes with the count below the threshold.

invariant "held arms wait for a scrub"
  bump_count >= HOLD_AT -> scrubbing | bump_count >= SCRUB_AT;

-- the runs reach their cases

cover "a store waits two cycles for its bank"
  CHECK != STORE_LOOP | exists k: 0..1 do port[k].valid & port[k].waited = 2 endexists;

cover "an arm is held at the threshold"
  CHECK != GENERATIONS
  | bump_count >= HOLD_AT & inst_held & inst_kind = OP_ARM & inst_state = HELD;

cover "a stale entry is one bump from coming round"
  CHECK != GENERATIONS | entry[0].valid & entry[0].translation.age = 7;

cover "a line waits for a fence behind a hit in flight"
  CHECK != BUNDLES
  | line_held & (fence_needed | fence_left > 0) & tracked.valid & tracked.hit;
