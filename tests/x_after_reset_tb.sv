`timescale 1ns / 1ps

module x_after_reset_tb;

  localparam int CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         chk0_ready;
  logic         chk1_ready;
  logic         chk2_ready;
  logic         chk3_ready;
  logic         vrd0_valid;
  logic         vrd1_valid;
  logic         vrd2_valid;
  logic         vrd3_valid;
  logic [11:0]  vrd0_data;
  logic [11:0]  vrd1_data;
  logic [11:0]  vrd2_data;
  logic [11:0]  vrd3_data;
  logic [23:0]  fab_req_valid;
  logic [36:0]  fab_req_data;
  logic         cmd_ready;
  logic         cmd_rsp_valid;
  logic [9:0]   cmd_rsp_data;
  logic         miss_valid;
  logic [63:0]  miss_data;
  logic         fill_ready;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [16:0]  scan_out;

  // clk at 889 ps, pclk at 5 ns
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always #2.5 pclk = ~pclk;

  // quiet inputs: no requests, every cluster idle
  rmt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .chk0_valid    (1'b0),
    .chk0_ready    (chk0_ready),
    .chk0_data     (48'd0),
    .chk1_valid    (1'b0),
    .chk1_ready    (chk1_ready),
    .chk1_data     (48'd0),
    .chk2_valid    (1'b0),
    .chk2_ready    (chk2_ready),
    .chk2_data     (48'd0),
    .chk3_valid    (1'b0),
    .chk3_ready    (chk3_ready),
    .chk3_data     (48'd0),
    .vrd0_valid    (vrd0_valid),
    .vrd0_data     (vrd0_data),
    .vrd1_valid    (vrd1_valid),
    .vrd1_data     (vrd1_data),
    .vrd2_valid    (vrd2_valid),
    .vrd2_data     (vrd2_data),
    .vrd3_valid    (vrd3_valid),
    .vrd3_data     (vrd3_data),
    .cmt0_valid    (1'b0),
    .cmt0_tag      (8'd0),
    .cmt1_valid    (1'b0),
    .cmt1_tag      (8'd0),
    .cmt2_valid    (1'b0),
    .cmt2_tag      (8'd0),
    .cmt3_valid    (1'b0),
    .cmt3_tag      (8'd0),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (24'd0),
    .fab_req_data  (fab_req_data),
    .fab_ack       ({24{1'b1}}),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_data  (cmd_rsp_data),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b0),
    .miss_data     (miss_data),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (64'd0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (12'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  int unknowns = 0;
  int samples = 0;
  int ready_cycle = -1;

  // narrower outputs are zero-extended, so only their own bits can be unknown
  task automatic probe(input string name, input logic [23:0] value, input int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        if (cycle < 0) begin
          $display("x_after_reset: %s = %b at %.3f ns", name, value, $realtime);
        end else begin
          $display("x_after_reset: %s = %b at %.3f ns, clk cycle %0d after reset", name, value, $realtime, cycle);
        end
      end
    end
  endtask

  // The handshake outputs must be known from the rising edge that the interface specification gives, counted in
  // each output's own clock from the reset pins' fall at time zero, while the resets are still held.
  int defined_edge = 3;

  initial begin
    void'($value$plusargs("defined_edge=%d", defined_edge));
    repeat (defined_edge) @(posedge clk);
    while (!rst_n) begin
      @(negedge clk);
      if (rst_n) break;
      probe("chk_ready during reset", 24'({chk0_ready, chk1_ready, chk2_ready, chk3_ready}), -1);
      probe("vrd_valid during reset", 24'({vrd0_valid, vrd1_valid, vrd2_valid, vrd3_valid}), -1);
      probe("fab_req_valid during reset", fab_req_valid, -1);
      probe("cmd and walker during reset", 24'({cmd_ready, cmd_rsp_valid, miss_valid, fill_ready}), -1);
    end
  end

  initial begin
    repeat (defined_edge) @(posedge pclk);
    while (!presetn) begin
      @(negedge pclk);
      if (presetn) break;
      probe("apb_ready during reset", 24'(apb_ready), -1);
    end
  end

  initial begin
    // both resets together for their minimum length with both clocks running
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      probe("chk0_ready", 24'(chk0_ready), cycle);
      probe("chk1_ready", 24'(chk1_ready), cycle);
      probe("chk2_ready", 24'(chk2_ready), cycle);
      probe("chk3_ready", 24'(chk3_ready), cycle);
      probe("vrd0_valid", 24'(vrd0_valid), cycle);
      probe("vrd1_valid", 24'(vrd1_valid), cycle);
      probe("vrd2_valid", 24'(vrd2_valid), cycle);
      probe("vrd3_valid", 24'(vrd3_valid), cycle);
      probe("fab_req_valid", fab_req_valid, cycle);
      probe("cmd_ready", 24'(cmd_ready), cycle);
      probe("cmd_rsp_valid", 24'(cmd_rsp_valid), cycle);
      probe("miss_valid", 24'(miss_valid), cycle);
      probe("fill_ready", 24'(fill_ready), cycle);
      probe("apb_ready", 24'(apb_ready), cycle);
      probe("apb_slverr", 24'(apb_slverr), cycle);
      probe("scan_out", 24'(scan_out), cycle);
      if (ready_cycle < 0 && chk0_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    $display("x_after_reset: %0d samples over %0d clk cycles and the reset from edge %0d, %0d unknown, chk0_ready rose in cycle %0d",
             samples, CYCLES, defined_edge, unknowns, ready_cycle);
    if (unknowns == 0) begin
      $display("X_AFTER_RESET PASS");
    end else begin
      $display("X_AFTER_RESET FAIL");
    end
    $finish;
  end

endmodule
