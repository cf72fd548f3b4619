--- a/rmt_reset_sync.sv
+++ b/rmt_reset_sync.sv
@@ -29,7 +29,7 @@
         rst_n_held <= rst_n_sync;
       end
 
-      assign rst_early = ~rst_n_sync;
+      assign rst_early = ~rst_n_held;
       assign rst = test_mode ? ~rst_n : ~rst_n_held;
     end else begin : g_plain
       assign rst_early = 1'b0;
