module port_miter (
  input logic        clk,
  input logic        rst_early,
  input logic        init_done,
  input logic        chk_valid,
  input logic [47:0] chk_data,
  input logic        cmt_valid,
  input logic [7:0]  cmt_tag,
  input logic        grant,
  input logic        rt_valid,
  input logic [1:0]  rt_code,
  input logic [1:0]  rt_reason,
  input logic [7:0]  rt_tag,
  input logic [5:0]  rt_entry,
  input logic        rsv_issue,
  input logic [5:0]  rsv_entry
);

  // reset relation of the patched design
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

  // frozen unit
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

  // patched unit
  logic        patched_chk_ready;
  logic        patched_vrd_valid;
  logic [11:0] patched_vrd_data;
  logic        patched_head_valid;
  logic [29:0] patched_head_page;
  logic [9:0]  patched_head_key;
  logic [7:0]  patched_head_tag;
  logic [5:0]  patched_head_entry;
  logic        patched_rsv_want;
  logic        patched_alloc_valid;
  logic [5:0]  patched_alloc_entry;
  logic [29:0] patched_alloc_page;
  logic [7:0]  patched_alloc_tag;
  logic        patched_vd_valid;
  logic [5:0]  patched_vd_entry;
  logic        patched_vd_allow;
  logic        patched_cm_valid;
  logic [7:0]  patched_cm_tag;

  rmt_port #(
    .SBW (6)
  ) u_patched (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .init_done   (init_done),
    .chk_valid   (chk_valid),
    .chk_ready   (patched_chk_ready),
    .chk_data    (chk_data),
    .vrd_valid   (patched_vrd_valid),
    .vrd_data    (patched_vrd_data),
    .cmt_valid   (cmt_valid),
    .cmt_tag     (cmt_tag),
    .head_valid  (patched_head_valid),
    .head_page   (patched_head_page),
    .head_key    (patched_head_key),
    .head_tag    (patched_head_tag),
    .head_entry  (patched_head_entry),
    .grant       (grant),
    .rt_valid    (rt_valid),
    .rt_code     (rt_code),
    .rt_reason   (rt_reason),
    .rt_tag      (rt_tag),
    .rt_entry    (rt_entry),
    .rsv_want    (patched_rsv_want),
    .rsv_issue   (rsv_issue),
    .rsv_entry   (rsv_entry),
    .alloc_valid (patched_alloc_valid),
    .alloc_entry (patched_alloc_entry),
    .alloc_page  (patched_alloc_page),
    .alloc_tag   (patched_alloc_tag),
    .vd_valid    (patched_vd_valid),
    .vd_entry    (patched_vd_entry),
    .vd_allow    (patched_vd_allow),
    .cm_valid    (patched_cm_valid),
    .cm_tag      (patched_cm_tag)
  );

  // start from any state in which the shared registers agree and each pin register shows its output
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_patched.ready_q == u_frozen.ready_q);
      assume (u_patched.head_valid_q == u_frozen.head_valid_q);
      assume (u_patched.head_check_q == u_frozen.head_check_q);
      assume (u_patched.head_entry_q == u_frozen.head_entry_q);
      assume (u_patched.spare_valid_q == u_frozen.spare_valid_q);
      assume (u_patched.spare_check_q == u_frozen.spare_check_q);
      assume (u_patched.spare_entry_q == u_frozen.spare_entry_q);
      assume (u_patched.token0_valid_q == u_frozen.token0_valid_q);
      assume (u_patched.token0_q == u_frozen.token0_q);
      assume (u_patched.token1_valid_q == u_frozen.token1_valid_q);
      assume (u_patched.token1_q == u_frozen.token1_q);
      assume (u_patched.alloc_valid_q == u_frozen.alloc_valid_q);
      assume (u_patched.alloc_spare_q == u_frozen.alloc_spare_q);
      assume (u_patched.alloc_entry_q == u_frozen.alloc_entry_q);
      assume (u_patched.verdict_valid_q == u_frozen.verdict_valid_q);
      assume (u_patched.verdict_q == u_frozen.verdict_q);
      assume (u_patched.verdict_entry_q == u_frozen.verdict_entry_q);
      assume (u_patched.commit_valid_q == u_frozen.commit_valid_q);
      assume (u_patched.commit_tag_q == u_frozen.commit_tag_q);
      assume (u_patched.chk_ready_q == (u_frozen.ready_q & ~rst));
      assume (u_patched.vrd_valid_q == (u_frozen.verdict_valid_q & ~rst));
    end
  end

  // ports
  always_comb begin
    assert (patched_chk_ready == frozen_chk_ready);
    assert (patched_vrd_valid == frozen_vrd_valid);
    assert (patched_vrd_data == frozen_vrd_data);
    assert (patched_head_valid == frozen_head_valid);
    assert (patched_head_page == frozen_head_page);
    assert (patched_head_key == frozen_head_key);
    assert (patched_head_tag == frozen_head_tag);
    assert (patched_head_entry == frozen_head_entry);
    assert (patched_rsv_want == frozen_rsv_want);
    assert (patched_alloc_valid == frozen_alloc_valid);
    assert (patched_alloc_entry == frozen_alloc_entry);
    assert (patched_alloc_page == frozen_alloc_page);
    assert (patched_alloc_tag == frozen_alloc_tag);
    assert (patched_vd_valid == frozen_vd_valid);
    assert (patched_vd_entry == frozen_vd_entry);
    assert (patched_vd_allow == frozen_vd_allow);
    assert (patched_cm_valid == frozen_cm_valid);
    assert (patched_cm_tag == frozen_cm_tag);
  end

endmodule
