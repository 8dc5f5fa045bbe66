`timescale 1ns / 1ps

module pme_hit_queue_tb #(
  parameter int DEPTH = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic              push_valid;
  logic [15:0]       push_h;
  logic [11:0]       push_root;
  logic [15:0]       push_limit;
  logic              flow_end;
  logic [15:0]       flow_end_pos;
  logic [15:0]       head_pos;
  logic [15:0]       wr_pos;
  logic [15:0]       close_pos;
  logic              cut;
  logic              full;
  logic [4:0]        count;
  logic [15:0]       low_water;
  logic              close_ok;
  logic              all_waiting;
  logic              runnable;
  logic              take;
  logic [3:0]        take_idx;
  logic [11:0]       take_node;
  logic [15:0]       take_p;
  logic              take_phase;
  logic [15:0]       take_limit;
  logic [1:0]        ret_valid;
  logic [1:0][3:0]   ret_idx;
  logic [1:0]        ret_free;
  logic [1:0][11:0]  ret_node;
  logic [1:0][15:0]  ret_p;
  logic [1:0]        ret_phase;
  logic [1:0][15:0]  ret_need;
  logic [1:0][15:0]  ret_end_min;

  pme_hit_queue #(.DEPTH(DEPTH)) dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .push_valid(push_valid), .push_h(push_h), .push_root(push_root), .push_limit(push_limit),
    .flow_end(flow_end), .flow_end_pos(flow_end_pos), .head_pos(head_pos), .wr_pos(wr_pos), .close_pos(close_pos),
    .cut(cut), .full(full), .count(count), .low_water(low_water), .close_ok(close_ok), .all_waiting(all_waiting),
    .runnable(runnable), .take(take), .take_idx(take_idx), .take_node(take_node), .take_p(take_p),
    .take_phase(take_phase), .take_limit(take_limit),
    .ret_valid(ret_valid), .ret_idx(ret_idx), .ret_free(ret_free), .ret_node(ret_node), .ret_p(ret_p),
    .ret_phase(ret_phase), .ret_need(ret_need), .ret_end_min(ret_end_min)
  );

  // reference entries
  logic        m_valid [DEPTH];
  logic        m_busy [DEPTH];
  logic [11:0] m_node [DEPTH];
  logic [15:0] m_p [DEPTH];
  logic        m_phase [DEPTH];
  logic [15:0] m_need [DEPTH];
  logic [15:0] m_end_min [DEPTH];
  logic [15:0] m_limit [DEPTH];

  // rule results of the previous cycles
  logic [DEPTH-1:0] rule_prev;
  logic             waiting_prev;
  logic             close_prev;
  logic [15:0]      low_prev [4];

  int errors;
  int cycle;
  int n_push;
  int n_take;
  int n_free;
  int n_suspend;
  int n_double;
  int n_cut;
  int n_flow_end;
  int n_runnable_window;
  int n_runnable_head;
  int n_runnable_unvisited;
  int n_runnable_beyond;
  int n_waiting;
  int n_close_false;

  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return !diff[15] && (diff != 16'd0);
  endfunction

  function automatic logic rule(input int i);
    logic [15:0] ahead;
    logic        present;
    logic        beyond;
    ahead = wr_pos - m_p[i];
    present = after(wr_pos, m_need[i]);
    beyond = after(m_need[i], m_limit[i]);
    // an entry not yet visited (end_min before need) also runs once the head has caught up
    return m_valid[i] && !m_busy[i] && (beyond || (present && ((!ahead[15] && ahead > 16'd8) || (head_pos == wr_pos) || (used() == DEPTH)))
                                        || (after(m_need[i], m_end_min[i]) && (head_pos == wr_pos)));
  endfunction

  function automatic logic waits();
    logic any;
    any = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (m_valid[i]) begin
        any = 1'b1;
        if (m_busy[i] || after(wr_pos, m_need[i]) || after(m_need[i], m_limit[i])) begin
          return 1'b0;
        end
      end
    end
    return any;
  endfunction

  function automatic logic closes();
    for (int i = 0; i < DEPTH; i++) begin
      if (m_valid[i] && !after(m_end_min[i], close_pos)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] lowest();
    logic [15:0] low;
    low = head_pos - 16'd1;
    for (int i = 0; i < DEPTH; i++) begin
      if (m_valid[i] && after(low, m_p[i])) begin
        low = m_p[i];
      end
    end
    return low;
  endfunction

  function automatic int used();
    int n;
    n = 0;
    for (int i = 0; i < DEPTH; i++) begin
      n += int'(m_valid[i]);
    end
    return n;
  endfunction

  function automatic logic [15:0] near(input int spread);
    return 16'(int'(head_pos) - spread / 2 + int'($urandom % spread));
  endfunction

  // outputs against the reference, sampled before the edge
  task automatic check_outputs();
    logic [DEPTH-1:0] ready;
    int               first;
    ready = '0;
    first = -1;
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = rule_prev[i] && m_valid[i] && !m_busy[i];
      if (ready[i] && first < 0) begin
        first = i;
      end
    end
    if (full != (used() == DEPTH) || int'(count) != used()) begin
      $error("cycle %0d: full %b count %0d, expected %0d entries", cycle, full, count, used());
      errors++;
    end
    if (runnable != (ready != '0)) begin
      $error("cycle %0d: runnable %b, expected %b", cycle, runnable, ready != '0);
      errors++;
    end
    if (runnable && (ready != '0)) begin
      if ((int'(take_idx) != first) || (take_node != m_node[first]) || (take_p != m_p[first])
          || (take_phase != m_phase[first]) || (take_limit != m_limit[first])) begin
        $error("cycle %0d: take %0d node %03x p %0d phase %b limit %0d, expected entry %0d node %03x p %0d phase %b limit %0d",
               cycle, take_idx, take_node, take_p, take_phase, take_limit, first, m_node[first], m_p[first], m_phase[first],
               m_limit[first]);
        errors++;
      end
    end
    if (all_waiting != waiting_prev) begin
      $error("cycle %0d: all_waiting %b, expected %b", cycle, all_waiting, waiting_prev);
      errors++;
    end
    if (close_ok != close_prev) begin
      $error("cycle %0d: close_ok %b, expected %b", cycle, close_ok, close_prev);
      errors++;
    end
    if (cycle > 4 && low_water != low_prev[2]) begin
      $error("cycle %0d: low_water %0d, expected %0d", cycle, low_water, low_prev[2]);
      errors++;
    end
    if (cycle > 4 && after(low_water, lowest())) begin
      $error("cycle %0d: low_water %0d above the current mark %0d", cycle, low_water, lowest());
      errors++;
    end
  endtask

  // the reference takes this cycle's inputs
  task automatic update_model();
    logic [DEPTH-1:0] rule_now;
    int               free_slot;
    int               first;
    for (int i = 0; i < DEPTH; i++) begin
      logic [15:0] ahead;
      rule_now[i] = rule(i);
      ahead = wr_pos - m_p[i];
      if (rule_now[i] && after(m_need[i], m_limit[i])) begin
        n_runnable_beyond++;
      end else if (rule_now[i] && !after(wr_pos, m_need[i])) begin
        n_runnable_unvisited++;
      end else if (rule_now[i] && (ahead[15] || ahead <= 16'd8)) begin
        n_runnable_head++;
      end else if (rule_now[i]) begin
        n_runnable_window++;
      end
    end
    low_prev[3] = low_prev[2];
    low_prev[2] = low_prev[1];
    low_prev[1] = low_prev[0];
    low_prev[0] = lowest();
    waiting_prev = waits();
    close_prev = closes();
    first = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (rule_prev[i] && m_valid[i] && !m_busy[i] && first < 0) begin
        first = i;
      end
    end
    free_slot = -1;
    for (int i = 0; i < DEPTH; i++) begin
      if (!m_valid[i] && free_slot < 0) begin
        free_slot = i;
      end
    end
    if (cut) begin
      for (int i = 0; i < DEPTH; i++) begin
        m_valid[i] = 1'b0;
        m_busy[i] = 1'b0;
      end
    end else begin
      if (take) begin
        m_busy[first] = 1'b1;
      end
      for (int w = 0; w < 2; w++) begin
        if (ret_valid[w]) begin
          m_busy[ret_idx[w]] = 1'b0;
          if (ret_free[w]) begin
            m_valid[ret_idx[w]] = 1'b0;
          end else begin
            m_node[ret_idx[w]] = ret_node[w];
            m_p[ret_idx[w]] = ret_p[w];
            m_phase[ret_idx[w]] = ret_phase[w];
            m_need[ret_idx[w]] = ret_need[w];
            m_end_min[ret_idx[w]] = ret_end_min[w];
          end
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (flow_end && m_valid[i] && after(m_limit[i], flow_end_pos)) begin
          m_limit[i] = flow_end_pos;
        end
      end
      if (push_valid) begin
        m_valid[free_slot] = 1'b1;
        m_busy[free_slot] = 1'b0;
        m_node[free_slot] = push_root;
        m_p[free_slot] = push_h + 16'd1;
        m_phase[free_slot] = 1'b0;
        m_need[free_slot] = push_h + 16'd1;
        m_end_min[free_slot] = push_h;
        m_limit[free_slot] = (flow_end && after(push_limit, flow_end_pos)) ? flow_end_pos : push_limit;
      end
    end
    rule_prev = rule_now;
  endtask

  // walkers hold taken entries for a few cycles
  int          held_idx [$];
  int          held_time [$];

  initial begin
    errors = 0;
    cycle = 0;
    n_push = 0;
    n_take = 0;
    n_free = 0;
    n_suspend = 0;
    n_double = 0;
    n_cut = 0;
    n_flow_end = 0;
    n_runnable_window = 0;
    n_runnable_head = 0;
    n_runnable_unvisited = 0;
    n_runnable_beyond = 0;
    n_waiting = 0;
    n_close_false = 0;
    push_valid = 1'b0;
    flow_end = 1'b0;
    cut = 1'b0;
    take = 1'b0;
    ret_valid = '0;
    ret_idx = '0;
    ret_free = '0;
    ret_node = '0;
    ret_p = '0;
    ret_phase = '0;
    ret_need = '0;
    ret_end_min = '0;
    head_pos = 16'hff00;
    wr_pos = 16'hff00;
    close_pos = 16'hfef0;
    push_h = '0;
    push_root = '0;
    push_limit = '0;
    flow_end_pos = '0;
    for (int i = 0; i < DEPTH; i++) begin
      m_valid[i] = 1'b0;
      m_busy[i] = 1'b0;
    end
    rule_prev = '0;
    waiting_prev = 1'b0;
    close_prev = 1'b1;
    low_prev[0] = head_pos - 16'd1;
    low_prev[1] = head_pos - 16'd1;
    low_prev[2] = head_pos - 16'd1;
    low_prev[3] = head_pos - 16'd1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int t = 0; t < 20000; t++) begin
      int phase_kind;
      @(negedge clk);
      cycle = t;
      phase_kind = (t / 2000) % 4;

      // positions move forward; all stay within 512 of head_pos
      if (($urandom % ((phase_kind == 2) ? 2 : 4)) == 0 && after(wr_pos, head_pos)) begin
        head_pos = head_pos + 16'd1;
      end
      if (($urandom % ((phase_kind == 2) ? 60 : 3)) == 0 && ($signed(wr_pos - head_pos) < 200) && ($signed(wr_pos - lowest()) < 240)) begin
        wr_pos = wr_pos + 16'(1 + $urandom % 16);
      end
      close_pos = near(60);

      check_outputs();
      n_waiting += int'(all_waiting);
      n_close_false += int'(!close_ok);

      // inputs for this cycle
      push_valid = !full && (($urandom % ((phase_kind == 1) ? 2 : 5)) == 0);
      push_h = head_pos + 16'($urandom % 4);
      if ((phase_kind == 2) && ($signed(wr_pos - head_pos) > 6)) begin
        push_h = wr_pos - 16'(2 + $urandom % 4);
      end
      push_root = 12'($urandom);
      push_limit = push_h + 16'd240;
      take = runnable && (($urandom % 3) != 0);
      flow_end = ($urandom % 50) == 0;
      flow_end_pos = head_pos + 16'($urandom % 200);
      n_flow_end += int'(flow_end);
      cut = (phase_kind == 3) && (($urandom % 150) == 0);
      n_cut += int'(cut);

      ret_valid = '0;
      for (int w = 0; w < 2; w++) begin
        if ((held_idx.size() > 0) && (held_time[0] <= t)) begin
          ret_valid[w] = 1'b1;
          ret_idx[w] = 4'(held_idx.pop_front());
          void'(held_time.pop_front());
          ret_free[w] = ($urandom % 3) == 0;
          ret_node[w] = 12'($urandom);
          ret_p[w] = m_p[ret_idx[w]] + 16'($urandom % 20);
          if (after(ret_p[w], head_pos + 16'd200)) begin
            ret_p[w] = m_p[ret_idx[w]];
          end
          ret_phase[w] = 1'($urandom);
          ret_end_min[w] = ret_p[w] - 16'($urandom % 3);
          case ($urandom % 4)
            0: ret_need[w] = wr_pos + 16'($urandom % 20);
            1: ret_need[w] = wr_pos - 16'(1 + $urandom % 20);
            2: ret_need[w] = m_limit[ret_idx[w]] + 16'd1;
            default: ret_need[w] = ret_p[w];
          endcase
          n_free += int'(ret_free[w]);
          n_suspend += int'(!ret_free[w]);
        end
      end
      n_double += int'(ret_valid == 2'b11);
      if (take) begin
        held_idx.push_back(int'(take_idx));
        held_time.push_back(t + 1 + int'($urandom % 8));
        n_take++;
      end
      if (cut) begin
        held_idx.delete();
        held_time.delete();
        take = 1'b0;
        push_valid = 1'b0;
        ret_valid = '0;
      end
      n_push += int'(push_valid);
      update_model();
    end

    $display("pushes %0d takes %0d frees %0d suspends %0d double returns %0d flow ends %0d cuts %0d", n_push, n_take,
             n_free, n_suspend, n_double, n_flow_end, n_cut);
    $display("entry-cycles runnable by nine bytes %0d, by head caught up %0d, unvisited with the first byte absent %0d, beyond limit %0d; all_waiting %0d, close_ok low %0d",
             n_runnable_window, n_runnable_head, n_runnable_unvisited, n_runnable_beyond, n_waiting, n_close_false);
    if (n_double < 10 || n_cut < 3 || n_waiting < 10 || n_runnable_window < 10 || n_runnable_head < 10 || n_runnable_unvisited < 10
        || n_runnable_beyond < 10 || n_close_false < 10) begin
      $error("stimulus too weak");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS pme_hit_queue");
    end else begin
      $display("UNIT FAIL pme_hit_queue: %0d errors", errors);
    end
    $finish;
  end

endmodule
