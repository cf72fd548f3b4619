module fabric_if_capture (
  input  logic        clk,
  input  logic        rst_n,
  output logic [23:0] fab_req_valid,
  input  logic [23:0] fab_req_ready,
  output logic [36:0] fab_req_data,
  input  logic [23:0] fab_ack,
  input  logic [23:0] load,
  input  logic [36:0] data,
  output logic [23:0] pending,
  output logic [23:0] done,
  output logic [23:0] unexpected_ack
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

  rmt_fabric_if u_unit (.*);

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
      assert (u_unit.valid_pin == (clear_seen ? 24'h0 : u_unit.valid_q));
    end
  end

endmodule
