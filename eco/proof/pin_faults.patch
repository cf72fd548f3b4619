--- a/rmt_port.sv
+++ b/rmt_port.sv
@@ -168,7 +168,7 @@
       chk_ready_q <= 1'b0;
     end else begin
       ready_q <= init_done & token_next & ~spare_valid_next;
-      chk_ready_q <= ~rst_early & init_done & token_next & ~spare_valid_next;
+      chk_ready_q <= init_done & token_next & ~spare_valid_next;
     end
   end
 
--- a/rmt_engine.sv
+++ b/rmt_engine.sv
@@ -312,11 +312,6 @@
           state_q <= IDLE;
         end
       endcase
-
-      // the response register drives its pin and follows the domain's reset of the next cycle
-      if (rst_early) begin
-        rsp_valid_q <= 1'b0;
-      end
     end
   end
 
--- a/rmt_walker_if.sv
+++ b/rmt_walker_if.sv
@@ -88,7 +88,7 @@
       if (miss_load) begin
         miss_valid_q <= miss_spare_valid || miss_take;
       end
-      miss_valid_pin <= !rst_early && (miss_load ? miss_spare_valid || miss_take : miss_valid_q);
+      miss_valid_pin <= miss_load ? miss_spare_valid || miss_take : miss_valid_q;
       miss_spare_valid <= (miss_spare_valid || miss_take) && !miss_load;
       if (miss_take) begin
         miss_pointer <= miss_slice + 2'd1;
--- a/rmt_fabric_if.sv
+++ b/rmt_fabric_if.sv
@@ -40,7 +40,7 @@
       data_q <= '0;
     end else begin
       valid_q <= load | (valid_q & ~fab_req_ready);
-      valid_pin <= (load | (valid_q & ~fab_req_ready)) & {24{~rst_early}};
+      valid_pin <= load | (valid_q & ~fab_req_ready);
       if (|load) begin
         data_q <= data;
       end
--- a/rmt_apb.sv
+++ b/rmt_apb.sv
@@ -69,7 +69,7 @@
       rdata_q <= '0;
     end else begin
       ready_q <= refuse | finish;
-      ready_pin <= ~prst_early & (refuse | finish);
+      ready_pin <= refuse | finish;
       if (launch) begin
         req <= 1'b1;
       end else if (finish) begin
