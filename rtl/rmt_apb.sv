module rmt_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_early,
  input  logic        core_rst,

  // apb completer
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // crossing to the core
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic        ack_sync;
  logic        ready_q;
  logic        ready_pin;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic        idle;
  logic        launch;
  logic        refuse;
  logic        finish;

  rmt_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // transfer control
  // A request to the core starts in the access phase, so a setup phase that the requester abandons
  // at a reset never acts, and none starts at the edge at which this side's reset takes effect. A
  // refusal acts on nothing and is decided from the setup phase on. A new request waits for the
  // synchronized acknowledge of the previous one to fall, also after a reset of this side alone.
  assign idle = ~req & ~ack_sync & ~ready_q;
  assign launch = apb_sel & apb_enable & idle & ~core_rst & ~prst_early;
  assign refuse = apb_sel & idle & core_rst;
  assign finish = req & (ack_sync | core_rst);

  // held request, stable until the acknowledge has been seen
  always_ff @(posedge pclk) begin
    if (launch & ~prst) begin
      req_write <= apb_write;
      req_addr <= apb_addr;
      req_wdata <= apb_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      req <= 1'b0;
      ready_q <= 1'b0;
      ready_pin <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= refuse | finish;
      ready_pin <= ~prst_early & (refuse | finish);
      if (launch) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end

      // Read data and the error flag load only at a completion that apb_ready shows, so an access
      // abandoned at a reset of this side leaves neither on the pins.
      if (~prst_early & (refuse | finish)) begin
        rdata_q <= core_rst ? '0 : ack_rdata;
        slverr_q <= core_rst | ack_error;
      end
    end
  end

  assign apb_ready = ready_pin;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

endmodule
