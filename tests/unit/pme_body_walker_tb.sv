`timescale 1ns/1ps

module pme_body_walker_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int BYTES = 1600;
  localparam int NODES = 48;

  logic             rst;
  logic             idle;
  logic             start;
  logic [1:0]       start_engine;
  logic [3:0]       start_idx;
  logic [11:0]      start_node;
  logic [15:0]      start_p;
  logic             start_phase;
  logic [15:0]      start_limit;
  logic [3:0][15:0] wr_pos;
  logic [3:0]       flow_end_valid;
  logic [3:0][15:0] flow_end_pos;
  logic             rd_req;
  logic [6:0]       rd_addr;
  logic             rd_grant;
  logic             rd_valid;
  logic [63:0]      rd_data;
  logic             node_req_valid;
  logic [11:0]      node_req_addr;
  logic             node_rsp_valid;
  logic [127:0]     node_rsp_data;
  logic             mrep_valid;
  logic [1:0]       mrep_engine;
  logic [15:0]      mrep_pos;
  logic [15:0]      mrep_rule;
  logic             mrep_ready;
  logic             ret_valid;
  logic [1:0]       ret_engine;
  logic [3:0]       ret_idx;
  logic             ret_free;
  logic [11:0]      ret_node;
  logic [15:0]      ret_p;
  logic             ret_phase;
  logic [15:0]      ret_need;
  logic [15:0]      ret_end_min;

  pme_body_walker dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .idle(idle),
    .start(start),
    .start_engine(start_engine),
    .start_idx(start_idx),
    .start_node(start_node),
    .start_p(start_p),
    .start_phase(start_phase),
    .start_limit(start_limit),
    .wr_pos(wr_pos),
    .flow_end_valid(flow_end_valid),
    .flow_end_pos(flow_end_pos),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .node_req_valid(node_req_valid),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_data(node_rsp_data),
    .mrep_valid(mrep_valid),
    .mrep_engine(mrep_engine),
    .mrep_pos(mrep_pos),
    .mrep_rule(mrep_rule),
    .mrep_ready(mrep_ready),
    .ret_valid(ret_valid),
    .ret_engine(ret_engine),
    .ret_idx(ret_idx),
    .ret_free(ret_free),
    .ret_node(ret_node),
    .ret_p(ret_p),
    .ret_phase(ret_phase),
    .ret_need(ret_need),
    .ret_end_min(ret_end_min)
  );

  int cycle = 0;
  int errors = 0;
  int engine;
  int base;
  int flow_last [$];
  byte stream [BYTES];
  logic [127:0] nodes [4096];
  logic [11:0] node_list [NODES];

  // positions are kept as plain integers here and cut to 16 bits at the ports
  function automatic logic [7:0] byte_at(input int pos);
    return stream[pos - base];
  endfunction

  // stepping the walk rules over the whole flow
  int model_pos [$];
  int model_rule [$];

  function automatic void model_walk(input int h, input logic [11:0] root, input int limit);
    logic [11:0] node = root;
    int p = h + 1;
    int laps = 0;
    forever begin
      logic [127:0] n = nodes[node];
      logic [11:0] next = 12'd0;
      logic advance = 1'b0;
      if (!n[127]) begin
        int len = (n[109:106] > 8) ? 8 : int'(n[109:106]);
        logic [11:0] child = n[33:22];
        logic [11:0] link = n[21:10];
        for (int k = 0; k < len; k++) begin
          if (p + k > limit || byte_at(p + k) != n[42 + 8 * k +: 8]) begin
            return;
          end
        end
        if (n[126]) begin
          model_pos.push_back(p + len - 1);
          model_rule.push_back(int'(n[125:110]));
        end
        p = p + len;
        if ((child == 0 && link == 0) || p > limit) begin
          return;
        end
        if (byte_at(p) == n[41:34] && child != 0) begin
          next = child;
          p = p + 1;
          advance = 1'b1;
        end else if (link != 0) begin
          next = link;
          advance = len != 0;
        end else begin
          return;
        end
      end else begin
        int count = (n[126:124] > 5) ? 5 : int'(n[126:124]);
        logic [11:0] link = n[23:12];
        logic any_child = 1'b0;
        int found = -1;
        for (int i = 0; i < count; i++) begin
          if (n[24 + 12 * i +: 12] != 0) begin
            any_child = 1'b1;
          end
        end
        if ((!any_child && link == 0) || p > limit) begin
          return;
        end
        for (int i = count - 1; i >= 0; i--) begin
          if (n[84 + 8 * i +: 8] == byte_at(p)) begin
            found = i;
          end
        end
        if (found >= 0) begin
          next = n[24 + 12 * found +: 12];
          if (next == 0) begin
            return;
          end
          p = p + 1;
          advance = 1'b1;
        end else if (link != 0) begin
          next = link;
        end else begin
          return;
        end
      end
      if (!advance) begin
        if (laps == 63) begin
          return;
        end
        laps++;
      end else begin
        laps = 0;
      end
      node = next;
    end
  endfunction

  // random tables over a small alphabet, so that walks go deep; links may form loops on purpose
  function automatic logic [7:0] letter();
    int r = $urandom_range(9);
    return (r < 5) ? "a" : (r < 9) ? "b" : "c";
  endfunction

  function automatic logic [11:0] any_node(input int zero_percent);
    if ($urandom_range(99) < zero_percent) begin
      return 12'd0;
    end
    return node_list[$urandom_range(NODES - 1)];
  endfunction

  // long walks that run into the limit: "a" repeated matches at every step, "b" steps through a branch node
  logic deep = 1'b0;

  task automatic make_deep_tables();
    for (int i = 0; i < NODES; i++) begin
      node_list[i] = 12'(1 + i * 83);
    end
    foreach (node_list[i]) begin
      logic [127:0] n = '0;
      if (i % 2 == 0) begin
        n[126] = 1'b1;
        n[125:110] = 16'(i);
        n[109:106] = 4'd1;
        n[42 +: 8] = "a";
        n[41:34] = "a";
        n[33:22] = node_list[(i + 2) % NODES];
        n[21:10] = node_list[i + 1];
      end else begin
        n[127] = 1'b1;
        n[126:124] = 3'd1;
        n[84 +: 8] = "b";
        n[24 +: 12] = node_list[(i + 1) % NODES];
      end
      nodes[node_list[i]] = n;
    end
  endtask

  task automatic make_tables();
    for (int i = 0; i < NODES; i++) begin
      node_list[i] = 12'(1 + i * 83);
    end
    foreach (node_list[i]) begin
      logic [127:0] n = '0;
      if ($urandom_range(99) < 60) begin
        n[126] = $urandom_range(1);
        n[125:110] = 16'($urandom);
        n[109:106] = ($urandom_range(9) == 0) ? 4'($urandom_range(15)) : 4'($urandom_range(3));
        for (int k = 0; k < 8; k++) begin
          n[42 + 8 * k +: 8] = letter();
        end
        n[41:34] = letter();
        n[33:22] = any_node(20);
        n[21:10] = any_node(50);
      end else begin
        n[127] = 1'b1;
        n[126:124] = 3'($urandom_range(7));
        for (int k = 0; k < 5; k++) begin
          n[84 + 8 * k +: 8] = letter();
          n[24 + 12 * k +: 12] = any_node(15);
        end
        n[23:12] = any_node(40);
      end
      nodes[node_list[i]] = n;
    end
  endtask

  // pool model
  typedef struct {
    int          h;
    logic [11:0] node;
    int          p;
    logic        phase;
    int          need;
    int          limit;
    logic        busy;
  } entry_t;

  entry_t entries [16];
  logic [15:0] used;
  int          running = -1;
  int          hits = 0;
  int          head;
  int          wr;

  function automatic int flow_end_at(input int pos);
    foreach (flow_last[i]) begin
      if (flow_last[i] >= pos) begin
        return flow_last[i];
      end
    end
    return flow_last[flow_last.size() - 1];
  endfunction

  function automatic logic is_flow_end(input int pos);
    foreach (flow_last[i]) begin
      if (flow_last[i] == pos) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int low_water();
    int low = head;
    for (int i = 0; i < 16; i++) begin
      if (used[i] && entries[i].p < low) begin
        low = entries[i].p;
      end
    end
    return low;
  endfunction

  // ring of the engine: bytes land when the write position passes them
  byte ring [256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  logic grant_ok;
  assign rd_grant = rd_req & grant_ok;

  always @(posedge clk) begin
    grant_ok <= $urandom_range(3) != 0;
    rd_valid <= rd_req & rd_grant;
    rd_data <= {$urandom, $urandom};
    if (rd_req & rd_grant) begin
      if (rd_addr[6:5] != 2'(engine)) begin
        $display("BENCH FAIL read of engine %0d", rd_addr[6:5]);
        errors++;
      end
      for (int i = 0; i < 8; i++) begin
        rd_data[8 * i +: 8] <= ring[{rd_addr[4:0], 3'(i)}];
      end
    end
  end

  // node reads
  int node_delay;
  logic node_busy = 1'b0;
  logic [11:0] node_addr;

  always @(posedge clk) begin
    node_rsp_valid <= 1'b0;
    node_rsp_data <= {4{$urandom}};
    if (node_req_valid) begin
      if (node_busy) begin
        $display("BENCH FAIL second node request");
        errors++;
      end
      node_busy <= 1'b1;
      node_addr <= node_req_addr;
      node_delay <= 2 + (($urandom_range(3) == 0) ? $urandom_range(5) : 0);
    end else if (node_busy) begin
      if (node_delay == 1) begin
        node_busy <= 1'b0;
        node_rsp_valid <= 1'b1;
        node_rsp_data <= nodes[node_addr];
      end else begin
        node_delay <= node_delay - 1;
      end
    end
  end

  // reports and returns
  int got_pos [$];
  int got_rule [$];

  always @(posedge clk) begin
    mrep_ready <= $urandom_range(2) != 0;
    if (mrep_valid & mrep_ready) begin
      got_pos.push_back(to_int(mrep_pos, head));
      got_rule.push_back(int'(mrep_rule));
      if (mrep_engine != 2'(engine)) begin
        $display("BENCH FAIL report for engine %0d", mrep_engine);
        errors++;
      end
    end
    if (ret_valid & mrep_valid) begin
      $display("BENCH FAIL return before the report was taken");
      errors++;
    end
  end

  // head, writer, flow ends and dispatch
  int known [$];
  int end_due = -1;
  logic end_valid = 1'b0;
  int end_pos;
  int head_rate = 3;

  always_comb begin
    wr_pos = '0;
    flow_end_valid = '0;
    flow_end_pos = '0;
    wr_pos[engine] = 16'(wr);
    flow_end_valid[engine] = end_valid;
    flow_end_pos[engine] = 16'(end_pos);
  end

  function automatic int to_int(input logic [15:0] value, input int near);
    int pos = int'(value) - (near & 32'hffff);
    if (pos < -32768) begin
      pos += 65536;
    end else if (pos >= 32768) begin
      pos -= 65536;
    end
    return near + pos;
  endfunction

  always @(posedge clk) begin
    int i;
    int count;
    int end_next;
    end_next = -1;
    start <= 1'b0;
    if (!rst) begin
      // returns
      if (ret_valid) begin
        i = int'(ret_idx);
        if (!used[i] || !entries[i].busy || i != running) begin
          $display("BENCH FAIL return of entry %0d that is not running", i);
          errors++;
        end
        entries[i].busy = 1'b0;
        running = -1;
        if (ret_free) begin
          used[i] = 1'b0;
        end else begin
          entries[i].node = ret_node;
          entries[i].p = to_int(ret_p, entries[i].p);
          entries[i].phase = ret_phase;
          entries[i].need = to_int(ret_need, entries[i].p);
          if (ret_end_min != ret_need) begin
            $display("BENCH FAIL end_min %h differs from need %h", ret_end_min, ret_need);
            errors++;
          end
        end
      end

      // head steps one byte when present and pushes hits, which carry the flow end once it is known
      if (cycle % 150 == 0) begin
        head_rate = $urandom_range(3);
      end
      if (head < wr && $urandom_range(3) < head_rate && used != 16'hffff) begin
        // hits on the first and last bytes of every flow, to meet the flow ends head on
        if ($urandom_range(deep ? 29 : 5) == 0 || is_flow_end(head) || is_flow_end(head - 1)) begin
          i = 0;
          while (used[i]) begin
            i++;
          end
          used[i] = 1'b1;
          entries[i].h = head;
          entries[i].node = node_list[$urandom_range(NODES - 1)];
          entries[i].p = head + 1;
          entries[i].phase = 1'b0;
          entries[i].need = head + 1;
          entries[i].limit = head + 240;
          foreach (known[k]) begin
            if (known[k] >= head && known[k] < entries[i].limit) begin
              entries[i].limit = known[k];
            end
          end
          entries[i].busy = 1'b0;
          model_walk(head, entries[i].node, (head + 240 < flow_end_at(head)) ? head + 240 : flow_end_at(head));
          hits++;
        end
        head++;
      end

      // flow end: the cycle after the write of a flow's last byte the pool clips every limit at its end,
      // and the walkers see the end in the cycle after that
      end_valid <= 1'b0;
      if (end_due >= 0) begin
        known.push_back(end_due);
        for (int k = 0; k < 16; k++) begin
          if (used[k] && entries[k].limit > end_due && entries[k].h <= end_due) begin
            entries[k].limit = end_due;
          end
        end
        end_valid <= 1'b1;
        end_pos <= end_due;
      end

      // writer: beats of up to 16 bytes, admitted up to the low-water mark plus 256
      if ($urandom_range(2) == 0 && wr < base + BYTES) begin
        count = 1 + $urandom_range(15);
        if (wr + count > base + BYTES) begin
          count = base + BYTES - wr;
        end
        if (wr + count - 1 > flow_end_at(wr)) begin
          count = flow_end_at(wr) + 1 - wr;
        end
        if (wr + count <= low_water() + 256) begin
          for (int i = 0; i < count; i++) begin
            ring[8'(wr + i)] = byte_at(wr + i);
          end
          if (is_flow_end(wr + count - 1)) begin
            end_next = wr + count - 1;
          end
          wr <= wr + count;
        end
      end

      end_due <= end_next;

      // dispatch, as the pool's take in this cycle: an entry whose need is present, or that ends at once,
      // sometimes before its nine bytes are in; a take in the cycle of a flow end carries the old limit
      if (idle && running < 0 && !start && $urandom_range(1) == 0) begin
        for (int i = 0; i < 16; i++) begin
          if (running < 0 && used[i] && !entries[i].busy && (entries[i].need < wr || entries[i].need > entries[i].limit)) begin
            running = i;
            entries[i].busy = 1'b1;
            start <= 1'b1;
            start_engine <= 2'(engine);
            start_idx <= 4'(i);
            start_node <= entries[i].node;
            start_p <= 16'(entries[i].p);
            start_phase <= entries[i].phase;
            start_limit <= 16'(entries[i].limit);
          end
        end
      end

    end
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    engine = seed % 4;
    base = 65536 - 300 + 40 * seed;
    flow_last.push_back(base + 10 + $urandom_range(150));
    while (flow_last[flow_last.size() - 1] < base + BYTES - 200) begin
      flow_last.push_back(flow_last[flow_last.size() - 1] + 1 + $urandom_range(250));
    end
    flow_last.push_back(base + BYTES - 1);
    deep = $test$plusargs("deep");
    for (int i = 0; i < BYTES; i++) begin
      int r = $urandom_range(99);
      stream[i] = !deep ? letter() : (r < 90) ? "a" : (r < 98) ? "b" : "c";
    end
    for (int i = 0; i < 256; i++) begin
      ring[i] = 8'hee;
    end
    for (int i = 0; i < 4096; i++) begin
      nodes[i] = '0;
    end
    if (deep) begin
      make_deep_tables();
    end else begin
      make_tables();
    end
    head = base;
    wr = base;
    used = '0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while (head < base + BYTES || used != 16'd0 || !idle || mrep_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    $display("seed %0d engine %0d: %0d hits, %0d reports, %0d expected, %0d cycles", seed, engine, hits,
             got_pos.size(), model_pos.size(), cycle);
    foreach (got_pos[i]) begin
      int found;
      found = -1;
      foreach (model_pos[j]) begin
        if (found < 0 && model_pos[j] == got_pos[i] && model_rule[j] == got_rule[i]) begin
          found = j;
        end
      end
      if (found < 0) begin
        $display("BENCH FAIL unexpected report at %0d rule %h", got_pos[i] - base, got_rule[i]);
        errors++;
      end else begin
        model_pos.delete(found);
        model_rule.delete(found);
      end
    end
    foreach (model_pos[j]) begin
      $display("BENCH FAIL missing report at %0d rule %h", model_pos[j] - base, model_rule[j]);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
