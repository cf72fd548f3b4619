const
  CLUSTERS: 2;
  ENTRIES: 2;
  CHECKS: 4;
  GRANTS: 2;

  CLEAR_AFTER_WRITE: true;
  JOIN_AT_ACCEPT: true;
  JOIN_QUEUED_FILLS: true;
  DROP_JOINED_FILLS: true;
  STALE_MERGE: true;
  LATE_FILLS_JOIN: false;

type
  Cluster: scalarset(CLUSTERS);
  Entry: scalarset(ENTRIES);
  Page: 0..1;
  Way: 0..1;
  Key: enum { OLD_KEY, NEW_KEY };
  Sharers: array [Cluster] of boolean;

  Kind: enum { OP_NONE, OP_CHECK, OP_FILL, OP_ENGINE_READ, OP_FINAL_READ, OP_WRITE };
  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_ALLOWED };
  Verdict: enum { ALLOW, DENY, MISS };
  EngineState: enum { ENGINE_IDLE, ENGINE_READ_REQUEST, ENGINE_READ, ENGINE_PASSES, ENGINE_FINAL_REQUEST, ENGINE_FINAL, ENGINE_WRITE, ENGINE_CLEAR };

  Word: record
    valid: boolean;
    page: Page;
    key: Key;
    sharers: Sharers;
  end;
  Set: array [Way] of Word;

  Fill: record
    page: Page;
    key: Key;
    sharers: Sharers;
    joined: boolean;
    collect: boolean;
  end;

  Stage: record
    kind: Kind;
    entry: Entry;
    fill: Fill;
    words: Set;
  end;

  Slot: record
    state: EntryState;
    page: Page;
    key: Key;
    marked: boolean;
    after: boolean;
  end;

  Mshr: record
    valid: boolean;
    key: Key;
    sent: boolean;
    stale: boolean;
  end;

  Request: record
    valid: boolean;
    entry: Entry;
  end;

  Result: record
    valid: boolean;
    entry: Entry;
    verdict: Verdict;
  end;

  Queued: record
    valid: boolean;
    fill: Fill;
  end;

  Pending: record
    way: Way;
    word: Word;
    final: boolean;
  end;

  FillChoice: enum { NO_FILL, GRANT, ANSWER };

var
  sram: Set;
  scoreboard: array [Entry] of Slot;
  order: array [0..ENTRIES-1] of Entry;
  order_count: 0..ENTRIES;
  skid: Request;
  e1: Request;
  e2: Stage;
  e3: Stage;
  e4: Result;
  next_op: Kind;
  next_fill: Fill;
  write_data: Pending;
  rmw_busy: boolean;
  mshr: array [Page] of Mshr;
  walker_miss: array [Page] of boolean;
  fill_queue: Queued;

  engine: EngineState;
  block_valid: boolean;
  block_copy: boolean;
  clear_pending: boolean;
  mark_pending: boolean;
  needs_pass: Sharers;
  owner_sharers: Sharers;
  pass_running: boolean;

  walker_owner: Key;
  walker_sharers: Sharers;
  commands: 0..1;
  checks: 0..CHECKS;
  grants: 0..GRANTS;

  reassigned: boolean;
  holds: Sharers;
  holds_key: array [Cluster] of Key;
  covered: Sharers;
  resting: boolean;

function Empty(s: Sharers): boolean;
begin
  return forall c: Cluster do !s[c] end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do scoreboard[e].state = ENTRY_FREE end;
end;

procedure Join(s: Sharers);
begin
  for c: Cluster do
    if s[c] then
      needs_pass[c] := true;
    end;
  end;
end;

procedure Collect(s: Sharers);
begin
  for c: Cluster do
    if s[c] then
      owner_sharers[c] := true;
    end;
  end;
end;

-- a joined fill's clusters are also written with the new owner, so that a cluster given access
-- again after its purge is flushed by the next reassignment
procedure JoinFill(s: Sharers);
begin
  Join(s);
  if !LATE_FILLS_JOIN then
    Collect(s);
  end;
end;

procedure Release(e: Entry);
begin
  scoreboard[e].state := ENTRY_FREE;
  undefine scoreboard[e].page;
  undefine scoreboard[e].key;
  undefine scoreboard[e].marked;
  undefine scoreboard[e].after;
end;

procedure ClearStage(var s: Stage);
begin
  s.kind := OP_NONE;
  undefine s.entry;
  undefine s.fill;
  undefine s.words;
end;

function Hit(words: Set; p: Page): 0..2;
begin
  for w: Way do
    if words[w].valid & words[w].page = p then
      return w;
    end;
  end;
  return 2;
end;

function Victim(words: Set): Way;
begin
  for w: Way do
    if !words[w].valid then
      return w;
    end;
  end;
  return 1;
end;

procedure ScheduleWrite(w: Way; word: Word; final: boolean);
begin
  write_data.way := w;
  write_data.word := word;
  write_data.final := final;
  next_op := OP_WRITE;
end;

procedure Clock(check_page: Page; check_key: Key; take_check: boolean;
                fill_choice: FillChoice; fill_page: Page; grantee: Cluster;
                commit: boolean; committed: Entry;
                command: boolean; pass_done: boolean);
var
  op: Kind;
  fill_op: Fill;
  old_e1: Request;
  old_e2: Stage;
  old_e3: Stage;
  old_e4: Result;
  old_write: Pending;
  old_block: boolean;
  old_needs: Sharers;
  old_rmw: boolean;
  old_queue: Queued;
  old_skid: Request;
  old_engine: EngineState;
  old_valid: boolean;
  hit: 0..2;
  v: Verdict;
  word: Word;
  install: boolean;
  merge: boolean;
  e: Entry;
  f: Fill;
begin
  op := next_op;
  fill_op := next_fill;
  old_e1 := e1;
  old_e2 := e2;
  old_e3 := e3;
  old_e4 := e4;
  old_write := write_data;
  old_block := block_copy;
  old_needs := needs_pass;
  old_rmw := rmw_busy;
  old_queue := fill_queue;
  old_skid := skid;
  old_engine := engine;
  old_valid := block_valid;
  next_op := OP_NONE;

  -- marks, the edge after acceptance
  if mark_pending then
    for n: Entry do
      if scoreboard[n].state != ENTRY_FREE & scoreboard[n].page = 0 then
        scoreboard[n].marked := true;
      end;
    end;
    mark_pending := false;
  end;

  -- E5 scoreboard update
  if old_e4.valid then
    if old_e4.verdict = ALLOW then
      scoreboard[old_e4.entry].state := ENTRY_ALLOWED;
    else
      Release(old_e4.entry);
    end;
  end;
  e4.valid := false;
  undefine e4.entry;
  undefine e4.verdict;

  -- E4
  switch old_e3.kind
  case OP_CHECK:
    e := old_e3.entry;
    assert scoreboard[e].state = ENTRY_PENDING "verdict for a check that is not waiting";
    assert order_count > 0 & order[0] = e "verdict out of order";
    if order_count = 2 then
      order[0] := order[1];
    end;
    undefine order[order_count - 1];
    order_count := order_count - 1;
    hit := Hit(old_e3.words, scoreboard[e].page);
    if old_block & scoreboard[e].page = 0 then
      v := DENY;
    elsif hit != 2 then
      if old_e3.words[hit].key = scoreboard[e].key then
        v := ALLOW;
      else
        v := DENY;
      end;
    else
      v := MISS;
      if !mshr[scoreboard[e].page].valid then
        mshr[scoreboard[e].page].valid := true;
        mshr[scoreboard[e].page].key := scoreboard[e].key;
        mshr[scoreboard[e].page].sent := false;
        mshr[scoreboard[e].page].stale := false;
      end;
    end;
    if v = ALLOW then
      assert !(scoreboard[e].after & scoreboard[e].page = 0 & scoreboard[e].key = OLD_KEY)
        "old key allowed after the reassignment was accepted";
    end;
    e4.valid := true;
    e4.entry := e;
    e4.verdict := v;

  case OP_FILL:
    f := old_e3.fill;
    hit := Hit(old_e3.words, f.page);
    install := false;
    merge := false;
    if old_block & f.page = 0 then
      if f.collect then
        Collect(f.sharers);
      elsif !f.joined then
        JoinFill(f.sharers);
      end;
    elsif DROP_JOINED_FILLS & f.joined then
    elsif mshr[f.page].valid & !mshr[f.page].stale then
      if hit = 2 then
        install := true;
      elsif old_e3.words[hit].key = f.key then
        merge := true;
      end;
    elsif mshr[f.page].valid then
      if STALE_MERGE & hit != 2 then
        merge := old_e3.words[hit].key = f.key;
      end;
    else
      if hit != 2 then
        merge := old_e3.words[hit].key = f.key;
      end;
    end;
    if mshr[f.page].valid then
      mshr[f.page].valid := false;
      undefine mshr[f.page].key;
      undefine mshr[f.page].sent;
      undefine mshr[f.page].stale;
    end;
    if install then
      word.valid := true;
      word.page := f.page;
      word.key := f.key;
      word.sharers := f.sharers;
      ScheduleWrite(Victim(old_e3.words), word, false);
    elsif merge then
      word := old_e3.words[hit];
      for c: Cluster do
        if f.sharers[c] then
          word.sharers[c] := true;
        end;
      end;
      ScheduleWrite(hit, word, false);
    else
      rmw_busy := false;
      next_op := OP_NONE;
    end;

  case OP_ENGINE_READ:
    hit := Hit(old_e3.words, 0);
    if hit != 2 then
      Join(old_e3.words[hit].sharers);
    else
      for c: Cluster do
        needs_pass[c] := true;
      end;
    end;
    engine := ENGINE_PASSES;

  case OP_FINAL_READ:
    if !Empty(old_needs) then
      rmw_busy := false;
      next_op := OP_NONE;
      engine := ENGINE_PASSES;
    else
      for c: Cluster do
        assert !holds[c] | (holds_key[c] = NEW_KEY & owner_sharers[c])
          "new owner written while a cluster holds the page";
      end;
      for n: Entry do
        assert !(scoreboard[n].state = ENTRY_ALLOWED & scoreboard[n].page = 0 & scoreboard[n].key = OLD_KEY)
          "new owner written with an allowed write uncommitted";
        assert !(scoreboard[n].state != ENTRY_FREE & scoreboard[n].marked)
          "new owner written with a marked entry";
      end;
      hit := Hit(old_e3.words, 0);
      word.valid := true;
      word.page := 0;
      word.key := NEW_KEY;
      word.sharers := owner_sharers;
      undefine owner_sharers;
      if hit != 2 then
        ScheduleWrite(hit, word, true);
      else
        ScheduleWrite(Victim(old_e3.words), word, true);
      end;
      engine := ENGINE_WRITE;
    end;
  else
  end;

  -- E3
  e3 := old_e2;

  -- E2: the SRAM slot of this edge
  ClearStage(e2);
  switch op
  case OP_WRITE:
    assert !old_e1.valid "check granted into a write slot";
    assert next_op != OP_WRITE "two writes scheduled";
    sram[old_write.way] := old_write.word;
    rmw_busy := false;
    if old_write.final then
      if CLEAR_AFTER_WRITE then
        clear_pending := true;
      else
        block_copy := false;
      end;
      engine := ENGINE_CLEAR;
    end;
    undefine write_data;
  case OP_FILL, OP_ENGINE_READ, OP_FINAL_READ:
    assert !old_e1.valid "check granted into a taken slot";
    e2.kind := op;
    e2.words := sram;
    if op = OP_FILL then
      e2.fill := fill_op;
    end;
  case OP_NONE:
    if old_e1.valid then
      e2.kind := OP_CHECK;
      e2.entry := old_e1.entry;
      e2.words := sram;
    end;
  end;
  e1.valid := false;
  undefine e1.entry;
  undefine next_fill;

  -- block copy cleared the edge after the write
  if old_engine = ENGINE_CLEAR & clear_pending then
    block_copy := false;
    clear_pending := false;
  end;
  if old_engine = ENGINE_CLEAR then
    block_valid := false;
    engine := ENGINE_IDLE;
  end;

  -- commit
  if commit then
    Release(committed);
  end;

  -- command
  if command then
    commands := commands - 1;
    walker_owner := NEW_KEY;
    block_valid := true;
    block_copy := true;
    mark_pending := true;
    reassigned := true;
    if mshr[0].valid then
      mshr[0].stale := true;
    end;
    for c: Cluster do
      owner_sharers[c] := false;
    end;
    if JOIN_QUEUED_FILLS & fill_queue.valid then
      if fill_queue.fill.page = 0 & !fill_queue.fill.joined then
        JoinFill(fill_queue.fill.sharers);
        fill_queue.fill.joined := true;
      end;
    end;
    engine := ENGINE_READ_REQUEST;
  end;

  -- pass completes
  if pass_done then
    for c: Cluster do
      if covered[c] then
        holds[c] := false;
        undefine holds_key[c];
      end;
      covered[c] := false;
    end;
    pass_running := false;
  end;

  -- fill port
  if fill_choice != NO_FILL then
    f.page := fill_page;
    f.joined := false;
    f.collect := false;
    if fill_page = 0 then
      f.key := walker_owner;
      if fill_choice = GRANT then
        grants := grants - 1;
        walker_sharers[grantee] := true;
        holds[grantee] := true;
        holds_key[grantee] := walker_owner;
        covered[grantee] := false;
      end;
      f.sharers := walker_sharers;
    else
      f.key := OLD_KEY;
      for c: Cluster do
        f.sharers[c] := false;
      end;
    end;
    if fill_choice = ANSWER then
      walker_miss[fill_page] := false;
    end;

    -- join, or collect after the command edge
    if block_valid & fill_page = 0 & engine != ENGINE_WRITE & engine != ENGINE_CLEAR then
      if !LATE_FILLS_JOIN & old_valid & f.key = NEW_KEY then
        if JOIN_AT_ACCEPT then
          Collect(f.sharers);
          f.joined := true;
        else
          f.collect := true;
        end;
      elsif JOIN_AT_ACCEPT then
        JoinFill(f.sharers);
        f.joined := true;
      end;
    end;
    fill_queue.valid := true;
    fill_queue.fill := f;
  end;

  -- check port
  if take_check then
    checks := checks - 1;
    for n: Entry do
      if !skid.valid & scoreboard[n].state = ENTRY_FREE then
        scoreboard[n].state := ENTRY_PENDING;
        scoreboard[n].page := check_page;
        scoreboard[n].key := check_key;
        scoreboard[n].marked := false;
        scoreboard[n].after := reassigned;
        skid.valid := true;
        skid.entry := n;
        order[order_count] := n;
        order_count := order_count + 1;
      end;
    end;
  end;

  -- miss port
  for p: Page do
    if mshr[p].valid & !mshr[p].sent & !walker_miss[p] then
      mshr[p].sent := true;
      walker_miss[p] := true;
    end;
  end;

  -- engine passes
  if engine = ENGINE_PASSES & !pass_running then
    if !Empty(needs_pass) then
      for c: Cluster do
        covered[c] := holds[c] & needs_pass[c];
        needs_pass[c] := false;
      end;
      pass_running := true;
    elsif forall n: Entry do !(scoreboard[n].state != ENTRY_FREE & scoreboard[n].marked) end then
      engine := ENGINE_FINAL_REQUEST;
    end;
  end;

  -- slot for the next edge, from the registered state
  if next_op = OP_NONE then
    if old_engine = ENGINE_READ_REQUEST & !old_rmw & engine = ENGINE_READ_REQUEST then
      next_op := OP_ENGINE_READ;
      engine := ENGINE_READ;
    elsif old_engine = ENGINE_FINAL_REQUEST & !old_rmw & engine = ENGINE_FINAL_REQUEST then
      next_op := OP_FINAL_READ;
      engine := ENGINE_FINAL;
      rmw_busy := true;
    elsif old_queue.valid & !old_rmw then
      next_op := OP_FILL;
      next_fill := fill_queue.fill;
      rmw_busy := true;
      fill_queue.valid := false;
      undefine fill_queue.fill;
    end;
  end;

  -- grant into a free slot
  if old_skid.valid & next_op = OP_NONE & !(old_e3.kind = OP_FILL | old_e3.kind = OP_FINAL_READ) then
    e1 := old_skid;
    skid.valid := false;
    undefine skid.entry;
  end;
end;

ruleset check_page: Page; check_key: Key; take_check: boolean;
        fill_choice: FillChoice; fill_page: Page; grantee: Cluster;
        commit: boolean; committed: Entry;
        command: boolean; pass_done: boolean do
  rule "clock"
    (!take_check | (checks > 0 & !skid.valid & FreeEntry()))
    & (take_check | (check_page = 0 & check_key = OLD_KEY))
    & (fill_choice = NO_FILL | !fill_queue.valid)
    & (fill_choice != GRANT | (fill_page = 0 & grants > 0 & !holds[grantee]))
    & (fill_choice != ANSWER | walker_miss[fill_page])
    & (fill_choice != NO_FILL | fill_page = 0)
    & (!commit | scoreboard[committed].state = ENTRY_ALLOWED)
    & (!command | (commands > 0 & engine = ENGINE_IDLE))
    & (!pass_done | pass_running)
  ==>
  begin
    Clock(check_page, check_key, take_check, fill_choice, fill_page, grantee,
          commit, committed, command, pass_done);
  end;
end;

rule "rest"
  !skid.valid & !e1.valid & e2.kind = OP_NONE & e3.kind = OP_NONE & !e4.valid
  & next_op = OP_NONE & !fill_queue.valid & engine = ENGINE_IDLE
  & forall n: Entry do scoreboard[n].state = ENTRY_FREE end
  & forall p: Page do !mshr[p].valid & !walker_miss[p] end
==>
begin
  resting := !resting;
end;

startstate
begin
  sram[0].valid := true;
  sram[0].page := 0;
  sram[0].key := OLD_KEY;
  for c: Cluster do
    sram[0].sharers[c] := false;
  end;
  sram[1].valid := false;
  undefine sram[1].page;
  undefine sram[1].key;
  undefine sram[1].sharers;
  for n: Entry do
    Release(n);
  end;
  undefine order;
  order_count := 0;
  skid.valid := false;
  undefine skid.entry;
  e1.valid := false;
  undefine e1.entry;
  ClearStage(e2);
  ClearStage(e3);
  e4.valid := false;
  undefine e4.entry;
  undefine e4.verdict;
  next_op := OP_NONE;
  undefine next_fill;
  undefine write_data;
  rmw_busy := false;
  for p: Page do
    mshr[p].valid := false;
    undefine mshr[p].key;
    undefine mshr[p].sent;
    undefine mshr[p].stale;
    walker_miss[p] := false;
  end;
  fill_queue.valid := false;
  undefine fill_queue.fill;
  engine := ENGINE_IDLE;
  block_valid := false;
  block_copy := false;
  clear_pending := false;
  mark_pending := false;
  pass_running := false;
  walker_owner := OLD_KEY;
  for c: Cluster do
    needs_pass[c] := false;
    walker_sharers[c] := false;
    holds[c] := false;
    undefine holds_key[c];
    covered[c] := false;
  end;
  undefine owner_sharers;
  commands := 1;
  checks := CHECKS;
  grants := GRANTS;
  reassigned := false;
  resting := false;
end;
