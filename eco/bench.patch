diff -ru a/tb/pme_bench.sv b/tb/pme_bench.sv
--- a/tb/pme_bench.sv
+++ b/tb/pme_bench.sv
@@ -179,11 +179,17 @@
     // one chunk into the model and the engine's beat queue; beats but the first carry a random tag
     function automatic pme_chunk send_chunk(int engine, byte_queue_t data, bit cont, int beats_sent = -1);
       pme_chunk c;
-      beat_t b;
       int tag;
-      int beats;
       tag = new_tag();
       c = model.add_chunk(engine, tag, data, cont);
+      queue_beats(engine, tag, data, cont, c, beats_sent);
+      return c;
+    endfunction
+
+    function automatic void queue_beats(int engine, int tag, byte_queue_t data, bit cont, pme_chunk c,
+                                        int beats_sent = -1);
+      beat_t b;
+      int beats;
       beats = (data.size() + 15) / 16;
       if (beats_sent >= 0) beats = beats_sent;
       for (int i = 0; i < beats; i++) begin
@@ -200,7 +206,6 @@
         engine_beats[engine].push_back(b);
         beat_chunk[engine].push_back(c);
       end
-      return c;
     endfunction
 
     function automatic void send_flow(int engine, byte_queue_t data, int chunk_bytes, bit cont_last = 0);
@@ -270,23 +275,142 @@
     bit ack_before;
     logic [31:0] rdata_before;
     int port_reset_age;
+    real reg_edge_ns = -1.0;
+    real ack_rise_ns = -1.0;
+    real ack_fall_ns = -1.0;
+    real rdata_change_ns = -1.0;
+    real rst_fall_ns = -1.0;
+    bit ack_fall_in_reset;
+    bit ack_fall_in_hold;
+    int acks_cut;
+
+    // times of the acknowledge, the answer and the core reset
+    task automatic ack_edge_watch();
+      fork
+        forever begin
+          @(vif.reg_ack);
+          if (vif.reg_ack === 1'b1) begin
+            ack_rise_ns = $realtime;
+          end else begin
+            ack_fall_ns = $realtime;
+            ack_fall_in_reset = (vif.rst_n !== 1'b1);
+            ack_fall_in_hold = bist_request && $realtime >= bist_request_ns &&
+                               $realtime <= bist_request_ns + 64 * core_period_ns;
+          end
+        end
+        forever begin
+          @(vif.reg_rdata);
+          rdata_change_ns = $realtime;
+        end
+        forever begin
+          @(negedge vif.rst_n);
+          rst_fall_ns = $realtime;
+        end
+      join_none
+    endtask
+
+    // A core reset, or the BIST hold, that begins in the cycle of reg_ack ends it before the next edge, so the host
+    // does not see it and the access is carried out again after the reset. The hold start cannot be seen at the ports,
+    // so a fall of reg_ack counts for it when the request stands and the 64 core cycles allowed for the hold to start
+    // have not passed.
+    function automatic bit ack_cut(real edge_ns);
+      bit reset_began;
+      if (!reg_outstanding || vif.reg_ack === 1'b1 || ack_rise_ns != edge_ns || ack_fall_ns < ack_rise_ns) return 0;
+      reset_began = ack_fall_in_reset && rst_fall_ns >= edge_ns && rst_fall_ns <= ack_fall_ns;
+      return reset_began || ack_fall_in_hold;
+    endfunction
 
     // reg_rdata is taken to hold the last answer between acknowledges. An answer that meets a register-port reset can
-    // still load without reg_ack, so the two cycles after a reset are not checked.
+    // still load without reg_ack, so the two cycles after a reset are not checked. An acknowledge ended by a core reset
+    // or the BIST hold may leave its answer, loaded at the edge where reg_ack rose.
     task automatic register_reset_watch();
+      bit cut;
       forever begin
         @(posedge vif.reg_clk);
         port_reset_age = vif.reg_rst_n ? port_reset_age + 1 : 0;
         if (started) begin
+          cut = ack_cut(reg_edge_ns);
+          if (cut) acks_cut++;
           if ((!vif.rst_n || !vif.reg_rst_n) && vif.reg_ack !== 1'b0) fail("reg_ack high during a reset");
           if (vif.reg_ack === 1'b1 && ack_before) fail("reg_ack high for more than one cycle");
           if (vif.reg_ack === 1'b1 && !ack_before && !reg_outstanding) fail("reg_ack without an access");
-          if (vif.reg_ack === 1'b1 || !vif.reg_rst_n) reg_outstanding = 0;
-          if (vif.reg_ack !== 1'b1 && port_reset_age > 2 && vif.reg_rdata !== rdata_before)
+          if (vif.reg_ack !== 1'b1 && port_reset_age > 2 && vif.reg_rdata !== rdata_before &&
+              !(cut && rdata_change_ns == reg_edge_ns))
             fail($sformatf("reg_rdata changed from %h to %h without reg_ack", rdata_before, vif.reg_rdata));
+          if (vif.reg_ack === 1'b1 || !vif.reg_rst_n) reg_outstanding = 0;
         end
         ack_before = (vif.reg_ack === 1'b1);
         rdata_before = vif.reg_rdata;
+        reg_edge_ns = $realtime;
+      end
+    endtask
+
+    // The register port's answer must not leave the core once rst_n has fallen, so reg_ack is watched at every change
+    // and not only at the reg_clk edges.
+    bit ack_in_reset;
+
+    task automatic reset_ack_watch();
+      forever begin
+        @(vif.rst_n, vif.reg_ack);
+        #0.001;
+        if (vif.rst_n === 1'b1) begin
+          ack_in_reset = 0;
+        end else if (started && vif.reg_ack === 1'b1 && !ack_in_reset) begin
+          ack_in_reset = 1;
+          fail("reg_ack high while rst_n is low");
+        end
+      end
+    endtask
+
+    // BIST request as the TAP holds it, followed from the bench's own TAP steps
+    bit [3:0] tap_ir_code;
+    bit [3:0] ir_shift;
+    bit dr_bit;
+    bit bist_request;
+    real bist_request_ns;
+    bit hold_port_failed;
+    bit hold_ack_failed;
+
+    function automatic void request_update(bit value);
+      if (value && !bist_request) begin
+        bist_request_ns = tap_update_ns + 5.0;
+        hold_port_failed = 0;
+        hold_ack_failed = 0;
+      end
+      bist_request = value;
+    endfunction
+
+    function automatic bit core_held();
+      return started && bist_request && $realtime >= bist_request_ns + 64 * core_period_ns;
+    endfunction
+
+    task automatic test_reset_watch();
+      forever begin
+        @(negedge vif.trst_n);
+        tap_ir_code = IR_IDCODE;
+        bist_request = 0;
+      end
+    endtask
+
+    // a standing request holds the core in reset once the 64 core cycles allowed for the hold to start have passed
+    task automatic hold_watch();
+      forever begin
+        @(posedge vif.clk);
+        if (core_held() && !hold_port_failed && (vif.s_axis_tready !== 1'b0 || vif.m_match_valid !== 1'b0)) begin
+          hold_port_failed = 1;
+          fail($sformatf("s_axis_tready %b and m_match_valid %b while the BIST request holds the core in reset",
+                         vif.s_axis_tready, vif.m_match_valid));
+        end
+      end
+    endtask
+
+    task automatic hold_ack_watch();
+      forever begin
+        @(posedge vif.reg_clk);
+        if (core_held() && !hold_ack_failed && vif.reg_ack === 1'b1) begin
+          hold_ack_failed = 1;
+          fail("reg_ack high while the BIST request holds the core in reset");
+        end
       end
     endtask
 
@@ -463,8 +587,19 @@
       out = vif.tdo;
       if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && vif.tdo !== 1'b0)
         fail($sformatf("tdo high outside Shift-DR and Shift-IR (state %s)", tap_state.name()));
+      if (tap_state == TAP_SHIFT_IR) ir_shift = {data, ir_shift[3:1]};
+      if (tap_state == TAP_CAPTURE_DR) dr_bit = bist_request;
+      if (tap_state == TAP_SHIFT_DR) dr_bit = data;
       tap_state = tap_next(tap_state, mode);
-      if (tap_state == TAP_UPDATE_DR) tap_update_ns = $realtime;
+      if (tap_state == TAP_UPDATE_IR) tap_ir_code = ir_shift;
+      if (tap_state == TAP_RESET) begin
+        tap_ir_code = IR_IDCODE;
+        bist_request = 0;
+      end
+      if (tap_state == TAP_UPDATE_DR) begin
+        tap_update_ns = $realtime;
+        if (tap_ir_code == IR_MBIST_CTRL) request_update(dr_bit);
+      end
     endtask
 
     task automatic tap_reset_by_tms();
@@ -2800,6 +2935,519 @@
       check_engines();
     endtask
 
+    // register accesses that meet a core reset or a BIST hold
+
+    function automatic string text_if(bit condition, string yes, string no);
+      return condition ? yes : no;
+    endfunction
+
+    // A reset edge is kept off the clock edges, so that no check samples a port in the time step of the change. The
+    // core clock starts low and the register-port clock toggles every 2.5 ns from 3.8 ns.
+    function automatic bit clock_edge_at(real at_ns);
+      int t;
+      int period;
+      int high;
+      t = $rtoi(at_ns * 1000.0 + 0.5);
+      period = $rtoi(core_period_ns * 1000.0 + 0.5);
+      high = (period + 1) / 2;
+      return (t % period == 0) || (t % period == period - high) || (t % 2500 == 1300);
+    endfunction
+
+    task automatic reset_edge(bit value);
+      while (clock_edge_at($realtime)) #0.001;
+      vif.rst_n = value;
+    endtask
+
+    bit access_finished;
+    bit access_done;
+    bit [31:0] access_data;
+
+    task automatic held_access(bit write, bit [15:0] address, bit [31:0] value);
+      access_finished = 0;
+      reg_access(write, address, value, access_data, access_done);
+      access_finished = 1;
+    endtask
+
+    task automatic wait_access(string when);
+      int waited;
+      waited = 0;
+      while (!access_finished && waited < 5000) begin
+        @(posedge vif.reg_clk);
+        waited++;
+      end
+      if (!access_finished) fail($sformatf("register access %s not finished", when));
+    endtask
+
+    // SCRATCH holds a known value that is not 0 before each access
+    task automatic scratch_preset(output bit [31:0] value);
+      value = next_random() | 32'h0000_0100;
+      reg_write(REG_SCRATCH, value);
+    endtask
+
+    // A reset falls at a random point of each access, from before the request is taken to after the answer, and lasts
+    // from 2 to 60 core cycles. An access acknowledged before the reset has the effect it had then, which the reset
+    // may undo. An access acknowledged after it is carried out after it.
+    task automatic test_access_resets();
+      bit [31:0] old_value;
+      bit [31:0] value;
+      bit [31:0] data;
+      bit [31:0] expected;
+      bit [15:0] address;
+      bit write;
+      int kind;
+      int engine;
+      int count[2][2];
+      int wrong[3];
+      real request_ns;
+      real reset_ns;
+      real release_ns;
+      bit late;
+      string name;
+      int cut_before;
+      int cut[2];
+      watchdog_ns = $realtime + 60000.0;
+      count = '{'{0, 0}, '{0, 0}};
+      wrong = '{0, 0, 0};
+      cut = '{0, 0};
+      for (int round = 0; round < 120; round++) begin
+        kind = pick(0, 9);
+        write = kind >= 5;
+        engine = pick(0, ENGINES - 1);
+        address = (kind == 9) ? engine_address(engine, 'h440) : REG_SCRATCH;
+        name = (kind == 9) ? $sformatf("ROOT_BASE of engine %0d", engine) : "SCRATCH";
+        scratch_preset(old_value);
+        value = next_random();
+        if (kind == 9) value[31:12] = 0;
+
+        cut_before = acks_cut;
+        access_finished = 0;
+        fork
+          held_access(write, address, value);
+        join_none
+        @(posedge vif.reg_req);
+        request_ns = $realtime;
+        #(pick(0, 40000) / 1000.0);
+        reset_edge(0);
+        reset_ns = $realtime;
+        model.core_reset();
+        wait_cycles(chance(50) ? pick(2, 6) : pick(20, 60));
+        #(pick(0, 900) / 1000.0);
+        reset_edge(1);
+        release_ns = $realtime;
+        wait_access($sformatf("to %s that met a core reset", name));
+        if (!access_done) continue;
+
+        // ack before the reset, during it, or after it
+        if (last_ack_ns >= reset_ns && last_ack_ns < release_ns) begin
+          wrong[0]++;
+          fail($sformatf("%s of %s acknowledged %0.3f ns after rst_n fell, during the reset",
+                         text_if(write, "write", "read"), name, last_ack_ns - reset_ns));
+          continue;
+        end
+        late = last_ack_ns >= release_ns;
+        if (acks_cut != cut_before) begin
+          cut[write]++;
+          if (!late) fail($sformatf("%s of %s: reg_ack ended by the core reset, then taken before the reset",
+                                    text_if(write, "write", "read"), name));
+        end
+        count[write][late]++;
+        if (!write) begin
+          expected = late ? 32'h0 : old_value;
+          if (access_data !== expected) begin
+            wrong[1]++;
+            fail($sformatf("read of SCRATCH acknowledged %s a core reset (request %0.3f ns before rst_n fell, ack %0.3f ns %s): %h, expected %h",
+                           text_if(late, "after", "before"), reset_ns - request_ns,
+                           late ? last_ack_ns - release_ns : reset_ns - last_ack_ns,
+                           text_if(late, "after rst_n rose", "before rst_n fell"), access_data, expected));
+          end
+        end else if (access_data !== 32'h0) begin
+          fail($sformatf("write to %s: reg_rdata %h, expected 0", name, access_data));
+        end
+
+        // the write's effect, read without a reset
+        if (write) begin
+          if (kind == 9) begin
+            model.root_base[engine] = value[11:0];
+            model.root_known[engine] = 1;
+          end else begin
+            model.scratch = late ? value : 32'h0;
+          end
+          reg_read(address, data);
+          expected = (kind == 9) ? value : model.scratch;
+          if (data !== expected) begin
+            wrong[2]++;
+            fail($sformatf("%s reads %h after a write of %h acknowledged %s a core reset (request %0.3f ns before rst_n fell), expected %h",
+                           name, data, value, text_if(late, "after", "before"), reset_ns - request_ns, expected));
+          end
+        end
+      end
+      $display("access resets: reads acknowledged before the reset %0d, after it %0d; writes before %0d, after %0d",
+               count[0][0], count[0][1], count[1][0], count[1][1]);
+      $display("access resets: %0d acknowledged during the reset, %0d reads and %0d writes with a wrong outcome",
+               wrong[0], wrong[1], wrong[2]);
+      $display("access resets: acknowledges ended by the reset %0d for reads and %0d for writes, all counted after it",
+               cut[0], cut[1]);
+      if (count[0][0] == 0 || count[0][1] == 0 || count[1][0] == 0 || count[1][1] == 0)
+        fail("the reset points did not give reads and writes acknowledged both before and after the reset");
+    endtask
+
+    // The hold starts within 64 core cycles of the Update-DR that sets the request, so its start is taken from the
+    // fall of s_axis_tready, which no traffic holds low here. No access may be acknowledged from then until the request
+    // is set back to 0, and an access acknowledged afterwards sees SCRATCH as the hold left it.
+    task automatic test_access_bist();
+      bit [63:0] captured;
+      bit [31:0] old_value;
+      bit [31:0] value;
+      bit [31:0] data;
+      bit [31:0] expected;
+      bit write;
+      int count[2][2];
+      int wrong[3];
+      int waited;
+      real start_ns;
+      real hold_ns;
+      real clear_ns;
+      bit late;
+      int cut_before;
+      int cut[2];
+      watchdog_ns = $realtime + 80000.0;
+      count = '{'{0, 0}, '{0, 0}};
+      wrong = '{0, 0, 0};
+      cut = '{0, 0};
+      vif.tck_enable = 1;
+      tap_reset_by_tms();
+      tap_instruction(IR_MBIST_CTRL);
+      for (int round = 0; round < 40; round++) begin
+        write = chance(50);
+        scratch_preset(old_value);
+        value = next_random();
+        if (vif.s_axis_tready !== 1'b1) fail("s_axis_tready low before the BIST request");
+
+        @(negedge vif.tck);
+        start_ns = $realtime;
+        hold_ns = 0;
+        cut_before = acks_cut;
+        access_finished = 0;
+        fork
+          begin
+            #(pick(0, 120000) / 1000.0);
+            held_access(write, REG_SCRATCH, value);
+          end
+          begin
+            while (hold_ns == 0 && $realtime < start_ns + 400.0) begin
+              @(posedge vif.clk);
+              if (vif.s_axis_tready !== 1'b1) hold_ns = $realtime;
+            end
+          end
+        join_none
+        #0.001;
+        tap_dr(1, 1, captured);
+        model.bist_run(0);
+        model.bist_done = 0;
+        while ($realtime < bist_request_ns + 100 * core_period_ns) @(posedge vif.clk);
+        if (hold_ns == 0) begin
+          fail("s_axis_tready still high 100 core cycles after the BIST request");
+          hold_ns = $realtime;
+        end
+        tap_dr(1, 0, captured);
+        clear_ns = tap_update_ns;
+        wait_access("that met a BIST hold");
+        waited = 0;
+        while (vif.s_axis_tready !== 1'b1 && waited < 400) begin
+          @(posedge vif.clk);
+          waited++;
+        end
+        if (vif.s_axis_tready !== 1'b1) fail("core still held 400 cycles after the BIST request was set back to 0");
+        if (!access_done) continue;
+
+        if (last_ack_ns >= hold_ns && last_ack_ns < clear_ns) begin
+          wrong[0]++;
+          fail($sformatf("%s of SCRATCH acknowledged %0.3f ns after s_axis_tready fell at the BIST hold, before the request was set back to 0",
+                         text_if(write, "write", "read"), last_ack_ns - hold_ns));
+          continue;
+        end
+        late = last_ack_ns >= clear_ns;
+        if (acks_cut != cut_before) begin
+          cut[write]++;
+          if (!late) fail($sformatf("%s of SCRATCH: reg_ack ended by the BIST hold, then taken before the request was set back to 0",
+                                    text_if(write, "write", "read")));
+        end
+        count[write][late]++;
+        if (!write) begin
+          expected = late ? 32'h0 : old_value;
+          if (access_data !== expected) begin
+            wrong[1]++;
+            fail($sformatf("read of SCRATCH acknowledged %s a BIST hold: %h, expected %h",
+                           text_if(late, "after", "before"), access_data, expected));
+          end
+        end else begin
+          model.scratch = late ? value : 32'h0;
+          reg_read(REG_SCRATCH, data);
+          if (data !== model.scratch) begin
+            wrong[2]++;
+            fail($sformatf("SCRATCH reads %h after a write of %h acknowledged %s a BIST hold, expected %h", data, value,
+                           text_if(late, "after", "before"), model.scratch));
+          end
+        end
+      end
+      $display("access BIST: reads acknowledged before the hold %0d, after it %0d; writes before %0d, after %0d",
+               count[0][0], count[0][1], count[1][0], count[1][1]);
+      $display("access BIST: %0d acknowledged during the hold, %0d reads and %0d writes with a wrong outcome",
+               wrong[0], wrong[1], wrong[2]);
+      $display("access BIST: acknowledges ended by the hold %0d for reads and %0d for writes, all counted after it",
+               cut[0], cut[1]);
+      if (count[0][0] == 0 || count[0][1] == 0 || count[1][0] == 0 || count[1][1] == 0)
+        fail("the access points did not give reads and writes acknowledged both before and after the hold");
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
+    // Reads back an engine's class map, root base and the transition rows that the head takes over the bytes, into
+    // the model, for a chunk scanned with tables that a BIST run has overwritten.
+    task automatic learn_head(int engine, byte_queue_t data);
+      bit [31:0] word;
+      bit [6:0] state;
+      bit [4:0] cls;
+      bit [7:0] entry;
+      int row;
+      for (int a = 0; a < 64; a++) begin
+        reg_read(engine_address(engine, 'h400 + a), word);
+        model.class_word[engine][a] = word[20:0];
+        model.class_known[engine][a] = 1;
+      end
+      reg_read(engine_address(engine, 'h440), word);
+      model.root_base[engine] = word[11:0];
+      model.root_known[engine] = 1;
+      state = 0;
+      foreach (data[i]) begin
+        cls = model.class_word[engine][data[i] / 4][5 * (data[i] % 4) +: 5];
+        row = {state, cls[4]};
+        if (!model.table_known[engine][row]) begin
+          for (int w = 0; w < 4; w++) begin
+            reg_read(engine_address(engine, 4 * row + w), word);
+            model.table_row[engine][row][32 * w +: 32] = word;
+          end
+          model.table_known[engine][row] = 1;
+        end
+        entry = model.table_row[engine][row][8 * cls[3:0] +: 8];
+        state = entry[6:0];
+      end
+    endtask
+
+    // A chunk offered while a BIST request holds the core, across a core reset: once 1,000 core cycles into the hold,
+    // once with the request set while rst_n is low. The chunk waits until the request is set back to 0.
+    task automatic bist_hold_round(bit set_in_reset);
+      bit [63:0] captured;
+      byte_queue_t data;
+      pme_chunk waiting;
+      pme_chunk c;
+      int tag;
+      int waited;
+      for (int i = 0; i < 40; i++) data.push_back(8'(next_random()));
+      tag = new_tag();
+      waiting = new();
+      if (set_in_reset) begin
+        #(pick(0, 900) / 1000.0);
+        reset_edge(0);
+        model.core_reset();
+        wait_cycles(pick(5, 20));
+        tap_dr(1, 1, captured);
+        model.bist_run(0);
+        queue_beats(0, tag, data, 0, waiting);
+        while ($realtime < bist_request_ns + 80 * core_period_ns) @(posedge vif.clk);
+        #(pick(0, 900) / 1000.0);
+        reset_edge(1);
+      end else begin
+        tap_dr(1, 1, captured);
+        model.bist_run(0);
+        wait_cycles(1000);
+        #(pick(0, 900) / 1000.0);
+        reset_edge(0);
+        model.core_reset();
+        queue_beats(0, tag, data, 0, waiting);
+        wait_cycles(5);
+        #(pick(0, 900) / 1000.0);
+        reset_edge(1);
+      end
+
+      // the run goes on after the core reset, and its march leaves the tables as the chunk meets them
+      tap_instruction(IR_MBIST_STATUS);
+      captured = 0;
+      for (int polls = 0; polls < 200 && captured[0] !== 1'b1; polls++) tap_dr(2, 0, captured);
+      if (captured[1:0] !== 2'b01)
+        fail($sformatf("MBIST_STATUS %b after a run that met a core reset, expected 01", captured[1:0]));
+      model.bist_done = 1;
+      if (beats_waiting() != 3)
+        fail($sformatf("%0d of the chunk's 3 beats wait at the input while the BIST request holds the core",
+                       beats_waiting()));
+
+      // records wait until the model has the tables that the chunk meets
+      ready_low = 1;
+      tap_instruction(IR_MBIST_CTRL);
+      tap_dr(1, 0, captured);
+      waited = 0;
+      while (beats_waiting() > 0 && waited < 2000) begin
+        @(posedge vif.clk);
+        waited++;
+      end
+      wait_cycles(200);
+      learn_head(0, data);
+      c = model.add_chunk(0, tag, data, 0);
+      ready_low = 0;
+      drain(20000, 100);
+      if (!c.ended) fail($sformatf("engine 0: no end record for the 40-byte chunk offered during the BIST hold%s",
+                                   text_if(set_in_reset, " set in a core reset", "")));
+      reg_check(REG_STATUS);
+    endtask
+
+    task automatic test_bist_hold();
+      pme_ruleset rules;
+      watchdog_ns = $realtime + 80000.0;
+      vif.tck_enable = 1;
+      drive_random = 1;
+      gap_percent = 0;
+      ready_percent = 100;
+      stream_drop = 0;
+      tap_reset_by_tms();
+      tap_instruction(IR_MBIST_CTRL);
+      bist_hold_round(0);
+      bist_hold_round(1);
+
+      // results cleared by a core reset, then tables and traffic on every engine
+      reset_edge(0);
+      model.core_reset();
+      wait_cycles(5);
+      reset_edge(1);
+      rules = workload_rules();
+      load_rules(rules);
+      reg_check(REG_STATUS);
+      set_order_spread();
+      for (int e = 0; e < ENGINES; e++) send_flow(e, workload_flow(rules, 512), 256);
+      drain();
+      check_engines();
+      vif.tck_enable = 0;
+    endtask
+
+    // Walks through branch nodes without entries, none of which advances p. A root path node of length 0 links into a
+    // chain c0 to c62, and c62 links to a branch on "a" that leads to a reporting node. A head links in at c2, c1 or
+    // c0, which makes 62, 63 or 64 visits in a row before the branch on "a". A fourth head loops between a branch root
+    // and a reporting path node, so its number of reports counts its visits. A fifth takes 21 visits and a path node
+    // that needs the byte after the hit before it joins the chain at c22, 63 visits in all, and its flow gives that
+    // byte in a later chunk.
+    task automatic test_walk_visits();
+      pme_ruleset rules;
+      bit [127:0] n;
+      int chain[63];
+      int early[20];
+      int branch;
+      int found;
+      int loop_path;
+      int wait_node;
+      int root;
+      int engines[4];
+      int first[3];
+      string heads[3];
+      byte_queue_t data;
+      int at;
+      pme_chunk c;
+      watchdog_ns = $realtime + 80000.0;
+      engines = '{0, 6, 11, 13};
+      heads = '{"Ua", "Ta", "Va"};
+      first = '{2, 1, 0};
+      rules = new(1);
+      rules.group_base[0] = 'h640;
+      void'(rules.add("Ua", 'h0e01));
+      void'(rules.add("Ta", 'h0e02));
+      void'(rules.add("Va", 'h0e03));
+      void'(rules.add("Wa", 'h0e04));
+      void'(rules.add("Sa", 'h0e05));
+      rules.build();
+      foreach (chain[i]) chain[i] = rules.allocate();
+      foreach (early[i]) early[i] = rules.allocate();
+      branch = rules.allocate();
+      found = rules.allocate();
+      loop_path = rules.allocate();
+      wait_node = rules.allocate();
+      foreach (chain[i]) begin
+        n = 0;
+        n[127] = 1;
+        n[23:12] = (i == 62) ? branch : chain[i + 1];
+        rules.nodes[chain[i]] = n;
+      end
+      n = 0;
+      n[127] = 1;
+      n[126:124] = 1;
+      n[84 +: 8] = "a";
+      n[24 +: 12] = found;
+      rules.nodes[branch] = n;
+      rules.nodes[found] = rules.path_node(1, 'he003, text_of(""), 0, 0, 0);
+      for (int k = 0; k < 3; k++) begin
+        root = rules.root_of(0, rules.head_state(text_of(heads[k])));
+        rules.nodes[root] = rules.path_node(0, 0, text_of(""), 0, 0, chain[first[k]]);
+      end
+      root = rules.root_of(0, rules.head_state(text_of("Wa")));
+      n = 0;
+      n[127] = 1;
+      n[23:12] = loop_path;
+      rules.nodes[root] = n;
+      rules.nodes[loop_path] = rules.path_node(1, 'he004, text_of(""), 0, 0, root);
+      foreach (early[i]) begin
+        n = 0;
+        n[127] = 1;
+        n[23:12] = (i == 19) ? wait_node : early[i + 1];
+        rules.nodes[early[i]] = n;
+      end
+      rules.nodes[wait_node] = rules.path_node(0, 0, text_of(""), "q", found, chain[22]);
+      root = rules.root_of(0, rules.head_state(text_of("Sa")));
+      rules.nodes[root] = rules.path_node(0, 0, text_of(""), 0, 0, early[0]);
+      load_rules(rules);
+
+      drive_random = 1;
+      gap_percent = 10;
+      ready_percent = 90;
+      foreach (engines[i]) begin
+        c = send_chunk(engines[i], text_of("Ta"), 0);
+        expect_matches(c, 0);
+        for (int k = 0; k < 3; k++) begin
+          data = rules.fill(pick(0, 20));
+          append(data, text_of(heads[k]));
+          at = data.size() - 1;
+          append(data, rules.fill(pick(0, 3)));
+          c = send_chunk(engines[i], data, 0);
+          expect_matches(c, (k == 0) ? 1 : 0, at, 'he003);
+        end
+        data = rules.fill(pick(0, 20));
+        data.push_back("W");
+        append(data, rules.fill(2));
+        c = send_chunk(engines[i], data, 0);
+        expect_matches(c, 31, data.size() - 3, 'he004);
+      end
+      drain();
+
+      // the byte after the hit comes 300 cycles after the chunk with the hit
+      gap_percent = 0;
+      ready_percent = 100;
+      for (int e = 2; e < ENGINES; e += 5) begin
+        data = rules.fill(pick(1, 20));
+        data.push_back("S");
+        c = send_chunk(e, data, 1);
+        while (c.last_cycle == 0) @(posedge vif.clk);
+        wait_cycles(300);
+        data = text_of("a");
+        append(data, rules.fill(4));
+        c = send_chunk(e, data, 0);
+        expect_matches(c, 0);
+        drain(20000, 100);
+      end
+      check_engines();
+    endtask
+
     // one test or several, separated by commas, in one run
     function automatic void split_tests(string text, ref string names[$]);
       int from;
@@ -2833,6 +3481,9 @@
       last_ack_ns = 0;
       reg_outstanding = 0;
       ack_before = 0;
+      ack_in_reset = 0;
+      tap_ir_code = IR_IDCODE;
+      bist_request = 0;
       churn_on = 0;
       churn_idle = 1;
       watchdog_ns = 60000.0;
@@ -2846,7 +3497,12 @@
         stream_source();
         record_sink();
         core_reset_watch();
+        ack_edge_watch();
         register_reset_watch();
+        reset_ack_watch();
+        test_reset_watch();
+        hold_watch();
+        hold_ack_watch();
         background_feeder();
       join_none
       start_up();
@@ -2867,6 +3523,10 @@
         "nodes": test_nodes();
         "random": test_random(seed);
         "revision": test_revision();
+        "access_resets": test_access_resets();
+        "access_bist": test_access_bist();
+        "bist_hold": test_bist_hold();
+        "walk_visits": test_walk_visits();
         default: fail({"unknown test ", names[i]});
       endcase
       finish_run();
diff -ru a/tests/unit/pme_body_walker_tb.sv b/tests/unit/pme_body_walker_tb.sv
--- a/tests/unit/pme_body_walker_tb.sv
+++ b/tests/unit/pme_body_walker_tb.sv
@@ -169,7 +169,7 @@
         end
       end
       if (!advance) begin
-        if (laps == 63) begin
+        if (laps == 62) begin
           return;
         end
         laps++;
@@ -220,6 +220,27 @@
     end
   endtask
 
+  // a ring of nodes of which none advances p, some of them reporting, so that every walk ends at the visit limit
+  logic loops = 1'b0;
+
+  task automatic make_loop_tables();
+    for (int i = 0; i < NODES; i++) begin
+      node_list[i] = 12'(1 + i * 83);
+    end
+    foreach (node_list[i]) begin
+      logic [127:0] n = '0;
+      if ($urandom_range(2) == 0) begin
+        n[126] = 1'b1;
+        n[125:110] = 16'(i);
+        n[21:10] = node_list[(i + 1) % NODES];
+      end else begin
+        n[127] = 1'b1;
+        n[23:12] = node_list[(i + 1) % NODES];
+      end
+      nodes[node_list[i]] = n;
+    end
+  endtask
+
   task automatic make_tables();
     for (int i = 0; i < NODES; i++) begin
       node_list[i] = 12'(1 + i * 83);
@@ -433,7 +454,7 @@
       end
       if (head < wr && $urandom_range(3) < head_rate && used != 16'hffff) begin
         // hits on the first and last bytes of every flow, to meet the flow ends head on
-        if ($urandom_range(deep ? 29 : 5) == 0 || is_flow_end(head) || is_flow_end(head - 1)) begin
+        if ($urandom_range((deep | loops) ? 29 : 5) == 0 || is_flow_end(head) || is_flow_end(head - 1)) begin
           i = 0;
           while (used[i]) begin
             i++;
@@ -526,6 +547,7 @@
     end
     flow_last.push_back(base + BYTES - 1);
     deep = $test$plusargs("deep");
+    loops = $test$plusargs("loops");
     for (int i = 0; i < BYTES; i++) begin
       int r = $urandom_range(99);
       stream[i] = !deep ? letter() : (r < 90) ? "a" : (r < 98) ? "b" : "c";
@@ -538,6 +560,8 @@
     end
     if (deep) begin
       make_deep_tables();
+    end else if (loops) begin
+      make_loop_tables();
     end else begin
       make_tables();
     end
