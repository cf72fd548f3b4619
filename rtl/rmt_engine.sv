module rmt_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              scan_en,
  input  logic              init_done,

  // command pins
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,
  output logic              cmd_rsp_valid,
  output logic [9:0]        cmd_rsp_data,

  // block register and lock
  output logic              join_open,
  output logic              blk_active,
  output logic [29:0]       blk_page,
  output logic [9:0]        blk_key,
  output logic              locked,

  // slice accesses, index is the slice
  output logic              blk_set,
  output logic [3:0]        eng_rd_req,
  input  logic [3:0]        eng_rd_ack,
  input  logic [3:0]        eng_rd_done,
  input  logic [3:0]        eng_present,
  input  logic [3:0]        eng_uncorrectable,
  input  logic [3:0][23:0]  eng_sharers,
  output logic [3:0]        eng_wr_req,
  input  logic [3:0]        eng_wr_ack,
  output logic              eng_wr_allowed,
  output logic [23:0]       eng_wr_sharers,
  input  logic [3:0]        eng_wr_done,
  input  logic [3:0]        eng_wr_cancel,

  // joins
  input  logic [3:0]        slice_join_valid,
  input  logic [3:0][23:0]  slice_join_sharers,
  input  logic              walker_join_valid,
  input  logic [23:0]       walker_join_sharers,

  // scoreboard marking
  output logic              mark_valid,
  input  logic              marked_pending,

  // fabric requests
  output logic [23:0]       fab_load,
  output logic [36:0]       fab_data,
  input  logic [23:0]       fab_pending,
  input  logic [23:0]       fab_done,

  // status
  output logic              busy,
  output logic [3:0]        state,
  output logic [7:0]        cmd_id,
  output logic              page_absent
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] READ_WAIT = 4'd2;
  localparam logic [3:0] SETTLE = 4'd3;
  localparam logic [3:0] PURGE_LOAD = 4'd4;
  localparam logic [3:0] PURGE_ACCEPT = 4'd5;
  localparam logic [3:0] PURGE_ACK = 4'd6;
  localparam logic [3:0] FLUSH_LOAD = 4'd7;
  localparam logic [3:0] FLUSH_ACCEPT = 4'd8;
  localparam logic [3:0] FLUSH_ACK = 4'd9;
  localparam logic [3:0] WRITE = 4'd10;
  localparam logic [3:0] WRITE_WAIT = 4'd11;
  localparam logic [3:0] FINISH = 4'd12;

  localparam logic [1:0] STATUS_PRESENT = 2'b00;
  localparam logic [1:0] STATUS_ABSENT = 2'b01;
  localparam logic [1:0] STATUS_RESUMED = 2'b10;
  localparam logic [1:0] STATUS_REJECTED = 2'b11;

  logic [3:0]   state_q;
  logic         ready_open;
  logic         cmd_ready_q;
  logic         blk_valid_q;
  logic [29:0]  page_q;
  logic [9:0]   key_q;
  logic [7:0]   id_q;
  logic         blk_set_q;
  logic         locked_q;
  logic         absent_q;
  logic         rsp_valid_q;
  logic [1:0]   rsp_status_q;
  logic [3:0]   rd_req_q;
  logic [3:0]   wr_req_q;
  logic [23:0]  needs_pass_q;
  logic [23:0]  owner_sharers_q;
  logic [23:0]  pass_set_q;
  logic         purge_q;
  logic [5:0]   line_q;

  logic         clk_command;
  logic         accept;
  logic         reserved_clear;
  logic         reassign;
  logic         resume;
  logic [1:0]   slice;
  logic [3:0]   slice_hot;
  logic         found;
  logic [23:0]  flush_set;
  logic         join_seen;
  logic [23:0]  joins;
  logic         accepted;
  logic         completed;

  // command decode at the accepting edge
  // only the response, the lock and blk_set are decoded from the pins. The sequence starts from
  // blk_set on the next edge, so the command pins stay a few gates from their flops.
  // the pin register is the ready state gated by the reset, so it is the only copy
  assign ready_open = cmd_ready_q & ~rst;
  assign cmd_ready = cmd_ready_q;
  assign accept = cmd_valid & ready_open;
  assign reserved_clear = cmd_data[61:48] == '0;
  assign reassign = reserved_clear & (cmd_data[63:62] == 2'b01);
  assign resume = reserved_clear & (cmd_data[63:62] == 2'b10);

  // command bank
  rmt_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_command)
  );

  always_ff @(posedge clk_command) begin
    if (rst) begin
      page_q <= '0;
      key_q <= '0;
      id_q <= '0;
    end else begin
      page_q <= cmd_data[29:0];
      key_q <= cmd_data[39:30];
      id_q <= cmd_data[47:40];
    end
  end

  // selected slice
  assign slice = page_q[1:0];
  assign slice_hot = 4'b0001 << slice;
  assign found = eng_present[slice] & ~eng_uncorrectable[slice];
  assign flush_set = found ? eng_sharers[slice] : '1;

  // joins
  always_comb begin
    join_seen = walker_join_valid;
    joins = walker_join_valid ? walker_join_sharers : '0;
    for (int s = 0; s < 4; s++) begin
      join_seen = join_seen | slice_join_valid[s];
      if (slice_join_valid[s]) begin
        joins = joins | slice_join_sharers[s];
      end
    end
  end

  // a join in the decision cycle must cancel the final write, so it lowers the permission at once.
  assign eng_wr_allowed = ~|needs_pass_q & ~join_seen;

  // fabric progress of the current pass
  assign accepted = ~|(fab_pending & pass_set_q);
  assign completed = &(fab_done | ~pass_set_q);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      cmd_ready_q <= 1'b0;
      blk_valid_q <= 1'b0;
      blk_set_q <= 1'b0;
      locked_q <= 1'b1;
      absent_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_status_q <= '0;
      rd_req_q <= '0;
      wr_req_q <= '0;
      needs_pass_q <= '0;
      owner_sharers_q <= '0;
      pass_set_q <= '0;
      purge_q <= 1'b0;
      line_q <= '0;
    end else begin
      cmd_ready_q <= ~rst_early & init_done & (((state_q == IDLE) & ~accept & ~blk_set_q) | (state_q == FINISH));
      blk_set_q <= accept & reassign;
      rsp_valid_q <= 1'b0;
      if (blk_valid_q) begin
        needs_pass_q <= needs_pass_q | joins;
      end
      // The new owner's entry keeps every cluster that joined or was kept, so that the next
      // reassignment flushes a cluster that the walker gives access again after its purge. The
      // walker interface's sharers include kept fills, and are zero without a match.
      if (blk_set_q) begin
        owner_sharers_q <= joins | walker_join_sharers;
      end else if (blk_valid_q) begin
        owner_sharers_q <= owner_sharers_q | joins | walker_join_sharers;
      end

      // resume and rejected commands answer from the accepting edge
      if (accept) begin
        rsp_valid_q <= ~reassign;
        rsp_status_q <= resume ? STATUS_RESUMED : STATUS_REJECTED;
      end
      if (accept & resume) begin
        locked_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (blk_set_q) begin
            blk_valid_q <= 1'b1;
            absent_q <= 1'b0;
            needs_pass_q <= joins;
            state_q <= READ;
          end
        end

        READ: begin
          if (~|rd_req_q) begin
            rd_req_q <= slice_hot;
          end else if (eng_rd_ack[slice]) begin
            rd_req_q <= '0;
            state_q <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (eng_rd_done[slice]) begin
            needs_pass_q <= needs_pass_q | joins | flush_set;
            absent_q <= ~found;
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          if (|needs_pass_q) begin
            pass_set_q <= needs_pass_q;
            needs_pass_q <= joins;
            purge_q <= 1'b1;
            line_q <= '0;
            state_q <= PURGE_LOAD;
          end else if (~marked_pending) begin
            wr_req_q <= slice_hot;
            state_q <= WRITE;
          end
        end

        PURGE_LOAD: begin
          state_q <= PURGE_ACCEPT;
        end

        PURGE_ACCEPT: begin
          if (accepted) begin
            state_q <= PURGE_ACK;
          end
        end

        PURGE_ACK: begin
          if (completed) begin
            purge_q <= 1'b0;
            state_q <= FLUSH_LOAD;
          end
        end

        FLUSH_LOAD: begin
          state_q <= FLUSH_ACCEPT;
        end

        FLUSH_ACCEPT: begin
          if (accepted) begin
            if (&line_q) begin
              state_q <= FLUSH_ACK;
            end else begin
              line_q <= line_q + 6'd1;
              state_q <= FLUSH_LOAD;
            end
          end
        end

        FLUSH_ACK: begin
          if (completed) begin
            state_q <= SETTLE;
          end
        end

        WRITE: begin
          if (eng_wr_ack[slice]) begin
            wr_req_q <= '0;
            state_q <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (eng_wr_done[slice]) begin
            blk_valid_q <= 1'b0;
            needs_pass_q <= '0;
            rsp_valid_q <= 1'b1;
            rsp_status_q <= absent_q ? STATUS_ABSENT : STATUS_PRESENT;
            state_q <= FINISH;
          end else if (eng_wr_cancel[slice]) begin
            state_q <= SETTLE;
          end
        end

        FINISH: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // the response register drives its pin and follows the domain's reset of the next cycle
      if (rst_early) begin
        rsp_valid_q <= 1'b0;
      end
    end
  end

  // block register and lock
  assign blk_page = page_q;
  assign blk_key = key_q;
  assign blk_set = blk_set_q;
  assign blk_active = blk_set_q | blk_valid_q;
  assign eng_wr_sharers = owner_sharers_q;

  // fills accepted once the final write is requested are applied after it as ordinary fills.
  // blk_set opens the joins from the accepting edge, one edge before the block register is valid.
  assign join_open = (blk_valid_q | blk_set_q) & (state_q != WRITE) & (state_q != WRITE_WAIT);
  assign locked = locked_q;
  assign mark_valid = blk_set_q;

  // slice requests
  assign eng_rd_req = rd_req_q;
  assign eng_wr_req = wr_req_q;

  // fabric requests, loaded with the pass's clusters in the load states
  assign fab_load = ((state_q == PURGE_LOAD) || (state_q == FLUSH_LOAD)) ? pass_set_q : '0;
  assign fab_data = {purge_q, line_q, page_q};

  // response
  assign cmd_rsp_valid = rsp_valid_q;
  assign cmd_rsp_data = {rsp_status_q, id_q};

  // status
  assign busy = blk_set_q | ((state_q != IDLE) & (state_q != FINISH));
  assign state = state_q;
  assign cmd_id = id_q;
  assign page_absent = absent_q;

endmodule
