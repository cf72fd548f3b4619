module rmt #(
  parameter int SB_DEPTH = 44
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // write-check ports
  input  logic         chk0_valid,
  output logic         chk0_ready,
  input  logic [47:0]  chk0_data,
  input  logic         chk1_valid,
  output logic         chk1_ready,
  input  logic [47:0]  chk1_data,
  input  logic         chk2_valid,
  output logic         chk2_ready,
  input  logic [47:0]  chk2_data,
  input  logic         chk3_valid,
  output logic         chk3_ready,
  input  logic [47:0]  chk3_data,

  // verdicts
  output logic         vrd0_valid,
  output logic [11:0]  vrd0_data,
  output logic         vrd1_valid,
  output logic [11:0]  vrd1_data,
  output logic         vrd2_valid,
  output logic [11:0]  vrd2_data,
  output logic         vrd3_valid,
  output logic [11:0]  vrd3_data,

  // commits
  input  logic         cmt0_valid,
  input  logic [7:0]   cmt0_tag,
  input  logic         cmt1_valid,
  input  logic [7:0]   cmt1_tag,
  input  logic         cmt2_valid,
  input  logic [7:0]   cmt2_tag,
  input  logic         cmt3_valid,
  input  logic [7:0]   cmt3_tag,

  // coherent fabric
  output logic [23:0]  fab_req_valid,
  input  logic [23:0]  fab_req_ready,
  output logic [36:0]  fab_req_data,
  input  logic [23:0]  fab_ack,

  // security processor commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cmd_rsp_valid,
  output logic [9:0]   cmd_rsp_data,

  // table walker
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [63:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,

  // configuration
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
