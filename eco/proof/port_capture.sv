module port_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic        chk_valid,
  output logic        chk_ready,
  input  logic [47:0] chk_data,
  output logic        vrd_valid,
  output logic [11:0] vrd_data,
  input  logic        cmt_valid,
  input  logic [7:0]  cmt_tag,
  output logic        head_valid,
  output logic [29:0] head_page,
  output logic [9:0]  head_key,
  output logic [7:0]  head_tag,
  output logic [5:0]  head_entry,
  input  logic        grant,
  input  logic        rt_valid,
  input  logic [1:0]  rt_code,
  input  logic [1:0]  rt_reason,
  input  logic [7:0]  rt_tag,
  input  logic [5:0]  rt_entry,
  output logic        rsv_want,
  input  logic        rsv_issue,
  input  logic [5:0]  rsv_entry,
  output logic        alloc_valid,
  output logic [5:0]  alloc_entry,
  output logic [29:0] alloc_page,
  output logic [7:0]  alloc_tag,
  output logic        vd_valid,
  output logic [5:0]  vd_entry,
  output logic        vd_allow,
  output logic        cm_valid,
  output logic [7:0]  cm_tag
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

  rmt_port #(
    .SBW (6)
  ) u_unit (.*);

  // frozen reference on the same pins
  logic        frozen_chk_ready;
  logic        frozen_vrd_valid;
  logic [11:0] frozen_vrd_data;
  logic        frozen_head_valid;
  logic [29:0] frozen_head_page;
  logic [9:0]  frozen_head_key;
  logic [7:0]  frozen_head_tag;
  logic [5:0]  frozen_head_entry;
  logic        frozen_rsv_want;
  logic        frozen_alloc_valid;
  logic [5:0]  frozen_alloc_entry;
  logic [29:0] frozen_alloc_page;
  logic [7:0]  frozen_alloc_tag;
  logic        frozen_vd_valid;
  logic [5:0]  frozen_vd_entry;
  logic        frozen_vd_allow;
  logic        frozen_cm_valid;
  logic [7:0]  frozen_cm_tag;

  frozen_rmt_port #(
    .SBW (6)
  ) u_frozen (
    .clk         (clk),
    .rst         (rst),
    .init_done   (init_done),
    .chk_valid   (chk_valid),
    .chk_ready   (frozen_chk_ready),
    .chk_data    (chk_data),
    .vrd_valid   (frozen_vrd_valid),
    .vrd_data    (frozen_vrd_data),
    .cmt_valid   (cmt_valid),
    .cmt_tag     (cmt_tag),
    .head_valid  (frozen_head_valid),
    .head_page   (frozen_head_page),
    .head_key    (frozen_head_key),
    .head_tag    (frozen_head_tag),
    .head_entry  (frozen_head_entry),
    .grant       (grant),
    .rt_valid    (rt_valid),
    .rt_code     (rt_code),
    .rt_reason   (rt_reason),
    .rt_tag      (rt_tag),
    .rt_entry    (rt_entry),
    .rsv_want    (frozen_rsv_want),
    .rsv_issue   (rsv_issue),
    .rsv_entry   (rsv_entry),
    .alloc_valid (frozen_alloc_valid),
    .alloc_entry (frozen_alloc_entry),
    .alloc_page  (frozen_alloc_page),
    .alloc_tag   (frozen_alloc_tag),
    .vd_valid    (frozen_vd_valid),
    .vd_entry    (frozen_vd_entry),
    .vd_allow    (frozen_vd_allow),
    .cm_valid    (frozen_cm_valid),
    .cm_tag      (frozen_cm_tag)
  );

  // both scanned in with the same state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_unit.ready_q == u_frozen.ready_q);
      assume (u_unit.head_valid_q == u_frozen.head_valid_q);
      assume (u_unit.head_check_q == u_frozen.head_check_q);
      assume (u_unit.head_entry_q == u_frozen.head_entry_q);
      assume (u_unit.spare_valid_q == u_frozen.spare_valid_q);
      assume (u_unit.spare_check_q == u_frozen.spare_check_q);
      assume (u_unit.spare_entry_q == u_frozen.spare_entry_q);
      assume (u_unit.token0_valid_q == u_frozen.token0_valid_q);
      assume (u_unit.token0_q == u_frozen.token0_q);
      assume (u_unit.token1_valid_q == u_frozen.token1_valid_q);
      assume (u_unit.token1_q == u_frozen.token1_q);
      assume (u_unit.alloc_valid_q == u_frozen.alloc_valid_q);
      assume (u_unit.alloc_spare_q == u_frozen.alloc_spare_q);
      assume (u_unit.alloc_entry_q == u_frozen.alloc_entry_q);
      assume (u_unit.verdict_valid_q == u_frozen.verdict_valid_q);
      assume (u_unit.verdict_q == u_frozen.verdict_q);
      assume (u_unit.verdict_entry_q == u_frozen.verdict_entry_q);
      assume (u_unit.commit_valid_q == u_frozen.commit_valid_q);
      assume (u_unit.commit_tag_q == u_frozen.commit_tag_q);
    end
  end

  // capture
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin. Every other register keeps the frozen port's value.
  logic stepped = 1'b0;
  logic clear_seen;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    clear_seen <= rst | ~u_reset.u_sync.q;
  end

  always_comb begin
    assert (u_unit.ready_q == u_frozen.ready_q);
    assert (u_unit.head_valid_q == u_frozen.head_valid_q);
    assert (u_unit.head_check_q == u_frozen.head_check_q);
    assert (u_unit.head_entry_q == u_frozen.head_entry_q);
    assert (u_unit.spare_valid_q == u_frozen.spare_valid_q);
    assert (u_unit.spare_check_q == u_frozen.spare_check_q);
    assert (u_unit.spare_entry_q == u_frozen.spare_entry_q);
    assert (u_unit.token0_valid_q == u_frozen.token0_valid_q);
    assert (u_unit.token0_q == u_frozen.token0_q);
    assert (u_unit.token1_valid_q == u_frozen.token1_valid_q);
    assert (u_unit.token1_q == u_frozen.token1_q);
    assert (u_unit.alloc_valid_q == u_frozen.alloc_valid_q);
    assert (u_unit.alloc_spare_q == u_frozen.alloc_spare_q);
    assert (u_unit.alloc_entry_q == u_frozen.alloc_entry_q);
    assert (u_unit.verdict_valid_q == u_frozen.verdict_valid_q);
    assert (u_unit.verdict_q == u_frozen.verdict_q);
    assert (u_unit.verdict_entry_q == u_frozen.verdict_entry_q);
    assert (u_unit.commit_valid_q == u_frozen.commit_valid_q);
    assert (u_unit.commit_tag_q == u_frozen.commit_tag_q);
  end

  always_comb begin
    if (stepped) begin
      assert (u_unit.chk_ready_q == (clear_seen ? 1'b0 : u_frozen.ready_q));
      assert (u_unit.vrd_valid_q == (clear_seen ? 1'b0 : u_frozen.verdict_valid_q));
    end
  end

endmodule
