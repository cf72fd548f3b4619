module engine_miter (
  input logic             clk,
  input logic             rst_early,
  input logic             init_done,
  input logic             cmd_valid,
  input logic [63:0]      cmd_data,
  input logic [3:0]       eng_rd_ack,
  input logic [3:0]       eng_rd_done,
  input logic [3:0]       eng_present,
  input logic [3:0]       eng_uncorrectable,
  input logic [3:0][23:0] eng_sharers,
  input logic [3:0]       eng_wr_ack,
  input logic [3:0]       eng_wr_done,
  input logic [3:0]       eng_wr_cancel,
  input logic [3:0]       slice_join_valid,
  input logic [3:0][23:0] slice_join_sharers,
  input logic             walker_join_valid,
  input logic [23:0]      walker_join_sharers,
  input logic             marked_pending,
  input logic [23:0]      fab_pending,
  input logic [23:0]      fab_done
);

  // reset relation of the patched design
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

  // frozen unit
  logic        frozen_cmd_ready;
  logic        frozen_cmd_rsp_valid;
  logic [9:0]  frozen_cmd_rsp_data;
  logic        frozen_join_open;
  logic [29:0] frozen_blk_page;
  logic [9:0]  frozen_blk_key;
  logic        frozen_locked;
  logic        frozen_blk_set;
  logic [3:0]  frozen_eng_rd_req;
  logic [3:0]  frozen_eng_wr_req;
  logic        frozen_eng_wr_allowed;
  logic        frozen_mark_valid;
  logic [23:0] frozen_fab_load;
  logic [36:0] frozen_fab_data;
  logic        frozen_busy;
  logic [3:0]  frozen_state;
  logic [7:0]  frozen_cmd_id;
  logic        frozen_page_absent;

  frozen_rmt_engine u_frozen (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .init_done           (init_done),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (frozen_cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_rsp_valid       (frozen_cmd_rsp_valid),
    .cmd_rsp_data        (frozen_cmd_rsp_data),
    .join_open           (frozen_join_open),
    .blk_page            (frozen_blk_page),
    .blk_key             (frozen_blk_key),
    .locked              (frozen_locked),
    .blk_set             (frozen_blk_set),
    .eng_rd_req          (frozen_eng_rd_req),
    .eng_rd_ack          (eng_rd_ack),
    .eng_rd_done         (eng_rd_done),
    .eng_present         (eng_present),
    .eng_uncorrectable   (eng_uncorrectable),
    .eng_sharers         (eng_sharers),
    .eng_wr_req          (frozen_eng_wr_req),
    .eng_wr_ack          (eng_wr_ack),
    .eng_wr_allowed      (frozen_eng_wr_allowed),
    .eng_wr_done         (eng_wr_done),
    .eng_wr_cancel       (eng_wr_cancel),
    .slice_join_valid    (slice_join_valid),
    .slice_join_sharers  (slice_join_sharers),
    .walker_join_valid   (walker_join_valid),
    .walker_join_sharers (walker_join_sharers),
    .mark_valid          (frozen_mark_valid),
    .marked_pending      (marked_pending),
    .fab_load            (frozen_fab_load),
    .fab_data            (frozen_fab_data),
    .fab_pending         (fab_pending),
    .fab_done            (fab_done),
    .busy                (frozen_busy),
    .state               (frozen_state),
    .cmd_id              (frozen_cmd_id),
    .page_absent         (frozen_page_absent)
  );

  // patched unit
  logic        patched_cmd_ready;
  logic        patched_cmd_rsp_valid;
  logic [9:0]  patched_cmd_rsp_data;
  logic        patched_join_open;
  logic [29:0] patched_blk_page;
  logic [9:0]  patched_blk_key;
  logic        patched_locked;
  logic        patched_blk_set;
  logic [3:0]  patched_eng_rd_req;
  logic [3:0]  patched_eng_wr_req;
  logic        patched_eng_wr_allowed;
  logic        patched_mark_valid;
  logic [23:0] patched_fab_load;
  logic [36:0] patched_fab_data;
  logic        patched_busy;
  logic [3:0]  patched_state;
  logic [7:0]  patched_cmd_id;
  logic        patched_page_absent;

  rmt_engine u_patched (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_early),
    .scan_en             (1'b0),
    .init_done           (init_done),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (patched_cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_rsp_valid       (patched_cmd_rsp_valid),
    .cmd_rsp_data        (patched_cmd_rsp_data),
    .join_open           (patched_join_open),
    .blk_page            (patched_blk_page),
    .blk_key             (patched_blk_key),
    .locked              (patched_locked),
    .blk_set             (patched_blk_set),
    .eng_rd_req          (patched_eng_rd_req),
    .eng_rd_ack          (eng_rd_ack),
    .eng_rd_done         (eng_rd_done),
    .eng_present         (eng_present),
    .eng_uncorrectable   (eng_uncorrectable),
    .eng_sharers         (eng_sharers),
    .eng_wr_req          (patched_eng_wr_req),
    .eng_wr_ack          (eng_wr_ack),
    .eng_wr_allowed      (patched_eng_wr_allowed),
    .eng_wr_done         (eng_wr_done),
    .eng_wr_cancel       (eng_wr_cancel),
    .slice_join_valid    (slice_join_valid),
    .slice_join_sharers  (slice_join_sharers),
    .walker_join_valid   (walker_join_valid),
    .walker_join_sharers (walker_join_sharers),
    .mark_valid          (patched_mark_valid),
    .marked_pending      (marked_pending),
    .fab_load            (patched_fab_load),
    .fab_data            (patched_fab_data),
    .fab_pending         (fab_pending),
    .fab_done            (fab_done),
    .busy                (patched_busy),
    .state               (patched_state),
    .cmd_id              (patched_cmd_id),
    .page_absent         (patched_page_absent)
  );

  // start from any state in which the shared registers agree and each pin register shows its output
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_patched.state_q == u_frozen.state_q);
      assume (u_patched.ready_q == u_frozen.ready_q);
      assume (u_patched.blk_valid_q == u_frozen.blk_valid_q);
      assume (u_patched.page_q == u_frozen.page_q);
      assume (u_patched.key_q == u_frozen.key_q);
      assume (u_patched.id_q == u_frozen.id_q);
      assume (u_patched.blk_set_q == u_frozen.blk_set_q);
      assume (u_patched.locked_q == u_frozen.locked_q);
      assume (u_patched.absent_q == u_frozen.absent_q);
      assume (u_patched.rsp_valid_q == (u_frozen.rsp_valid_q & ~rst));
      assume (u_patched.rsp_status_q == u_frozen.rsp_status_q);
      assume (u_patched.rd_req_q == u_frozen.rd_req_q);
      assume (u_patched.wr_req_q == u_frozen.wr_req_q);
      assume (u_patched.needs_pass_q == u_frozen.needs_pass_q);
      assume (u_patched.pass_set_q == u_frozen.pass_set_q);
      assume (u_patched.load_q == u_frozen.load_q);
      assume (u_patched.purge_q == u_frozen.purge_q);
      assume (u_patched.line_q == u_frozen.line_q);
      assume (u_patched.u_gate_command.enable_latch == u_frozen.u_gate_command.enable_latch);
      assume (u_patched.cmd_ready_q == (u_frozen.ready_q & ~rst));
    end
  end

  // ports
  always_comb begin
    assert (patched_cmd_ready == frozen_cmd_ready);
    assert (patched_cmd_rsp_valid == frozen_cmd_rsp_valid);
    assert (patched_cmd_rsp_data == frozen_cmd_rsp_data);
    assert (patched_join_open == frozen_join_open);
    assert (patched_blk_page == frozen_blk_page);
    assert (patched_blk_key == frozen_blk_key);
    assert (patched_locked == frozen_locked);
    assert (patched_blk_set == frozen_blk_set);
    assert (patched_eng_rd_req == frozen_eng_rd_req);
    assert (patched_eng_wr_req == frozen_eng_wr_req);
    assert (patched_eng_wr_allowed == frozen_eng_wr_allowed);
    assert (patched_mark_valid == frozen_mark_valid);
    assert (patched_fab_load == frozen_fab_load);
    assert (patched_fab_data == frozen_fab_data);
    assert (patched_busy == frozen_busy);
    assert (patched_state == frozen_state);
    assert (patched_cmd_id == frozen_cmd_id);
    assert (patched_page_absent == frozen_page_absent);
  end

endmodule
