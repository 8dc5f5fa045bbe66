`timescale 1ns / 1ps

module pme_head_engine_tb #(
  parameter int POOL_DEPTH = 4
);

  localparam int ENGINE = 1;
  localparam int MAX_CHUNKS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // partition input
  logic             in_valid;
  logic [1:0]       in_engine;
  logic [127:0]     in_data;
  logic [4:0]       in_count;
  logic             in_first;
  logic             in_last;
  logic             in_continue;
  logic [15:0]      in_tag;
  logic             beat_credit;
  logic             win_we;
  logic [6:0]       win_waddr;
  logic [63:0]      win_wdata;
  logic [63:0]      win_wmask;
  logic [3:0][15:0] wr_pos;
  logic [3:0]       ev_valid;
  logic [3:0]       ev_first;
  logic [3:0]       ev_last;
  logic [3:0]       ev_continue;
  logic [3:0][15:0] ev_tag;
  logic [3:0][15:0] ev_start;
  logic [3:0][15:0] ev_end;

  // window
  logic [5:0]       rd_req;
  logic [5:0][6:0]  rd_addr;
  logic [5:0]       rd_grant;
  logic [5:0]       rd_valid;
  logic [63:0]      rd_data;
  logic             other_req;

  // engine and pool
  logic             push_valid;
  logic [15:0]      push_h;
  logic [15:0]      push_limit;
  logic [11:0]      push_root;
  logic             flow_end;
  logic [15:0]      flow_end_pos;
  logic [15:0]      head_pos;
  logic [15:0]      close_pos;
  logic             close_pending;
  logic             pool_full;
  logic             pool_close_ok;
  logic             pool_all_waiting;
  logic [15:0]      pool_low_water;
  logic [4:0]       pool_count;
  logic             cut;
  logic [1:0]       mrep_valid;
  logic [1:0][15:0] mrep_pos;
  logic [1:0][15:0] mrep_rule;
  logic [1:0]       mrep_ready;
  logic             rec_valid;
  logic [63:0]      rec_data;
  logic             rec_ready;
  logic [8:0]       byte_credit;
  logic             chunk_credit;
  logic             tab_req;
  logic             tab_we;
  logic             tab_cm;
  logic [7:0]       tab_addr;
  logic [127:0]     tab_wdata;
  logic             tab_ack;
  logic [127:0]     tab_rdata;
  logic [6:0]       head_state;
  logic [2:0]       open_chunks;
  logic [15:0]      walks_cut;
  logic             runnable;
  logic             take;
  logic [3:0]       take_idx;
  logic [11:0]      take_node;
  logic [15:0]      take_p;
  logic             take_phase;
  logic [15:0]      take_limit;
  logic [1:0]       ret_valid;
  logic [1:0][3:0]  ret_idx;
  logic [1:0]       ret_free;
  logic [1:0][11:0] ret_node;
  logic [1:0][15:0] ret_p;
  logic [1:0]       ret_phase;
  logic [1:0][15:0] ret_need;
  logic [1:0][15:0] ret_end_min;
  logic [11:0]      root_base;
  logic             bist_done_w;
  logic             bist_fail_w;
  logic             bist_done_h;
  logic             bist_fail_h;

  pme_part_input u_input (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .in_valid(in_valid), .in_engine(in_engine), .in_data(in_data), .in_count(in_count), .in_first(in_first),
    .in_last(in_last), .in_continue(in_continue), .in_tag(in_tag), .beat_credit(beat_credit),
    .win_we(win_we), .win_waddr(win_waddr), .win_wdata(win_wdata), .win_wmask(win_wmask),
    .wr_pos(wr_pos), .ev_valid(ev_valid), .ev_first(ev_first), .ev_last(ev_last), .ev_continue(ev_continue),
    .ev_tag(ev_tag), .ev_start(ev_start), .ev_end(ev_end)
  );

  pme_stream_window u_window (
    .clk(clk), .rst(rst), .scan_en(1'b0), .bist_rst(rst), .bist_en(1'b0), .bist_start(1'b0),
    .bist_done(bist_done_w), .bist_fail(bist_fail_w),
    .win_we(win_we), .win_waddr(win_waddr), .win_wdata(win_wdata), .win_wmask(win_wmask),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_grant(rd_grant), .rd_valid(rd_valid), .rd_data(rd_data)
  );

  pme_head_engine #(.ENGINE(ENGINE)) u_head (
    .clk(clk), .rst(rst), .scan_en(1'b0), .bist_rst(rst), .bist_en(1'b0), .bist_start(1'b0),
    .bist_done(bist_done_h), .bist_fail(bist_fail_h),
    .wr_pos(wr_pos[ENGINE]), .ev_valid(ev_valid[ENGINE]), .ev_first(ev_first[ENGINE]), .ev_last(ev_last[ENGINE]),
    .ev_continue(ev_continue[ENGINE]), .ev_tag(ev_tag[ENGINE]), .ev_start(ev_start[ENGINE]), .ev_end(ev_end[ENGINE]),
    .rd_req(rd_req[ENGINE]), .rd_addr(rd_addr[ENGINE]), .rd_grant(rd_grant[ENGINE]), .rd_valid(rd_valid[ENGINE]),
    .rd_data(rd_data), .root_base(root_base),
    .push_valid(push_valid), .push_h(push_h), .push_limit(push_limit), .push_root(push_root),
    .flow_end(flow_end), .flow_end_pos(flow_end_pos), .head_pos(head_pos), .close_pos(close_pos),
    .close_pending(close_pending), .pool_full(pool_full), .pool_close_ok(pool_close_ok),
    .pool_all_waiting(pool_all_waiting), .pool_low_water(pool_low_water), .pool_count(pool_count), .cut(cut),
    .mrep_valid(mrep_valid), .mrep_pos(mrep_pos), .mrep_rule(mrep_rule), .mrep_ready(mrep_ready),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_ready(rec_ready),
    .byte_credit(byte_credit), .chunk_credit(chunk_credit),
    .tab_req(tab_req), .tab_we(tab_we), .tab_cm(tab_cm), .tab_addr(tab_addr), .tab_wdata(tab_wdata),
    .tab_ack(tab_ack), .tab_rdata(tab_rdata),
    .head_state(head_state), .open_chunks(open_chunks), .walks_cut(walks_cut)
  );

  pme_hit_queue #(.DEPTH(POOL_DEPTH)) u_pool (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .push_valid(push_valid), .push_h(push_h), .push_root(push_root), .push_limit(push_limit),
    .flow_end(flow_end), .flow_end_pos(flow_end_pos), .head_pos(head_pos), .wr_pos(wr_pos[ENGINE]),
    .close_pos(close_pos), .cut(cut), .full(pool_full), .count(pool_count), .low_water(pool_low_water),
    .close_ok(pool_close_ok), .all_waiting(pool_all_waiting), .runnable(runnable), .take(take),
    .take_idx(take_idx), .take_node(take_node), .take_p(take_p), .take_phase(take_phase), .take_limit(take_limit),
    .ret_valid(ret_valid), .ret_idx(ret_idx), .ret_free(ret_free), .ret_node(ret_node), .ret_p(ret_p),
    .ret_phase(ret_phase), .ret_need(ret_need), .ret_end_min(ret_end_min)
  );

  // other requesters of the window: head 0 as a competitor, the rest idle
  assign rd_req[0] = other_req;
  assign rd_addr[0] = 7'd3;
  logic             probe_req;
  logic [6:0]       probe_addr;

  assign rd_req[4:2] = '0;
  assign rd_addr[4:2] = '0;
  assign rd_req[5] = probe_req;
  assign rd_addr[5] = probe_addr;

  // reference tables and traffic
  logic [4:0]  class_map [256];
  logic [7:0]  table_entry [256][16];
  logic [7:0]  stream [65536];
  int          chunk_start [MAX_CHUNKS];
  int          chunk_length [MAX_CHUNKS];
  logic        chunk_cont [MAX_CHUNKS];
  logic [15:0] chunk_tag [MAX_CHUNKS];
  int          chunk_matches [MAX_CHUNKS];
  logic        chunk_ended [MAX_CHUNKS];
  int          chunk_total;
  int          sent_chunks;
  int          next_pos;

  int          errors;
  int          cycle;
  int          beat_credits;
  int          byte_credits;
  int          chunk_credits;
  int          send_gap;
  int          other_percent;
  int          ready_percent;
  logic        walkers_hold;
  logic        walkers_suspend;
  logic        suspend_after_cut;
  int          walker_delay;
  int          cut_chunk;
  int          cuts_seen;
  int          suspends_seen;
  int          stuck_run;
  logic        newest_ended;

  // expected hits, in step order
  logic [15:0] exp_h [$];
  logic [11:0] exp_root [$];
  int          pushes_seen;
  int          takes_seen;

  // step monitor
  int          issue_count;
  int          issue_first;
  int          issue_last;
  bit          measuring;

  function automatic int flow_end_of(input int pos);
    for (int c = 0; c < chunk_total; c++) begin
      if (!chunk_cont[c] && (chunk_start[c] + chunk_length[c] - 1 >= pos)) begin
        return chunk_start[c] + chunk_length[c] - 1;
      end
    end
    return -1;
  endfunction

  function automatic int chunk_of(input int pos);
    for (int c = 0; c < chunk_total; c++) begin
      if ((pos >= chunk_start[c]) && (pos < chunk_start[c] + chunk_length[c])) begin
        return c;
      end
    end
    return -1;
  endfunction

  // reference DFA over the bytes of one chunk
  logic [6:0] ref_state;
  logic       ref_first;

  task automatic reference_chunk(input int c);
    for (int pos = chunk_start[c]; pos < chunk_start[c] + chunk_length[c]; pos++) begin
      logic [4:0]  cls;
      logic [7:0]  entry;
      logic [11:0] root;
      cls = class_map[stream[pos[15:0]]];
      entry = table_entry[{(ref_first ? 7'd0 : ref_state), cls[4]}][cls[3:0]];
      ref_state = entry[6:0];
      ref_first = 1'b0;
      root = root_base + {5'd0, entry[6:0]};
      if (entry[7] && (root != 12'd0)) begin
        exp_h.push_back(pos[15:0]);
        exp_root.push_back(root);
      end
    end
    if (!chunk_cont[c]) begin
      ref_first = 1'b1;
    end
  endtask

  task automatic add_chunk(input int length, input logic cont, input int seed_base);
    int c;
    c = chunk_total;
    chunk_start[c] = next_pos;
    chunk_length[c] = length;
    chunk_cont[c] = cont;
    chunk_tag[c] = 16'(16'hc000 + c);
    chunk_matches[c] = 0;
    chunk_ended[c] = 1'b0;
    for (int i = 0; i < length; i++) begin
      stream[16'(next_pos + i)] = 8'($urandom(seed_base + i) % 256);
    end
    next_pos = next_pos + length;
    chunk_total = chunk_total + 1;
    reference_chunk(c);
  endtask

  task automatic add_text_chunk(input string text, input logic cont);
    int c;
    c = chunk_total;
    chunk_start[c] = next_pos;
    chunk_length[c] = text.len();
    chunk_cont[c] = cont;
    chunk_tag[c] = 16'(16'hc000 + c);
    chunk_matches[c] = 0;
    chunk_ended[c] = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      stream[16'(next_pos + i)] = text[i];
    end
    next_pos = next_pos + text.len();
    chunk_total = chunk_total + 1;
    reference_chunk(c);
  endtask

  // beats for engine 3, which has no head here: sent between engine 1 beats, then read back
  typedef struct {
    logic [127:0] data;
    int           count;
    logic         first;
    logic         last;
    logic [15:0]  tag;
  } side_beat_t;

  side_beat_t  side_beats [$];
  logic [7:0]  side_stream [256];
  int          side_length;
  int          side_events;
  int          side_chunk_start;
  int          side_starts [4];

  task automatic add_side_chunk(input int length, input logic [15:0] tag);
    side_starts[int'(tag[3:0]) - 1] = side_length;
    for (int offset = 0; offset < length; offset += 16) begin
      side_beat_t b;
      b.count = (length - offset > 16) ? 16 : length - offset;
      b.data = '0;
      for (int i = 0; i < b.count; i++) begin
        b.data[8 * i +: 8] = 8'($urandom);
        side_stream[side_length + offset + i] = b.data[8 * i +: 8];
      end
      b.first = offset == 0;
      b.last = offset + b.count == length;
      b.tag = tag;
      side_beats.push_back(b);
    end
    side_length += length;
  endtask

  task automatic send_side_beat();
    side_beat_t b;
    if (side_beats.size() == 0) begin
      return;
    end
    while (beat_credits == 0) begin
      @(negedge clk);
    end
    b = side_beats.pop_front();
    in_valid <= 1'b1;
    in_engine <= 2'd3;
    in_data <= b.data;
    in_count <= 5'(b.count);
    in_first <= b.first;
    in_last <= b.last;
    in_continue <= 1'b0;
    in_tag <= b.tag;
    beat_credits = beat_credits - 1;
    @(negedge clk);
    in_valid <= 1'b0;
  endtask

  // chunk events of engine 3 against the bytes sent
  always @(posedge clk) begin
    if (!rst && ev_valid[3]) begin
      if (ev_first[3]) begin
        side_chunk_start = int'(ev_start[3]);
      end
      if (ev_last[3]) begin
        side_events++;
        if ((int'(ev_end[3]) + 1 != int'(wr_pos[3])) || (ev_tag[3] != 16'(16'h3000 + side_events)) || ev_continue[3]) begin
          $error("engine 3 chunk end %0d tag %04x, write position %0d", ev_end[3], ev_tag[3], wr_pos[3]);
          errors++;
        end
        if (side_chunk_start != side_starts[side_events - 1]) begin
          $error("engine 3 chunk start %0d, expected %0d", side_chunk_start, side_starts[side_events - 1]);
          errors++;
        end
      end
    end
  end

  task automatic check_side_ring();
    logic [63:0] word;
    for (int w = 0; w < (side_length + 7) / 8; w++) begin
      @(negedge clk);
      probe_req <= 1'b1;
      probe_addr <= {2'd3, 5'(w)};
      @(negedge clk);
      while (!rd_valid[5]) begin
        @(negedge clk);
      end
      probe_req <= 1'b0;
      word = rd_data;
      for (int i = 0; i < 8; i++) begin
        if ((8 * w + i < side_length) && (word[8 * i +: 8] != side_stream[8 * w + i])) begin
          $error("engine 3 ring byte %0d read %02x, written %02x", 8 * w + i, word[8 * i +: 8], side_stream[8 * w + i]);
          errors++;
        end
      end
    end
    if (int'(wr_pos[3]) != side_length) begin
      $error("engine 3 write position %0d after %0d bytes", wr_pos[3], side_length);
      errors++;
    end
  endtask

  // sender, with the top's three credits
  task automatic send_chunk(input int c);
    int offset;
    offset = 0;
    while (offset < chunk_length[c]) begin
      int count;
      count = (chunk_length[c] - offset > 16) ? 16 : chunk_length[c] - offset;
      while (!((beat_credits > 0) && (byte_credits >= count) && ((offset != 0) || (chunk_credits > 0)))) begin
        @(negedge clk);
      end
      in_valid <= 1'b1;
      in_engine <= 2'(ENGINE);
      for (int i = 0; i < 16; i++) begin
        in_data[8 * i +: 8] <= (i < count) ? stream[16'(chunk_start[c] + offset + i)] : 8'hee;
      end
      in_count <= 5'(count);
      in_first <= offset == 0;
      in_last <= offset + count == chunk_length[c];
      in_continue <= chunk_cont[c];
      in_tag <= chunk_tag[c];
      beat_credits = beat_credits - 1;
      byte_credits = byte_credits - count;
      if (offset == 0) begin
        chunk_credits = chunk_credits - 1;
      end
      offset = offset + count;
      @(negedge clk);
      in_valid <= 1'b0;
      send_side_beat();
      for (int g = 0; g < send_gap; g++) begin
        @(negedge clk);
      end
    end
    sent_chunks = sent_chunks + 1;
  endtask

  // credits back
  always @(negedge clk) begin
    if (!rst) begin
      beat_credits = beat_credits + int'(beat_credit);
      byte_credits = byte_credits + int'(byte_credit);
      chunk_credits = chunk_credits + int'(chunk_credit);
    end
  end

  // competing window reads and record back-pressure
  always @(negedge clk) begin
    other_req <= ($urandom % 100) < other_percent;
    rec_ready <= ($urandom % 100) < ready_percent;
  end

  // step monitor: every TT read by the head
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (verbose && measuring && (issue_count > 0) && !u_head.c_issue && (u_head.fetch_pos_q != wr_pos[ENGINE])) begin
      $display("gap at %0d: fetch %0d wr %0d cur %0d next %0d c_valid %b pb %0d full %b tab %b rdreq %b grant %b", cycle,
               u_head.fetch_pos_q, wr_pos[ENGINE], u_head.cur_count, u_head.next_count, u_head.c_valid_q,
               u_head.pb_count_q, pool_full, tab_req, rd_req, rd_grant);
    end
    if (measuring && u_head.c_issue && (measure_skip > 0)) begin
      measure_skip--;
    end else if (measuring && u_head.c_issue) begin
      if (issue_count == 0) begin
        issue_first = cycle;
      end
      issue_count = issue_count + 1;
      issue_last = cycle;
    end
  end

  // pushes in step order
  always @(negedge clk) begin
    if (!rst && push_valid) begin
      int flow_last;
      if (exp_h.size() == 0) begin
        $error("push h=%0d with no expected hit", push_h);
        errors++;
      end else begin
        logic [15:0] h;
        logic [11:0] root;
        h = exp_h.pop_front();
        root = exp_root.pop_front();
        flow_last = flow_end_of(int'(h));
        if ((push_h != h) || (push_root != root)) begin
          $error("push h=%0d root=%03x, expected h=%0d root=%03x", push_h, push_root, h, root);
          errors++;
        end
        if ((push_limit != 16'(h + 240)) && ((flow_last < 0) || (push_limit != 16'(flow_last)) || (flow_last > int'(h) + 240))) begin
          $error("push h=%0d limit=%0d, flow end %0d", push_h, push_limit, flow_last);
          errors++;
        end
      end
      pushes_seen++;
    end
  end

  // two walkers: take, wait, report one match, free
  logic [1:0]  report_taken;

  always @(posedge clk) begin
    report_taken <= mrep_valid & mrep_ready;
  end

  int          walker_state [2];
  int          walker_wait [2];
  logic [3:0]  walker_idx [2];
  logic [15:0] walker_m [2];
  logic [11:0] walker_node [2];
  logic        parked [16];

  always @(negedge clk) begin
    if (rst) begin
      take <= 1'b0;
      ret_valid <= '0;
      mrep_valid <= '0;
      walker_state[0] = 0;
      walker_state[1] = 0;
      for (int i = 0; i < 16; i++) begin
        parked[i] = 1'b0;
      end
    end else begin
      logic       taken;
      logic [1:0] accepted;
      accepted = report_taken;
      taken = take;
      ret_valid <= '0;
      for (int w = 0; w < 2; w++) begin
        case (walker_state[w])
          1: begin
            if (walker_wait[w] > 0) begin
              walker_wait[w]--;
            end else if ($signed(wr_pos[ENGINE] - walker_m[w]) > 0) begin
              walker_state[w] = 2;
              mrep_valid[w] <= 1'b1;
              mrep_pos[w] <= walker_m[w];
              mrep_rule[w] <= walker_m[w] ^ 16'h5a5a;
            end
          end
          2: begin
            if (accepted[w]) begin
              mrep_valid[w] <= 1'b0;
              walker_state[w] = 3;
            end
          end
          3: begin
            ret_valid[w] <= 1'b1;
            ret_idx[w] <= walker_idx[w];
            ret_free[w] <= 1'b1;
            walker_state[w] = 0;
          end
          4: begin
            if (walker_wait[w] > 0) begin
              walker_wait[w]--;
            end else begin
              ret_valid[w] <= 1'b1;
              ret_idx[w] <= walker_idx[w];
              ret_free[w] <= 1'b0;
              ret_node[w] <= walker_node[w];
              ret_p[w] <= walker_m[w];
              ret_phase[w] <= 1'b0;
              ret_need[w] <= wr_pos[ENGINE] + 16'd100;
              ret_end_min[w] <= wr_pos[ENGINE] + 16'd100;
              walker_state[w] = 0;
              parked[walker_idx[w]] = 1'b1;
              suspends_seen++;
            end
          end
          default: begin
          end
        endcase
      end
      take <= 1'b0;
      if (cut) begin
        for (int i = 0; i < 16; i++) begin
          parked[i] = 1'b0;
        end
      end
      if (!taken && runnable && !walkers_hold && ((walker_state[0] == 0) || (walker_state[1] == 0))) begin
        int w;
        int flow_last;
        int m;
        w = (walker_state[0] == 0) ? 0 : 1;
        take <= 1'b1;
        walker_idx[w] = take_idx;
        walker_node[w] = take_node;
        walker_state[w] = walkers_suspend ? 4 : 1;
        walker_wait[w] = int'($urandom % walker_delay);
        flow_last = flow_end_of(int'(take_p) - 1);
        m = int'(take_p) - 1 + int'(take_p[1:0]);
        if ((flow_last >= 0) && (m > flow_last)) begin
          m = flow_last;
        end
        walker_m[w] = walkers_suspend ? take_p : 16'(m);
        if (parked[take_idx] && !walkers_suspend) begin
          // a parked walk waits beyond its limit once the flow ends: it ends without a match
          walker_state[w] = 3;
        end else if (!walkers_suspend) begin
          chunk_matches[chunk_of(m)]++;
        end
        parked[take_idx] = 1'b0;
        if ((flow_last >= 0) && (take_limit != 16'(flow_last)) && (take_limit != 16'(take_p + 239))) begin
          $error("take p=%0d limit=%0d, flow end %0d", take_p, take_limit, flow_last);
          errors++;
        end
        if (take_phase != 1'b0) begin
          $error("take of a new entry in branch phase");
          errors++;
        end
        takes_seen++;
      end
    end
  end

  // records: matches of a chunk before its end record, end records in order
  int next_end;

  always @(posedge clk) begin
    if (!rst && rec_valid && rec_ready) begin
      if (rec_data[59:58] != 2'(ENGINE) || rec_data[62:60] != 3'd0) begin
        $error("record %016x has a wrong engine field", rec_data);
        errors++;
      end
      if (rec_data[63]) begin
        int c;
        c = next_end;
        next_end++;
        if ((rec_data[57:42] != chunk_tag[c]) || (rec_data[41:26] != 16'(chunk_length[c])) || (rec_data[25:10] != 16'(chunk_matches[c]))
            || (rec_data[9] != (c == cut_chunk))) begin
          $error("end record %016x, expected tag %04x length %0d matches %0d", rec_data, chunk_tag[c], chunk_length[c], chunk_matches[c]);
          errors++;
        end
        chunk_matches[c] = -1000;
        chunk_ended[c] = 1'b1;
      end else begin
        int m;
        int c;
        c = -1;
        for (int i = 0; i < chunk_total; i++) begin
          if (chunk_tag[i] == rec_data[57:42]) begin
            c = i;
          end
        end
        m = (c >= 0) ? chunk_start[c] + int'(rec_data[41:26]) : -1;
        if ((c < 0) || chunk_ended[c] || (16'(m ^ 16'h5a5a) != rec_data[25:10]) || (chunk_of(m) != c)) begin
          $error("match record %016x does not fit (chunk %0d)", rec_data, c);
          errors++;
        end
      end
    end
  end

  // cut: every walk freed; the walks here all wait beyond the chunk ends, so the oldest open chunk
  // is the one holding the hit that waits for the pool (shown on push_h)
  always @(posedge clk) begin
    if (!rst && cut) begin
      cuts_seen++;
      cut_chunk = chunk_of(int'(push_h));
      $display("cut at head %0d with a hit at %0d waiting, chunk %0d, %0d walks, %0d open chunks, stuck %0d cycles",
               head_pos, push_h, cut_chunk, pool_count, open_chunks, stuck_run);
      if (!walkers_suspend || (pool_count != 5'(POOL_DEPTH)) || !pool_full) begin
        $error("cut while walks could still run");
        errors++;
      end
      if ((open_chunks != 3'd4) && (stuck_run != 4096)) begin
        $error("cut with %0d open chunks after %0d stuck cycles, expected 4096", open_chunks, stuck_run);
        errors++;
      end
      walkers_suspend = suspend_after_cut;
    end
  end

  // stuck cycles in a row: full pool, a hit waiting, every walk waiting, newest chunk ended, no chunk event
  always @(negedge clk) begin
    if (rst) begin
      newest_ended = 1'b0;
      stuck_run = 0;
    end else begin
      if (pool_full && (u_head.pb_count_q != 2'd0) && pool_all_waiting && newest_ended && !ev_valid[ENGINE]) begin
        stuck_run++;
      end else begin
        stuck_run = 0;
      end
      if (ev_valid[ENGINE]) begin
        newest_ended = ev_last[ENGINE];
      end
    end
  end

  // table access through the engine's port
  task automatic table_access(input logic we, input logic cm, input logic [7:0] addr, input logic [127:0] wdata,
                              output logic [127:0] rdata);
    @(negedge clk);
    tab_req <= 1'b1;
    tab_we <= we;
    tab_cm <= cm;
    tab_addr <= addr;
    tab_wdata <= wdata;
    @(negedge clk);
    tab_req <= 1'b0;
    while (!tab_ack) begin
      @(negedge clk);
    end
    rdata = tab_rdata;
  endtask

  task automatic load_tables();
    logic [127:0] unused;
    for (int a = 0; a < 64; a++) begin
      logic [127:0] word;
      word = '0;
      for (int i = 0; i < 4; i++) begin
        word[5 * i +: 5] = class_map[4 * a + i];
      end
      word[20] = a[0];
      table_access(1'b1, 1'b1, 8'(a), word, unused);
    end
    for (int r = 0; r < 256; r++) begin
      logic [127:0] row;
      for (int i = 0; i < 16; i++) begin
        row[8 * i +: 8] = table_entry[r][i];
      end
      table_access(1'b1, 1'b0, 8'(r), row, unused);
    end
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while (((next_end < chunk_total) || (exp_h.size() != 0)) && (n < limit)) begin
      @(negedge clk);
      n++;
    end
    if (n >= limit) begin
      $error("not idle after %0d cycles: %0d of %0d end records, %0d hits left", limit, next_end, chunk_total, exp_h.size());
      $display("  wr %0d head %0d fetch %0d slots v%b f%b k%b fin %0d old %0d close_pos %0d pending %b ok %b pool %0d runnable %b attr %b rec %b",
               wr_pos[ENGINE], head_pos, u_head.fetch_pos_q, u_head.s_valid_q, u_head.s_fin_q, u_head.s_end_known_q,
               u_head.fin_ptr_q, u_head.old_ptr_q, close_pos, close_pending, pool_close_ok, pool_count, runnable,
               u_head.attr_valid_q, rec_valid);
      for (int i = 0; i < POOL_DEPTH; i++) begin
        $display("  entry %0d v%b b%b p %0d need %0d end_min %0d limit %0d", i, u_pool.valid_q[i], u_pool.busy_q[i],
                 u_pool.p_q[i], u_pool.need_q[i], u_pool.end_min_q[i], u_pool.limit_q[i]);
      end
      errors++;
    end
  endtask

  // the count starts after the first skip bytes, once the head runs from a backlog
  int          measure_skip;
  bit          verbose = $test$plusargs("verbose");

  task automatic start_measure(input int skip);
    issue_count = 0;
    measure_skip = skip;
    measuring = 1'b1;
  endtask

  task automatic check_rate(input string name, input int expected_gaps);
    int span;
    measuring = 1'b0;
    span = issue_last - issue_first + 1;
    $display("%s: %0d bytes stepped in %0d cycles", name, issue_count, span);
    if (span - issue_count != expected_gaps) begin
      $error("%s: %0d idle cycles inside the run, expected %0d", name, span - issue_count, expected_gaps);
      errors++;
    end
  endtask

  initial begin
    logic [127:0] rdata;
    int           base;
    int           accesses;
    errors = 0;
    cycle = 0;
    in_valid = 1'b0;
    tab_req = 1'b0;
    tab_we = 1'b0;
    tab_cm = 1'b0;
    tab_addr = '0;
    tab_wdata = '0;
    mrep_pos = '0;
    mrep_rule = '0;
    ret_idx = '0;
    ret_free = '0;
    other_percent = 0;
    ready_percent = 100;
    walkers_hold = 1'b0;
    walkers_suspend = 1'b0;
    suspend_after_cut = 1'b0;
    suspends_seen = 0;
    walker_delay = 6;
    cut_chunk = -1;
    cuts_seen = 0;
    ret_node = '0;
    ret_p = '0;
    ret_phase = '0;
    ret_need = '0;
    ret_end_min = '0;
    send_gap = 0;
    probe_req = 1'b0;
    probe_addr = '0;
    side_length = 0;
    side_events = 0;
    beat_credits = 4;
    byte_credits = 256;
    chunk_credits = 4;
    chunk_total = 0;
    sent_chunks = 0;
    next_pos = 0;
    next_end = 0;
    pushes_seen = 0;
    takes_seen = 0;
    measuring = 1'b0;
    ref_first = 1'b1;
    ref_state = '0;
    root_base = 12'hff0;

    for (int b = 0; b < 256; b++) begin
      class_map[b] = 5'($urandom(b * 7 + 1) % 32);
    end
    for (int r = 0; r < 256; r++) begin
      for (int i = 0; i < 16; i++) begin
        logic [7:0] e;
        e[6:0] = 7'($urandom(r * 16 + i + 5000) % 128);
        e[7] = ($urandom(r * 16 + i + 9000) % 24) == 0;
        table_entry[r][i] = e;
      end
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    load_tables();

    // table read-back
    for (int k = 0; k < 8; k++) begin
      logic [7:0] r;
      r = 8'($urandom % 256);
      table_access(1'b0, 1'b0, r, '0, rdata);
      for (int i = 0; i < 16; i++) begin
        if (rdata[8 * i +: 8] != table_entry[r][i]) begin
          $error("TT row %0d entry %0d read %02x", r, i, rdata[8 * i +: 8]);
          errors++;
        end
      end
      table_access(1'b0, 1'b1, {2'b00, r[5:0]}, '0, rdata);
      for (int i = 0; i < 4; i++) begin
        if (rdata[5 * i +: 5] != class_map[4 * r[5:0] + i]) begin
          $error("class map word %0d field %0d read %0d", r[5:0], i, rdata[5 * i +: 5]);
          errors++;
        end
      end
      if (rdata[20] != r[0] || rdata[127:21] != '0) begin
        $error("class map word %0d upper bits read %x", r[5:0], rdata[127:20]);
        errors++;
      end
    end

    $display("phase 1 at %0d", cycle);
    // 1: a backlog of three chunks over two flows, one byte a cycle across words and chunks;
    //    engine 3 beats of every alignment go in between
    add_side_chunk(5, 16'h3001);
    add_side_chunk(27, 16'h3002);
    add_side_chunk(61, 16'h3003);
    add_side_chunk(100, 16'h3004);
    base = chunk_total;
    add_chunk(403, 1'b1, 100);
    add_chunk(97, 1'b0, 200);
    add_chunk(251, 1'b0, 300);
    start_measure(0);
    fork
      for (int c = base; c < chunk_total; c++) begin
        send_chunk(c);
      end
    join
    wait_idle(4000);
    check_rate("backlog", 0);
    check_side_ring();
    if (side_events != 4) begin
      $error("engine 3: %0d chunk events, expected 4", side_events);
      errors++;
    end

    $display("phase 2 at %0d", cycle);
    // 2: the same with a competing head on the window port at 75 percent and record back-pressure;
    //    the first bytes are left out, since the restart from an empty ring competes for two word reads
    other_percent = 75;
    ready_percent = 60;
    base = chunk_total;
    add_chunk(333, 1'b1, 400);
    add_chunk(170, 1'b1, 500);
    add_chunk(5, 1'b0, 600);
    start_measure(16);
    for (int c = base; c < chunk_total; c++) begin
      send_chunk(c);
    end
    wait_idle(4000);
    check_rate("competing reads", 0);
    other_percent = 0;
    ready_percent = 100;

    $display("phase 3 at %0d", cycle);
    // 3: table reads while stepping cost one cycle each
    base = chunk_total;
    add_chunk(600, 1'b0, 700);
    start_measure(16);
    accesses = 0;
    fork
      send_chunk(base);
      begin
        repeat (120) @(negedge clk);
        for (int k = 0; k < 10; k++) begin
          table_access(1'b0, k[0], 8'(k * 9), '0, rdata);
          accesses++;
          repeat (13) @(negedge clk);
        end
      end
    join
    wait_idle(4000);
    check_rate("table reads", accesses);

    $display("phase 4 at %0d", cycle);
    // 4: the walkers stop, the pool fills, the head waits with a hit; it resumes as the pool frees
    begin
      int full_cycle;
      int resume_cycle;
      base = chunk_total;
      add_chunk(700, 1'b0, 800);
      walkers_hold = 1'b1;
      fork
        send_chunk(base);
        begin
          while (!pool_full || (u_head.pb_count_q == 2'd0)) begin
            @(negedge clk);
          end
          repeat (3) @(negedge clk);
          for (int k = 0; k < 30; k++) begin
            if (u_head.c_issue || !pool_full) begin
              $error("pool full with a hit waiting: head still stepping");
              errors++;
            end
            @(negedge clk);
          end
          walkers_hold = 1'b0;
          while (pool_full) begin
            @(negedge clk);
          end
          full_cycle = cycle;
          while (!u_head.c_issue) begin
            @(negedge clk);
          end
          resume_cycle = cycle;
          $display("pool full: stepping resumed %0d cycles after the pool had room", resume_cycle - full_cycle);
          if (resume_cycle - full_cycle > 2) begin
            $error("resume after a full pool took %0d cycles", resume_cycle - full_cycle);
            errors++;
          end
        end
      join
      wait_idle(6000);
    end

    $display("phase 5 at %0d", cycle);
    // 5: slow beats, the head waits for bytes; the first new byte is read from the table 3 cycles after
    //    its write position is seen (word read, then class map, then table)
    begin
      int worst;
      base = chunk_total;
      add_chunk(160, 1'b0, 900);
      send_gap = 40;
      worst = 0;
      fork
        send_chunk(base);
        begin
          for (int k = 0; k < 10; k++) begin
            logic [15:0] seen;
            int          start;
            seen = wr_pos[ENGINE];
            while (wr_pos[ENGINE] == seen) begin
              @(negedge clk);
            end
            start = cycle;
            while (!u_head.c_issue) begin
              @(negedge clk);
            end
            if (cycle - start > worst) begin
              worst = cycle - start;
            end
          end
        end
      join
      send_gap = 0;
      wait_idle(4000);
      $display("slow beats: first new byte read from the table %0d cycles after its write position", worst);
      if (worst > 3) begin
        $error("resume after missing bytes took %0d cycles", worst);
        errors++;
      end
    end

    $display("phase 6 at %0d", cycle);
    // 6: one-byte chunks, continued and not
    base = chunk_total;
    for (int k = 0; k < 12; k++) begin
      add_chunk(1 + (k % 3), k[0] && (k != 11), 1000 + 10 * k);
    end
    for (int c = base; c < chunk_total; c++) begin
      send_chunk(c);
    end
    wait_idle(4000);

    $display("phase 7 at %0d", cycle);
    // 7: every table entry a hit and slow walkers: the pool fills and frees with hits in every byte
    for (int r = 0; r < 256; r++) begin
      logic [127:0] row;
      for (int i = 0; i < 16; i++) begin
        table_entry[r][i] = {1'b1, 7'((r * 5 + i * 3) % 128)};
        row[8 * i +: 8] = table_entry[r][i];
      end
      table_access(1'b1, 1'b0, 8'(r), row, rdata);
    end
    walker_delay = 12;
    base = chunk_total;
    add_chunk(300, 1'b1, 1200);
    for (int k = 0; k < 12; k++) begin
      add_chunk(20 + 7 * k, 1'b1, 1220 + 10 * k);
    end
    add_chunk(45, 1'b0, 1300);
    for (int c = base; c < chunk_total; c++) begin
      send_chunk(c);
    end
    wait_idle(8000);
    walker_delay = 6;

    $display("phase 8 at %0d", cycle);
    // 8: walks suspend on bytes far ahead, chunks of two bytes fill the four slots: the cut rule frees the pool
    walkers_suspend = 1'b1;
    base = chunk_total;
    for (int k = 0; k < 10; k++) begin
      add_chunk(2, k != 9, 1400 + 10 * k);
    end
    for (int c = base; c < chunk_total; c++) begin
      send_chunk(c);
    end
    wait_idle(4000);
    if (cuts_seen != 1 || walks_cut != 16'(POOL_DEPTH)) begin
      $error("cuts %0d, WALKS_CUT %0d, expected 1 and %0d", cuts_seen, walks_cut, POOL_DEPTH);
      errors++;
    end

    // 9: the same with records held back: chunks that wait only for their end records free
    //    their slots later, so there is no cut until the records flow again
    $display("phase 9 at %0d", cycle);
    walkers_suspend = 1'b1;
    ready_percent = 0;
    base = chunk_total;
    for (int k = 0; k < 10; k++) begin
      add_chunk(2, k != 9, 1500 + 10 * k);
    end
    fork
      for (int c = base; c < chunk_total; c++) begin
        send_chunk(c);
      end
      begin
        while (!(pool_full && (u_head.pb_count_q != 2'd0) && (open_chunks == 3'd4))) begin
          @(negedge clk);
        end
        repeat (300) @(negedge clk);
        if (cuts_seen != 1) begin
          $error("cut while records were held back");
          errors++;
        end
        ready_percent = 100;
      end
    join
    wait_idle(4000);
    if (cuts_seen != 2 || walks_cut != 16'(2 * POOL_DEPTH)) begin
      $error("cuts %0d, WALKS_CUT %0d, expected 2 and %0d", cuts_seen, walks_cut, 2 * POOL_DEPTH);
      errors++;
    end

    // 10: a head hit on every "Z" only, and walks that wait for bytes beyond the chunk
    $display("phase 10 at %0d", cycle);
    for (int a = 0; a < 64; a++) begin
      logic [127:0] word;
      word = '0;
      for (int i = 0; i < 4; i++) begin
        class_map[4 * a + i] = (4 * a + i == 90) ? 5'd1 : 5'd0;
        word[5 * i +: 5] = class_map[4 * a + i];
      end
      table_access(1'b1, 1'b1, 8'(a), word, rdata);
    end
    for (int r = 0; r < 256; r++) begin
      logic [127:0] row;
      for (int i = 0; i < 16; i++) begin
        table_entry[r][i] = (i == 1) ? 8'h81 : 8'h00;
        row[8 * i +: 8] = table_entry[r][i];
      end
      table_access(1'b1, 1'b0, 8'(r), row, rdata);
    end

    // 10a: the flow goes on 300 cycles after the pool is stuck: no cut
    begin
      int cuts_before;
      int cut_walks_before;
      cuts_before = cuts_seen;
      cut_walks_before = int'(walks_cut);
      walkers_suspend = 1'b1;
      suspend_after_cut = 1'b0;
      base = chunk_total;
      add_text_chunk("fillerbyteZzZzZzZzZzZzZzZzZzZzZzZz", 1'b1);
      add_text_chunk("end", 1'b0);
      send_chunk(base);
      while (!(pool_full && (u_head.pb_count_q != 2'd0) && pool_all_waiting)) begin
        @(negedge clk);
      end
      repeat (300) @(negedge clk);
      walkers_suspend = 1'b0;
      send_chunk(base + 1);
      wait_idle(4000);
      if ((cuts_seen != cuts_before) || (int'(walks_cut) != cut_walks_before)) begin
        $error("flow that went on was cut: cuts %0d, WALKS_CUT %0d", cuts_seen - cuts_before, walks_cut);
        errors++;
      end
    end

    // 10b: the same chunk, and the flow does not go on. the chunk's end record comes with the cut bit once
    //      the pool has been stuck for 4,096 cycles; the walks after a cut wait as well, so the pool can
    //      fill and be cut again
    $display("phase 10b at %0d", cycle);
    begin
      int cuts_before;
      int cut_walks_before;
      int sent_cycle;
      int expected_cuts;
      cuts_before = cuts_seen;
      cut_walks_before = int'(walks_cut);
      walkers_suspend = 1'b1;
      suspend_after_cut = 1'b1;
      base = chunk_total;
      add_text_chunk("fillerbyteZzZzZzZzZzZzZzZzZzZzZzZz", 1'b1);
      send_chunk(base);
      sent_cycle = cycle;
      expected_cuts = (12 - 1) / POOL_DEPTH;
      while ((next_end <= base) && (cycle - sent_cycle < expected_cuts * 4096 + 1000)) begin
        @(negedge clk);
      end
      $display("continued chunk with every walk waiting: %0d cycles after the last beat, %0d end records, %0d cuts",
               cycle - sent_cycle, next_end - base, cuts_seen - cuts_before);
      if (next_end <= base) begin
        $error("no end record %0d cycles after a continued chunk whose walks all wait (ENGINE_STATUS %04x)",
               cycle - sent_cycle, {1'b0, open_chunks, pool_count[3:0], 1'b0, head_state});
        errors++;
      end else if ((cut_chunk != base) || (cuts_seen - cuts_before != expected_cuts)
                   || (int'(walks_cut) - cut_walks_before != expected_cuts * POOL_DEPTH)) begin
        $error("cuts %0d of chunk %0d, WALKS_CUT up by %0d, expected %0d cuts of chunk %0d and %0d walks",
               cuts_seen - cuts_before, cut_chunk, int'(walks_cut) - cut_walks_before, expected_cuts, base,
               expected_cuts * POOL_DEPTH);
        errors++;
      end

      // end the flow; the walks left in the pool finish at its last byte
      walkers_suspend = 1'b0;
      suspend_after_cut = 1'b0;
      base = chunk_total;
      add_text_chunk("end", 1'b0);
      send_chunk(base);
      wait_idle(4000);
    end

    // 10c: a hit on the last byte of a continued chunk, and no further traffic. the walk is started with its
    //      first byte absent, so that it can no longer end in the chunk, and the end record comes at once
    $display("phase 10c at %0d", cycle);
    begin
      int sent_cycle;
      walkers_suspend = 1'b1;
      base = chunk_total;
      add_text_chunk("fillerbyteZ", 1'b1);
      send_chunk(base);
      sent_cycle = cycle;
      while ((next_end <= base) && (cycle - sent_cycle < 1000)) begin
        @(negedge clk);
      end
      $display("hit on the last byte of a continued chunk: %0d cycles after the last beat, %0d end records",
               cycle - sent_cycle, next_end - base);
      if (next_end <= base) begin
        $error("no end record %0d cycles after a continued chunk with a hit on its last byte (ENGINE_STATUS %04x)",
               cycle - sent_cycle, {1'b0, open_chunks, pool_count[3:0], 1'b0, head_state});
        errors++;
      end
      walkers_suspend = 1'b0;
      base = chunk_total;
      add_text_chunk("end", 1'b0);
      send_chunk(base);
      wait_idle(4000);
    end

    repeat (20) @(negedge clk);
    $display("hits pushed %0d, walks taken %0d, chunks %0d, end records %0d", pushes_seen, takes_seen, chunk_total, next_end);
    if (pushes_seen < 40 || takes_seen != pushes_seen + suspends_seen - int'(walks_cut)) begin
      $error("too few hits (%0d), or takes (%0d) other than hits and resumed walks (%0d suspended, %0d cut)",
             pushes_seen, takes_seen, suspends_seen, walks_cut);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS pme_head_engine");
    end else begin
      $display("UNIT FAIL pme_head_engine: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("UNIT FAIL pme_head_engine: watchdog");
    $finish;
  end

endmodule
