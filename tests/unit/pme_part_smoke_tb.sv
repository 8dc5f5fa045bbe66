`timescale 1ns/1ps

module pme_part_smoke_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  logic         bist_en;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic [7:0]   scan_out;
  logic         in_valid;
  logic [1:0]   in_engine;
  logic [127:0] in_data;
  logic [4:0]   in_count;
  logic         in_first;
  logic         in_last;
  logic         in_continue;
  logic [15:0]  in_tag;
  logic         in_beat_credit;
  logic [35:0]  in_byte_credit;
  logic [3:0]   in_chunk_credit;
  logic [1:0]   node_req_valid;
  logic [23:0]  node_req_addr;
  logic [1:0]   node_rsp_valid;
  logic [255:0] node_rsp_data;
  logic         match_valid;
  logic [63:0]  match_data;
  logic         match_credit;
  logic         cfg_req;
  logic         cfg_we;
  logic         cfg_bcast;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  pme_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .in_valid(in_valid),
    .in_engine(in_engine),
    .in_data(in_data),
    .in_count(in_count),
    .in_first(in_first),
    .in_last(in_last),
    .in_continue(in_continue),
    .in_tag(in_tag),
    .in_beat_credit(in_beat_credit),
    .in_byte_credit(in_byte_credit),
    .in_chunk_credit(in_chunk_credit),
    .node_req_valid(node_req_valid),
    .node_req_addr(node_req_addr),
    .node_rsp_valid(node_rsp_valid),
    .node_rsp_data(node_rsp_data),
    .match_valid(match_valid),
    .match_data(match_data),
    .match_credit(match_credit),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_bcast(cfg_bcast),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // body nodes, answered as the top does: request seen at the end of cycle 1, data valid in cycle 3 or later
  logic [127:0] nodes [4096];
  logic [1:0]   node_busy;
  int           node_delay [2];
  logic [11:0]  node_addr [2];
  int           node_extra = 0;

  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      node_rsp_valid[w] <= 1'b0;
      if (node_req_valid[w]) begin
        if (node_busy[w]) begin
          $display("BENCH FAIL walker %0d sent a second node request", w);
          errors++;
        end
        node_busy[w] <= 1'b1;
        node_addr[w] <= node_req_addr[12 * w +: 12];
        node_delay[w] <= 1 + ((node_extra != 0) ? $urandom_range(node_extra) : 0);
      end else if (node_busy[w]) begin
        if (node_delay[w] == 1) begin
          node_busy[w] <= 1'b0;
          node_rsp_valid[w] <= 1'b1;
          node_rsp_data[128 * w +: 128] <= nodes[node_addr[w]];
        end else begin
          node_delay[w] <= node_delay[w] - 1;
        end
      end
    end
  end

  // records, with the top's two-entry buffer returning a credit per record
  logic [63:0] records [$];
  int          held = 0;
  int          credit_wait = 0;

  always @(posedge clk) begin
    match_credit <= 1'b0;
    if (match_valid) begin
      records.push_back(match_data);
      held++;
      if (held > 2) begin
        $display("BENCH FAIL record sent without a credit");
        errors++;
      end
    end
    if (held > 0 && $urandom_range(credit_wait) == 0) begin
      held--;
      match_credit <= 1'b1;
    end
  end

  // stream credits
  int beat_credits;
  int byte_credits [4];
  int chunk_credits [4];

  // the credit outputs are undefined until the reset reaches them, so none is counted while rst_n is low
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_beat_credit) begin
        beat_credits++;
      end
      for (int e = 0; e < 4; e++) begin
        byte_credits[e] += int'(in_byte_credit[9 * e +: 9]);
        if (in_chunk_credit[e]) begin
          chunk_credits[e]++;
        end
      end
    end
  end

  task automatic reg_access(input logic we, input logic bcast, input logic [12:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_bcast <= bcast;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    @(posedge clk);
    cfg_req <= 1'b0;
    while (!cfg_ack) begin
      @(posedge clk);
    end
    rdata = cfg_rdata;
  endtask

  task automatic reg_write(input logic bcast, input logic [12:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, bcast, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, 1'b0, addr, 32'd0, rdata);
  endtask

  // a chunk of bytes to one engine, sent against the credits
  task automatic send_chunk(input int engine, input logic [15:0] tag, input logic continues, input byte data [$]);
    int total = data.size();
    int sent = 0;
    while (chunk_credits[engine] == 0) begin
      @(posedge clk);
    end
    chunk_credits[engine]--;
    while (sent < total) begin
      int count = (total - sent > 16) ? 16 : total - sent;
      @(posedge clk);
      while (beat_credits == 0 || byte_credits[engine] < count) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      beat_credits--;
      byte_credits[engine] -= count;
      in_valid <= 1'b1;
      in_engine <= 2'(engine);
      in_count <= 5'(count);
      in_first <= sent == 0;
      in_last <= sent + count == total;
      in_continue <= continues & (sent + count == total);
      in_tag <= tag;
      for (int i = 0; i < 16; i++) begin
        in_data[8 * i +: 8] <= (i < count) ? data[sent + i] : 8'h00;
      end
      sent += count;
    end
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  function automatic logic [127:0] path_node(input logic match, input logic [15:0] rule, input string bytes,
                                             input logic [7:0] branch, input logic [11:0] child, input logic [11:0] link);
    logic [127:0] n = '0;
    n[127] = 1'b0;
    n[126] = match;
    n[125:110] = rule;
    n[109:106] = 4'(bytes.len());
    for (int i = 0; i < bytes.len(); i++) begin
      n[42 + 8 * i +: 8] = bytes[i];
    end
    n[41:34] = branch;
    n[33:22] = child;
    n[21:10] = link;
    return n;
  endfunction

  function automatic logic [127:0] branch_node(input string bytes, input logic [11:0] c0, input logic [11:0] c1,
                                               input logic [11:0] link);
    logic [127:0] n = '0;
    n[127] = 1'b1;
    n[126:124] = 3'(bytes.len());
    for (int i = 0; i < bytes.len(); i++) begin
      n[84 + 8 * i +: 8] = bytes[i];
    end
    n[24 +: 12] = c0;
    n[36 +: 12] = c1;
    n[23:12] = link;
    return n;
  endfunction

  function automatic void to_bytes(input string s, ref byte q [$]);
    for (int i = 0; i < s.len(); i++) begin
      q.push_back(s[i]);
    end
  endfunction

  // expected records: {is_end, engine, tag, offset or count, rule or matches, cut}
  typedef struct {
    logic        is_end;
    logic [1:0]  engine;
    logic [15:0] tag;
    logic [15:0] offset;
    logic [15:0] rule;
    logic        cut;
  } record_t;

  record_t expected [$];

  function automatic void expect_record(input logic is_end, input int engine, input int tag, input int offset,
                                        input int rule);
    record_t r;
    r.is_end = is_end;
    r.engine = 2'(engine);
    r.tag = 16'(tag);
    r.offset = 16'(offset);
    r.rule = 16'(rule);
    r.cut = 1'b0;
    expected.push_back(r);
  endfunction

  function automatic logic [63:0] pack_record(input record_t r);
    logic [63:0] d = '0;
    d[63] = r.is_end;
    d[59:58] = r.engine;
    d[57:42] = r.tag;
    d[41:26] = r.offset;
    d[25:10] = r.rule;
    d[9] = r.cut;
    return d;
  endfunction

  // matching ignores the order of match records within a chunk but keeps each engine's end records in place
  task automatic check_records();
    logic [63:0] want [$];
    foreach (expected[i]) begin
      want.push_back(pack_record(expected[i]));
    end
    if (records.size() != want.size()) begin
      $display("BENCH FAIL %0d records, %0d expected", records.size(), want.size());
      errors++;
    end
    // per engine: no match after its chunk's end record, end records in chunk order
    for (int e = 0; e < 4; e++) begin
      logic [15:0] ended [$];
      logic [15:0] ends_expected [$];
      foreach (expected[i]) begin
        if (expected[i].is_end && expected[i].engine == 2'(e)) begin
          ends_expected.push_back(expected[i].tag);
        end
      end
      foreach (records[i]) begin
        if (records[i][59:58] == 2'(e)) begin
          foreach (ended[j]) begin
            if (ended[j] == records[i][57:42]) begin
              $display("BENCH FAIL record %016h after the end of its chunk", records[i]);
              errors++;
            end
          end
          if (records[i][63]) begin
            ended.push_back(records[i][57:42]);
          end
        end
      end
      if (ended != ends_expected) begin
        $display("BENCH FAIL end records of engine %0d out of order", e);
        errors++;
      end
    end
    foreach (records[i]) begin
      int found = -1;
      foreach (want[j]) begin
        if (found < 0 && want[j] == records[i]) begin
          found = j;
        end
      end
      $display("record %016h %s", records[i], (found >= 0) ? "expected" : "UNEXPECTED");
      if (found < 0) begin
        errors++;
      end else begin
        want.delete(found);
      end
    end
    foreach (want[i]) begin
      $display("missing record %016h", want[i]);
      errors++;
    end
  endtask


  // reference for the random traffic: the head table above and the walk rules over the loaded nodes
  int chunk_engine [$];
  int chunk_start [$];
  int chunk_length [$];
  logic [15:0] chunk_tag [$];
  logic chunk_continue [$];
  int chunk_matches [$];
  byte engine_bytes [4][$];

  function automatic int chunk_of(input int engine, input int pos);
    foreach (chunk_start[i]) begin
      if (chunk_engine[i] == engine && pos >= chunk_start[i] && pos < chunk_start[i] + chunk_length[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int flow_end_of(input int engine, input int pos);
    int i = chunk_of(engine, pos);
    for (int j = i; j < chunk_start.size(); j++) begin
      if (chunk_engine[j] == engine && !chunk_continue[j]) begin
        return chunk_start[j] + chunk_length[j] - 1;
      end
    end
    return -1;
  endfunction

  function automatic void report_match(input int engine, input int m, input int rule);
    int c = chunk_of(engine, m);
    chunk_matches[c]++;
    expect_record(1'b0, engine, chunk_tag[c], m - chunk_start[c], rule);
  endfunction

  function automatic void walk(input int engine, input int h, input int limit);
    logic [11:0] node = 12'h102;
    int p = h + 1;
    while (node != 12'd0) begin
      logic [127:0] n = nodes[node];
      logic [11:0] next = 12'd0;
      if (!n[127]) begin
        int len = (n[109:106] > 8) ? 8 : int'(n[109:106]);
        for (int k = 0; k < len; k++) begin
          if (p + k > limit || engine_bytes[engine][p + k] != n[42 + 8 * k +: 8]) begin
            return;
          end
        end
        if (n[126]) begin
          report_match(engine, p + len - 1, int'(n[125:110]));
        end
        p = p + len;
        if ((n[33:22] == 0 && n[21:10] == 0) || p > limit) begin
          return;
        end
        if (engine_bytes[engine][p] == n[41:34] && n[33:22] != 0) begin
          next = n[33:22];
          p++;
        end else begin
          next = n[21:10];
        end
      end else begin
        int count = (n[126:124] > 5) ? 5 : int'(n[126:124]);
        int found = -1;
        if (p > limit) begin
          return;
        end
        for (int i = count - 1; i >= 0; i--) begin
          if (n[84 + 8 * i +: 8] == engine_bytes[engine][p]) begin
            found = i;
          end
        end
        if (found >= 0) begin
          next = n[24 + 12 * found +: 12];
          p++;
        end else begin
          next = n[23:12];
        end
      end
      node = next;
    end
  endfunction

  task automatic random_traffic(input int chunks);
    string letters = "aabbccdefx";
    int beat_engine [$];
    int beat_chunk [$];
    int beat_offset [$];
    int next_beat [4];
    int order [$];
    int sent;

    // chunks and their bytes, engine by engine
    for (int e = 0; e < 4; e++) begin
      int pos = 0;
      for (int c = 0; c < chunks; c++) begin
        int length = ($urandom_range(3) == 0) ? 1 + $urandom_range(7) : 1 + $urandom_range(90);
        chunk_engine.push_back(e);
        chunk_start.push_back(pos);
        chunk_length.push_back(length);
        chunk_tag.push_back(16'(256 * e + c));
        chunk_continue.push_back((c != chunks - 1) && ($urandom_range(1) == 1));
        chunk_matches.push_back(0);
        for (int i = 0; i < length; i++) begin
          engine_bytes[e].push_back(letters[$urandom_range(9)]);
        end
        pos += length;
      end
    end

    // head table and walks
    for (int e = 0; e < 4; e++) begin
      int state = 0;
      for (int pos = 0; pos < engine_bytes[e].size(); pos++) begin
        int c = chunk_of(e, pos);
        if (pos == chunk_start[c] && (c == 0 || chunk_engine[c - 1] != e || !chunk_continue[c - 1])) begin
          state = 0;
        end
        if (engine_bytes[e][pos] == "a") begin
          state = 1;
        end else if (engine_bytes[e][pos] == "b" && state == 1) begin
          state = 2;
          walk(e, pos, (pos + 240 < flow_end_of(e, pos)) ? pos + 240 : flow_end_of(e, pos));
        end else begin
          state = 0;
        end
      end
    end
    foreach (chunk_start[i]) begin
      expect_record(1'b1, chunk_engine[i], chunk_tag[i], chunk_length[i], chunk_matches[i]);
    end

    // beats, each engine in order, the engines interleaved at random
    foreach (chunk_start[i]) begin
      for (int offset = 0; offset < chunk_length[i]; offset += 16) begin
        beat_engine.push_back(chunk_engine[i]);
        beat_chunk.push_back(i);
        beat_offset.push_back(offset);
      end
    end
    for (int e = 0; e < 4; e++) begin
      next_beat[e] = -1;
      foreach (beat_engine[b]) begin
        if (next_beat[e] < 0 && beat_engine[b] == e) begin
          next_beat[e] = b;
        end
      end
    end
    sent = 0;
    while (sent < beat_engine.size()) begin
      int e;
      int b;
      int c;
      int count;
      @(posedge clk);
      in_valid <= 1'b0;
      e = $urandom_range(3);
      b = next_beat[e];
      if (b < 0 || beat_credits == 0 || $urandom_range(3) == 0) begin
        continue;
      end
      c = beat_chunk[b];
      count = (chunk_length[c] - beat_offset[b] > 16) ? 16 : chunk_length[c] - beat_offset[b];
      if (byte_credits[e] < count || (beat_offset[b] == 0 && chunk_credits[e] == 0)) begin
        continue;
      end
      beat_credits--;
      byte_credits[e] -= count;
      if (beat_offset[b] == 0) begin
        chunk_credits[e]--;
      end
      in_valid <= 1'b1;
      in_engine <= 2'(e);
      in_count <= 5'(count);
      in_first <= beat_offset[b] == 0;
      in_last <= beat_offset[b] + count == chunk_length[c];
      in_continue <= chunk_continue[c] & (beat_offset[b] + count == chunk_length[c]);
      in_tag <= chunk_tag[c];
      for (int i = 0; i < 16; i++) begin
        in_data[8 * i +: 8] <= (i < count) ? engine_bytes[e][chunk_start[c] + beat_offset[b] + i] : 8'h00;
      end
      sent++;
      next_beat[e] = -1;
      for (int j = b + 1; j < beat_engine.size(); j++) begin
        if (next_beat[e] < 0 && beat_engine[j] == e) begin
          next_beat[e] = j;
        end
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    byte chunk [$];
    int seed;

    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    in_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_bcast = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    match_credit = 1'b0;
    node_rsp_valid = '0;
    node_rsp_data = '0;
    node_busy = '0;
    beat_credits = 4;
    for (int e = 0; e < 4; e++) begin
      byte_credits[e] = 256;
      chunk_credits[e] = 4;
    end
    for (int i = 0; i < 4096; i++) begin
      nodes[i] = '0;
    end
    if ($test$plusargs("slow_nodes")) begin
      node_extra = 6;
    end
    if ($test$plusargs("slow_records")) begin
      credit_wait = 6;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // class map: 'a' 1, 'b' 2, every other byte 0
    for (int a = 0; a < 64; a++) begin
      logic [31:0] word;
      word = '0;
      for (int i = 0; i < 4; i++) begin
        word[5 * i +: 5] = (4 * a + i == 97) ? 5'd1 : (4 * a + i == 98) ? 5'd2 : 5'd0;
      end
      reg_write(1'b1, 13'h400 + 13'(a), word);
    end

    // transition table: "ab" hits in state 2; rows {state, c[4]} for states 0 to 2
    for (int s = 0; s < 3; s++) begin
      logic [127:0] row;
      row = '0;
      row[8 * 1 +: 8] = 8'd1;
      row[8 * 2 +: 8] = (s == 1) ? 8'h82 : 8'd0;
      for (int w = 0; w < 4; w++) begin
        reg_write(1'b1, 13'(4 * (2 * s) + w), row[32 * w +: 32]);
      end
    end
    reg_write(1'b1, 13'h440, 32'h100);

    // read back through engine 2
    reg_read({2'd2, 11'h440}, value);
    if (value != 32'h100) begin
      $display("BENCH FAIL ROOT_BASE reads %h", value);
      errors++;
    end
    reg_read({2'd2, 11'h418}, value);
    if (value != 32'h00000820) begin
      $display("BENCH FAIL class map word 0x18 reads %h", value);
      errors++;
    end
    reg_read({2'd1, 11'h008}, value);
    if (value != 32'h00820100) begin
      $display("BENCH FAIL table row 2 word 0 reads %h", value);
      errors++;
    end

    // rules after the head's "ab": "abc" (4), "abcd" (1), "abce" (2), "abcfgh" (3)
    nodes[12'h102] = path_node(1'b1, 16'd4, "c", 8'h64, 12'h010, 12'h020);
    nodes[12'h010] = path_node(1'b1, 16'd1, "", 8'h00, 12'h000, 12'h000);
    nodes[12'h020] = branch_node("ef", 12'h030, 12'h040, 12'h000);
    nodes[12'h030] = path_node(1'b1, 16'd2, "", 8'h00, 12'h000, 12'h000);
    nodes[12'h040] = path_node(1'b1, 16'd3, "gh", 8'h00, 12'h000, 12'h000);

    if ($test$plusargs("random")) begin
      random_traffic(24);
      repeat (3000) @(posedge clk);
      check_records();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    // one chunk on engine 0
    chunk.delete();
    to_bytes("xxabcdyyyabcezzzabcfghqqabcfgxab", chunk);
    send_chunk(0, 16'h0011, 1'b0, chunk);
    expect_record(1'b0, 0, 16'h0011, 5, 1);
    expect_record(1'b0, 0, 16'h0011, 4, 4);
    expect_record(1'b0, 0, 16'h0011, 12, 2);
    expect_record(1'b0, 0, 16'h0011, 11, 4);
    expect_record(1'b0, 0, 16'h0011, 21, 3);
    expect_record(1'b0, 0, 16'h0011, 18, 4);
    expect_record(1'b0, 0, 16'h0011, 26, 4);
    expect_record(1'b1, 0, 16'h0011, 32, 7);

    // a match across a chunk boundary of one flow goes with the later chunk
    chunk.delete();
    to_bytes("qqqqqqqqqqqqqqqqab", chunk);
    send_chunk(1, 16'h0021, 1'b1, chunk);
    chunk.delete();
    to_bytes("cdqq", chunk);
    send_chunk(1, 16'h0022, 1'b0, chunk);
    expect_record(1'b1, 1, 16'h0021, 18, 0);
    expect_record(1'b0, 1, 16'h0022, 1, 1);
    expect_record(1'b0, 1, 16'h0022, 0, 4);
    expect_record(1'b1, 1, 16'h0022, 4, 2);

    // a flow that ends after "ab": the next flow's "cd" must not complete it
    chunk.delete();
    to_bytes("qqqqqqqqqqqqqqqqab", chunk);
    send_chunk(2, 16'h0031, 1'b0, chunk);
    chunk.delete();
    to_bytes("cdqq", chunk);
    send_chunk(2, 16'h0032, 1'b0, chunk);
    expect_record(1'b1, 2, 16'h0031, 18, 0);
    expect_record(1'b1, 2, 16'h0032, 4, 0);

    // several engines at once
    chunk.delete();
    to_bytes("abcdabceabcfghabcd", chunk);
    send_chunk(3, 16'h0041, 1'b0, chunk);
    send_chunk(0, 16'h0042, 1'b0, chunk);
    for (int e = 0; e < 4; e += 3) begin
      logic [15:0] tag;
      tag = (e == 3) ? 16'h0041 : 16'h0042;
      expect_record(1'b0, e, tag, 3, 1);
      expect_record(1'b0, e, tag, 2, 4);
      expect_record(1'b0, e, tag, 7, 2);
      expect_record(1'b0, e, tag, 6, 4);
      expect_record(1'b0, e, tag, 13, 3);
      expect_record(1'b0, e, tag, 10, 4);
      expect_record(1'b0, e, tag, 17, 1);
      expect_record(1'b0, e, tag, 16, 4);
      expect_record(1'b1, e, tag, 18, 8);
    end

    repeat (400) @(posedge clk);

    // engine 0 took 50 bytes, ends in state 0 with no walk and no open chunk
    reg_read({2'd0, 11'h442}, value);
    if (value != 32'h00320032) begin
      $display("BENCH FAIL engine 0 position %h", value);
      errors++;
    end
    reg_read({2'd0, 11'h441}, value);
    if (value != 32'h00000000) begin
      $display("BENCH FAIL engine 0 status %h", value);
      errors++;
    end
    reg_read({2'd3, 11'h443}, value);
    if (value != 32'h00000000) begin
      $display("BENCH FAIL engine 3 walks cut %h", value);
      errors++;
    end
    reg_read({2'd1, 11'h444}, value);
    if (value != 32'h00000000) begin
      $display("BENCH FAIL unused offset reads %h", value);
      errors++;
    end

    check_records();

    // memory test
    bist_en <= 1'b1;
    repeat (4) @(posedge clk);
    bist_start <= 1'b1;
    while (!bist_done) begin
      @(posedge clk);
    end
    $display("memory test done at cycle %0d, fail %0d", cycle, bist_fail);
    if (bist_fail) begin
      errors++;
    end
    bist_start <= 1'b0;
    bist_en <= 1'b0;
    repeat (4) @(posedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
