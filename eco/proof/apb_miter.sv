module apb_miter (
  input logic        pclk,
  input logic        prst_early,
  input logic        core_rst,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [11:0] apb_addr,
  input logic [31:0] apb_wdata,
  input logic        ack,
  input logic [31:0] ack_rdata,
  input logic        ack_error
);

  // reset relation of the patched design
  logic prst;

  always_ff @(posedge pclk) begin
    prst <= prst_early;
  end

  // frozen unit
  logic [31:0] frozen_apb_rdata;
  logic        frozen_apb_ready;
  logic        frozen_apb_slverr;
  logic        frozen_req;
  logic        frozen_req_write;
  logic [11:0] frozen_req_addr;
  logic [31:0] frozen_req_wdata;

  frozen_rmt_apb u_frozen (
    .pclk       (pclk),
    .prst       (prst),
    .core_rst   (core_rst),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (frozen_apb_rdata),
    .apb_ready  (frozen_apb_ready),
    .apb_slverr (frozen_apb_slverr),
    .req        (frozen_req),
    .req_write  (frozen_req_write),
    .req_addr   (frozen_req_addr),
    .req_wdata  (frozen_req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  // patched unit
  logic [31:0] patched_apb_rdata;
  logic        patched_apb_ready;
  logic        patched_apb_slverr;
  logic        patched_req;
  logic        patched_req_write;
  logic [11:0] patched_req_addr;
  logic [31:0] patched_req_wdata;

  rmt_apb u_patched (
    .pclk       (pclk),
    .prst       (prst),
    .prst_early (prst_early),
    .core_rst   (core_rst),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (patched_apb_rdata),
    .apb_ready  (patched_apb_ready),
    .apb_slverr (patched_apb_slverr),
    .req        (patched_req),
    .req_write  (patched_req_write),
    .req_addr   (patched_req_addr),
    .req_wdata  (patched_req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  // start from any state in which the shared registers agree and each pin register shows its output
  logic first = 1'b1;

  always_ff @(posedge pclk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_patched.u_ack_sync.meta == u_frozen.u_ack_sync.meta);
      assume (u_patched.u_ack_sync.q == u_frozen.u_ack_sync.q);
      assume (u_patched.req == u_frozen.req);
      assume (u_patched.req_write == u_frozen.req_write);
      assume (u_patched.req_addr == u_frozen.req_addr);
      assume (u_patched.req_wdata == u_frozen.req_wdata);
      assume (u_patched.ready_q == u_frozen.ready_q);
      assume (u_patched.slverr_q == u_frozen.slverr_q);
      assume (u_patched.rdata_q == u_frozen.rdata_q);
      assume (u_patched.ready_pin == (u_frozen.ready_q & ~prst));
    end
  end

  // ports
  always_comb begin
    assert (patched_apb_rdata == frozen_apb_rdata);
    assert (patched_apb_ready == frozen_apb_ready);
    assert (patched_apb_slverr == frozen_apb_slverr);
    assert (patched_req == frozen_req);
    assert (patched_req_write == frozen_req_write);
    assert (patched_req_addr == frozen_req_addr);
    assert (patched_req_wdata == frozen_req_wdata);
  end

endmodule
