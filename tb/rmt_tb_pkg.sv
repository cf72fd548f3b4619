package rmt_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLUSTERS = 24;
  localparam int MSHR_ENTRIES = 8;
  localparam int NEVER = 32'h3fff_ffff;

  // a fill lands within this many edges of its acceptance
  localparam int FILL_WINDOW = 40;

  // verdict bound without contention, in edges from acceptance
  localparam int VERDICT_CYCLES = 8;

  // verdict codes and reasons
  localparam bit [1:0] CODE_ALLOW = 2'b01;
  localparam bit [1:0] CODE_DENY = 2'b10;
  localparam bit [1:0] CODE_MISS = 2'b11;
  localparam bit [1:0] DENY_KEY = 2'd0;
  localparam bit [1:0] DENY_BLOCKED = 2'd1;
  localparam bit [1:0] DENY_LOCKED = 2'd2;
  localparam bit [1:0] MISS_ALLOCATED = 2'd0;
  localparam bit [1:0] MISS_PENDING = 2'd1;
  localparam bit [1:0] MISS_FULL = 2'd2;

  // commands
  localparam bit [1:0] OP_REASSIGN = 2'b01;
  localparam bit [1:0] OP_RESUME = 2'b10;
  localparam bit [1:0] STATUS_PRESENT = 2'd0;
  localparam bit [1:0] STATUS_ABSENT = 2'd1;
  localparam bit [1:0] STATUS_RESUMED = 2'd2;
  localparam bit [1:0] STATUS_REJECTED = 2'd3;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ENGINE = 12'h00C;
  localparam bit [11:0] REG_SB_OCCUPANCY = 12'h010;
  localparam bit [11:0] REG_ECC_LAST = 12'h014;
  localparam bit [11:0] REG_INJ_MASK_LO = 12'h018;
  localparam bit [11:0] REG_INJ_MASK_HI = 12'h01C;
  localparam bit [11:0] REG_INJ_CTRL = 12'h020;
  localparam bit [11:0] REG_CNT_ACCEPTED = 12'h040;
  localparam bit [11:0] REG_CNT_ALLOWED = 12'h044;
  localparam bit [11:0] REG_CNT_DENIED = 12'h048;
  localparam bit [11:0] REG_CNT_MISSED = 12'h04C;
  localparam bit [11:0] REG_CNT_CORRECTED = 12'h050;
  localparam bit [11:0] REG_CNT_UNCORRECTABLE = 12'h054;
  localparam bit [11:0] REG_CNT_DROPPED_FILLS = 12'h058;
  localparam bit [11:0] REG_CNT_UNEXPECTED_COMMITS = 12'h05C;
  localparam bit [11:0] REG_CNT_UNEXPECTED_ACKS = 12'h060;
  localparam bit [31:0] ID_VALUE = 32'h524D_5402;

  // run state
  int edge_now;
  int failures;
  int shown_failures;

  function automatic void fail(string message);
    failures++;
    if (shown_failures < 40) begin
      shown_failures++;
      $display("BENCH FAIL: edge %0d, %0.3f ns: %s", edge_now, $realtime, message);
    end
  endfunction

  // one page whose events are printed, for debugging
  int trace_page = -1;

  function automatic void trace(bit [29:0] page, string message);
    if (int'(page) == trace_page)
      $display("trace: edge %0d page %08h: %s", edge_now, page, message);
  endfunction

  function automatic void note(string message);
    $display("note: edge %0d: %s", edge_now, message);
  endfunction

  // xorshift generator, seeded by the run
  longint unsigned random_state;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int ones(bit [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // reference table: each page keeps a list of steps, each a set of possible
  // words and the edges between which its change lands
  typedef struct packed {
    bit present;
    bit corrected;
    bit [1:0] mshr;
    bit [9:0] key;
    bit [23:0] sharers;
  } word_t;

  localparam int STEP_OTHER = 0;
  localparam int STEP_STALE = 1;
  localparam int STEP_WRITE = 2;

  localparam bit [1:0] MSHR_NONE = 2'd0;
  localparam bit [1:0] MSHR_LIVE = 2'd1;
  localparam bit [1:0] MSHR_STALE = 2'd2;

  class step_t;
    int id;
    int lo;
    int hi;
    word_t words[$];
    int kind;
    int accepted;
    bit [9:0] key;
    int injection;

    function void add(word_t word);
      foreach (words[i])
        if (words[i] == word)
          return;
      words.push_back(word);
    endfunction
  endclass

  class page_t;
    bit [29:0] page;
    step_t steps[$];
    int fill_hi;
    bit [9:0] fill_key;
    bit [23:0] fill_sharers;
    int fill_injection;
    word_t fill_prior[$];
  endclass

  class set_t;
    bit [29:0] pages[$];
    int uncorrectable;
    bit uncorrectable_known;
  endclass

  page_t table_pages[int];
  set_t table_sets[int];
  bit mshr_watch[int];
  int step_serial;

  function automatic word_t absent_word(word_t word);
    word_t result;
    result = word;
    result.present = 0;
    result.corrected = 0;
    result.key = 0;
    result.sharers = 0;
    return result;
  endfunction

  function automatic set_t set_of(bit [29:0] page);
    int index;
    set_t set;
    index = int'(page[9:0]);
    if (!table_sets.exists(index)) begin
      set = new;
      set.uncorrectable = 0;
      set.uncorrectable_known = 1;
      table_sets[index] = set;
    end
    return table_sets[index];
  endfunction

  function automatic page_t page_of(bit [29:0] page);
    page_t entry;
    step_t base;
    set_t set;
    if (table_pages.exists(int'(page)))
      return table_pages[int'(page)];
    entry = new;
    entry.page = page;
    entry.fill_hi = -NEVER;
    base = new;
    base.id = step_serial++;
    base.lo = -NEVER;
    base.hi = -NEVER;
    base.add(word_t'(0));
    entry.steps.push_back(base);
    table_pages[int'(page)] = entry;
    set = set_of(page);
    set.pages.push_back(page);
    return entry;
  endfunction

  function automatic step_t push_step(page_t entry, int lo, int hi);
    step_t step;
    step = new;
    step.id = step_serial++;
    step.lo = lo;
    step.hi = hi;
    step.kind = STEP_OTHER;
    entry.steps.push_back(step);
    return step;
  endfunction

  function automatic step_t last_step(page_t entry);
    return entry.steps[entry.steps.size() - 1];
  endfunction

  // old steps that no read can see any more are folded into the base
  function automatic void fold(page_t entry);
    while (entry.steps.size() > 1 && entry.steps[1].hi < edge_now - 400)
      void'(entry.steps.pop_front());
  endfunction

  // a read at edge r may see step i
  function automatic bit step_visible(page_t entry, int i, int r);
    if (i > 0 && entry.steps[i].lo > r + 1)
      return 0;
    for (int j = i + 1; j < entry.steps.size(); j++)
      if (entry.steps[j].hi + 1 < r)
        return 0;
    return 1;
  endfunction

  function automatic bit maybe_present(page_t entry);
    step_t step;
    step = last_step(entry);
    foreach (step.words[i])
      if (step.words[i].present)
        return 1;
    return 0;
  endfunction

  // an install into a set may push out any other page of it
  step_t made_steps[$];

  function automatic void maybe_evict(bit [29:0] page, int lo, int hi);
    set_t set;
    int count;
    page_t other;
    step_t prior;
    step_t after;
    set = set_of(page);
    count = set.uncorrectable;
    foreach (set.pages[i])
      if (set.pages[i] != page && maybe_present(page_of(set.pages[i])))
        count++;
    if (count < 4)
      return;
    foreach (set.pages[i]) begin
      if (set.pages[i] == page)
        continue;
      other = page_of(set.pages[i]);
      if (!maybe_present(other))
        continue;
      prior = last_step(other);
      after = push_step(other, lo, hi);
      foreach (prior.words[k]) begin
        after.add(prior.words[k]);
        after.add(absent_word(prior.words[k]));
      end
      made_steps.push_back(after);
    end
  endfunction

  function automatic string states_text(bit [29:0] page);
    string text;
    page_t entry;
    if (!table_pages.exists(int'(page)))
      return "no entry";
    entry = table_pages[int'(page)];
    text = "";
    foreach (entry.steps[i]) begin
      text = {text, $sformatf(" [%0d..%0d:", entry.steps[i].lo, entry.steps[i].hi)};
      foreach (entry.steps[i].words[k])
        text = {text, $sformatf(" p%0d k%0d m%0d s%06h c%0d", entry.steps[i].words[k].present,
                                entry.steps[i].words[k].key, entry.steps[i].words[k].mshr,
                                entry.steps[i].words[k].sharers, entry.steps[i].words[k].corrected)};
      text = {text, "]"};
    end
    return text;
  endfunction

  // what a fill writes into one possible word
  function automatic word_t fill_word(word_t word, bit [9:0] key, bit [23:0] sharers, int injection,
                                      output bit installs);
    word_t next;
    bit writes;
    next = word;
    next.mshr = MSHR_NONE;
    writes = 0;
    installs = 0;
    if (word.mshr == MSHR_LIVE && !word.present) begin
      next.present = 1;
      next.key = key;
      next.sharers = sharers;
      next.corrected = 0;
      installs = 1;
      writes = 1;
    end else if (word.present && word.key == key) begin
      next.sharers = word.sharers | sharers;
      next.corrected = 0;
      writes = 1;
    end
    if (writes && injection == 1)
      next.corrected = 1;
    if (writes && injection == 2)
      next = absent_word(next);
    return next;
  endfunction

  // fill: injection 0 none, 1 single-bit error, 2 double-bit error
  function automatic void model_fill(bit [29:0] page, bit [9:0] key, bit [23:0] sharers, int accepted,
                                     bit may_join, bit must_join, int injection);
    page_t entry;
    step_t prior;
    step_t freed;
    step_t done;
    word_t word;
    bit installs;
    bit any_install;
    set_t set;
    entry = page_of(page);
    fold(entry);
    prior = last_step(entry);
    freed = push_step(entry, accepted + 1, accepted + FILL_WINDOW);
    foreach (prior.words[i]) begin
      word = prior.words[i];
      word.mshr = MSHR_NONE;
      freed.add(word);
    end
    done = push_step(entry, accepted + 1, accepted + FILL_WINDOW);
    any_install = 0;
    foreach (prior.words[i]) begin
      word = prior.words[i];
      if (may_join || must_join) begin
        word.mshr = MSHR_NONE;
        done.add(word);
        word = prior.words[i];
      end
      if (!must_join) begin
        done.add(fill_word(word, key, sharers, injection, installs));
        any_install |= installs;
      end
    end
    entry.fill_hi = accepted + FILL_WINDOW;
    entry.fill_key = key;
    entry.fill_sharers = sharers;
    entry.fill_injection = injection;
    entry.fill_prior = prior.words;
    if (injection == 2) begin
      set = set_of(page);
      set.uncorrectable++;
    end
    if (any_install)
      maybe_evict(page, accepted + 1, accepted + FILL_WINDOW);
    trace(page, $sformatf("fill key %0d sharers %06h join %0d%0d%s", key, sharers, may_join, must_join,
                          states_text(page)));
  endfunction

  function automatic void model_allocate(bit [29:0] page, int decided);
    page_t entry;
    step_t prior;
    step_t after;
    step_t settled;
    step_t later[$];
    word_t word;
    bit installs;
    entry = page_of(page);
    fold(entry);

    // an allocation decided before a reassignment was accepted goes ahead of its steps
    later.delete();
    while (entry.steps.size() > 1 && last_step(entry).kind != STEP_OTHER && last_step(entry).accepted > decided)
      later.push_front(entry.steps.pop_back());
    prior = last_step(entry);
    after = push_step(entry, decided - 2, decided + 2);
    foreach (prior.words[i]) begin
      word = prior.words[i];
      word.mshr = MSHR_LIVE;
      after.add(word);
    end
    // a fill still in flight may land after the allocation and take its entry,
    // with a read between the release of the entry and the write
    if (entry.fill_hi >= decided - 2) begin
      settled = push_step(entry, decided - 2, entry.fill_hi);
      foreach (after.words[i])
        settled.add(after.words[i]);
      foreach (entry.fill_prior[i]) begin
        word = entry.fill_prior[i];
        word.mshr = MSHR_NONE;
        after.add(word);
        word.mshr = MSHR_LIVE;
        word = fill_word(word, entry.fill_key, entry.fill_sharers, entry.fill_injection, installs);
        after.add(word);
        settled.add(word);
      end
    end
    foreach (later[i]) begin
      derive(later[i], last_step(entry));
      entry.steps.push_back(later[i]);
    end
    mshr_watch[int'(page)] = 1;
    trace(page, $sformatf("allocated%s", states_text(page)));
  endfunction

  // words of a reassignment step from those before it
  function automatic void derive(step_t step, step_t prior);
    word_t word;
    step.words.delete();
    foreach (prior.words[i]) begin
      word = prior.words[i];
      if (step.kind == STEP_STALE) begin
        if (word.mshr == MSHR_LIVE)
          word.mshr = MSHR_STALE;
      end else begin
        word.present = 1;
        word.key = step.key;
        word.sharers = 0;
        word.corrected = (step.injection == 1);
        if (step.injection == 2)
          word = absent_word(word);
      end
      step.add(word);
    end
  endfunction

  // reassignment at its acceptance edge: MSHR entries go stale, then the new
  // owner lands some time before the response
  function automatic void model_reassign(bit [29:0] page, bit [9:0] key, int accepted, int injection,
                                         output int write_id);
    page_t entry;
    step_t prior;
    step_t stale;
    step_t written;
    bit absent;
    set_t set;
    word_t word;
    int count;
    entry = page_of(page);
    fold(entry);
    prior = last_step(entry);
    stale = push_step(entry, accepted - 2, accepted + 1);
    stale.kind = STEP_STALE;
    stale.accepted = accepted;
    derive(stale, prior);
    written = push_step(entry, accepted + 1, NEVER);
    written.kind = STEP_WRITE;
    written.accepted = accepted;
    written.key = key;
    written.injection = injection;
    derive(written, stale);

    // a fill of the page still on its way may join instead, and the new owner then keeps its sharers
    if (entry.fill_hi >= accepted) begin
      count = written.words.size();
      for (int k = 0; k < count; k++)
        if (written.words[k].present) begin
          word = written.words[k];
          word.sharers = word.sharers | entry.fill_sharers;
          written.add(word);
        end
    end
    write_id = written.id;
    made_steps.push_back(written);
    absent = 0;
    foreach (stale.words[i])
      if (!stale.words[i].present)
        absent = 1;
    if (injection == 2) begin
      set = set_of(page);
      set.uncorrectable++;
    end
    if (absent)
      maybe_evict(page, accepted + 1, NEVER);
  endfunction

  function automatic void model_core_reset();
    if (trace_page >= 0)
      trace(trace_page, "core reset");
    table_pages.delete();
    table_sets.delete();
    mshr_watch.delete();
  endfunction

  // MSHR entries of a slice other than the page's own, at a read edge
  function automatic void mshr_bounds(bit [29:0] page, int r, output int low, output int high);
    page_t entry;
    bit any;
    bit all;
    int drop[$];
    low = 0;
    high = 0;
    foreach (mshr_watch[key]) begin
      if (key[1:0] != page[1:0] || key == int'(page))
        continue;
      entry = page_of(key);
      any = 0;
      all = 1;
      for (int i = 0; i < entry.steps.size(); i++) begin
        if (!step_visible(entry, i, r))
          continue;
        foreach (entry.steps[i].words[k]) begin
          if (entry.steps[i].words[k].mshr != MSHR_NONE)
            any = 1;
          else
            all = 0;
        end
      end
      if (any)
        high++;
      if (any && all)
        low++;
      if (!any && entry.steps.size() == 1)
        drop.push_back(key);
    end
    foreach (drop[i])
      mshr_watch.delete(drop[i]);
  endfunction

  // lock: the first entry stands for power up
  class lock_change_t;
    bit locked;
    int seen_at;
  endclass

  lock_change_t lock_log[$];

  function automatic void lock_set(bit locked, int seen_at);
    lock_change_t change;
    change = new;
    change.locked = locked;
    change.seen_at = seen_at;
    lock_log.push_back(change);
    while (lock_log.size() > 8)
      void'(lock_log.pop_front());
  endfunction

  // a check accepted at edge a is judged against the lock as it stood from
  // its acceptance to its verdict
  function automatic void lock_view(int accepted, int decided, output bit may_lock, output bit may_unlock);
    bit state;
    state = 1;
    may_lock = 0;
    may_unlock = 0;
    foreach (lock_log[i]) begin
      if (lock_log[i].locked) begin
        if (lock_log[i].seen_at <= accepted)
          state = 1;
        else if (lock_log[i].seen_at <= decided)
          may_lock = 1;
      end else begin
        if (lock_log[i].seen_at <= accepted)
          state = 0;
        else if (lock_log[i].seen_at <= decided)
          may_unlock = 1;
      end
    end
    if (state)
      may_lock = 1;
    else
      may_unlock = 1;
  endfunction

  // reassignments
  class reassign_t;
    bit [29:0] page;
    bit [9:0] old_key;
    bit [9:0] new_key;
    bit [7:0] id;
    int accepted;
    int responded;
    bit abandoned;
    int write_id;
    step_t made[$];
    bit may_present;
    bit may_absent;
    bit [23:0] must_sharers;
    bit [23:0] max_sharers;
    bit [23:0] joined;
    int join_edge[CLUSTERS];
    int kept_edge[CLUSTERS];
    int pass_count[CLUSTERS];
    int pass_last_start[CLUSTERS];
    bit [23:0] requested;
    int last_request;
    int last_commit;
    int first_new_read;
  endclass

  class page_history_t;
    reassign_t list[$];
  endclass

  page_history_t reassign_log[int];
  reassign_t engine_active;

  function automatic page_history_t history_of(bit [29:0] page);
    if (!reassign_log.exists(int'(page)))
      reassign_log[int'(page)] = new;
    return reassign_log[int'(page)];
  endfunction

  // what the engine's first read of the set can find
  function automatic void engine_view(reassign_t x);
    page_t entry;
    set_t set;
    entry = page_of(x.page);
    x.may_present = 0;
    x.may_absent = 0;
    x.must_sharers = '1;
    x.max_sharers = 0;
    for (int i = 0; i < entry.steps.size(); i++) begin
      if (i > 0 && entry.steps[i].lo > x.accepted + FILL_WINDOW + 1)
        continue;
      if (i + 1 < entry.steps.size() && entry.steps[i + 1].hi + 1 < x.accepted)
        continue;
      foreach (entry.steps[i].words[k]) begin
        if (entry.steps[i].words[k].present) begin
          x.may_present = 1;
          x.must_sharers &= entry.steps[i].words[k].sharers;
          x.max_sharers |= entry.steps[i].words[k].sharers;
        end else begin
          x.may_absent = 1;
        end
      end
    end
    set = set_of(x.page);
    if (set.uncorrectable > 0 || !set.uncorrectable_known)
      x.may_absent = 1;
    if (set.uncorrectable > 0 && set.uncorrectable_known)
      x.may_present = 0;
    if (!x.may_present)
      x.must_sharers = 0;
  endfunction

  // checks
  class check_t;
    int serial;
    int port;
    bit [29:0] page;
    bit [9:0] key;
    bit [7:0] tag;
    int accepted;
    int verdict_edge;
    bit [1:0] code;
    bit [1:0] reason;
    int commit_due;
    int commit_edge;
    bit hold;
    bit before_reset;
  endclass

  class request_t;
    bit [29:0] page;
    bit [9:0] key;
    int tag;
    bit hold;
  endclass

  class port_t;
    request_t requests[$];
    check_t offered;
    check_t waiting[$];
    check_t committing[$];
    check_t commit_driven;
    int bogus_commits[$];
    int tag_busy[256];
    int last_grant;
  endclass

  port_t ports[4];
  int check_serial;

  // run totals
  int total_accepted;
  int total_verdicts;
  int total_allowed;
  int total_denied;
  int total_missed;
  int pair_count[4][4];

  // expected counters since the last clear
  int count_accepted;
  int count_allowed;
  int count_denied;
  int count_missed;
  int count_unexpected_commits;

  // latency
  int max_uncontended;
  int uncontended_checks;
  int slow_uncontended;
  int pair_worst[4][4];
  int pair_uncontended[4][4];
  int slice_last_fill[4];
  int slice_engine_until[4];
  int slice_grant_edge[4][$];
  int slice_grant_port[4][$];

  // memory-controller commit policy
  int commit_delay_min;
  int commit_delay_max;
  bit commit_hold;

  typedef struct packed {
    bit [1:0] code;
    bit [1:0] reason;
  } outcome_t;

  outcome_t outcomes[$];

  function automatic void outcome_add(bit [1:0] code, bit [1:0] reason);
    outcome_t item;
    item.code = code;
    item.reason = reason;
    foreach (outcomes[i])
      if (outcomes[i] == item)
        return;
    outcomes.push_back(item);
  endfunction

  function automatic string outcome_text(bit [1:0] code, bit [1:0] reason);
    string name;
    case (code)
      CODE_ALLOW: name = "allow";
      CODE_DENY: name = "deny";
      CODE_MISS: name = "miss";
      default: name = "code00";
    endcase
    return $sformatf("%s/%0d", name, reason);
  endfunction

  function automatic string outcomes_text();
    string text;
    text = "";
    foreach (outcomes[i])
      text = {text, " ", outcome_text(outcomes[i].code, outcomes[i].reason)};
    return text;
  endfunction

  // outcomes that the table steps give; returns the lowest step index that
  // produced the observed outcome, or -1
  function automatic int table_outcomes(page_t entry, int r, bit [9:0] key, int min_id, int low, int high,
                                        bit [1:0] code, bit [1:0] reason);
    int first_hit;
    int min_index;
    word_t word;
    bit [1:0] step_code;
    bit [1:0] step_reason;
    first_hit = -1;

    // a blocked check sees only the steps from the new owner's write on
    min_index = 0;
    if (min_id >= 0) begin
      min_index = entry.steps.size();
      foreach (entry.steps[i])
        if (entry.steps[i].id == min_id)
          min_index = i;
      if (entry.steps[0].id > min_id)
        min_index = 0;
    end
    for (int i = min_index; i < entry.steps.size(); i++) begin
      if (!step_visible(entry, i, r))
        continue;
      foreach (entry.steps[i].words[k]) begin
        word = entry.steps[i].words[k];
        if (word.present) begin
          if (word.key == key) begin
            step_code = CODE_ALLOW;
            step_reason = word.corrected ? 2'd1 : 2'd0;
            outcome_add(step_code, step_reason);
            if (step_code == code && step_reason == reason) begin
              if (first_hit < 0)
                first_hit = i;
            end
          end else begin
            outcome_add(CODE_DENY, DENY_KEY);
            if (code == CODE_DENY && reason == DENY_KEY) begin
              if (first_hit < 0)
                first_hit = i;
            end
          end
        end else if (word.mshr != MSHR_NONE) begin
          outcome_add(CODE_MISS, MISS_PENDING);
        end else begin
          if (low < MSHR_ENTRIES)
            outcome_add(CODE_MISS, MISS_ALLOCATED);
          if (high >= MSHR_ENTRIES)
            outcome_add(CODE_MISS, MISS_FULL);
        end
      end
    end
    return first_hit;
  endfunction

  // reassignment of the page that blocks a check accepted at edge a
  function automatic reassign_t reassign_before(bit [29:0] page, int accepted);
    page_history_t history;
    reassign_t found;
    found = null;
    if (!reassign_log.exists(int'(page)))
      return null;
    history = reassign_log[int'(page)];
    foreach (history.list[i])
      if (history.list[i].accepted <= accepted)
        found = history.list[i];
    return found;
  endfunction

  function automatic bit reassign_between(bit [29:0] page, int after, int upto);
    page_history_t history;
    if (!reassign_log.exists(int'(page)))
      return 0;
    history = reassign_log[int'(page)];
    foreach (history.list[i])
      if (history.list[i].accepted > after && history.list[i].accepted <= upto)
        return 1;
    return 0;
  endfunction

  function automatic void judge(check_t check, int verdict_edge, bit [1:0] code, bit [1:0] reason);
    int r;
    int decided;
    bit may_lock;
    bit may_unlock;
    reassign_t prior;
    page_t entry;
    int min_id;
    int low;
    int high;
    int first_hit;
    bit overlay;
    bit matched;
    r = verdict_edge - 4;
    decided = verdict_edge - 2;
    outcomes.delete();
    overlay = 0;
    lock_view(check.accepted, decided, may_lock, may_unlock);
    if (may_lock) begin
      outcome_add(CODE_DENY, DENY_LOCKED);
      if (code == CODE_DENY && reason == DENY_LOCKED)
        overlay = 1;
    end
    first_hit = -1;
    entry = null;
    if (may_unlock) begin
      prior = reassign_before(check.page, check.accepted);
      min_id = -1;
      if (prior != null)
        if (!prior.abandoned && check.accepted < prior.responded) begin
          outcome_add(CODE_DENY, DENY_BLOCKED);
          min_id = prior.write_id;
        end
      if (reassign_between(check.page, check.accepted, decided))
        outcome_add(CODE_DENY, DENY_BLOCKED);
      if (code == CODE_DENY && reason == DENY_BLOCKED)
        overlay = 1;
      entry = page_of(check.page);
      mshr_bounds(check.page, r, low, high);
      first_hit = table_outcomes(entry, r, check.key, min_id, low, high, code, reason);
    end
    matched = 0;
    foreach (outcomes[i])
      if (outcomes[i].code == code && outcomes[i].reason == reason)
        matched = 1;
    trace(check.page, $sformatf("verdict %s for key %0d accepted %0d%s", outcome_text(code, reason), check.key,
                                check.accepted, states_text(check.page)));
    if (!matched)
      fail($sformatf("port %0d tag %0d page %08h key %0d accepted at %0d: verdict %s, expected one of%s",
                     check.port, check.tag, check.page, check.key, check.accepted, outcome_text(code, reason),
                     outcomes_text()));

    // a verdict that reflects a landed step fixes it for later checks
    if (entry != null)
      if (matched && !overlay && first_hit > 0)
        for (int i = 1; i <= first_hit; i++)
          if (entry.steps[i].hi > verdict_edge)
            entry.steps[i].hi = verdict_edge;

    // old key after a reassignment
    if (code == CODE_ALLOW) begin
      prior = reassign_before(check.page, check.accepted);
      if (prior != null)
        if (check.key == prior.old_key && check.key != prior.new_key)
          fail($sformatf("port %0d tag %0d: write under old key %0d of page %08h allowed, accepted at %0d after reassignment at %0d",
                       check.port, check.tag, check.key, check.page, check.accepted, prior.accepted));
    end
  endfunction

  // walker
  class fill_t;
    bit [29:0] page;
    bit [9:0] key;
    bit [23:0] sharers;
    int due;
    bit made;
    bit bogus;
    int injection;
  endclass

  class miss_t;
    bit [29:0] page;
    bit [9:0] key;
    int seen_at;
    bit may_vanish;
  endclass

  fill_t fill_queue[$];
  miss_t expected_misses[$];
  miss_t unmatched_misses[$];
  bit [9:0] walker_owner[int];
  bit [23:0] walker_sharers[int];
  bit [9:0] walker_wrong_key[int];
  int walker_injection[int];
  int fill_delay_min;
  int fill_delay_max;
  int grant_percent;
  int next_injection;
  int total_misses;
  int total_fills;

  function automatic bit [9:0] default_owner(bit [29:0] page);
    bit [9:0] key;
    key = page[9:0] ^ page[19:10] ^ page[29:20] ^ 10'h15A;
    if (key == 0)
      key = 10'h1;
    return key;
  endfunction

  function automatic bit [9:0] owner_of(bit [29:0] page);
    if (!walker_owner.exists(int'(page)))
      walker_owner[int'(page)] = default_owner(page);
    return walker_owner[int'(page)];
  endfunction

  function automatic bit [23:0] sharers_of(bit [29:0] page);
    if (!walker_sharers.exists(int'(page)))
      walker_sharers[int'(page)] = 0;
    return walker_sharers[int'(page)];
  endfunction

  // a fill frees the MSHR entry of its page even before its request was sent
  function automatic void misses_taken_by_fill(bit [29:0] page);
    foreach (expected_misses[i])
      if (expected_misses[i].page == page)
        expected_misses[i].may_vanish = 1;
  endfunction

  function automatic bit fill_open(bit [29:0] page, int decided);
    if (!table_pages.exists(int'(page)))
      return 0;
    return table_pages[int'(page)].fill_hi >= decided - 2;
  endfunction

  function automatic int misses_owed();
    int count;
    count = 0;
    foreach (expected_misses[i])
      if (!expected_misses[i].may_vanish)
        count++;
    return count;
  endfunction

  // fills already made under the page's current owner
  function automatic bit fill_queued(bit [29:0] page);
    foreach (fill_queue[i])
      if (fill_queue[i].page == page && fill_queue[i].made)
        return 1;
    return 0;
  endfunction

  // the walker answers a miss after its table walk, with the owner and sharers
  // that its own table holds when the fill leaves
  function automatic void walker_answer(bit [29:0] page, int delay);
    fill_t fill;
    fill = new;
    fill.page = page;
    fill.due = edge_now + delay;
    fill.made = 0;
    fill.bogus = 0;
    fill.injection = 0;
    fill_queue.push_back(fill);
  endfunction

  function automatic void walker_make(fill_t fill);
    bit [23:0] grant;
    bit [29:0] page;
    if (fill.made)
      return;
    page = fill.page;
    grant = 0;
    if (chance(grant_percent))
      grant[random_range(0, CLUSTERS - 1)] = 1;
    walker_sharers[int'(page)] = sharers_of(page) | grant;
    fill.key = owner_of(page);
    fill.sharers = walker_sharers[int'(page)];
    fill.made = 1;
    if (walker_wrong_key.exists(int'(page))) begin
      fill.key = walker_wrong_key[int'(page)];
      fill.bogus = 1;
      walker_wrong_key.delete(int'(page));
    end
    if (walker_injection.exists(int'(page))) begin
      fill.injection = walker_injection[int'(page)];
      walker_injection.delete(int'(page));
    end
  endfunction

  function automatic bit miss_match(bit [29:0] page, bit [9:0] key);
    int found;
    trace(page, $sformatf("miss request key %0d", key));
    found = -1;
    for (int pass = 0; pass < 3 && found < 0; pass++)
      foreach (expected_misses[i])
        if (found < 0 && expected_misses[i].page == page &&
            (pass == 2 || (expected_misses[i].key == key && expected_misses[i].may_vanish == (pass == 1))))
          found = i;
    if (found < 0)
      return 0;
    if (expected_misses[found].key != key && !expected_misses[found].may_vanish)
      fail($sformatf("miss request of page %08h carries key %0d, the check that allocated had key %0d",
                     page, key, expected_misses[found].key));
    expected_misses.delete(found);
    return 1;
  endfunction

  // clusters
  class holding_t;
    bit tlb;
    bit [9:0] key;
    bit [63:0] lines;
    int dirty_since;
  endclass

  class cluster_t;
    int next_line;
    int pass_start;
    int first_seen;
    bit valid_before;
    bit taken_before;
    bit [36:0] data_before;
    bit [29:0] purge_pages[$];
    int purge_timer;
    bit [29:0] flush_pages[$];
    int flush_lines[$];
    int flush_timer;
    int last_handshake;
    int idle_from;
    bit idle;
    bit ack;
    bit ready;
    int ready_percent;
    int purge_min;
    int purge_max;
    int flush_min;
    int flush_max;
    bit late_ack;
    int handshakes;
  endclass

  cluster_t clusters[CLUSTERS];
  holding_t holdings[longint];
  int unexpected_acks;

  function automatic holding_t holding_of(int cluster, bit [29:0] page);
    longint key;
    holding_t entry;
    key = (longint'(cluster) << 32) | longint'(page);
    if (!holdings.exists(key)) begin
      entry = new;
      entry.tlb = 0;
      entry.key = 0;
      entry.lines = 0;
      entry.dirty_since = 0;
      holdings[key] = entry;
    end
    return holdings[key];
  endfunction

  // a cluster named in a fill gains the page in its TLB and caches lines
  function automatic void cluster_grant(int cluster, bit [29:0] page, bit [9:0] key);
    holding_t entry;
    entry = holding_of(cluster, page);
    if ((!entry.tlb && entry.lines == 0) || entry.key != key)
      entry.dirty_since = edge_now;
    entry.tlb = 1;
    entry.key = key;
    entry.lines |= {random_word(), random_word()} | 64'h1;
  endfunction

  function automatic void clusters_init();
    foreach (clusters[c]) begin
      clusters[c] = new;
      clusters[c].next_line = -1;
      clusters[c].pass_start = 0;
      clusters[c].first_seen = 0;
      clusters[c].valid_before = 0;
      clusters[c].taken_before = 0;
      clusters[c].data_before = 0;
      clusters[c].purge_timer = 0;
      clusters[c].flush_timer = 0;
      clusters[c].last_handshake = -NEVER;
      clusters[c].idle_from = 0;
      clusters[c].idle = 1;
      clusters[c].ack = 1;
      clusters[c].ready = 1;
      clusters[c].ready_percent = 100;
      clusters[c].purge_min = 2;
      clusters[c].purge_max = 6;
      clusters[c].flush_min = 0;
      clusters[c].flush_max = 1;
      clusters[c].late_ack = 0;
      clusters[c].handshakes = 0;
    end
  endfunction

  // one core edge of cluster c: valid and data are the sampled pins
  function automatic void cluster_edge(int c, bit valid, bit [36:0] data, bit hold_rule, bit judged);
    cluster_t k;
    bit taken;
    bit purge;
    int line;
    bit [29:0] page;
    reassign_t x;
    holding_t entry;
    bit idle;
    k = clusters[c];
    taken = valid && k.ready;
    if (judged && hold_rule && k.valid_before && !k.taken_before && (!valid || data != k.data_before))
      fail($sformatf("fabric request to cluster %0d withdrawn or changed before its handshake", c));
    if (valid && (!k.valid_before || k.taken_before))
      k.first_seen = edge_now;

    if (judged && taken) begin
      k.handshakes++;
      purge = data[36];
      line = int'(data[35:30]);
      page = data[29:0];
      x = engine_active;
      if (x != null)
        if (x.page != page)
          x = null;
      if (x == null) begin
        fail($sformatf("cluster %0d accepted a request for page %08h with no reassignment of that page in progress",
                       c, page));
      end else begin
        x.requested[c] = 1;
        x.last_request = edge_now;
        if (purge) begin
          if (line != 0)
            fail($sformatf("purge to cluster %0d has line %0d", c, line));
          if (k.next_line != -1)
            fail($sformatf("cluster %0d got a purge after line %0d of a pass", c, k.next_line));
          k.next_line = 0;
          k.pass_start = k.first_seen - 1;
        end else if (k.next_line != line) begin
          if (k.next_line == -1)
            fail($sformatf("cluster %0d got line flush %0d before the purge of its pass", c, line));
          else
            fail($sformatf("cluster %0d got line flush %0d, expected line %0d", c, line, k.next_line));
          k.next_line = -1;
        end else if (line == 63) begin
          x.pass_count[c]++;
          x.pass_last_start[c] = k.pass_start;
          k.next_line = -1;
        end else begin
          k.next_line++;
        end
      end
      if (purge)
        k.purge_pages.push_back(page);
      else begin
        k.flush_pages.push_back(page);
        k.flush_lines.push_back(line);
      end
      k.last_handshake = edge_now;
    end

    // purge unit, slow
    if (k.purge_timer > 0) begin
      k.purge_timer--;
      if (k.purge_timer == 0) begin
        entry = holding_of(c, k.purge_pages[0]);
        entry.tlb = 0;
        void'(k.purge_pages.pop_front());
      end
    end
    if (k.purge_timer == 0 && k.purge_pages.size() > 0)
      k.purge_timer = random_range(k.purge_min, k.purge_max) + 1;

    // flush unit: a line flushed while the TLB still maps the page is fetched again
    if (k.flush_timer > 0) begin
      k.flush_timer--;
      if (k.flush_timer == 0) begin
        entry = holding_of(c, k.flush_pages[0]);
        entry.lines[k.flush_lines[0]] = entry.tlb;
        void'(k.flush_pages.pop_front());
        void'(k.flush_lines.pop_front());
      end
    end
    if (k.flush_timer == 0 && k.flush_pages.size() > 0)
      k.flush_timer = random_range(k.flush_min, k.flush_max) + 1;

    idle = k.purge_pages.size() == 0 && k.flush_pages.size() == 0 && !taken;
    if (idle && !k.idle)
      k.idle_from = edge_now;
    k.idle = idle;
    k.ack = idle || (taken && k.late_ack);
    if (taken && k.late_ack)
      unexpected_acks++;
    k.ready = chance(k.ready_percent);
    k.valid_before = valid;
    k.taken_before = taken;
    k.data_before = data;
  endfunction

  function automatic bit clusters_idle();
    foreach (clusters[c])
      if (!clusters[c].idle || clusters[c].purge_pages.size() > 0 || clusters[c].flush_pages.size() > 0)
        return 0;
    return 1;
  endfunction

  // every allowed write of the page accepted before the command is committed,
  // and every check of it has its verdict
  function automatic void release_commits(reassign_t x, int responded);
    foreach (ports[p]) begin
      foreach (ports[p].waiting[i])
        if (ports[p].waiting[i].page == x.page && ports[p].waiting[i].accepted < x.accepted)
          fail($sformatf("page %08h released at %0d while port %0d tag %0d accepted at %0d has no verdict",
                         x.page, responded, p, ports[p].waiting[i].tag, ports[p].waiting[i].accepted));
      foreach (ports[p].committing[i])
        if (ports[p].committing[i].page == x.page && ports[p].committing[i].accepted < x.accepted &&
            (ports[p].committing[i].commit_edge < 0 || ports[p].committing[i].commit_edge >= responded))
          fail($sformatf("page %08h released at %0d before the commit of port %0d tag %0d allowed at %0d",
                         x.page, responded, p, ports[p].committing[i].tag, ports[p].committing[i].verdict_edge));
    end
  endfunction

  // a fill accepted now is certainly a join: the engine still has passes to
  // finish or earlier writes of the page to wait for
  function automatic bit still_settling(reassign_t x);
    if (edge_now < x.last_request + 2)
      return 1;
    for (int c = 0; c < CLUSTERS; c++)
      if (x.requested[c] && (clusters[c].next_line != -1 || !clusters[c].idle))
        return 1;
    foreach (ports[p]) begin
      foreach (ports[p].waiting[i])
        if (ports[p].waiting[i].page == x.page && ports[p].waiting[i].accepted < x.accepted)
          return 1;
      foreach (ports[p].committing[i])
        if (ports[p].committing[i].page == x.page && ports[p].committing[i].accepted < x.accepted &&
            (ports[p].committing[i].commit_edge < 0 || ports[p].committing[i].commit_edge >= edge_now - 1))
          return 1;
    end
    return 0;
  endfunction

  // the new owner's word keeps the sharers of every fill that joined, and a fill that may
  // instead be applied as an ordinary one adds a second possible word
  function automatic void record_join(reassign_t x, bit [23:0] sharers, bit certain);
    step_t written;
    word_t word;
    int count;
    written = null;
    foreach (x.made[i])
      if (x.made[i].id == x.write_id)
        written = x.made[i];
    if (written == null)
      return;
    count = written.words.size();
    for (int k = 0; k < count; k++)
      if (written.words[k].present) begin
        word = written.words[k];
        word.sharers = word.sharers | sharers;
        if (certain)
          written.words[k] = word;
        else
          written.add(word);
      end
  endfunction

  // clusters at the response of a reassignment
  function automatic void release_clusters(reassign_t x, bit [1:0] status, int responded);
    bit [23:0] required;
    bit [23:0] permitted;
    holding_t entry;
    longint key;
    int settle;
    // a check that read the new owner's word shows the write had landed
    if (x.last_request > x.first_new_read)
      fail($sformatf("page %08h: new owner written by edge %0d, before the pass requests that ended at %0d",
                     x.page, x.first_new_read, x.last_request));

    // the wait for earlier writes cannot end before the last pass is done and the
    // last earlier commit is in, so a fill before then is a join that needs a pass
    settle = x.accepted + 1;
    if (x.last_request + 2 > settle)
      settle = x.last_request + 2;
    if (x.last_commit + 1 > settle)
      settle = x.last_commit + 1;
    required = status == STATUS_ABSENT ? 24'hFF_FFFF : x.must_sharers;
    permitted = status == STATUS_ABSENT ? 24'hFF_FFFF : (x.max_sharers | x.joined);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (x.join_edge[c] != -NEVER && x.join_edge[c] < settle)
        required[c] = 1;
      if (required[c]) begin
        if (x.pass_count[c] == 0)
          fail($sformatf("page %08h released with no complete pass to cluster %0d", x.page, c));
        else if (x.join_edge[c] != -NEVER && x.join_edge[c] < settle &&
                 x.pass_last_start[c] <= x.join_edge[c])
          fail($sformatf("page %08h released without a pass to cluster %0d after its join at %0d (last pass began %0d)",
                         x.page, c, x.join_edge[c], x.pass_last_start[c]));
      end
      if (x.requested[c] && !permitted[c])
        fail($sformatf("cluster %0d flushed for page %08h, which it never shared", c, x.page));
      if (x.requested[c] && clusters[c].next_line != -1)
        fail($sformatf("page %08h released during a pass to cluster %0d (next line %0d)", x.page, c,
                       clusters[c].next_line));
      if (x.requested[c] && !(clusters[c].idle && clusters[c].idle_from < responded - 1 &&
                              clusters[c].last_handshake < clusters[c].idle_from))
        fail($sformatf("page %08h released before cluster %0d finished its requests", x.page, c));

      // access given after the acceptance edge under the new key is kept by the final write
      key = (longint'(c) << 32) | longint'(x.page);
      if (holdings.exists(key)) begin
        entry = holdings[key];
        if ((entry.tlb || entry.lines != 0) && !(entry.dirty_since > x.accepted && entry.key == x.new_key))
          fail($sformatf("page %08h released while cluster %0d still holds it (tlb %0d, lines %016h)",
                         x.page, c, entry.tlb, entry.lines));
      end
    end
  endfunction

  function automatic void clear_counts();
    count_accepted = 0;
    count_allowed = 0;
    count_denied = 0;
    count_missed = 0;
    count_unexpected_commits = 0;
  endfunction

  function automatic void clear_latency();
    max_uncontended = 0;
    uncontended_checks = 0;
    slow_uncontended = 0;
    foreach (pair_worst[p, s]) begin
      pair_worst[p][s] = 0;
      pair_uncontended[p][s] = 0;
    end
  endfunction

  function automatic void bench_init(int seed);
    random_seed(seed);
    edge_now = 0;
    failures = 0;
    shown_failures = 0;
    step_serial = 0;
    check_serial = 0;
    total_accepted = 0;
    total_verdicts = 0;
    total_allowed = 0;
    total_denied = 0;
    total_missed = 0;
    total_misses = 0;
    total_fills = 0;
    unexpected_acks = 0;
    clear_latency();
    commit_delay_min = 2;
    commit_delay_max = 2;
    commit_hold = 0;
    fill_delay_min = 2;
    fill_delay_max = 6;
    grant_percent = 0;
    next_injection = 0;
    engine_active = null;
    clear_counts();
    foreach (pair_count[p, s])
      pair_count[p][s] = 0;
    foreach (ports[p]) begin
      ports[p] = new;
      foreach (ports[p].tag_busy[t])
        ports[p].tag_busy[t] = 0;
      ports[p].last_grant = -NEVER;
    end
    foreach (slice_last_fill[s]) begin
      slice_last_fill[s] = -NEVER;
      slice_engine_until[s] = -NEVER;
    end
    lock_log.delete();
    lock_set(1, -NEVER);
    clusters_init();
  endfunction

endpackage
