module fabric_if_miter (
  input logic        clk,
  input logic        rst_early,
  input logic [23:0] fab_req_ready,
  input logic [23:0] fab_ack,
  input logic [23:0] load,
  input logic [36:0] data
);

  // reset relation of the patched design
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

  // frozen unit
  logic [23:0] frozen_fab_req_valid;
  logic [36:0] frozen_fab_req_data;
  logic [23:0] frozen_pending;
  logic [23:0] frozen_done;
  logic [23:0] frozen_unexpected_ack;

  frozen_rmt_fabric_if u_frozen (
    .clk            (clk),
    .rst            (rst),
    .fab_req_valid  (frozen_fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (frozen_fab_req_data),
    .fab_ack        (fab_ack),
    .load           (load),
    .data           (data),
    .pending        (frozen_pending),
    .done           (frozen_done),
    .unexpected_ack (frozen_unexpected_ack)
  );

  // patched unit
  logic [23:0] patched_fab_req_valid;
  logic [36:0] patched_fab_req_data;
  logic [23:0] patched_pending;
  logic [23:0] patched_done;
  logic [23:0] patched_unexpected_ack;

  rmt_fabric_if u_patched (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .fab_req_valid  (patched_fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (patched_fab_req_data),
    .fab_ack        (fab_ack),
    .load           (load),
    .data           (data),
    .pending        (patched_pending),
    .done           (patched_done),
    .unexpected_ack (patched_unexpected_ack)
  );

  // start from any state in which the shared registers agree and each pin register shows its output
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_patched.valid_q == u_frozen.valid_q);
      assume (u_patched.data_q == u_frozen.data_q);
      assume (u_patched.ack_q == u_frozen.ack_q);
      assume (u_patched.taken_q == u_frozen.taken_q);
      assume (u_patched.taken_late_q == u_frozen.taken_late_q);
      assume (u_patched.done_q == u_frozen.done_q);
      assume (u_patched.unexpected_q == u_frozen.unexpected_q);
      assume (u_patched.valid_pin == (u_frozen.valid_q & {24{~rst}}));
    end
  end

  // ports
  always_comb begin
    assert (patched_fab_req_valid == frozen_fab_req_valid);
    assert (patched_fab_req_data == frozen_fab_req_data);
    assert (patched_pending == frozen_pending);
    assert (patched_done == frozen_done);
    assert (patched_unexpected_ack == frozen_unexpected_ack);
  end

endmodule
