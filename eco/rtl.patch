diff -ru a/rtl/pme_body_walker.sv b/rtl/pme_body_walker.sv
--- a/rtl/pme_body_walker.sv
+++ b/rtl/pme_body_walker.sv
@@ -425,11 +425,12 @@
   end
 
   // A chain of links that never moves p would hold the walker for good, so a walk ends after 63 such visits in a row.
+  // laps numbers the visits of such a run from 1, and the 63rd goes no further.
   always_ff @(posedge gated_clk) begin
     if (start) begin
-      laps <= 6'd0;
+      laps <= 6'd1;
     end else if (compare & visit_go) begin
-      laps <= advance ? 6'd0 : laps + 6'd1;
+      laps <= advance ? 6'd1 : laps + 6'd1;
     end
   end
 
diff -ru a/rtl/pme_mbist.sv b/rtl/pme_mbist.sv
--- a/rtl/pme_mbist.sv
+++ b/rtl/pme_mbist.sv
@@ -39,15 +39,18 @@
   // are judged only after every march has seen the start and cleared the previous run's done
   assign settled = delay_q == 4'd15;
 
+  // the select follows the request through a core reset, so the core stays held for as long as the request stands
+  always_ff @(posedge clk) begin
+    bist_en_q <= request_sync;
+  end
+
   // the bank marches are held in reset outside a run, so a run that is cut short leaves none of them half done
   always_ff @(posedge clk) begin
     if (bist_rst) begin
-      bist_en_q <= 1'b0;
       march_rst_q <= 1'b1;
       delay_q <= '0;
       start_q <= 1'b0;
     end else begin
-      bist_en_q <= request_sync;
       march_rst_q <= ~request_sync;
       if (~bist_en_q | ~request_sync) begin
         delay_q <= '0;
diff -ru a/rtl/pme_reg_bridge.sv b/rtl/pme_reg_bridge.sv
--- a/rtl/pme_reg_bridge.sv
+++ b/rtl/pme_reg_bridge.sv
@@ -1,6 +1,7 @@
 module pme_reg_bridge (
   input  logic        reg_clk,
   input  logic        reg_rst,
+  input  logic        core_rst_n,
   input  logic        reg_req,
   input  logic        reg_we,
   input  logic [15:0] reg_addr,
@@ -40,8 +41,10 @@
   logic        accept;
 
   // port side
+  // while the core side is in reset no acknowledge is taken, so one that the reset cleared in flight is dropped and
+  // the held request is carried out after the reset
   assign start = reg_req & ~req_level_q & ~ack_q & ~ack_sync;
-  assign answer = req_level_q & ack_sync;
+  assign answer = req_level_q & ack_sync & core_rst_n;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -72,7 +75,7 @@
     end
   end
 
-  assign reg_ack = ack_q;
+  assign reg_ack = ack_q & core_rst_n;
   assign reg_rdata = rdata_q;
 
   pme_sync u_ack_sync (
diff -ru a/rtl/pme_top.sv b/rtl/pme_top.sv
--- a/rtl/pme_top.sv
+++ b/rtl/pme_top.sv
@@ -35,6 +35,8 @@
 
   logic                core_rst_n_sync;
   logic                reg_rst_n_sync;
+  logic                core_reset_n;
+  logic                core_rst_n_reg;
   logic                rst_q;
   logic                bist_rst_q;
   logic [3:0]          part_rst_n_q;
@@ -124,6 +126,17 @@
     reg_rst_q <= ~reg_rst_n_sync;
   end
 
+  // the register port must take no acknowledge that a reset of the core side has undone, so it keeps its own copy of
+  // that reset, the BIST hold included: asserted at once and released through two reg_clk stages
+  assign core_reset_n = test_mode ? rst_n : rst_n & ~rst_q;
+
+  pme_reset_sync u_core_reg_reset_sync (
+    .clk(reg_clk),
+    .rst_n(core_reset_n),
+    .test_mode(test_mode),
+    .rst_n_sync(core_rst_n_reg)
+  );
+
   // stream input
   pme_stream_in u_stream_in (
     .clk(clk),
@@ -362,6 +375,7 @@
   pme_reg_bridge u_reg_bridge (
     .reg_clk(reg_clk),
     .reg_rst(reg_rst_q),
+    .core_rst_n(core_rst_n_reg),
     .reg_req(reg_req),
     .reg_we(reg_we),
     .reg_addr(reg_addr),
