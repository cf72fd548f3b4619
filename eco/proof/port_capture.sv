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

  // capture from any scanned-in state
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin.
  logic stepped = 1'b0;
  logic clear_seen;

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    clear_seen <= rst | ~u_reset.u_sync.q;
  end

  always_comb begin
    if (stepped) begin
      assert (u_unit.chk_ready_q == (clear_seen ? 1'b0 : u_unit.ready_q));
      assert (u_unit.vrd_valid_q == (clear_seen ? 1'b0 : u_unit.verdict_valid_q));
    end
  end

endmodule
