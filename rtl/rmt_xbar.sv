module rmt_xbar #(
  parameter int SBW = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  // port heads, index is the port
  input  logic [3:0]           head_valid,
  input  logic [3:0][29:0]     head_page,
  input  logic [3:0][9:0]      head_key,
  input  logic [3:0][7:0]      head_tag,
  input  logic [3:0][SBW-1:0]  head_entry,
  output logic [3:0]           grant,

  // slice requests into the e1 registers, index is the slice
  input  logic [3:0]           slot_free,
  output logic [3:0]           rq_valid,
  output logic [3:0][1:0]      rq_port,
  output logic [3:0][29:0]     rq_page,
  output logic [3:0][9:0]      rq_key,
  output logic [3:0][7:0]      rq_tag,
  output logic [3:0][SBW-1:0]  rq_entry,

  // slice verdicts from the e4 registers, index is the slice
  input  logic [3:0]           v_valid,
  input  logic [3:0][1:0]      v_port,
  input  logic [3:0][1:0]      v_code,
  input  logic [3:0][1:0]      v_reason,
  input  logic [3:0][7:0]      v_tag,
  input  logic [3:0][SBW-1:0]  v_entry,

  // verdicts to the port e5 registers, index is the port
  output logic [3:0]           rt_valid,
  output logic [3:0][1:0]      rt_code,
  output logic [3:0][1:0]      rt_reason,
  output logic [3:0][7:0]      rt_tag,
  output logic [3:0][SBW-1:0]  rt_entry
);

  logic [3:0][3:0]  chosen;
  logic [3:0][3:0]  returning;

  // per-slice round robin and forward mux
  for (genvar j = 0; j < 4; j++) begin : g_slice
    logic [1:0]  first_q;
    logic [3:0]  request;
    logic [1:0]  winner;

    for (genvar n = 0; n < 4; n++) begin : g_request
      assign request[n] = head_valid[n] & (head_page[n][1:0] == 2'(j));
    end

    always_comb begin
      winner = first_q;
      for (int k = 3; k >= 0; k--) begin
        if (request[first_q + 2'(k)]) begin
          winner = first_q + 2'(k);
        end
      end
    end

    assign rq_valid[j] = slot_free[j] & |request;
    assign rq_port[j] = winner;

    for (genvar n = 0; n < 4; n++) begin : g_choose
      assign chosen[j][n] = rq_valid[j] & (winner == 2'(n));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first_q <= 2'(j);
      end else if (rq_valid[j]) begin
        first_q <= winner + 2'd1;
      end
    end

    assign rq_page[j] = ({30{chosen[j][0]}} & head_page[0]) | ({30{chosen[j][1]}} & head_page[1])
                      | ({30{chosen[j][2]}} & head_page[2]) | ({30{chosen[j][3]}} & head_page[3]);
    assign rq_key[j] = ({10{chosen[j][0]}} & head_key[0]) | ({10{chosen[j][1]}} & head_key[1])
                     | ({10{chosen[j][2]}} & head_key[2]) | ({10{chosen[j][3]}} & head_key[3]);
    assign rq_tag[j] = ({8{chosen[j][0]}} & head_tag[0]) | ({8{chosen[j][1]}} & head_tag[1])
                     | ({8{chosen[j][2]}} & head_tag[2]) | ({8{chosen[j][3]}} & head_tag[3]);
    assign rq_entry[j] = ({SBW{chosen[j][0]}} & head_entry[0]) | ({SBW{chosen[j][1]}} & head_entry[1])
                       | ({SBW{chosen[j][2]}} & head_entry[2]) | ({SBW{chosen[j][3]}} & head_entry[3]);
  end

  // grants
  for (genvar n = 0; n < 4; n++) begin : g_grant
    assign grant[n] = chosen[0][n] | chosen[1][n] | chosen[2][n] | chosen[3][n];
  end

  // return crossbar
  for (genvar n = 0; n < 4; n++) begin : g_return
    for (genvar j = 0; j < 4; j++) begin : g_source
      assign returning[n][j] = v_valid[j] & (v_port[j] == 2'(n));
    end

    assign rt_valid[n] = |returning[n];
    assign rt_code[n] = ({2{returning[n][0]}} & v_code[0]) | ({2{returning[n][1]}} & v_code[1])
                      | ({2{returning[n][2]}} & v_code[2]) | ({2{returning[n][3]}} & v_code[3]);
    assign rt_reason[n] = ({2{returning[n][0]}} & v_reason[0]) | ({2{returning[n][1]}} & v_reason[1])
                        | ({2{returning[n][2]}} & v_reason[2]) | ({2{returning[n][3]}} & v_reason[3]);
    assign rt_tag[n] = ({8{returning[n][0]}} & v_tag[0]) | ({8{returning[n][1]}} & v_tag[1])
                     | ({8{returning[n][2]}} & v_tag[2]) | ({8{returning[n][3]}} & v_tag[3]);
    assign rt_entry[n] = ({SBW{returning[n][0]}} & v_entry[0]) | ({SBW{returning[n][1]}} & v_entry[1])
                       | ({SBW{returning[n][2]}} & v_entry[2]) | ({SBW{returning[n][3]}} & v_entry[3]);
  end

endmodule
