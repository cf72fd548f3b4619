const
  CLUSTERS: 2;
  LINES: 2;
  TAGS: 2;
  COMMANDS: 1;
  RESETS: 1;
  ACTIVITY: 0;

  PURGE_FIRST: true;
  GRANT_FILL: true;
  STALE_MERGE: true;
  CONFIRM_COMMITS: true;
  WALKER_OWNER_EARLY: true;
  WALKER_KEEPS_SHARERS: true;
  JOIN_AT_ACCEPT: true;
  JOIN_QUEUED_FILLS: true;
  DROP_JOINED_FILLS: true;
  GRANT_HOLD: true;
  ENGINE_HOLDS_RMW: false;
  ACK_PULSE: false;
  ACK_EDGES: 2;
  LATE_FILLS_JOIN: false;

  -- Under the walker's rules only a fill accepted before the command joins, and the queue holds
  -- one such fill, which joins on the command edge before the engine reads the set, so every join
  -- lands in the first pass. The RTL's slice serves the engine's read ahead of a fill that it
  -- holds, whose join can then cancel the first final write and add a second pass; the model
  -- leaves that order out.
  PASS_LIMIT: 1;

type
  Cluster: scalarset(CLUSTERS);
  Line: 0..LINES-1;
  Tag: scalarset(TAGS);
  Key: enum { OLD_KEY, NEW_KEY };
  Sharers: array [Cluster] of boolean;

  WriteStage: enum { WRITE_FREE, WRITE_QUEUED, WRITE_PRESENTED, WRITE_CHECKING, WRITE_ALLOWED };
  EntryState: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_ALLOWED };
  Verdict: enum { ALLOW, DENY, MISS };
  Operation: enum { OP_PURGE, OP_FLUSH };
  EngineState: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_NEXT, ENGINE_SEND, ENGINE_WAIT, ENGINE_FINAL, ENGINE_WRITTEN };
  ProcessorState: enum { SP_IDLE, SP_NAMED, SP_COMMAND, SP_WAIT, SP_RECOVER, SP_RESUME, SP_RESUME_WAIT };
  Command: enum { CMD_REASSIGN, CMD_RESUME };
  Response: enum { RSP_DONE, RSP_RESUMED };

  Write: record
    stage: WriteStage;
    key: Key;
    after: boolean;
    before_reset: boolean;
  end;

  Entry: record
    state: EntryState;
    marked: boolean;
  end;

  Word: record
    valid: boolean;
    key: Key;
    sharers: Sharers;
  end;

  Mshr: record
    valid: boolean;
    key: Key;
    sent: boolean;
    stale: boolean;
  end;

  Fill: record
    valid: boolean;
    key: Key;
    sharers: Sharers;
    grantee: Cluster;
    joined: boolean;
    collect: boolean;
  end;

  Tlb: record
    valid: boolean;
    key: Key;
  end;

  Node: record
    tlb: Tlb;
    dirty: array [Line] of boolean;
    line_key: array [Line] of Key;
    purge_pending: boolean;
    flush_pending: array [Line] of boolean;
    fall_pending: boolean;
    pulses: 0..3;
  end;

var
  initialised: boolean;
  locked: boolean;
  resets: 0..RESETS;
  scoreboard: array [Tag] of Entry;
  pipe: array [0..TAGS-1] of Tag;
  pipe_count: 0..TAGS;
  table: Word;
  mshr: Mshr;
  fill_queue: Fill;

  command_valid: boolean;
  command: Command;
  response_valid: boolean;
  response: Response;

  block_valid: boolean;
  block_copy: boolean;
  engine: EngineState;
  needs_pass: Sharers;
  owner_sharers: Sharers;
  passes: 0..PASS_LIMIT;
  pass_set: Sharers;
  operation: Operation;
  line: Line;
  request_valid: Sharers;
  done: Sharers;
  since: array [Cluster] of 0..2;
  owed: array [Cluster] of 0..3;

  node: array [Cluster] of Node;
  writes: array [Tag] of Write;
  check_valid: boolean;
  check_tag: Tag;

  walker_owner: Key;
  walker_sharers: Sharers;
  walker_hold: boolean;
  walker_miss: 0..2;
  walker_fill: Fill;

  processor: ProcessorState;
  budget: 0..COMMANDS;
  unanswered: boolean;
  recovering: boolean;

  reassigned: boolean;
  activity: 0..ACTIVITY;
  resting: boolean;

function Holds(c: Cluster): boolean;
begin
  if node[c].tlb.valid then
    return true;
  end;
  for l: Line do
    if node[c].dirty[l] then
      return true;
    end;
  end;
  return false;
end;

function HoldsOld(c: Cluster): boolean;
begin
  if node[c].tlb.valid & node[c].tlb.key = OLD_KEY then
    return true;
  end;
  for l: Line do
    if node[c].dirty[l] & node[c].line_key[l] = OLD_KEY then
      return true;
    end;
  end;
  return false;
end;

function Active(): boolean;
begin
  return ACTIVITY = 0 | activity > 0;
end;

procedure Spend();
begin
  if ACTIVITY > 0 then
    activity := activity - 1;
  end;
end;

function Busy(c: Cluster): boolean;
begin
  if node[c].purge_pending then
    return true;
  end;
  for l: Line do
    if node[c].flush_pending[l] then
      return true;
    end;
  end;
  return false;
end;

function Acknowledge(c: Cluster): boolean;
begin
  return node[c].fall_pending | !Busy(c);
end;

function Empty(s: Sharers): boolean;
begin
  return forall c: Cluster do !s[c] end;
end;

function FreeWrite(): boolean;
begin
  return exists t: Tag do writes[t].stage = WRITE_FREE end;
end;

function SliceFree(): boolean;
begin
  if engine = ENGINE_FINAL then
    return false;
  end;
  if ENGINE_HOLDS_RMW & engine != ENGINE_IDLE & engine != ENGINE_READ & engine != ENGINE_WRITTEN then
    return false;
  end;
  return true;
end;

procedure QueueWrite(k: Key);
var placed: boolean;
begin
  placed := false;
  for t: Tag do
    if !placed & writes[t].stage = WRITE_FREE then
      writes[t].stage := WRITE_QUEUED;
      writes[t].key := k;
      writes[t].after := false;
      writes[t].before_reset := false;
      placed := true;
    end;
  end;
  assert placed "no free write slot";
end;

procedure FreeEntry(t: Tag);
begin
  scoreboard[t].state := ENTRY_FREE;
  undefine scoreboard[t].marked;
end;

procedure DropWrite(t: Tag);
begin
  writes[t].stage := WRITE_FREE;
  undefine writes[t].key;
  undefine writes[t].after;
  undefine writes[t].before_reset;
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

procedure ClearFill(var f: Fill);
begin
  f.valid := false;
  undefine f.key;
  undefine f.sharers;
  undefine f.grantee;
  undefine f.joined;
  undefine f.collect;
end;

procedure ClearEngine();
begin
  for c: Cluster do
    needs_pass[c] := false;
    request_valid[c] := false;
  end;
  undefine owner_sharers;
  undefine passes;
  undefine pass_set;
  undefine operation;
  undefine line;
  undefine done;
  undefine since;
  undefine owed;
end;

procedure LoadRequest(o: Operation; l: Line);
begin
  operation := o;
  line := l;
  for c: Cluster do
    request_valid[c] := pass_set[c];
  end;
  engine := ENGINE_SEND;
end;

procedure StartWait();
begin
  for c: Cluster do
    done[c] := !pass_set[c];
  end;
  engine := ENGINE_WAIT;
end;

procedure Release();
begin
  -- a cluster given access under the new key after the command may hold the page if the write records it
  for c: Cluster do
    assert !Holds(c) | (!HoldsOld(c) & owner_sharers[c]) "page released while a cluster holds it";
  end;
  for t: Tag do
    assert writes[t].stage != WRITE_ALLOWED "page released with an allowed write uncommitted";
    assert !(scoreboard[t].state != ENTRY_FREE & scoreboard[t].marked) "page released with a marked entry";
  end;
  assert Empty(needs_pass) "page released with a pass owed";
  table.valid := true;
  table.key := NEW_KEY;
  table.sharers := owner_sharers;
  block_copy := false;
  engine := ENGINE_WRITTEN;
end;

-- memory controller

ruleset t: Tag do
  rule "present check"
    writes[t].stage = WRITE_QUEUED & !check_valid
  ==>
  begin
    writes[t].stage := WRITE_PRESENTED;
    check_valid := true;
    check_tag := t;
  end;

  rule "commit"
    writes[t].stage = WRITE_ALLOWED
  ==>
  begin
    if scoreboard[t].state = ENTRY_ALLOWED then
      FreeEntry(t);
    else
      if resets = 0 then
        error "commit without an allowed entry";
      end;
    end;
    DropWrite(t);
  end;
end;

-- tracker: check port and verdict

rule "accept check"
  check_valid & initialised & pipe_count < TAGS
==>
var t: Tag;
begin
  t := check_tag;
  if scoreboard[t].state != ENTRY_FREE then
    error "check accepted on a busy entry";
  end;
  if writes[t].stage != WRITE_PRESENTED then
    error "check accepted that was not presented";
  end;
  scoreboard[t].state := ENTRY_PENDING;
  scoreboard[t].marked := false;
  pipe[pipe_count] := t;
  pipe_count := pipe_count + 1;
  writes[t].stage := WRITE_CHECKING;
  writes[t].after := reassigned;
  check_valid := false;
  undefine check_tag;
end;

rule "verdict"
  pipe_count > 0
==>
var t: Tag; v: Verdict;
begin
  t := pipe[0];
  if pipe_count = 2 then
    pipe[0] := pipe[1];
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;

  if writes[t].stage != WRITE_CHECKING | scoreboard[t].state != ENTRY_PENDING then
    error "verdict for a check that is not waiting for one";
  end;

  if locked then
    v := DENY;
  elsif block_copy then
    v := DENY;
  elsif table.valid then
    if table.key = writes[t].key then
      v := ALLOW;
    else
      v := DENY;
    end;
  else
    v := MISS;
    if !mshr.valid then
      mshr.valid := true;
      mshr.key := writes[t].key;
      mshr.sent := false;
      mshr.stale := false;
    end;
  end;

  switch v
  case ALLOW:
    assert !(writes[t].after & writes[t].key = OLD_KEY) "old key allowed after the reassignment was accepted";
    scoreboard[t].state := ENTRY_ALLOWED;
    writes[t].stage := WRITE_ALLOWED;
  case DENY:
    FreeEntry(t);
    DropWrite(t);
  case MISS:
    FreeEntry(t);
    writes[t].stage := WRITE_QUEUED;
    writes[t].after := false;
  end;
end;

-- tracker: miss and fill ports

rule "send miss"
  mshr.valid & !mshr.sent & initialised & walker_miss < 2
==>
begin
  mshr.sent := true;
  walker_miss := walker_miss + 1;
end;

rule "accept fill"
  walker_fill.valid & !fill_queue.valid & initialised
==>
begin
  fill_queue := walker_fill;
  fill_queue.joined := false;
  fill_queue.collect := false;
  undefine fill_queue.grantee;

  -- fill after the command edge
  if block_valid & engine != ENGINE_WRITTEN then
    if !LATE_FILLS_JOIN & fill_queue.key = NEW_KEY then
      if JOIN_AT_ACCEPT then
        Collect(fill_queue.sharers);
        fill_queue.joined := true;
      else
        fill_queue.collect := true;
      end;
    elsif JOIN_AT_ACCEPT then
      JoinFill(fill_queue.sharers);
      fill_queue.joined := true;
    end;
  end;

  if GRANT_FILL & !isundefined(walker_fill.grantee) then
    node[walker_fill.grantee].tlb.valid := true;
    node[walker_fill.grantee].tlb.key := walker_fill.key;
  end;
  ClearFill(walker_fill);
end;

rule "fill at slice"
  fill_queue.valid & SliceFree()
==>
var merge: boolean; install: boolean;
begin
  merge := false;
  install := false;
  if block_copy then
    if fill_queue.collect then
      Collect(fill_queue.sharers);
    elsif !fill_queue.joined then
      JoinFill(fill_queue.sharers);
    end;
  elsif DROP_JOINED_FILLS & fill_queue.joined then
  elsif mshr.valid then
    if !mshr.stale then
      if !table.valid then
        install := true;
      elsif table.key = fill_queue.key then
        merge := true;
      end;
    else
      if STALE_MERGE & table.valid & table.key = fill_queue.key then
        merge := true;
      end;
    end;
  else
    if table.valid & table.key = fill_queue.key then
      merge := true;
    end;
  end;

  if install then
    table.valid := true;
    table.key := fill_queue.key;
    table.sharers := fill_queue.sharers;
  end;
  if merge then
    for c: Cluster do
      if fill_queue.sharers[c] then
        table.sharers[c] := true;
      end;
    end;
  end;

  if mshr.valid then
    mshr.valid := false;
    undefine mshr.key;
    undefine mshr.sent;
    undefine mshr.stale;
  end;
  ClearFill(fill_queue);
end;

rule "evict entry"
  table.valid & SliceFree() & Active()
==>
begin
  Spend();
  table.valid := false;
  undefine table.key;
  undefine table.sharers;
end;

-- tracker: command port and engine

rule "accept command"
  command_valid & initialised & engine = ENGINE_IDLE & !response_valid
==>
begin
  command_valid := false;
  switch command
  case CMD_RESUME:
    locked := false;
    response_valid := true;
    response := RSP_RESUMED;
  case CMD_REASSIGN:
    block_valid := true;
    block_copy := true;
    if mshr.valid then
      mshr.stale := true;
    end;
    for t: Tag do
      if scoreboard[t].state != ENTRY_FREE then
        scoreboard[t].marked := true;
      end;
    end;
    for c: Cluster do
      owner_sharers[c] := false;
    end;
    if JOIN_QUEUED_FILLS & fill_queue.valid & !fill_queue.joined then
      JoinFill(fill_queue.sharers);
      fill_queue.joined := true;
    end;
    passes := 0;
    reassigned := true;
    walker_hold := false;
    engine := ENGINE_READ;
  end;
  undefine command;
end;

rule "engine read"
  engine = ENGINE_READ
==>
begin
  if table.valid then
    Join(table.sharers);
  else
    for c: Cluster do
      needs_pass[c] := true;
    end;
  end;
  engine := ENGINE_NEXT;
end;

rule "start pass"
  engine = ENGINE_NEXT & !Empty(needs_pass)
==>
begin
  assert passes < PASS_LIMIT "reassignment passes over the bound";
  passes := passes + 1;
  pass_set := needs_pass;
  for c: Cluster do
    needs_pass[c] := false;
    owed[c] := 0;
  end;
  if PURGE_FIRST then
    LoadRequest(OP_PURGE, 0);
  else
    LoadRequest(OP_FLUSH, 0);
  end;
end;

rule "requests taken"
  engine = ENGINE_SEND & forall c: Cluster do !request_valid[c] end
==>
begin
  if operation = OP_PURGE then
    StartWait();
  elsif line < LINES - 1 then
    LoadRequest(OP_FLUSH, line + 1);
  elsif PURGE_FIRST then
    StartWait();
  else
    LoadRequest(OP_PURGE, 0);
  end;
end;

rule "acknowledge edge"
  engine = ENGINE_WAIT & !ACK_PULSE
  & forall c: Cluster do !(pass_set[c] & node[c].fall_pending & since[c] >= 1) end
==>
begin
  for c: Cluster do
    if pass_set[c] then
      if since[c] < 2 then
        since[c] := since[c] + 1;
      end;
      if since[c] >= ACK_EDGES & Acknowledge(c) then
        done[c] := true;
      end;
    end;
  end;
end;

ruleset c: Cluster do
  rule "acknowledge pulse"
    engine = ENGINE_WAIT & ACK_PULSE & pass_set[c] & owed[c] > 0 & node[c].pulses > 0
  ==>
  begin
    node[c].pulses := node[c].pulses - 1;
    owed[c] := owed[c] - 1;
    if owed[c] = 0 then
      done[c] := true;
    end;
  end;
end;

rule "wait complete"
  engine = ENGINE_WAIT & forall c: Cluster do done[c] end
==>
begin
  undefine done;
  if PURGE_FIRST & operation = OP_PURGE then
    for c: Cluster do
      owed[c] := 0;
    end;
    LoadRequest(OP_FLUSH, 0);
  else
    undefine pass_set;
    undefine operation;
    undefine line;
    undefine since;
    undefine owed;
    engine := ENGINE_NEXT;
  end;
end;

rule "final read"
  engine = ENGINE_NEXT & Empty(needs_pass)
  & forall t: Tag do !(scoreboard[t].state != ENTRY_FREE & scoreboard[t].marked) end
==>
begin
  engine := ENGINE_FINAL;
end;

rule "final decision"
  engine = ENGINE_FINAL
==>
begin
  if !Empty(needs_pass) then
    engine := ENGINE_NEXT;
  else
    Release();
  end;
end;

rule "respond"
  engine = ENGINE_WRITTEN & !response_valid
==>
begin
  block_valid := false;
  response_valid := true;
  response := RSP_DONE;
  engine := ENGINE_IDLE;
  undefine owner_sharers;
  undefine passes;
end;

rule "initialisation done"
  !initialised
==>
begin
  initialised := true;
end;

-- clusters

ruleset c: Cluster; l: Line do
  rule "store"
    node[c].tlb.valid & !(node[c].dirty[l] & node[c].line_key[l] = node[c].tlb.key) & Active()
  ==>
  begin
    Spend();
    node[c].dirty[l] := true;
    node[c].line_key[l] := node[c].tlb.key;
  end;

  rule "evict line"
    node[c].dirty[l] & FreeWrite()
  ==>
  begin
    QueueWrite(node[c].line_key[l]);
    node[c].dirty[l] := false;
    undefine node[c].line_key[l];
  end;

  rule "line flush"
    node[c].flush_pending[l] & !node[c].fall_pending & (!node[c].dirty[l] | FreeWrite())
  ==>
  begin
    if node[c].dirty[l] then
      QueueWrite(node[c].line_key[l]);
      node[c].dirty[l] := false;
      undefine node[c].line_key[l];
    end;
    node[c].flush_pending[l] := false;
    if ACK_PULSE & node[c].pulses < 3 then
      node[c].pulses := node[c].pulses + 1;
    end;
  end;
end;

ruleset c: Cluster do
  rule "take request"
    request_valid[c]
  ==>
  begin
    node[c].fall_pending := !Busy(c);
    if operation = OP_PURGE then
      node[c].purge_pending := true;
    else
      node[c].flush_pending[line] := true;
    end;
    request_valid[c] := false;
    since[c] := 0;
    if ACK_PULSE then
      owed[c] := owed[c] + 1;
    end;
  end;

  rule "acknowledge falls"
    node[c].fall_pending
  ==>
  begin
    node[c].fall_pending := false;
  end;

  rule "purge"
    node[c].purge_pending & !node[c].fall_pending
  ==>
  begin
    node[c].tlb.valid := false;
    undefine node[c].tlb.key;
    node[c].purge_pending := false;
    if ACK_PULSE & node[c].pulses < 3 then
      node[c].pulses := node[c].pulses + 1;
    end;
  end;

  -- walker
  rule "grant access"
    !node[c].tlb.valid & !walker_hold & !walker_fill.valid & Active()
  ==>
  begin
    Spend();
    walker_sharers[c] := true;
    if GRANT_FILL then
      walker_fill.valid := true;
      walker_fill.key := walker_owner;
      walker_fill.sharers := walker_sharers;
      walker_fill.grantee := c;
      if walker_miss > 0 then
        walker_miss := walker_miss - 1;
      end;
    else
      node[c].tlb.valid := true;
      node[c].tlb.key := walker_owner;
    end;
  end;
end;

rule "answer miss"
  walker_miss > 0 & !walker_fill.valid
==>
begin
  walker_fill.valid := true;
  walker_fill.key := walker_owner;
  walker_fill.sharers := walker_sharers;
  walker_miss := walker_miss - 1;
end;

-- security processor

rule "name new owner"
  processor = SP_IDLE & budget > 0
==>
begin
  budget := budget - 1;
  unanswered := true;
  if WALKER_OWNER_EARLY then
    walker_owner := NEW_KEY;
    if !WALKER_KEEPS_SHARERS then
      for c: Cluster do
        walker_sharers[c] := false;
      end;
    end;
  end;
  walker_hold := GRANT_HOLD;
  processor := SP_NAMED;
end;

rule "send reassign"
  processor = SP_NAMED & !command_valid
  & !(walker_fill.valid & walker_fill.key = OLD_KEY & WALKER_OWNER_EARLY)
==>
begin
  command_valid := true;
  command := CMD_REASSIGN;
  processor := SP_WAIT;
end;

rule "send resume"
  processor = SP_RESUME & !command_valid
==>
begin
  command_valid := true;
  command := CMD_RESUME;
  processor := SP_RESUME_WAIT;
end;

rule "recover"
  processor = SP_RECOVER
  & (!CONFIRM_COMMITS | forall t: Tag do !(writes[t].stage = WRITE_ALLOWED & writes[t].before_reset) end)
==>
begin
  recovering := true;
  if unanswered then
    processor := SP_NAMED;
  else
    processor := SP_RESUME;
  end;
end;

rule "response"
  response_valid
==>
begin
  switch processor
  case SP_WAIT:
    if response != RSP_DONE then
      error "resume response while waiting for a reassignment";
    end;
    unanswered := false;
    if !WALKER_OWNER_EARLY then
      walker_owner := NEW_KEY;
    end;
    if recovering then
      processor := SP_RESUME;
    else
      processor := SP_IDLE;
    end;
  case SP_RESUME_WAIT:
    if response != RSP_RESUMED then
      error "reassignment response while waiting for resume";
    end;
    recovering := false;
    processor := SP_IDLE;
  else
    error "response that no command asked for";
  end;
  response_valid := false;
  undefine response;
end;

-- core reset

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  initialised := false;
  locked := true;
  for t: Tag do
    FreeEntry(t);
    switch writes[t].stage
    case WRITE_CHECKING:
      DropWrite(t);
    case WRITE_ALLOWED:
      writes[t].before_reset := true;
    else
    end;
  end;
  undefine pipe;
  pipe_count := 0;
  table.valid := false;
  undefine table.key;
  undefine table.sharers;
  mshr.valid := false;
  undefine mshr.key;
  undefine mshr.sent;
  undefine mshr.stale;
  ClearFill(fill_queue);
  block_valid := false;
  block_copy := false;
  engine := ENGINE_IDLE;
  ClearEngine();
  command_valid := false;
  undefine command;
  response_valid := false;
  undefine response;
  processor := SP_RECOVER;
end;

startstate
begin
  initialised := true;
  locked := false;
  resets := 0;
  for t: Tag do
    scoreboard[t].state := ENTRY_FREE;
    undefine scoreboard[t].marked;
    writes[t].stage := WRITE_FREE;
    undefine writes[t].key;
    undefine writes[t].after;
    undefine writes[t].before_reset;
  end;
  undefine pipe;
  pipe_count := 0;
  table.valid := false;
  undefine table.key;
  undefine table.sharers;
  mshr.valid := false;
  undefine mshr.key;
  undefine mshr.sent;
  undefine mshr.stale;
  ClearFill(fill_queue);
  command_valid := false;
  undefine command;
  response_valid := false;
  undefine response;
  block_valid := false;
  block_copy := false;
  engine := ENGINE_IDLE;
  ClearEngine();
  for c: Cluster do
    node[c].tlb.valid := false;
    undefine node[c].tlb.key;
    for l: Line do
      node[c].dirty[l] := false;
      undefine node[c].line_key[l];
      node[c].flush_pending[l] := false;
    end;
    node[c].purge_pending := false;
    node[c].fall_pending := false;
    node[c].pulses := 0;
  end;
  check_valid := false;
  undefine check_tag;
  walker_owner := OLD_KEY;
  for c: Cluster do
    walker_sharers[c] := false;
  end;
  walker_hold := false;
  walker_miss := 0;
  ClearFill(walker_fill);
  processor := SP_IDLE;
  budget := COMMANDS;
  unanswered := false;
  recovering := false;
  reassigned := false;
  activity := ACTIVITY;
  resting := false;
end;

rule "rest"
  pipe_count = 0 & !check_valid & engine = ENGINE_IDLE & !command_valid & !response_valid
  & processor = SP_IDLE & !mshr.valid & walker_miss = 0 & !walker_fill.valid & !fill_queue.valid
  & forall t: Tag do writes[t].stage = WRITE_FREE end
  & forall c: Cluster do !Busy(c) end
==>
begin
  resting := !resting;
end;

invariant "sharers recorded"
  (engine = ENGINE_IDLE & table.valid & !fill_queue.valid)
  -> forall c: Cluster do Holds(c) -> table.sharers[c] end;
