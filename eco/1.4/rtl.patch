diff -ru a/rtl/pme_reg_bridge.sv b/rtl/pme_reg_bridge.sv
--- a/rtl/pme_reg_bridge.sv
+++ b/rtl/pme_reg_bridge.sv
@@ -68,15 +68,17 @@
     end
   end
 
-  // the answer register is stable while the acknowledge level is high
+  // rdata_q takes the answer at the end of a reg_ack cycle, so an acknowledge that a core reset cuts short leaves
+  // reg_rdata as the host last saw it. while reg_ack is high the answer comes from the core side's register, which
+  // holds it from the acknowledge level's rise until the next request
   always_ff @(posedge reg_clk) begin
-    if (answer) begin
+    if (reg_ack) begin
       rdata_q <= answer_q;
     end
   end
 
   assign reg_ack = ack_q & core_rst_n;
-  assign reg_rdata = rdata_q;
+  assign reg_rdata = reg_ack ? answer_q : rdata_q;
 
   pme_sync u_ack_sync (
     .clk(reg_clk),
