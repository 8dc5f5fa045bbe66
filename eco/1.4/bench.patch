diff -ru a/tb/pme_bench.sv b/tb/pme_bench.sv
--- a/tb/pme_bench.sv
+++ b/tb/pme_bench.sv
@@ -278,13 +278,13 @@
     real reg_edge_ns = -1.0;
     real ack_rise_ns = -1.0;
     real ack_fall_ns = -1.0;
-    real rdata_change_ns = -1.0;
     real rst_fall_ns = -1.0;
+    real request_rise_ns = -1.0;
     bit ack_fall_in_reset;
     bit ack_fall_in_hold;
     int acks_cut;
 
-    // times of the acknowledge, the answer and the core reset
+    // times of the request, the acknowledge and the core reset
     task automatic ack_edge_watch();
       fork
         forever begin
@@ -299,8 +299,8 @@
           end
         end
         forever begin
-          @(vif.reg_rdata);
-          rdata_change_ns = $realtime;
+          @(posedge vif.reg_req);
+          request_rise_ns = $realtime;
         end
         forever begin
           @(negedge vif.rst_n);
@@ -320,9 +320,9 @@
       return reset_began || ack_fall_in_hold;
     endfunction
 
-    // reg_rdata is taken to hold the last answer between acknowledges. An answer that meets a register-port reset can
-    // still load without reg_ack, so the two cycles after a reset are not checked. An acknowledge ended by a core reset
-    // or the BIST hold may leave its answer, loaded at the edge where reg_ack rose.
+    // reg_rdata is taken to hold the last answer between acknowledges, also where a core reset or the BIST hold ends
+    // reg_ack within its cycle. An answer that meets a register-port reset can still load without reg_ack, so the two
+    // cycles after a reset are not checked.
     task automatic register_reset_watch();
       bit cut;
       forever begin
@@ -334,8 +334,7 @@
           if ((!vif.rst_n || !vif.reg_rst_n) && vif.reg_ack !== 1'b0) fail("reg_ack high during a reset");
           if (vif.reg_ack === 1'b1 && ack_before) fail("reg_ack high for more than one cycle");
           if (vif.reg_ack === 1'b1 && !ack_before && !reg_outstanding) fail("reg_ack without an access");
-          if (vif.reg_ack !== 1'b1 && port_reset_age > 2 && vif.reg_rdata !== rdata_before &&
-              !(cut && rdata_change_ns == reg_edge_ns))
+          if (vif.reg_ack !== 1'b1 && port_reset_age > 2 && vif.reg_rdata !== rdata_before)
             fail($sformatf("reg_rdata changed from %h to %h without reg_ack", rdata_before, vif.reg_rdata));
           if (vif.reg_ack === 1'b1 || !vif.reg_rst_n) reg_outstanding = 0;
         end
@@ -3448,6 +3447,224 @@
       check_engines();
     endtask
 
+    // acknowledges that a core reset or the BIST hold ends within their cycle
+
+    bit answer_watch_on;
+    bit answer_wrong;
+    logic [31:0] answer_seen;
+    string ack_cut_point;
+    int ack_cut_count[2][3];
+    int ack_cut_wrong[2][2];
+
+    // the host's view: with reg_ack low, reg_rdata holds the answer seen at the last edge with reg_ack high
+    task automatic answer_watch();
+      while (answer_watch_on) begin
+        @(posedge vif.reg_clk);
+        if (vif.reg_ack === 1'b1) begin
+          answer_seen = vif.reg_rdata;
+        end else if (vif.reg_rdata !== answer_seen && !answer_wrong) begin
+          answer_wrong = 1;
+          fail($sformatf("%s: reg_rdata %h with reg_ack low, last answer %h", ack_cut_point, vif.reg_rdata,
+                         answer_seen));
+        end
+      end
+    endtask
+
+    // The access before the cut one answers otherwise: a read of a SCRATCH value comes before a write, and a write
+    // (answer 0) before a read of ID. offset_ns places the reset, or the start of the hold, from the rise of reg_ack.
+    // A reset at or after the rise waits for reg_ack itself. Earlier resets and every hold, which must be set going
+    // about 38 ns ahead, are placed by the latency of the access before.
+    task automatic ack_cut_round(bit hold, bit write, real offset_ns);
+      bit [63:0] captured;
+      bit [31:0] value;
+      bit [31:0] data;
+      bit [31:0] expected;
+      bit [15:0] address;
+      bit known;
+      bit out;
+      bit late;
+      real latency_ns;
+      real cut_ns;
+      real release_ns;
+      real hold_ns;
+      real restart_ns;
+      int lead;
+      int cut_before;
+      int place;
+      int waited;
+
+      // latency of an access of the same kind, then the answer before the access
+      value = (next_random() & 32'h7fff_ffff) | 32'h0000_0100;
+      if (write) begin
+        reg_write(REG_SCRATCH, value);
+        latency_ns = ack_rise_ns - request_rise_ns;
+        reg_read(REG_SCRATCH, data);
+        if (data !== value) fail($sformatf("SCRATCH reads %h, expected %h", data, value));
+      end else begin
+        reg_check(REG_ID);
+        latency_ns = ack_rise_ns - request_rise_ns;
+        reg_write(REG_SCRATCH, value);
+      end
+      address = write ? REG_SCRATCH : REG_ID;
+      value = ~value;
+      ack_cut_point = $sformatf("%s of %s, %s aimed at %0.3f ns from the rise of reg_ack",
+                                text_if(write, "write", "read"), text_if(write, "SCRATCH", "ID"),
+                                text_if(hold, "BIST hold", "core reset"), offset_ns);
+      answer_wrong = 0;
+      cut_before = acks_cut;
+      place = -1;
+
+      if (!hold) begin
+        fork
+          held_access(write, address, value);
+        join_none
+        @(posedge vif.reg_req);
+        if (offset_ns < 0) begin
+          #(latency_ns + offset_ns);
+        end else begin
+          @(posedge vif.reg_ack);
+          #(offset_ns);
+        end
+        reset_edge(0);
+        cut_ns = $realtime;
+        if (ack_rise_ns > request_rise_ns) place = (cut_ns - ack_rise_ns < 5.0) ? 1 : 2;
+        model.core_reset();
+        wait_cycles(2);
+        reset_edge(1);
+        release_ns = $realtime;
+        wait_access($sformatf("(%s)", ack_cut_point));
+      end else begin
+        // The request waits in Pause-DR with tck stopped, so that the Update-DR can be placed to the picosecond. The
+        // tck edge that leaves Update-DR comes 35 ns after tck starts again, and the hold begins on the fourth core
+        // clock edge after it, 3.5 core cycles later on average.
+        tap_step(1, 0, out);
+        tap_step(0, 0, out);
+        tap_step(0, 0, out);
+        tap_step(1, 1, out);
+        tap_step(0, 0, out);
+        vif.tck_enable = 0;
+        @(negedge vif.tck);
+        @(posedge vif.reg_clk);
+        lead = 1;
+        while (5.0 * lead + latency_ns + offset_ns - 35.0 - 3.5 * core_period_ns < 1.0) lead++;
+        restart_ns = 5.0 * lead + latency_ns + offset_ns - 35.0 - 3.5 * core_period_ns;
+        fork
+          begin
+            #(5.0 * lead - 1.0);
+            held_access(write, address, value);
+          end
+        join_none
+        #(restart_ns);
+        vif.tck_enable = 1;
+        tap_step(1, 0, out);
+        tap_step(1, 0, out);
+        tap_step(0, 0, out);
+        model.bist_run(0);
+        model.bist_done = 0;
+        hold_ns = 0;
+        while ($realtime < bist_request_ns + 100 * core_period_ns) begin
+          @(posedge vif.clk);
+          if (hold_ns == 0 && vif.s_axis_tready !== 1'b1) hold_ns = $realtime;
+        end
+        if (hold_ns == 0) fail({ack_cut_point, ": s_axis_tready still high 100 core cycles after the BIST request"});
+        cut_ns = hold_ns;
+        tap_dr(1, 0, captured);
+        release_ns = tap_update_ns;
+        wait_access($sformatf("(%s)", ack_cut_point));
+        waited = 0;
+        while (vif.s_axis_tready !== 1'b1 && waited < 400) begin
+          @(posedge vif.clk);
+          waited++;
+        end
+        if (vif.s_axis_tready !== 1'b1) fail({ack_cut_point, ": core still held 400 cycles after the request fell"});
+      end
+      if (!access_done) return;
+
+      // where the cut fell, and the access carried out after it
+      late = last_ack_ns >= release_ns;
+      if (hold) place = (acks_cut != cut_before) ? 1 : late ? 0 : 2;
+      if (place < 0) place = 0;
+      ack_cut_count[hold][place]++;
+      if (!late && last_ack_ns >= cut_ns) begin
+        ack_cut_wrong[hold][1]++;
+        fail($sformatf("%s: acknowledged %0.3f ns into the %s", ack_cut_point, last_ack_ns - cut_ns,
+                       text_if(hold, "hold", "reset")));
+      end else if (place != 2 && !late) begin
+        ack_cut_wrong[hold][1]++;
+        fail({ack_cut_point, ": acknowledged before the cut, expected after it"});
+      end else if (place == 2 && late) begin
+        ack_cut_wrong[hold][1]++;
+        fail({ack_cut_point, ": reg_ack seen before the cut, then the access acknowledged again after it"});
+      end
+      expected = write ? 32'h0 : model.reg_read(REG_ID, known);
+      if (access_data !== expected) begin
+        ack_cut_wrong[hold][1]++;
+        fail($sformatf("%s: answer %h, expected %h", ack_cut_point, access_data, expected));
+      end
+      if (write) begin
+        model.scratch = late ? value : 32'h0;
+        reg_read(REG_SCRATCH, data);
+        if (data !== model.scratch) begin
+          ack_cut_wrong[hold][1]++;
+          fail($sformatf("%s: SCRATCH reads %h afterwards, expected %h", ack_cut_point, data, model.scratch));
+        end
+      end
+      if (answer_wrong) ack_cut_wrong[hold][0]++;
+    endtask
+
+    // The cut moves in 250 ps steps from 1 ns before the predicted rise of reg_ack to 0.4 ns past the edge at which
+    // the host samples it. The seed shifts the first point, and a core reset edge is kept 1 ps off every clock edge.
+    task automatic test_ack_cut(int seed);
+      bit [31:0] data;
+      int first_ps;
+      real offset_ns;
+      watchdog_ns = $realtime + 60000.0;
+      ack_cut_count = '{'{0, 0, 0}, '{0, 0, 0}};
+      ack_cut_wrong = '{'{0, 0}, '{0, 0}};
+      first_ps = (120 + 83 * (seed - 1)) % 250;
+      if (first_ps < 0) first_ps += 250;
+      reg_read(REG_ID, data);
+      answer_seen = data;
+      answer_watch_on = 1;
+      fork
+        answer_watch();
+      join_none
+
+      for (int point = 0; point < 26; point++) begin
+        offset_ns = (first_ps - 1000 + 250 * point) / 1000.0;
+        ack_cut_round(0, 0, offset_ns);
+        ack_cut_round(0, 1, offset_ns);
+      end
+
+      vif.tck_enable = 1;
+      tap_reset_by_tms();
+      tap_instruction(IR_MBIST_CTRL);
+      for (int point = 0; point < 26; point++) begin
+        offset_ns = (first_ps - 1000 + 250 * point) / 1000.0;
+        ack_cut_round(1, 0, offset_ns);
+        ack_cut_round(1, 1, offset_ns);
+      end
+      answer_watch_on = 0;
+
+      for (int hold = 0; hold < 2; hold++) begin
+        $display("ack cut: %s at 26 points for a read and a write each, %0d before reg_ack, %0d inside its cycle, %0d after it",
+                 text_if(hold, "BIST hold", "core reset"), ack_cut_count[hold][0], ack_cut_count[hold][1],
+                 ack_cut_count[hold][2]);
+        $display("ack cut: %s, %0d with reg_rdata changed while reg_ack was low, %0d with a wrong outcome",
+                 text_if(hold, "BIST hold", "core reset"), ack_cut_wrong[hold][0], ack_cut_wrong[hold][1]);
+        if (ack_cut_count[hold][1] == 0)
+          fail($sformatf("no %s began inside the cycle of reg_ack", text_if(hold, "BIST hold", "core reset")));
+      end
+
+      // a core reset clears the results of the runs cut short
+      reset_edge(0);
+      model.core_reset();
+      wait_cycles(5);
+      reset_edge(1);
+      wait_cycles(10);
+      vif.tck_enable = 0;
+    endtask
+
     // one test or several, separated by commas, in one run
     function automatic void split_tests(string text, ref string names[$]);
       int from;
@@ -3527,6 +3744,7 @@
         "access_bist": test_access_bist();
         "bist_hold": test_bist_hold();
         "walk_visits": test_walk_visits();
+        "ack_cut": test_ack_cut(seed);
         default: fail({"unknown test ", names[i]});
       endcase
       finish_run();
