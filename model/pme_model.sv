package pme_model_pkg;

  localparam int ENGINES = 16;
  localparam int NODES = 4096;
  localparam int WALK_SPAN = 240;
  localparam int HIT_QUEUE_DEPTH = 4;

  // revision 2 (release 1.1)
  localparam logic [31:0] ID_VALUE = 32'h504d_4502;
  localparam logic [31:0] IDCODE_VALUE = 32'h2504_d001;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    int m;
    int h;
    int rule;
  } match_t;

  class pme_chunk;
    int engine;
    int serial;
    int epoch;
    int tag;
    int start;
    int count;
    bit cont;
    match_t expected[$];
    match_t outstanding[$];
    int received;
    bit ended;
    bit abandoned;
    bit cut;

    // a continued chunk at whose end the engine can be stuck, and the hits of the walks that then wait
    bit cut_possible;
    bit waiting[int];

    // -1 when either is allowed
    int expect_cut = -1;

    // cycles at the ports, kept by the bench
    longint unsigned last_cycle;
    longint unsigned end_cycle;
  endclass

  class pme_walk;
    int h;
    int node;
    int p;
    bit branch_phase;
    int limit;
    int visit_start;
    int still_visits;
  endclass

  class pme_model;

    // tables as loaded through the register port
    bit [20:0] class_word[ENGINES][64];
    bit class_known[ENGINES][64];
    bit [127:0] table_row[ENGINES][256];
    bit table_known[ENGINES][256];
    bit [11:0] root_base[ENGINES];
    bit root_known[ENGINES];
    bit [255:0] bank_row[8][256];
    bit bank_known[8][256];
    bit [31:0] table_stage[4][3];
    bit [31:0] bank_stage[7];

    // top registers
    bit [31:0] scratch;
    bit scratch_known;
    bit tables_invalid;
    bit invalid_known;
    bit bist_done;
    bit bist_fail;

    // flow state per engine, positions count from the last core reset
    byte unsigned stream[ENGINES][$];
    bit [6:0] head_state[ENGINES];
    pme_walk walks[ENGINES][$];
    pme_chunk chunks[ENGINES][$];
    int oldest[ENGINES];
    int epoch;

    // chunks flagged cut since the last core reset or WALKS_CUT write; a write that meets open chunks may come before
    // or after a cut in flight, so the count is then not exact until the next reset or idle write
    int cut_chunks[ENGINES];
    int cut_clears[ENGINES];
    bit cut_exact[ENGINES];
    int last_hit[ENGINES];
    pme_chunk last_ended;

    // faults in the model's own input (unloaded rows, link loops)
    string faults[$];
    int matches_total;
    int matches_across;
    int cut_total;
    int pending_peak;

    function new();
      foreach (class_known[e, a]) class_known[e][a] = 0;
      foreach (table_known[e, r]) table_known[e][r] = 0;
      foreach (bank_known[k, r]) bank_known[k][r] = 0;
      foreach (root_known[e]) root_known[e] = 0;
      scratch_known = 0;
      invalid_known = 0;
      bist_done = 0;
      bist_fail = 0;
      epoch = 0;
      matches_total = 0;
      matches_across = 0;
      cut_total = 0;
      pending_peak = 0;
      for (int e = 0; e < ENGINES; e++) begin
        head_state[e] = 0;
        oldest[e] = 0;
        cut_chunks[e] = 0;
        cut_clears[e] = 0;
        cut_exact[e] = 1;
        last_hit[e] = -1;
      end
    endfunction

    // register writes

    function void engine_write(int engine, int offset, bit [31:0] data);
      int part;
      int row;
      int word;
      part = engine / 4;
      if (offset < 'h400) begin
        row = offset / 4;
        word = offset % 4;
        if (word < 3) begin
          table_stage[part][word] = data;
          if (tables_invalid) invalid_known = 0;
        end else begin
          table_row[engine][row] = {data, table_stage[part][2], table_stage[part][1], table_stage[part][0]};
          table_known[engine][row] = 1;
          tables_invalid = 0;
          invalid_known = 1;
        end
      end else if (offset < 'h440) begin
        class_word[engine][offset - 'h400] = data[20:0];
        class_known[engine][offset - 'h400] = 1;
        tables_invalid = 0;
        invalid_known = 1;
      end else if (offset == 'h440) begin
        root_base[engine] = data[11:0];
        root_known[engine] = 1;
      end else if (offset == 'h443) begin
        cut_clear(engine);
      end
    endfunction

    // a write of any value clears WALKS_CUT
    function void cut_clear(int engine);
      cut_exact[engine] = open_chunks(engine) == 0;
      cut_chunks[engine] = 0;
      cut_clears[engine]++;
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data);
      int bank;
      int row;
      int word;
      if (addr < 'h100) begin
        if (addr == 'h2) begin
          scratch = data;
          scratch_known = 1;
        end
      end else if (addr >= 'h800 && addr < 'h1000) begin
        for (int e = 0; e < ENGINES; e++) engine_write(e, addr - 'h800, data);
      end else if (addr >= 'h4000 && addr < 'h8000) begin
        word = (addr - 'h4000) % 8;
        row = ((addr - 'h4000) / 8) % 256;
        bank = (addr - 'h4000) / 2048;
        if (word < 7) begin
          bank_stage[word] = data;
          if (tables_invalid) invalid_known = 0;
        end else begin
          bank_row[bank][row] = {data, bank_stage[6], bank_stage[5], bank_stage[4], bank_stage[3],
                                 bank_stage[2], bank_stage[1], bank_stage[0]};
          bank_known[bank][row] = 1;
          tables_invalid = 0;
          invalid_known = 1;
        end
      end else if (addr >= 'h8000) begin
        engine_write((addr - 'h8000) / 'h800, addr % 'h800, data);
      end
    endfunction

    // expected read data; known is 0 where the specification leaves the value to the state of the engines
    function bit [31:0] engine_read(int engine, int offset, output bit known);
      known = 1;
      if (offset < 'h400) begin
        known = table_known[engine][offset / 4];
        return table_row[engine][offset / 4][32 * (offset % 4) +: 32];
      end
      if (offset < 'h440) begin
        known = class_known[engine][offset - 'h400];
        return {11'd0, class_word[engine][offset - 'h400]};
      end
      if (offset == 'h440) begin
        known = root_known[engine];
        return {20'd0, root_base[engine]};
      end
      if (offset >= 'h441 && offset <= 'h443) begin
        known = 0;
        return 0;
      end
      return 0;
    endfunction

    function bit [31:0] reg_read(bit [15:0] addr, output bit known);
      known = 1;
      if (addr < 'h100) begin
        case (addr)
          'h0: return ID_VALUE;
          'h1: begin
            known = invalid_known;
            return {29'd0, bist_fail, bist_done, tables_invalid};
          end
          'h2: begin
            known = scratch_known;
            return scratch;
          end
          default: return 0;
        endcase
      end
      if (addr >= 'h800 && addr < 'h1000) return engine_read(0, addr - 'h800, known);
      if (addr >= 'h4000 && addr < 'h8000) begin
        known = bank_known[(addr - 'h4000) / 2048][((addr - 'h4000) / 8) % 256];
        return bank_row[(addr - 'h4000) / 2048][((addr - 'h4000) / 8) % 256][32 * ((addr - 'h4000) % 8) +: 32];
      end
      if (addr >= 'h8000) return engine_read((addr - 'h8000) / 'h800, addr % 'h800, known);
      return 0;
    endfunction

    // events outside the register port

    function void core_reset();
      epoch++;
      for (int e = 0; e < ENGINES; e++) begin
        foreach (chunks[e][i]) begin
          if (!chunks[e][i].ended) chunks[e][i].abandoned = 1;
        end
        oldest[e] = chunks[e].size();
        stream[e].delete();
        walks[e].delete();
        head_state[e] = 0;
        cut_chunks[e] = 0;
        cut_exact[e] = 1;
        last_hit[e] = -1;
      end
      scratch = 0;
      scratch_known = 1;
      bist_done = 0;
      bist_fail = 0;
    endfunction

    function void bist_run(bit fail);
      core_reset();
      tables_invalid = 1;
      invalid_known = 1;
      bist_done = 1;
      bist_fail = fail;
      foreach (class_known[e, a]) class_known[e][a] = 0;
      foreach (table_known[e, r]) table_known[e][r] = 0;
      foreach (bank_known[k, r]) bank_known[k][r] = 0;
    endfunction

    // tables seen by the engines

    function bit [127:0] node(int address);
      return bank_row[address % 8][(address / 8) % 256][128 * ((address / 2048) % 2) +: 128];
    endfunction

    function bit node_loaded(int address);
      return bank_known[address % 8][(address / 8) % 256];
    endfunction

    function bit [4:0] class_of(int engine, byte unsigned value);
      if (!class_known[engine][value / 4]) faults.push_back($sformatf("engine %0d: class map word %0d not loaded", engine, value / 4));
      return class_word[engine][value / 4][5 * (value % 4) +: 5];
    endfunction

    function bit [7:0] entry_of(int engine, bit [6:0] state, bit [4:0] cls);
      int row;
      row = {state, cls[4]};
      if (!table_known[engine][row]) faults.push_back($sformatf("engine %0d: table row %0d not loaded", engine, row));
      return table_row[engine][row][8 * cls[3:0] +: 8];
    endfunction

    // stream

    function pme_chunk find_chunk(int engine, int position);
      for (int i = chunks[engine].size() - 1; i >= 0; i--) begin
        if (chunks[engine][i].epoch == epoch && position >= chunks[engine][i].start &&
            position < chunks[engine][i].start + chunks[engine][i].count) return chunks[engine][i];
      end
      return null;
    endfunction

    function void report(int engine, int h, int m, int rule);
      pme_chunk c;
      match_t item;
      c = find_chunk(engine, m);
      if (c == null) begin
        faults.push_back($sformatf("engine %0d: match at %0d outside every chunk", engine, m));
        return;
      end
      item.m = m;
      item.h = h;
      item.rule = rule;
      c.expected.push_back(item);
      c.outstanding.push_back(item);
      matches_total++;
      if (h < c.start) matches_across++;
    endfunction

    // runs a walk as far as the bytes present allow; 1 = suspended, 0 = ended
    function bit run_walk(int engine, pme_walk w);
      bit [127:0] n;
      int length;
      int count;
      int present;
      int x;
      int next;
      bit taken;
      present = stream[engine].size();
      forever begin
        if (w.node == 0) return 0;
        if (!node_loaded(w.node)) faults.push_back($sformatf("node %0d not loaded", w.node));
        n = node(w.node);
        if (!w.branch_phase) w.visit_start = w.p;

        // path bytes of a path node
        if (!n[127] && !w.branch_phase) begin
          length = n[109:106];
          if (length > 8) length = 8;
          for (int i = 0; i < length; i++) begin
            if (w.p + i > w.limit) return 0;
            if (w.p + i >= present) return 1;
            if (stream[engine][w.p + i] != n[42 + 8 * i +: 8]) return 0;
          end
          if (n[126]) report(engine, w.h, w.p + length - 1, n[125:110]);
          w.p = w.p + length;
          w.branch_phase = 1;
        end

        // next node from the byte at p, unless no value of that byte changes it
        next = next_without_byte(n);
        if (next == 0) return 0;
        if (next > 0) begin
          w.node = next;
        end else begin
          if (w.p > w.limit) return 0;
          if (w.p >= present) begin
            if (!n[127]) w.branch_phase = 1;
            return 1;
          end
          x = stream[engine][w.p];
          if (!n[127]) begin
            if (x == n[41:34] && n[33:22] != 0) begin
              w.node = n[33:22];
              w.p = w.p + 1;
            end else if (n[21:10] != 0) begin
              w.node = n[21:10];
            end else begin
              return 0;
            end
          end else begin
            count = n[126:124];
            if (count > 5) count = 5;
            taken = 0;
            for (int i = 0; i < count && !taken; i++) begin
              if (x == n[84 + 8 * i +: 8]) begin
                taken = 1;
                if (n[24 + 12 * i +: 12] == 0) return 0;
                w.node = n[24 + 12 * i +: 12];
                w.p = w.p + 1;
              end
            end
            if (!taken) begin
              if (n[23:12] == 0) return 0;
              w.node = n[23:12];
            end
          end
        end
        w.branch_phase = 0;

        // a faulty table can link nodes in a loop
        w.still_visits = (w.p == w.visit_start) ? w.still_visits + 1 : 0;
        if (w.still_visits >= 63) return 0;
      end
    endfunction

    // the step after a node when the byte at p cannot change it: the next node, 0 when the walk ends, -1 otherwise
    function int next_without_byte(bit [127:0] n);
      int count;
      bit seen[int];
      if (!n[127]) return (n[33:22] == 0) ? int'(n[21:10]) : -1;
      count = n[126:124];
      if (count > 5) count = 5;
      if (count == 0) return n[23:12];
      if (n[23:12] != 0) return -1;
      for (int i = 0; i < count; i++) begin
        if (!seen.exists(n[84 + 8 * i +: 8]) && n[24 + 12 * i +: 12] != 0) return -1;
        seen[n[84 + 8 * i +: 8]] = 1;
      end
      return 0;
    endfunction

    // a chunk as the engine receives it; the expected matches of the chunk are final on return
    function pme_chunk add_chunk(int engine, int tag, byte_queue_t data, bit cont);
      pme_chunk c;
      pme_walk w;
      pme_walk kept[$];
      bit [7:0] entry;
      int root;
      c = new();
      c.engine = engine;
      c.serial = chunks[engine].size();
      c.epoch = epoch;
      c.tag = tag;
      c.start = stream[engine].size();
      c.count = data.size();
      c.cont = cont;
      chunks[engine].push_back(c);
      foreach (data[i]) stream[engine].push_back(data[i]);

      // head steps
      for (int position = c.start; position < c.start + c.count; position++) begin
        entry = entry_of(engine, head_state[engine], class_of(engine, stream[engine][position]));
        head_state[engine] = entry[6:0];
        if (entry[7]) begin
          root = (root_base[engine] + entry[6:0]) % NODES;
          if (!root_known[engine]) faults.push_back($sformatf("engine %0d: root base not loaded", engine));
          if (root != 0) begin
            w = new();
            w.h = position;
            w.node = root;
            w.p = position + 1;
            w.branch_phase = 0;
            w.limit = position + WALK_SPAN;
            walks[engine].push_back(w);
            last_hit[engine] = position;
          end
        end
      end

      // flow end
      if (!cont) begin
        foreach (walks[engine][i]) begin
          if (walks[engine][i].limit > c.start + c.count - 1) walks[engine][i].limit = c.start + c.count - 1;
        end
      end

      // body walks
      foreach (walks[engine][i]) begin
        if (run_walk(engine, walks[engine][i])) kept.push_back(walks[engine][i]);
      end
      walks[engine] = kept;
      if (kept.size() > pending_peak) pending_peak = kept.size();

      // stuck needs a full pool of waiting walks and a later hit that the head waits to add
      if (cont && kept.size() >= HIT_QUEUE_DEPTH && last_hit[engine] > kept[HIT_QUEUE_DEPTH - 1].h) begin
        c.cut_possible = 1;
        foreach (kept[i]) c.waiting[kept[i].h] = 1;
      end
      if (!cont) begin
        head_state[engine] = 0;
        last_hit[engine] = -1;
      end
      return c;
    endfunction

    // the engine's newest chunk stays its last for longer than the cut time: each time the pool is full and the head
    // waits to add a hit, the walks in the pool are cut, and the oldest open chunk is flagged
    function void stall_cut(int engine, output int rounds, output int cut);
      rounds = 0;
      cut = 0;
      while (walks[engine].size() >= HIT_QUEUE_DEPTH && last_hit[engine] > walks[engine][HIT_QUEUE_DEPTH - 1].h) begin
        for (int i = 0; i < HIT_QUEUE_DEPTH; i++) void'(walks[engine].pop_front());
        rounds++;
        cut += HIT_QUEUE_DEPTH;
      end
      if (rounds == 0) return;
      foreach (chunks[engine][i]) begin
        if (chunks[engine][i].epoch == epoch && !chunks[engine][i].ended && !chunks[engine][i].abandoned) begin
          chunks[engine][i].expect_cut = 1;
          break;
        end
      end
    endfunction

    function int pending_walks(int engine);
      return walks[engine].size();
    endfunction

    function bit all_ended();
      for (int e = 0; e < ENGINES; e++) begin
        foreach (chunks[e][i]) begin
          if (!chunks[e][i].ended && !chunks[e][i].abandoned) return 0;
        end
      end
      return 1;
    endfunction

    function int open_chunks(int engine);
      int count;
      count = 0;
      foreach (chunks[engine][i]) begin
        if (!chunks[engine][i].ended && !chunks[engine][i].abandoned) count++;
      end
      return count;
    endfunction

    // a cut flags the oldest open chunk, and the newest one, at whose end the engine was stuck, is at most three later
    function bit cut_reachable(int engine, int index);
      pme_chunk c;
      for (int n = index; n <= index + 3 && n < chunks[engine].size(); n++) begin
        c = chunks[engine][n];
        if (c.epoch == chunks[engine][index].epoch && c.cut_possible) return 1;
      end
      return 0;
    endfunction

    // a match may be missing only when its walk waited at the end of a chunk where a cut was possible, the match ends
    // after that chunk, and a chunk up to three before it carries the cut bit
    function bit miss_allowed(int engine, match_t item);
      pme_chunk c;
      pme_chunk stuck;
      foreach (chunks[engine][i]) begin
        c = chunks[engine][i];
        if (c.epoch != epoch || !c.ended || !c.cut) continue;
        for (int n = i; n <= i + 3 && n < chunks[engine].size(); n++) begin
          stuck = chunks[engine][n];
          if (stuck.epoch == epoch && stuck.cut_possible && stuck.waiting.exists(item.h) &&
              item.m >= stuck.start + stuck.count) return 1;
        end
      end
      return 0;
    endfunction

    // checks one record at the output; returns an empty string when it is as expected
    function string check_record(bit [63:0] record);
      int engine;
      int tag;
      pme_chunk c;
      int offset;
      int rule;
      int found;
      string text;
      engine = record[61:58];
      tag = record[57:42];
      if (record[62]) return $sformatf("record %h: bit 62 set", record);
      c = null;
      foreach (chunks[engine][i]) begin
        if (chunks[engine][i].tag == tag && !chunks[engine][i].ended && !chunks[engine][i].abandoned) begin
          c = chunks[engine][i];
          break;
        end
      end
      if (c == null) begin
        foreach (chunks[engine][i]) begin
          if (chunks[engine][i].tag == tag && chunks[engine][i].abandoned)
            return $sformatf("record %h: engine %0d tag %h belongs to a chunk abandoned by a reset", record, engine, tag);
          if (chunks[engine][i].tag == tag && chunks[engine][i].ended)
            return $sformatf("record %h: engine %0d tag %h after the chunk's end record", record, engine, tag);
        end
        return $sformatf("record %h: engine %0d has no chunk with tag %h", record, engine, tag);
      end

      if (!record[63]) begin
        offset = record[41:26];
        rule = record[25:10];
        if (record[9:0] != 0) return $sformatf("match record %h: bits 9:0 not 0", record);
        found = -1;
        foreach (c.outstanding[i]) begin
          if (c.outstanding[i].m - c.start == offset && c.outstanding[i].rule == rule) begin
            found = i;
            break;
          end
        end
        if (found < 0)
          return $sformatf("match record %h: engine %0d tag %h offset %0d rule %h not expected (%0d expected, %0d outstanding)",
                           record, engine, tag, offset, rule, c.expected.size(), c.outstanding.size());
        c.outstanding.delete(found);
        c.received++;
        return "";
      end

      // chunk-end record
      if (record[8:0] != 0) return $sformatf("end record %h: bits 8:0 not 0", record);
      if (chunks[engine][oldest[engine]] != c)
        return $sformatf("end record %h: engine %0d tag %h out of chunk order (oldest open chunk has tag %h)",
                         record, engine, tag, chunks[engine][oldest[engine]].tag);
      c.ended = 1;
      c.cut = record[9];
      last_ended = c;
      oldest[engine]++;
      if (c.cut) begin
        cut_chunks[engine]++;
        cut_total++;
      end
      text = "";
      if (c.cut && !cut_reachable(engine, oldest[engine] - 1))
        text = $sformatf("end record %h: engine %0d tag %h has the cut bit, but no pool can be stuck at its end or at the end of the three chunks after it",
                         record, engine, tag);
      else if (c.expect_cut >= 0 && c.cut != c.expect_cut)
        text = $sformatf("end record %h: engine %0d tag %h cut bit %0d, expected %0d", record, engine, tag, c.cut,
                         c.expect_cut);
      else if (record[41:26] != c.count[15:0])
        text = $sformatf("end record %h: engine %0d tag %h byte count %0d, expected %0d", record, engine, tag,
                         record[41:26], c.count);
      else if (record[25:10] != c.received[15:0])
        text = $sformatf("end record %h: engine %0d tag %h counts %0d matches, %0d match records were sent", record,
                         engine, tag, record[25:10], c.received);
      foreach (c.outstanding[i]) begin
        if (text == "" && !miss_allowed(engine, c.outstanding[i]))
          text = $sformatf("end record %h: engine %0d tag %h came without the match at offset %0d rule %h (hit at %0d)",
                           record, engine, tag, c.outstanding[i].m - c.start, c.outstanding[i].rule,
                           c.outstanding[i].h - c.start);
      end
      return text;
    endfunction

    function string missing_end_records();
      string text;
      int count;
      text = "";
      count = 0;
      for (int e = 0; e < ENGINES; e++) begin
        foreach (chunks[e][i]) begin
          if (!chunks[e][i].ended && !chunks[e][i].abandoned) begin
            if (count < 8)
              text = {text, $sformatf(" engine %0d tag %h (%0d bytes, %0d of %0d matches seen);", e, chunks[e][i].tag,
                                      chunks[e][i].count, chunks[e][i].received, chunks[e][i].expected.size())};
            count++;
          end
        end
      end
      if (count > 0) text = $sformatf("%0d chunks without an end record:%s", count, text);
      return text;
    endfunction

  endclass

endpackage
