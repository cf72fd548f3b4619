module rmt_slice #(
  parameter int SLICE = 0,
  parameter int SBW   = 6
) (
  // clock, reset and scan
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  // check request from the crossbar, loaded at E1
  output logic           slot_free,
  input  logic           rq_valid,
  input  logic [1:0]     rq_port,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [29:0]    rq_page,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]     rq_key,
  input  logic [7:0]     rq_tag,
  input  logic [SBW-1:0] rq_entry,

  // verdict to the crossbar, E4 register
  output logic           v_valid,
  output logic [1:0]     v_port,
  output logic [1:0]     v_code,
  output logic [1:0]     v_reason,
  output logic [7:0]     v_tag,
  output logic [SBW-1:0] v_entry,

  // fill from the walker interface
  input  logic           fill_valid,
  output logic           fill_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [29:0]    fill_page,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]     fill_key,
  input  logic [23:0]    fill_sharers,
  input  logic           fill_joined,

  // unsent miss to the walker interface
  output logic           mshr_valid,
  output logic [29:0]    mshr_page,
  output logic [9:0]     mshr_key,
  input  logic           mshr_take,

  // reassignment engine
  input  logic           blk_set,
  input  logic [29:0]    blk_page,
  input  logic           eng_rd_req,
  output logic           eng_rd_ack,
  output logic           eng_rd_done,
  output logic           eng_present,
  output logic           eng_uncorrectable,
  output logic [23:0]    eng_sharers,
  input  logic           eng_wr_req,
  input  logic [9:0]     eng_wr_key,
  input  logic [23:0]    eng_wr_sharers,
  output logic           eng_wr_ack,
  input  logic           eng_wr_allowed,
  output logic           eng_wr_done,
  output logic           eng_wr_cancel,
  output logic           join_valid,
  output logic [23:0]    join_sharers,

  // lock and initialization
  input  logic           locked,
  output logic           init_done,

  // error injection
  input  logic           inj_arm,
  input  logic [63:0]    inj_mask,
  output logic           inj_take,

  // events for counters
  output logic [3:0]     ecc_corrected,
  output logic [3:0]     ecc_uncorrectable,
  output logic [7:0]     ecc_set,
  output logic [7:0]     ecc_syndrome,
  output logic           dropped_fill
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_CHECK,
    OP_INIT,
    OP_WRITE,
    OP_ENGINE_READ,
    OP_ENGINE_RMW,
    OP_FILL
  } op_t;

  localparam logic [1:0] CODE_ALLOW = 2'b01;
  localparam logic [1:0] CODE_DENY  = 2'b10;
  localparam logic [1:0] CODE_MISS  = 2'b11;

  localparam logic [1:0] DENY_KEY      = 2'b00;
  localparam logic [1:0] DENY_REASSIGN = 2'b01;
  localparam logic [1:0] DENY_LOCKED   = 2'b10;

  localparam logic [1:0] MISS_ALLOCATED = 2'b00;
  localparam logic [1:0] MISS_EXISTS    = 2'b01;
  localparam logic [1:0] MISS_FULL      = 2'b10;

  localparam int MSHR_DEPTH = 8;

  // operation in each stage
  op_t e1_op;
  op_t e2_op;
  op_t e3_op;
  logic init_done_next;

  // block copy
  logic        block_valid;
  logic [29:2] block_page;

  // held fill and the read-modify-write in flight
  logic        pending_valid;
  logic [29:2] pending_page;
  logic [9:0]  pending_key;
  logic [23:0] pending_sharers;
  logic        pending_joined;
  logic        rmw_busy;
  logic        rmw_engine;
  logic [29:2] rmw_page;
  logic [9:0]  rmw_key;
  logic [23:0] rmw_sharers;
  logic        rmw_joined;
  logic [3:0]  rmw_way;
  logic        rmw_merge;
  logic [53:20] rmw_base;
  logic [55:0] rmw_word;

  // miss status holding registers
  logic [MSHR_DEPTH-1:0] mshr_entry_valid;
  logic [MSHR_DEPTH-1:0] mshr_entry_sent;
  logic [MSHR_DEPTH-1:0] mshr_entry_stale;
  // Register arrays are packed throughout: synthesis turned an unpacked one into a memory and
  // merged its words, so that its flip-flops no longer carried the RTL's element names.
  logic [MSHR_DEPTH-1:0][29:2] mshr_entry_page;
  logic [MSHR_DEPTH-1:0][9:0]  mshr_entry_key;
  logic [MSHR_DEPTH-1:0] mshr_early_match;
  logic [MSHR_DEPTH-1:0] mshr_allocated;

  // slot booking
  op_t         book_op;
  logic [7:0]  book_set;
  op_t         booked_op;
  logic        booked_write;
  logic [7:0]  booked_set;
  logic        init_active;
  logic [7:0]  init_count;
  logic        write_due;

  assign write_due = (e3_op == OP_FILL) || (e3_op == OP_ENGINE_RMW);

  // priority: initialization, scheduled write, engine, fill, checks
  always_comb begin
    book_op = OP_NONE;
    book_set = block_page[9:2];
    if (init_active) begin
      book_op = OP_INIT;
      book_set = init_count;
    end else if (write_due) begin
      book_op = OP_WRITE;
      book_set = rmw_page[9:2];
    end else if (eng_rd_req && !eng_rd_ack && !rmw_busy) begin
      book_op = OP_ENGINE_READ;
    end else if (eng_wr_req && !eng_wr_ack && !rmw_busy) begin
      book_op = OP_ENGINE_RMW;
    end else if (pending_valid && !rmw_busy) begin
      book_op = OP_FILL;
      book_set = pending_page[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      booked_op <= OP_NONE;
      booked_write <= 1'b0;
      slot_free <= 1'b0;
      init_active <= 1'b1;
      init_count <= '0;
      eng_rd_ack <= 1'b0;
      eng_wr_ack <= 1'b0;
      rmw_busy <= 1'b0;
    end else begin
      booked_op <= book_op;
      booked_write <= (book_op == OP_WRITE);
      slot_free <= (book_op == OP_NONE) && init_done_next;
      eng_rd_ack <= (book_op == OP_ENGINE_READ);
      eng_wr_ack <= (book_op == OP_ENGINE_RMW);
      if (init_active) begin
        init_count <= init_count + 8'd1;
      end
      if (init_active && init_count == 8'hff) begin
        init_active <= 1'b0;
      end
      if (book_op == OP_ENGINE_RMW || book_op == OP_FILL) begin
        rmw_busy <= 1'b1;
      end else if (book_op == OP_WRITE) begin
        rmw_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    booked_set <= book_set;
  end

  // held fill
  logic fill_accept;
  logic pending_next;

  assign fill_accept = fill_valid && fill_ready;
  assign pending_next = fill_accept || (pending_valid && book_op != OP_FILL);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      pending_valid <= pending_next;
      fill_ready <= !pending_next && init_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      pending_page <= fill_page[29:2];
      pending_key <= fill_key;
      pending_sharers <= fill_sharers;
      pending_joined <= fill_joined;
    end
  end

  // read-modify-write request
  always_ff @(posedge clk) begin
    if (book_op == OP_FILL) begin
      rmw_engine <= 1'b0;
      rmw_page <= pending_page;
      rmw_key <= pending_key;
      rmw_sharers <= pending_sharers;
      rmw_joined <= pending_joined;
    end else if (book_op == OP_ENGINE_RMW) begin
      rmw_engine <= 1'b1;
      rmw_page <= block_page;
      rmw_key <= eng_wr_key;
      rmw_sharers <= eng_wr_sharers;
      rmw_joined <= 1'b0;
    end
  end

  // E1: slot register
  logic        e1_read;
  logic [7:0]  e1_booked_set;
  logic [3:0]  e1_write_enable;
  logic        e1_engine_write;
  logic [63:0] e1_wdata;
  logic [1:0]     e1_port;
  logic [29:2]    e1_page;
  logic [9:0]     e1_key;
  logic [7:0]     e1_tag;
  logic [SBW-1:0] e1_entry;

  logic        write_allowed;
  logic [3:0]  write_enable_next;
  logic        inject;
  logic [63:0] encoded_word;
  logic        clk_request;
  logic        clk_wdata;

  assign write_allowed = !rmw_engine || eng_wr_allowed;

  always_comb begin
    case (booked_op)
      OP_INIT:  write_enable_next = 4'hf;
      OP_WRITE: write_enable_next = rmw_way & {4{write_allowed}};
      default:  write_enable_next = 4'h0;
    endcase
  end

  // The mask is loaded whatever the engine decides, and a cancelled write leaves it unused.
  // inj_arm still shows the taken arming in the cycle after a take, so that cycle injects nothing;
  // from the next one, inj_arm is a new arming that the register block took in place of the clear.
  assign inject = booked_write && (rmw_way != 4'h0) && inj_arm && !inj_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_op <= OP_NONE;
      e1_write_enable <= '0;
      e1_engine_write <= 1'b0;
      eng_wr_cancel <= 1'b0;
      inj_take <= 1'b0;
    end else begin
      if (booked_op != OP_NONE) begin
        e1_op <= booked_op;
      end else if (rq_valid) begin
        e1_op <= OP_CHECK;
      end else begin
        e1_op <= OP_NONE;
      end
      e1_write_enable <= write_enable_next;
      e1_engine_write <= booked_write && rmw_engine && eng_wr_allowed;
      eng_wr_cancel <= booked_write && rmw_engine && !eng_wr_allowed;
      inj_take <= inject && write_allowed;
    end
  end

  always_ff @(posedge clk) begin
    e1_booked_set <= booked_set;
  end

  rmt_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (rq_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    e1_port <= rq_port;
    e1_page <= rq_page[29:2];
    e1_key <= rq_key;
    e1_tag <= rq_tag;
    e1_entry <= rq_entry;
  end

  // write data
  rmt_ecc_encode u_encode (
    .data (rmw_word),
    .word (encoded_word)
  );

  rmt_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (booked_op == OP_INIT || booked_write || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_wdata)
  );

  // initialization writes the all-zero codeword
  always_ff @(posedge clk_wdata) begin
    if (booked_write) begin
      e1_wdata <= encoded_word ^ (inject ? inj_mask : 64'h0);
    end else begin
      e1_wdata <= '0;
    end
  end

  // four ways
  logic [7:0]  sram_addr;
  logic [3:0][63:0] sram_rdata;

  assign e1_read = (e1_op == OP_CHECK) || (e1_op == OP_ENGINE_READ) || (e1_op == OP_ENGINE_RMW) || (e1_op == OP_FILL);
  assign sram_addr = (e1_op == OP_CHECK) ? e1_page[9:2] : e1_booked_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    rmt_sram u_sram (
      .clk   (clk),
      .ce    (e1_read || e1_write_enable[w]),
      .we    (e1_write_enable[w]),
      .addr  (sram_addr),
      .wdata (e1_wdata),
      .rdata (sram_rdata[w])
    );
  end

  // E2: address sampled, payload follows the read
  logic           e2_read;
  logic           e2_engine_write;
  logic [7:0]     e2_set;
  logic [1:0]     e2_port;
  logic [29:2]    e2_page;
  logic [9:0]     e2_key;
  logic [7:0]     e2_tag;
  logic [SBW-1:0] e2_entry;
  logic           clk_e2;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_op <= OP_NONE;
      e2_engine_write <= 1'b0;
    end else begin
      if (e1_read) begin
        e2_op <= e1_op;
      end else begin
        e2_op <= OP_NONE;
      end
      e2_engine_write <= e1_engine_write;
    end
  end

  assign e2_read = (e2_op != OP_NONE);

  rmt_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_read || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_set <= sram_addr;
    e2_port <= e1_port;
    e2_tag <= e1_tag;
    e2_entry <= e1_entry;
    if (e1_op == OP_CHECK) begin
      e2_page <= e1_page;
      e2_key <= e1_key;
    end else if (e1_op == OP_ENGINE_READ) begin
      e2_page <= block_page;
      e2_key <= rmw_key;
    end else begin
      e2_page <= rmw_page;
      e2_key <= rmw_key;
    end
  end

  // MSHR compared during the read, so E4 only merges in the entry allocated on the edge before
  always_comb begin
    for (int i = 0; i < MSHR_DEPTH; i++) begin
      mshr_early_match[i] = mshr_entry_valid[i] && (mshr_entry_page[i] == e2_page);
    end
  end

  // E3: corrected words
  logic [3:0][55:0] e3_data;
  logic [3:0]     e3_single;
  logic [3:0]     e3_uncorrectable;
  logic [3:0][7:0]  e3_syndrome;
  logic [7:0]     e3_set;
  logic [1:0]     e3_port;
  logic [29:2]    e3_page;
  logic [9:0]     e3_key;
  logic [7:0]     e3_tag;
  logic [SBW-1:0] e3_entry;
  logic [7:0]     e3_mshr_match;
  logic           e3_same_page;
  logic           clk_e3;

  logic [3:0][55:0] decoded_data;
  logic [3:0]  decoded_single;
  logic [3:0]  decoded_uncorrectable;
  logic [3:0][7:0]  decoded_syndrome;

  for (genvar w = 0; w < 4; w++) begin : g_decode
    rmt_ecc_decode u_decode (
      .word          (sram_rdata[w]),
      .data          (decoded_data[w]),
      .single        (decoded_single[w]),
      .uncorrectable (decoded_uncorrectable[w]),
      .syndrome      (decoded_syndrome[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_op <= OP_NONE;
    end else begin
      e3_op <= e2_op;
    end
  end

  rmt_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_read || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    for (int w = 0; w < 4; w++) begin
      e3_data[w] <= decoded_data[w];
      e3_syndrome[w] <= decoded_syndrome[w];
    end
    e3_single <= decoded_single;
    e3_uncorrectable <= decoded_uncorrectable;
    e3_set <= e2_set;
    e3_port <= e2_port;
    e3_page <= e2_page;
    e3_key <= e2_key;
    e3_tag <= e2_tag;
    e3_entry <= e2_entry;
    e3_mshr_match <= mshr_early_match;
    e3_same_page <= (e2_page == e3_page);
  end

  // E4: way status
  logic [3:0] way_bad;
  logic [3:0] way_empty;
  logic [3:0] way_hit;
  logic [3:0] way_key_equal;

  // a whole word is taken first, since Icarus takes no variable index ahead of a bit select
  logic [55:0] way_word;

  always_comb begin
    way_word = '0;
    for (int w = 0; w < 4; w++) begin
      way_word = e3_data[w];
      way_bad[w] = e3_uncorrectable[w] || way_word[55];
      way_empty[w] = !way_bad[w] && !way_word[54];
      way_hit[w] = !way_bad[w] && way_word[54] && (way_word[19:0] == e3_page[29:10]);
      way_key_equal[w] = (way_word[29:20] == e3_key);
    end
  end

  logic        hit;
  logic [3:0]  hit_way;
  logic [53:20] hit_word;
  logic        hit_key_equal;
  logic        hit_corrected;
  logic [3:0]  victim_way;
  logic [1:0]  victim_pointer;
  logic        victim_rotate;

  assign hit = (way_hit != 4'h0);

  // lowest hit way, one-hot
  always_comb begin
    hit_way = 4'h0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 4'h1 << w;
      end
    end
  end

  always_comb begin
    hit_word = '0;
    hit_key_equal = 1'b0;
    hit_corrected = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (hit_way[w]) begin
        hit_word = hit_word | 34'(e3_data[w] >> 20);
        hit_key_equal = hit_key_equal | way_key_equal[w];
        hit_corrected = hit_corrected | e3_single[w];
      end
    end
  end

  // victim: empty way, then uncorrectable way, then round robin
  always_comb begin
    victim_way = 4'h1 << victim_pointer;
    victim_rotate = 1'b1;
    for (int w = 3; w >= 0; w--) begin
      if (way_bad[w]) begin
        victim_way = 4'h1 << w;
        victim_rotate = 1'b0;
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (way_empty[w]) begin
        victim_way = 4'h1 << w;
        victim_rotate = 1'b0;
      end
    end
  end

  // E4: block copy and MSHR lookup
  logic                  block_hit;
  logic [MSHR_DEPTH-1:0] mshr_match;
  logic [MSHR_DEPTH-1:0] mshr_block_match;
  logic                  mshr_found;
  logic                  mshr_found_stale;
  logic                  mshr_full;
  logic [MSHR_DEPTH-1:0] mshr_free_way;

  assign block_hit = block_valid && (block_page == e3_page);

  assign mshr_match = (e3_mshr_match & mshr_entry_valid) | (mshr_allocated & {MSHR_DEPTH{e3_same_page}});

  always_comb begin
    for (int i = 0; i < MSHR_DEPTH; i++) begin
      mshr_block_match[i] = mshr_entry_valid[i] && block_valid && (mshr_entry_page[i] == block_page);
    end
  end

  assign mshr_found = (mshr_match != '0);
  assign mshr_found_stale = ((mshr_match & mshr_entry_stale) != '0);
  assign mshr_full = (mshr_entry_valid == '1);

  always_comb begin
    mshr_free_way = '0;
    for (int i = MSHR_DEPTH - 1; i >= 0; i--) begin
      if (!mshr_entry_valid[i]) begin
        mshr_free_way = 1 << i;
      end
    end
  end

  // E4: check verdict
  logic [1:0] check_code;
  logic [1:0] check_reason;
  logic       check_allocate;

  always_comb begin
    check_allocate = 1'b0;
    if (locked) begin
      check_code = CODE_DENY;
      check_reason = DENY_LOCKED;
    end else if (block_hit) begin
      check_code = CODE_DENY;
      check_reason = DENY_REASSIGN;
    end else if (hit && hit_key_equal) begin
      check_code = CODE_ALLOW;
      check_reason = {1'b0, hit_corrected};
    end else if (hit) begin
      check_code = CODE_DENY;
      check_reason = DENY_KEY;
    end else if (mshr_found) begin
      check_code = CODE_MISS;
      check_reason = MISS_EXISTS;
    end else if (!mshr_full) begin
      check_code = CODE_MISS;
      check_reason = MISS_ALLOCATED;
      check_allocate = (e3_op == OP_CHECK);
    end else begin
      check_code = CODE_MISS;
      check_reason = MISS_FULL;
    end
  end

  // E4: fill and engine write decisions
  logic        fill_blocked;
  logic        fill_merge;
  logic        fill_install;
  logic        fill_drop;
  logic        rmw_read;
  logic [3:0]  new_way;

  // A joined fill is never written, even once the block copy has cleared, since it may carry the old owner.
  assign fill_blocked = block_hit || rmw_joined;
  assign rmw_read = (e3_op == OP_FILL) || (e3_op == OP_ENGINE_RMW);
  assign fill_merge = !fill_blocked && hit && hit_key_equal;
  assign fill_install = !fill_blocked && !hit && mshr_found && !mshr_found_stale;
  assign fill_drop = !fill_blocked && ((hit && !hit_key_equal) || (!hit && mshr_found_stale));

  always_comb begin
    new_way = 4'h0;
    if (e3_op == OP_ENGINE_RMW) begin
      new_way = hit ? hit_way : victim_way;
    end else if (e3_op == OP_FILL && fill_merge) begin
      new_way = hit_way;
    end else if (e3_op == OP_FILL && fill_install) begin
      new_way = victim_way;
    end
  end

  // E4: status registers
  logic       clk_verdict;
  logic       clk_rmw;
  logic       victim_rotate_used;
  logic [7:0] report_syndrome;

  assign victim_rotate_used = victim_rotate && (((e3_op == OP_ENGINE_RMW) && !hit) || ((e3_op == OP_FILL) && fill_install));

  always_comb begin
    report_syndrome = 8'h00;
    for (int w = 3; w >= 0; w--) begin
      if (e3_single[w]) begin
        report_syndrome = e3_syndrome[w];
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (way_bad[w]) begin
        report_syndrome = e3_syndrome[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid <= 1'b0;
      rmw_way <= 4'h0;
      rmw_merge <= 1'b0;
      victim_pointer <= 2'd0;
      eng_rd_done <= 1'b0;
      eng_present <= 1'b0;
      eng_uncorrectable <= 1'b0;
      eng_sharers <= '0;
      join_valid <= 1'b0;
      join_sharers <= '0;
      dropped_fill <= 1'b0;
      ecc_corrected <= 4'h0;
      ecc_uncorrectable <= 4'h0;
      ecc_set <= 8'h00;
      ecc_syndrome <= 8'h00;
    end else begin
      v_valid <= (e3_op == OP_CHECK);
      if (rmw_read) begin
        rmw_way <= new_way;
        rmw_merge <= (e3_op == OP_FILL) && fill_merge;
      end
      if (victim_rotate_used) begin
        victim_pointer <= victim_pointer + 2'd1;
      end
      eng_rd_done <= (e3_op == OP_ENGINE_READ);
      if (e3_op == OP_ENGINE_READ) begin
        eng_present <= hit;
        eng_uncorrectable <= (way_bad != 4'h0);
        eng_sharers <= hit_word[53:30];
      end
      join_valid <= (e3_op == OP_FILL) && block_hit && !rmw_joined;
      if (e3_op == OP_FILL) begin
        join_sharers <= rmw_sharers;
      end
      dropped_fill <= (e3_op == OP_FILL) && fill_drop;
      if (e3_op != OP_NONE) begin
        ecc_corrected <= e3_single & ~way_bad;
        ecc_uncorrectable <= way_bad;
        ecc_set <= e3_set;
        ecc_syndrome <= report_syndrome;
      end else begin
        ecc_corrected <= 4'h0;
        ecc_uncorrectable <= 4'h0;
      end
    end
  end

  rmt_clock_gate u_gate_verdict (
    .clk         (clk),
    .enable      (e3_op == OP_CHECK || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_verdict)
  );

  always_ff @(posedge clk_verdict) begin
    if (rst) begin
      v_port <= 2'd0;
      v_code <= 2'd0;
      v_reason <= 2'd0;
      v_tag <= 8'h00;
      v_entry <= '0;
    end else begin
      v_port <= e3_port;
      v_code <= check_code;
      v_reason <= check_reason;
      v_tag <= e3_tag;
      v_entry <= e3_entry;
    end
  end

  rmt_clock_gate u_gate_rmw (
    .clk         (clk),
    .enable      (rmw_read || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_rmw)
  );

  always_ff @(posedge clk_rmw) begin
    rmw_base <= hit_word;
  end

  // new word formed in the cycle before the write slot, from the request that is still held
  always_comb begin
    if (rmw_merge) begin
      rmw_word = {2'b01, rmw_base[53:30] | rmw_sharers, rmw_base[29:20], rmw_page[29:10]};
    end else begin
      rmw_word = {2'b01, rmw_sharers, rmw_key, rmw_page[29:10]};
    end
  end

  // MSHR
  logic [MSHR_DEPTH-1:0] mshr_send_way;
  logic [MSHR_DEPTH-1:0] mshr_release;

  always_comb begin
    mshr_send_way = '0;
    for (int i = MSHR_DEPTH - 1; i >= 0; i--) begin
      if (mshr_entry_valid[i] && !mshr_entry_sent[i]) begin
        mshr_send_way = 1 << i;
      end
    end
  end

  always_comb begin
    mshr_page = '0;
    mshr_key = '0;
    for (int i = 0; i < MSHR_DEPTH; i++) begin
      if (mshr_send_way[i]) begin
        mshr_page = mshr_page | {mshr_entry_page[i], 2'(SLICE)};
        mshr_key = mshr_key | mshr_entry_key[i];
      end
    end
  end

  assign mshr_valid = (mshr_send_way != '0);
  assign mshr_release = (e3_op == OP_FILL) ? mshr_match : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      mshr_entry_valid <= '0;
      mshr_entry_sent <= '0;
      mshr_entry_stale <= '0;
      mshr_allocated <= '0;
    end else begin
      mshr_allocated <= check_allocate ? mshr_free_way : '0;
      for (int i = 0; i < MSHR_DEPTH; i++) begin
        if (check_allocate && mshr_free_way[i]) begin
          mshr_entry_valid[i] <= 1'b1;
          mshr_entry_sent[i] <= 1'b0;
          mshr_entry_stale[i] <= 1'b0;
        end else begin
          if (mshr_release[i]) begin
            mshr_entry_valid[i] <= 1'b0;
          end
          if (mshr_take && mshr_send_way[i]) begin
            mshr_entry_sent[i] <= 1'b1;
          end
          if (mshr_block_match[i]) begin
            mshr_entry_stale[i] <= 1'b1;
          end
        end
      end
    end
  end

  // a free entry takes every check's page, and only its valid bit waits for the verdict
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_DEPTH; i++) begin
      if (e3_op == OP_CHECK && mshr_free_way[i]) begin
        mshr_entry_page[i] <= e3_page;
        mshr_entry_key[i] <= e3_key;
      end
    end
  end

  // block copy, cleared on the edge after the new owner is written, so that a check that read the
  // old word in the slot before the write is still denied
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      eng_wr_done <= 1'b0;
    end else begin
      if (blk_set && blk_page[1:0] == 2'(SLICE)) begin
        block_valid <= 1'b1;
      end else if (e2_engine_write) begin
        block_valid <= 1'b0;
      end
      eng_wr_done <= e2_engine_write;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_set && blk_page[1:0] == 2'(SLICE)) begin
      block_page <= blk_page[29:2];
    end
  end

  // initialization
  assign init_done_next = init_done || (e1_op == OP_INIT && e1_booked_set == 8'hff);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= init_done_next;
    end
  end

endmodule
