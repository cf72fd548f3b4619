module reset_sync_miter (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  logic frozen_rst;
  logic frozen_mode_rst;
  logic early_rst;
  logic early_rst_early;
  logic plain_rst;
  logic plain_rst_early;

  // early form against the frozen one in functional mode
  frozen_rmt_reset_sync u_frozen (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (frozen_rst)
  );

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_early (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_early (early_rst_early),
    .rst       (early_rst)
  );

  // plain form against the frozen one in both modes
  frozen_rmt_reset_sync u_frozen_mode (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (frozen_mode_rst)
  );

  rmt_reset_sync u_plain (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_early (plain_rst_early),
    .rst       (plain_rst)
  );

  // synchronizers start equal, the held flop of the early form starts free
  logic first = 1'b1;

  always_comb begin
    if (first) begin
      assume (u_early.u_sync.meta == u_frozen.u_sync.meta);
      assume (u_early.u_sync.q == u_frozen.u_sync.q);
      assume (u_plain.u_sync.meta == u_frozen_mode.u_sync.meta);
      assume (u_plain.u_sync.q == u_frozen_mode.u_sync.q);
    end
  end

  // values of the previous edge
  logic stepped = 1'b0;
  logic early_rst_early_q;
  logic frozen_rst_q;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    stepped <= 1'b1;
    early_rst_early_q <= early_rst_early;
    frozen_rst_q <= frozen_rst;
  end

  always_comb begin
    if (stepped) begin
      assert (early_rst == early_rst_early_q);
      assert (early_rst == frozen_rst_q);
    end
    assert (plain_rst == frozen_mode_rst);
    assert (plain_rst_early == 1'b0);
  end

endmodule
