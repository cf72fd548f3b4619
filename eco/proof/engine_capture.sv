module engine_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [63:0]      cmd_data,
  output logic             cmd_rsp_valid,
  output logic [9:0]       cmd_rsp_data,
  output logic             join_open,
  output logic [29:0]      blk_page,
  output logic [9:0]       blk_key,
  output logic             locked,
  output logic             blk_set,
  output logic [3:0]       eng_rd_req,
  input  logic [3:0]       eng_rd_ack,
  input  logic [3:0]       eng_rd_done,
  input  logic [3:0]       eng_present,
  input  logic [3:0]       eng_uncorrectable,
  input  logic [3:0][23:0] eng_sharers,
  output logic [3:0]       eng_wr_req,
  input  logic [3:0]       eng_wr_ack,
  output logic             eng_wr_allowed,
  input  logic [3:0]       eng_wr_done,
  input  logic [3:0]       eng_wr_cancel,
  input  logic [3:0]       slice_join_valid,
  input  logic [3:0][23:0] slice_join_sharers,
  input  logic             walker_join_valid,
  input  logic [23:0]      walker_join_sharers,
  output logic             mark_valid,
  input  logic             marked_pending,
  output logic [23:0]      fab_load,
  output logic [36:0]      fab_data,
  input  logic [23:0]      fab_pending,
  input  logic [23:0]      fab_done,
  output logic             busy,
  output logic [3:0]       state,
  output logic [7:0]       cmd_id,
  output logic             page_absent
);

  // test mode reset from the pin, early reset from the synchronizer
  logic rst;
  logic rst_early;

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // capture cycle
  logic scan_en;

  assign scan_en = 1'b0;

  rmt_engine u_unit (.*);

  // frozen reference on the same pins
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
    .scan_en             (scan_en),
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

  // both scanned in with the same state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_unit.state_q == u_frozen.state_q);
      assume (u_unit.ready_q == u_frozen.ready_q);
      assume (u_unit.blk_valid_q == u_frozen.blk_valid_q);
      assume (u_unit.page_q == u_frozen.page_q);
      assume (u_unit.key_q == u_frozen.key_q);
      assume (u_unit.id_q == u_frozen.id_q);
      assume (u_unit.blk_set_q == u_frozen.blk_set_q);
      assume (u_unit.locked_q == u_frozen.locked_q);
      assume (u_unit.absent_q == u_frozen.absent_q);
      assume (u_unit.rsp_valid_q == u_frozen.rsp_valid_q);
      assume (u_unit.rsp_status_q == u_frozen.rsp_status_q);
      assume (u_unit.rd_req_q == u_frozen.rd_req_q);
      assume (u_unit.wr_req_q == u_frozen.wr_req_q);
      assume (u_unit.needs_pass_q == u_frozen.needs_pass_q);
      assume (u_unit.pass_set_q == u_frozen.pass_set_q);
      assume (u_unit.load_q == u_frozen.load_q);
      assume (u_unit.purge_q == u_frozen.purge_q);
      assume (u_unit.line_q == u_frozen.line_q);
      assume (u_unit.u_gate_command.enable_latch == u_frozen.u_gate_command.enable_latch);
    end
  end

  // capture
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin. Every other register keeps the frozen engine's value.
  logic stepped = 1'b0;
  logic clear_seen;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    clear_seen <= rst | ~u_reset.u_sync.q;
  end

  always_comb begin
    assert (u_unit.state_q == u_frozen.state_q);
    assert (u_unit.ready_q == u_frozen.ready_q);
    assert (u_unit.blk_valid_q == u_frozen.blk_valid_q);
    assert (u_unit.page_q == u_frozen.page_q);
    assert (u_unit.key_q == u_frozen.key_q);
    assert (u_unit.id_q == u_frozen.id_q);
    assert (u_unit.blk_set_q == u_frozen.blk_set_q);
    assert (u_unit.locked_q == u_frozen.locked_q);
    assert (u_unit.absent_q == u_frozen.absent_q);
    assert (u_unit.rsp_status_q == u_frozen.rsp_status_q);
    assert (u_unit.rd_req_q == u_frozen.rd_req_q);
    assert (u_unit.wr_req_q == u_frozen.wr_req_q);
    assert (u_unit.needs_pass_q == u_frozen.needs_pass_q);
    assert (u_unit.pass_set_q == u_frozen.pass_set_q);
    assert (u_unit.load_q == u_frozen.load_q);
    assert (u_unit.purge_q == u_frozen.purge_q);
    assert (u_unit.line_q == u_frozen.line_q);
    assert (u_unit.u_gate_command.enable_latch == u_frozen.u_gate_command.enable_latch);
  end

  always_comb begin
    if (stepped) begin
      assert (u_unit.cmd_ready_q == (clear_seen ? 1'b0 : u_frozen.ready_q));
      assert (u_unit.rsp_valid_q == (clear_seen ? 1'b0 : u_frozen.rsp_valid_q));
    end
  end

endmodule
