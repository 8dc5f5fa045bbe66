diff -ru a/rtl/pme_csr.sv b/rtl/pme_csr.sv
--- a/rtl/pme_csr.sv	2026-12-21 02:54:58.751210505 +0000
+++ b/rtl/pme_csr.sv	2026-12-21 02:54:58.883993211 +0000
@@ -29,7 +29,7 @@
   input  logic [7:0][255:0]   bank_row_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D_4501;
+  localparam logic [31:0] ID_VALUE = 32'h504D_4502;
 
   logic                gated_clk;
   logic                active;
diff -ru a/rtl/pme_head_engine.sv b/rtl/pme_head_engine.sv
--- a/rtl/pme_head_engine.sv	2026-12-21 02:54:58.751246553 +0000
+++ b/rtl/pme_head_engine.sv	2026-12-21 03:55:42.927966955 +0000
@@ -65,7 +65,8 @@
 
   output logic [6:0]       head_state,
   output logic [2:0]       open_chunks,
-  output logic [15:0]      walks_cut
+  output logic [15:0]      walks_cut,
+  input  logic             walks_cut_clear
 );
 
   // byte pipeline, one byte per cycle:
@@ -261,7 +262,7 @@
 
   pme_clock_gate u_cg (
     .clk(clk),
-    .enable(events | active_d1 | active_d2 | rst),
+    .enable(events | active_d1 | active_d2 | rst | walks_cut_clear),
     .test_enable(scan_en),
     .gated_clk(gated_clk)
   );
@@ -731,11 +732,19 @@
 
   assign walks_cut_sum = {1'b0, walks_cut_q} + {12'd0, pool_count};
 
+  // a write to WALKS_CUT clears the count (revision 2). walks cut in the same cycle are counted after the clear, so
+  // none is lost; the clear opens the engine's clock gate, since it may come while the engine is idle
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       walks_cut_q <= '0;
     end else if (cut_fire) begin
-      walks_cut_q <= walks_cut_sum[16] ? 16'hffff : walks_cut_sum[15:0];
+      if (walks_cut_clear) begin
+        walks_cut_q <= {11'd0, pool_count};
+      end else begin
+        walks_cut_q <= walks_cut_sum[16] ? 16'hffff : walks_cut_sum[15:0];
+      end
+    end else if (walks_cut_clear) begin
+      walks_cut_q <= '0;
     end
   end
 
diff -ru a/rtl/pme_part.sv b/rtl/pme_part.sv
--- a/rtl/pme_part.sv	2026-12-21 02:54:58.751448161 +0000
+++ b/rtl/pme_part.sv	2026-12-21 02:54:58.883842027 +0000
@@ -194,6 +194,7 @@
   logic [3:0][2:0]   open_chunks;
   logic [3:0][15:0]  head_pos;
   logic [3:0][15:0]  walks_cut;
+  logic [3:0]        walks_cut_clear;
 
   pme_part_csr u_csr (
     .clk(clk),
@@ -219,7 +220,8 @@
     .open_chunks(open_chunks),
     .head_pos(head_pos),
     .wr_pos(wr_pos),
-    .walks_cut(walks_cut)
+    .walks_cut(walks_cut),
+    .walks_cut_clear(walks_cut_clear)
   );
 
   // engines and pools
@@ -346,7 +348,8 @@
       .tab_rdata(tab_rdata[e]),
       .head_state(head_state[e]),
       .open_chunks(open_chunks[e]),
-      .walks_cut(walks_cut[e])
+      .walks_cut(walks_cut[e]),
+      .walks_cut_clear(walks_cut_clear[e])
     );
 
     pme_hit_queue #(
diff -ru a/rtl/pme_part_csr.sv b/rtl/pme_part_csr.sv
--- a/rtl/pme_part_csr.sv	2026-12-21 02:54:58.751520026 +0000
+++ b/rtl/pme_part_csr.sv	2026-12-21 02:54:58.883088955 +0000
@@ -22,7 +22,8 @@
   input  logic [3:0][2:0]  open_chunks,
   input  logic [3:0][15:0] head_pos,
   input  logic [3:0][15:0] wr_pos,
-  input  logic [3:0][15:0] walks_cut
+  input  logic [3:0][15:0] walks_cut,
+  output logic [3:0]       walks_cut_clear
 );
 
   logic gated_clk;
@@ -75,6 +76,9 @@
   assign tab_wdata[127:32] = {cfg_wdata, stage[95:32]};
   assign tab_wdata[31:0] = is_cm ? cfg_wdata : stage[31:0];
 
+  // a write to WALKS_CUT clears the count of its engine, or of every engine when broadcast (revision 2)
+  assign walks_cut_clear = {4{cfg_req & cfg_we & is_cut}} & write_mask;
+
   // register reads
   logic [3:0]  walks;
   logic [31:0] reg_value;
diff -ru a/rtl/pme_tap.sv b/rtl/pme_tap.sv
--- a/rtl/pme_tap.sv	2026-12-21 02:54:58.751913744 +0000
+++ b/rtl/pme_tap.sv	2026-12-21 02:54:58.884128354 +0000
@@ -29,7 +29,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1504_D001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2504_D001;
 
   logic [3:0]  state_q;
   logic [3:0]  state_next;
