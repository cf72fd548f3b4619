diff -ruN a/tb/rmt_tb.sv b/tb/rmt_tb.sv
--- a/tb/rmt_tb.sv
+++ b/tb/rmt_tb.sv
@@ -135,9 +135,11 @@
     end
   end
 
-  // core domain: reset seen through a two-flop synchronizer
+  // core domain: reset seen through a two-flop synchronizer and a third flop
   bit judged;
   bit rst_sync1;
+  bit rst_sync2;
+  bit rst_held;
   bit rst_int;
   bit rst_int_before;
   bit rst_int_prev;
@@ -190,6 +192,9 @@
   int command_serial;
   bit [1:0] last_status;
 
+  // checks taken at an edge at which the core was reset
+  int checks_lost;
+
   // offers made in the first cycle after the core reset ends
   bit burst_after_reset;
   bit [29:0] burst_page;
@@ -690,6 +695,8 @@
 
   // per core edge: monitors first, then the next inputs
   always @(posedge clk) begin : core_edge
+    bit in_reset;
+    bit pin_clear;
     bit ready_rule;
     bit vrd_rule;
     bit output_rule;
@@ -711,22 +718,27 @@
     core_edge_time = $realtime;
 
     // with test_mode high the reset pin acts directly
-    if (test_mode) begin
+    if (test_mode)
       rst_int = !rst_n;
-      rst_sync1 = !rst_n;
-    end
 
     // reset rules from the synchronizer model
-    ready_rule = rst_int || edge_now <= init_until;
-    vrd_rule = rst_int;
-    output_rule = rst_int_prev;
+    // in test mode the output flops clear at the first edge with the pin low, one edge after
+    // the pin, and the synchronizer, which keeps running, holds them clear for two more edges
+    // after the pin rises
+    in_reset = rst_int;
+    pin_clear = test_mode ? rst_int_prev || rst_held : rst_int;
+    ready_rule = pin_clear || edge_now <= init_until;
+    vrd_rule = pin_clear;
+    output_rule = test_mode ? pin_clear : rst_int_prev;
     hold_rule = !(rst_int || rst_int_prev);
     first_reset_edge = rst_int && !rst_int_prev;
-    release_edge = rst_int && !rst_sync1;
+    release_edge = !test_mode && rst_int && !rst_sync2;
     bypass_release = test_mode && rst_int_prev && !rst_int;
     rst_int_prev = rst_int;
-    rst_int = rst_sync1;
+    rst_held = rst_sync2;
+    rst_sync2 = rst_sync1;
     rst_sync1 = !rst_n;
+    rst_int = test_mode ? rst_sync1 : rst_held;
     if (release_edge)
       init_until = edge_now + 256;
     if (bypass_release)
@@ -766,7 +778,7 @@
           verdict_seen(p, vrd_data[p]);
       for (int p = 0; p < 4; p++)
         if (cmt_valid[p])
-          commit_seen(p, !vrd_rule);
+          commit_seen(p, !in_reset);
 
       // security processor
       if (cmd_rsp_valid && !output_rule)
@@ -800,17 +812,20 @@
       core_reset_effect();
 
     // checks accepted at this edge
+    // in test mode a ready is still high at the edge at which the pin resets the port, which drops the check
     for (int p = 0; p < 4; p++)
       if (ports[p].offered != null) if (chk_valid[p] && chk_ready[p]) begin
         check = ports[p].offered;
         ports[p].offered = null;
         check.accepted = edge_now;
-        if (judged) begin
+        if (judged && !in_reset) begin
           ports[p].waiting.push_back(check);
           total_accepted++;
           count_accepted++;
         end else begin
           ports[p].tag_busy[check.tag]--;
+          if (judged)
+            checks_lost++;
         end
       end
 
@@ -919,7 +934,12 @@
   // APB side
   bit apb_judged;
   bit prst_sync1;
+  bit prst_sync2;
+  bit prst_held;
   bit prst_int;
+  bit prst_int_prev;
+
+  // the APB side's view of the core reset keeps two flops
   bit core_sync1_p;
   bit core_int_p;
   int pedge;
@@ -933,21 +953,27 @@
   realtime pclk_edge_time;
 
   always @(posedge pclk) begin : apb_edge
+    bit ready_clear;
     pedge++;
     pclk_edge_time = $realtime;
     if (test_mode) begin
       prst_int = !presetn;
       core_int_p = !rst_n;
     end
-    if (apb_judged && prst_int && apb_ready)
+    // in test mode apb_ready clears as the core outputs do
+    ready_clear = test_mode ? prst_int_prev || prst_held : prst_int;
+    if (apb_judged && ready_clear && apb_ready)
       fail("apb_ready high while the APB side is in reset");
     if (prst_int)
       apb_judged = 1;
-    if (!test_mode && !prst_int && prst_sync1) begin
+    if (!test_mode && !prst_int && prst_sync2) begin
       apb_reset_time = $realtime;
       apb_resets_seen++;
     end
-    prst_int = prst_sync1;
+    prst_int_prev = prst_int;
+    prst_held = prst_sync2;
+    prst_sync2 = prst_sync1;
+    prst_int = prst_held;
     prst_sync1 = !presetn;
     core_int_p = core_sync1_p;
     core_sync1_p = !rst_n;
@@ -960,7 +986,7 @@
   int apb_completions;
   bit apb_reset_before;
 
-  // the outputs are defined from the third edge after presetn falls, so the
+  // the outputs are defined from the fourth edge after presetn falls, so the
   // first cycle of the reset is not judged
   always @(negedge pclk) begin : apb_result
     bit in_reset;
@@ -2482,6 +2508,7 @@
     bit [9:0] key;
     command_t command;
     int handshakes_before;
+    int lost_before;
     for (int k = 0; k < 12; k++)
       pages.push_back(make_page(k % 4, 210 + k, 16'h0800 + k));
     grant_percent = 100;
@@ -2578,14 +2605,22 @@
     expect_reg(REG_STATUS, 32'h1, 32'h7, "status after resume");
 
     // both resets with the synchronizers bypassed
+    // ports 0 and 1 offer at the first edge with the pin low, at which their ready flops
+    // clear, so both checks are taken while the port is reset and are lost
     test_mode = 1;
     wait_edges(4);
-    for (int k = 0; k < 4; k++)
-      check_on(k, pages[k], owner_of(pages[k]));
+    lost_before = checks_lost;
+    check_on(0, pages[0], owner_of(pages[0]));
+    check_on(1, pages[1], owner_of(pages[1]));
+    wait_edges(1);
+    check_on(2, pages[2], owner_of(pages[2]));
+    check_on(3, pages[3], owner_of(pages[3]));
     fork
       pulse_core(20.5);
       pulse_apb(20.5);
     join
+    if (checks_lost - lost_before != 2)
+      fail($sformatf("%0d checks taken at the first edge of a bypassed reset, expected 2", checks_lost - lost_before));
     wait_ready();
     wait_quiet();
     expect_reg(REG_ID, ID_VALUE, '1, "identifier with the synchronizers bypassed");
@@ -2637,7 +2672,7 @@
     join
 
     // first cycle after the resets have ended in the APB domain
-    while (prst_int || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n)
+    while (prst_int || prst_sync2 || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n)
       @(posedge pclk);
     apb_access(0, REG_INJ_MASK_LO, 0, after_value, after_error, after_done, after_seen, 1);
     if (!after_done || after_error)
@@ -2953,7 +2988,7 @@
     forever begin
       @(posedge pclk);
       #0.2;
-      if (!(prst_int || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n))
+      if (!(prst_int || prst_sync2 || prst_sync1 || core_int_p || core_sync1_p || !presetn || !rst_n))
         break;
     end
     apb_access(0, REG_INJ_MASK_LO, 0, after_value, after_error, after_done, after_seen, 1);
@@ -3195,6 +3230,8 @@
     test_mode = 0;
     judged = 0;
     rst_sync1 = 0;
+    rst_sync2 = 0;
+    rst_held = 0;
     rst_int = 0;
     rst_int_prev = 0;
     rst_pin_before = 0;
@@ -3203,6 +3240,7 @@
     ready_risen = 0;
     reset_edge = 0;
     resets_seen = 0;
+    checks_lost = 0;
     sp_waits_commits = 0;
     gen_mode = 0;
     gen_percent = 0;
@@ -3218,7 +3256,10 @@
     command_serial = 1;
     apb_judged = 0;
     prst_sync1 = 0;
+    prst_sync2 = 0;
+    prst_held = 0;
     prst_int = 0;
+    prst_int_prev = 0;
     core_sync1_p = 0;
     core_int_p = 0;
     pedge = 0;
diff -ruN a/tests/cases/reset_cases.txt b/tests/cases/reset_cases.txt
--- a/tests/cases/reset_cases.txt
+++ b/tests/cases/reset_cases.txt
@@ -32,6 +32,7 @@
 minimum    both     10700      20000        0  checks
 minimum    both      8200      20000    -9300  checks
 minimum    both      8200      20000     9300  checks
+transfer   core     -4445      20000        0  quiet
 transfer   core     -3556      20000        0  quiet
 transfer   core     -2667      20000        0  quiet
 transfer   core     -1778      20000        0  quiet
@@ -58,12 +59,14 @@
 transfer   core     16891      20000        0  quiet
 transfer   core     17780      20000        0  quiet
 transfer   core     18669      20000        0  quiet
+transfer   apb      -9300      20000        0  quiet
 transfer   apb      -4300      20000        0  quiet
 transfer   apb        700      20000        0  quiet
 transfer   apb       5700      20000        0  quiet
 transfer   apb      10700      20000        0  quiet
 transfer   apb      15700      20000        0  quiet
 transfer   apb      20700      20000        0  quiet
+transfer   both     -9300      20000        0  quiet
 transfer   both     -4300      20000        0  quiet
 transfer   both       700      20000        0  quiet
 transfer   both      5700      20000        0  quiet
