diff -ruN a/model/pme_model.sv b/model/pme_model.sv
--- a/model/pme_model.sv
+++ b/model/pme_model.sv
@@ -5,8 +5,9 @@
   localparam int WALK_SPAN = 240;
   localparam int HIT_QUEUE_DEPTH = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h504d_4501;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1504_d001;
+  // revision 2 (release 1.1)
+  localparam logic [31:0] ID_VALUE = 32'h504d_4502;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2504_d001;
 
   typedef byte unsigned byte_queue_t[$];
 
@@ -82,7 +83,12 @@
     pme_chunk chunks[ENGINES][$];
     int oldest[ENGINES];
     int epoch;
+
+    // chunks flagged cut since the last core reset or WALKS_CUT write; a write that meets open chunks may come before
+    // or after a cut in flight, so the count is then not exact until the next reset or idle write
     int cut_chunks[ENGINES];
+    int cut_clears[ENGINES];
+    bit cut_exact[ENGINES];
     int last_hit[ENGINES];
     pme_chunk last_ended;
 
@@ -111,6 +117,8 @@
         head_state[e] = 0;
         oldest[e] = 0;
         cut_chunks[e] = 0;
+        cut_clears[e] = 0;
+        cut_exact[e] = 1;
         last_hit[e] = -1;
       end
     endfunction
@@ -142,9 +150,18 @@
       end else if (offset == 'h440) begin
         root_base[engine] = data[11:0];
         root_known[engine] = 1;
+      end else if (offset == 'h443) begin
+        cut_clear(engine);
       end
     endfunction
 
+    // a write of any value clears WALKS_CUT
+    function void cut_clear(int engine);
+      cut_exact[engine] = open_chunks(engine) == 0;
+      cut_chunks[engine] = 0;
+      cut_clears[engine]++;
+    endfunction
+
     function void reg_write(bit [15:0] addr, bit [31:0] data);
       int bank;
       int row;
@@ -235,6 +252,7 @@
         walks[e].delete();
         head_state[e] = 0;
         cut_chunks[e] = 0;
+        cut_exact[e] = 1;
         last_hit[e] = -1;
       end
       scratch = 0;
diff -ruN a/tb/pme_bench.sv b/tb/pme_bench.sv
--- a/tb/pme_bench.sv
+++ b/tb/pme_bench.sv
@@ -721,8 +721,9 @@
       wait_cycles(quiet);
     endtask
 
-    // last WALKS_CUT read of each engine, and the reset epoch it belongs to
+    // last WALKS_CUT read of each engine, and the reset epoch and write it belongs to
     int cut_epoch[ENGINES];
+    int cut_clear_seen[ENGINES];
     int cut_seen[ENGINES];
     int cut_chunks_seen[ENGINES];
 
@@ -752,16 +753,17 @@
           fail($sformatf("engine %0d POSITION %h, expected %h in both halves", e, position,
                          16'(model.stream[e].size())));
         // every cut ends a full pool, and flags one chunk or one flagged already
-        if (cut[31:16] != 0 || (cut != 0) != (model.cut_chunks[e] != 0) || cut % HIT_QUEUE_DEPTH != 0 ||
-            cut < HIT_QUEUE_DEPTH * model.cut_chunks[e])
+        if (cut[31:16] != 0 || cut % HIT_QUEUE_DEPTH != 0 || (model.cut_exact[e] &&
+            ((cut != 0) != (model.cut_chunks[e] != 0) || cut < HIT_QUEUE_DEPTH * model.cut_chunks[e])))
           fail($sformatf("engine %0d WALKS_CUT %0d with %0d chunks flagged cut and a pool of %0d", e, cut,
                          model.cut_chunks[e], HIT_QUEUE_DEPTH));
-        if (cut_epoch[e] != model.epoch) begin
+        if (cut_epoch[e] != model.epoch || cut_clear_seen[e] != model.cut_clears[e]) begin
           cut_epoch[e] = model.epoch;
+          cut_clear_seen[e] = model.cut_clears[e];
           cut_seen[e] = 0;
           cut_chunks_seen[e] = 0;
         end
-        if (cut < cut_seen[e] || (cut != 16'hffff &&
+        if (cut < cut_seen[e] || (cut != 16'hffff && model.cut_exact[e] &&
             cut - cut_seen[e] < HIT_QUEUE_DEPTH * (model.cut_chunks[e] - cut_chunks_seen[e])))
           fail($sformatf("engine %0d WALKS_CUT went from %0d to %0d while %0d more chunks were flagged cut", e,
                          cut_seen[e], cut, model.cut_chunks[e] - cut_chunks_seen[e]));
@@ -2451,7 +2453,367 @@
       check_engines();
     endtask
 
+    // revision 2: a write clears WALKS_CUT; ID and IDCODE give revision 2
+
+    int cut_expect[ENGINES];
+    function automatic bit [15:0] cut_address(int engine);
+      return engine_address(engine, 'h443);
+    endfunction
+
+    // A continued chunk with six overlapping hits leaves four walks waiting in a full pool and a fifth hit waiting to
+    // be added. Three one-byte chunks then take the other chunk slots, so the fourth slot's chunk makes the engine cut
+    // the pool, four walks, at once. The flow then ends without a match.
+    function automatic byte_queue_t stuck_head(pme_ruleset rules);
+      byte_queue_t data;
+      data = rules.fill(10);
+      repeat (6) append(data, text_of("Zz"));
+      return data;
+    endfunction
+
+    function automatic void forced_cut(pme_ruleset rules, int engine);
+      void'(send_chunk(engine, stuck_head(rules), 1));
+      void'(send_chunk(engine, text_of("Z"), 1));
+      void'(send_chunk(engine, text_of("z"), 1));
+      void'(send_chunk(engine, text_of("Z"), 1));
+      void'(send_chunk(engine, rules.fill(8), 0));
+      cut_expect[engine] += HIT_QUEUE_DEPTH;
+    endfunction
+
+    task automatic check_cuts(string when);
+      bit [31:0] value;
+      for (int e = 0; e < ENGINES; e++) begin
+        reg_read(cut_address(e), value);
+        if (value !== 32'(cut_expect[e]))
+          fail($sformatf("engine %0d WALKS_CUT %0d %s, expected %0d", e, value, when, cut_expect[e]));
+      end
+    endtask
+
+    task automatic clear_cut(int engine, bit [31:0] data, bit start_now = 0);
+      reg_write(cut_address(engine), data, start_now);
+      cut_expect[engine] = 0;
+    endtask
+
+    // the counter value after the first core clock edge that follows the register-port edge of this time step
+    task automatic edge_cycle(output longint value);
+      bit high;
+      high = vif.clk;
+      @(negedge vif.clk);
+      value = longint'(cycle) + (high ? 1 : 0);
+    endtask
+
+    // One forced cut on the engine, whose last one-byte chunk is taken about `offset` core cycles after the first core
+    // edge that follows the register-port edge sampling a WALKS_CUT access. Gives the offset measured at that edge,
+    // and the read data, or for a write the count read after the flow has ended.
+    task automatic cut_attempt(pme_ruleset rules, int engine, int kind, int offset, output int taken,
+                               output bit [31:0] result);
+      pme_chunk third;
+      pme_chunk last;
+      longint request_cycle;
+      longint push_cycle;
+      longint sampled_cycle;
+      bit [15:0] address;
+      bit [31:0] data;
+      bit [31:0] rdata;
+      bit done;
+      int lead;
+      address = (kind == 2) ? BROADCAST + 16'h443 : cut_address(engine);
+      data = next_random();
+      void'(send_chunk(engine, stuck_head(rules), 1));
+      void'(send_chunk(engine, text_of("Z"), 1));
+      third = send_chunk(engine, text_of("z"), 1);
+      while (third.last_cycle == 0) @(posedge vif.clk);
+      wait_cycles(40);
+
+      // the chunk is placed from an estimate of the request's core cycle, nine register-port cycles (49 or 50 core
+      // cycles) ahead, which is then read at the sampling edge
+      @(posedge vif.reg_clk);
+      lead = 10;
+      edge_cycle(request_cycle);
+      request_cycle += 50;
+      push_cycle = request_cycle + longint'(offset) - 2;
+      if (push_cycle <= longint'(cycle) + 1) fail($sformatf("cut attempt: offset %0d is too early to schedule", offset));
+      fork
+        begin
+          repeat (lead - 2) @(posedge vif.reg_clk);
+          if (kind != 0) model.reg_write(address, data);
+          reg_access(kind != 0, address, data, rdata, done, 1);
+        end
+        begin
+          do @(negedge vif.clk); while (longint'(cycle) < push_cycle);
+          last = send_chunk(engine, text_of("Z"), 1);
+        end
+        begin
+          repeat (lead - 1) @(posedge vif.reg_clk);
+          edge_cycle(sampled_cycle);
+        end
+      join
+      while (last.last_cycle == 0) @(posedge vif.clk);
+      taken = int'(longint'(last.last_cycle) - sampled_cycle);
+      void'(send_chunk(engine, rules.fill(8), 0));
+      drain(20000, 20);
+      if (kind == 0) result = rdata;
+      else reg_read(cut_address(engine), result);
+    endtask
+
+    // Reads swept across the cut find the first offset at which the count is read before the cut. A write at that
+    // offset reaches the engine in the cycle of the cut, since reads and writes of the register take the same path,
+    // so the count must then hold the cut's walks. At one offset less the cut comes a cycle before the write.
+    task automatic test_clear_meets_cut(pme_ruleset rules);
+      int engine;
+      int taken;
+      int first_before;
+      int last_after;
+      int target;
+      int asked;
+      bit [31:0] base;
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit met[3];
+      string name;
+      engine = 5;
+      clear_cut(engine, 32'h0);
+      base = 0;
+      first_before = 1000;
+      last_after = -1000;
+      for (int offset = -40; offset <= 8; offset++) begin
+        cut_attempt(rules, engine, 0, offset, taken, value);
+        if (value == base) begin
+          if (taken < first_before) first_before = taken;
+        end else if (value == base + HIT_QUEUE_DEPTH) begin
+          if (taken > last_after) last_after = taken;
+        end else begin
+          fail($sformatf("engine %0d WALKS_CUT read %0d across a cut, expected %0d or %0d", engine, value, base,
+                         base + HIT_QUEUE_DEPTH));
+        end
+        base += HIT_QUEUE_DEPTH;
+      end
+      for (int attempt = 0; attempt < 8 && last_after + 1 < first_before; attempt++) begin
+        cut_attempt(rules, engine, 0, last_after + 1, taken, value);
+        if (value == base && taken < first_before) first_before = taken;
+        if (value == base + HIT_QUEUE_DEPTH && taken > last_after) last_after = taken;
+        if (value != base && value != base + HIT_QUEUE_DEPTH)
+          fail($sformatf("engine %0d WALKS_CUT read %0d across a cut, expected %0d or %0d", engine, value, base,
+                         base + HIT_QUEUE_DEPTH));
+        base += HIT_QUEUE_DEPTH;
+      end
+      reg_read(cut_address(engine), value);
+      if (value != base) fail($sformatf("engine %0d WALKS_CUT %0d after forced cuts, expected %0d", engine, value, base));
+      $display("clear meets cut: reads count the cut up to offset %0d and not from offset %0d", last_after, first_before);
+      if (last_after + 1 != first_before) begin
+        fail($sformatf("reads across a cut did not find one offset at which the count changes (counted up to %0d, not from %0d)",
+                       last_after, first_before));
+        return;
+      end
+
+      // unicast writes a cycle after, in and before the cut's cycle, then a broadcast write in it; each write is judged
+      // at the offset it took, and is tried again until it takes the one asked for
+      met = '{0, 0, 0};
+      for (int k = 0; k < 4; k++) begin
+        target = first_before + ((k == 3) ? 0 : k - 1);
+        asked = target;
+        for (int attempt = 0; attempt < 6; attempt++) begin
+          cut_attempt(rules, engine, (k == 3) ? 2 : 1, asked, taken, value);
+          expected = (taken >= first_before) ? HIT_QUEUE_DEPTH : 0;
+          name = (k == 3) ? "broadcast write" : "write";
+          $display("clear meets cut: %s at offset %0d, WALKS_CUT %0d", name, taken, value);
+          if (value != expected)
+            fail($sformatf("engine %0d WALKS_CUT %0d after a %s %0d cycles from the cut's cycle, expected %0d", engine,
+                           value, name, first_before - taken, expected));
+          if (taken == target) break;
+          asked += target - taken;
+        end
+        if (taken != target) fail($sformatf("cut attempt: a write did not take offset %0d in six tries", target));
+      end
+
+      // every engine was cleared by the broadcast write, and the engine's own count is exact again after an idle write
+      for (int e = 0; e < ENGINES; e++) cut_expect[e] = 0;
+      clear_cut(engine, next_random());
+      check_cuts("after the writes that met cuts");
+    endtask
+
+    task automatic test_revision();
+      pme_ruleset rules;
+      bit [31:0] value;
+      bit [31:0] id;
+      bit [63:0] captured;
+      bit [15:0] others[6];
+      pme_chunk third;
+      bit out;
+      int engine;
+      watchdog_ns = $realtime + 200000.0;
+      vif.tck_enable = 1;
+
+      // identification, both giving revision 2
+      reg_check(REG_ID);
+      reg_read(REG_ID, id);
+      tap_reset_by_tms();
+      tap_idcode_check();
+      tap_instruction(IR_IDCODE);
+      tap_dr(32, 0, captured);
+      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
+      if (id[7:0] !== 8'(captured[31:28]))
+        fail($sformatf("ID gives revision %0d and IDCODE version %0d", id[7:0], captured[31:28]));
+
+      // counts from a core reset
+      vif.rst_n = 0;
+      model.core_reset();
+      wait_cycles(5);
+      @(negedge vif.clk);
+      vif.rst_n = 1;
+      wait_cycles(10);
+      foreach (cut_expect[e]) cut_expect[e] = 0;
+      rules = flow_rules();
+      load_rules(rules);
+      set_order_spread();
+      gap_percent = 0;
+      ready_percent = 100;
+
+      // one to three cuts on every engine
+      for (int round = 0; round < 3; round++) begin
+        for (int e = 0; e < ENGINES; e++) if (round <= e % 3) forced_cut(rules, e);
+      end
+      drain(20000, 100);
+      check_cuts("after forced cuts");
+      check_engines();
+
+      // reads, and writes of the other engine registers and unused offsets, leave the counts
+      check_cuts("read a second time");
+      reg_read(BROADCAST + 16'h443, value);
+      if (value !== 32'(cut_expect[0])) fail($sformatf("broadcast read of WALKS_CUT %0d, expected engine 0's %0d", value, cut_expect[0]));
+      others = '{16'h0441, 16'h0442, 16'h0444, 16'h0447, 16'h0543, 16'h07c3};
+      foreach (others[i]) begin
+        reg_write(engine_address(i, others[i]), 32'hffff_ffff);
+        reg_write(BROADCAST + others[i], 32'hffff_ffff);
+      end
+      reg_write(16'h0043, 32'hffff_ffff);
+      reg_write(16'h4443, 32'hffff_ffff);
+      check_cuts("after writes to other registers");
+
+      // each engine alone, while the clock gates of idle engines are closed
+      macro_window();
+      wait_cycles(200);
+      macros_quiet("in 200 idle cycles before the WALKS_CUT writes");
+      for (int i = 0; i < ENGINES; i++) begin
+        engine = (7 * i + 3) % ENGINES;
+        wait_cycles(20);
+        clear_cut(engine, (i == 0) ? 32'h0 : (i == 1) ? 32'hffff_ffff : next_random());
+        check_cuts($sformatf("after a write to engine %0d", engine));
+      end
+      check_engines();
+
+      // broadcast
+      for (int round = 0; round < 3; round++) begin
+        for (int e = 0; e < ENGINES; e++) if (round <= (e + 1) % 3) forced_cut(rules, e);
+      end
+      drain(20000, 100);
+      check_cuts("after forced cuts");
+      reg_write(BROADCAST + 16'h443, next_random());
+      foreach (cut_expect[e]) cut_expect[e] = 0;
+      check_cuts("after a broadcast write");
+
+      test_clear_meets_cut(rules);
+
+      // in traffic: engine 10 idle, engine 2 streaming, engine 6 stuck before its cut
+      forced_cut(rules, 2);
+      forced_cut(rules, 6);
+      forced_cut(rules, 10);
+      drain(20000, 100);
+      check_cuts("after forced cuts");
+      for (int e = 0; e < ENGINES; e++) begin
+        if (e != 6 && e != 10) send_flow(e, planted(rules, 1200, 48), pick(100, 400));
+      end
+      void'(send_chunk(6, stuck_head(rules), 1));
+      void'(send_chunk(6, text_of("Z"), 1));
+      third = send_chunk(6, text_of("z"), 1);
+      wait_cycles(200);
+      clear_cut(10, next_random());
+      clear_cut(2, next_random());
+      while (third.last_cycle == 0) @(posedge vif.clk);
+      wait_cycles(40);
+      if (beats_waiting() == 0) fail("traffic ended before the WALKS_CUT writes in traffic");
+      clear_cut(6, next_random());
+      void'(send_chunk(6, text_of("Z"), 1));
+      void'(send_chunk(6, rules.fill(8), 0));
+      cut_expect[6] = HIT_QUEUE_DEPTH;
+      drain();
+      foreach (cut_expect[e]) begin
+        if (e != 6 && e != 10 && model.cut_chunks[e] != 0) begin
+          reg_read(cut_address(e), value);
+          cut_expect[e] = value;
+        end
+      end
+      check_cuts("after writes in traffic");
+      check_engines();
+
+      // a write held in a core reset, then one in the first register-port cycle after the reset
+      forced_cut(rules, 9);
+      drain(20000, 100);
+      vif.rst_n = 0;
+      model.core_reset();
+      foreach (cut_expect[e]) cut_expect[e] = 0;
+      fork
+        clear_cut(9, next_random());
+      join_none
+      repeat (4) @(posedge vif.reg_clk);
+      @(negedge vif.reg_clk);
+      vif.rst_n = 1;
+      reg_lock.get(1);
+      reg_lock.put(1);
+      check_cuts("after a core reset that held a WALKS_CUT write");
+      forced_cut(rules, 9);
+      drain(20000, 100);
+      check_cuts("after a cut that followed a held write");
+      vif.rst_n = 0;
+      model.core_reset();
+      foreach (cut_expect[e]) cut_expect[e] = 0;
+      wait_cycles(8);
+      @(negedge vif.reg_clk);
+      vif.rst_n = 1;
+      clear_cut(9, next_random(), 1);
+      forced_cut(rules, 9);
+      forced_cut(rules, 12);
+      forced_cut(rules, 13);
+      drain(20000, 100);
+      check_cuts("after a write in the first cycle after a core reset");
+
+      // the register-port reset keeps the counts
+      vif.reg_rst_n = 0;
+      repeat (3) @(posedge vif.reg_clk);
+      @(negedge vif.reg_clk);
+      vif.reg_rst_n = 1;
+      clear_cut(12, next_random(), 1);
+      check_cuts("after a write in the first cycle after a register-port reset");
+
+      // the test reset keeps them too, and leaves IDCODE selected
+      vif.tck_enable = 0;
+      #25;
+      vif.trst_n = 0;
+      #20;
+      @(negedge vif.reg_clk);
+      vif.trst_n = 1;
+      tap_state = TAP_RESET;
+      clear_cut(13, next_random(), 1);
+      check_cuts("after a write in the first cycle after a test reset");
+      vif.tck_enable = 1;
+      tap_step(0, 0, out);
+      tap_idcode_check();
+      check_engines();
+    endtask
+
+    // one test or several, separated by commas, in one run
+    function automatic void split_tests(string text, ref string names[$]);
+      int from;
+      from = 0;
+      for (int i = 0; i <= text.len(); i++) begin
+        if (i == text.len() || text[i] == ",") begin
+          if (i > from) names.push_back(text.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    endfunction
+
     task automatic run(int seed);
+      string names[$];
       cycle = 0;
       errors = 0;
       started = 0;
@@ -2488,7 +2850,9 @@
         background_feeder();
       join_none
       start_up();
-      case (test_name)
+      split_tests(test_name, names);
+      if (names.size() == 0) fail({"unknown test ", test_name});
+      foreach (names[i]) case (names[i])
         "workload": test_workload();
         "resets": begin
           test_resets();
@@ -2502,7 +2866,8 @@
         "bist": test_bist();
         "nodes": test_nodes();
         "random": test_random(seed);
-        default: fail({"unknown test ", test_name});
+        "revision": test_revision();
+        default: fail({"unknown test ", names[i]});
       endcase
       finish_run();
     endtask
