diff -u a/rmt.sv b/rmt.sv
--- a/rmt.sv
+++ b/rmt.sv
@@ -83,20 +83,28 @@
 
   // resets
   logic rst;
+  logic rst_early;
   logic prst;
+  logic prst_early;
   logic core_rst_p;
 
-  rmt_reset_sync u_reset_core (
+  rmt_reset_sync #(
+    .EARLY (1'b1)
+  ) u_reset_core (
     .clk       (clk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
+    .rst_early (rst_early),
     .rst       (rst)
   );
 
-  rmt_reset_sync u_reset_apb (
+  rmt_reset_sync #(
+    .EARLY (1'b1)
+  ) u_reset_apb (
     .clk       (pclk),
     .rst_n     (presetn),
     .test_mode (test_mode),
+    .rst_early (prst_early),
     .rst       (prst)
   );
 
@@ -104,6 +112,7 @@
     .clk       (pclk),
     .rst_n     (rst_n),
     .test_mode (test_mode),
+    .rst_early (),
     .rst       (core_rst_p)
   );
 
@@ -154,6 +163,7 @@
   logic [3:0][29:0]     alloc_page;
   logic [3:0][7:0]      alloc_tag;
   logic [3:0]           vd_valid;
+  logic [3:0]           verdict_counted;
   logic [3:0][SBW-1:0]  vd_entry;
   logic [3:0]           vd_allow;
   logic [3:0]           cm_valid;
@@ -241,6 +251,7 @@
     ) u_port (
       .clk         (clk),
       .rst         (rst),
+      .rst_early   (rst_early),
       .init_done   (init_done),
       .chk_valid   (chk_valid[n]),
       .chk_ready   (chk_ready[n]),
@@ -400,6 +411,7 @@
   rmt_engine u_engine (
     .clk                 (clk),
     .rst                 (rst),
+    .rst_early           (rst_early),
     .scan_en             (scan_en),
     .init_done           (init_done),
     .cmd_valid           (cmd_valid),
@@ -443,6 +455,7 @@
   rmt_fabric_if u_fabric_if (
     .clk            (clk),
     .rst            (rst),
+    .rst_early      (rst_early),
     .fab_req_valid  (fab_req_valid),
     .fab_req_ready  (fab_req_ready),
     .fab_req_data   (fab_req_data),
@@ -458,6 +471,7 @@
   rmt_walker_if u_walker_if (
     .clk          (clk),
     .rst          (rst),
+    .rst_early    (rst_early),
     .init_done    (init_done),
     .miss_valid   (miss_valid),
     .miss_ready   (miss_ready),
@@ -493,6 +507,7 @@
   rmt_apb u_apb (
     .pclk       (pclk),
     .prst       (prst),
+    .prst_early (prst_early),
     .core_rst   (core_rst_p),
     .apb_sel    (apb_sel),
     .apb_enable (apb_enable),
@@ -511,6 +526,9 @@
     .ack_error  (apb_ack_error)
   );
 
+  // the counters see each verdict as before, from the verdict register gated by the reset
+  assign verdict_counted = vd_valid & {4{~rst}};
+
   rmt_regs u_regs (
     .clk               (clk),
     .rst               (rst),
@@ -529,7 +547,7 @@
     .engine_absent     (engine_absent),
     .sb_occupancy      (occupancy),
     .check_accepted    (alloc_valid),
-    .verdict_valid     (vrd_valid),
+    .verdict_valid     (verdict_counted),
     .verdict_code      (verdict_code),
     .unexpected_commit (unexpected_commit),
     .ecc_corrected     (ecc_corrected),
diff -u a/rmt_apb.sv b/rmt_apb.sv
--- a/rmt_apb.sv
+++ b/rmt_apb.sv
@@ -1,6 +1,7 @@
 module rmt_apb (
   input  logic        pclk,
   input  logic        prst,
+  input  logic        prst_early,
   input  logic        core_rst,
 
   // apb completer
@@ -25,6 +26,7 @@
 
   logic        ack_sync;
   logic        ready_q;
+  logic        ready_pin;
   logic        slverr_q;
   logic [31:0] rdata_q;
   logic        idle;
@@ -62,10 +64,12 @@
     if (prst) begin
       req <= 1'b0;
       ready_q <= 1'b0;
+      ready_pin <= 1'b0;
       slverr_q <= 1'b0;
       rdata_q <= '0;
     end else begin
       ready_q <= refuse | finish;
+      ready_pin <= ~prst_early & (refuse | finish);
       if (launch) begin
         req <= 1'b1;
       end else if (finish) begin
@@ -80,7 +84,7 @@
     end
   end
 
-  assign apb_ready = ready_q & ~prst;
+  assign apb_ready = ready_pin;
   assign apb_slverr = slverr_q;
   assign apb_rdata = rdata_q;
 
diff -u a/rmt_engine.sv b/rmt_engine.sv
--- a/rmt_engine.sv
+++ b/rmt_engine.sv
@@ -1,6 +1,7 @@
 module rmt_engine (
   input  logic              clk,
   input  logic              rst,
+  input  logic              rst_early,
   input  logic              scan_en,
   input  logic              init_done,
 
@@ -75,6 +76,8 @@
 
   logic [3:0]   state_q;
   logic         ready_q;
+  logic         ready_open;
+  logic         cmd_ready_q;
   logic         blk_valid_q;
   logic [29:0]  page_q;
   logic [9:0]   key_q;
@@ -109,8 +112,10 @@
   // command decode at the accepting edge
   // only the response, the lock and blk_set are decoded from the pins. The sequence starts from
   // blk_set on the next edge, so the command pins stay a few gates from their flops.
-  assign cmd_ready = ready_q & ~rst;
-  assign accept = cmd_valid & cmd_ready;
+  // the engine reads the register gated by the reset as before, and the pin reads its own copy
+  assign ready_open = ready_q & ~rst;
+  assign cmd_ready = cmd_ready_q;
+  assign accept = cmd_valid & ready_open;
   assign reserved_clear = cmd_data[61:48] == '0;
   assign reassign = reserved_clear & (cmd_data[63:62] == 2'b01);
   assign resume = reserved_clear & (cmd_data[63:62] == 2'b10);
@@ -165,6 +170,7 @@
     if (rst) begin
       state_q <= IDLE;
       ready_q <= 1'b0;
+      cmd_ready_q <= 1'b0;
       blk_valid_q <= 1'b0;
       blk_set_q <= 1'b0;
       locked_q <= 1'b1;
@@ -180,6 +186,7 @@
       line_q <= '0;
     end else begin
       ready_q <= init_done & (((state_q == IDLE) & ~accept & ~blk_set_q) | (state_q == FINISH));
+      cmd_ready_q <= ~rst_early & init_done & (((state_q == IDLE) & ~accept & ~blk_set_q) | (state_q == FINISH));
       blk_set_q <= accept & reassign;
       rsp_valid_q <= 1'b0;
       if (blk_valid_q) begin
@@ -305,6 +312,11 @@
           state_q <= IDLE;
         end
       endcase
+
+      // the response register drives its pin and follows the domain's reset of the next cycle
+      if (rst_early) begin
+        rsp_valid_q <= 1'b0;
+      end
     end
   end
 
@@ -328,7 +340,7 @@
   assign fab_data = {purge_q, line_q, page_q};
 
   // response
-  assign cmd_rsp_valid = rsp_valid_q & ~rst;
+  assign cmd_rsp_valid = rsp_valid_q;
   assign cmd_rsp_data = {rsp_status_q, id_q};
 
   // status
diff -u a/rmt_fabric_if.sv b/rmt_fabric_if.sv
--- a/rmt_fabric_if.sv
+++ b/rmt_fabric_if.sv
@@ -1,6 +1,7 @@
 module rmt_fabric_if (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_early,
 
   // fabric pins
   output logic [23:0]  fab_req_valid,
@@ -19,6 +20,7 @@
 );
 
   logic [23:0]  valid_q;
+  logic [23:0]  valid_pin;
   logic [36:0]  data_q;
   logic [23:0]  ack_q;
   logic [23:0]  taken_q;
@@ -34,16 +36,18 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_q <= '0;
+      valid_pin <= '0;
       data_q <= '0;
     end else begin
       valid_q <= load | (valid_q & ~fab_req_ready);
+      valid_pin <= (load | (valid_q & ~fab_req_ready)) & {24{~rst_early}};
       if (|load) begin
         data_q <= data;
       end
     end
   end
 
-  assign fab_req_valid = valid_q & {24{~rst}};
+  assign fab_req_valid = valid_pin;
   assign fab_req_data = data_q;
   assign pending = valid_q;
 
diff -u a/rmt_port.sv b/rmt_port.sv
--- a/rmt_port.sv
+++ b/rmt_port.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic            clk,
   input  logic            rst,
+  input  logic            rst_early,
   input  logic            init_done,
 
   // check pins
@@ -55,6 +56,8 @@
 );
 
   logic            ready_q;
+  logic            chk_ready_q;
+  logic            ready_open;
   logic            head_valid_q;
   logic [47:0]     head_check_q;
   logic [SBW-1:0]  head_entry_q;
@@ -69,6 +72,7 @@
   logic            alloc_spare_q;
   logic [SBW-1:0]  alloc_entry_q;
   logic            verdict_valid_q;
+  logic            vrd_valid_q;
   logic [11:0]     verdict_q;
   logic [SBW-1:0]  verdict_entry_q;
   logic            commit_valid_q;
@@ -84,8 +88,10 @@
   logic            token1_valid_kept;
   logic            token_next;
 
-  assign chk_ready = ready_q & ~rst;
-  assign accept = chk_valid & chk_ready;
+  // the port's logic reads the register gated by the reset as before, and the pin reads its own copy
+  assign ready_open = ready_q & ~rst;
+  assign chk_ready = chk_ready_q;
+  assign accept = chk_valid & ready_open;
   assign pop = grant & head_valid_q;
 
   // skid buffer
@@ -159,8 +165,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       ready_q <= 1'b0;
+      chk_ready_q <= 1'b0;
     end else begin
       ready_q <= init_done & token_next & ~spare_valid_next;
+      chk_ready_q <= ~rst_early & init_done & token_next & ~spare_valid_next;
     end
   end
 
@@ -186,15 +194,17 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       verdict_valid_q <= 1'b0;
+      vrd_valid_q <= 1'b0;
       verdict_q <= '0;
     end else begin
       verdict_valid_q <= rt_valid;
+      vrd_valid_q <= ~rst_early & rt_valid;
       verdict_q <= {rt_code, rt_reason, rt_tag};
     end
     verdict_entry_q <= rt_entry;
   end
 
-  assign vrd_valid = verdict_valid_q & ~rst;
+  assign vrd_valid = vrd_valid_q;
   assign vrd_data = verdict_q;
   assign vd_valid = verdict_valid_q;
   assign vd_entry = verdict_entry_q;
diff -u a/rmt_reset_sync.sv b/rmt_reset_sync.sv
--- a/rmt_reset_sync.sv
+++ b/rmt_reset_sync.sv
@@ -1,7 +1,10 @@
-module rmt_reset_sync (
+module rmt_reset_sync #(
+  parameter bit EARLY = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
+  output logic rst_early,
   output logic rst
 );
 
@@ -14,6 +17,24 @@
   );
 
   // scan runs with the reset straight from the pin
-  assign rst = test_mode ? ~rst_n : ~rst_n_sync;
+  generate
+    if (EARLY) begin : g_early
+      // The domain's reset comes from a flop behind the synchronizer, so the synchronizer's output
+      // is the reset of the next cycle. Pin registers clear on it and so match the domain's reset.
+      // In test mode the early term stays on the synchronizer, a scan flop, so that scan can set
+      // it apart from the reset pin.
+      logic rst_n_held;
+
+      always_ff @(posedge clk) begin
+        rst_n_held <= rst_n_sync;
+      end
+
+      assign rst_early = ~rst_n_sync;
+      assign rst = test_mode ? ~rst_n : ~rst_n_held;
+    end else begin : g_plain
+      assign rst_early = 1'b0;
+      assign rst = test_mode ? ~rst_n : ~rst_n_sync;
+    end
+  endgenerate
 
 endmodule
diff -u a/rmt_walker_if.sv b/rmt_walker_if.sv
--- a/rmt_walker_if.sv
+++ b/rmt_walker_if.sv
@@ -2,6 +2,7 @@
   // clock and reset
   input  logic            clk,
   input  logic            rst,
+  input  logic            rst_early,
   input  logic            init_done,
 
   // miss port
@@ -61,10 +62,12 @@
   // arbitration depend on registers alone. miss_ready only enables the output register.
   assign miss_take = miss_found && !miss_spare_valid;
 
-  // Valid outputs are masked like the readies, so that nothing is offered while the logic is in reset.
+  // Valid and ready outputs are pin registers cleared one edge ahead of the domain reset, so that
+  // nothing is offered while the logic is in reset.
   logic miss_valid_q;
+  logic miss_valid_pin;
 
-  assign miss_valid = miss_valid_q & ~rst;
+  assign miss_valid = miss_valid_pin;
   assign miss_load = !miss_valid_q || miss_ready;
   assign miss_request = {mshr_key[miss_slice], mshr_page[miss_slice]};
 
@@ -78,12 +81,14 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       miss_valid_q <= 1'b0;
+      miss_valid_pin <= 1'b0;
       miss_spare_valid <= 1'b0;
       miss_pointer <= 2'd0;
     end else begin
       if (miss_load) begin
         miss_valid_q <= miss_spare_valid || miss_take;
       end
+      miss_valid_pin <= !rst_early && (miss_load ? miss_spare_valid || miss_take : miss_valid_q);
       miss_spare_valid <= (miss_spare_valid || miss_take) && !miss_load;
       if (miss_take) begin
         miss_pointer <= miss_slice + 2'd1;
@@ -109,6 +114,8 @@
   logic        write_index;
   logic        read_index;
   logic        ready_register;
+  logic        fill_ready_pin;
+  logic        fill_open;
   logic        fill_push;
   logic        fill_pop;
   logic [63:0] head;
@@ -117,8 +124,10 @@
   // join detection
   logic [1:0]  join_match;
 
-  assign fill_ready = ready_register && !rst;
-  assign fill_push = fill_valid && fill_ready;
+  // the interface's logic reads the register gated by the reset as before, and the pin reads its own copy
+  assign fill_open = ready_register && !rst;
+  assign fill_ready = fill_ready_pin;
+  assign fill_push = fill_valid && fill_open;
   assign head = fill_entry[read_index];
 
   always_comb begin
@@ -160,8 +169,10 @@
       write_index <= 1'b0;
       read_index <= 1'b0;
       ready_register <= 1'b0;
+      fill_ready_pin <= 1'b0;
     end else begin
       ready_register <= init_done && (count_next != 2'd2);
+      fill_ready_pin <= !rst_early && init_done && (count_next != 2'd2);
       for (int i = 0; i < 2; i++) begin
         if (join_match[i]) begin
           fill_entry_joined[i] <= 1'b1;
