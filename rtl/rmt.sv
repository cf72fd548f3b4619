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

  localparam int SBW = $clog2(SB_DEPTH);

  // resets
  logic rst;
  logic rst_early;
  logic prst;
  logic prst_early;
  logic core_rst_p;

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  rmt_reset_sync #(
    .EARLY (1'b1)
  ) u_reset_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_early (prst_early),
    .rst       (prst)
  );

  rmt_reset_sync u_reset_core_apb (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (core_rst_p)
  );

  // port pins gathered by port number
  logic [3:0]        chk_valid;
  logic [3:0]        chk_ready;
  logic [3:0][47:0]  chk_data;
  logic [3:0]        vrd_valid;
  logic [3:0][11:0]  vrd_data;
  logic [3:0]        cmt_valid;
  logic [3:0][7:0]   cmt_tag;

  assign chk_valid = {chk3_valid, chk2_valid, chk1_valid, chk0_valid};
  assign chk_data = {chk3_data, chk2_data, chk1_data, chk0_data};
  assign cmt_valid = {cmt3_valid, cmt2_valid, cmt1_valid, cmt0_valid};
  assign cmt_tag = {cmt3_tag, cmt2_tag, cmt1_tag, cmt0_tag};

  assign chk0_ready = chk_ready[0];
  assign chk1_ready = chk_ready[1];
  assign chk2_ready = chk_ready[2];
  assign chk3_ready = chk_ready[3];
  assign vrd0_valid = vrd_valid[0];
  assign vrd1_valid = vrd_valid[1];
  assign vrd2_valid = vrd_valid[2];
  assign vrd3_valid = vrd_valid[3];
  assign vrd0_data = vrd_data[0];
  assign vrd1_data = vrd_data[1];
  assign vrd2_data = vrd_data[2];
  assign vrd3_data = vrd_data[3];

  // port to crossbar and scoreboard, index is the port
  logic [3:0]           head_valid;
  logic [3:0][29:0]     head_page;
  logic [3:0][9:0]      head_key;
  logic [3:0][7:0]      head_tag;
  logic [3:0][SBW-1:0]  head_entry;
  logic [3:0]           grant;
  logic [3:0]           rt_valid;
  logic [3:0][1:0]      rt_code;
  logic [3:0][1:0]      rt_reason;
  logic [3:0][7:0]      rt_tag;
  logic [3:0][SBW-1:0]  rt_entry;
  logic [3:0]           rsv_want;
  logic [3:0]           rsv_issue;
  logic [3:0][SBW-1:0]  rsv_entry;
  logic [3:0]           alloc_valid;
  logic [3:0][SBW-1:0]  alloc_entry;
  logic [3:0][29:0]     alloc_page;
  logic [3:0][7:0]      alloc_tag;
  logic [3:0]           vd_valid;
  logic [3:0]           verdict_counted;
  logic [3:0][SBW-1:0]  vd_entry;
  logic [3:0]           vd_allow;
  logic [3:0]           cm_valid;
  logic [3:0][7:0]      cm_tag;

  // crossbar to slices, index is the slice
  logic [3:0]           slot_free;
  logic [3:0]           rq_valid;
  logic [3:0][1:0]      rq_port;
  logic [3:0][29:0]     rq_page;
  logic [3:0][9:0]      rq_key;
  logic [3:0][7:0]      rq_tag;
  logic [3:0][SBW-1:0]  rq_entry;
  logic [3:0]           v_valid;
  logic [3:0][1:0]      v_port;
  logic [3:0][1:0]      v_code;
  logic [3:0][1:0]      v_reason;
  logic [3:0][7:0]      v_tag;
  logic [3:0][SBW-1:0]  v_entry;

  // slice side of the walker interface and engine
  logic [3:0]           sf_valid;
  logic [3:0]           sf_ready;
  logic [29:0]          sf_page;
  logic [9:0]           sf_key;
  logic [23:0]          sf_sharers;
  logic                 sf_joined;
  logic [3:0]           mshr_valid;
  logic [3:0][29:0]     mshr_page;
  logic [3:0][9:0]      mshr_key;
  logic [3:0]           mshr_take;
  logic                 join_open;
  logic                 blk_active;
  logic [29:0]          blk_page;
  logic [9:0]           blk_key;
  logic                 blk_set;
  logic                 locked;
  logic [3:0]           eng_rd_req;
  logic [3:0]           eng_rd_ack;
  logic [3:0]           eng_rd_done;
  logic [3:0]           eng_present;
  logic [3:0]           eng_uncorrectable;
  logic [3:0][23:0]     eng_sharers;
  logic [3:0]           eng_wr_req;
  logic [3:0]           eng_wr_ack;
  logic                 eng_wr_allowed;
  logic [3:0]           eng_wr_done;
  logic [3:0]           eng_wr_cancel;
  logic [3:0]           slice_join_valid;
  logic [3:0][23:0]     slice_join_sharers;
  logic                 walker_join_valid;
  logic [23:0]          walker_join_sharers;
  logic [23:0]          eng_wr_sharers;
  logic [3:0]           slice_init_done;
  logic                 init_done;
  logic                 mark_valid;
  logic                 marked_pending;
  logic [23:0]          fab_load;
  logic [36:0]          fab_data;
  logic [23:0]          fab_pending;
  logic [23:0]          fab_done;

  // status and events for the registers
  logic [3:0]           inj_arm;
  logic [63:0]          inj_mask;
  logic [3:0]           inj_take;
  logic [3:0][3:0]      ecc_corrected;
  logic [3:0][3:0]      ecc_uncorrectable;
  logic [3:0][7:0]      ecc_set;
  logic [3:0][7:0]      ecc_syndrome;
  logic [3:0]           dropped_fill;
  logic [3:0]           unexpected_commit;
  logic [23:0]          unexpected_ack;
  logic [7:0]           occupancy;
  logic                 engine_busy;
  logic [3:0]           engine_state;
  logic [7:0]           engine_id;
  logic                 engine_absent;
  logic [7:0]           verdict_code;

  assign init_done = &slice_init_done;

  // check ports
  for (genvar n = 0; n < 4; n++) begin : g_port
    rmt_port #(
      .SBW (SBW)
    ) u_port (
      .clk         (clk),
      .rst         (rst),
      .rst_early   (rst_early),
      .init_done   (init_done),
      .chk_valid   (chk_valid[n]),
      .chk_ready   (chk_ready[n]),
      .chk_data    (chk_data[n]),
      .vrd_valid   (vrd_valid[n]),
      .vrd_data    (vrd_data[n]),
      .cmt_valid   (cmt_valid[n]),
      .cmt_tag     (cmt_tag[n]),
      .head_valid  (head_valid[n]),
      .head_page   (head_page[n]),
      .head_key    (head_key[n]),
      .head_tag    (head_tag[n]),
      .head_entry  (head_entry[n]),
      .grant       (grant[n]),
      .rt_valid    (rt_valid[n]),
      .rt_code     (rt_code[n]),
      .rt_reason   (rt_reason[n]),
      .rt_tag      (rt_tag[n]),
      .rt_entry    (rt_entry[n]),
      .rsv_want    (rsv_want[n]),
      .rsv_issue   (rsv_issue[n]),
      .rsv_entry   (rsv_entry[n]),
      .alloc_valid (alloc_valid[n]),
      .alloc_entry (alloc_entry[n]),
      .alloc_page  (alloc_page[n]),
      .alloc_tag   (alloc_tag[n]),
      .vd_valid    (vd_valid[n]),
      .vd_entry    (vd_entry[n]),
      .vd_allow    (vd_allow[n]),
      .cm_valid    (cm_valid[n]),
      .cm_tag      (cm_tag[n])
    );

    assign verdict_code[2*n+:2] = vrd_data[n][11:10];
  end

  // crossbar
  rmt_xbar #(
    .SBW (SBW)
  ) u_xbar (
    .clk        (clk),
    .rst        (rst),
    .head_valid (head_valid),
    .head_page  (head_page),
    .head_key   (head_key),
    .head_tag   (head_tag),
    .head_entry (head_entry),
    .grant      (grant),
    .slot_free  (slot_free),
    .rq_valid   (rq_valid),
    .rq_port    (rq_port),
    .rq_page    (rq_page),
    .rq_key     (rq_key),
    .rq_tag     (rq_tag),
    .rq_entry   (rq_entry),
    .v_valid    (v_valid),
    .v_port     (v_port),
    .v_code     (v_code),
    .v_reason   (v_reason),
    .v_tag      (v_tag),
    .v_entry    (v_entry),
    .rt_valid   (rt_valid),
    .rt_code    (rt_code),
    .rt_reason  (rt_reason),
    .rt_tag     (rt_tag),
    .rt_entry   (rt_entry)
  );

  // slices
  for (genvar j = 0; j < 4; j++) begin : g_slice
    rmt_slice #(
      .SLICE (j),
      .SBW   (SBW)
    ) u_slice (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .slot_free         (slot_free[j]),
      .rq_valid          (rq_valid[j]),
      .rq_port           (rq_port[j]),
      .rq_page           (rq_page[j]),
      .rq_key            (rq_key[j]),
      .rq_tag            (rq_tag[j]),
      .rq_entry          (rq_entry[j]),
      .v_valid           (v_valid[j]),
      .v_port            (v_port[j]),
      .v_code            (v_code[j]),
      .v_reason          (v_reason[j]),
      .v_tag             (v_tag[j]),
      .v_entry           (v_entry[j]),
      .fill_valid        (sf_valid[j]),
      .fill_ready        (sf_ready[j]),
      .fill_page         (sf_page),
      .fill_key          (sf_key),
      .fill_sharers      (sf_sharers),
      .fill_joined       (sf_joined),
      .mshr_valid        (mshr_valid[j]),
      .mshr_page         (mshr_page[j]),
      .mshr_key          (mshr_key[j]),
      .mshr_take         (mshr_take[j]),
      .blk_set           (blk_set),
      .blk_page          (blk_page),
      .eng_rd_req        (eng_rd_req[j]),
      .eng_rd_ack        (eng_rd_ack[j]),
      .eng_rd_done       (eng_rd_done[j]),
      .eng_present       (eng_present[j]),
      .eng_uncorrectable (eng_uncorrectable[j]),
      .eng_sharers       (eng_sharers[j]),
      .eng_wr_req        (eng_wr_req[j]),
      .eng_wr_key        (blk_key),
      .eng_wr_sharers    (eng_wr_sharers),
      .eng_wr_ack        (eng_wr_ack[j]),
      .eng_wr_allowed    (eng_wr_allowed),
      .eng_wr_done       (eng_wr_done[j]),
      .eng_wr_cancel     (eng_wr_cancel[j]),
      .join_valid        (slice_join_valid[j]),
      .join_sharers      (slice_join_sharers[j]),
      .locked            (locked),
      .init_done         (slice_init_done[j]),
      .inj_arm           (inj_arm[j]),
      .inj_mask          (inj_mask),
      .inj_take          (inj_take[j]),
      .ecc_corrected     (ecc_corrected[j]),
      .ecc_uncorrectable (ecc_uncorrectable[j]),
      .ecc_set           (ecc_set[j]),
      .ecc_syndrome      (ecc_syndrome[j]),
      .dropped_fill      (dropped_fill[j])
    );
  end

  // scoreboard
  rmt_scoreboard #(
    .SB_DEPTH (SB_DEPTH),
    .SBW      (SBW)
  ) u_scoreboard (
    .clk               (clk),
    .rst               (rst),
    .rsv_want          (rsv_want),
    .rsv_issue         (rsv_issue),
    .rsv_entry         (rsv_entry),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_page        (alloc_page),
    .alloc_tag         (alloc_tag),
    .vd_valid          (vd_valid),
    .vd_entry          (vd_entry),
    .vd_allow          (vd_allow),
    .cm_valid          (cm_valid),
    .cm_tag            (cm_tag),
    .unexpected_commit (unexpected_commit),
    .mark_valid        (mark_valid),
    .mark_page         (blk_page),
    .marked_pending    (marked_pending),
    .occupancy         (occupancy)
  );

  // reassignment engine
  rmt_engine u_engine (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_rsp_valid       (cmd_rsp_valid),
    .cmd_rsp_data        (cmd_rsp_data),
    .join_open           (join_open),
    .blk_active          (blk_active),
    .blk_page            (blk_page),
    .blk_key             (blk_key),
    .locked              (locked),
    .blk_set             (blk_set),
    .eng_rd_req          (eng_rd_req),
    .eng_rd_ack          (eng_rd_ack),
    .eng_rd_done         (eng_rd_done),
    .eng_present         (eng_present),
    .eng_uncorrectable   (eng_uncorrectable),
    .eng_sharers         (eng_sharers),
    .eng_wr_req          (eng_wr_req),
    .eng_wr_ack          (eng_wr_ack),
    .eng_wr_allowed      (eng_wr_allowed),
    .eng_wr_sharers      (eng_wr_sharers),
    .eng_wr_done         (eng_wr_done),
    .eng_wr_cancel       (eng_wr_cancel),
    .slice_join_valid    (slice_join_valid),
    .slice_join_sharers  (slice_join_sharers),
    .walker_join_valid   (walker_join_valid),
    .walker_join_sharers (walker_join_sharers),
    .mark_valid          (mark_valid),
    .marked_pending      (marked_pending),
    .fab_load            (fab_load),
    .fab_data            (fab_data),
    .fab_pending         (fab_pending),
    .fab_done            (fab_done),
    .busy                (engine_busy),
    .state               (engine_state),
    .cmd_id              (engine_id),
    .page_absent         (engine_absent)
  );

  // fabric requests
  rmt_fabric_if u_fabric_if (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_data   (fab_req_data),
    .fab_ack        (fab_ack),
    .load           (fab_load),
    .data           (fab_data),
    .pending        (fab_pending),
    .done           (fab_done),
    .unexpected_ack (unexpected_ack)
  );

  // table walker
  rmt_walker_if u_walker_if (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .init_done    (init_done),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .mshr_valid   (mshr_valid),
    .mshr_page    (mshr_page),
    .mshr_key     (mshr_key),
    .mshr_take    (mshr_take),
    .sf_valid     (sf_valid),
    .sf_ready     (sf_ready),
    .sf_page      (sf_page),
    .sf_key       (sf_key),
    .sf_sharers   (sf_sharers),
    .sf_joined    (sf_joined),
    .blk_active    (blk_active),
    .join_open     (join_open),
    .blk_page      (blk_page),
    .blk_key       (blk_key),
    .join_valid    (walker_join_valid),
    .join_sharers  (walker_join_sharers)
  );

  // configuration registers across the apb clock
  logic        apb_req;
  logic        apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;

  rmt_apb u_apb (
    .pclk       (pclk),
    .prst       (prst),
    .prst_early (prst_early),
    .core_rst   (core_rst_p),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (apb_req),
    .req_write  (apb_req_write),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .ack        (apb_ack),
    .ack_rdata  (apb_ack_rdata),
    .ack_error  (apb_ack_error)
  );

  // the event counters count each verdict from the verdict register gated by the reset, not from the vrd_valid pin register
  assign verdict_counted = vd_valid & {4{~rst}};

  rmt_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .req               (apb_req),
    .req_write         (apb_req_write),
    .req_addr          (apb_req_addr),
    .req_wdata         (apb_req_wdata),
    .ack               (apb_ack),
    .ack_rdata         (apb_ack_rdata),
    .ack_error         (apb_ack_error),
    .init_done         (slice_init_done),
    .locked            (locked),
    .engine_busy       (engine_busy),
    .engine_state      (engine_state),
    .engine_id         (engine_id),
    .engine_absent     (engine_absent),
    .sb_occupancy      (occupancy),
    .check_accepted    (alloc_valid),
    .verdict_valid     (verdict_counted),
    .verdict_code      (verdict_code),
    .unexpected_commit (unexpected_commit),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_set           (ecc_set),
    .ecc_syndrome      (ecc_syndrome),
    .dropped_fill      (dropped_fill),
    .unexpected_ack    (unexpected_ack),
    .inj_arm           (inj_arm),
    .inj_mask          (inj_mask),
    .inj_take          (inj_take)
  );

  // Scan chains are stitched in the flow, so the RTL leaves scan_in open and scan_out at zero.
  assign scan_out = '0;

  logic unused;
  assign unused = ^scan_in;

endmodule
