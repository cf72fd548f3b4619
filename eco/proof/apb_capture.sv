module apb_capture (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // test mode reset from the pin, early reset from the synchronizer
  logic prst;
  logic prst_early;

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (1'b1),
    .rst_early (prst_early),
    .rst       (prst)
  );

  rmt_apb u_unit (.*);

  // capture from any scanned-in state
  // The pin registers clear on the domain's reset and on the synchronizer's second flop, which scan
  // sets apart from the reset pin.
  logic stepped = 1'b0;
  logic clear_seen;

  always_ff @(posedge pclk) begin
    stepped <= 1'b1;
    clear_seen <= prst | ~u_reset.u_sync.q;
  end

  always_comb begin
    if (stepped) begin
      assert (u_unit.ready_pin == (clear_seen ? 1'b0 : u_unit.ready_q));
    end
  end

endmodule
