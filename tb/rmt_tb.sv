module rmt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rmt_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic pclk;
  logic presetn;

  logic chk_valid [4];
  logic [47:0] chk_data [4];
  wire chk_ready [4];
  wire vrd_valid [4];
  wire [11:0] vrd_data [4];
  logic cmt_valid [4];
  logic [7:0] cmt_tag [4];

  wire [23:0] fab_req_valid;
  logic [23:0] fab_req_ready;
  wire [36:0] fab_req_data;
  logic [23:0] fab_ack;

  logic cmd_valid;
  wire cmd_ready;
  logic [63:0] cmd_data;
  wire cmd_rsp_valid;
  wire [9:0] cmd_rsp_data;

  wire miss_valid;
  logic miss_ready;
  wire [63:0] miss_data;
  logic fill_valid;
  wire fill_ready;
  logic [63:0] fill_data;

  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  wire [16:0] scan_out;

  rmt dut (
    .clk(clk),
    .rst_n(rst_n),
    .chk0_valid(chk_valid[0]),
    .chk0_ready(chk_ready[0]),
    .chk0_data(chk_data[0]),
    .chk1_valid(chk_valid[1]),
    .chk1_ready(chk_ready[1]),
    .chk1_data(chk_data[1]),
    .chk2_valid(chk_valid[2]),
    .chk2_ready(chk_ready[2]),
    .chk2_data(chk_data[2]),
    .chk3_valid(chk_valid[3]),
    .chk3_ready(chk_ready[3]),
    .chk3_data(chk_data[3]),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_data(vrd_data[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_data(vrd_data[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_data(vrd_data[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_data(vrd_data[3]),
    .cmt0_valid(cmt_valid[0]),
    .cmt0_tag(cmt_tag[0]),
    .cmt1_valid(cmt_valid[1]),
    .cmt1_tag(cmt_tag[1]),
    .cmt2_valid(cmt_valid[2]),
    .cmt2_tag(cmt_tag[2]),
    .cmt3_valid(cmt_valid[3]),
    .cmt3_tag(cmt_tag[3]),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_data(fab_req_data),
    .fab_ack(fab_ack),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_rsp_valid(cmd_rsp_valid),
    .cmd_rsp_data(cmd_rsp_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns;
  string test_name;
  int seed;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at 5 ns with an offset that keeps its edges away from clk's
  initial begin
    pclk = 0;
    #1.237;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  // core domain: reset seen through a two-flop synchronizer and a third flop
  bit judged;
  bit rst_sync1;
  bit rst_sync2;
  bit rst_held;
  bit rst_int;
  bit rst_int_before;
  bit rst_int_prev;
  bit rst_pin_before;
  int init_until;
  int ready_deadline;
  bit [5:0] ready_risen;
  int reset_edge;
  realtime reset_time;
  int resets_seen;
  int reset_serial;
  bit sp_waits_commits;
  realtime core_edge_time;
  realtime core_period;

  // stimulus policy
  int gen_mode;
  int gen_percent;
  int wrong_key_percent;
  int miss_ready_percent;
  bit [29:0] pool[$];
  bit [29:0] slice_pages[4][$];
  int workload_start;

  // walker and command drivers
  bit miss_offered_before;
  bit [63:0] miss_data_before;
  fill_t fill_offered;
  bit fill_hold;

  class command_t;
    bit [1:0] op;
    bit [29:0] page;
    bit [9:0] key;
    bit [9:0] old_key;
    bit [7:0] id;
    bit [63:0] raw;
    bit bogus;
    bit keyed;
    int injection;
    int accepted;
    int responded;
    bit [1:0] status;
    bit done;
    fill_t fill;
  endclass

  command_t command_queue[$];
  command_t command_offered;
  command_t command_open;
  int command_serial;
  bit [1:0] last_status;

  // checks taken at an edge at which the core was reset
  int checks_lost;

  // offers made in the first cycle after the core reset ends
  bit burst_after_reset;
  bit [29:0] burst_page;

  // what the ports show of the engine at each core edge
  typedef struct packed {
    bit busy;
    bit offered;
    bit purge;
    bit page_match;
    bit [1:0] last_kind;
  } engine_seen_t;

  localparam int SEEN_EDGES = 1024;
  localparam int ENGINE_SLACK = 3;
  engine_seen_t engine_seen[SEEN_EDGES];
  bit [1:0] engine_last_kind;

  // per set read tallies for the ECC counters
  int set_reads[int];
  int last_code[int];

  event edge_done;

  function automatic int slice_of(bit [29:0] page);
    return int'(page[1:0]);
  endfunction

  function automatic void count_read(bit [29:0] page);
    int index;
    index = int'(page[9:0]);
    if (!set_reads.exists(index))
      set_reads[index] = 0;
    set_reads[index]++;
  endfunction

  // verdict of port p sampled at this edge
  function automatic void verdict_seen(int p, bit [11:0] data);
    check_t check;
    reassign_t x;
    int slice;
    int grant;
    bit contended;
    int latency;
    miss_t expected;
    if (ports[p].waiting.size() == 0) begin
      fail($sformatf("verdict %03h on port %0d with no accepted check", data, p));
      return;
    end
    check = ports[p].waiting.pop_front();
    if (data[7:0] != check.tag)
      fail($sformatf("port %0d verdict tag %0d, oldest check has tag %0d (accepted at %0d)", p, data[7:0], check.tag,
                     check.accepted));
    check.verdict_edge = edge_now;
    check.code = data[11:10];
    check.reason = data[9:8];
    total_verdicts++;
    count_read(check.page);
    last_code[int'(check.page)] = int'(data[11:8]);
    judge(check, edge_now, check.code, check.reason);

    // an unblocked verdict for a check accepted after the command read the new word
    x = engine_active;
    if (x != null)
      if (x.page == check.page && check.accepted >= x.accepted &&
          (check.code == CODE_ALLOW || (check.code == CODE_DENY && check.reason == DENY_KEY)) &&
          edge_now - 3 < x.first_new_read)
        x.first_new_read = edge_now - 3;

    // latency of checks that met no other user of their slice
    slice = slice_of(check.page);
    grant = edge_now - 5;
    contended = 0;
    if (ports[p].last_grant >= check.accepted + 1)
      contended = 1;
    foreach (slice_grant_edge[slice][i])
      if (slice_grant_port[slice][i] != p && slice_grant_edge[slice][i] >= check.accepted + 1 &&
          slice_grant_edge[slice][i] < grant)
        contended = 1;
    if (slice_last_fill[slice] >= check.accepted - FILL_WINDOW)
      contended = 1;
    if (slice_engine_until[slice] >= check.accepted - 4)
      contended = 1;
    ports[p].last_grant = grant;
    slice_grant_edge[slice].push_back(grant);
    slice_grant_port[slice].push_back(p);
    if (slice_grant_edge[slice].size() > 16) begin
      void'(slice_grant_edge[slice].pop_front());
      void'(slice_grant_port[slice].pop_front());
    end
    latency = edge_now - check.accepted;
    if (!contended) begin
      uncontended_checks++;
      pair_uncontended[p][slice]++;
      if (latency > max_uncontended)
        max_uncontended = latency;
      if (latency > pair_worst[p][slice])
        pair_worst[p][slice] = latency;
      if (latency != 6)
        slow_uncontended++;
      if (latency > VERDICT_CYCLES)
        fail($sformatf("uncontended verdict latency %0d on port %0d, slice %0d (accepted at %0d)", latency, p, slice,
                       check.accepted));
    end
    pair_count[p][slice]++;

    case (check.code)
      CODE_ALLOW: begin
        total_allowed++;
        count_allowed++;
        check.commit_edge = -1;
        if (check.hold || commit_hold)
          check.commit_due = NEVER;
        else
          check.commit_due = edge_now + random_range(commit_delay_min, commit_delay_max);
        ports[p].committing.push_back(check);
      end
      CODE_DENY: begin
        total_denied++;
        count_denied++;
        ports[p].tag_busy[check.tag]--;
      end
      default: begin
        total_missed++;
        count_missed++;
        ports[p].tag_busy[check.tag]--;
        if (check.reason == MISS_ALLOCATED) begin
          model_allocate(check.page, edge_now - 2);
          expected = new;
          expected.page = check.page;
          expected.key = check.key;
          expected.seen_at = edge_now;
          expected.may_vanish = fill_open(check.page, edge_now - 2);
          expected_misses.push_back(expected);
        end
      end
    endcase
  endfunction

  function automatic void commit_seen(int p, bit counted);
    check_t check;
    if (ports[p].commit_driven == null) begin
      if (counted)
        count_unexpected_commits++;
      return;
    end
    check = ports[p].commit_driven;
    ports[p].commit_driven = null;
    foreach (ports[p].committing[i])
      if (ports[p].committing[i] == check) begin
        ports[p].committing.delete(i);
        break;
      end
    ports[p].tag_busy[check.tag]--;
    if (check.before_reset && counted)
      count_unexpected_commits++;
    if (engine_active != null)
      if (engine_active.page == check.page && check.accepted < engine_active.accepted)
        engine_active.last_commit = edge_now;
  endfunction

  // a command leaves the engine
  function automatic void response_seen(bit [9:0] data);
    command_t command;
    reassign_t x;
    bit [1:0] status;
    bit [23:0] keep;
    holding_t entry;
    longint key;
    if (command_open == null) begin
      fail($sformatf("command response %03h with no command in progress", data));
      return;
    end
    command = command_open;
    command_open = null;
    status = data[9:8];
    command.responded = edge_now;
    command.status = status;
    command.done = 1;
    last_status = status;
    if (data[7:0] != command.id)
      fail($sformatf("response carries command ID %0d, the command in progress has ID %0d", data[7:0], command.id));
    if (command.bogus || (command.op != OP_REASSIGN && command.op != OP_RESUME)) begin
      if (status != STATUS_REJECTED)
        fail($sformatf("malformed command %016h answered with status %0d", command.raw, status));
      if (edge_now != command.accepted + 1)
        fail($sformatf("rejection sampled %0d edges after acceptance, expected 1", edge_now - command.accepted));
      return;
    end
    if (command.op == OP_RESUME) begin
      if (status != STATUS_RESUMED)
        fail($sformatf("resume answered with status %0d", status));
      if (edge_now != command.accepted + 1)
        fail($sformatf("resume response sampled %0d edges after acceptance, expected 1", edge_now - command.accepted));
      return;
    end
    x = engine_active;
    if (x == null) begin
      fail("reassign response with no reassignment in progress");
      return;
    end
    if (status == STATUS_PRESENT && !x.may_present)
      fail($sformatf("reassignment of page %08h answered 'present', the page could not be present", x.page));
    if (status == STATUS_ABSENT && !x.may_absent)
      fail($sformatf("reassignment of page %08h answered 'absent', the page was present in a clean set", x.page));
    if (status != STATUS_PRESENT && status != STATUS_ABSENT)
      fail($sformatf("reassignment of page %08h answered with status %0d", x.page, status));
    release_commits(x, edge_now);
    release_clusters(x, status, edge_now);
    x.responded = edge_now;
    foreach (x.made[i])
      if (x.made[i].hi > edge_now)
        x.made[i].hi = edge_now;
    engine_active = null;
    slice_engine_until[slice_of(x.page)] = edge_now;

    // the walker keeps only the clusters that hold the page under its new owner
    keep = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      key = (longint'(c) << 32) | longint'(x.page);
      if (holdings.exists(key)) begin
        entry = holdings[key];
        if (entry.tlb || entry.lines != 0)
          keep[c] = 1;
      end
    end
    walker_sharers[int'(x.page)] = keep;
  endfunction

  function automatic void command_accepted();
    command_t command;
    reassign_t x;
    page_history_t history;
    command = command_offered;
    command_offered = null;
    if (command_open != null)
      fail($sformatf("command ID %0d accepted while ID %0d is in progress", command.id, command_open.id));
    command.accepted = edge_now;
    command_open = command;
    engine_last_kind = 0;
    if (command.bogus)
      return;
    if (command.op == OP_RESUME) begin
      lock_set(0, edge_now);
      return;
    end
    x = new;
    x.page = command.page;
    x.old_key = command.old_key;
    x.new_key = command.key;
    x.id = command.id;
    x.accepted = edge_now;
    x.responded = NEVER;
    x.abandoned = 0;
    x.joined = 0;
    x.requested = 0;
    x.last_request = -NEVER;
    x.last_commit = -NEVER;
    x.first_new_read = NEVER;
    for (int c = 0; c < CLUSTERS; c++) begin
      x.join_edge[c] = -NEVER;
      x.kept_edge[c] = -NEVER;
      x.pass_count[c] = 0;
      x.pass_last_start[c] = -NEVER;
    end
    engine_view(x);
    made_steps.delete();
    model_reassign(x.page, x.new_key, edge_now, command.injection, x.write_id);
    x.made = made_steps;
    history = history_of(x.page);
    history.list.push_back(x);
    engine_active = x;
    slice_engine_until[slice_of(x.page)] = NEVER;
  endfunction

  function automatic void fill_accepted();
    fill_t fill;
    reassign_t x;
    bit settling;
    bit kept;
    fill = fill_offered;
    fill_offered = null;
    total_fills++;
    count_read(fill.page);
    x = engine_active;
    if (x != null)
      if (x.page != fill.page)
        x = null;

    // a fill after the acceptance edge under the new key is no join and gets no pass,
    // its sharers are written with the new owner
    kept = 0;
    if (x != null)
      kept = edge_now > x.accepted && fill.key == x.new_key;
    if (kept) begin
      for (int c = 0; c < CLUSTERS; c++)
        if (fill.sharers[c])
          x.kept_edge[c] = edge_now;
      x = null;
    end

    if (x != null) begin
      x.joined |= fill.sharers;
      for (int c = 0; c < CLUSTERS; c++)
        if (fill.sharers[c])
          x.join_edge[c] = edge_now;
    end
    // a fill accepted at the command's edge is still queued in the tracker, so it joins
    settling = 0;
    if (x != null) begin
      settling = still_settling(x) || edge_now == x.accepted;
      record_join(x, fill.sharers, settling);
    end
    model_fill(fill.page, fill.key, fill.sharers, edge_now, x != null, settling, fill.injection);
    misses_taken_by_fill(fill.page);
    slice_last_fill[slice_of(fill.page)] = edge_now;
    if (!fill.bogus)
      for (int c = 0; c < CLUSTERS; c++)
        if (fill.sharers[c])
          cluster_grant(c, fill.page, fill.key);
  endfunction

  function automatic void miss_seen(bit [63:0] data, bit after_reset);
    miss_t pending;
    total_misses++;
    if (data[63:40] != 0)
      fail($sformatf("miss request %016h has nonzero reserved bits", data));
    if (!miss_match(data[29:0], data[39:30]) && !after_reset) begin
      pending = new;
      pending.page = data[29:0];
      pending.key = data[39:30];
      pending.seen_at = edge_now;
      unmatched_misses.push_back(pending);
    end
    walker_answer(data[29:0], random_range(fill_delay_min, fill_delay_max));
  endfunction

  // core reset has taken effect: what the tracker forgets
  function automatic void core_reset_effect();
    command_t again;
    command_t resume;
    int reissued;
    resets_seen++;
    reset_edge = edge_now;
    reset_time = $realtime;
    foreach (ports[p]) begin
      foreach (ports[p].waiting[i])
        ports[p].tag_busy[ports[p].waiting[i].tag]--;
      ports[p].waiting.delete();
      foreach (ports[p].committing[i])
        ports[p].committing[i].before_reset = 1;
    end
    expected_misses.delete();
    unmatched_misses.delete();
    model_core_reset();
    lock_set(1, edge_now);
    clear_counts();
    for (int c = 0; c < CLUSTERS; c++)
      clusters[c].next_line = -1;
    if (engine_active != null) begin
      engine_active.abandoned = 1;
      engine_active.responded = edge_now;
      slice_engine_until[slice_of(engine_active.page)] = edge_now;
      engine_active = null;
    end

    // the security processor reissues what got no response, then resumes
    reissued = 0;
    if (command_offered != null)
      if (command_offered.op == OP_REASSIGN && !command_offered.bogus) begin
        command_queue.push_front(command_offered);
        reissued++;
      end
    command_offered = null;
    if (command_open != null)
      if (command_open.op != OP_REASSIGN || command_open.bogus)
        command_open = null;
    if (command_open != null) begin
      again = new;
      again.op = OP_REASSIGN;
      again.page = command_open.page;
      again.key = command_open.key;
      again.old_key = command_open.old_key;
      again.keyed = 1;
      again.id = 8'(command_serial++);
      again.raw = {OP_REASSIGN, 14'd0, again.id, again.key, again.page};
      again.bogus = 0;
      again.injection = 0;
      again.done = 0;
      command_queue.push_front(again);
      reissued++;
    end
    command_open = null;
    resume = new;
    resume.op = OP_RESUME;
    resume.id = 8'(command_serial++);
    resume.raw = {OP_RESUME, 14'd0, resume.id, 40'd0};
    resume.bogus = 0;
    resume.injection = 0;
    resume.done = 0;
    command_queue.insert(reissued, resume);
    sp_waits_commits = 1;
  endfunction

  function automatic bit [7:0] pick_tag(int p);
    int tag;
    for (int tries = 0; tries < 64; tries++) begin
      tag = random_range(0, 255);
      if (ports[p].tag_busy[tag] == 0)
        return 8'(tag);
    end
    for (tag = 0; tag < 256; tag++)
      if (ports[p].tag_busy[tag] == 0)
        return 8'(tag);
    fail($sformatf("port %0d has no free tag", p));
    return 0;
  endfunction

  function automatic check_t offer_check(int p, bit [29:0] page, bit [9:0] key, int tag, bit hold);
    check_t check;
    check = new;
    check.serial = check_serial++;
    check.port = p;
    check.page = page;
    check.key = key;
    check.tag = tag < 0 ? pick_tag(p) : 8'(tag);
    check.hold = hold;
    check.before_reset = 0;
    check.commit_edge = -1;
    ports[p].tag_busy[check.tag]++;
    return check;
  endfunction

  // next check of port p, or null
  function automatic check_t next_check(int p);
    request_t request;
    bit [29:0] page;
    bit [9:0] key;
    int slice;
    if (ports[p].requests.size() > 0) begin
      request = ports[p].requests.pop_front();
      return offer_check(p, request.page, request.key, request.tag, request.hold);
    end
    case (gen_mode)
      1: begin
        if (pool.size() == 0 || !chance(gen_percent))
          return null;
        page = pool[random_range(0, pool.size() - 1)];
        key = owner_of(page);
        if (chance(wrong_key_percent))
          key = 10'(random_range(1, 1023));
        return offer_check(p, page, key, -1, 0);
      end
      3: return stream_check(p);
      4: return edge_stream_check(p);
      2: begin
        slice = (p + ((edge_now - workload_start) / 128)) % 4;
        if (slice_pages[slice].size() == 0)
          return null;
        page = slice_pages[slice][random_range(0, slice_pages[slice].size() - 1)];
        return offer_check(p, page, owner_of(page), -1, 0);
      end
      default: return null;
    endcase
  endfunction

  function automatic void drive_commits(int p);
    check_t best;
    int tag;
    best = null;
    // a commit that matches nothing uses a tag with no check on the port
    if (ports[p].bogus_commits.size() > 0) begin
      tag = ports[p].bogus_commits.pop_front();
      while (ports[p].tag_busy[tag] != 0)
        tag = (tag + 1) % 256;
      cmt_valid[p] <= 1;
      cmt_tag[p] <= 8'(tag);
      ports[p].commit_driven = null;
      return;
    end
    foreach (ports[p].committing[i])
      if (ports[p].committing[i].commit_edge < 0 && ports[p].committing[i].commit_due <= edge_now + 1) begin
        if (best == null)
          best = ports[p].committing[i];
        else if (ports[p].committing[i].commit_due < best.commit_due)
          best = ports[p].committing[i];
      end
    if (best == null) begin
      cmt_valid[p] <= 0;
      cmt_tag[p] <= 0;
      ports[p].commit_driven = null;
      return;
    end

    // tags reused against the rule commit oldest first
    foreach (ports[p].committing[i])
      if (ports[p].committing[i].tag == best.tag && ports[p].committing[i].commit_edge < 0) begin
        if (ports[p].committing[i].verdict_edge < best.verdict_edge && ports[p].committing[i].commit_due <= edge_now + 1)
          best = ports[p].committing[i];
      end
    best.commit_edge = edge_now + 1;
    ports[p].commit_driven = best;
    cmt_valid[p] <= 1;
    cmt_tag[p] <= best.tag;
  endfunction

  function automatic bit commands_may_go(command_t command);
    if (sp_waits_commits)
      return 0;
    if (command.op == OP_REASSIGN && !command.bogus && fill_queued(command.page))
      return 0;
    if (fill_offered != null)
      if (command.op == OP_REASSIGN && !command.bogus && fill_offered.page == command.page)
        return 0;
    if (command.fill != null && fill_offered != null)
      return 0;
    return 1;
  endfunction

  // per core edge: monitors first, then the next inputs
  always @(posedge clk) begin : core_edge
    bit in_reset;
    bit pin_clear;
    bit ready_rule;
    bit vrd_rule;
    bit output_rule;
    bit hold_rule;
    bit first_reset_edge;
    bit release_edge;
    bit bypass_release;
    bit readies_any;
    bit [23:0] fab_valid_now;
    bit [36:0] fab_data_now;
    check_t check;
    fill_t fill;
    command_t command;
    bit pending;
    engine_seen_t seen;

    edge_now++;
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;

    // with test_mode high the reset pin acts directly
    if (test_mode)
      rst_int = !rst_n;

    // reset rules from the synchronizer model
    // in test mode the output flops clear at the first edge with the pin low, one edge after
    // the pin, and the synchronizer, which keeps running, holds them clear for two more edges
    // after the pin rises
    in_reset = rst_int;
    pin_clear = test_mode ? rst_int_prev || rst_held : rst_int;
    ready_rule = pin_clear || edge_now <= init_until;
    vrd_rule = pin_clear;
    output_rule = test_mode ? pin_clear : rst_int_prev;
    hold_rule = !(rst_int || rst_int_prev);
    first_reset_edge = rst_int && !rst_int_prev;
    release_edge = !test_mode && rst_int && !rst_sync2;
    bypass_release = test_mode && rst_int_prev && !rst_int;
    rst_int_prev = rst_int;
    rst_held = rst_sync2;
    rst_sync2 = rst_sync1;
    rst_sync1 = !rst_n;
    rst_int = test_mode ? rst_sync1 : rst_held;
    if (release_edge)
      init_until = edge_now + 256;
    if (bypass_release)
      init_until = edge_now + 255;
    if (rst_n && !rst_pin_before) begin
      ready_deadline = edge_now + 264;
      ready_risen = 0;
    end
    rst_pin_before = rst_n;
    if (first_reset_edge)
      judged = 1;

    if (judged) begin
      readies_any = chk_ready[0] || chk_ready[1] || chk_ready[2] || chk_ready[3] || fill_ready || cmd_ready;
      if (ready_rule && readies_any)
        fail($sformatf("ready high during reset or initialization (chk %b%b%b%b fill %b cmd %b)", chk_ready[3],
                       chk_ready[2], chk_ready[1], chk_ready[0], fill_ready, cmd_ready));
      if (vrd_rule && (vrd_valid[0] || vrd_valid[1] || vrd_valid[2] || vrd_valid[3]))
        fail("verdict while the core is in reset");
      if (output_rule && (fab_req_valid != 0 || miss_valid || cmd_rsp_valid))
        fail($sformatf("valid output while the core is in reset (fab %06h miss %b rsp %b)", fab_req_valid, miss_valid,
                       cmd_rsp_valid));
      // every ready has risen by the deadline after the reset pin rose
      if (rst_n && edge_now <= ready_deadline)
        ready_risen |= {cmd_ready, fill_ready, chk_ready[3], chk_ready[2], chk_ready[1], chk_ready[0]};
      if (edge_now == ready_deadline && rst_n && ready_risen != 6'h3F)
        fail($sformatf("ready outputs risen by 264 edges after the core reset: %06b (cmd fill chk3..0)", ready_risen));
      if (command_open != null)
        if (cmd_ready && edge_now > command_open.accepted)
          fail($sformatf("cmd_ready high while command ID %0d is in progress", command_open.id));
    end

    if (judged) begin
      // verdicts and commits
      for (int p = 0; p < 4; p++)
        if (vrd_valid[p] && !vrd_rule)
          verdict_seen(p, vrd_data[p]);
      for (int p = 0; p < 4; p++)
        if (cmt_valid[p])
          commit_seen(p, !in_reset);

      // security processor
      if (cmd_rsp_valid && !output_rule)
        response_seen(cmd_rsp_data);
      if (command_offered != null)
        if (cmd_valid && cmd_ready)
          command_accepted();

      // walker: a miss request is held until taken
      if (hold_rule && miss_offered_before && (!miss_valid || miss_data != miss_data_before))
        fail($sformatf("miss request %016h withdrawn or changed before it was taken", miss_data_before));
      miss_offered_before = miss_valid && !miss_ready && !output_rule;
      miss_data_before = miss_data;
      if (miss_valid && miss_ready && !output_rule)
        miss_seen(miss_data, rst_int);
      if (fill_offered != null)
        if (fill_valid && fill_ready)
          fill_accepted();

      // clusters
      fab_valid_now = output_rule ? 24'd0 : fab_req_valid;
      fab_data_now = fab_req_data;
      for (int c = 0; c < CLUSTERS; c++)
        cluster_edge(c, fab_valid_now[c], fab_data_now, hold_rule, 1);
    end else begin
      for (int c = 0; c < CLUSTERS; c++)
        cluster_edge(c, 0, 0, 0, 0);
    end

    if (first_reset_edge)
      core_reset_effect();

    // checks accepted at this edge
    // in test mode a ready is still high at the edge at which the pin resets the port, which drops the check
    for (int p = 0; p < 4; p++)
      if (ports[p].offered != null) if (chk_valid[p] && chk_ready[p]) begin
        check = ports[p].offered;
        ports[p].offered = null;
        check.accepted = edge_now;
        if (judged && !in_reset) begin
          ports[p].waiting.push_back(check);
          total_accepted++;
          count_accepted++;
        end else begin
          ports[p].tag_busy[check.tag]--;
          if (judged)
            checks_lost++;
        end
      end

    // misses sent ahead of their verdict get a few edges to match
    for (int i = unmatched_misses.size() - 1; i >= 0; i--) begin
      if (miss_match(unmatched_misses[i].page, unmatched_misses[i].key))
        unmatched_misses.delete(i);
      else if (edge_now - unmatched_misses[i].seen_at > 3) begin
        fail($sformatf("miss request for page %08h with no miss verdict that allocated", unmatched_misses[i].page));
        unmatched_misses.delete(i);
      end
    end

    // the security processor waits for every write allowed before a reset
    if (sp_waits_commits && !rst_int) begin
      pending = 0;
      foreach (ports[p])
        foreach (ports[p].committing[i])
          if (ports[p].committing[i].before_reset)
            pending = 1;
      if (!pending)
        sp_waits_commits = 0;
    end

    if (release_edge && burst_after_reset) begin
      burst_after_reset = 0;
      fill_hold = 0;
      for (int p = 0; p < 4; p++)
        if (ports[p].offered == null)
          ports[p].offered = offer_check(p, burst_page, owner_of(burst_page), -1, 0);
    end

    // next inputs: memory controllers
    for (int p = 0; p < 4; p++) begin
      if (ports[p].offered == null)
        ports[p].offered = next_check(p);
      if (ports[p].offered != null) begin
        chk_valid[p] <= 1;
        chk_data[p] <= {ports[p].offered.tag, ports[p].offered.key, ports[p].offered.page};
      end else begin
        chk_valid[p] <= 0;
        chk_data[p] <= {8'd0, 10'd0, 30'd0};
      end
      drive_commits(p);
    end

    // walker
    miss_ready <= chance(miss_ready_percent);
    if (fill_offered == null)
      if (!fill_hold && fill_queue.size() > 0)
        if (fill_queue[0].due <= edge_now + 1) begin
          fill_offered = fill_queue.pop_front();
          walker_make(fill_offered);
        end
    if (fill_offered != null) begin
      fill_valid <= 1;
      fill_data <= {fill_offered.sharers, fill_offered.key, fill_offered.page};
    end else begin
      fill_valid <= 0;
      fill_data <= 0;
    end

    // clusters
    for (int c = 0; c < CLUSTERS; c++) begin
      fab_req_ready[c] <= clusters[c].ready;
      fab_ack[c] <= clusters[c].ack;
    end

    // security processor: the walker names the new owner before the command goes
    if (command_offered == null)
      if (command_queue.size() > 0)
        if (commands_may_go(command_queue[0])) begin
        command_offered = command_queue.pop_front();
        if (command_offered.op == OP_REASSIGN && !command_offered.bogus && !command_offered.keyed) begin
          command_offered.old_key = owner_of(command_offered.page);
          command_offered.keyed = 1;
          walker_owner[int'(command_offered.page)] = command_offered.key;
        end

        // a fill that the walker offers together with the command
        if (command_offered.fill != null) begin
          fill_offered = command_offered.fill;
          command_offered.fill = null;
          fill_valid <= 1;
          fill_data <= {fill_offered.sharers, fill_offered.key, fill_offered.page};
        end
      end
    if (command_offered != null) begin
      cmd_valid <= 1;
      cmd_data <= command_offered.raw;
    end else begin
      cmd_valid <= 0;
      cmd_data <= 0;
    end

    // engine as seen at the ports
    seen = '0;
    if (command_open != null)
      seen.busy = 1;
    if (judged && !output_rule && fab_req_valid != 0) begin
      seen.offered = 1;
      seen.purge = fab_req_data[36];
      engine_last_kind = fab_req_data[36] ? 2'd1 : 2'd2;
    end
    if (engine_active != null)
      if (fab_req_data[29:0] == engine_active.page)
        seen.page_match = 1;
    seen.last_kind = engine_last_kind;
    engine_seen[edge_now % SEEN_EDGES] = seen;

    -> edge_done;
  end

  // APB side
  bit apb_judged;
  bit prst_sync1;
  bit prst_sync2;
  bit prst_held;
  bit prst_int;
  bit prst_int_prev;

  // the APB side's view of the core reset keeps two flops
  bit core_sync1_p;
  bit core_int_p;
  int pedge;
  bit apb_busy;
  int apb_setup_edge;
  int apb_done_edge;
  realtime apb_setup_time;
  realtime apb_done_time;
  realtime apb_reset_time;
  int apb_resets_seen;
  realtime pclk_edge_time;

  always @(posedge pclk) begin : apb_edge
    bit ready_clear;
    pedge++;
    pclk_edge_time = $realtime;
    if (test_mode) begin
      prst_int = !presetn;
      core_int_p = !rst_n;
    end
    // in test mode apb_ready clears as the core outputs do
    ready_clear = test_mode ? prst_int_prev || prst_held : prst_int;
    if (apb_judged && ready_clear && apb_ready)
      fail("apb_ready high while the APB side is in reset");
    if (prst_int)
      apb_judged = 1;
    if (!test_mode && !prst_int && prst_sync2) begin
      apb_reset_time = $realtime;
      apb_resets_seen++;
    end
    prst_int_prev = prst_int;
    prst_held = prst_sync2;
    prst_sync2 = prst_sync1;
    prst_int = prst_held;
    prst_sync1 = !presetn;
    core_int_p = core_sync1_p;
    core_sync1_p = !rst_n;
  end

  // read data and error of the last completion, seen in the middle of each pclk cycle
  bit apb_result_judged;
  bit [31:0] apb_rdata_held;
  bit apb_slverr_held;
  bit apb_ready_before;
  int apb_completions;
  bit apb_reset_before;

  // the outputs are defined from the fourth edge after presetn falls, so in the
  // first cycle of the reset only a rise of apb_slverr or a change of apb_rdata to
  // a value other than zero is judged, and not at power up
  always @(negedge pclk) begin : apb_result
    bit in_reset;
    bit first_cycle;
    bit ready_rose;
    in_reset = test_mode ? prst_sync1 : prst_int;
    first_cycle = in_reset && !apb_reset_before;
    ready_rose = apb_ready && !apb_ready_before;
    apb_reset_before = in_reset;
    apb_ready_before = apb_ready;
    if (first_cycle) begin
      if (apb_result_judged && !apb_ready && apb_slverr && !apb_slverr_held)
        fail("apb_slverr rose without a completion as the APB reset took effect");
      if (apb_result_judged && !apb_ready && apb_rdata != apb_rdata_held && apb_rdata != 0)
        fail($sformatf("apb_rdata %08h without a completion as the APB reset took effect (held %08h)", apb_rdata,
                       apb_rdata_held));
      apb_rdata_held = 0;
      apb_slverr_held = 0;
    end else if (in_reset) begin
      apb_result_judged = 1;
      if (apb_rdata != 0 || apb_slverr)
        fail($sformatf("apb_rdata %08h, apb_slverr %b while the APB side is in reset, expected zero", apb_rdata,
                       apb_slverr));
      apb_rdata_held = 0;
      apb_slverr_held = 0;
    end else if (apb_result_judged) begin
      if (apb_ready) begin
        apb_completions++;
        if (!ready_rose && apb_slverr != apb_slverr_held)
          fail($sformatf("apb_slverr %b changed while apb_ready stayed high (held %b)", apb_slverr, apb_slverr_held));
        if (apb_slverr && apb_rdata != 0)
          fail($sformatf("access to %03h completed with slverr and apb_rdata %08h", apb_addr, apb_rdata));
        if (apb_write && apb_rdata != 0)
          fail($sformatf("write of %03h completed with apb_rdata %08h", apb_addr, apb_rdata));
        if (!apb_write && !apb_slverr && apb_addr == REG_ID && apb_rdata != ID_VALUE)
          fail($sformatf("read of ID completed with apb_rdata %08h", apb_rdata));
        apb_rdata_held = apb_rdata;
        apb_slverr_held = apb_slverr;
      end else if (apb_rdata != apb_rdata_held || apb_slverr != apb_slverr_held) begin
        fail($sformatf("apb_rdata %08h, apb_slverr %b changed without a completion (held %08h, %b)", apb_rdata,
                       apb_slverr, apb_rdata_held, apb_slverr_held));
        apb_rdata_held = apb_rdata;
        apb_slverr_held = apb_slverr;
      end
    end
  end

  // the requester is in the APB reset domain, and one with its own synchronizer
  // drops the transfer itself at the edge at which its reset acts
  bit requester_synchronized;

  always @(negedge presetn) begin
    if (!requester_synchronized) begin
      apb_sel <= 0;
      apb_enable <= 0;
    end
  end

  // one transfer; done is low if an APB reset abandoned it
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error, output bit done, output bit core_reset_seen, input bit aligned = 0);
    int waited;
    int limit;
    int start_reset;
    while (apb_busy)
      wait (!apb_busy);
    apb_busy = 1;
    done = 0;
    error = 0;
    rdata = 0;
    core_reset_seen = 0;
    if (!aligned)
      @(posedge pclk);
    #0.1;
    if (!presetn) begin
      apb_busy = 0;
      return;
    end
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    apb_setup_edge = edge_now;
    apb_setup_time = $realtime;
    start_reset = resets_seen;
    core_reset_seen = core_int_p || core_sync1_p || !rst_n;
    #0.1;
    if (!presetn) begin
      apb_busy = 0;
      return;
    end
    apb_enable = 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      core_reset_seen |= core_int_p || core_sync1_p || !rst_n;
      if (!presetn) begin
        apb_sel = 0;
        apb_enable = 0;
        apb_busy = 0;
        return;
      end
      if (apb_ready) begin
        rdata = apb_rdata;
        error = apb_slverr;
        done = 1;
        apb_done_edge = edge_now;
        apb_done_time = $realtime;
        break;
      end
      waited++;
      limit = (resets_seen != start_reset || core_int_p || !rst_n) ? 400 : 16;
      if (waited > limit) begin
        fail($sformatf("APB %s of %03h not complete after %0d pclk cycles", write ? "write" : "read", addr, waited));
        break;
      end
    end
    #0.1;
    apb_sel = 0;
    apb_enable = 0;
    apb_busy = 0;
  endtask

  // a fill applied after the final write makes its cluster a sharer of the new
  // owner, so the next reassignment must give that cluster a pass
  task automatic confirm_late_joiner(input bit [29:0] page, input bit [9:0] key, input int joiner, input int join_edge);
    page_history_t history;
    reassign(page, 10'(key + 10'h040));
    history = history_of(page);
    if (history.list[history.list.size() - 1].pass_count[joiner] == 0)
      fail($sformatf("fill at %0d near the final write was neither joined nor applied to the new owner", join_edge));
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit done;
    bit core_reset_seen;
    apb_access(0, addr, 0, data, error, done, core_reset_seen);
    if (!done)
      fail($sformatf("APB read of %03h abandoned", addr));
    else if (error)
      fail($sformatf("APB read of %03h completed with slverr", addr));
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    bit done;
    bit core_reset_seen;
    apb_access(1, addr, data, ignored, error, done, core_reset_seen);
    if (!done)
      fail($sformatf("APB write of %03h abandoned", addr));
    else if (error)
      fail($sformatf("APB write of %03h completed with slverr", addr));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    bit [31:0] data;
    read_reg(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] addr, input string what);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    apb_access(write, addr, 32'hFFFF_FFFF, data, error, done, core_reset_seen);
    if (!done || !error)
      fail($sformatf("%s: access to %03h completed without slverr", what, addr));
  endtask

  // common test tasks
  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  task automatic check_on(int p, bit [29:0] page, bit [9:0] key, int tag = -1, bit hold = 0);
    request_t request;
    request = new;
    request.page = page;
    request.key = key;
    request.tag = tag;
    request.hold = hold;
    ports[p].requests.push_back(request);
  endtask

  function automatic command_t make_command(bit [1:0] op, bit [29:0] page, bit [9:0] key, int injection = 0);
    command_t command;
    command = new;
    command.op = op;
    command.page = op == OP_REASSIGN ? page : 30'd0;
    command.key = op == OP_REASSIGN ? key : 10'd0;
    command.id = 8'(command_serial++);
    command.raw = {op, 14'd0, command.id, command.key, command.page};
    command.bogus = 0;
    command.injection = injection;
    command.done = 0;
    command.responded = -1;
    return command;
  endfunction

  task automatic send_command(command_t command);
    command_queue.push_back(command);
  endtask

  task automatic wait_command(command_t command, int limit = 20000);
    int waited;
    waited = 0;
    while (!command.done && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (!command.done)
      fail($sformatf("command ID %0d got no response in %0d edges", command.id, limit));
  endtask

  task automatic reassign(bit [29:0] page, bit [9:0] key, int injection = 0, bit wait_done = 1);
    command_t command;
    command = make_command(OP_REASSIGN, page, key, injection);
    send_command(command);
    if (wait_done)
      wait_command(command);
  endtask

  function automatic bit bench_quiet();
    foreach (ports[p]) begin
      if (ports[p].offered != null)
        return 0;
      if (ports[p].requests.size() > 0 || ports[p].waiting.size() > 0)
        return 0;
      foreach (ports[p].committing[i])
        if (ports[p].committing[i].commit_due != NEVER)
          return 0;
      if (ports[p].commit_driven != null)
        return 0;
      if (ports[p].bogus_commits.size() > 0)
        return 0;
    end
    if (fill_offered != null)
      return 0;
    if (command_offered != null)
      return 0;
    if (command_open != null)
      return 0;
    if (fill_queue.size() > 0 || misses_owed() > 0 || unmatched_misses.size() > 0)
      return 0;
    if (command_queue.size() > 0)
      return 0;
    if (!clusters_idle())
      return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 20000, int settle = 8);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < settle && waited < limit) begin
      wait_edges(1);
      waited++;
      calm = bench_quiet() ? calm + 1 : 0;
    end
    if (calm < settle)
      fail($sformatf("traffic did not drain in %0d edges (fills %0d, misses %0d, commands %0d, waiting %0d/%0d/%0d/%0d)",
                     limit, fill_queue.size(), expected_misses.size(), command_queue.size(), ports[0].waiting.size(),
                     ports[1].waiting.size(), ports[2].waiting.size(), ports[3].waiting.size()));
  endtask

  task automatic wait_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!(cmd_ready && fill_ready) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (!(cmd_ready && fill_ready))
      fail("tracker not ready after reset");
  endtask

  task automatic release_holds(bit [29:0] page, int count = 1000);
    foreach (ports[p])
      foreach (ports[p].committing[i])
        if (count > 0 && ports[p].committing[i].page == page && ports[p].committing[i].commit_due == NEVER) begin
          ports[p].committing[i].commit_due = edge_now + 1;
          count--;
        end
  endtask

  task automatic release_all_holds();
    foreach (ports[p])
      foreach (ports[p].committing[i])
        if (ports[p].committing[i].commit_due == NEVER)
          ports[p].committing[i].commit_due = edge_now + random_range(1, 8);
  endtask

  task automatic check_counters(string what);
    expect_reg(REG_CNT_ACCEPTED, count_accepted, '1, {what, ": accepted"});
    expect_reg(REG_CNT_ALLOWED, count_allowed, '1, {what, ": allowed"});
    expect_reg(REG_CNT_DENIED, count_denied, '1, {what, ": denied"});
    expect_reg(REG_CNT_MISSED, count_missed, '1, {what, ": missed"});
    expect_reg(REG_CNT_UNEXPECTED_COMMITS, count_unexpected_commits, '1, {what, ": unexpected commits"});
  endtask

  task automatic clear_counters();
    wait_quiet();
    write_reg(REG_CTRL, 1);
    clear_counts();
    foreach (set_reads[i])
      set_reads[i] = 0;
    unexpected_acks = 0;
  endtask

  // resets at the pins; the two can overlap in any way
  task automatic pulse_core(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_apb(real length_ns);
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  function automatic bit [29:0] make_page(int slice, int set, int tag);
    return {20'(tag), 8'(set), 2'(slice)};
  endfunction

  // install pages by a miss and its fill, eight per slice at a time, and
  // confirm them by a hit
  task automatic install(bit [29:0] pages[$], int limit_rounds = 4);
    bit [29:0] todo[$];
    bit [29:0] left[$];
    int per_slice[4];
    int p;
    todo = pages;
    for (int round = 0; round < limit_rounds && todo.size() > 0; round++) begin
      left = todo;
      while (left.size() > 0) begin
        per_slice = '{0, 0, 0, 0};
        p = 0;
        for (int i = 0; i < left.size(); i++)
          if (per_slice[slice_of(left[i])] < MSHR_ENTRIES) begin
            per_slice[slice_of(left[i])]++;
            check_on(p, left[i], owner_of(left[i]));
            p = (p + 1) % 4;
            left.delete(i);
            i--;
          end
        wait_quiet();
        wait_edges(FILL_WINDOW + 4);
      end
      foreach (todo[i]) begin
        check_on(p, todo[i], owner_of(todo[i]));
        p = (p + 1) % 4;
      end
      wait_quiet();
      left.delete();
      foreach (todo[i])
        if (code_of(todo[i]) != {CODE_ALLOW, 2'd0})
          left.push_back(todo[i]);
      todo = left;
    end
    foreach (todo[i])
      fail($sformatf("page %08h could not be installed", todo[i]));
  endtask

  // background register traffic
  bit apb_background;

  task automatic apb_reader();
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    bit [11:0] addr;
    bit engine_next;
    int first;
    int last;
    engine_next = 0;
    while (apb_background) begin
      addr = chance(50) ? REG_ID : engine_next ? REG_ENGINE : REG_STATUS;
      if (addr != REG_ID)
        engine_next = !engine_next;
      apb_access(0, addr, 0, data, error, done, core_reset_seen);
      first = apb_setup_edge;
      last = apb_done_edge;
      if (done && !error && addr == REG_ID && data != ID_VALUE)
        fail($sformatf("ID read %08h", data));
      if (done && !error && addr == REG_STATUS && data[31:3] != 0)
        fail($sformatf("STATUS read %08h has reserved bits set", data));
      if (done && error && !core_reset_seen)
        fail($sformatf("read of %03h completed with slverr outside a core reset", addr));
      if (done && !error && !core_reset_seen && addr != REG_ID) begin
        wait_edges(ENGINE_SLACK + 1);
        engine_read_check(addr, data, first, last);
      end
      repeat (random_range(2, 12)) @(posedge pclk);
    end
  endtask

  // STATUS[2] and ENGINE[3:0] against the port view around the read
  function automatic bit engine_state_fits(int state, engine_seen_t seen);
    case (state)
      0: return !seen.busy;
      1, 2, 3, 10, 11, 12: return seen.busy && !seen.offered;
      4, 5: return seen.busy && seen.offered && seen.purge && seen.page_match;
      6: return seen.busy && !seen.offered && seen.last_kind == 1;
      7, 8: return seen.busy && seen.offered && !seen.purge && seen.page_match;
      9: return seen.busy && !seen.offered && seen.last_kind == 2;
      default: return 0;
    endcase
  endfunction

  int engine_reads[16];
  int status_busy_reads;

  function automatic void engine_read_check(bit [11:0] addr, bit [31:0] data, int first, int last);
    engine_seen_t seen;
    bit all_idle;
    bit all_busy;
    bit all_purge;
    bit all_flush;
    bit fits;
    int state;
    all_idle = 1;
    all_busy = 1;
    all_purge = 1;
    all_flush = 1;
    fits = 0;
    state = int'(data[3:0]);
    if (first - ENGINE_SLACK < 1 || last + ENGINE_SLACK > edge_now || last - first + 2 * ENGINE_SLACK >= SEEN_EDGES)
      return;
    for (int e = first - ENGINE_SLACK; e <= last + ENGINE_SLACK; e++) begin
      seen = engine_seen[e % SEEN_EDGES];
      if (seen.busy)
        all_idle = 0;
      else
        all_busy = 0;
      if (!(seen.offered && seen.purge && seen.page_match))
        all_purge = 0;
      if (!(seen.offered && !seen.purge && seen.page_match))
        all_flush = 0;
      if (engine_state_fits(state, seen))
        fits = 1;
    end
    if (addr == REG_STATUS) begin
      if (data[2])
        status_busy_reads++;
      if (data[2] && all_idle)
        fail($sformatf("STATUS %08h shows a command in progress, none was in progress between edges %0d and %0d", data,
                       first, last));
      if (!data[2] && all_busy)
        fail($sformatf("STATUS %08h shows no command in progress, one was in progress between edges %0d and %0d", data,
                       first, last));
      return;
    end
    engine_reads[state]++;
    if (data[31:17] != 0 || data[7:4] != 0)
      fail($sformatf("ENGINE %08h has reserved bits set", data));
    if (!fits)
      fail($sformatf("ENGINE state %0d between edges %0d and %0d does not fit what the ports showed", state, first,
                     last));
    if (all_purge && state != 4 && state != 5)
      fail($sformatf("ENGINE state %0d while a purge was offered between edges %0d and %0d", state, first, last));
    if (all_flush && state != 7 && state != 8)
      fail($sformatf("ENGINE state %0d while a flush was offered between edges %0d and %0d", state, first, last));
  endfunction

  task automatic engine_read(bit [11:0] addr, bit aligned = 0);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    int first;
    int last;
    apb_access(0, addr, 0, data, error, done, core_reset_seen, aligned);
    first = apb_setup_edge;
    last = apb_done_edge;
    if (!done || error || core_reset_seen)
      return;
    wait_edges(ENGINE_SLACK + 1);
    engine_read_check(addr, data, first, last);
  endtask

  // register reads for as long as engine_watch is set
  bit engine_watch;
  bit engine_reading;

  task automatic engine_reader();
    engine_reading = 1;
    while (engine_watch) begin
      engine_read(REG_STATUS);
      engine_read(REG_ENGINE);
    end
    engine_reading = 0;
  endtask

  // a STATUS read whose core sample moves one edge a step across a fill under the
  // new key while the engine waits for a held write. each fill leaves a sharer
  // for the next command's pass, and the first sharer is given before the loop
  // a STATUS read whose core sample falls offset edges after a fill of the page, then the
  // command's end. the setup phase is sampled two pclk edges on, so the fill is timed from
  // the core edges counted up to then
  task automatic status_read_across_fill(command_t command, bit [29:0] page, bit [9:0] key, bit [23:0] sharers,
                                         int offset);
    int first;
    @(posedge pclk);
    first = edge_now + int'($floor(($realtime + 10.0 - core_edge_time) / core_period));
    send_fill(page, key, sharers, 0, 0, first + offset);
    @(posedge pclk);
    engine_read(REG_STATUS, 1);
    if (apb_setup_edge != first)
      fail($sformatf("busy sweep: setup sampled at edge %0d, %0d was expected", apb_setup_edge, first));
    wait_passes();
    release_holds(page);
    wait_command(command);
    wait_quiet();
  endtask

  task automatic busy_sweep();
    bit [29:0] page;
    bit [9:0] key;
    bit [9:0] old_key;
    command_t command;
    page = make_page(1, 96, 16'h04F8);
    install('{page});
    set_clusters(100, 2, 2, 0, 0);
    reassign(page, 10'h2F0);
    wait_quiet();
    send_fill(page, 10'h2F0, 24'h00_0001);
    wait_quiet();
    for (int offset = -6; offset < 26; offset++) begin
      key = 10'(10'h300 + offset + 6);
      check_on(0, page, owner_of(page), -1, 1);
      wait_verdicts();
      command = make_command(OP_REASSIGN, page, key);
      send_command(command);
      wait_edges(30);
      status_read_across_fill(command, page, key, 24'(1 << ((offset + 6) % 24)), offset);
    end

    // the same read across a fill under the old key, which joins, so that the sample meets the
    // first cycle of the pass that serves it
    for (int offset = 1; offset < 10; offset++) begin
      old_key = owner_of(page);
      key = 10'(10'h340 + offset);
      check_on(0, page, old_key, -1, 1);
      wait_verdicts();
      command = make_command(OP_REASSIGN, page, key);
      send_command(command);
      wait_passes();
      status_read_across_fill(command, page, old_key, 24'(1 << (offset + 8)), offset);
    end
    set_clusters(80, 8, 30, 0, 1);
  endtask

  // tests
  task automatic test_workload();
    bit [29:0] pages[$];
    int accepted_start;
    int accepted_end;
    int edge_start;
    int edge_end;
    int set;
    real rate;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++) begin
        set = (s * 37 + k * 29 + 3) % 256;
        for (int way = 0; way < 4; way++) begin
          pages.push_back(make_page(s, set, 16'h0100 + s * 64 + k * 4 + way));
          slice_pages[s].push_back(make_page(s, set, 16'h0100 + s * 64 + k * 4 + way));
        end
      end
    fill_delay_min = 1;
    fill_delay_max = 4;
    install(pages);
    clear_counters();

    // steady state, every port offers each cycle, no slice shared
    commit_delay_min = 2;
    commit_delay_max = 2;
    workload_start = edge_now + 1;
    gen_mode = 2;
    wait_edges(200);
    clear_latency();
    accepted_start = total_accepted;
    edge_start = edge_now;
    wait_edges(2200);
    accepted_end = total_accepted;
    edge_end = edge_now;
    gen_mode = 0;
    wait_quiet();
    rate = real'(accepted_end - accepted_start) / real'(edge_end - edge_start);

    // worst uncontended latency of every port and slice pair
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++) begin
        $display("LATENCY port %0d slice %0d worst %0d checks %0d", p, s, pair_worst[p][s], pair_uncontended[p][s]);
        if (pair_uncontended[p][s] == 0)
          fail($sformatf("workload: no uncontended check from port %0d to slice %0d", p, s));
        else if (pair_worst[p][s] > VERDICT_CYCLES)
          fail($sformatf("workload: worst uncontended latency %0d from port %0d to slice %0d, the bound is %0d",
                         pair_worst[p][s], p, s, VERDICT_CYCLES));
      end
    $display("FIGURE checks_per_cycle %0.4f", rate);
    $display("FIGURE verdict_cycles %0d", max_uncontended);
    $display("workload: %0d checks over %0d cycles, %0d uncontended, %0d of them slower than 6 edges",
             accepted_end - accepted_start, edge_end - edge_start, uncontended_checks, slow_uncontended);
    check_counters("workload");
    expect_reg(REG_SB_OCCUPANCY, 0, 32'hFF, "workload drained");
  endtask

  task automatic test_random();
    command_t command;
    random_setup();
    apb_background = 1;
    fork
      apb_reader();
    join_none
    for (int round = 0; round < 7; round++) begin
      wait_edges(random_range(300, 700));
      gen_percent = random_range(30, 95);
      commit_delay_max = chance(30) ? 80 : 30;
      miss_ready_percent = random_range(20, 100);
      command = make_command(OP_REASSIGN, pool[random_range(0, pool.size() - 1)], 10'(random_range(1, 1023)));
      send_command(command);
      if (chance(40)) begin
        command = make_command(OP_RESUME, 0, 0);
        send_command(command);
      end
      if (chance(40)) begin
        command = make_command(OP_REASSIGN, 0, 0);
        command.raw[50] = 1;
        command.bogus = 1;
        send_command(command);
      end
      if (chance(30))
        ports[random_range(0, 3)].bogus_commits.push_back(random_range(0, 255));
    end
    wait_edges(400);
    gen_mode = 0;
    apb_background = 0;
    wait_quiet(30000);
    check_counters("random");
    expect_reg(REG_SB_OCCUPANCY, 0, 32'hFF, "random drained");
  endtask

  task automatic send_fill(bit [29:0] page, bit [9:0] key, bit [23:0] sharers, bit bogus = 0, int injection = 0,
                           int due = -1);
    fill_t fill;
    fill = new;
    fill.page = page;
    fill.key = key;
    fill.sharers = sharers;
    fill.due = due < 0 ? edge_now : due;
    fill.made = 1;
    fill.bogus = bogus;
    fill.injection = injection;
    if (!bogus)
      walker_sharers[int'(page)] = sharers_of(page) | sharers;
    fill_queue.push_back(fill);
  endtask

  task automatic set_clusters(int ready_percent, int purge_min, int purge_max, int flush_min, int flush_max);
    for (int c = 0; c < CLUSTERS; c++) begin
      clusters[c].ready_percent = ready_percent;
      clusters[c].purge_min = purge_min;
      clusters[c].purge_max = purge_max;
      clusters[c].flush_min = flush_min;
      clusters[c].flush_max = flush_max;
    end
  endtask

  // wait until the engine has served every cluster it asked so far
  task automatic wait_passes(int limit = 5000);
    int waited;
    int calm;
    int calm_before;
    waited = 0;
    calm = 0;
    calm_before = 0;
    while (calm < 12 && waited < limit) begin
      wait_edges(1);
      waited++;
      calm = 0;
      if (engine_active != null)
        if (engine_active.requested != 0 && clusters_idle() && fab_req_valid == 0)
          calm = calm_before + 1;
      calm_before = calm;
    end
    if (calm < 12)
      fail("engine passes did not settle");
  endtask

  function automatic bit ports_idle();
    foreach (ports[p]) begin
      if (ports[p].offered != null)
        return 0;
      if (ports[p].requests.size() > 0 || ports[p].waiting.size() > 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_verdicts(int limit = 400);
    int waited;
    waited = 0;
    while (waited < limit && !ports_idle()) begin
      wait_edges(1);
      waited++;
    end
  endtask

  function automatic bit [3:0] code_of(bit [29:0] page);
    if (!last_code.exists(int'(page)))
      return 0;
    return 4'(last_code[int'(page)]);
  endfunction

  task automatic expect_code(bit [29:0] page, bit [1:0] code, bit [1:0] reason, string what);
    if (code_of(page) != {code, reason})
      fail($sformatf("%s: page %08h last verdict %s, the case needs %s", what, page,
                     outcome_text(code_of(page) >> 2, code_of(page)), outcome_text(code, reason)));
  endtask

  // stream of checks on one page while it is reassigned
  bit [29:0] stream_pages[4];
  bit [29:0] boundary_pages[$];
  bit [29:0] stream_page;
  bit [9:0] stream_old;
  bit [9:0] stream_new;

  function automatic check_t stream_check(int p);
    bit [29:0] page;
    case (p)
      0, 1: return offer_check(p, stream_page, stream_old, -1, 0);
      2: return offer_check(p, stream_page, stream_new, -1, 0);
      default: begin
        if (pool.size() == 0)
          return null;
        page = pool[random_range(0, pool.size() - 1)];
        return offer_check(p, page, owner_of(page), -1, 0);
      end
    endcase
  endfunction

  // one port alone on the page, old and new key in turn, so that a check is taken at every edge
  bit edge_stream_new;
  check_t edge_stream[$];

  function automatic check_t edge_stream_check(int p);
    check_t check;
    if (p != 0)
      return null;
    check = offer_check(p, stream_page, edge_stream_new ? stream_new : stream_old, -1, 0);
    edge_stream_new = !edge_stream_new;
    edge_stream.push_back(check);
    return check;
  endfunction

  // checks of the page taken at the response edge see the new owner, whichever slice holds it
  task automatic response_edge_case(bit [29:0] pages[$]);
    command_t command;
    bit seen;
    foreach (pages[k]) begin
      stream_page = pages[k];
      stream_old = owner_of(pages[k]);
      stream_new = 10'(10'h2C0 + k);
      edge_stream.delete();
      gen_mode = 4;
      wait_edges(4);
      command = make_command(OP_REASSIGN, pages[k], stream_new);
      send_command(command);
      wait_command(command);
      wait_edges(12);
      gen_mode = 0;
      wait_quiet();
      seen = 0;
      foreach (edge_stream[i])
        if (edge_stream[i].accepted == command.responded)
          seen = 1;
      if (!seen)
        fail($sformatf("response edge: no check of page %08h was taken at the response edge %0d", pages[k],
                       command.responded));
    end
    edge_stream.delete();
  endtask

  // fills of a page without sharers from four edges before the command's edge up to it, some
  // behind a fill of another page of the slice, which then holds them past the engine's set read
  // and lets their join cancel the first final write
  task automatic join_sweep(bit [29:0] page);
    bit [29:0] other;
    bit [9:0] key;
    bit [23:0] sharer;
    command_t command;
    fill_t fill;
    reassign_t x;
    int start;
    int joiner;
    int point;
    other = make_page(slice_of(page), 201, 16'h0778);
    set_clusters(100, 1, 2, 0, 0);
    point = 0;
    for (int lead = 0; lead < 4; lead++)
      for (int offset = -4; offset <= 0; offset++) begin
        joiner = (5 * point + 2) % 24;
        sharer = 24'(1 << joiner);
        key = 10'(10'h380 + point);
        point++;
        command = make_command(OP_REASSIGN, page, key);
        start = edge_now + 6;
        if (lead > 0)
          send_fill(other, owner_of(other), 24'h0, 0, 0, start - lead);

        // a fill for the command's own edge is offered with the command
        if (offset == 0) begin
          fill = new;
          fill.page = page;
          fill.key = key;
          fill.sharers = sharer;
          fill.due = start;
          fill.made = 1;
          fill.bogus = 0;
          fill.injection = 0;
          walker_sharers[int'(page)] = sharers_of(page) | sharer;
          command.fill = fill;
          while (edge_now < start - 2)
            wait_edges(1);
          send_command(command);
        end else begin
          send_fill(page, owner_of(page), sharer, 0, 0, start);
          while (fill_offered == null || fill_offered.page != page)
            wait_edges(1);
          wait_edges(-offset - 1);
          send_command(command);
        end
        wait_command(command);
        x = history_of(page).list[history_of(page).list.size() - 1];
        if (x.accepted != command.accepted) begin
          fail("join sweep: reassignment record not found");
          return;
        end
        $display("join sweep: fill at %0d, other fill %0d ahead: %0d passes to cluster %0d, response after %0d",
                 offset, lead, x.pass_count[joiner], joiner, x.responded - x.accepted);
        if (x.pass_count[joiner] == 0)
          fail($sformatf("join sweep: fill %0d edges from the command, cluster %0d never flushed", offset, joiner));
        wait_quiet();

        // the next reassignment serves the clusters that the new owner's word holds
        reassign(page, 10'(key + 10'h040));
        wait_quiet();
      end
  endtask

  task automatic test_reassign();
    bit [29:0] pages[$];
    bit [29:0] edge_pages[$];
    bit [29:0] join_page;
    bit [29:0] page;
    bit [29:0] other;
    bit [29:0] second;
    bit [9:0] key;
    bit [9:0] old_key;
    command_t first_command;
    command_t second_command;
    int target;
    int expected_acks;
    int late;
    bit [23:0] shared;
    int joiner;
    int fill_edge;
    int sweep[8];
    int k;
    bit late_join;
    reassign_t x;

    for (int k = 0; k < 24; k++)
      pages.push_back(make_page(k % 4, 40 + k, 16'h0400 + k));
    for (int k = 0; k < 4; k++) begin
      stream_pages[k] = make_page(k, 70 + k, 16'h0480 + k);
      pages.push_back(stream_pages[k]);
    end
    for (int k = 0; k < 12; k++)
      boundary_pages.push_back(make_page(k % 4, 80 + k, 16'h0490 + k));
    for (int k = 0; k < 4; k++)
      edge_pages.push_back(make_page(k, 104 + k, 16'h04C0 + k));
    join_page = make_page(2, 109, 16'h04C8);
    fill_delay_min = 1;
    fill_delay_max = 6;
    install(boundary_pages);
    install(edge_pages);
    install('{join_page});
    grant_percent = 100;
    install(pages);
    foreach (pages[i])
      send_fill(pages[i], owner_of(pages[i]), 24'(1 << (i % 24)) | 24'(1 << ((i * 7 + 3) % 24)));
    wait_quiet();
    pool = pages[0:23];

    // purges are slow and flushes quick, so a flush that overtakes the
    // purge meets a live TLB and the line comes back
    set_clusters(80, 8, 30, 0, 1);
    clear_counters();
    engine_watch = 1;
    fork
      engine_reader();
    join_none

    // R2: old and new key checks every cycle across the whole reassignment, one
    // page per slice; the engine waits on a held write meanwhile
    for (int k = 0; k < 4; k++) begin
      page = stream_pages[k];
      stream_page = page;
      stream_old = owner_of(page);
      stream_new = 10'(10'h2A5 + k);
      check_on(0, page, stream_old, -1, 1);
      wait_verdicts();
      gen_mode = 3;
      first_command = make_command(OP_REASSIGN, page, stream_new);
      send_command(first_command);
      wait_passes();
      wait_edges(20);
      expect_reg(REG_STATUS, 32'h5, 32'h7, "status while a reassignment waits");
      expect_reg(REG_ENGINE, {16'd0, first_command.id, 8'd3}, 32'h0000_FF0F, "engine waiting for an earlier write");
      release_holds(page);
      wait_command(first_command);
      wait_edges(30);
      gen_mode = 0;
      wait_quiet();
      expect_reg(REG_ENGINE, {16'd0, first_command.id, 8'd0}, 32'h0000_FF0F, "engine idle after a reassignment");
    end

    // R3: the second command waits outside while the first runs
    page = pages[1];
    second = pages[2];
    stream_page = second;
    stream_old = owner_of(second);
    stream_new = 10'h155;
    gen_mode = 3;
    first_command = make_command(OP_REASSIGN, page, 10'h0F1);
    second_command = make_command(OP_REASSIGN, second, stream_new);
    send_command(first_command);
    send_command(second_command);
    wait_command(first_command);
    wait_command(second_command);
    wait_edges(30);
    gen_mode = 0;
    wait_quiet();

    // R4: a sharer is given access mid-reassignment, and another page of the slice fills meanwhile
    page = pages[4];
    other = make_page(0, 90, 16'h04F0);
    key = 10'h0A7;
    set_clusters(80, 30, 60, 0, 1);
    late = 0;
    shared = sharers_of(page);
    while (late < 23 && !shared[late])
      late++;
    clusters[late].late_ack = 1;
    first_command = make_command(OP_REASSIGN, page, key);
    send_command(first_command);
    wait_edges(60);
    check_on(1, other, owner_of(other));
    wait_edges(30);
    send_fill(page, key, sharers_of(page) | 24'h02_0000);
    wait_edges(FILL_WINDOW + 10);
    check_on(2, other, owner_of(other));
    wait_edges(20);
    if (engine_active == null)
      note("R4 reassignment ended before the second check of the other page");
    wait_command(first_command);
    wait_quiet();
    expect_code(other, CODE_ALLOW, 0, "R4 fill during a reassignment");
    clusters[late].late_ack = 0;
    set_clusters(80, 8, 30, 0, 1);

    // R11: one tag used twice before its commit
    page = pages[5];
    old_key = owner_of(page);
    check_on(1, page, old_key, 77, 1);
    check_on(1, page, old_key, 77, 1);
    wait_verdicts();
    first_command = make_command(OP_REASSIGN, page, 10'h3C3);
    send_command(first_command);
    wait_passes();
    wait_edges(30);
    release_holds(page, 1);
    wait_edges(60);
    if (first_command.done)
      fail("R11: page released with one of two writes under a reused tag uncommitted");
    release_holds(page, 1);
    wait_command(first_command);
    wait_quiet();

    // a fill of the page still queued in the tracker when the command is accepted
    set_clusters(100, 1, 3, 0, 1);
    page = pages[6];
    for (int k = 0; k < 4; k++)
      send_fill(pages[6 + 4 * ((k % 3) + 1)], owner_of(pages[6 + 4 * ((k % 3) + 1)]), 24'h00_0001);
    send_fill(page, owner_of(page), 24'h00_1000);
    first_command = make_command(OP_REASSIGN, page, 10'h0B8);
    send_command(first_command);
    wait_command(first_command);
    wait_quiet();

    // fills timed around the final write: the wait ends when the held commit lands
    set_clusters(100, 1, 2, 0, 0);
    sweep = '{-3, -1, 1, 2, 3, 4, 6, 9};
    foreach (sweep[i]) begin
      k = sweep[i];
      page = pages[8 + k + 3];
      key = 10'(10'h200 + k + 3);
      check_on(0, page, owner_of(page), -1, 1);
      wait_verdicts();
      first_command = make_command(OP_REASSIGN, page, key);
      send_command(first_command);
      stream_page = page;
      stream_old = owner_of(page);
      stream_new = key;
      gen_mode = 3;
      wait_passes();
      wait_edges(10);
      release_holds(page);
      target = edge_now + 2 + k;
      joiner = (k + 3) % 24;
      x = engine_active;
      send_fill(page, key, sharers_of(page) | 24'(1 << joiner), 0, 0, target);
      wait_command(first_command);
      gen_mode = 0;
      wait_quiet();

      fill_edge = x.join_edge[joiner] > x.kept_edge[joiner] ? x.join_edge[joiner] : x.kept_edge[joiner];
      late_join = x.pass_last_start[joiner] <= fill_edge;
      $display("final write sweep %0d: fill at %0d, response at %0d, %s", k, fill_edge, x.responded,
               late_join ? "kept for the new owner" : "joined with a later pass");
      if (late_join)
        confirm_late_joiner(page, key, joiner, fill_edge);
    end

    // the same boundary on every slice
    for (int k = 0; k < 12; k++) begin
      page = boundary_pages[k];
      key = 10'(10'h240 + k);
      check_on(1, page, owner_of(page), -1, 1);
      wait_verdicts();
      first_command = make_command(OP_REASSIGN, page, key);
      send_command(first_command);
      stream_page = page;
      stream_old = owner_of(page);
      stream_new = key;
      gen_mode = 3;
      wait_edges(40);
      if (fab_req_valid != 0 || engine_active == null)
        fail("page without sharers: the engine should wait for its held write with no pass");
      release_holds(page);
      target = edge_now + 2 + 1 + k / 4;
      joiner = (k + 9) % 24;
      x = engine_active;
      send_fill(page, key, sharers_of(page) | 24'(1 << joiner), 0, 0, target);
      wait_command(first_command);
      gen_mode = 0;
      wait_quiet();
      fill_edge = x.join_edge[joiner] > x.kept_edge[joiner] ? x.join_edge[joiner] : x.kept_edge[joiner];
      late_join = x.pass_last_start[joiner] <= fill_edge;
      if (late_join)
        confirm_late_joiner(page, key, joiner, fill_edge);
    end

    // the walker answers a miss held across the command with the new owner
    page = make_page(3, 120, 16'h04E0);
    miss_ready_percent = 0;
    check_on(3, page, owner_of(page));
    wait_verdicts();
    expect_code(page, CODE_MISS, MISS_ALLOCATED, "stale miss");
    first_command = make_command(OP_REASSIGN, page, 10'h111);
    send_command(first_command);
    wait_edges(40);
    miss_ready_percent = 100;
    wait_command(first_command);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(0, page, 10'h111);
    check_on(1, page, old_key);
    wait_quiet();

    expected_acks = unexpected_acks;
    expect_reg(REG_CNT_UNEXPECTED_ACKS, expected_acks, '1, "late acknowledgements");
    if (expected_acks == 0)
      fail("no late acknowledgement was exercised");
    engine_watch = 0;
    wait (!engine_reading);
    expect_reg(REG_STATUS, 1, 32'h7, "reassign idle status");
    expect_reg(REG_ENGINE, {16'd0, first_command.id, 8'd0}, 32'h0000_FF0F, "engine idle");
    check_counters("reassign");
    $display("engine reads by state: %p, STATUS reads with a command in progress %0d", engine_reads,
             status_busy_reads);
    if (engine_reads[3] == 0 || engine_reads[7] + engine_reads[8] == 0 || status_busy_reads == 0)
      fail("register reads missed the settle and flush states");
    busy_sweep();
    reassign_under_fills();
    response_edge_case(edge_pages);
    join_sweep(join_page);
    joined_fills();
  endtask

  // response bound with fills after the handshake: a pass is a purge and 64 flushes
  // of about 3 edges each, so about 200 edges with clusters that answer in 1 to 3.
  // the command needs one pass and a commit held 20 edges past it, so two passes
  // and 40 edges for the set read and the final write cover it
  localparam int REASSIGN_BOUND = 440;

  // cluster 9 of the new owner first touches the page 30 edges after the handshake
  // and again 30 edges after each later pass begins, and each fill keeps the old
  // owner's sharer 2
  task automatic reassign_under_fills();
    bit [29:0] page;
    bit [9:0] old_key;
    bit [9:0] new_key;
    bit [23:0] sharers;
    command_t command;
    reassign_t x;
    check_t held;
    engine_seen_t seen;
    bit purge_before;
    bit purge_now;
    int fills;
    int pass_end;
    page = 30'h023C_00C5;
    old_key = 10'h040;
    new_key = 10'h041;
    sharers = 24'h00_0204;
    walker_owner[int'(page)] = old_key;
    walker_sharers[int'(page)] = 24'h00_0004;
    grant_percent = 0;
    set_clusters(100, 1, 3, 0, 1);
    install('{page});

    // an allowed write of the old owner, committed after the first pass
    check_on(0, page, old_key, -1, 1);
    wait_verdicts();
    held = null;
    foreach (ports[0].committing[i])
      if (ports[0].committing[i].page == page && ports[0].committing[i].commit_due == NEVER)
        held = ports[0].committing[i];
    if (held == null) begin
      fail("fills after the handshake: the old owner's write was not allowed");
      return;
    end

    // 0x40000210423C00C5, with both keys checked every cycle meanwhile
    command = make_command(OP_REASSIGN, page, new_key);
    command.id = 8'h02;
    command.raw = {OP_REASSIGN, 14'd0, command.id, new_key, page};
    stream_page = page;
    stream_old = old_key;
    stream_new = new_key;
    gen_mode = 3;
    send_command(command);
    while (command_open != command && !command.done)
      wait_edges(1);
    x = engine_active;
    send_fill(page, new_key, sharers, 0, 0, x.accepted + 30);
    fills = 1;

    // walker and memory controller until the response or the bound
    purge_before = 1;
    pass_end = NEVER;
    while (!command.done && edge_now < x.accepted + REASSIGN_BOUND) begin
      wait_edges(1);
      seen = engine_seen[edge_now % SEEN_EDGES];
      purge_now = seen.offered && seen.purge && seen.page_match;
      if (purge_now && !purge_before && edge_now > x.accepted + 30) begin
        send_fill(page, new_key, sharers, 0, 0, edge_now + 30);
        fills++;
      end
      purge_before = purge_now;
      if (pass_end == NEVER && x.pass_count[2] > 0)
        pass_end = edge_now;
      if (edge_now == pass_end + 20)
        release_holds(page);
    end
    if (!command.done)
      fail($sformatf("fills after the handshake: no response %0d edges after the command at %0d, %0d fills sent",
                     REASSIGN_BOUND, x.accepted, fills));
    release_holds(page);
    wait_command(command);
    $display("fills after the handshake: response %0d edges after the command, %0d fills, %0d passes to cluster 2, %0d to cluster 9",
             x.responded - x.accepted, fills, x.pass_count[2], x.pass_count[9]);
    wait_edges(30);
    gen_mode = 0;
    wait_quiet();
    if (x.first_new_read <= held.commit_edge)
      fail($sformatf("fills after the handshake: new owner read at %0d, the earlier write committed at %0d",
                     x.first_new_read, held.commit_edge));

    // the clusters given access after the handshake are the new owner's sharers
    reassign(page, 10'h042);
    x = history_of(page).list[history_of(page).list.size() - 1];
    if (x.pass_count[2] == 0 || x.pass_count[9] == 0)
      fail($sformatf("fills after the handshake: next reassignment made %0d passes to cluster 2 and %0d to cluster 9",
                     x.pass_count[2], x.pass_count[9]));
    expect_reg(REG_STATUS, 32'h1, 32'h7, "fills after the handshake: idle status");
  endtask

  // a fill of the page under the new owner, with the old sharer 1 and the new
  // sharer 5, is accepted lead edges before the command's edge C. where it must
  // join, the walker gives cluster 5 access at C+1. no fill follows the purge, so
  // only the sharers recorded by the first final write can give cluster 5 a pass
  // in the next reassignment
  task automatic joined_fill_case(int lead, int index, bit must_join, output bit joined);
    bit [29:0] page;
    bit [9:0] old_key;
    bit [9:0] first_key;
    bit [9:0] second_key;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    command_t command;
    reassign_t first;
    reassign_t second;
    int fill_edge;
    int fill_seen;
    int command_edge;
    string name;

    page = make_page(index % 4, 140 + index, 16'h0A40 + index);
    first_key = 10'(10'h350 + index);
    second_key = 10'(10'h3A0 + index);
    name = $sformatf("joined sharers, fill %0d edges before the command", lead);
    grant_percent = 0;
    walker_sharers[int'(page)] = 24'h00_0002;
    install('{page});
    old_key = owner_of(page);
    read_reg(REG_CNT_DROPPED_FILLS, dropped_before);

    // fill at C - lead, command at C
    command = make_command(OP_REASSIGN, page, first_key);
    command.old_key = old_key;
    command.keyed = 1;
    walker_owner[int'(page)] = first_key;
    wait_edges(1);
    fill_edge = edge_now + 2;
    command_edge = fill_edge + lead;
    send_fill(page, first_key, 24'h00_0022, 1, 0, fill_edge);
    fill_seen = -1;
    while (edge_now < command_edge - 2) begin
      wait_edges(1);
      if (fill_seen < 0 && fill_offered == null && fill_queue.size() == 0)
        fill_seen = edge_now;
    end
    command_offered = command;
    while (edge_now < command_edge + 1) begin
      wait_edges(1);
      if (fill_seen < 0 && fill_offered == null && fill_queue.size() == 0)
        fill_seen = edge_now;
    end
    if (fill_seen != fill_edge || command.accepted != command_edge) begin
      fail($sformatf("%s: fill accepted at %0d and command at %0d, the case needs %0d and %0d", name, fill_seen,
                     command.accepted, fill_edge, command_edge));
      wait_command(command);
      wait_quiet();
      joined = 0;
      return;
    end
    first = engine_active;

    // the model lets a fill before C join and reach the final write
    if (lead > 0) begin
      first.joined |= 24'h00_0022;
      model_fill(page, first_key, 24'h00_0022, command_edge, 1, 0, 0);
    end
    if (must_join)
      cluster_grant(5, page, first_key);

    wait_command(command);
    wait_quiet();
    joined = first.pass_count[5] > 0;
    $display("%s: command at %0d, response at %0d, %0d passes to cluster 1 and %0d to cluster 5", name, command_edge,
             first.responded, first.pass_count[1], first.pass_count[5]);
    if (command.status != STATUS_PRESENT)
      fail($sformatf("%s: response status %0d, the page was present in a clean set", name, command.status));
    if (must_join && !joined)
      fail($sformatf("%s: fill of page %08h with key %0d and sharers 1 and 5 accepted at %0d, command at %0d, response at %0d without a pass to cluster 5",
                     name, page, first_key, fill_seen, command_edge, first.responded));

    // a fill that did not join was an ordinary fill of another key before the set read
    if (!joined) begin
      read_reg(REG_CNT_DROPPED_FILLS, dropped_after);
      if (dropped_after != dropped_before + 1)
        fail($sformatf("%s: the fill got no pass and was counted %0d times as a dropped fill", name,
                       dropped_after - dropped_before));
    end

    // second reassignment
    command = make_command(OP_REASSIGN, page, second_key);
    send_command(command);
    wait_command(command);
    second = history_of(page).list[history_of(page).list.size() - 1];
    if (command.status != STATUS_PRESENT)
      fail($sformatf("%s: second response status %0d, the page was present in a clean set", name, command.status));
    if (joined && (second.pass_count[1] == 0 || second.pass_count[5] == 0))
      fail($sformatf("%s: second reassignment of page %08h made %0d passes to cluster 1 and %0d to cluster 5, the first final write must record both",
                     name, page, second.pass_count[1], second.pass_count[5]));
    if (!joined)
      for (int c = 0; c < CLUSTERS; c++)
        if (second.pass_count[c] != 0)
          fail($sformatf("%s: second reassignment of page %08h made a pass to cluster %0d, no fill joined or was kept",
                         name, page, c));
    wait_quiet();
    check_on(index % 4, page, second_key);
    wait_quiet();
    expect_code(page, CODE_ALLOW, 0, {name, ": check with the third key after the second response"});
  endtask

  task automatic joined_fills();
    bit joined;
    set_clusters(100, 1, 3, 0, 1);
    for (int lead = 0; lead <= 6; lead++)
      joined_fill_case(lead, lead, lead <= 1, joined);
  endtask

  task automatic test_fills();
    bit [29:0] full[$];
    bit [29:0] page;
    bit [29:0] absent;
    int dropped;

    fill_delay_min = 1;
    fill_delay_max = 8;
    grant_percent = 50;
    clear_counters();
    dropped = 0;

    // MSHR: allocate, already pending, all in use
    miss_ready_percent = 0;
    for (int k = 0; k < 9; k++)
      full.push_back(make_page(1, 60 + k, 16'h0600 + k));
    for (int k = 0; k < 8; k++) begin
      check_on(k % 4, full[k], owner_of(full[k]));
      wait_verdicts();
      expect_code(full[k], CODE_MISS, MISS_ALLOCATED, "MSHR allocation");
    end
    check_on(0, full[8], owner_of(full[8]));
    wait_verdicts();
    expect_code(full[8], CODE_MISS, MISS_FULL, "all MSHR entries in use");
    check_on(2, full[3], owner_of(full[3]));
    wait_verdicts();
    expect_code(full[3], CODE_MISS, MISS_PENDING, "MSHR entry pending");
    wait_edges(50);
    miss_ready_percent = 100;
    wait_quiet();
    wait_edges(FILL_WINDOW);
    install(full);

    // no MSHR entry: same key merges, another key is dropped, absent is ignored
    send_fill(full[0], owner_of(full[0]), 24'h00_0020);
    send_fill(full[1], 10'h3FF ^ owner_of(full[1]), 24'h00_0040, 1);
    dropped++;
    absent = make_page(1, 200, 16'h06A0);
    send_fill(absent, owner_of(absent), 24'h00_0080);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(0, full[1], owner_of(full[1]));
    check_on(1, absent, owner_of(absent));
    wait_quiet();
    expect_code(full[1], CODE_ALLOW, 0, "fill with another key left the entry");
    reassign(full[0], 10'h0C4);
    if (last_status != STATUS_PRESENT)
      fail("merged page not reported present");

    // stale entry, page present at the fill: sharers added and flushed later
    page = make_page(2, 70, 16'h0610);
    miss_ready_percent = 0;
    check_on(2, page, owner_of(page));
    wait_verdicts();
    reassign(page, 10'h0D5);
    walker_sharers[int'(page)] = 24'h40_0000;
    grant_percent = 0;
    miss_ready_percent = 100;
    wait_quiet();
    wait_edges(FILL_WINDOW);
    reassign(page, 10'h0E6);
    if (last_status != STATUS_PRESENT)
      fail("page with a merged stale fill not reported present");
    grant_percent = 50;

    // stale entry whose request was sent before the command: the walker answers
    // after it has named the new owner, and the sharers are added
    page = make_page(1, 73, 16'h0618);
    fill_hold = 1;
    check_on(1, page, owner_of(page));
    wait_verdicts();
    wait_edges(10);
    if (misses_owed() != 0)
      fail("miss request not sent for the stale-entry case");
    reassign(page, 10'h0D9);
    walker_sharers[int'(page)] = 24'h20_0000;
    fill_hold = 0;
    wait_quiet();
    wait_edges(FILL_WINDOW);
    reassign(page, 10'h0EA);
    if (last_status != STATUS_PRESENT)
      fail("page with a stale fill made under its new owner not reported present");

    // stale entry, page absent at the fill (its new word is uncorrectable): dropped
    page = make_page(3, 71, 16'h0620);
    miss_ready_percent = 0;
    check_on(3, page, owner_of(page));
    wait_verdicts();
    write_reg(REG_INJ_MASK_LO, 32'h0000_0300);
    write_reg(REG_INJ_MASK_HI, 32'h0);
    write_reg(REG_INJ_CTRL, 32'h31);
    reassign(page, 10'h0F7, 2);
    expect_reg(REG_INJ_CTRL, 32'h30, 32'h31, "injection taken by the final write");
    miss_ready_percent = 100;
    wait_quiet();
    wait_edges(FILL_WINDOW);
    dropped++;
    check_on(0, page, 10'h0F7);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(1, page, 10'h0F7);
    wait_quiet();
    expect_code(page, CODE_ALLOW, 0, "page reinstalled beside an uncorrectable word");

    // stale entry, page present with another key (a late fill of the old owner): dropped
    page = make_page(0, 72, 16'h0630);
    miss_ready_percent = 0;
    check_on(0, page, owner_of(page));
    wait_verdicts();
    old_key_fill(page);
    reassign(page, 10'h108);
    miss_ready_percent = 100;
    wait_quiet();
    wait_edges(FILL_WINDOW);
    dropped++;
    check_on(2, page, 10'h108);
    wait_quiet();
    expect_code(page, CODE_ALLOW, 0, "new owner kept after a late old-key fill");

    expect_reg(REG_CNT_DROPPED_FILLS, dropped, '1, "dropped fills");
    check_counters("fills");
  endtask

  function automatic void old_key_fill(bit [29:0] page);
    walker_wrong_key[int'(page)] = owner_of(page);
  endfunction

  int syndrome_of[64];

  task automatic ecc_case(int index, int first, int second, output bit [29:0] page);
    bit [63:0] mask;
    bit [31:0] data;
    bit [7:0] syndrome;
    bit double;
    int slice;
    int set;
    int reads;
    slice = index % 4;
    set = 140 + index;
    page = make_page(slice, set, 16'h0700 + index);
    double = second >= 0;
    mask = 64'd1 << first;
    if (double)
      mask |= 64'd1 << second;
    write_reg(REG_INJ_MASK_LO, mask[31:0]);
    write_reg(REG_INJ_MASK_HI, mask[63:32]);
    write_reg(REG_INJ_CTRL, 32'(1 | (slice << 4)));
    expect_reg(REG_INJ_CTRL, 32'(1 | (slice << 4)), 32'h31, "injection armed");
    walker_sharers[int'(page)] = 24'(1 << index) | 24'h00_0100;
    walker_injection[int'(page)] = double ? 2 : 1;
    check_on(0, page, owner_of(page));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    expect_reg(REG_INJ_CTRL, 32'(slice << 4), 32'h31, "injection taken by the fill");
    clear_counters();

    // reads of the faulty set
    for (int k = 0; k < 3; k++) begin
      check_on(k, page, owner_of(page));
      wait_quiet();
      wait_edges(FILL_WINDOW);
    end
    expect_code(page, CODE_ALLOW, double ? 2'd0 : 2'd1, $sformatf("reads after bits %0d %0d", first, second));
    if (first >= 20 && first < 30 && !double) begin
      check_on(3, page, owner_of(page) ^ 10'(1 << (first - 20)));
      wait_quiet();
      expect_code(page, CODE_DENY, DENY_KEY, "key with the injected bit flipped");
    end
    reads = set_reads.exists(int'(page[9:0])) ? set_reads[int'(page[9:0])] : 0;
    expect_reg(REG_CNT_CORRECTED, double ? 0 : reads, '1, $sformatf("corrected reads, bits %0d %0d", first, second));
    expect_reg(REG_CNT_UNCORRECTABLE, double ? reads : 0, '1, $sformatf("uncorrectable reads, bits %0d %0d", first,
                                                                         second));
    read_reg(REG_ECC_LAST, data);
    if (data[0] != 1 || data[1] != double || data[3:2] != 2'(slice) || data[5:4] != 0 || data[13:6] != 8'(set))
      fail($sformatf("ECC_LAST %08h after bits %0d %0d in slice %0d set %0d way 0", data, first, second, slice, set));
    syndrome = data[21:14];
    if (!double) begin
      if (first >= 56 && syndrome != 8'(1 << (first - 56)))
        fail($sformatf("syndrome %02h for check bit %0d", syndrome, first));
      if (first < 56 && (ones(64'(syndrome)) % 2 != 1 || ones(64'(syndrome)) < 3))
        fail($sformatf("syndrome %02h for data bit %0d is not an odd column of weight 3 or more", syndrome, first));
      syndrome_of[first] = int'(syndrome);
    end else begin
      if (syndrome == 0 || ones(64'(syndrome)) % 2 != 0)
        fail($sformatf("syndrome %02h for bits %0d and %0d is not of even weight", syndrome, first, second));
      if (syndrome_of[first] >= 0 && syndrome_of[second] >= 0 && int'(syndrome) != (syndrome_of[first] ^ syndrome_of[second]))
        fail($sformatf("syndrome %02h for bits %0d and %0d is not the sum of their columns", syndrome, first, second));
    end
  endtask

  // a new page into a full set that holds an uncorrectable word: the word is
  // the victim and every valid page of the set stays
  task automatic replace_in_full_set(bit [29:0] last, bit [29:0] page, bit [29:0] others[$], string name);
    clear_counters();
    check_on(0, last, owner_of(last));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(1, last, owner_of(last));
    check_on(2, page, owner_of(page));
    wait_quiet();
    expect_code(last, CODE_ALLOW, 0, {name, ": page installed in a full set"});
    expect_code(page, CODE_ALLOW, 0, {name, ": valid page kept over the uncorrectable word"});
    foreach (others[i]) begin
      check_on(3, others[i], owner_of(others[i]));
      wait_quiet();
      expect_code(others[i], CODE_ALLOW, 0, {name, ": valid page kept over the uncorrectable word"});
    end
    expect_reg(REG_CNT_UNCORRECTABLE, 2, '1, {name, ": uncorrectable word replaced by the install into a full set"});
  endtask

  // arms the injection, misses on the page and lets its fill take the mask
  task automatic inject_fill(int slice, bit [29:0] page, bit [63:0] mask, int flipped, string name);
    write_reg(REG_INJ_MASK_LO, mask[31:0]);
    write_reg(REG_INJ_MASK_HI, mask[63:32]);
    write_reg(REG_INJ_CTRL, 32'(1 | (slice << 4)));
    walker_injection[int'(page)] = flipped;
    check_on(0, page, owner_of(page));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    expect_reg(REG_INJ_CTRL, 32'(slice << 4), 32'h31, {name, ": injection taken by the fill"});
  endtask

  // victim order in a fresh set: clean pages in the lowest ways, then a word
  // with bit 54 inverted so that its stored state reads invalid, then another
  // page; a second bit makes the word uncorrectable, without it the word
  // counts as valid by its corrected state
  task automatic victim_case(int slice, int set, int filled, int check_bit);
    bit [29:0] clean[$];
    bit [29:0] faulty;
    bit [29:0] page;
    bit [29:0] last;
    bit [63:0] mask;
    bit [31:0] data;
    bit double;
    string name;
    int index;
    int tag;
    tag = 16'h0B00 + (set - 200) * 8;
    for (int k = 0; k < filled; k++)
      clean.push_back(make_page(slice, set, tag + k));
    faulty = make_page(slice, set, tag + 4);
    page = make_page(slice, set, tag + 5);
    last = make_page(slice, set, tag + 6);
    index = int'(page[9:0]);
    double = check_bit >= 0;
    name = $sformatf("victim case slice %0d way %0d", slice, filled);
    if (double)
      name = {name, ", uncorrectable"};
    else
      name = {name, ", corrected"};
    if (filled > 0)
      install(clean);

    // the faulty word lands in the lowest invalid way
    mask = 64'd1 << 54;
    if (double)
      mask |= 64'd1 << check_bit;
    inject_fill(slice, faulty, mask, double ? 2 : 1, name);

    // a new page of the set goes to the next invalid way
    clear_counters();
    check_on(1, page, owner_of(page));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(2, page, owner_of(page));
    wait_quiet();
    expect_code(page, CODE_ALLOW, 0, {name, ": page installed beside the faulty word"});
    foreach (clean[i]) begin
      check_on(3, clean[i], owner_of(clean[i]));
      wait_quiet();
      expect_code(clean[i], CODE_ALLOW, 0, {name, ": clean page kept"});
    end
    if (!double) begin
      check_on(0, faulty, owner_of(faulty));
      wait_quiet();
      expect_code(faulty, CODE_ALLOW, 1, {name, ": corrected page kept"});
    end
    expect_reg(double ? REG_CNT_UNCORRECTABLE : REG_CNT_CORRECTED, set_reads[index], '1,
               {name, ": faulty word counted by every read of its set"});
    read_reg(REG_ECC_LAST, data);
    if (data[1:0] != {double, 1'b1} || data[3:2] != 2'(slice) || data[5:4] != 2'(filled) || data[13:6] != 8'(set))
      fail($sformatf("%s: ECC_LAST %08h, expected the faulty word in set %0d", name, data, set));

    // the engine's read meets the faulty word too
    reassign(page, 10'(10'h1C0 + slice));
    if (last_status != (double ? STATUS_ABSENT : STATUS_PRESENT))
      fail($sformatf("%s: reassignment of a present page answered %0d", name, last_status));
    if (!double)
      return;

    // with no invalid way left the uncorrectable word is the victim
    for (int k = filled + 2; k < 4; k++)
      clean.push_back(make_page(slice, set, tag + k - 1));
    if (clean.size() > filled)
      install(clean[filled:clean.size() - 1]);
    replace_in_full_set(last, page, clean, name);
  endtask

  // a codeword whose state reads 10 or 11 in a fresh set, placed in the given
  // way by the victim order; the mask also inverts the check bits of the
  // flipped data bits' columns, as measured by the single-error cases, so the
  // syndrome stays zero and only the state makes the word uncorrectable
  task automatic state_case(int slice, int set, int way, bit [1:0] state);
    bit [29:0] clean[$];
    bit [29:0] filled[$];
    bit [29:0] faulty;
    bit [29:0] last;
    bit [63:0] mask;
    bit [31:0] data;
    string name;
    int index;
    int tag;
    tag = 16'h0C00 + (set - 210) * 8;
    for (int k = 0; k < 3; k++)
      clean.push_back(make_page(slice, set, tag + k));
    faulty = make_page(slice, set, tag + 4);
    last = make_page(slice, set, tag + 5);
    index = int'(faulty[9:0]);
    name = $sformatf("state %b codeword in slice %0d way %0d", state, slice, way);
    if (syndrome_of[54] < 0 || syndrome_of[55] < 0) begin
      fail({name, ": columns of data bits 54 and 55 not measured"});
      return;
    end
    for (int k = 0; k < way; k++)
      filled.push_back(clean[k]);
    if (way > 0)
      install(filled);

    // the fill writes state 01
    mask = 64'd1 << 55;
    mask[63:56] = 8'(syndrome_of[55]);
    if (state == 2'b10) begin
      mask[54] = 1'b1;
      mask[63:56] ^= 8'(syndrome_of[54]);
    end
    inject_fill(slice, faulty, mask, 2, name);

    // its own tag and key never allow
    clear_counters();
    check_on(1, faulty, owner_of(faulty));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    expect_code(faulty, CODE_MISS, MISS_ALLOCATED, {name, ": check of the page held in the word"});
    expect_reg(REG_CNT_CORRECTED, 0, '1, {name, ": corrected reads"});
    expect_reg(REG_CNT_UNCORRECTABLE, set_reads[index], '1, {name, ": uncorrectable reads before the page came back"});
    read_reg(REG_ECC_LAST, data);
    if (data[21:0] != {8'h00, 8'(set), 2'(way), 2'(slice), 2'b11})
      fail($sformatf("%s: ECC_LAST %08h, expected an uncorrectable word with syndrome 00 in set %0d", name, data,
                     set));

    // the fill of the miss goes to an invalid way, else over the word
    clear_counters();
    check_on(2, faulty, owner_of(faulty));
    foreach (filled[i])
      check_on(3, filled[i], owner_of(filled[i]));
    wait_quiet();
    expect_code(faulty, CODE_ALLOW, 0, {name, ": page installed again"});
    foreach (filled[i])
      expect_code(filled[i], CODE_ALLOW, 0, {name, ": clean page kept"});
    if (way == 3) begin
      expect_reg(REG_CNT_UNCORRECTABLE, 0, '1, {name, ": word replaced by the fill into a full set"});
      return;
    end
    expect_reg(REG_CNT_UNCORRECTABLE, set_reads[index], '1, {name, ": word kept while an invalid way was left"});

    // the engine's read meets the word too
    reassign(faulty, 10'(10'h1C8 + set - 210));
    if (last_status != STATUS_ABSENT)
      fail($sformatf("%s: reassignment in the set answered %0d", name, last_status));

    // with no invalid way left the word is the victim
    for (int k = way; k < 2; k++)
      filled.push_back(clean[k]);
    if (filled.size() > way)
      install(filled[way:filled.size() - 1]);
    replace_in_full_set(last, faulty, filled, name);
  endtask

  // the uncorrectable count, and ECC_LAST naming the last flagged word's way
  task automatic expect_uncorrectable(int slice, int set, int count, int way, string what);
    bit [31:0] data;
    expect_reg(REG_CNT_UNCORRECTABLE, count, '1, what);
    read_reg(REG_ECC_LAST, data);
    if (data[13:0] != {8'(set), 2'(way), 2'(slice), 2'b11})
      fail($sformatf("%s: ECC_LAST %08h, expected way %0d of set %0d", what, data, way, set));
  endtask

  // a full set with uncorrectable words in ways 1 and 3, the upper one with
  // bit 54 inverted so that its state reads invalid; an install takes way 1
  // first, and ECC_LAST then names way 3 as the uncorrectable way left
  task automatic two_faulty_case(int slice, int set);
    bit [29:0] clean[$];
    bit [29:0] lower;
    bit [29:0] upper;
    bit [29:0] page;
    bit [29:0] last;
    string name;
    int tag;
    tag = 16'h0D00 + (set - 220) * 8;
    for (int k = 0; k < 2; k++)
      clean.push_back(make_page(slice, set, tag + k));
    lower = make_page(slice, set, tag + 2);
    upper = make_page(slice, set, tag + 3);
    page = make_page(slice, set, tag + 4);
    last = make_page(slice, set, tag + 5);
    name = $sformatf("two uncorrectable words in slice %0d", slice);

    // ways 0 to 3 by the victim order
    install(clean[0:0]);
    inject_fill(slice, lower, (64'd1 << 5) | (64'd1 << 9), 2, name);
    install(clean[1:1]);
    inject_fill(slice, upper, (64'd1 << 54) | (64'd1 << (56 + slice)), 2, name);

    clear_counters();
    check_on(1, clean[1], owner_of(clean[1]));
    wait_quiet();
    expect_code(clean[1], CODE_ALLOW, 0, {name, ": clean page in way 2"});
    expect_uncorrectable(slice, set, 2, 1, {name, ": both words flagged by one read"});

    // the lower uncorrectable way is the victim
    check_on(2, page, owner_of(page));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    clear_counters();
    check_on(3, page, owner_of(page));
    wait_quiet();
    expect_code(page, CODE_ALLOW, 0, {name, ": page installed in the full set"});
    expect_uncorrectable(slice, set, 1, 3, {name, ": one word left after the install"});

    // the next install takes way 3
    check_on(0, last, owner_of(last));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    clear_counters();
    foreach (clean[i])
      check_on(i, clean[i], owner_of(clean[i]));
    check_on(2, page, owner_of(page));
    check_on(3, last, owner_of(last));
    wait_quiet();
    foreach (clean[i])
      expect_code(clean[i], CODE_ALLOW, 0, {name, ": clean page kept"});
    expect_code(page, CODE_ALLOW, 0, {name, ": first page kept"});
    expect_code(last, CODE_ALLOW, 0, {name, ": second page installed"});
    expect_reg(REG_CNT_UNCORRECTABLE, 0, '1, {name, ": both words replaced"});
  endtask

  // a second arming write of slice 2 timed against the fill that takes the first
  // one. it merges with the first if it lands before the take, and arms again if
  // it lands with the take or after it, so that the next fill takes the mask
  task automatic rearm_case(bit [29:0] pages[$], int offset, output bit rearmed);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    real phase;
    int first;
    string name;
    name = $sformatf("second arming %0d edges against the fill that takes the first", offset);
    write_reg(REG_INJ_CTRL, 32'h21);

    // the setup edge is placed 0.1 to 0.3 clk periods after a clk edge, which puts
    // the access edge 0.72 to 0.92 periods after one. either may start the write,
    // and at a fixed phase each step of the offset moves the take by one edge
    forever begin
      @(posedge pclk);
      phase = ($realtime + 10.0 - core_edge_time) / core_period;
      phase -= $floor(phase);
      if (phase >= 0.1 && phase < 0.3)
        break;
    end
    first = edge_now + int'($floor(($realtime + 10.0 - core_edge_time) / core_period));
    send_fill(pages[0], owner_of(pages[0]), 24'h00_0100, 0, 1, first + offset);
    @(posedge pclk);
    apb_access(1, REG_INJ_CTRL, 32'h21, data, error, done, core_reset_seen, 1);
    if (!done || error)
      fail($sformatf("%s: write done %0d slverr %0d", name, done, error));
    if (apb_setup_edge != first)
      fail($sformatf("%s: setup sampled at edge %0d, %0d was expected", name, apb_setup_edge, first));
    wait_quiet();
    wait_edges(FILL_WINDOW);

    // either outcome is allowed, and the next fill follows it
    read_reg(REG_INJ_CTRL, data);
    rearmed = data[0];
    send_fill(pages[1], owner_of(pages[1]), 24'h00_0200, 0, rearmed);
    for (int k = 2; k < 5; k++)
      send_fill(pages[k], owner_of(pages[k]), 24'h00_0400);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    for (int k = 0; k < 5; k++)
      check_on(k % 4, pages[k], owner_of(pages[k]));
    wait_quiet();
    expect_code(pages[0], CODE_ALLOW, 1, {name, ": fill that takes the first arming"});
    expect_code(pages[1], CODE_ALLOW, 2'(rearmed), {name, ": next fill"});
    for (int k = 2; k < 5; k++)
      expect_code(pages[k], CODE_ALLOW, 0, {name, ": later fills"});
    expect_reg(REG_INJ_CTRL, 32'h20, 32'h31, {name, ": injection taken"});
  endtask

  task automatic rearm_sweep();
    bit [29:0] pages[$];
    bit rearmed;
    bit armed_at_zero;
    int offset;
    int step;
    for (int k = 0; k < 5; k++)
      pages.push_back(make_page(2, 184 + k, 16'h0E00 + k));
    install(pages);
    write_reg(REG_INJ_MASK_LO, 32'h0000_0200);
    write_reg(REG_INJ_MASK_HI, 32'h0);

    // the fill steps from the second write's setup edge until the outcome changes,
    // and the last offset that arms again has the write in the cycle of the take
    offset = 0;
    rearm_case(pages, offset, armed_at_zero);
    step = armed_at_zero ? 1 : -1;
    rearmed = armed_at_zero;
    for (int k = 1; k < 12 && rearmed == armed_at_zero; k++) begin
      offset += step;
      rearm_case(pages, offset, rearmed);
    end
    if (rearmed == armed_at_zero)
      fail($sformatf("second arming: no change of outcome between offsets 0 and %0d", offset));
    else
      $display("second arming: merged from offset %0d, armed again up to %0d", armed_at_zero ? offset : offset + 1,
               armed_at_zero ? offset - 1 : offset);
  endtask

  task automatic test_ecc();
    bit [29:0] page;
    int singles[5];
    int doubles[5][2];
    singles = '{5, 23, 40, 54, 58};
    doubles = '{'{5, 9}, '{23, 27}, '{40, 47}, '{54, 55}, '{58, 60}};
    foreach (syndrome_of[i])
      syndrome_of[i] = -1;
    fill_delay_min = 1;
    fill_delay_max = 4;
    grant_percent = 0;
    set_clusters(100, 1, 3, 0, 1);

    // single errors are corrected, in every field
    for (int i = 0; i < 5; i++) begin
      ecc_case(i, singles[i], -1, page);

      // the engine flushes the true sharers of a corrected word
      if (singles[i] == 40) begin
        reassign(page, 10'h1E1);
        if (last_status != STATUS_PRESENT)
          fail("corrected sharers: page not reported present");
      end
    end

    // single column of the second bit of each pair, for the sums
    for (int i = 0; i < 5; i++)
      if (syndrome_of[doubles[i][1]] < 0)
        ecc_case(10 + i, doubles[i][1], -1, page);

    // double errors are detected and never hit
    for (int i = 0; i < 5; i++) begin
      ecc_case(5 + i, doubles[i][0], doubles[i][1], page);
      wait_edges(FILL_WINDOW);
      check_on(1, page, owner_of(page));
      wait_quiet();
      expect_code(page, CODE_ALLOW, 0, "page installed beside an uncorrectable word");
      if (doubles[i][0] == 40) begin
        reassign(page, 10'h1E2);
        if (last_status != STATUS_ABSENT)
          fail("set with an uncorrectable word: reassignment not reported as a flush of all clusters");
      end
    end

    // an uncorrectable word whose state bits read invalid is still no victim
    for (int i = 0; i < 4; i++) begin
      ecc_case(15 + i, 54, 3 + i, page);
      wait_edges(FILL_WINDOW);
      check_on(2, page, owner_of(page));
      wait_quiet();
      expect_code(page, CODE_ALLOW, 0, "page installed beside an uncorrectable word that reads invalid");
      clear_counters();
      for (int k = 0; k < 2; k++) begin
        check_on(k, page, owner_of(page));
        wait_quiet();
      end
      expect_reg(REG_CNT_UNCORRECTABLE, 2, '1, "uncorrectable word kept when the page was installed");

      // the engine writes an absent page of the set into an invalid way
      reassign(make_page(page[1:0], int'(page[9:2]), 16'h0760 + i), 10'(10'h1D0 + i));
      if (last_status != STATUS_ABSENT)
        fail("reassignment in a set with an uncorrectable word not reported as a flush of all clusters");
      clear_counters();
      check_on(3, page, owner_of(page));
      wait_quiet();
      expect_reg(REG_CNT_UNCORRECTABLE, 1, '1, "uncorrectable word kept when the engine wrote a new page");
    end

    // victim order with the faulty word in ways 0 to 2
    for (int k = 0; k < 4; k++) begin
      victim_case(k, 200 + k, k % 3, 56 + 2 * k);
      victim_case(k, 204 + k, (k + 1) % 3, -1);
    end

    // codewords in states 10 and 11 in every way, way 1 of slice 0 included
    for (int way = 0; way < 4; way++) begin
      state_case((way + 3) % 4, 210 + way, way, 2'b11);
      state_case((way + 3) % 4, 214 + way, way, 2'b10);
    end

    // two uncorrectable ways in a full set
    for (int k = 0; k < 4; k++)
      two_faulty_case(k, 220 + k);

    // the engine's final write takes an injection
    page = make_page(2, 180, 16'h07F0);
    check_on(0, page, owner_of(page));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    write_reg(REG_INJ_MASK_LO, 32'h0010_0000);
    write_reg(REG_INJ_MASK_HI, 32'h0);
    write_reg(REG_INJ_CTRL, 32'h21);
    reassign(page, 10'h1E3, 1);
    expect_reg(REG_INJ_CTRL, 32'h20, 32'h31, "injection taken by the final write");
    wait_edges(8);
    check_on(2, page, 10'h1E3);
    wait_quiet();
    expect_code(page, CODE_ALLOW, 1, "new owner written with a single-bit error");

    rearm_sweep();

    // register access rules
    expect_error(1, REG_ID, "write to a read-only register");
    expect_error(0, 12'h7F0, "unmapped address");
    expect_error(0, 12'h006, "unaligned address");
    expect_reg(REG_ID, ID_VALUE, '1, "identifier");
    write_reg(REG_INJ_CTRL, 32'hFFFF_FFCE);
    expect_reg(REG_INJ_CTRL, 32'h0000_0000, '1, "reserved bits of INJ_CTRL");
    check_counters("ecc");
  endtask

  task automatic core_reset_now(real length_ns = 20.5);
    pulse_core(length_ns);
    wait_ready();
  endtask

  task automatic test_core_reset();
    bit [29:0] pages[$];
    bit [29:0] page;
    bit [9:0] key;
    command_t command;
    int handshakes_before;
    int lost_before;
    for (int k = 0; k < 12; k++)
      pages.push_back(make_page(k % 4, 210 + k, 16'h0800 + k));
    grant_percent = 100;
    fill_delay_min = 1;
    fill_delay_max = 6;
    set_clusters(90, 2, 10, 0, 1);
    install(pages);
    pool = pages;

    // R10: the reset falls in each cycle of a check's handshake and pipeline
    for (int k = 0; k <= 6; k++) begin
      check_on(0, pages[k], owner_of(pages[k]));
      check_on(1, pages[k + 1], owner_of(pages[k + 1]));
      wait_edges(1);
      #(period_ns * k + 0.11 + 0.06 * k);
      core_reset_now(20.1 + 0.3 * k);
      wait_quiet();
      install(pages[0:3]);
    end

    // R6 and R7: reset in mid-reassignment with a slow cluster
    install(pages[4:8]);
    page = pages[4];
    key = 10'h2B2;
    send_fill(page, owner_of(page), 24'h00_0120);
    wait_quiet();
    clusters[5].purge_min = 150;
    clusters[5].purge_max = 200;
    check_on(2, page, owner_of(page), -1, 1);
    wait_verdicts();
    command = make_command(OP_REASSIGN, page, key);
    send_command(command);
    handshakes_before = clusters[5].handshakes;
    while (clusters[5].handshakes == handshakes_before)
      wait_edges(1);
    wait_edges(10);
    fork
      core_reset_now();
      begin
        for (int k = 0; k < 40; k++) begin
          check_on(k % 4, page, command.old_key);
          wait_edges(8);
        end
      end
    join
    wait_edges(80);
    if (!sp_waits_commits)
      fail("security processor did not wait for the writes allowed before the reset");
    release_all_holds();
    wait_edges(40);
    send_fill(page, key, 24'h00_0800);
    wait_quiet();
    clusters[5].purge_min = 2;
    clusters[5].purge_max = 10;
    check_on(0, page, key);
    check_on(1, page, command.old_key);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(0, page, key);
    check_on(1, page, command.old_key);
    wait_quiet();
    expect_code(page, CODE_DENY, DENY_KEY, "old key after the reissued reassignment");

    // allowed writes outstanding across a reset
    install(pages[5:8]);
    clear_counters();
    for (int k = 0; k < 8; k++)
      check_on(k % 4, pages[5 + k % 4], owner_of(pages[5 + k % 4]), -1, 1);
    wait_verdicts();
    core_reset_now();
    wait_edges(150);
    release_all_holds();
    wait_quiet();
    expect_reg(REG_CNT_UNEXPECTED_COMMITS, count_unexpected_commits, '1, "commits of writes allowed before the reset");
    if (count_unexpected_commits == 0)
      fail("no commit of a write allowed before the reset reached the tracker");

    // every port offers in the first cycle after the reset ends
    burst_page = pages[9];
    burst_after_reset = 1;
    fill_hold = 1;
    send_fill(pages[10], owner_of(pages[10]), 24'h00_0001);
    fork
      core_reset_now();
      begin
        wait (!rst_n);
        wait (rst_n);
        @(posedge pclk);
        @(posedge pclk);
        first_access_after_core_reset();
      end
    join
    wait_quiet();
    expect_reg(REG_STATUS, 32'h1, 32'h7, "status after resume");

    // both resets with the synchronizers bypassed
    // ports 0 and 1 offer at the first edge with the pin low, at which their ready flops
    // clear, so both checks are taken while the port is reset and are lost
    test_mode = 1;
    wait_edges(4);
    lost_before = checks_lost;
    check_on(0, pages[0], owner_of(pages[0]));
    check_on(1, pages[1], owner_of(pages[1]));
    wait_edges(1);
    check_on(2, pages[2], owner_of(pages[2]));
    check_on(3, pages[3], owner_of(pages[3]));
    fork
      pulse_core(20.5);
      pulse_apb(20.5);
    join
    if (checks_lost - lost_before != 2)
      fail($sformatf("%0d checks taken at the first edge of a bypassed reset, expected 2", checks_lost - lost_before));
    wait_ready();
    wait_quiet();
    expect_reg(REG_ID, ID_VALUE, '1, "identifier with the synchronizers bypassed");
    expect_reg(REG_STATUS, 32'h1, 32'h7, "status with the synchronizers bypassed");
    install(pages[0:3]);
    test_mode = 0;
    wait_edges(4);
  endtask

  task automatic first_access_after_core_reset();
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    apb_access(0, REG_STATUS, 0, data, error, done, core_reset_seen, 1);
    if (!done || error)
      fail($sformatf("STATUS read in the first cycle after the core reset: done %0d slverr %0d", done, error));
    else if (data[0] != 0 || data[1] != 1)
      fail($sformatf("STATUS %08h in the first cycle after the core reset, expected initialization under way, locked",
                     data));
  endtask

  // APB transfer with a reset starting at a chosen offset
  task automatic apb_reset_case(int kind, bit write, real offset_ns, bit [31:0] before_value);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    bit [31:0] after_value;
    bit after_error;
    bit after_done;
    bit after_seen;
    @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_access(write, write ? REG_INJ_MASK_LO : REG_ID, ~before_value, data, error, done, core_reset_seen, 1);
      end
      begin
        #(offset_ns);
        fork
          if (kind != 1)
            pulse_apb(20.1);
          if (kind != 0)
            pulse_core(20.1);
        join
      end
    join

    // first cycle after the resets have ended in the APB domain
    while (prst_int || prst_sync2 || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n)
      @(posedge pclk);
    apb_access(0, REG_INJ_MASK_LO, 0, after_value, after_error, after_done, after_seen, 1);
    if (!after_done || after_error)
      fail($sformatf("reset kind %0d offset %0.2f: first read after the reset done %0d slverr %0d", kind, offset_ns,
                     after_done, after_error));
    if (kind == 0) begin
      if (write && !(after_value == before_value || after_value == ~before_value))
        fail($sformatf("APB reset at %0.2f ns: write left %08h, neither %08h nor %08h", offset_ns, after_value,
                       before_value, ~before_value));
      if (write && done && !error && after_value != ~before_value)
        fail($sformatf("APB reset at %0.2f ns: write completed but register holds %08h", offset_ns, after_value));
      if (!write && after_value != before_value)
        fail($sformatf("APB reset at %0.2f ns: read changed the register to %08h", offset_ns, after_value));
    end else begin
      if (after_value != 0)
        fail($sformatf("reset kind %0d at %0.2f ns: register holds %08h after the core reset", kind, offset_ns,
                       after_value));
    end
    if (done && error && !core_reset_seen)
      fail($sformatf("reset kind %0d at %0.2f ns: slverr without a core reset", kind, offset_ns));
    if (done && !error && !write && data != ID_VALUE)
      fail($sformatf("reset kind %0d at %0.2f ns: read returned %08h", kind, offset_ns, data));
    if (kind == 1 && !done)
      fail($sformatf("core reset at %0.2f ns: transfer did not complete", offset_ns));
    apb_outcomes[kind][{done, error}]++;
  endtask

  int apb_outcomes[3][4];

  task automatic test_apb_reset();
    bit [31:0] value;
    foreach (apb_outcomes[kind, outcome])
      apb_outcomes[kind][outcome] = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k < 8; k++) begin
          value = 32'h5A3C_96E1 ^ (32'(kind * 64 + write * 32 + k) << 8);
          write_reg(REG_INJ_MASK_LO, value);
          apb_reset_case(kind, write[0], 0.7 + 5.1 * k + 0.37 * kind + 0.19 * write, value);
        end
    wait_ready();
    wait_quiet();
    check_on(0, make_page(0, 5, 16'h0900), owner_of(make_page(0, 5, 16'h0900)));
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(1, make_page(0, 5, 16'h0900), owner_of(make_page(0, 5, 16'h0900)));
    wait_quiet();
    expect_code(make_page(0, 5, 16'h0900), CODE_ALLOW, 0, "traffic after the reset sweep");
    for (int kind = 0; kind < 3; kind++)
      $display("%s reset: %0d transfers abandoned, %0d completed, %0d with slverr",
               kind == 0 ? "APB" : kind == 1 ? "core" : "both", apb_outcomes[kind][0] + apb_outcomes[kind][1],
               apb_outcomes[kind][2], apb_outcomes[kind][3]);
    setup_abandoned();
    read_abandoned();
    refused_setup_sweep();
  endtask

  // an arming write whose setup phase the requester abandons at an APB reset, and
  // repeats after it. the requester's reset acts at the third pclk edge after the
  // fall, where the setup phase is sampled, or at the first, with the fall in the
  // setup cycle. the fill written during the reset must stay clean
  task automatic setup_abandoned_case(int slice, bit early, bit [29:0] first_page, bit [29:0] second_page);
    bit [31:0] arm;
    string name;
    arm = 32'(1 | (slice << 4));
    name = $sformatf("setup phase abandoned at the %s pclk edge of the APB reset, slice %0d", early ? "first" : "third",
                     slice);
    write_reg(REG_INJ_CTRL, 0);
    while (apb_busy)
      wait (!apb_busy);
    apb_busy = 1;
    requester_synchronized = 1;
    @(posedge pclk);
    if (early) begin
      #0.1;
      apb_sel = 1;
      apb_enable = 0;
      apb_write = 1;
      apb_addr = REG_INJ_CTRL;
      apb_wdata = arm;
      #2.4;
      presetn = 0;
      @(posedge pclk);
    end else begin
      #2.5;
      presetn = 0;
      repeat (2) @(posedge pclk);
      #0.1;
      apb_sel = 1;
      apb_enable = 0;
      apb_write = 1;
      apb_addr = REG_INJ_CTRL;
      apb_wdata = arm;
      @(posedge pclk);
    end
    #0.1;
    apb_sel = 0;
    requester_synchronized = 0;
    apb_busy = 0;

    // the fill of P is written while the APB side is held in reset
    #20.0;
    send_fill(first_page, owner_of(first_page), 24'h00_0010);
    wait_edges(FILL_WINDOW);
    presetn = 1;
    while (prst_int || prst_sync2 || prst_sync1)
      @(posedge pclk);

    // the repeated write arms once
    write_reg(REG_INJ_CTRL, arm);
    send_fill(second_page, owner_of(second_page), 24'h00_0020, 0, 1);
    wait_quiet();
    wait_edges(FILL_WINDOW);
    check_on(0, first_page, owner_of(first_page));
    check_on(1, second_page, owner_of(second_page));
    wait_quiet();
    expect_code(first_page, CODE_ALLOW, 0, {name, ": fill written during the reset"});
    expect_code(second_page, CODE_ALLOW, 1, {name, ": fill after the repeated write"});
    expect_reg(REG_INJ_CTRL, 32'(slice << 4), 32'h31, {name, ": injection taken"});
  endtask

  task automatic setup_abandoned();
    bit [29:0] first_pages[4];
    bit [29:0] second_pages[4];
    for (int s = 0; s < 4; s++) begin
      first_pages[s] = make_page(s, 20, 16'h0920 + s);
      second_pages[s] = make_page(s, 21, 16'h0928 + s);
    end
    install('{first_pages[0], first_pages[1], first_pages[2], first_pages[3], second_pages[0], second_pages[1],
              second_pages[2], second_pages[3]});
    write_reg(REG_INJ_MASK_LO, 32'h0000_0200);
    write_reg(REG_INJ_MASK_HI, 32'h0);
    for (int s = 0; s < 4; s++) begin
      setup_abandoned_case(s, 0, first_pages[s], second_pages[s]);
      setup_abandoned_case(s, 1, first_pages[s], second_pages[s]);
    end
  endtask

  // a STATUS read abandoned at an APB reset that takes effect at each pclk edge of
  // the read in turn, so that at one of them the core's answer arrives. the read
  // data monitor requires the earlier ID or zero in the first cycle of the reset
  task automatic read_abandoned();
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    int abandoned;
    abandoned = 0;
    for (int lead = 2; lead <= 8; lead++) begin
      read_reg(REG_ID, data);
      @(posedge pclk);
      fork
        apb_access(0, REG_STATUS, 0, data, error, done, core_reset_seen, 1);
        begin
          #(5.0 * lead - 7.5);
          pulse_apb(20.1);
        end
      join
      if (!done)
        abandoned++;
      while (prst_int || prst_sync2 || prst_sync1 || !presetn)
        @(posedge pclk);
    end
    if (abandoned == 0)
      fail("no STATUS read was abandoned at an APB reset");
    $display("reads abandoned at an APB reset: %0d of 7", abandoned);
  endtask

  // a transfer refused because the core is in reset, set up at R + offset, where R
  // is the pclk edge at which the APB reset takes effect. the requester has its own
  // synchronizer and drops the transfer at R. the last completion read ID without
  // error, so a completion at R shows on apb_slverr and apb_rdata
  int refused_outcomes[4][3];

  task automatic refused_setup_case(int offset, real fall_phase, bit write);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    bit [11:0] addr;
    bit ready_at[int];
    bit slverr_at[int];
    bit [31:0] rdata_at[int];
    int e;
    int reset_at;
    int setup_at;
    int completed;
    int stage;
    realtime at;
    string direction;
    string name;

    addr = write ? REG_INJ_MASK_LO : REG_ID;
    direction = "read";
    if (write)
      direction = "write";
    name = $sformatf("refused %s set up at R%0s%0d, presetn falling %0.1f ns after a pclk edge", direction,
                     offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, fall_phase);
    read_reg(REG_ID, data);

    // core held in reset
    at = $realtime + 1.3;
    while (near_clock_edge(at))
      at += 0.05;
    #(at - $realtime);
    rst_n = 0;
    while (!core_int_p)
      @(posedge pclk);

    while (apb_busy)
      wait (!apb_busy);
    apb_busy = 1;
    requester_synchronized = 1;
    @(posedge pclk);
    #0.1;
    e = pedge;
    reset_at = e + 4;
    setup_at = reset_at + offset;
    completed = 0;
    stage = 0;
    fork
      begin
        @(posedge pclk);
        #(fall_phase);
        presetn = 0;
        #20.1;
        presetn = 1;
      end
    join_none

    // requester just after edge e, samples indexed by the edge that takes them
    forever begin
      if (stage == 2 && ready_at[e]) begin
        completed = e;
        stage = 3;
      end else if (stage == 2 && e == reset_at) begin
        stage = 3;
      end else if (stage == 1) begin
        stage = e == reset_at ? 3 : 2;
      end
      if (e == setup_at - 1) begin
        apb_sel = 1;
        apb_enable = 0;
        apb_write = write;
        apb_addr = addr;
        apb_wdata = 32'hC3A5_0F96;
        stage = 1;
      end
      apb_enable = stage == 2;
      if (stage == 3)
        apb_sel = 0;
      if (e == reset_at + 3)
        break;
      @(negedge pclk);
      ready_at[e + 1] = apb_ready;
      slverr_at[e + 1] = apb_slverr;
      rdata_at[e + 1] = apb_rdata;
      @(posedge pclk);
      #0.1;
      e++;
    end
    apb_sel = 0;
    apb_enable = 0;
    requester_synchronized = 0;
    apb_busy = 0;

    if (completed != 0 && (!slverr_at[completed] || rdata_at[completed] != 0))
      fail($sformatf("%s: completed at R%0d with apb_slverr %0d and apb_rdata %08h, expected apb_slverr and zero", name,
                     completed - reset_at, slverr_at[completed], rdata_at[completed]));
    if (slverr_at[reset_at + 1] != slverr_at[reset_at] || rdata_at[reset_at + 1] != rdata_at[reset_at])
      fail($sformatf("%s: apb_slverr %0d and apb_rdata %08h at R+1 after %0d and %08h at R, both must be held", name,
                     slverr_at[reset_at + 1], rdata_at[reset_at + 1], slverr_at[reset_at], rdata_at[reset_at]));
    refused_outcomes[offset + 3][completed == 0 ? 2 : completed == reset_at ? 1 : 0]++;

    // abandoned transfer started again
    while (prst_int || prst_sync2 || prst_sync1 || !presetn)
      @(posedge pclk);
    if (completed == 0) begin
      apb_access(write, addr, 32'hC3A5_0F96, data, error, done, core_reset_seen, 1);
      if (!done || !error || data != 0)
        fail($sformatf("%s: the transfer started again after the reset gave done %0d, apb_slverr %0d, apb_rdata %08h",
                       name, done, error, data));
    end

    at = $realtime + 1.3;
    while (near_clock_edge(at))
      at += 0.05;
    #(at - $realtime);
    rst_n = 1;
    wait_ready();
    wait_quiet();
  endtask

  task automatic refused_setup_sweep();
    real phases[3];
    phases = '{0.4, 2.5, 4.6};
    foreach (refused_outcomes[i, j])
      refused_outcomes[i][j] = 0;
    for (int offset = -3; offset <= 0; offset++)
      foreach (phases[k])
        for (int write = 0; write < 2; write++)
          refused_setup_case(offset, phases[k], write[0]);
    for (int offset = -3; offset <= 0; offset++)
      $display("refused transfer set up at R%0s%0d: %0d completed before R, %0d at R, %0d abandoned", offset < 0 ? "-" : "+",
               offset < 0 ? -offset : offset, refused_outcomes[offset + 3][0], refused_outcomes[offset + 3][1],
               refused_outcomes[offset + 3][2]);
  endtask

  // both reset pins fall together while a read waits for its completion
  int both_outcomes[4];
  int both_phase_hits[int];

  task automatic both_resets_case(real offset_ns, int transfer_edges, output bit hit);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    bit [31:0] after_value;
    bit after_error;
    bit after_done;
    bit after_seen;
    realtime setup_time;
    realtime fall_time;
    realtime seen_time;
    string name;
    int failures_before;

    // the last read leaves apb_slverr low and apb_rdata nonzero
    read_reg(REG_STATUS, data);
    @(posedge pclk);
    setup_time = $realtime + 5.0;
    fall_time = setup_time + offset_ns;
    while (near_clock_edge(fall_time) || near_clock_edge(fall_time + 20.1))
      fall_time += 0.05;
    name = $sformatf("both resets %0.2f ns after the setup edge", fall_time - setup_time);

    // the APB side sees the core in reset at the second pclk edge after the fall
    seen_time = setup_time + 5.0 * ($floor((fall_time - setup_time) / 5.0) + 2.0);
    hit = fall_time > setup_time && seen_time <= setup_time + 5.0 * transfer_edges;
    failures_before = failures;
    fork
      apb_access(0, REG_STATUS, 0, data, error, done, core_reset_seen, 1);
      begin
        #(fall_time - $realtime);
        fork
          pulse_core(20.1);
          pulse_apb(20.1);
        join
      end
    join

    // first cycle after both domains have left their resets
    forever begin
      @(posedge pclk);
      #0.2;
      if (!(prst_int || prst_sync2 || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n))
        break;
    end
    apb_access(0, REG_STATUS, 0, after_value, after_error, after_done, after_seen, 1);
    if (!after_done || after_error)
      fail($sformatf("%s: first read after the resets done %0d slverr %0d", name, after_done, after_error));
    if (done && error && !core_reset_seen)
      fail({name, ": slverr before the APB side saw the core in reset"});
    both_outcomes[{done, error}]++;
    if (failures != failures_before)
      note({name, ": failed"});
    wait_ready();
    wait_quiet();
  endtask

  // with the synchronizers bypassed and the core held in reset, presetn rises
  // and a read is set up at the first, second or third pclk edge after the rise
  int release_errors;

  task automatic test_mode_release_case(real rise_phase_ns, int setup_edge);
    bit [31:0] data;
    bit error;
    bit done;
    bit core_reset_seen;
    string name;
    int failures_before;

    name = $sformatf("test mode, presetn rise %0.2f ns after a pclk edge, setup at edge %0d", rise_phase_ns,
                     setup_edge);

    // an access in the core reset leaves apb_slverr high for the APB reset to clear
    apb_access(0, REG_STATUS, 0, data, error, done, core_reset_seen);
    if (!done || !error)
      fail($sformatf("%s: read in the core reset before the APB reset done %0d slverr %0d", name, done, error));
    @(posedge pclk);
    #0.2;
    failures_before = failures;
    fork
      pulse_apb(24.8 + rise_phase_ns);
      begin
        @(posedge presetn);
        #0.05;
        repeat (setup_edge - 1) @(posedge pclk);
        apb_access(0, REG_STATUS, 0, data, error, done, core_reset_seen, 1);
      end
    join
    if (!done || !error)
      fail($sformatf("%s: read while the core is in reset done %0d slverr %0d", name, done, error));
    else
      release_errors++;
    if (failures != failures_before)
      note({name, ": failed"});
  endtask

  task automatic test_apb_slverr();
    bit [31:0] data;
    bit hit;
    int pclk_edges;
    int length;
    int hits;
    int phase;
    int cases;

    expect_reg(REG_ID, ID_VALUE, '1, "identifier");

    // length of an undisturbed read in pclk edges
    pclk_edges = NEVER;
    for (int k = 0; k < 6; k++) begin
      read_reg(REG_STATUS, data);
      length = int'($floor((apb_done_time - apb_setup_time) / 5.0 + 0.5));
      if (length < pclk_edges)
        pclk_edges = length;
      repeat (k + 1) @(posedge pclk);
    end

    // in functional mode the fall moves over the read in steps of 5/12 ns, so
    // every pclk phase is taken in each cycle while the clk phase drifts
    hits = 0;
    cases = 0;
    both_outcomes = '{default: 0};
    for (int cycle = -1; cycle <= pclk_edges; cycle++)
      for (phase = 0; phase < 12; phase++) begin
        both_resets_case(5.0 * cycle + 0.2 + 5.0 * phase / 12.0, pclk_edges, hit);
        cases++;
        if (hit) begin
          hits++;
          both_phase_hits[phase]++;
        end
      end
    for (phase = 0; phase < 12; phase++)
      if (!both_phase_hits.exists(phase))
        fail($sformatf("no pair of resets at phase %0d reached a read before its completion", phase));
    $display("both resets: %0d cases, %0d seen by the APB side before the completion, %0d abandoned, %0d completed, %0d with slverr",
             cases, hits, both_outcomes[0] + both_outcomes[1], both_outcomes[2], both_outcomes[3]);

    // test mode with the core held in reset
    test_mode = 1;
    wait_edges(4);
    rst_n = 0;
    release_errors = 0;
    cases = 0;
    for (int setup_edge = 1; setup_edge <= 3; setup_edge++)
      for (phase = 0; phase < 12; phase++) begin
        test_mode_release_case(0.3 + 0.4 * phase, setup_edge);
        cases++;
      end
    rst_n = 1;
    wait_ready();
    wait_quiet();
    expect_reg(REG_ID, ID_VALUE, '1, "identifier after the core reset in test mode");
    test_mode = 0;
    wait_edges(4);
    expect_reg(REG_ID, ID_VALUE, '1, "identifier after test mode");
    $display("presetn released in test mode: %0d cases, %0d reads completed with slverr", cases, release_errors);
  endtask

  task automatic random_setup();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++)
        pool.push_back(make_page(s, 8 + s * 16 + k, 16'h0200 + s * 16 + k));
      for (int k = 0; k < 6; k++)
        pool.push_back(make_page(s, 100 + s, 16'h0300 + s * 16 + k));
    end
    gen_mode = 1;
    gen_percent = 60;
    wrong_key_percent = 10;
    commit_delay_min = 1;
    commit_delay_max = 30;
    miss_ready_percent = 70;
    fill_delay_min = 2;
    fill_delay_max = 40;
    grant_percent = 40;
    for (int c = 0; c < CLUSTERS; c++) begin
      clusters[c].ready_percent = 60 + random_range(0, 40);
      clusters[c].purge_min = 1;
      clusters[c].purge_max = random_range(2, 40);
      clusters[c].flush_min = 0;
      clusters[c].flush_max = random_range(0, 4);
    end
  endtask

  task automatic test_reset_random();
    int kind;
    string label;
    real skew;
    command_t command;
    random_setup();
    apb_background = 1;
    fork
      apb_reader();
    join_none
    for (int round = 0; round < 5; round++) begin
      wait_edges(random_range(200, 500));
      command = make_command(OP_REASSIGN, pool[random_range(0, pool.size() - 1)], 10'(random_range(1, 1023)));
      send_command(command);
      wait_edges(random_range(20, 300));
      kind = random_range(0, 2);
      skew = real'(random_range(-12000, 12000)) / 1000.0;
      label = kind == 0 ? "APB" : kind == 1 ? "core" : "both";
      $display("reset round %0d: %s, skew %0.3f ns", round, label, skew);
      fork
        if (kind != 1) begin
          if (skew > 0)
            #(skew);
          pulse_apb(20.05 + real'(random_range(0, 3000)) / 1000.0);
        end
        if (kind != 0) begin
          if (skew < 0)
            #(-skew);
          pulse_core(20.05 + real'(random_range(0, 3000)) / 1000.0);
        end
      join
      if (kind != 0)
        wait_ready();
    end
    wait_edges(300);
    gen_mode = 0;
    apb_background = 0;
    wait_quiet(30000);
    check_counters("reset_random");
  endtask

  // directed reset cases, one line each in a case file
  class reset_case_t;
    string group;
    string reset;
    int fall_ps;
    int length_ps;
    int skew_ps;
    string traffic;
  endclass

  reset_case_t reset_cases[$];
  int core_cycle_hits[int];
  int apb_cycle_hits[int];
  int both_cycle_hits[int];
  realtime core_rise_time;

  task automatic read_reset_cases(string path);
    int file;
    int fields;
    string line;
    string group;
    string reset;
    string traffic;
    int fall_ps;
    int length_ps;
    int skew_ps;
    reset_case_t entry;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the reset cases in %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      group = "";
      fields = $sscanf(line, "%s %s %d %d %d %s", group, reset, fall_ps, length_ps, skew_ps, traffic);
      if (fields <= 0 || group.len() == 0 || group.substr(0, 0) == "#")
        continue;
      if (fields != 6 || !(group == "traffic" || group == "release" || group == "minimum" || group == "transfer") ||
          !(reset == "core" || reset == "apb" || reset == "both") ||
          !(traffic == "quiet" || traffic == "checks" || traffic == "full") || length_ps < 20000) begin
        fail($sformatf("reset case line not understood: %s", line));
        continue;
      end
      entry = new;
      entry.group = group;
      entry.reset = reset;
      entry.fall_ps = fall_ps;
      entry.length_ps = length_ps;
      entry.skew_ps = reset == "both" ? skew_ps : 0;
      entry.traffic = traffic;
      reset_cases.push_back(entry);
    end
    $fclose(file);
    if (reset_cases.size() == 0)
      fail($sformatf("no reset cases in %s", path));
  endtask

  // a pin edge within 30 ps of a clock edge would race the synchronizer models
  function automatic bit near_clock_edge(realtime at);
    realtime phase;
    phase = at - core_edge_time;
    phase = phase - core_period * $floor(phase / core_period);
    if (phase < 0.03 || phase > core_period - 0.03)
      return 1;
    phase = at - pclk_edge_time;
    phase = phase - 5.0 * $floor(phase / 5.0);
    return phase < 0.03 || phase > 4.97;
  endfunction

  task automatic case_pins(reset_case_t entry, real core_at, real apb_at);
    real length;
    length = entry.length_ps / 1000.0;
    fork
      if (entry.reset != "apb") begin
        #(core_at);
        pulse_core(length);
        core_rise_time = $realtime;
      end
      if (entry.reset != "core") begin
        #(apb_at);
        pulse_apb(length);
      end
    join
  endtask

  task automatic reset_case(int index, reset_case_t entry);
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] after_value;
    bit error;
    bit done;
    bit core_reset_seen;
    bit after_error;
    bit after_done;
    bit after_seen;
    bit refused;
    bit core_pulse;
    bit apb_pulse;
    int lead;
    int waited;
    int resets_before;
    int apb_resets_before;
    int core_cycle;
    int apb_cycle;
    real core_at;
    real apb_at;
    real first_at;
    realtime setup_time;
    realtime fall_time;
    string name;
    command_t command;

    core_pulse = entry.reset != "apb";
    apb_pulse = entry.reset != "core";
    name = $sformatf("reset case %0d (%s, %s at %0d ps)", index, entry.group, entry.reset, entry.fall_ps);
    value = 32'hA5C3_0000 ^ 32'(index * 32'h0001_0101);
    write_reg(REG_INJ_MASK_LO, value);

    // traffic in flight when the reset falls
    if (entry.traffic == "full") begin
      set_clusters(90, 20, 40, 0, 1);
      command = make_command(OP_REASSIGN, make_page(index % 4, 120 + index % 64, 16'h0D00 + index),
                             10'(random_range(1, 1023)));
      send_command(command);
      waited = 0;
      while (waited < 2000 && (engine_active == null || engine_active.requested == 0)) begin
        wait_edges(1);
        waited++;
      end
      if (engine_active == null || engine_active.requested == 0)
        fail({name, ": the reassignment did not start its passes"});
    end
    if (entry.traffic != "quiet")
      gen_mode = 1;
    if (core_pulse) begin
      burst_page = pool[index % pool.size()];
      burst_after_reset = 1;
    end

    // the last read leaves nonzero data that an APB reset must clear
    read_reg(REG_ID, data);

    // pin edges placed against the setup edge of one write
    core_at = entry.fall_ps / 1000.0;
    apb_at = (entry.reset == "both" ? entry.fall_ps + entry.skew_ps : entry.fall_ps) / 1000.0;
    first_at = core_pulse && (!apb_pulse || core_at < apb_at) ? core_at : apb_at;
    lead = 2;
    while (lead * 5.0 + first_at < 1.0)
      lead++;
    resets_before = resets_seen;
    apb_resets_before = apb_resets_seen;
    @(posedge pclk);
    setup_time = $realtime + lead * 5.0;

    // rst_n falls a whole number of clk periods from the first clk edge after
    // the setup edge, plus 0.3 ns, so that a sweep in steps of one period
    // moves the reset by exactly one clk edge of the transfer
    if (core_pulse) begin
      fall_time = core_edge_time + core_period * ($floor((setup_time - core_edge_time) / core_period) + 1.0);
      fall_time += core_period * $floor(core_at / core_period + 0.5) + 0.3;
      apb_at += fall_time - setup_time - core_at;
      core_at = fall_time - setup_time;
    end
    first_at = setup_time - $realtime + (core_pulse && (!apb_pulse || core_at < apb_at) ? core_at : apb_at);
    while ((core_pulse && (near_clock_edge(setup_time + core_at) ||
                           near_clock_edge(setup_time + core_at + entry.length_ps / 1000.0))) ||
           (apb_pulse && (near_clock_edge(setup_time + apb_at) ||
                          near_clock_edge(setup_time + apb_at + entry.length_ps / 1000.0)))) begin
      core_at += 0.05;
      apb_at += 0.05;
      first_at += 0.05;
    end
    fork
      begin
        repeat (lead - 1) @(posedge pclk);
        apb_access(1, REG_INJ_MASK_LO, ~value, data, error, done, core_reset_seen, 1);
      end
      begin
        repeat (lead - 1) @(posedge pclk);
        #0.2;
        refused = core_int_p && !prst_int;
      end
      begin
        #(first_at);
        case_pins(entry, core_at + setup_time - $realtime, apb_at + setup_time - $realtime);
      end
    join

    // first cycle after both domains have left their resets
    forever begin
      @(posedge pclk);
      #0.2;
      if (!(prst_int || prst_sync2 || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n))
        break;
    end
    apb_access(0, REG_INJ_MASK_LO, 0, after_value, after_error, after_done, after_seen, 1);

    // outcome of the write
    if (refused && done && !error)
      fail({name, ": write set up while the APB side saw the core in reset completed without slverr"});
    if (refused && !apb_pulse && !done)
      fail({name, ": write set up while the APB side saw the core in reset did not complete"});
    if (!apb_pulse && !done)
      fail({name, ": write abandoned without an APB reset"});
    if (done && error && !core_pulse)
      fail({name, ": slverr without a core reset"});
    if (!after_done || after_error)
      fail($sformatf("%s: read in the first cycle after the reset done %0d slverr %0d", name, after_done,
                     after_error));
    if (core_pulse) begin
      expected = done && !error && setup_time > core_rise_time ? ~value : 32'd0;
      if (after_done && !after_error && after_value != expected)
        fail($sformatf("%s: INJ_MASK_LO %08h after the reset, expected %08h", name, after_value, expected));
    end else if (after_done && !after_error) begin
      if (done && !error && after_value != ~value)
        fail($sformatf("%s: write completed but INJ_MASK_LO holds %08h", name, after_value));
      if (after_value != value && after_value != ~value)
        fail($sformatf("%s: INJ_MASK_LO %08h, neither %08h nor %08h", name, after_value, value, ~value));
    end

    // cycle of the transfer in which each reset took effect
    core_cycle = -99;
    apb_cycle = -99;
    if (core_pulse) begin
      if (resets_seen == resets_before)
        fail({name, ": the core reset did not take effect"});
      else
        core_cycle = int'($ceil((reset_time - setup_time) / core_period - 0.01));
    end
    if (apb_pulse) begin
      if (apb_resets_seen == apb_resets_before)
        fail({name, ": the APB reset did not take effect"});
      else
        apb_cycle = int'($floor((apb_reset_time - setup_time) / 5.0 + 0.5));
    end
    if (entry.group == "transfer") begin
      if (entry.reset == "core")
        core_cycle_hits[core_cycle]++;
      else if (entry.reset == "apb")
        apb_cycle_hits[apb_cycle]++;
      else
        both_cycle_hits[apb_cycle]++;
    end
    $display("reset case %0d: %s %s fall %0d ps length %0d ps skew %0d ps %s: clk cycle %0d, pclk cycle %0d, write done %0d slverr %0d, then %08h",
             index, entry.group, entry.reset, entry.fall_ps, entry.length_ps, entry.skew_ps, entry.traffic,
             core_cycle, apb_cycle, done, error, after_value);

    // back to rest before the next case
    gen_mode = 0;
    if (core_pulse)
      wait_ready();
    wait_quiet();
    burst_after_reset = 0;
    set_clusters(100, 2, 6, 0, 1);
    if (core_pulse)
      expect_reg(REG_STATUS, 32'h1, 32'h7, {name, ": status after the resume"});
  endtask

  task automatic test_reset_cases();
    string path;
    bit [29:0] pages[$];
    bit [31:0] data;
    int core_edges;
    int pclk_edges;
    int length;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/reset_cases.txt";
    read_reset_cases(path);
    for (int k = 0; k < 8; k++)
      pages.push_back(make_page(k % 4, 40 + k, 16'h0C00 + k));
    fill_delay_min = 1;
    fill_delay_max = 6;
    grant_percent = 100;
    install(pages);
    pool = pages;
    gen_percent = 40;
    wrong_key_percent = 10;
    commit_delay_min = 1;
    commit_delay_max = 12;
    clear_counters();

    // length of an undisturbed transfer, in edges of each clock
    core_edges = NEVER;
    pclk_edges = NEVER;
    for (int k = 0; k < 6; k++) begin
      read_reg(REG_ID, data);
      length = int'($ceil((apb_done_time - apb_setup_time) / core_period - 0.01));
      if (length < core_edges)
        core_edges = length;
      length = int'($floor((apb_done_time - apb_setup_time) / 5.0 + 0.5));
      if (length < pclk_edges)
        pclk_edges = length;
      repeat (k + 1) @(posedge pclk);
    end
    $display("transfer without a reset: %0d clk edges, %0d pclk edges from setup to completion", core_edges,
             pclk_edges);

    foreach (reset_cases[i])
      reset_case(i, reset_cases[i]);

    // a reset took effect in every cycle of the transfer
    for (int k = 0; k <= core_edges; k++)
      if (!core_cycle_hits.exists(k))
        fail($sformatf("no core reset took effect at clk edge %0d of an APB transfer", k));
    for (int k = 1; k <= pclk_edges; k++) begin
      if (!apb_cycle_hits.exists(k))
        fail($sformatf("no APB reset took effect at pclk edge %0d of an APB transfer", k));
      if (!both_cycle_hits.exists(k))
        fail($sformatf("no pair of resets took effect at pclk edge %0d of an APB transfer", k));
    end
    $display("reset cases: %0d run, core resets at clk edges 0 to %0d and APB resets at pclk edges 1 to %0d of a transfer",
             reset_cases.size(), core_edges, pclk_edges);
    check_counters("reset_cases");
  endtask

  task automatic test_backpressure();
    bit [29:0] pages[$];
    bit [29:0] misses[$];
    int outstanding;
    int waited;
    bit [31:0] data;
    for (int k = 0; k < 16; k++)
      pages.push_back(make_page(k % 4, 230 + k, 16'h0A00 + k));
    fill_delay_min = 1;
    fill_delay_max = 4;
    grant_percent = 100;
    install(pages);
    pool = pages;
    clear_counters();

    // miss port held off: the slice runs out of MSHR entries
    miss_ready_percent = 0;
    for (int k = 0; k < 12; k++)
      misses.push_back(make_page(2, 10 + k, 16'h0A40 + k));
    foreach (misses[i])
      check_on(i % 4, misses[i], owner_of(misses[i]));
    wait_verdicts();
    expect_code(misses[11], CODE_MISS, MISS_FULL, "MSHR full under a held miss port");
    wait_edges(200);
    miss_ready_percent = 30;
    wait_quiet();
    miss_ready_percent = 100;
    wait_edges(FILL_WINDOW);
    install(misses);

    // fabric held off during a reassignment while other traffic runs
    set_clusters(0, 1, 4, 0, 1);
    gen_mode = 1;
    gen_percent = 50;
    wrong_key_percent = 5;
    commit_delay_min = 1;
    commit_delay_max = 10;
    reassign(pages[3], 10'h321, 0, 0);
    wait_edges(100);
    engine_read(REG_STATUS);
    engine_read(REG_ENGINE);
    engine_read(REG_ENGINE);
    wait_edges(100);
    if (engine_active == null)
      fail("reassignment finished with every cluster refusing requests");
    set_clusters(100, 1, 4, 0, 1);

    // and again while a line flush is offered
    waited = 0;
    while (waited < 400 && !(fab_req_valid != 0 && !fab_req_data[36])) begin
      wait_edges(1);
      waited++;
    end
    set_clusters(0, 1, 4, 0, 1);
    engine_read(REG_ENGINE);
    engine_read(REG_STATUS);
    engine_read(REG_ENGINE);
    if (engine_reads[7] + engine_reads[8] == 0 || engine_reads[4] + engine_reads[5] == 0)
      fail("register reads missed the purge and flush states held by the clusters");
    set_clusters(100, 1, 4, 0, 1);
    wait_edges(400);
    gen_mode = 0;
    wait_quiet();
    pool.delete(3);

    // commits held: the scoreboard fills, every port drops ready, nothing is lost
    commit_hold = 1;
    gen_mode = 1;
    gen_percent = 100;
    wrong_key_percent = 0;
    wait_edges(300);
    outstanding = 0;
    foreach (ports[p])
      outstanding += ports[p].committing.size() + ports[p].waiting.size();
    if (chk_ready[0] || chk_ready[1] || chk_ready[2] || chk_ready[3])
      fail($sformatf("ports still ready with %0d writes uncommitted", outstanding));
    if (outstanding > 48 || outstanding < 24)
      fail($sformatf("%0d checks outstanding when the ports stalled", outstanding));
    read_reg(REG_SB_OCCUPANCY, data);
    if (data[7:0] != outstanding)
      fail($sformatf("SB_OCCUPANCY %0d with %0d checks outstanding", data[7:0], outstanding));
    $display("scoreboard stalled with %0d checks outstanding", outstanding);
    commit_hold = 0;
    release_all_holds();
    wait_edges(200);
    gen_mode = 0;
    wait_quiet();
    expect_reg(REG_SB_OCCUPANCY, 0, 32'hFF, "scoreboard drained");

    // fills back to back
    for (int k = 0; k < 40; k++)
      send_fill(pages[k % 12], owner_of(pages[k % 12]), 24'(1 << (k % 24)));
    wait_quiet();
    check_counters("backpressure");
  endtask

  initial begin : main
    int watchdog_edges;
    chk_valid = '{default: 0};
    chk_data = '{default: 0};
    cmt_valid = '{default: 0};
    cmt_tag = '{default: 0};
    fab_req_ready = '1;
    fab_ack = '1;
    cmd_valid = 0;
    cmd_data = 0;
    miss_ready = 0;
    fill_valid = 0;
    fill_data = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = 0;
    apb_wdata = 0;
    rst_n = 0;
    presetn = 0;
    test_mode = 0;
    judged = 0;
    rst_sync1 = 0;
    rst_sync2 = 0;
    rst_held = 0;
    rst_int = 0;
    rst_int_prev = 0;
    rst_pin_before = 0;
    init_until = 0;
    ready_deadline = -1;
    ready_risen = 0;
    reset_edge = 0;
    resets_seen = 0;
    checks_lost = 0;
    sp_waits_commits = 0;
    gen_mode = 0;
    gen_percent = 0;
    wrong_key_percent = 0;
    miss_ready_percent = 100;
    workload_start = 0;
    fill_offered = null;
    fill_hold = 0;
    miss_offered_before = 0;
    miss_data_before = 0;
    command_offered = null;
    command_open = null;
    command_serial = 1;
    apb_judged = 0;
    prst_sync1 = 0;
    prst_sync2 = 0;
    prst_held = 0;
    prst_int = 0;
    prst_int_prev = 0;
    core_sync1_p = 0;
    core_int_p = 0;
    pedge = 0;
    apb_busy = 0;
    requester_synchronized = 0;
    apb_background = 0;
    burst_after_reset = 0;
    burst_page = 0;
    core_edge_time = 0;
    core_period = 0;
    apb_result_judged = 0;
    apb_reset_before = 0;
    apb_rdata_held = 0;
    apb_slverr_held = 0;
    apb_ready_before = 0;
    apb_completions = 0;
    apb_setup_edge = 0;
    apb_done_edge = 0;
    apb_setup_time = 0;
    apb_done_time = 0;
    apb_reset_time = 0;
    apb_resets_seen = 0;
    pclk_edge_time = 0;
    reset_time = 0;
    core_rise_time = 0;
    engine_seen = '{default: '0};
    engine_last_kind = 0;
    engine_reads = '{default: 0};
    status_busy_reads = 0;
    engine_watch = 0;
    engine_reading = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_init(seed);
    if (!$value$plusargs("trace_page=%h", trace_page))
      trace_page = -1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // power-up reset of both domains
    #41.3;
    presetn = 1;
    #3.1;
    rst_n = 1;
    wait_ready();
    wait_quiet();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "ecc": test_ecc();
      "rearm_sweep": rearm_sweep();
      "reassign": test_reassign();
      "reassign_fills": reassign_under_fills();
      "fills": test_fills();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "setup_abandoned": setup_abandoned();
      "read_abandoned": read_abandoned();
      "reset_random": test_reset_random();
      "reset_cases": test_reset_cases();
      "backpressure": test_backpressure();
      "apb_slverr": test_apb_slverr();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    finish_run();
  end

  task automatic finish_run();
    $display("checks accepted %0d, verdicts %0d (allowed %0d, denied %0d, missed %0d), misses %0d, fills %0d",
             total_accepted, total_verdicts, total_allowed, total_denied, total_missed, total_misses, total_fills);
    if (test_name == "workload" || test_name == "random" || test_name == "reset_random")
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          if (pair_count[p][s] == 0)
            fail($sformatf("port %0d never reached slice %0d", p, s));
    foreach (ports[p])
      if (ports[p].waiting.size() > 0)
        fail($sformatf("port %0d ends with %0d checks without a verdict", p, ports[p].waiting.size()));
    if (misses_owed() > 0)
      fail($sformatf("%0d allocated MSHR entries never sent a miss request", misses_owed()));
    if (apb_completions == 0)
      fail("no APB completion was seen, so apb_rdata and apb_slverr went unchecked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // watchdog
  initial begin : watchdog
    int limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "apb_reset": limit_ns = 40000;
      "reassign": limit_ns = 60000;
      "ecc": limit_ns = 40000;
      "apb_slverr": limit_ns = 60000;
      "reset_cases": limit_ns = 60000;
      default: limit_ns = 30000;
    endcase
    #(limit_ns * 1.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
