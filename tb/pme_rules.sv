package pme_rules_pkg;

  import pme_model_pkg::*;

  // own generator, so that a run's traffic follows its seed alone
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  class pme_rule;
    byte unsigned text[$];
    int id;
    int group;
  endclass

  class pme_vertex;
    pme_vertex kids[int];
    int rule;
    function new();
      rule = -1;
    endfunction
  endclass

  // builds the head table, the class map and the body nodes of a rule set
  class pme_ruleset;
    int head_length;
    pme_rule rules[$];
    int group_base[$];
    int engine_group[ENGINES];

    bit [4:0] class_of[256];
    bit is_head_byte[256];
    byte unsigned filler[$];
    int states;
    int go_state[128][256];
    int depth[128];
    int fail[128];
    bit [127:0] rows[int];
    bit [127:0] nodes[int];
    bit reserved[int];
    int free_nodes[$];
    string errors[$];

    function new(int head_length);
      this.head_length = head_length;
      group_base.push_back(1);
      foreach (engine_group[e]) engine_group[e] = 0;
    endfunction

    function pme_rule add(string text, int id, int group = 0);
      pme_rule r;
      r = new();
      for (int i = 0; i < text.len(); i++) r.text.push_back(text[i]);
      r.id = id;
      r.group = group;
      rules.push_back(r);
      return r;
    endfunction

    function pme_rule add_bytes(byte_queue_t text, int id, int group = 0);
      pme_rule r;
      r = new();
      r.text = text;
      r.id = id;
      r.group = group;
      rules.push_back(r);
      return r;
    endfunction

    function int root_of(int group, int state);
      return (group_base[group] + state) % NODES;
    endfunction

    function int head_state(byte_queue_t text);
      int s;
      s = 0;
      foreach (text[i]) begin
        if (i >= head_length) break;
        s = go_state[s][text[i]];
        if (s < 0) return -1;
      end
      return s;
    endfunction

    function int allocate();
      int address;
      if (free_nodes.size() == 0) begin
        errors.push_back("node space exhausted");
        return 0;
      end
      address = free_nodes.pop_front();
      return address;
    endfunction

    function bit [127:0] path_node(bit flag, int rule, byte_queue_t path, int branch, int child, int link);
      bit [127:0] n;
      n = 0;
      n[126] = flag;
      n[125:110] = rule;
      n[109:106] = path.size();
      foreach (path[i]) n[42 + 8 * i +: 8] = path[i];
      n[41:34] = branch;
      n[33:22] = child;
      n[21:10] = link;
      return n;
    endfunction

    // a chain of branch nodes for the given kids, five entries a node
    function int emit_branch(pme_vertex parent, int keys[$], int address);
      bit [127:0] n;
      int rest[$];
      if (address < 0) address = allocate();
      n = 0;
      n[127] = 1;
      for (int i = 0; i < keys.size(); i++) begin
        if (i < 5) begin
          n[84 + 8 * i +: 8] = keys[i];
          n[24 + 12 * i +: 12] = emit_vertex(parent.kids[keys[i]], -1);
        end else begin
          rest.push_back(keys[i]);
        end
      end
      n[126:124] = (keys.size() > 5) ? 5 : keys.size();
      if (rest.size() > 0) n[23:12] = emit_branch(parent, rest, -1);
      nodes[address] = n;
      return address;
    endfunction

    // the node for a vertex that a walk enters
    function int emit_vertex(pme_vertex v, int address);
      int keys[$];
      int rest[$];
      byte_queue_t path;
      pme_vertex u;
      int child;
      int link;
      int branch;
      bit [127:0] n;
      foreach (v.kids[k]) keys.push_back(k);
      if (v.rule < 0 && keys.size() >= 2) return emit_branch(v, keys, address);
      if (address < 0) address = allocate();
      u = v;
      if (v.rule < 0) begin
        while (path.size() < 8 && u.rule < 0 && u.kids.num() == 1) begin
          int k;
          void'(u.kids.first(k));
          path.push_back(k);
          u = u.kids[k];
        end
      end
      keys.delete();
      foreach (u.kids[k]) keys.push_back(k);
      branch = 0;
      child = 0;
      link = 0;
      if (keys.size() >= 1) begin
        branch = keys[0];
        child = emit_vertex(u.kids[keys[0]], -1);
      end
      if (keys.size() >= 2) begin
        rest = keys;
        void'(rest.pop_front());
        link = emit_branch(u, rest, -1);
      end
      n = path_node(u.rule >= 0, (u.rule >= 0) ? u.rule : 0, path, branch, child, link);
      nodes[address] = n;
      return address;
    endfunction

    function void build();
      int pending[$];
      int s;
      int t;
      int classes;
      int leaf;
      int order[$];
      pme_vertex body[int];
      pme_vertex v;
      bit [7:0] entry;
      int key;

      // head bytes and classes
      foreach (is_head_byte[i]) is_head_byte[i] = 0;
      foreach (rules[r]) begin
        if (rules[r].text.size() < head_length) errors.push_back("rule shorter than the head");
        for (int i = 0; i < head_length && i < rules[r].text.size(); i++) is_head_byte[rules[r].text[i]] = 1;
      end
      classes = 1;
      foreach (class_of[i]) begin
        class_of[i] = 0;
        if (is_head_byte[i]) begin
          if (classes > 31) errors.push_back("more than 31 head byte values");
          class_of[i] = classes;
          classes++;
        end else begin
          filler.push_back(i);
        end
      end

      // head trie and its automaton
      foreach (go_state[i, j]) go_state[i][j] = -1;
      states = 1;
      depth[0] = 0;
      fail[0] = 0;
      foreach (rules[r]) begin
        s = 0;
        for (int i = 0; i < head_length; i++) begin
          if (go_state[s][rules[r].text[i]] < 0) begin
            if (states >= 128) begin
              errors.push_back("more than 128 head states");
              return;
            end
            go_state[s][rules[r].text[i]] = states;
            depth[states] = depth[s] + 1;
            states++;
          end
          s = go_state[s][rules[r].text[i]];
        end
      end
      for (int c = 0; c < 256; c++) begin
        if (go_state[0][c] < 0) begin
          go_state[0][c] = 0;
        end else begin
          fail[go_state[0][c]] = 0;
          pending.push_back(go_state[0][c]);
        end
      end
      while (pending.size() > 0) begin
        s = pending.pop_front();
        for (int c = 0; c < 256; c++) begin
          t = go_state[s][c];
          if (t >= 0 && depth[t] == depth[s] + 1 && t != 0) begin
            fail[t] = go_state[fail[s]][c];
            pending.push_back(t);
          end else begin
            go_state[s][c] = go_state[fail[s]][c];
          end
        end
      end

      // transition rows, one entry per class
      for (s = 0; s < states; s++) begin
        for (int half = 0; half < 2; half++) begin
          bit [127:0] row;
          bit used;
          row = 0;
          used = (half == 0);
          for (int c = 0; c < 16; c++) begin
            int cls;
            int rep;
            cls = 16 * half + c;
            rep = -1;
            for (int i = 0; i < 256 && rep < 0; i++) begin
              if (class_of[i] == cls) rep = i;
            end
            if (rep >= 0) begin
              used = 1;
              t = go_state[s][rep];
              entry = {depth[t] == head_length, t[6:0]};
              row[8 * c +: 8] = entry;
            end
          end
          if (used) rows[2 * s + half] = row;
        end
      end

      // node space: roots of the leaf states stay reserved
      foreach (group_base[g]) begin
        for (s = 1; s < states; s++) begin
          if (depth[s] == head_length) reserved[root_of(g, s)] = 1;
        end
      end
      for (int a = 1; a < NODES; a++) begin
        if (!reserved.exists(a)) order.push_back(a);
      end
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = pick(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      free_nodes = order;

      // body tries per group and leaf state
      foreach (group_base[g]) begin
        body.delete();
        foreach (rules[r]) begin
          if (rules[r].group != g) continue;
          leaf = head_state(rules[r].text);
          if (!body.exists(leaf)) body[leaf] = new();
          v = body[leaf];
          for (int i = head_length; i < rules[r].text.size(); i++) begin
            key = rules[r].text[i];
            if (!v.kids.exists(key)) v.kids[key] = new();
            v = v.kids[key];
          end
          v.rule = rules[r].id;
        end
        foreach (body[l]) begin
          if (root_of(g, l) != 0) void'(emit_vertex(body[l], root_of(g, l)));
        end

        // a head without rules in this group gets an empty root, which ends the walk
        for (s = 1; s < states; s++) begin
          if (depth[s] == head_length && !body.exists(s) && root_of(g, s) != 0) nodes[root_of(g, s)] = 0;
        end
      end
    endfunction

    // random filler of the given length, free of head bytes
    function byte_queue_t fill(int length);
      byte_queue_t q;
      for (int i = 0; i < length; i++) q.push_back(filler[pick(0, filler.size() - 1)]);
      return q;
    endfunction

  endclass

endpackage
