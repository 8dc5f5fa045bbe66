package pme_bench_pkg;

  import pme_model_pkg::*;
  import pme_rules_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic [3:0] dest;
    logic [16:0] user;
  } beat_t;

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_SCRATCH = 16'h0002;
  localparam bit [15:0] BROADCAST = 16'h0800;

  localparam int CUT_CYCLES = 4096;

  // latency allowed in each round of the timed cut: the chunk's steps, the node visits and the record path
  localparam int CUT_MARGIN = 512;

  class pme_bench;

    virtual pme_port_if vif;
    pme_model model;
    string test_name;
    int errors;
    bit started;
    real watchdog_ns;
    longint unsigned cycle;

    real core_period_ns;
    bit random_done;

    function new(virtual pme_port_if vif, string test_name, real core_period_ns);
      this.vif = vif;
      this.test_name = test_name;
      this.core_period_ns = core_period_ns;
      model = new();
      reg_lock = new(1);
    endfunction

    task automatic cycle_counter();
      forever begin
        @(posedge vif.clk);
        cycle++;
      end
    endtask

    // failures and the end of a run

    function automatic void fail(string text);
      errors++;
      if (errors <= 40) $display("[%0.3f ns] ERROR: %s", $realtime, text);
    endfunction

    task automatic finish_run();
      if (model != null) begin
        foreach (model.faults[i]) begin
          if (i < 10) fail({"model input: ", model.faults[i]});
        end
      end
      $display("records %0d, matches expected %0d (%0d across chunks), chunks cut %0d, most walks waiting %0d, cycles %0d",
               records_seen, model.matches_total, model.matches_across, model.cut_total, model.pending_peak, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d checks failed in test %s", errors, test_name);
      end
      $finish;
      forever #1000;
    endtask

    task automatic watchdog();
      #1;
      while ($realtime < watchdog_ns) #1000;
      fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
      finish_run();
    endtask

    // stream source

    beat_t engine_beats[ENGINES][$];
    pme_chunk beat_chunk[ENGINES][$];
    pme_chunk current_chunk;
    int drive_order[$];
    int drive_next;
    bit drive_random;
    int gap_percent;
    int pace_cycles;
    int pace_count;
    bit stream_drop;
    bit offering;
    beat_t current;
    bit accept_log;
    longint unsigned accept_cycle[$];
    int accept_bytes[$];
    longint unsigned stream_bytes;
    int tag_next;

    function automatic bit choose_beat(output beat_t b);
      int candidates[$];
      int e;
      if (!drive_random) begin
        for (int i = 0; i < drive_order.size(); i++) begin
          e = drive_order[(drive_next + i) % drive_order.size()];
          if (engine_beats[e].size() > 0) begin
            b = engine_beats[e].pop_front();
            current_chunk = beat_chunk[e].pop_front();
            drive_next = (drive_next + i + 1) % drive_order.size();
            return 1;
          end
        end
        return 0;
      end
      for (int i = 0; i < ENGINES; i++) begin
        if (engine_beats[i].size() > 0) candidates.push_back(i);
      end
      if (candidates.size() == 0) return 0;
      e = candidates[pick(0, candidates.size() - 1)];
      b = engine_beats[e].pop_front();
      current_chunk = beat_chunk[e].pop_front();
      return 1;
    endfunction

    task automatic stream_source();
      forever begin
        @(posedge vif.clk);
        if (started && vif.s_axis_tvalid && vif.s_axis_tready && offering) begin
          stream_bytes += $countones(vif.s_axis_tkeep);
          if (accept_log) begin
            accept_cycle.push_back(cycle);
            accept_bytes.push_back($countones(vif.s_axis_tkeep));
          end
          if (vif.s_axis_tlast) current_chunk.last_cycle = cycle;
          offering = 0;
        end
        if (!vif.rst_n || stream_drop) offering = 0;
        if (pace_count > 0) pace_count--;
        if (started && !offering && vif.rst_n && !stream_drop && pace_count == 0 && !chance(gap_percent)) begin
          if (choose_beat(current)) begin
            offering = 1;
            pace_count = pace_cycles;
          end
        end
        vif.s_axis_tvalid <= started && offering;
        vif.s_axis_tdata <= current.data;
        vif.s_axis_tkeep <= current.keep;
        vif.s_axis_tlast <= current.last;
        vif.s_axis_tdest <= current.dest;
        vif.s_axis_tuser <= current.user;
      end
    endtask

    function automatic bit [127:0] random_bits();
      return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    function automatic int new_tag();
      int tag;
      tag = tag_next;
      tag_next = (tag_next + 40503) % 65536;
      return tag;
    endfunction

    // one chunk into the model and the engine's beat queue; beats but the first carry a random tag
    function automatic pme_chunk send_chunk(int engine, byte_queue_t data, bit cont, int beats_sent = -1);
      pme_chunk c;
      beat_t b;
      int tag;
      int beats;
      tag = new_tag();
      c = model.add_chunk(engine, tag, data, cont);
      beats = (data.size() + 15) / 16;
      if (beats_sent >= 0) beats = beats_sent;
      for (int i = 0; i < beats; i++) begin
        b.data = random_bits();
        b.keep = 0;
        for (int j = 0; j < 16 && 16 * i + j < data.size(); j++) begin
          b.data[8 * j +: 8] = data[16 * i + j];
          b.keep[j] = 1;
        end
        b.last = (16 * i + 16 >= data.size());
        b.dest = engine;
        b.user[15:0] = (i == 0) ? tag[15:0] : 16'(next_random());
        b.user[16] = b.last ? cont : 1'(next_random());
        engine_beats[engine].push_back(b);
        beat_chunk[engine].push_back(c);
      end
      return c;
    endfunction

    function automatic void send_flow(int engine, byte_queue_t data, int chunk_bytes, bit cont_last = 0);
      byte_queue_t part;
      for (int at = 0; at < data.size(); at += chunk_bytes) begin
        part = data[at:((at + chunk_bytes < data.size()) ? at + chunk_bytes : data.size()) - 1];
        void'(send_chunk(engine, part, (at + chunk_bytes < data.size()) ? 1'b1 : cont_last));
      end
    endfunction

    function automatic int beats_waiting();
      int count;
      count = 0;
      foreach (engine_beats[e]) count += engine_beats[e].size();
      return count + offering;
    endfunction

    function automatic void stream_flush();
      foreach (engine_beats[e]) engine_beats[e].delete();
      foreach (beat_chunk[e]) beat_chunk[e].delete();
    endfunction

    // record sink

    int ready_percent;
    bit ready_low;
    bit bist_window;
    bit hold_pending;
    logic [63:0] hold_data;
    longint unsigned records_seen;

    task automatic record_sink();
      string text;
      forever begin
        @(posedge vif.clk);
        if (started && vif.rst_n) begin
          if (hold_pending && !bist_window && (vif.m_match_valid !== 1'b1 || vif.m_match_data !== hold_data))
            fail($sformatf("m_match_valid or m_match_data changed before the transfer (held %h)", hold_data));
          if (vif.m_match_valid === 1'b1 && vif.m_match_ready) begin
            records_seen++;
            text = model.check_record(vif.m_match_data);
            if (text != "") fail(text);
            if (vif.m_match_data[63] && model.last_ended != null) model.last_ended.end_cycle = cycle;
          end
          hold_pending = (vif.m_match_valid === 1'b1) && !vif.m_match_ready;
          hold_data = vif.m_match_data;
        end else begin
          hold_pending = 0;
        end
        vif.m_match_ready <= !ready_low && chance(ready_percent);
      end
    endtask

    // ports during resets

    task automatic core_reset_watch();
      forever begin
        @(posedge vif.clk);
        if (started && !vif.rst_n) begin
          if (vif.s_axis_tready !== 1'b0) fail("s_axis_tready not low during the core reset");
          if (vif.m_match_valid !== 1'b0) fail("m_match_valid not low during the core reset");
        end
      end
    endtask

    bit reg_outstanding;
    bit ack_before;
    logic [31:0] rdata_before;
    int port_reset_age;

    // reg_rdata is taken to hold the last answer between acknowledges. An answer that meets a register-port reset can
    // still load without reg_ack, so the two cycles after a reset are not checked.
    task automatic register_reset_watch();
      forever begin
        @(posedge vif.reg_clk);
        port_reset_age = vif.reg_rst_n ? port_reset_age + 1 : 0;
        if (started) begin
          if ((!vif.rst_n || !vif.reg_rst_n) && vif.reg_ack !== 1'b0) fail("reg_ack high during a reset");
          if (vif.reg_ack === 1'b1 && ack_before) fail("reg_ack high for more than one cycle");
          if (vif.reg_ack === 1'b1 && !ack_before && !reg_outstanding) fail("reg_ack without an access");
          if (vif.reg_ack === 1'b1 || !vif.reg_rst_n) reg_outstanding = 0;
          if (vif.reg_ack !== 1'b1 && port_reset_age > 2 && vif.reg_rdata !== rdata_before)
            fail($sformatf("reg_rdata changed from %h to %h without reg_ack", rdata_before, vif.reg_rdata));
        end
        ack_before = (vif.reg_ack === 1'b1);
        rdata_before = vif.reg_rdata;
      end
    endtask

    // register port host

    semaphore reg_lock;
    real last_ack_ns;

    task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] rdata,
                              output bit done, input bit start_now = 0);
      int waited;
      reg_lock.get(1);
      if (!start_now) @(posedge vif.reg_clk);
      reg_outstanding = 1;
      vif.reg_req <= 1;
      vif.reg_we <= write;
      vif.reg_addr <= address;
      vif.reg_wdata <= write ? data : next_random();
      done = 0;
      rdata = 0;
      waited = 0;
      while (!done) begin
        @(posedge vif.reg_clk);
        if (!vif.reg_rst_n) break;
        if (vif.reg_ack === 1'b1) begin
          done = 1;
          rdata = vif.reg_rdata;
          last_ack_ns = $realtime;
        end else begin
          waited++;
          if (waited > 4000) begin
            fail($sformatf("register access to %h timed out", address));
            break;
          end
        end
      end
      vif.reg_req <= 0;
      vif.reg_we <= 0;
      vif.reg_addr <= 16'(next_random());
      vif.reg_wdata <= next_random();
      reg_lock.put(1);
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] data, bit start_now = 0);
      bit [31:0] rdata;
      bit done;
      model.reg_write(address, data);
      reg_access(1, address, data, rdata, done, start_now);
      if (done && rdata !== 0) fail($sformatf("write to %h: reg_rdata %h, expected 0", address, rdata));
    endtask

    task automatic reg_read(bit [15:0] address, output bit [31:0] data, input bit start_now = 0);
      bit done;
      reg_access(0, address, 0, data, done, start_now);
    endtask

    task automatic reg_check(bit [15:0] address, bit start_now = 0);
      bit [31:0] data;
      bit [31:0] expected;
      bit known;
      reg_read(address, data, start_now);
      expected = model.reg_read(address, known);
      if (known && data !== expected) fail($sformatf("read %h: %h, expected %h", address, data, expected));
    endtask

    function automatic bit [15:0] engine_address(int engine, int offset);
      return 16'h8000 + 16'(16'h800 * engine) + 16'(offset);
    endfunction

    // table loading

    task automatic write_table_row(int engine, int row, bit [127:0] value, int variant = 0);
      bit [15:0] base;
      int order[3];
      base = (engine < 0) ? BROADCAST : engine_address(engine, 0);
      order = (variant == 0) ? '{0, 1, 2} : (variant == 1) ? '{2, 1, 0} : '{1, 2, 0};
      foreach (order[k]) reg_write(base + 16'(4 * row + order[k]), value[32 * order[k] +: 32]);
      reg_write(base + 16'(4 * row + 3), value[127:96]);
    endtask

    task automatic write_bank_row(int bank, int row, bit [255:0] value, int variant = 0);
      bit [15:0] base;
      int order[7];
      base = 16'h4000 + 16'(8 * (256 * bank + row));
      order = (variant == 0) ? '{0, 1, 2, 3, 4, 5, 6} : '{4, 5, 6, 0, 1, 2, 3};
      foreach (order[k]) reg_write(base + 16'(order[k]), value[32 * order[k] +: 32]);
      reg_write(base + 16'd7, value[255:224]);
    endtask

    function automatic bit [127:0] node_or_model(pme_ruleset rules, int address);
      if (rules != null && rules.nodes.exists(address)) return rules.nodes[address];
      if (model.node_loaded(address)) return model.node(address);
      return 0;
    endfunction

    // writes whole bank rows, so the other node of each row is kept
    task automatic write_node_rows(pme_ruleset rules, int variant = 0, int only_half = -1);
      bit done_row[int];
      int low;
      bit [255:0] value;
      foreach (rules.nodes[n]) begin
        low = n % 2048;
        if (done_row.exists(low)) continue;
        if (only_half >= 0 && n / 2048 != only_half) continue;
        done_row[low] = 1;
        value[127:0] = (only_half == 1) ? (model.node_loaded(low) ? model.node(low) : 128'd0) : node_or_model(rules, low);
        value[255:128] = (only_half == 0) ? (model.node_loaded(low + 2048) ? model.node(low + 2048) : 128'd0) :
                         node_or_model(rules, low + 2048);
        write_bank_row(low % 8, (low / 8) % 256, value, variant);
      end
    endtask

    task automatic load_class_map(pme_ruleset rules);
      bit [31:0] word;
      for (int a = 0; a < 64; a++) begin
        word = 0;
        for (int i = 0; i < 4; i++) word[5 * i +: 5] = rules.class_of[4 * a + i];
        word[20] = next_random() % 2;
        word[31:21] = 11'(next_random());
        reg_write(BROADCAST + 16'h400 + 16'(a), word);
      end
    endtask

    task automatic load_root_bases(pme_ruleset rules);
      bit same;
      same = 1;
      foreach (rules.engine_group[e]) if (rules.engine_group[e] != rules.engine_group[0]) same = 0;
      if (same) begin
        reg_write(BROADCAST + 16'h440, rules.group_base[rules.engine_group[0]]);
        return;
      end
      foreach (rules.engine_group[e]) reg_write(engine_address(e, 'h440), rules.group_base[rules.engine_group[e]]);
    endtask

    task automatic load_rules(pme_ruleset rules, int variant = 0);
      foreach (rules.errors[i]) fail({"rule set: ", rules.errors[i]});
      load_class_map(rules);
      foreach (rules.rows[r]) write_table_row(-1, r, rules.rows[r], variant);
      load_root_bases(rules);
      write_node_rows(rules, variant);
    endtask

    // test access port host

    tap_state_t tap_state;
    real tap_update_ns;

    function automatic tap_state_t tap_next(tap_state_t s, bit mode);
      case (s)
        TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return mode ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction

    task automatic tap_step(bit mode, bit data, output bit out);
      @(negedge vif.tck);
      vif.tms <= mode;
      vif.tdi <= data;
      @(posedge vif.tck);
      out = vif.tdo;
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && vif.tdo !== 1'b0)
        fail($sformatf("tdo high outside Shift-DR and Shift-IR (state %s)", tap_state.name()));
      tap_state = tap_next(tap_state, mode);
      if (tap_state == TAP_UPDATE_DR) tap_update_ns = $realtime;
    endtask

    task automatic tap_reset_by_tms();
      bit out;
      repeat (5) tap_step(1, 0, out);
      tap_step(0, 0, out);
    endtask

    task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
      bit out;
      tap_step(1, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], out);
        captured[i] = out;
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    endtask

    task automatic tap_dr(int length, bit [63:0] value, output bit [63:0] captured);
      bit out;
      captured = 0;
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, value[i], out);
        captured[i] = out;
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    endtask

    // IDCODE in two halves, through Pause-DR and Exit2-DR
    task automatic tap_idcode_paused();
      bit out;
      bit [31:0] captured;
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 0, out);
        captured[i] = out;
        if (i == 15) begin
          tap_step(0, 0, out);
          tap_step(0, 0, out);
          tap_step(1, 0, out);
          tap_step(0, 0, out);
        end
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR %h, expected %h", captured, IDCODE_VALUE));
    endtask

    task automatic tap_instruction(bit [3:0] code);
      bit [3:0] captured;
      tap_ir(code, captured);
      if (captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %b, expected xx01", captured));
    endtask

    task automatic tap_idcode_check();
      bit [63:0] captured;
      tap_dr(32, 0, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
    endtask

    // start-up and waiting

    task automatic wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // macro pins, seen through the hooks of the macro models
    localparam int KINDS = 4;
    localparam string KIND_NAME[KINDS] = '{"transition table", "class map", "window", "bank"};
    localparam int KIND_COUNT[KINDS] = '{16, 16, 4, 8};
    localparam int KIND_DEPTH[KINDS] = '{256, 64, 128, 256};
    localparam int KIND_WIDTH[KINDS] = '{128, 21, 64, 256};

    // The reset leaves the engines on the fourth core clock edge after rst_n rises (two synchronizer stages, the top's
    // reset flop and the partition's), and the gate of an idle engine closes at once.
    localparam int RESET_CLOCKS = 4;

    int marches_before[KINDS];

    function automatic void macro_window();
      fakeram_256x128_probe::most_clocks = 0;
      fakeram_256x128_probe::most_accesses = 0;
      fakeram_256x128_probe::mark++;
      fakeram7_64x21_probe::most_clocks = 0;
      fakeram7_64x21_probe::most_accesses = 0;
      fakeram7_64x21_probe::mark++;
      fakeregfile_128x64_probe::most_clocks = 0;
      fakeregfile_128x64_probe::most_accesses = 0;
      fakeregfile_128x64_probe::mark++;
      fakeram7_256x256_probe::most_clocks = 0;
      fakeram7_256x256_probe::most_accesses = 0;
      fakeram7_256x256_probe::mark++;
    endfunction

    function automatic int macro_clocks(int kind);
      case (kind)
        0: return fakeram_256x128_probe::most_clocks;
        1: return fakeram7_64x21_probe::most_clocks;
        2: return fakeregfile_128x64_probe::most_clocks;
        default: return fakeram7_256x256_probe::most_clocks;
      endcase
    endfunction

    function automatic int macro_accesses(int kind);
      case (kind)
        0: return fakeram_256x128_probe::most_accesses;
        1: return fakeram7_64x21_probe::most_accesses;
        2: return fakeregfile_128x64_probe::most_accesses;
        default: return fakeram7_256x256_probe::most_accesses;
      endcase
    endfunction

    function automatic int macro_instances(int kind);
      case (kind)
        0: return fakeram_256x128_probe::instances;
        1: return fakeram7_64x21_probe::instances;
        2: return fakeregfile_128x64_probe::instances;
        default: return fakeram7_256x256_probe::instances;
      endcase
    endfunction

    function automatic int macro_marches(int kind);
      case (kind)
        0: return fakeram_256x128_probe::marches;
        1: return fakeram7_64x21_probe::marches;
        2: return fakeregfile_128x64_probe::marches;
        default: return fakeram7_256x256_probe::marches;
      endcase
    endfunction

    // one fault in one macro at a time, taken out again by a number of -1
    function automatic void macro_fault(int kind, int number, int fault, int address, int aggressor, int bit_index);
      case (kind)
        0: begin
          fakeram_256x128_probe::fault_kind = fault;
          fakeram_256x128_probe::fault_address = address;
          fakeram_256x128_probe::fault_aggressor = aggressor;
          fakeram_256x128_probe::fault_bit = bit_index;
          fakeram_256x128_probe::fault_instance = number;
        end
        1: begin
          fakeram7_64x21_probe::fault_kind = fault;
          fakeram7_64x21_probe::fault_address = address;
          fakeram7_64x21_probe::fault_aggressor = aggressor;
          fakeram7_64x21_probe::fault_bit = bit_index;
          fakeram7_64x21_probe::fault_instance = number;
        end
        2: begin
          fakeregfile_128x64_probe::fault_kind = fault;
          fakeregfile_128x64_probe::fault_address = address;
          fakeregfile_128x64_probe::fault_aggressor = aggressor;
          fakeregfile_128x64_probe::fault_bit = bit_index;
          fakeregfile_128x64_probe::fault_instance = number;
        end
        default: begin
          fakeram7_256x256_probe::fault_kind = fault;
          fakeram7_256x256_probe::fault_address = address;
          fakeram7_256x256_probe::fault_aggressor = aggressor;
          fakeram7_256x256_probe::fault_bit = bit_index;
          fakeram7_256x256_probe::fault_instance = number;
        end
      endcase
    endfunction

    // no gated macro clock ticks and no macro is enabled in the window opened last
    function automatic void macros_quiet(string when);
      for (int k = 0; k < KINDS; k++) begin
        if (macro_clocks(k) != 0 || macro_accesses(k) != 0)
          fail($sformatf("a %s macro saw %0d clock edges and was enabled in %0d of them %s, expected none", KIND_NAME[k],
                         macro_clocks(k), macro_accesses(k), when));
      end
    endfunction

    function automatic void marches_start();
      for (int k = 0; k < KINDS; k++) marches_before[k] = macro_marches(k);
    endfunction

    // a whole BIST run takes every macro through exactly one March C-
    function automatic void marches_check(string when);
      for (int k = 0; k < KINDS; k++) begin
        if (macro_marches(k) - marches_before[k] != KIND_COUNT[k])
          fail($sformatf("%0d whole March C- runs seen at the %0d %s macros in a BIST run %s, expected one each",
                         macro_marches(k) - marches_before[k], KIND_COUNT[k], KIND_NAME[k], when));
      end
    endfunction

    // Each reset is driven high before it falls, so that it has a falling edge from any start state. The test port
    // has no clock at this time and is reset by that edge alone.
    task automatic start_up();
      vif.rst_n = 1;
      vif.reg_rst_n = 1;
      vif.trst_n = 1;
      #0.001;
      vif.rst_n = 0;
      vif.reg_rst_n = 0;
      vif.trst_n = 0;
      vif.test_mode = 0;
      vif.scan_en = 0;
      vif.scan_in = 0;
      vif.tms <= 1;
      vif.tdi <= 0;
      vif.reg_req <= 0;
      vif.reg_we <= 0;
      vif.reg_addr <= 0;
      vif.reg_wdata <= 0;
      tap_state = TAP_RESET;
      #40.299;
      vif.trst_n = 1;
      #7.1;
      vif.reg_rst_n = 1;
      #3.3;
      vif.rst_n = 1;
      macro_window();
      model.core_reset();
      started = 1;
      wait_cycles(20);

      // idle gates close once the reset has reached the engines
      for (int k = 0; k < KINDS; k++) begin
        if (macro_clocks(k) > RESET_CLOCKS)
          fail($sformatf("a %s macro saw %0d clock edges in the 20 core cycles after rst_n rose, at most %0d expected",
                         KIND_NAME[k], macro_clocks(k), RESET_CLOCKS));
      end
    endtask

    // waits for every beat to be taken and every chunk to end, then for quiet at the output
    task automatic drain(int limit = 200000, int quiet = 400);
      longint unsigned start;
      start = cycle;
      while (beats_waiting() > 0) begin
        @(posedge vif.clk);
        if (cycle - start > limit) begin
          fail($sformatf("stream not taken within %0d cycles: %0d beats wait", limit, beats_waiting()));
          return;
        end
      end
      while (!model.all_ended()) begin
        @(posedge vif.clk);
        if (cycle - start > limit) begin
          fail($sformatf("end records missing after %0d cycles: %s", limit, model.missing_end_records()));
          return;
        end
      end
      wait_cycles(quiet);
    endtask

    // last WALKS_CUT read of each engine, and the reset epoch and write it belongs to
    int cut_epoch[ENGINES];
    int cut_clear_seen[ENGINES];
    int cut_seen[ENGINES];
    int cut_chunks_seen[ENGINES];

    // engine registers against the model at idle
    task automatic check_engines(bit check_state = 1);
      bit [31:0] status;
      bit [31:0] position;
      bit [31:0] cut;
      bit last_cont;
      for (int e = 0; e < ENGINES; e++) begin
        reg_read(engine_address(e, 'h441), status);
        reg_read(engine_address(e, 'h442), position);
        reg_read(engine_address(e, 'h443), cut);
        last_cont = 1;
        for (int i = model.chunks[e].size() - 1; i >= 0; i--) begin
          if (model.chunks[e][i].epoch == model.epoch) begin
            last_cont = model.chunks[e][i].cont;
            break;
          end
        end
        if (status[11:8] != model.pending_walks(e) || status[14:12] != model.open_chunks(e) ||
            (status & ~32'h7f7f) != 0 || (check_state && last_cont && status[6:0] != model.head_state[e]))
          fail($sformatf("engine %0d ENGINE_STATUS %h: expected walks %0d, open chunks %0d, head state %0d%s", e, status,
                         model.pending_walks(e), model.open_chunks(e), model.head_state[e],
                         last_cont ? "" : " (state not compared after a flow end)"));
        if (position[15:0] != position[31:16] || position[15:0] != 16'(model.stream[e].size()))
          fail($sformatf("engine %0d POSITION %h, expected %h in both halves", e, position,
                         16'(model.stream[e].size())));
        // every cut ends a full pool, and flags one chunk or one flagged already
        if (cut[31:16] != 0 || cut % HIT_QUEUE_DEPTH != 0 || (model.cut_exact[e] &&
            ((cut != 0) != (model.cut_chunks[e] != 0) || cut < HIT_QUEUE_DEPTH * model.cut_chunks[e])))
          fail($sformatf("engine %0d WALKS_CUT %0d with %0d chunks flagged cut and a pool of %0d", e, cut,
                         model.cut_chunks[e], HIT_QUEUE_DEPTH));
        if (cut_epoch[e] != model.epoch || cut_clear_seen[e] != model.cut_clears[e]) begin
          cut_epoch[e] = model.epoch;
          cut_clear_seen[e] = model.cut_clears[e];
          cut_seen[e] = 0;
          cut_chunks_seen[e] = 0;
        end
        if (cut < cut_seen[e] || (cut != 16'hffff && model.cut_exact[e] &&
            cut - cut_seen[e] < HIT_QUEUE_DEPTH * (model.cut_chunks[e] - cut_chunks_seen[e])))
          fail($sformatf("engine %0d WALKS_CUT went from %0d to %0d while %0d more chunks were flagged cut", e,
                         cut_seen[e], cut, model.cut_chunks[e] - cut_chunks_seen[e]));
        cut_seen[e] = cut;
        cut_chunks_seen[e] = model.cut_chunks[e];
      end
    endtask

    // traffic that keeps every engine busy until stopped
    bit background;
    pme_ruleset background_rules;
    int background_chunk_max;

    function automatic byte_queue_t planted(pme_ruleset rules, int length, int spacing);
      byte_queue_t data;
      int at;
      pme_rule r;
      data = rules.fill(length);
      for (int segment = 0; segment + spacing <= length; segment += spacing) begin
        r = rules.rules[pick(0, rules.rules.size() - 1)];
        if (r.text.size() > spacing) continue;
        at = segment + pick(0, spacing - r.text.size());
        foreach (r.text[i]) data[at + i] = r.text[i];
      end
      return data;
    endfunction

    task automatic background_feeder();
      while (1) begin
        @(posedge vif.clk);
        if (!background || !vif.rst_n) continue;
        for (int e = 0; e < ENGINES; e++) begin
          if (engine_beats[e].size() < 4)
            void'(send_chunk(e, planted(background_rules, pick(16, background_chunk_max), 64), chance(60)));
        end
      end
    endtask

    // rule sets

    function automatic byte_queue_t text_of(string s);
      byte_queue_t q;
      for (int i = 0; i < s.len(); i++) q.push_back(s[i]);
      return q;
    endfunction

    function automatic void append(ref byte_queue_t q, input byte_queue_t more);
      foreach (more[i]) q.push_back(more[i]);
    endfunction

    function automatic byte_queue_t slice(byte_queue_t q, int from, int to);
      byte_queue_t part;
      for (int i = from; i < to && i < q.size(); i++) part.push_back(q[i]);
      return part;
    endfunction

    // one-byte heads; each body of 22 bytes makes a walk of three path nodes
    function automatic pme_ruleset workload_rules();
      pme_ruleset rules;
      byte_queue_t text;
      rules = new(1);
      rules.group_base[0] = 'h200;
      for (int i = 0; i < 8; i++) begin
        text.delete();
        text.push_back(8'he0 + i);
        for (int j = 0; j < 22; j++) text.push_back(pick(8'h20, 8'h7e));
        void'(rules.add_bytes(text, 'h100 + i));
      end
      rules.build();
      return rules;
    endfunction

    // one hit every 64 bytes; a quarter of the walks fail in their third node
    function automatic byte_queue_t workload_flow(pme_ruleset rules, int length);
      byte_queue_t data;
      pme_rule r;
      int at;
      data = rules.fill(length);
      for (int segment = 32; segment + 64 <= length; segment += 64) begin
        r = rules.rules[pick(0, 7)];
        at = segment + pick(0, 64 - r.text.size());
        foreach (r.text[i]) data[at + i] = r.text[i];
        if (chance(25)) begin
          at = at + 19 + pick(0, 3);
          data[at] = data[at] ^ 8'h01;
        end
      end
      return data;
    endfunction

    function automatic void set_order_spread();
      drive_order = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};
      drive_next = 0;
      drive_random = 0;
    endfunction

    // tests

    task automatic test_workload();
      pme_ruleset rules;
      int first;
      int last;
      longint unsigned bytes;
      real full_start;
      real full_end;
      real rate;
      watchdog_ns = 60000.0;
      rules = workload_rules();
      load_rules(rules);
      set_order_spread();
      gap_percent = 0;
      ready_percent = 100;

      // full rate: long continued flows in chunks of 1 KB
      for (int e = 0; e < ENGINES; e++) send_flow(e, workload_flow(rules, 6 * 1024), 1024);
      accept_log = 1;
      full_start = $realtime;
      drain();
      full_end = $realtime;
      accept_log = 0;
      first = accept_cycle.size() / 4;
      last = 3 * accept_cycle.size() / 4;
      bytes = 0;
      for (int i = first + 1; i <= last; i++) bytes += accept_bytes[i];
      rate = real'(bytes) / real'(accept_cycle[last] - accept_cycle[first]);
      $display("FIGURE stream_bytes_per_cycle %0.3f", rate);
      $display("FIGURE full_start_ns %0.1f", full_start);
      $display("FIGURE full_end_ns %0.1f", full_end);
      if (rate < 16.0) $display("steady-state rate %0.3f bytes per cycle is below the goal of 16.0", rate);

      // idle with clocks running, in which every gated macro clock stops
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      macro_window();
      wait_cycles(2000);
      macros_quiet("in 2000 idle cycles");
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      // quarter rate: one beat per engine every 64 cycles
      pace_cycles = 4;
      for (int e = 0; e < ENGINES; e++) send_flow(e, workload_flow(rules, 1024), 256);
      $display("FIGURE quarter_start_ns %0.1f", $realtime);
      drain(200000, 0);
      $display("FIGURE quarter_end_ns %0.1f", $realtime);
      pace_cycles = 0;
      wait_cycles(400);
      check_engines();
      $display("FIGURE cycles %0d", cycle);
    endtask

    task automatic test_resets();
      pme_ruleset rules;
      bit [31:0] value;
      real reset_ns;
      bit out;
      watchdog_ns = 90000.0;
      rules = workload_rules();
      load_rules(rules);
      background_rules = rules;
      background_chunk_max = 400;
      drive_random = 1;
      gap_percent = 10;
      ready_percent = 80;

      // core reset during traffic
      for (int round = 0; round < 3; round++) begin
        background = 1;
        wait_cycles(1200 + pick(0, 300));
        value = next_random();
        if (round == 1) begin
          fork
            reg_write(REG_SCRATCH, value);
          join_none
          repeat (pick(1, 7)) @(posedge vif.reg_clk);
        end
        #(pick(0, 800) / 1000.0);
        vif.rst_n = 0;
        reset_ns = $realtime;
        #0.02;
        if (vif.s_axis_tready !== 1'b0 || vif.m_match_valid !== 1'b0) fail("s_axis_tready or m_match_valid high after rst_n fell");
        background = 0;
        stream_flush();
        model.core_reset();
        if (round == 2) begin
          fork
            reg_write(REG_SCRATCH, value);
          join_none
        end
        wait_cycles(12);
        for (int e = 0; e < ENGINES; e++) void'(send_chunk(e, planted(rules, pick(16, 300), 64), chance(50)));
        if (round == 0) begin
          @(negedge vif.reg_clk);
          vif.rst_n = 1;
          reg_check(REG_SCRATCH, 1);
          reg_write(REG_SCRATCH, value);
          reg_check(REG_SCRATCH);
        end else begin
          #(pick(0, 900) / 1000.0);
          vif.rst_n = 1;
          wait_cycles(2);
          reg_lock.get(1);
          reg_lock.put(1);
          if (last_ack_ns > reset_ns) begin
            model.scratch = value;
          end
          reg_check(REG_SCRATCH);
        end
        reg_check(REG_STATUS);
      end

      // register-port reset during traffic
      background = 1;
      for (int round = 0; round < 4; round++) begin
        wait_cycles(300);
        fork
          reg_write(REG_SCRATCH, next_random());
        join_none
        repeat (pick(0, 6)) @(posedge vif.reg_clk);
        #(pick(0, 4900) / 1000.0);
        vif.reg_rst_n = 0;
        #0.02;
        if (vif.reg_ack !== 1'b0) fail("reg_ack high after reg_rst_n fell");
        repeat (3) @(posedge vif.reg_clk);
        @(negedge vif.reg_clk);
        vif.reg_rst_n = 1;
        value = next_random();
        reg_write(REG_SCRATCH, value, 1);
        reg_check(REG_SCRATCH);
      end

      // test reset with tck stopped, then IDCODE in the first tck cycle
      vif.tck_enable = 1;
      tap_reset_by_tms();
      tap_instruction(IR_BYPASS);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 1, out);
      vif.tck_enable = 0;
      #25;
      vif.trst_n = 0;
      #0.02;
      if (vif.tdo !== 1'b0) fail("tdo not 0 after trst_n fell");
      #20;
      if (vif.tdo !== 1'b0) fail("tdo not 0 during trst_n");
      vif.trst_n = 1;
      tap_state = TAP_RESET;
      #3;
      vif.tck_enable = 1;
      tap_step(0, 0, out);
      tap_idcode_check();

      background = 0;
      drain();
      check_engines();
    endtask

    task automatic test_tables();
      pme_ruleset rules;
      bit [127:0] row_value;
      bit [255:0] bank_value;
      int bank;
      int row;
      byte_queue_t text;
      bit [31:0] patterns[4];
      bit [15:0] unused[12];
      watchdog_ns = 120000.0;

      // top registers
      reg_check(REG_ID);
      reg_check(REG_SCRATCH);
      patterns = '{32'hffff_ffff, 32'h5a5a_a5a5, 32'h0000_0001, 32'h8000_0000};
      foreach (patterns[i]) begin
        reg_write(REG_SCRATCH, patterns[i]);
        reg_check(REG_SCRATCH);
      end
      unused = '{16'h0003, 16'h00ff, 16'h0100, 16'h07ff, 16'h1000, 16'h2abc, 16'h3fff, 16'h8444, 16'h87ff, 16'haff0,
                 16'h0c44, 16'h0fff};
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hffff_ffff);
        reg_check(unused[i]);
      end

      // read-only engine registers at idle after reset
      reg_write(engine_address(3, 'h441), 32'hffff_ffff);
      reg_write(engine_address(3, 'h442), 32'hffff_ffff);
      reg_write(engine_address(3, 'h443), 32'hffff_ffff);
      check_engines();

      // class map: broadcast, then one engine's own word
      rules = workload_rules();
      load_class_map(rules);
      for (int a = 0; a < 64; a++) begin
        reg_check(BROADCAST + 16'h400 + 16'(a));
        reg_check(engine_address(0, 'h400 + a));
      end
      for (int e = 1; e < ENGINES; e++) begin
        for (int k = 0; k < 4; k++) reg_check(engine_address(e, 'h400 + pick(0, 63)));
      end
      reg_write(engine_address(6, 'h40a), 32'h001f_ffff);
      reg_check(engine_address(6, 'h40a));
      reg_check(engine_address(7, 'h40a));
      reg_write(engine_address(0, 'h40b), 32'h0015_5555);
      reg_check(BROADCAST + 16'h40b);
      reg_check(engine_address(1, 'h40b));
      reg_check(REG_STATUS);

      // transition rows: word orders, staging per partition, reads of stored words only
      for (int variant = 0; variant < 3; variant++) begin
        row_value = random_bits();
        write_table_row(1, 3 + variant, row_value, variant);
        for (int w = 0; w < 4; w++) reg_check(engine_address(1, 4 * (3 + variant) + w));
      end
      for (int w = 0; w < 3; w++) reg_write(engine_address(1, 4 * 3 + w), next_random());
      for (int w = 0; w < 4; w++) reg_check(engine_address(1, 4 * 3 + w));
      reg_write(engine_address(1, 4 * 3 + 3), next_random());
      for (int w = 0; w < 4; w++) reg_check(engine_address(1, 4 * 3 + w));
      for (int w = 0; w < 3; w++) reg_write(engine_address(0, 4 * 5 + w), next_random());
      reg_write(engine_address(2, 4 * 7 + 3), next_random());
      for (int w = 0; w < 4; w++) reg_check(engine_address(2, 4 * 7 + w));
      for (int w = 0; w < 3; w++) reg_write(engine_address(4, 4 * 9 + w), next_random());
      for (int w = 0; w < 3; w++) reg_write(engine_address(8, 4 * 9 + w), next_random());
      reg_write(engine_address(5, 4 * 9 + 3), next_random());
      for (int w = 0; w < 4; w++) reg_check(engine_address(5, 4 * 9 + w));
      reg_check(engine_address(9, 4 * 9 + 3));
      for (int w = 0; w < 3; w++) reg_write(BROADCAST + 16'(4 * 11 + w), next_random());
      reg_write(engine_address(13, 4 * 11 + 3), next_random());
      for (int w = 0; w < 4; w++) reg_check(engine_address(13, 4 * 11 + w));
      row_value = random_bits();
      write_table_row(-1, 200, row_value);
      for (int e = 0; e < ENGINES; e++) reg_check(engine_address(e, 4 * 200 + pick(0, 3)));
      reg_check(BROADCAST + 16'(4 * 200 + 2));

      // root base
      reg_write(engine_address(11, 'h440), 32'hffff_f123);
      reg_check(engine_address(11, 'h440));
      reg_write(BROADCAST + 16'h440, 32'h0000_0abc);
      reg_check(engine_address(11, 'h440));
      reg_check(BROADCAST + 16'h440);

      // bank rows in both word orders; staged words never read back
      for (int variant = 0; variant < 2; variant++) begin
        bank = pick(0, 7);
        row = pick(0, 255);
        bank_value = {random_bits(), random_bits()};
        write_bank_row(bank, row, bank_value, variant);
        for (int w = 0; w < 8; w++) reg_check(16'h4000 + 16'(8 * (256 * bank + row) + w));
        for (int w = 0; w < 7; w++) reg_write(16'h4000 + 16'(8 * (256 * bank + row) + w), next_random());
        for (int w = 0; w < 8; w++) reg_check(16'h4000 + 16'(8 * (256 * bank + row) + w));
      end

      // both nodes of one row: node 2053 shares bank 5 row 0 with node 5, node 2054 shares with node 6
      rules = new(1);
      rules.group_base = '{4, 2052};
      for (int e = 8; e < ENGINES; e++) rules.engine_group[e] = 1;
      void'(rules.add("Aroot five: walks node 5 first", 'h0005, 0));
      void'(rules.add("Broot six", 'h0006, 0));
      void'(rules.add("Aroot 2053 in the upper half", 'h0805, 1));
      void'(rules.add("Bsix upper", 'h0806, 1));
      rules.build();
      foreach (rules.errors[i]) fail({"rule set: ", rules.errors[i]});
      load_class_map(rules);
      foreach (rules.rows[r]) write_table_row(-1, r, rules.rows[r], 1);
      load_root_bases(rules);
      write_node_rows(rules, 0, 1);
      write_node_rows(rules, 1, 0);
      for (int w = 0; w < 8; w++) reg_check(16'h4000 + 16'(8 * (256 * 5 + 0) + w));
      for (int w = 0; w < 8; w++) reg_check(16'h4000 + 16'(8 * (256 * 6 + 0) + w));
      reg_check(REG_STATUS);
      set_order_spread();
      for (int e = 0; e < ENGINES; e++) begin
        send_flow(e, planted(rules, 1500, 48), pick(100, 700));
      end
      drain();
      check_engines();
    endtask

    // m_match_ready held low in bursts until stopped
    bit pressure_on;
    bit pressure_idle;

    task automatic test_backpressure();
      pme_ruleset rules;
      bit fell;
      watchdog_ns = 90000.0;
      rules = workload_rules();
      load_rules(rules);
      set_order_spread();
      gap_percent = 0;
      ready_percent = 100;
      for (int e = 0; e < ENGINES; e++) send_flow(e, workload_flow(rules, 5 * 1024), 1024);
      wait_cycles(500);
      ready_low = 1;
      wait_cycles(300);
      ready_low = 0;
      wait_cycles(400);
      ready_low = 1;
      wait_cycles(700);
      ready_low = 0;
      wait_cycles(400);
      ready_low = 1;
      fell = 0;
      for (int i = 0; i < 2500; i++) begin
        @(posedge vif.clk);
        if (vif.s_axis_tvalid && !vif.s_axis_tready) fell = 1;
      end
      if (!fell) fail("s_axis_tready never fell while m_match_ready was low for 2500 cycles");
      ready_low = 0;
      ready_percent = 40;
      drain();
      ready_percent = 100;
      check_engines();

      // walks that report in mid-path and go on while the records back up
      rules = prefix_rules();
      load_rules(rules);
      drive_random = 1;
      for (int e = 0; e < ENGINES; e++) send_flow(e, planted(rules, 1500, 40), 300);
      pressure_on = 1;
      pressure_idle = 0;
      fork
        begin
          while (pressure_on) begin
            ready_low = 1;
            wait_cycles(pick(20, 200));
            ready_low = 0;
            wait_cycles(pick(5, 40));
          end
          pressure_idle = 1;
        end
      join_none
      ready_percent = 60;
      drain();
      pressure_on = 0;
      while (!pressure_idle) @(posedge vif.clk);
      ready_percent = 100;
      check_engines();

      // One engine alone while its head waits on a full pool: no other beat stands in front of its own at the input,
      // so only its byte credits keep the ring from taking more than it holds.
      for (int k = 0; k < 2; k++) begin
        int e;
        longint unsigned taken;
        e = 4 + 5 * k;
        ready_low = 1;
        taken = stream_bytes;
        send_flow(e, planted(rules, 1200, 32), 400);
        wait_cycles(1500);
        if (stream_bytes - taken > 600)
          fail($sformatf("engine %0d took %0d of 1200 bytes while m_match_ready was low, expected its ring and the bytes stepped before the stall",
                         e, stream_bytes - taken));
        ready_low = 0;
        drain();
      end
      check_engines();
    endtask

    // each rule is a prefix of the next, so one walk reports a match every four bytes
    function automatic pme_ruleset prefix_rules();
      pme_ruleset rules;
      byte_queue_t text;
      rules = new(1);
      rules.group_base[0] = 'h500;
      for (int i = 0; i < 4; i++) begin
        text.delete();
        text.push_back(8'hd0 + i);
        for (int j = 0; j < 30; j++) text.push_back(pick(8'h20, 8'h7e));
        for (int length = 3; length <= text.size(); length += 4)
          void'(rules.add_bytes(slice(text, 0, length), 'h200 + 64 * i + length));
      end
      rules.build();
      return rules;
    endfunction

    // flows: split strings, end records without later bytes, one-byte chunks
    function automatic pme_ruleset flow_rules();
      pme_ruleset rules;
      rules = new(2);
      rules.group_base[0] = 'h300;
      void'(rules.add("Qasplit-across-chunks!", 'h0101));
      void'(rules.add("Qbabcdefghijklmnopqrstuvwx", 'h0102));
      void'(rules.add("Qc", 'h0103));
      void'(rules.add("ZzZzZzZzZzZzZzZzZzZzZz", 'h0104));
      void'(rules.add("Qd0123456789", 'h0105));
      rules.build();
      return rules;
    endfunction

    function automatic void expect_matches(pme_chunk c, int count, int offset = -1, int rule = -1);
      if (c.expected.size() != count ||
          (count > 0 && offset >= 0 && (c.expected[0].m - c.start != offset || c.expected[0].rule != rule)))
        fail($sformatf("model: chunk of engine %0d has %0d matches (first at %0d), expected %0d at %0d", c.engine,
                       c.expected.size(), (c.expected.size() > 0) ? c.expected[0].m - c.start : -1, count, offset));
    endfunction

    task automatic test_flows();
      pme_ruleset rules;
      byte_queue_t data;
      byte_queue_t r1;
      byte_queue_t r2;
      pme_chunk c;
      pme_chunk full;
      int split;
      int cut_engines[4];
      watchdog_ns = 90000.0;
      cut_engines = '{3, 6, 8, 13};
      rules = flow_rules();
      load_rules(rules);
      drive_random = 1;
      gap_percent = 5;
      ready_percent = 90;
      r1 = rules.rules[0].text;
      r2 = rules.rules[1].text;

      // a string split across two chunks is found once, with the later chunk
      data = rules.fill(100);
      append(data, slice(r1, 0, 12));
      c = send_chunk(0, data, 1);
      expect_matches(c, 0);
      data = slice(r1, 12, r1.size());
      append(data, rules.fill(50));
      c = send_chunk(0, data, 0);
      expect_matches(c, 1, r1.size() - 13, 'h0101);

      // the head itself split
      data = rules.fill(10);
      data.push_back("Q");
      c = send_chunk(0, data, 1);
      data = slice(r1, 1, r1.size());
      append(data, rules.fill(20));
      c = send_chunk(0, data, 0);
      expect_matches(c, 1, r1.size() - 2, 'h0101);

      // the same split without the continue flag finds nothing
      data = rules.fill(30);
      append(data, slice(r1, 0, 12));
      c = send_chunk(0, data, 0);
      data = slice(r1, 12, r1.size());
      append(data, rules.fill(10));
      c = send_chunk(0, data, 0);
      expect_matches(c, 0);

      // end-record order: a hit in the first chunk ends two chunks later, with a one-byte chunk between
      data = rules.fill(60);
      append(data, slice(r2, 0, 10));
      c = send_chunk(2, data, 1);
      c = send_chunk(2, slice(r2, 10, 11), 1);
      expect_matches(c, 0);
      data = slice(r2, 11, r2.size());
      append(data, rules.fill(40));
      c = send_chunk(2, data, 0);
      expect_matches(c, 1, r2.size() - 12, 'h0102);

      // a head-only rule at the last byte of a flow, and of a continued chunk
      data = rules.fill(33);
      append(data, text_of("Qc"));
      c = send_chunk(6, data, 0);
      expect_matches(c, 1, 34, 'h0103);
      data = rules.fill(20);
      append(data, text_of("Qc"));
      c = send_chunk(6, data, 1);
      expect_matches(c, 1, 21, 'h0103);
      c = send_chunk(6, rules.fill(5), 0);

      // one-byte continued chunks with overlapping hits, on an engine of each partition; four chunk slots fill while
      // walks wait, so the cut rule applies again and again and WALKS_CUT passes 128
      foreach (cut_engines[k]) begin
        for (int i = 0; i < 320; i++) void'(send_chunk(cut_engines[k], slice(text_of("Zz"), i % 2, i % 2 + 1), 1));
        c = send_chunk(cut_engines[k], rules.fill(30), 0);
      end

      // one-byte chunks with few hits are exact
      data = planted(rules, 200, 40);
      for (int i = 0; i < data.size(); i++) void'(send_chunk(7, slice(data, i, i + 1), i < data.size() - 1));

      // a long chunk, and flows of varied chunk sizes
      void'(send_chunk(4, planted(rules, 3000, 50), 0));
      data = planted(rules, 2000, 37);
      split = 0;
      while (split < data.size()) begin
        int length;
        length = pick(1, 90);
        if (split + length > data.size()) length = data.size() - split;
        void'(send_chunk(5, slice(data, split, split + length), (split + length < data.size()) ? chance(80) : 1'b0));
        split += length;
      end
      drain();
      check_engines();

      // a continued chunk whose walk needs later bytes ends without more traffic
      data = rules.fill(40);
      append(data, r2);
      append(data, rules.fill(30));
      append(data, slice(r2, 0, 15));
      c = send_chunk(1, data, 1);
      expect_matches(c, 1, 40 + r2.size() - 1, 'h0102);
      data = rules.fill(8);
      append(data, text_of("Qd012"));
      c = send_chunk(8, data, 1);

      // a full pool of waiting walks with no hit left to add is not stuck
      data = rules.fill(12);
      repeat (HIT_QUEUE_DEPTH) append(data, text_of("Zz"));
      data.push_back("Z");
      full = send_chunk(9, data, 1);
      full.expect_cut = 0;
      expect_matches(full, 0);

      // a hit on the last byte, once with a body and once as a whole rule
      data = rules.fill(8);
      append(data, text_of("Qd"));
      void'(send_chunk(10, data, 1));
      data = rules.fill(8);
      append(data, text_of("Qc"));
      c = send_chunk(12, data, 1);
      expect_matches(c, 1, 9, 'h0103);
      drain(CUT_CYCLES);
      if (!full.ended || full.end_cycle - full.last_cycle >= CUT_CYCLES)
        fail("engine 9: no end record within the cut time for a chunk that leaves a full pool and no hit to add");
      check_engines();
      wait_cycles(2000);
      data = slice(r2, 15, r2.size());
      append(data, rules.fill(20));
      c = send_chunk(1, data, 0);
      expect_matches(c, 1, r2.size() - 16, 'h0102);
      data = text_of("3456789");
      append(data, rules.fill(3));
      c = send_chunk(8, data, 0);
      expect_matches(c, 1, 6, 'h0105);
      data = text_of("z");
      repeat (9) append(data, text_of("Zz"));
      append(data, rules.fill(6));
      c = send_chunk(9, data, 0);
      expect_matches(c, HIT_QUEUE_DEPTH, 12, 'h0104);
      data = text_of("0123456789");
      append(data, rules.fill(4));
      c = send_chunk(10, data, 0);
      expect_matches(c, 1, 9, 'h0105);
      void'(send_chunk(12, rules.fill(4), 0));
      drain();
      check_engines();

      test_stuck(rules);
      test_stuck_held(rules);
      check_reset_registers();
    endtask

    task automatic read_timed(bit [15:0] address, output bit [31:0] data, output longint unsigned issued,
                              output longint unsigned acked);
      issued = cycle;
      reg_read(address, data);
      acked = cycle;
    endtask

    // continued chunks that end with more waiting walks than the pool holds
    task automatic test_stuck(pme_ruleset rules);
      byte_queue_t data;
      byte_queue_t more;
      pme_chunk stuck;
      pme_chunk quick;
      pme_chunk late;
      pme_chunk c;
      int rounds;
      int cut_walks;
      int kept;
      bit continued;
      bit [31:0] cut_before;
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] seen;
      longint unsigned issued;
      longint unsigned acked;
      longint unsigned same_issued;
      longint unsigned deadline;
      longint unsigned status_at;
      longint unsigned change_low[$];
      longint unsigned change_high[$];
      bit [31:0] change_value[$];
      int status_reads;
      data = rules.fill(10);
      repeat (12) append(data, text_of("Zz"));
      repeat (10) append(more, text_of("Zz"));
      append(more, rules.fill(8));

      // engine 3 gets no further byte, so the walks that wait are cut a full pool at a time
      reg_read(engine_address(3, 'h443), cut_before);
      stuck = send_chunk(3, data, 1);
      expect_matches(stuck, 2, 31, 'h0104);
      model.stall_cut(3, rounds, cut_walks);
      $display("stuck flow: %0d walks wait, the model cuts %0d in %0d rounds", cut_walks + model.pending_walks(3),
               cut_walks, rounds);
      if (rounds == 0) fail("model: the stuck flow is not cut");

      // the same flow continues after 300 cycles on engine 11 and just inside the cut time on engine 14
      quick = send_chunk(11, data, 1);
      late = send_chunk(14, data, 1);
      quick.expect_cut = 0;
      late.expect_cut = 0;
      while (stuck.last_cycle == 0 || quick.last_cycle == 0 || late.last_cycle == 0) @(posedge vif.clk);
      continued = 0;
      fork
        begin
          pme_chunk next;
          while (cycle < quick.last_cycle + 300) @(posedge vif.clk);
          next = send_chunk(11, more, 0);
          next.expect_cut = 0;
          expect_matches(next, 10, 1, 'h0104);
          while (cycle < late.last_cycle + CUT_CYCLES - 600) @(posedge vif.clk);
          next = send_chunk(14, more, 0);
          next.expect_cut = 0;
          expect_matches(next, 10, 1, 'h0104);
          continued = 1;
        end
      join_none

      // each round shows in WALKS_CUT, and the pool is full while the engine waits
      seen = cut_before;
      same_issued = stuck.last_cycle;
      deadline = stuck.last_cycle + rounds * (CUT_CYCLES + CUT_MARGIN);
      status_at = stuck.last_cycle + 2000;
      status_reads = 0;
      while (!stuck.ended && cycle < deadline) begin
        if (status_reads < rounds && cycle >= status_at) begin
          reg_read(engine_address(3, 'h441), status);
          status_reads++;
          status_at = deadline;
          if (status[11:8] != HIT_QUEUE_DEPTH || status[14:12] != 1)
            fail($sformatf("engine 3 ENGINE_STATUS %h while stuck (cycle %0d after the last beat), expected %0d walks and one open chunk",
                           status, cycle - stuck.last_cycle, HIT_QUEUE_DEPTH));
        end
        read_timed(engine_address(3, 'h443), value, issued, acked);
        if (value != seen) begin
          change_low.push_back(same_issued);
          change_high.push_back(acked);
          change_value.push_back(value);
          seen = value;
          status_at = acked + 2000;
        end
        same_issued = issued;
      end
      reg_read(engine_address(3, 'h441), status);
      reg_read(engine_address(3, 'h443), value);
      if (!stuck.ended)
        fail($sformatf("engine 3: no end record %0d cycles after the last beat of a continued chunk that left %0d walks waiting (ENGINE_STATUS %h, WALKS_CUT %0d)",
                       cycle - stuck.last_cycle, cut_walks + model.pending_walks(3), status, value));
      else if (stuck.end_cycle < stuck.last_cycle + rounds * CUT_CYCLES || stuck.end_cycle > deadline)
        fail($sformatf("engine 3: end record %0d cycles after the last beat, expected %0d to %0d for %0d rounds",
                       stuck.end_cycle - stuck.last_cycle, rounds * CUT_CYCLES, deadline - stuck.last_cycle, rounds));
      else
        $display("stuck flow: end record %0d cycles after the last beat", stuck.end_cycle - stuck.last_cycle);
      if (value != cut_before + cut_walks)
        fail($sformatf("engine 3 WALKS_CUT %0d after the stuck flow, expected %0d", value, cut_before + cut_walks));

      // round times from the reads around each change
      if (change_value.size() != rounds)
        fail($sformatf("engine 3 WALKS_CUT changed %0d times, expected %0d rounds of %0d", change_value.size(), rounds,
                       HIT_QUEUE_DEPTH));
      foreach (change_value[i]) begin
        longint unsigned after;
        after = (i == 0) ? stuck.last_cycle : change_high[i - 1];
        $display("stuck flow: WALKS_CUT %0d between cycles %0d and %0d after the last beat", change_value[i],
                 change_low[i] - stuck.last_cycle, change_high[i] - stuck.last_cycle);
        if (change_value[i] != cut_before + HIT_QUEUE_DEPTH * (i + 1))
          fail($sformatf("engine 3 WALKS_CUT stepped to %0d, expected %0d", change_value[i],
                         cut_before + HIT_QUEUE_DEPTH * (i + 1)));
        if (change_high[i] < ((i == 0) ? stuck.last_cycle : change_low[i - 1]) + CUT_CYCLES)
          fail($sformatf("engine 3: cut %0d came less than %0d cycles after the %s", i + 1, CUT_CYCLES,
                         (i == 0) ? "last beat" : "cut before it"));
        if (change_low[i] > after + CUT_CYCLES + CUT_MARGIN)
          fail($sformatf("engine 3: cut %0d came more than %0d cycles after the %s", i + 1, CUT_CYCLES + CUT_MARGIN,
                         (i == 0) ? "last beat" : "cut before it"));
      end

      // the walks of the last hits were kept
      while (!continued) @(posedge vif.clk);
      if (stuck.ended) begin
        drain();
        check_engines();
      end
      kept = model.pending_walks(3);
      c = send_chunk(3, more, 0);
      c.expect_cut = 0;
      expect_matches(c, kept);
      drain();
      check_engines();
    endtask

    // Engines 1 to 3 get stuck while the records of engine 0 back up and hold a walker of their partition. A held
    // walker does not change the stuck rule, so each is still cut on time.
    task automatic test_stuck_held(pme_ruleset rules);
      byte_queue_t data;
      byte_queue_t more;
      bit [31:0] status;
      pme_chunk stuck[3];
      int rounds[3];
      int cut_walks;
      int chunks;
      longint unsigned last;
      longint unsigned hold_end;
      ready_low = 1;
      status = 0;
      for (chunks = 0; chunks < 30 && status[11:8] == 0; chunks++) begin
        data = rules.fill(8);
        append(data, text_of("Qc"));
        void'(send_chunk(0, data, 1));
        wait_cycles(200);
        reg_read(engine_address(0, 'h441), status);
      end
      if (status[11:8] == 0) fail($sformatf("engine 0: no walk held in the pool after %0d matches with m_match_ready low", chunks));

      data = rules.fill(10);
      repeat (12) append(data, text_of("Zz"));
      foreach (stuck[k]) begin
        stuck[k] = send_chunk(k + 1, data, 1);
        model.stall_cut(k + 1, rounds[k], cut_walks);
      end
      last = 0;
      foreach (stuck[k]) begin
        while (stuck[k].last_cycle == 0) @(posedge vif.clk);
        if (stuck[k].last_cycle > last) last = stuck[k].last_cycle;
      end
      // records flow again 600 cycles before the first cut is due
      hold_end = last + CUT_CYCLES - 600;
      while (cycle < hold_end) @(posedge vif.clk);
      ready_low = 0;
      foreach (stuck[k]) begin
        while (!stuck[k].ended && cycle < stuck[k].last_cycle + rounds[k] * (CUT_CYCLES + CUT_MARGIN)) @(posedge vif.clk);
        if (!stuck[k].ended)
          fail($sformatf("engine %0d: no end record %0d cycles after the last beat of a stuck chunk, with %0d rounds to cut while a walker was held",
                         k + 1, cycle - stuck[k].last_cycle, rounds[k]));
      end

      repeat (10) append(more, text_of("Zz"));
      append(more, rules.fill(8));
      foreach (stuck[k]) void'(send_chunk(k + 1, more, 0));
      void'(send_chunk(0, rules.fill(8), 0));
      drain();
      check_engines();
    endtask

    // a core reset clears the engine registers
    task automatic check_reset_registers();
      bit [31:0] data;
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(5);
      @(negedge vif.clk);
      vif.rst_n = 1;
      wait_cycles(5);
      for (int e = 0; e < ENGINES; e++) begin
        for (int offset = 'h441; offset <= 'h443; offset++) begin
          reg_read(engine_address(e, offset), data);
          if (data !== 0) fail($sformatf("engine %0d register %h reads %h after a core reset, expected 0", e, offset, data));
        end
      end
    endtask

    task automatic test_selfhit();
      pme_ruleset rules;
      byte_queue_t zeros;
      byte_queue_t text;
      pme_chunk c;
      watchdog_ns = 90000.0;
      rules = new(3);
      rules.group_base[0] = 'h7f0;
      for (int i = 0; i < 48; i++) text.push_back(0);
      void'(rules.add_bytes(text, 'h0030));
      void'(rules.add("run", 'h0031));
      rules.build();
      load_rules(rules);
      for (int i = 0; i < 600; i++) zeros.push_back(0);
      ready_percent = 100;
      c = send_chunk(0, zeros, 0);
      expect_matches(c, 600 - 47);
      drain();

      // two engines in different partitions, beat by beat, with other traffic beside them
      drive_order = '{0, 4};
      drive_next = 0;
      drive_random = 0;
      c = send_chunk(0, zeros, 0);
      c = send_chunk(4, zeros, 0);
      drain();
      drive_order = '{0, 1, 9, 13};
      c = send_chunk(0, zeros, 0);
      c = send_chunk(1, zeros, 0);
      send_flow(9, planted(rules, 800, 30), 100);
      send_flow(13, rules.fill(800), 200);
      drain();
      check_engines();
      test_rates(rules);
    endtask

    // Rates that the plan gives: the writer needs two window words for a beat that starts on a word, and a head
    // with bytes present and room in its pool steps one byte a cycle, also through hits.
    task automatic test_rates(pme_ruleset rules);
      byte_queue_t data;
      pme_chunk c;
      longint unsigned queued;
      longint unsigned span;
      int beats;
      int hits;

      // aligned beats of partition 0 only, after a short chunk that puts each write position on a word
      drive_order = '{0, 1, 2, 3};
      drive_next = 0;
      drive_random = 0;
      gap_percent = 0;
      ready_percent = 100;
      for (int e = 0; e < 4; e++) begin
        if (model.stream[e].size() % 8 != 0) void'(send_chunk(e, rules.fill(8 - model.stream[e].size() % 8), 0));
      end
      drain();
      accept_cycle.delete();
      accept_bytes.delete();
      accept_log = 1;
      for (int e = 0; e < 4; e++) void'(send_chunk(e, rules.fill(192), 0));
      drain();
      accept_log = 0;
      beats = accept_cycle.size();
      span = accept_cycle[beats - 1] - accept_cycle[0];
      $display("partition 0 took %0d aligned beats in %0d cycles", beats, span);
      if (beats != 48 || span > 2 * beats + 8)
        fail($sformatf("partition 0 took %0d aligned beats in %0d cycles, expected 48 in at most %0d", beats, span,
                       2 * 48 + 8));

      // a hit every 12 bytes on engine 3, each a whole rule
      data = rules.fill(2048);
      hits = 0;
      for (int at = 4; at + 3 <= data.size(); at += 12) begin
        foreach (rules.rules[1].text[i]) data[at + i] = rules.rules[1].text[i];
        hits++;
      end
      queued = cycle;
      c = send_chunk(3, data, 0);
      drain();
      span = c.end_cycle - queued;
      $display("engine 3 stepped %0d bytes with %0d hits in %0d cycles", c.count, c.expected.size(), span);
      if (c.expected.size() != hits || span > c.count + 64)
        fail($sformatf("engine 3: a chunk of %0d bytes with %0d hits ended %0d cycles after its first beat, expected at most %0d",
                       c.count, c.expected.size(), span, c.count + 64));
      set_order_spread();
      check_engines();
    endtask

    task automatic test_bist();
      pme_ruleset rules;
      bit [63:0] captured;
      bit [31:0] data;
      real request_ns;
      real grace_ns;
      int polls;
      bit done;
      bit out;
      watchdog_ns = 300000.0;
      vif.tck_enable = 1;
      for (int k = 0; k < KINDS; k++) begin
        if (macro_instances(k) != KIND_COUNT[k])
          fail($sformatf("%0d %s macros, expected %0d", macro_instances(k), KIND_NAME[k], KIND_COUNT[k]));
      end

      // TAP registers
      tap_reset_by_tms();
      tap_idcode_check();
      tap_instruction(IR_IDCODE);
      tap_idcode_check();
      tap_idcode_paused();
      tap_instruction(IR_BYPASS);
      tap_dr(9, 64'h1a5, captured);
      if (captured[8:0] !== 9'h14a) fail($sformatf("BYPASS shifted out %h, expected 14a", captured[8:0]));
      tap_instruction(4'b0101);
      tap_dr(4, 64'hf, captured);
      if (captured[3:0] !== 4'he) fail($sformatf("unused instruction shifted out %h, expected BYPASS's e", captured[3:0]));
      tap_instruction(IR_MBIST_STATUS);
      tap_dr(2, 0, captured);
      if (captured[1:0] !== 2'b00) fail($sformatf("MBIST_STATUS %b before any run, expected 00", captured[1:0]));

      // BIST requested during traffic
      rules = workload_rules();
      load_rules(rules);
      background_rules = rules;
      background_chunk_max = 500;
      background = 1;
      drive_random = 1;
      gap_percent = 5;
      ready_percent = 90;
      wait_cycles(1500);
      reg_write(REG_SCRATCH, 32'h3c5a_0ff1);
      tap_instruction(IR_MBIST_CTRL);
      marches_start();
      tap_dr(1, 1, captured);
      if (captured[0] !== 1'b0) fail("MBIST_CTRL captured 1 before the request");

      // the request is updated on the falling edge of tck in Update-DR
      request_ns = tap_update_ns + 5.0;
      grace_ns = request_ns + 64 * core_period_ns;
      background = 0;
      stream_drop = 1;
      stream_flush();
      bist_window = 1;
      while ($realtime < grace_ns) @(posedge vif.clk);
      if (vif.s_axis_tready !== 1'b0 || vif.m_match_valid !== 1'b0)
        fail("s_axis_tready or m_match_valid high 64 core cycles after the BIST request");
      model.core_reset();
      polls = 0;
      done = 0;
      tap_instruction(IR_MBIST_STATUS);
      while (!done && polls < 200) begin
        fork
          begin
            fork
              tap_dr(2, 0, captured);
              begin
                while (1) begin
                  @(posedge vif.clk);
                  if (vif.s_axis_tready !== 1'b0 || vif.m_match_valid !== 1'b0) begin
                    fail("s_axis_tready or m_match_valid high while the BIST runs");
                    break;
                  end
                end
              end
            join_any
            disable fork;
          end
        join
        done = captured[0];
        polls++;
      end
      if (!done) fail("BIST done not seen through MBIST_STATUS");
      if (captured[1] !== 1'b0) fail("BIST failed");
      $display("BIST done after %0.0f ns", $realtime - request_ns);
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 0, captured);
      if (captured[0] !== 1'b1) fail("MBIST_CTRL captured 0 while the request was set");
      wait_cycles(60);
      bist_window = 0;
      model.bist_run(0);
      marches_check("requested during traffic");
      reg_check(REG_STATUS);
      reg_check(REG_SCRATCH);
      tap_instruction(IR_MBIST_STATUS);
      tap_dr(2, 0, captured);
      if (captured[1:0] !== 2'b01) fail($sformatf("MBIST_STATUS %b after the run, expected 01", captured[1:0]));

      // tables again, then traffic
      stream_drop = 0;
      load_rules(rules);
      reg_check(REG_STATUS);
      set_order_spread();
      for (int e = 0; e < ENGINES; e++) send_flow(e, workload_flow(rules, 1024), 512);
      drain();
      check_engines();

      // a second run over loaded tables must start every march afresh
      tap_instruction(IR_MBIST_CTRL);
      marches_start();
      tap_dr(1, 1, captured);
      request_ns = tap_update_ns + 5.0;
      bist_window = 1;
      model.core_reset();
      tap_instruction(IR_MBIST_STATUS);
      captured = 0;
      for (polls = 0; polls < 200 && captured[0] !== 1'b1; polls++) tap_dr(2, 0, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("MBIST_STATUS %b at the end of a second run, expected 01", captured[1:0]));
      $display("second BIST done after %0.0f ns", $realtime - request_ns);
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 0, captured);
      wait_cycles(60);
      bist_window = 0;
      model.bist_run(0);
      marches_check("over loaded tables");
      reg_check(REG_STATUS);

      // a core reset clears the results
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(5);
      vif.rst_n = 1;
      reg_check(REG_STATUS);

      // a run straight after a core reset, before any engine clock has ticked
      bist_whole_run("right after a core reset");

      // test reset with tck stopped drops a BIST request
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 1, captured);
      bist_window = 1;
      wait_cycles(100);
      vif.tck_enable = 0;
      #20;
      vif.trst_n = 0;
      #0.02;
      if (vif.tdo !== 1'b0) fail("tdo not 0 after trst_n fell");
      #30;
      vif.trst_n = 1;
      tap_state = TAP_RESET;
      model.bist_run(0);
      model.invalid_known = 0;
      model.bist_done = 0;
      done = 0;
      for (int i = 0; i < 200 && !done; i++) begin
        @(posedge vif.clk);
        done = vif.s_axis_tready;
      end
      if (!done) fail("core still held after trst_n dropped the BIST request");
      bist_window = 0;
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1) fail($sformatf("STATUS %h after an interrupted BIST, expected tables_invalid", data));
      vif.tck_enable = 1;
      tap_step(0, 0, out);
      tap_idcode_check();

      // Test-Logic-Reset through tms drops a BIST request too
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 1, captured);
      bist_window = 1;
      wait_cycles(100);
      if (vif.s_axis_tready !== 1'b0) fail("s_axis_tready high 100 core cycles after the BIST request");
      tap_reset_by_tms();
      model.bist_run(0);
      model.invalid_known = 0;
      model.bist_done = 0;
      done = 0;
      for (int i = 0; i < 200 && !done; i++) begin
        @(posedge vif.clk);
        done = vif.s_axis_tready;
      end
      if (!done) fail("core still held after Test-Logic-Reset through tms dropped the BIST request");
      bist_window = 0;
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1) fail($sformatf("STATUS %h after a BIST dropped through tms, expected tables_invalid", data));
      tap_idcode_check();

      // a whole run after one that was dropped finds every march started afresh
      bist_whole_run("after a dropped run");

      bist_faults();
    endtask

    // one whole BIST run from the request to its release, with the results read in both places
    task automatic bist_whole_run(string when, bit failed = 0);
      bit [63:0] captured;
      tap_instruction(IR_MBIST_CTRL);
      marches_start();
      tap_dr(1, 1, captured);
      bist_window = 1;
      model.core_reset();
      tap_instruction(IR_MBIST_STATUS);
      captured = 0;
      for (int polls = 0; polls < 200 && captured[0] !== 1'b1; polls++) tap_dr(2, 0, captured);
      if (captured[1:0] !== {failed, 1'b1})
        fail($sformatf("MBIST_STATUS %b at the end of a run %s, expected %b1", captured[1:0], when, failed));
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(1, 0, captured);
      wait_cycles(60);
      bist_window = 0;
      model.bist_run(failed);
      marches_check(when);
      reg_check(REG_STATUS);
    endtask

    // Every macro's own march must fail on a fault in its macro, one macro at a time: a bit stuck at 0 or at 1, often
    // at the first or the last address, or a bit that a rising write at a higher address sets. Only the down elements
    // find the last kind.
    task automatic bist_faults();
      int fault;
      int address;
      int aggressor;
      int bit_index;
      for (int k = 0; k < KINDS; k++) begin
        for (int i = 0; i < KIND_COUNT[k]; i++) begin
          fault = (i + k) % 3;
          bit_index = pick(0, KIND_WIDTH[k] - 1);
          aggressor = 0;
          case (fault)
            0: address = chance(50) ? 0 : pick(1, KIND_DEPTH[k] - 1);
            1: address = chance(50) ? KIND_DEPTH[k] - 1 : pick(0, KIND_DEPTH[k] - 2);
            default: begin
              address = pick(0, KIND_DEPTH[k] - 2);
              aggressor = pick(address + 1, KIND_DEPTH[k] - 1);
            end
          endcase
          macro_fault(k, i, fault, address, aggressor, bit_index);
          bist_whole_run($sformatf("with a fault in %s %0d at address %0d", KIND_NAME[k], i, address), 1);
          macro_fault(k, -1, 0, 0, 0, 0);
        end
      end
      $display("BIST runs with a fault in each of the %0d macros in turn", KIND_COUNT.sum());
      bist_whole_run("after the faults were taken out");
    endtask

    task automatic test_reset_idle();
      pme_ruleset rules;
      byte_queue_t data;
      byte_queue_t r2;
      pme_chunk c;
      bit [127:0] row_value;
      bit [255:0] bank_value;
      int root;
      watchdog_ns = 90000.0;
      rules = flow_rules();
      load_rules(rules);
      r2 = rules.rules[1].text;
      drive_random = 1;
      ready_percent = 100;

      // engine 5 stops in mid-chunk while the others run
      data = rules.fill(30);
      append(data, slice(r2, 0, 18));
      c = send_chunk(5, data, 1, 3);
      for (int e = 0; e < ENGINES; e++) begin
        if (e != 5) send_flow(e, planted(rules, 700, 40), 200);
      end
      while (beats_waiting() > 0) @(posedge vif.clk);
      wait_cycles(500);
      #0.3;
      vif.rst_n = 0;
      stream_flush();
      model.core_reset();
      wait_cycles(6);
      data = slice(r2, 18, r2.size());
      append(data, rules.fill(60));
      c = send_chunk(5, data, 0);
      expect_matches(c, 0);
      for (int e = 0; e < ENGINES; e++) begin
        if (e != 5) void'(send_chunk(e, planted(rules, 300, 40), 0));
      end
      @(negedge vif.clk);
      vif.rst_n = 1;
      drain();
      check_engines();

      // a core reset between the words of a transition row and of a bank row
      row_value = rules.rows[0];
      reg_write(BROADCAST + 16'd0, row_value[31:0]);
      reg_write(BROADCAST + 16'd1, row_value[63:32]);
      wait_cycles(10);
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(8);
      @(negedge vif.reg_clk);
      vif.rst_n = 1;
      reg_write(BROADCAST + 16'd2, row_value[95:64], 1);
      reg_write(BROADCAST + 16'd3, row_value[127:96]);
      for (int w = 0; w < 4; w++) reg_check(engine_address(pick(0, 15), w));
      root = rules.root_of(0, rules.head_state(r2));
      bank_value = {model.node(root % 2048 + 2048), model.node(root % 2048)};
      for (int w = 0; w < 5; w++) reg_write(16'h4000 + 16'(8 * (256 * (root % 8) + (root / 8) % 256) + w), bank_value[32 * w +: 32]);
      wait_cycles(10);
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(8);
      @(negedge vif.reg_clk);
      vif.rst_n = 1;
      for (int w = 5; w < 8; w++)
        reg_write(16'h4000 + 16'(8 * (256 * (root % 8) + (root / 8) % 256) + w), bank_value[32 * w +: 32], w == 5);
      for (int w = 0; w < 8; w++) reg_check(16'h4000 + 16'(8 * (256 * (root % 8) + (root / 8) % 256) + w));

      // the same with the reset during the access of a word
      fork
        reg_write(BROADCAST + 16'd1, row_value[63:32]);
      join_none
      repeat (pick(1, 4)) @(posedge vif.reg_clk);
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(8);
      vif.rst_n = 1;
      reg_write(BROADCAST + 16'd0, row_value[31:0]);
      reg_write(BROADCAST + 16'd2, row_value[95:64]);
      reg_write(BROADCAST + 16'd3, row_value[127:96]);
      for (int w = 0; w < 4; w++) reg_check(engine_address(pick(0, 15), w));

      for (int e = 0; e < ENGINES; e++) send_flow(e, planted(rules, 600, 40), 150);
      drain();
      check_engines();
    endtask

    // node formats: prefixes, wide branches, long paths, raw nodes with out-of-range fields, the walk limit
    task automatic test_nodes();
      pme_ruleset rules;
      byte_queue_t data;
      byte_queue_t piece;
      bit [127:0] n;
      int extra[11];
      int root;
      string samples[$];
      pme_chunk c;
      watchdog_ns = 90000.0;
      rules = new(2);
      rules.group_base = '{'h100, 0};
      for (int e = 8; e < ENGINES; e++) rules.engine_group[e] = 1;
      void'(rules.add("abcmd", 'h0011));
      void'(rules.add("abcmd.get", 'h0012));
      void'(rules.add("abcmdXput", 'h0013));
      void'(rules.add("abcmdYdel", 'h0014));
      void'(rules.add("ac1xyz", 'h0021));
      void'(rules.add("ac2xyz", 'h0022));
      void'(rules.add("ac3xyz", 'h0023));
      void'(rules.add("ac4xyz", 'h0024));
      void'(rules.add("ac5xyz", 'h0025));
      void'(rules.add("adA.", 'h0031));
      void'(rules.add("adB.", 'h0032));
      void'(rules.add("adC.", 'h0033));
      void'(rules.add("adD.", 'h0034));
      void'(rules.add("adE.", 'h0035));
      void'(rules.add("adF.", 'h0036));
      void'(rules.add("adG.", 'h0037));
      void'(rules.add("af", 'h0040));
      void'(rules.add("ag<the quick brown fox jumps over the lazy dog, twice: the quick>", 'h0041));
      void'(rules.add("ahx", 'h0042));
      void'(rules.add("ahxy", 'h0043));
      void'(rules.add("ahxyzw", 'h0044));
      void'(rules.add("aj", 'h0000));
      void'(rules.add("ak", 'h0000));
      void'(rules.add("al", 'h0000));
      void'(rules.add("am", 'h0000));
      void'(rules.add("an", 'h0000));
      void'(rules.add("ab5", 'h0111, 1));
      void'(rules.add("ac66", 'h0112, 1));
      void'(rules.add("adA.", 'h0113, 1));
      void'(rules.add("ao", 'h0000));
      void'(rules.add("aq", 'h0000));
      void'(rules.add("ar", 'h0000));
      void'(rules.add("as", 'h0000));
      rules.group_base[1] = NODES - rules.head_state(text_of("an"));
      rules.build();

      // raw nodes in group 0
      foreach (extra[i]) extra[i] = rules.allocate();
      root = rules.root_of(0, rules.head_state(text_of("aj")));
      n = rules.path_node(1, 'h0050, text_of("ABCDEFGH"), 0, 0, 0);
      n[109:106] = 12;
      rules.nodes[root] = n;
      root = rules.root_of(0, rules.head_state(text_of("ak")));
      n = 0;
      n[127] = 1;
      n[126:124] = 7;
      for (int i = 0; i < 5; i++) begin
        n[84 + 8 * i +: 8] = "p" + i;
        n[24 + 12 * i +: 12] = extra[0];
      end
      n[23:12] = extra[1];
      rules.nodes[root] = n;
      rules.nodes[extra[0]] = rules.path_node(1, 'h0051, text_of("!"), 0, 0, 0);
      n = 0;
      n[127] = 1;
      n[126:124] = 2;
      n[84 +: 8] = "u";
      n[24 +: 12] = extra[2];
      n[92 +: 8] = "v";
      n[36 +: 12] = 0;
      rules.nodes[extra[1]] = n;
      rules.nodes[extra[2]] = rules.path_node(1, 'h0052, text_of(""), 0, 0, 0);
      root = rules.root_of(0, rules.head_state(text_of("al")));
      n = 0;
      n[127] = 1;
      n[126:124] = 2;
      n[84 +: 8] = "m";
      n[24 +: 12] = 0;
      n[92 +: 8] = "m";
      n[36 +: 12] = extra[2];
      n[23:12] = extra[3];
      rules.nodes[root] = n;
      n = 0;
      n[127] = 1;
      n[126:124] = 1;
      n[84 +: 8] = "m";
      n[24 +: 12] = extra[2];
      rules.nodes[extra[3]] = n;
      root = rules.root_of(0, rules.head_state(text_of("am")));
      rules.nodes[root] = rules.path_node(0, 0, text_of("PQ"), "R", 0, extra[4]);
      n = 0;
      n[127] = 1;
      n[126:124] = 2;
      n[84 +: 8] = "S";
      n[24 +: 12] = extra[6];
      n[92 +: 8] = "R";
      n[36 +: 12] = extra[5];
      rules.nodes[extra[4]] = n;
      rules.nodes[extra[5]] = rules.path_node(1, 'h0060, text_of(""), 0, 0, 0);
      rules.nodes[extra[6]] = rules.path_node(1, 'h0061, text_of("T"), 0, 0, 0);
      root = rules.root_of(0, rules.head_state(text_of("an")));
      rules.nodes[root] = rules.path_node(1, 'h0070, text_of("ZZZZZZZZ"), "Z", root, 0);

      // a link loop that never advances p ends after 63 visits, and its path node reports on each of its own
      root = rules.root_of(0, rules.head_state(text_of("ao")));
      rules.nodes[root] = rules.path_node(1, 'h0080, text_of(""), 0, 0, extra[7]);
      n = 0;
      n[127] = 1;
      n[23:12] = root;
      rules.nodes[extra[7]] = n;

      // branch nodes whose children decide the step: none at all, only the last entry's, and one beyond the count
      root = rules.root_of(0, rules.head_state(text_of("aq")));
      n = 0;
      n[127] = 1;
      n[126:124] = 3;
      for (int i = 0; i < 3; i++) n[84 + 8 * i +: 8] = "x" + i;
      rules.nodes[root] = n;
      root = rules.root_of(0, rules.head_state(text_of("ar")));
      n = 0;
      n[127] = 1;
      n[126:124] = 5;
      for (int i = 0; i < 5; i++) n[84 + 8 * i +: 8] = "A" + i;
      n[24 + 12 * 4 +: 12] = extra[8];
      rules.nodes[root] = n;
      rules.nodes[extra[8]] = rules.path_node(1, 'h0062, text_of(""), 0, 0, 0);
      root = rules.root_of(0, rules.head_state(text_of("as")));
      n = 0;
      n[127] = 1;
      n[126:124] = 1;
      n[84 +: 8] = "x";
      n[24 +: 12] = extra[9];
      n[92 +: 8] = "y";
      n[36 +: 12] = extra[10];
      rules.nodes[root] = n;
      rules.nodes[extra[9]] = rules.path_node(1, 'h0063, text_of(""), 0, 0, 0);
      rules.nodes[extra[10]] = rules.path_node(1, 'h0064, text_of(""), 0, 0, 0);
      load_rules(rules);

      samples = '{"abcmd", "abcmd.get", "abcmdXput", "abcmdYdel", "abcmdZ", "abcm", "abcmd.gex", "ac1xyz", "ac3xyz",
                  "ac5xyz", "ac6xyz", "ac5xy", "adA.", "adC.", "adE.", "adF.", "adG.", "adH.", "af", "afaf",
                  "ag<the quick brown fox jumps over the lazy dog, twice: the quick>", "ag<the quick brown fox jumps",
                  "ahx", "ahxy", "ahxyzw", "ahxyz", "ajABCDEFGH", "ajABCDEFGX", "akp!", "akt!", "aku", "akv", "akw",
                  "alm", "amPQR", "amPQS", "amPQST", "amPQT", "ab5", "ac66", "aqx", "aqz", "arA", "arD", "arE", "asx",
                  "asy"};
      drive_random = 1;
      gap_percent = 10;
      ready_percent = 85;
      for (int e = 0; e < ENGINES; e++) begin
        data = rules.fill(pick(0, 10));
        for (int k = 0; k < 60; k++) begin
          append(data, text_of(samples[pick(0, samples.size() - 1)]));
          append(data, rules.fill(pick(0, 12)));
        end
        data.push_back("a");
        data.push_back("n");
        for (int i = 0; i < 300; i++) data.push_back("Z");
        append(data, rules.fill(20));
        data.push_back("a");
        data.push_back("n");
        for (int i = 0; i < 100; i++) data.push_back("Z");
        send_flow(e, data, pick(200, 900));
        data = rules.fill(pick(5, 30));
        append(data, text_of((e % 2) ? "af" : "ahx"));
        c = send_chunk(e, data, 0);
        if (e < 8) expect_matches(c, 1, data.size() - 1, (e % 2) ? 'h0040 : 'h0042);
        data = rules.fill(pick(5, 30));
        append(data, text_of("ao"));
        append(data, rules.fill(3));
        c = send_chunk(e, data, 0);
        if (e < 8) expect_matches(c, 32, data.size() - 4, 'h0080);
        data = rules.fill(pick(5, 30));
        append(data, text_of("abcmd"));
        c = send_chunk(e, data, 0);
      end
      drain();
      check_engines();

      // The same bytes to the four engines of partition 0 in step, so that both walkers take these nodes. Each flow
      // stops after a hit on a branch node without children, whose walk ends without the next byte.
      drive_order = '{0, 1, 2, 3};
      drive_next = 0;
      drive_random = 0;
      gap_percent = 0;
      ready_percent = 100;
      data = rules.fill(6);
      repeat (3) begin
        append(data, text_of("arE"));
        append(data, rules.fill(12));
        append(data, text_of("asy"));
        append(data, rules.fill(12));
        append(data, text_of("asx"));
        append(data, rules.fill(12));
        append(data, text_of("arB"));
        append(data, rules.fill(12));
      end
      append(data, text_of("aq"));
      for (int e = 0; e < 4; e++) begin
        c = send_chunk(e, data, 1);
        expect_matches(c, 6);
      end
      drain();
      check_engines();
    endtask

    // rewrites of loaded table words with their own contents, and reads, while traffic runs
    bit churn_on;
    bit churn_idle;

    task automatic table_churn(pme_ruleset rules);
      int rows[$];
      int node_rows[$];
      int e;
      int r;
      int n;
      churn_idle = 0;
      foreach (rules.rows[i]) rows.push_back(i);
      foreach (rules.nodes[i]) node_rows.push_back(i % 2048);
      while (churn_on) begin
        repeat (pick(20, 300)) @(posedge vif.clk);
        if (!churn_on) break;
        e = pick(0, ENGINES - 1);
        r = rows[pick(0, rows.size() - 1)];
        n = node_rows[pick(0, node_rows.size() - 1)];
        case (pick(0, 6))
          0: reg_write(engine_address(e, 'h400 + r % 64), {11'(next_random()), model.class_word[e][r % 64]});
          1: write_table_row(e, r, model.table_row[e][r], pick(0, 2));
          2: write_table_row(-1, r, model.table_row[0][r], pick(0, 2));
          3: write_bank_row(n % 8, (n / 8) % 256, {model.node(n + 2048), model.node(n)}, pick(0, 1));
          4: reg_write(engine_address(e, 'h440), model.root_base[e]);
          5: reg_check(16'h4000 + 16'(8 * (256 * (n % 8) + (n / 8) % 256) + pick(0, 7)));
          default: reg_check(engine_address(e, 4 * r + pick(0, 3)));
        endcase
      end
      churn_idle = 1;
    endtask

    task automatic churn_start(pme_ruleset rules);
      churn_on = 1;
      fork
        table_churn(rules);
      join_none
    endtask

    task automatic churn_stop();
      churn_on = 0;
      while (!churn_idle) @(posedge vif.clk);
    endtask

    // positions wrap at 65,536; one chunk of the largest size
    task automatic test_wrap();
      pme_ruleset rules;
      pme_rule r;
      byte_queue_t data;
      pme_chunk c;
      int at;
      int length;
      watchdog_ns = 200000.0;
      rules = workload_rules();
      load_rules(rules);
      set_order_spread();
      gap_percent = 2;
      ready_percent = 95;
      churn_start(rules);

      // engine 0 ends its flow at position 65534 on a hit whose rule goes on in the next flow, so the walk must stop
      // at the flow end that was written before the head stepped the hit
      data = workload_flow(rules, 65535);
      r = rules.rules[pick(0, 7)];
      for (int i = 0; i < 5; i++) data[65530 + i] = r.text[i];
      c = send_chunk(0, data, 0);
      data = slice(r.text, 5, r.text.size());
      append(data, rules.fill(30));
      c = send_chunk(0, data, 0);
      expect_matches(c, 0);
      for (int e = 5; e < ENGINES; e += 5) begin
        data = workload_flow(rules, 66000 + 100 * e);
        at = 0;
        while (at < data.size()) begin
          length = pick(1000, 6000);
          if (at + length > data.size()) length = data.size() - at;
          void'(send_chunk(e, slice(data, at, at + length), at + length < data.size()));
          at += length;
        end
      end
      drain(400000);
      churn_stop();
      check_engines();
    endtask

    // random rules and traffic
    task automatic test_random(int seed);
      pme_ruleset rules;
      byte_queue_t alphabet;
      byte_queue_t heads[$];
      byte_queue_t text;
      byte_queue_t data;
      byte_queue_t pattern;
      pme_rule r;
      int profile;
      int head_length;
      int length;
      int flows;
      int at;
      int chunk_length;
      int value;
      int symbols;
      bit seen[int];
      watchdog_ns = 150000.0;
      profile = seed % 3;
      symbols = (profile == 1) ? 3 : 8;
      head_length = pick(1, 2);
      for (int i = 0; i < 8; i++) begin
        do value = pick(0, 255); while (seen.exists(value));
        seen[value] = 1;
        alphabet.push_back(value);
      end
      rules = new(head_length);
      rules.group_base[0] = pick(1, 4095);
      if (chance(50)) begin
        rules.group_base.push_back((rules.group_base[0] + pick(200, 3800)) % 4096);
        for (int e = 0; e < ENGINES; e++) rules.engine_group[e] = pick(0, 1);
      end
      for (int i = 0; i < pick(3, 6); i++) begin
        text.delete();
        for (int j = 0; j < head_length; j++) text.push_back(alphabet[pick(0, symbols - 3)]);
        heads.push_back(text);
      end
      // dense profile: rules and data repeat one short pattern, so most hits start long walks
      pattern.delete();
      for (int j = 0; j < head_length + pick(0, 2); j++) pattern.push_back(alphabet[pick(0, symbols - 1)]);
      for (int i = 0; profile == 1 && i < pick(3, 8); i++) begin
        text.delete();
        repeat (pick(3, 12)) append(text, pattern);
        repeat (pick(0, 3)) text.push_back(alphabet[pick(0, symbols - 1)]);
        void'(rules.add_bytes(text, pick(0, 65535), pick(0, rules.group_base.size() - 1)));
      end
      for (int i = 0; profile != 1 && i < pick(8, 24); i++) begin
        if (i > 0 && chance(40)) begin
          r = rules.rules[pick(0, rules.rules.size() - 1)];
          text = slice(r.text, 0, pick(head_length, r.text.size()));
        end else begin
          text = heads[pick(0, heads.size() - 1)];
        end
        length = (profile == 2) ? pick(0, 40) : (profile == 1) ? pick(8, 30) : pick(0, 14);
        for (int j = 0; j < length; j++) text.push_back(chance(80) ? alphabet[pick(0, symbols - 1)] : pick(0, 255));
        void'(rules.add_bytes(text, pick(0, 65535), pick(0, rules.group_base.size() - 1)));
      end
      rules.build();
      load_rules(rules, pick(0, 2));

      drive_random = 1;
      gap_percent = pick(0, 30);
      ready_percent = pick(40, 100);
      random_done = 0;
      fork
        begin
          for (int i = 0; i < 6 && !random_done; i++) begin
            wait_cycles(pick(500, 3000));
            ready_low = 1;
            wait_cycles(pick(10, 600));
            ready_low = 0;
          end
        end
      join_none
      churn_start(rules);

      // flows are built whole and then cut, so that strings cross chunk boundaries
      for (int e = 0; e < ENGINES; e++) begin
        flows = pick(1, 3);
        for (int f = 0; f < flows; f++) begin
          length = pick(1, (profile == 1) ? 600 : 2500);
          data.delete();
          while (data.size() < length) begin
            if (profile == 1 && chance(85)) begin
              repeat (pick(1, 20)) append(data, pattern);
            end else if (chance((profile == 0) ? 20 : 50)) begin
              r = rules.rules[pick(0, rules.rules.size() - 1)];
              append(data, slice(r.text, 0, chance(70) ? r.text.size() : pick(1, r.text.size())));
            end else if (chance((profile == 1) ? 90 : 50)) begin
              data.push_back(alphabet[pick(0, symbols - 1)]);
            end else begin
              append(data, rules.fill(pick(1, 20)));
            end
          end
          data = slice(data, 0, length);
          at = 0;
          while (at < length) begin
            case ((profile == 1) ? 0 : pick(0, 3))
              0: chunk_length = pick(1, (profile == 1) ? 8 : 16);
              1, 2: chunk_length = pick(17, (profile == 1) ? 40 : 300);
              default: chunk_length = pick(301, 1200);
            endcase
            if (at + chunk_length > length) chunk_length = length - at;
            void'(send_chunk(e, slice(data, at, at + chunk_length), at + chunk_length < length));
            at += chunk_length;
          end
        end
      end
      drain(400000);
      churn_stop();
      random_done = 1;
      ready_low = 0;
      ready_percent = 100;
      wait_cycles(200);
      check_engines();
    endtask

    // revision 2: a write clears WALKS_CUT; ID and IDCODE give revision 2

    int cut_expect[ENGINES];
    function automatic bit [15:0] cut_address(int engine);
      return engine_address(engine, 'h443);
    endfunction

    // A continued chunk with six overlapping hits leaves four walks waiting in a full pool and a fifth hit waiting to
    // be added. Three one-byte chunks then take the other chunk slots, so the fourth slot's chunk makes the engine cut
    // the pool, four walks, at once. The flow then ends without a match.
    function automatic byte_queue_t stuck_head(pme_ruleset rules);
      byte_queue_t data;
      data = rules.fill(10);
      repeat (6) append(data, text_of("Zz"));
      return data;
    endfunction

    function automatic void forced_cut(pme_ruleset rules, int engine);
      void'(send_chunk(engine, stuck_head(rules), 1));
      void'(send_chunk(engine, text_of("Z"), 1));
      void'(send_chunk(engine, text_of("z"), 1));
      void'(send_chunk(engine, text_of("Z"), 1));
      void'(send_chunk(engine, rules.fill(8), 0));
      cut_expect[engine] += HIT_QUEUE_DEPTH;
    endfunction

    task automatic check_cuts(string when);
      bit [31:0] value;
      for (int e = 0; e < ENGINES; e++) begin
        reg_read(cut_address(e), value);
        if (value !== 32'(cut_expect[e]))
          fail($sformatf("engine %0d WALKS_CUT %0d %s, expected %0d", e, value, when, cut_expect[e]));
      end
    endtask

    task automatic clear_cut(int engine, bit [31:0] data, bit start_now = 0);
      reg_write(cut_address(engine), data, start_now);
      cut_expect[engine] = 0;
    endtask

    // the counter value after the first core clock edge that follows the register-port edge of this time step
    task automatic edge_cycle(output longint value);
      bit high;
      high = vif.clk;
      @(negedge vif.clk);
      value = longint'(cycle) + (high ? 1 : 0);
    endtask

    // One forced cut on the engine, whose last one-byte chunk is taken about `offset` core cycles after the first core
    // edge that follows the register-port edge sampling a WALKS_CUT access. Gives the offset measured at that edge,
    // and the read data, or for a write the count read after the flow has ended.
    task automatic cut_attempt(pme_ruleset rules, int engine, int kind, int offset, output int taken,
                               output bit [31:0] result);
      pme_chunk third;
      pme_chunk last;
      longint request_cycle;
      longint push_cycle;
      longint sampled_cycle;
      bit [15:0] address;
      bit [31:0] data;
      bit [31:0] rdata;
      bit done;
      int lead;
      address = (kind == 2) ? BROADCAST + 16'h443 : cut_address(engine);
      data = next_random();
      void'(send_chunk(engine, stuck_head(rules), 1));
      void'(send_chunk(engine, text_of("Z"), 1));
      third = send_chunk(engine, text_of("z"), 1);
      while (third.last_cycle == 0) @(posedge vif.clk);
      wait_cycles(40);

      // the chunk is placed from an estimate of the request's core cycle, nine register-port cycles (49 or 50 core
      // cycles) ahead, which is then read at the sampling edge
      @(posedge vif.reg_clk);
      lead = 10;
      edge_cycle(request_cycle);
      request_cycle += 50;
      push_cycle = request_cycle + longint'(offset) - 2;
      if (push_cycle <= longint'(cycle) + 1) fail($sformatf("cut attempt: offset %0d is too early to schedule", offset));
      fork
        begin
          repeat (lead - 2) @(posedge vif.reg_clk);
          if (kind != 0) model.reg_write(address, data);
          reg_access(kind != 0, address, data, rdata, done, 1);
        end
        begin
          do @(negedge vif.clk); while (longint'(cycle) < push_cycle);
          last = send_chunk(engine, text_of("Z"), 1);
        end
        begin
          repeat (lead - 1) @(posedge vif.reg_clk);
          edge_cycle(sampled_cycle);
        end
      join
      while (last.last_cycle == 0) @(posedge vif.clk);
      taken = int'(longint'(last.last_cycle) - sampled_cycle);
      void'(send_chunk(engine, rules.fill(8), 0));
      drain(20000, 20);
      if (kind == 0) result = rdata;
      else reg_read(cut_address(engine), result);
    endtask

    // Reads swept across the cut find the first offset at which the count is read before the cut. A write at that
    // offset reaches the engine in the cycle of the cut, since reads and writes of the register take the same path,
    // so the count must then hold the cut's walks. At one offset less the cut comes a cycle before the write.
    task automatic test_clear_meets_cut(pme_ruleset rules);
      int engine;
      int taken;
      int first_before;
      int last_after;
      int target;
      int asked;
      bit [31:0] base;
      bit [31:0] value;
      bit [31:0] expected;
      bit met[3];
      string name;
      engine = 5;
      clear_cut(engine, 32'h0);
      base = 0;
      first_before = 1000;
      last_after = -1000;
      for (int offset = -40; offset <= 8; offset++) begin
        cut_attempt(rules, engine, 0, offset, taken, value);
        if (value == base) begin
          if (taken < first_before) first_before = taken;
        end else if (value == base + HIT_QUEUE_DEPTH) begin
          if (taken > last_after) last_after = taken;
        end else begin
          fail($sformatf("engine %0d WALKS_CUT read %0d across a cut, expected %0d or %0d", engine, value, base,
                         base + HIT_QUEUE_DEPTH));
        end
        base += HIT_QUEUE_DEPTH;
      end
      for (int attempt = 0; attempt < 8 && last_after + 1 < first_before; attempt++) begin
        cut_attempt(rules, engine, 0, last_after + 1, taken, value);
        if (value == base && taken < first_before) first_before = taken;
        if (value == base + HIT_QUEUE_DEPTH && taken > last_after) last_after = taken;
        if (value != base && value != base + HIT_QUEUE_DEPTH)
          fail($sformatf("engine %0d WALKS_CUT read %0d across a cut, expected %0d or %0d", engine, value, base,
                         base + HIT_QUEUE_DEPTH));
        base += HIT_QUEUE_DEPTH;
      end
      reg_read(cut_address(engine), value);
      if (value != base) fail($sformatf("engine %0d WALKS_CUT %0d after forced cuts, expected %0d", engine, value, base));
      $display("clear meets cut: reads count the cut up to offset %0d and not from offset %0d", last_after, first_before);
      if (last_after + 1 != first_before) begin
        fail($sformatf("reads across a cut did not find one offset at which the count changes (counted up to %0d, not from %0d)",
                       last_after, first_before));
        return;
      end

      // unicast writes a cycle after, in and before the cut's cycle, then a broadcast write in it; each write is judged
      // at the offset it took, and is tried again until it takes the one asked for
      met = '{0, 0, 0};
      for (int k = 0; k < 4; k++) begin
        target = first_before + ((k == 3) ? 0 : k - 1);
        asked = target;
        for (int attempt = 0; attempt < 6; attempt++) begin
          cut_attempt(rules, engine, (k == 3) ? 2 : 1, asked, taken, value);
          expected = (taken >= first_before) ? HIT_QUEUE_DEPTH : 0;
          name = (k == 3) ? "broadcast write" : "write";
          $display("clear meets cut: %s at offset %0d, WALKS_CUT %0d", name, taken, value);
          if (value != expected)
            fail($sformatf("engine %0d WALKS_CUT %0d after a %s %0d cycles from the cut's cycle, expected %0d", engine,
                           value, name, first_before - taken, expected));
          if (taken == target) break;
          asked += target - taken;
        end
        if (taken != target) fail($sformatf("cut attempt: a write did not take offset %0d in six tries", target));
      end

      // every engine was cleared by the broadcast write, and the engine's own count is exact again after an idle write
      for (int e = 0; e < ENGINES; e++) cut_expect[e] = 0;
      clear_cut(engine, next_random());
      check_cuts("after the writes that met cuts");
    endtask

    task automatic test_revision();
      pme_ruleset rules;
      bit [31:0] value;
      bit [31:0] id;
      bit [63:0] captured;
      bit [15:0] others[6];
      pme_chunk third;
      bit out;
      int engine;
      watchdog_ns = $realtime + 200000.0;
      vif.tck_enable = 1;

      // identification, both giving revision 2
      reg_check(REG_ID);
      reg_read(REG_ID, id);
      tap_reset_by_tms();
      tap_idcode_check();
      tap_instruction(IR_IDCODE);
      tap_dr(32, 0, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
      if (id[7:0] !== 8'(captured[31:28]))
        fail($sformatf("ID gives revision %0d and IDCODE version %0d", id[7:0], captured[31:28]));

      // counts from a core reset
      vif.rst_n = 0;
      model.core_reset();
      wait_cycles(5);
      @(negedge vif.clk);
      vif.rst_n = 1;
      wait_cycles(10);
      foreach (cut_expect[e]) cut_expect[e] = 0;
      rules = flow_rules();
      load_rules(rules);
      set_order_spread();
      gap_percent = 0;
      ready_percent = 100;

      // one to three cuts on every engine
      for (int round = 0; round < 3; round++) begin
        for (int e = 0; e < ENGINES; e++) if (round <= e % 3) forced_cut(rules, e);
      end
      drain(20000, 100);
      check_cuts("after forced cuts");
      check_engines();

      // reads, and writes of the other engine registers and unused offsets, leave the counts
      check_cuts("read a second time");
      reg_read(BROADCAST + 16'h443, value);
      if (value !== 32'(cut_expect[0])) fail($sformatf("broadcast read of WALKS_CUT %0d, expected engine 0's %0d", value, cut_expect[0]));
      others = '{16'h0441, 16'h0442, 16'h0444, 16'h0447, 16'h0543, 16'h07c3};
      foreach (others[i]) begin
        reg_write(engine_address(i, others[i]), 32'hffff_ffff);
        reg_write(BROADCAST + others[i], 32'hffff_ffff);
      end
      reg_write(16'h0043, 32'hffff_ffff);
      reg_write(16'h4443, 32'hffff_ffff);
      check_cuts("after writes to other registers");

      // each engine alone, while the clock gates of idle engines are closed
      macro_window();
      wait_cycles(200);
      macros_quiet("in 200 idle cycles before the WALKS_CUT writes");
      for (int i = 0; i < ENGINES; i++) begin
        engine = (7 * i + 3) % ENGINES;
        wait_cycles(20);
        clear_cut(engine, (i == 0) ? 32'h0 : (i == 1) ? 32'hffff_ffff : next_random());
        check_cuts($sformatf("after a write to engine %0d", engine));
      end
      check_engines();

      // broadcast
      for (int round = 0; round < 3; round++) begin
        for (int e = 0; e < ENGINES; e++) if (round <= (e + 1) % 3) forced_cut(rules, e);
      end
      drain(20000, 100);
      check_cuts("after forced cuts");
      reg_write(BROADCAST + 16'h443, next_random());
      foreach (cut_expect[e]) cut_expect[e] = 0;
      check_cuts("after a broadcast write");

      test_clear_meets_cut(rules);

      // in traffic: engine 10 idle, engine 2 streaming, engine 6 stuck before its cut
      forced_cut(rules, 2);
      forced_cut(rules, 6);
      forced_cut(rules, 10);
      drain(20000, 100);
      check_cuts("after forced cuts");
      for (int e = 0; e < ENGINES; e++) begin
        if (e != 6 && e != 10) send_flow(e, planted(rules, 1200, 48), pick(100, 400));
      end
      void'(send_chunk(6, stuck_head(rules), 1));
      void'(send_chunk(6, text_of("Z"), 1));
      third = send_chunk(6, text_of("z"), 1);
      wait_cycles(200);
      clear_cut(10, next_random());
      clear_cut(2, next_random());
      while (third.last_cycle == 0) @(posedge vif.clk);
      wait_cycles(40);
      if (beats_waiting() == 0) fail("traffic ended before the WALKS_CUT writes in traffic");
      clear_cut(6, next_random());
      void'(send_chunk(6, text_of("Z"), 1));
      void'(send_chunk(6, rules.fill(8), 0));
      cut_expect[6] = HIT_QUEUE_DEPTH;
      drain();
      foreach (cut_expect[e]) begin
        if (e != 6 && e != 10 && model.cut_chunks[e] != 0) begin
          reg_read(cut_address(e), value);
          cut_expect[e] = value;
        end
      end
      check_cuts("after writes in traffic");
      check_engines();

      // a write held in a core reset, then one in the first register-port cycle after the reset
      forced_cut(rules, 9);
      drain(20000, 100);
      vif.rst_n = 0;
      model.core_reset();
      foreach (cut_expect[e]) cut_expect[e] = 0;
      fork
        clear_cut(9, next_random());
      join_none
      repeat (4) @(posedge vif.reg_clk);
      @(negedge vif.reg_clk);
      vif.rst_n = 1;
      reg_lock.get(1);
      reg_lock.put(1);
      check_cuts("after a core reset that held a WALKS_CUT write");
      forced_cut(rules, 9);
      drain(20000, 100);
      check_cuts("after a cut that followed a held write");
      vif.rst_n = 0;
      model.core_reset();
      foreach (cut_expect[e]) cut_expect[e] = 0;
      wait_cycles(8);
      @(negedge vif.reg_clk);
      vif.rst_n = 1;
      clear_cut(9, next_random(), 1);
      forced_cut(rules, 9);
      forced_cut(rules, 12);
      forced_cut(rules, 13);
      drain(20000, 100);
      check_cuts("after a write in the first cycle after a core reset");

      // the register-port reset keeps the counts
      vif.reg_rst_n = 0;
      repeat (3) @(posedge vif.reg_clk);
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1;
      clear_cut(12, next_random(), 1);
      check_cuts("after a write in the first cycle after a register-port reset");

      // the test reset keeps them too, and leaves IDCODE selected
      vif.tck_enable = 0;
      #25;
      vif.trst_n = 0;
      #20;
      @(negedge vif.reg_clk);
      vif.trst_n = 1;
      tap_state = TAP_RESET;
      clear_cut(13, next_random(), 1);
      check_cuts("after a write in the first cycle after a test reset");
      vif.tck_enable = 1;
      tap_step(0, 0, out);
      tap_idcode_check();
      check_engines();
    endtask

    // one test or several, separated by commas, in one run
    function automatic void split_tests(string text, ref string names[$]);
      int from;
      from = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (i > from) names.push_back(text.substr(from, i - 1));
          from = i + 1;
        end
      end
    endfunction

    task automatic run(int seed);
      string names[$];
      cycle = 0;
      errors = 0;
      started = 0;
      background = 0;
      stream_drop = 0;
      offering = 0;
      accept_log = 0;
      stream_bytes = 0;
      records_seen = 0;
      ready_percent = 100;
      ready_low = 0;
      bist_window = 0;
      hold_pending = 0;
      pace_cycles = 0;
      pace_count = 0;
      gap_percent = 0;
      last_ack_ns = 0;
      reg_outstanding = 0;
      ack_before = 0;
      churn_on = 0;
      churn_idle = 1;
      watchdog_ns = 60000.0;
      vif.tck_enable = 0;
      set_order_spread();
      seed_random(seed);
      tag_next = pick(0, 65535);
      fork
        cycle_counter();
        watchdog();
        stream_source();
        record_sink();
        core_reset_watch();
        register_reset_watch();
        background_feeder();
      join_none
      start_up();
      split_tests(test_name, names);
      if (names.size() == 0) fail({"unknown test ", test_name});
      foreach (names[i]) case (names[i])
        "workload": test_workload();
        "resets": begin
          test_resets();
          test_reset_idle();
        end
        "wrap": test_wrap();
        "tables": test_tables();
        "backpressure": test_backpressure();
        "flows": test_flows();
        "selfhit": test_selfhit();
        "bist": test_bist();
        "nodes": test_nodes();
        "random": test_random(seed);
        "revision": test_revision();
        default: fail({"unknown test ", names[i]});
      endcase
      finish_run();
    endtask

  endclass

endpackage
