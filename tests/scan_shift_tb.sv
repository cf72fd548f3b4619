`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int EXTRA = 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // both clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // shift mode with resets and requests idle
  rmt dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .chk0_valid    (1'b0),
    .chk0_ready    (),
    .chk0_data     (48'd0),
    .chk1_valid    (1'b0),
    .chk1_ready    (),
    .chk1_data     (48'd0),
    .chk2_valid    (1'b0),
    .chk2_ready    (),
    .chk2_data     (48'd0),
    .chk3_valid    (1'b0),
    .chk3_ready    (),
    .chk3_data     (48'd0),
    .vrd0_valid    (),
    .vrd0_data     (),
    .vrd1_valid    (),
    .vrd1_data     (),
    .vrd2_valid    (),
    .vrd2_data     (),
    .vrd3_valid    (),
    .vrd3_data     (),
    .cmt0_valid    (1'b0),
    .cmt0_tag      (8'd0),
    .cmt1_valid    (1'b0),
    .cmt1_tag      (8'd0),
    .cmt2_valid    (1'b0),
    .cmt2_tag      (8'd0),
    .cmt3_valid    (1'b0),
    .cmt3_tag      (8'd0),
    .fab_req_valid (),
    .fab_req_ready (24'd0),
    .fab_req_data  (),
    .fab_ack       ({24{1'b1}}),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (64'd0),
    .cmd_rsp_valid (),
    .cmd_rsp_data  (),
    .miss_valid    (),
    .miss_ready    (1'b0),
    .miss_data     (),
    .fill_valid    (1'b0),
    .fill_ready    (),
    .fill_data     (64'd0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (12'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (),
    .apb_ready     (),
    .apb_slverr    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int same [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int failures = 0;

  // 0011 0101, then a 16-bit LFSR seeded by the chain number, so that a wrong length or a crossed chain cannot match
  function automatic logic pattern(input int chain, input int index);
    logic [15:0] state;
    if (index < 8) begin
      return 8'b0011_0101 >> (7 - index);
    end
    state = 16'hACE1 ^ 16'(chain * 16'h1021);
    for (int step = 8; step < index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN_SHIFT FAIL no +length%0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Before rising edge c, scan_out must show the bit driven at edge c minus the chain's length.
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < length[chain] + EXTRA) begin
          if (scan_out[chain] === pattern(chain, index)) begin
            same[chain]++;
          end else if (scan_out[chain] === !pattern(chain, index)) begin
            inverted[chain]++;
          end
        end
        scan_in[chain] = (cycle < length[chain] + EXTRA) ? pattern(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int bits;
      bits = length[chain] + EXTRA;
      if (same[chain] == bits) begin
        $display("scan_shift: chain %0d, %0d cells, %0d bits flushed unchanged", chain, length[chain], bits);
      end else if (inverted[chain] == bits) begin
        $display("scan_shift: chain %0d, %0d cells, %0d bits flushed inverted", chain, length[chain], bits);
      end else begin
        failures++;
        $display("scan_shift: chain %0d, %0d cells, %0d of %0d bits unchanged and %0d inverted", chain, length[chain],
                 same[chain], bits, inverted[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
