module reset_sync_capture (
  input logic clk,
  input logic rst_n
);

  logic rst;
  logic rst_early;

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_early (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // pin values two edges back
  logic [1:0] stepped = 2'b00;
  logic rst_n_q;
  logic rst_n_qq;

  always_ff @(posedge clk) begin
    stepped <= {stepped[0], 1'b1};
    rst_n_q <= rst_n;
    rst_n_qq <= rst_n_q;
  end

  // The early reset stays on the synchronizer's second flop, so after a shift it holds the scanned-in
  // value and follows the pin two edges late only once the synchronizer has captured twice.
  always_comb begin
    assert (rst == ~rst_n);
    assert (rst_early == ~u_early.u_sync.q);
    if (stepped[1]) begin
      assert (rst_early == ~rst_n_qq);
    end
  end

endmodule
