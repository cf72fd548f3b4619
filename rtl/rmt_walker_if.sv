module rmt_walker_if (
  // clock and reset
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            init_done,

  // miss port
  output logic            miss_valid,
  input  logic            miss_ready,
  output logic [63:0]     miss_data,

  // fill port
  input  logic            fill_valid,
  output logic            fill_ready,
  input  logic [63:0]     fill_data,

  // unsent misses of the slices
  input  logic [3:0]      mshr_valid,
  input  logic [3:0][29:0] mshr_page,
  input  logic [3:0][9:0] mshr_key,
  output logic [3:0]      mshr_take,

  // fills to the slices
  output logic [3:0]      sf_valid,
  input  logic [3:0]      sf_ready,
  output logic [29:0]     sf_page,
  output logic [9:0]      sf_key,
  output logic [23:0]     sf_sharers,
  output logic            sf_joined,

  // engine block register, joins and the new owner's sharers
  input  logic            blk_active,
  input  logic            join_open,
  input  logic [29:0]     blk_page,
  input  logic [9:0]      blk_key,
  output logic            join_valid,
  output logic [23:0]     join_sharers
);

  // miss arbitration
  logic [1:0]  miss_pointer;
  logic [1:0]  miss_slice;
  logic        miss_found;
  logic        miss_take;
  logic        miss_load;
  logic [39:0] miss_request;
  logic [39:0] miss_request_q;
  logic        miss_spare_valid;
  logic [39:0] miss_spare;

  always_comb begin
    miss_slice = miss_pointer;
    miss_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (mshr_valid[miss_pointer + 2'(step)]) begin
        miss_slice = miss_pointer + 2'(step);
        miss_found = 1'b1;
      end
    end
  end

  // miss stage between the slices and the pins; takes depend on registers alone
  logic        miss_stage_valid;
  logic [39:0] miss_stage;

  assign miss_take = miss_found && (!miss_stage_valid || !miss_spare_valid);

  // Valid and ready outputs are pin registers cleared one edge ahead of the domain reset, so that
  // nothing is offered while the logic is in reset.
  logic miss_valid_q;
  logic miss_valid_pin;

  assign miss_valid = miss_valid_pin;
  assign miss_load = !miss_valid_q || miss_ready;
  assign miss_request = {mshr_key[miss_slice], mshr_page[miss_slice]};

  always_comb begin
    mshr_take = 4'h0;
    if (miss_take) begin
      mshr_take[miss_slice] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid_q <= 1'b0;
      miss_valid_pin <= 1'b0;
      miss_spare_valid <= 1'b0;
      miss_stage_valid <= 1'b0;
      miss_pointer <= 2'd0;
    end else begin
      if (miss_load) begin
        miss_valid_q <= miss_spare_valid || miss_stage_valid;
      end
      miss_valid_pin <= !rst_early && (miss_load ? miss_spare_valid || miss_stage_valid : miss_valid_q);
      // the spare register holds a staged request that the output register could not take
      if (miss_spare_valid) begin
        miss_spare_valid <= !miss_load || miss_stage_valid;
      end else begin
        miss_spare_valid <= miss_stage_valid && !miss_load;
      end
      // the stage empties whenever the spare register is free, and is filled by a take
      miss_stage_valid <= miss_take || (miss_stage_valid && miss_spare_valid && !miss_load);
      if (miss_take) begin
        miss_pointer <= miss_slice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_load) begin
      miss_request_q <= miss_spare_valid ? miss_spare : miss_stage;
    end
    if (miss_stage_valid && (miss_spare_valid ? miss_load : !miss_load)) begin
      miss_spare <= miss_stage;
    end
    if (miss_take) begin
      miss_stage <= miss_request;
    end
  end

  assign miss_data = {24'h0, miss_request_q};

  // fill skid buffer
  logic [1:0][63:0] fill_entry;
  logic [1:0]  fill_entry_valid;
  logic [1:0]  fill_entry_joined;
  logic [1:0]  fill_entry_late;
  logic        write_index;
  logic        read_index;
  logic        ready_register;
  logic        fill_ready_pin;
  logic        fill_open;
  logic        fill_push;
  logic        fill_pop;
  logic [63:0] head;
  logic [1:0]  count_next;

  // join detection
  logic [1:0]  page_match;
  logic [1:0]  join_match;
  logic [1:0]  owner_match;

  // the interface's logic reads the ready register gated by the reset; the pin has its own register, cleared one edge ahead of the domain reset
  assign fill_open = ready_register && !rst;
  assign fill_ready = fill_ready_pin;
  assign fill_push = fill_valid && fill_open;
  assign head = fill_entry[read_index];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sf_valid[j] = fill_entry_valid[read_index] && (head[1:0] == 2'(j));
    end
  end

  assign sf_page = head[29:0];
  assign sf_key = head[39:30];
  assign sf_sharers = head[63:40];
  assign fill_pop = (sf_valid & sf_ready) != 4'h0;

  // While the engine takes joins, a queued fill of the blocked page joins, so that none can reach
  // the table after the page is released. One accepted after the command's edge with the new
  // owner's key carries access given under the new owner and is kept instead: it raises no
  // join_valid, so it gets no pass, and the engine writes the sharers of every matched fill with
  // the new owner. Neither is written.
  logic [63:0] queued;

  always_comb begin
    join_sharers = '0;
    queued = '0;
    for (int i = 0; i < 2; i++) begin
      queued = fill_entry[i];
      page_match[i] = join_open && fill_entry_valid[i] && !fill_entry_joined[i] && (queued[29:0] == blk_page);
      owner_match[i] = page_match[i] && fill_entry_late[i] && (queued[39:30] == blk_key);
      join_match[i] = page_match[i] && !owner_match[i];
      if (page_match[i]) begin
        join_sharers = join_sharers | queued[63:40];
      end
    end
  end

  assign join_valid = join_match != 2'b00;
  assign sf_joined = fill_entry_joined[read_index] || join_match[read_index] || owner_match[read_index];

  assign count_next = 2'(fill_entry_valid[0]) + 2'(fill_entry_valid[1]) + 2'(fill_push) - 2'(fill_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_entry_valid <= 2'b00;
      fill_entry_joined <= 2'b00;
      fill_entry_late <= 2'b00;
      write_index <= 1'b0;
      read_index <= 1'b0;
      ready_register <= 1'b0;
      fill_ready_pin <= 1'b0;
    end else begin
      ready_register <= init_done && (count_next != 2'd2);
      fill_ready_pin <= !rst_early && init_done && (count_next != 2'd2);
      for (int i = 0; i < 2; i++) begin
        if (join_match[i] || owner_match[i]) begin
          fill_entry_joined[i] <= 1'b1;
        end
        if (!blk_active) begin
          fill_entry_late[i] <= 1'b0;
        end
      end
      if (fill_pop) begin
        fill_entry_valid[read_index] <= 1'b0;
        read_index <= !read_index;
      end
      if (fill_push) begin
        fill_entry_valid[write_index] <= 1'b1;
        fill_entry_joined[write_index] <= 1'b0;
        fill_entry_late[write_index] <= blk_active;
        write_index <= !write_index;
      end
    end
  end

  // While ready is high the slot at write_index is free, so it takes fill_data on every such edge
  // and fill_valid reaches only the valid bits and the indices.
  always_ff @(posedge clk) begin
    if (ready_register) begin
      fill_entry[write_index] <= fill_data;
    end
  end

endmodule
