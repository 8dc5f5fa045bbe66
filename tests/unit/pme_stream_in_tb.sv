`timescale 1ns / 1ps

module pme_stream_in_tb;

  localparam int CYCLES = 6000;
  localparam int STALL_FROM = 3000;
  localparam int STALL_TO = 3400;
  localparam int CHUNK_STALL_FROM = 4000;
  localparam int CHUNK_STALL_TO = 4600;
  localparam int BEAT_STALL_FROM = 5000;
  localparam int BEAT_STALL_TO = 5300;
  localparam int BYTE_DELAY = 40;
  localparam int CHUNK_DELAY = 60;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tready;
  logic [127:0]        s_axis_tdata = '0;
  logic [15:0]         s_axis_tkeep = '0;
  logic                s_axis_tlast = 1'b0;
  logic [3:0]          s_axis_tdest = '0;
  logic [16:0]         s_axis_tuser = '0;
  logic [3:0]          in_valid;
  logic [3:0][1:0]     in_engine;
  logic [3:0][127:0]   in_data;
  logic [3:0][4:0]     in_count;
  logic [3:0]          in_first;
  logic [3:0]          in_last;
  logic [3:0]          in_continue;
  logic [3:0][15:0]    in_tag;
  logic [3:0]          beat_credit = '0;
  logic [3:0][35:0]    byte_credit = '0;
  logic [3:0][3:0]     chunk_credit = '0;

  pme_stream_in dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .in_valid(in_valid),
    .in_engine(in_engine),
    .in_data(in_data),
    .in_count(in_count),
    .in_first(in_first),
    .in_last(in_last),
    .in_continue(in_continue),
    .in_tag(in_tag),
    .beat_credit(beat_credit),
    .byte_credit(byte_credit),
    .chunk_credit(chunk_credit)
  );

  always #0.4545 clk = ~clk;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   count;
    logic         first;
    logic         last;
    logic         cont;
    logic [15:0]  tag;
  } beat_t;

  beat_t  expected [16][$];
  int     chunk_left [16];
  int     chunk_number [16];
  int     next_engine = 0;
  int     errors = 0;
  int     cycle = 0;
  int     accepted_window = 0;
  int     blocked_cycles = 0;
  int     chunk_blocked_cycles = 0;
  int     beat_blocked_cycles = 0;
  int     beats_out = 0;
  int     held_beats [4];
  int     held_bytes [16];
  int     held_chunks [16];
  int     beat_return_time [4][$];
  int     byte_return [16][256];
  int     chunk_return [16][256];
  int     drain_time [4];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // the next beat of an engine: chunks of 1 to 100 bytes with a running tag
  function automatic beat_t make_beat(input int engine);
    beat_t beat;
    if (chunk_left[engine] == 0) begin
      chunk_left[engine] = 1 + ($urandom % 100);
      chunk_number[engine]++;
      beat.first = 1'b1;
    end else begin
      beat.first = 1'b0;
    end
    beat.count = (chunk_left[engine] > 16) ? 5'd16 : 5'(chunk_left[engine]);
    chunk_left[engine] -= int'(beat.count);
    beat.last = chunk_left[engine] == 0;
    beat.cont = beat.last & ($urandom % 2 == 1);
    beat.tag = 16'(chunk_number[engine] * 16 + engine);
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  // source: engines in the order 0, 4, 8, 12, 1, 5, ... with a pause in the middle of the run
  beat_t current;

  task automatic load_next();
    int engine;
    engine = ((next_engine % 4) * 4) + (next_engine / 4);
    next_engine = (next_engine + 1) % 16;
    current = make_beat(engine);
    s_axis_tdest = 4'(engine);
    s_axis_tdata = current.data;
    s_axis_tkeep = 16'((32'd1 << current.count) - 1);
    s_axis_tlast = current.last;
    s_axis_tuser = {current.cont, (current.first | current.last) ? current.tag : 16'hDEAD};
    expected[engine].push_back(current);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (cycle >= 1000 && cycle < 2000) begin
          accepted_window++;
        end
      end
      if (!s_axis_tready && cycle >= STALL_FROM && cycle < STALL_TO) begin
        blocked_cycles++;
      end
      if (!s_axis_tready && cycle >= CHUNK_STALL_FROM && cycle < CHUNK_STALL_TO) begin
        chunk_blocked_cycles++;
      end
      if (!s_axis_tready && cycle >= BEAT_STALL_FROM && cycle < BEAT_STALL_TO) begin
        beat_blocked_cycles++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        #0.1;
        if (cycle < CYCLES - 200) begin
          load_next();
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end
    end
  end

  // partition model: beat buffers drain one beat per three cycles; bytes and chunks free after a delay
  always @(posedge clk) begin
    int engine;
    beat_t got;
    #0.1;
    cycle++;
    beat_credit = '0;
    byte_credit = '0;
    chunk_credit = '0;
    for (int p = 0; p < 4; p++) begin
      if (beat_return_time[p].size() > 0 && beat_return_time[p][0] <= cycle &&
          !(cycle >= BEAT_STALL_FROM && cycle < BEAT_STALL_TO && p == 2)) begin
        void'(beat_return_time[p].pop_front());
        beat_credit[p] = 1'b1;
        held_beats[p]--;
      end
    end
    for (int e = 0; e < 16; e++) begin
      if (!(cycle >= STALL_FROM && cycle < STALL_TO && e == 5)) begin
        byte_credit[e / 4][9 * (e % 4) +: 9] = 9'(byte_return[e][cycle % 256]);
        held_bytes[e] -= byte_return[e][cycle % 256];
        byte_return[e][cycle % 256] = 0;
      end else begin
        byte_return[e][(cycle + 1) % 256] += byte_return[e][cycle % 256];
        byte_return[e][cycle % 256] = 0;
      end
      if (chunk_return[e][cycle % 256] != 0) begin
        if (cycle >= CHUNK_STALL_FROM && cycle < CHUNK_STALL_TO && e == 9) begin
          chunk_return[e][(cycle + 1) % 256] += chunk_return[e][cycle % 256];
        end else begin
          chunk_credit[e / 4][e % 4] = 1'b1;
          held_chunks[e]--;
          chunk_return[e][cycle % 256]--;
          chunk_return[e][(cycle + 1) % 256] += chunk_return[e][cycle % 256];
        end
        chunk_return[e][cycle % 256] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (in_valid[p]) begin
        beats_out++;
        engine = 4 * p + int'(in_engine[p]);
        check(expected[engine].size() > 0, $sformatf("beat for engine %0d that was never sent", engine));
        if (expected[engine].size() > 0) begin
          got = expected[engine].pop_front();
          check(in_data[p] == got.data, $sformatf("engine %0d data", engine));
          check(in_count[p] == got.count, $sformatf("engine %0d count %0d, expected %0d", engine, in_count[p], got.count));
          check(in_first[p] == got.first, $sformatf("engine %0d first", engine));
          check(in_last[p] == got.last, $sformatf("engine %0d last", engine));
          check(!got.last || in_continue[p] == got.cont, $sformatf("engine %0d continue", engine));
          check(!(got.first || got.last) || in_tag[p] == got.tag, $sformatf("engine %0d tag", engine));
        end
        held_beats[p]++;
        held_bytes[engine] += int'(in_count[p]);
        check(held_beats[p] <= 4, $sformatf("partition %0d holds %0d beats", p, held_beats[p]));
        check(held_bytes[engine] <= 256, $sformatf("engine %0d holds %0d bytes", engine, held_bytes[engine]));
        drain_time[p] = ((drain_time[p] > cycle + 6) ? drain_time[p] : cycle + 6) + 3;
        beat_return_time[p].push_back(drain_time[p]);
        byte_return[engine][(cycle + BYTE_DELAY) % 256] += int'(in_count[p]);
        if (in_first[p]) begin
          held_chunks[engine]++;
          check(held_chunks[engine] <= 4, $sformatf("engine %0d holds %0d chunks", engine, held_chunks[engine]));
        end
        if (in_last[p]) begin
          chunk_return[engine][(cycle + CHUNK_DELAY) % 256]++;
        end
      end
    end
  end

  initial begin
    int sent;
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    load_next();
    s_axis_tvalid = 1'b1;
    repeat (CYCLES) @(posedge clk);
    #0.1;
    sent = 0;
    for (int e = 0; e < 16; e++) begin
      check(expected[e].size() == 0, $sformatf("engine %0d: %0d beats never dispatched", e, expected[e].size()));
    end
    $display("beats accepted in cycles 1000 to 1999: %0d", accepted_window);
    $display("beats dispatched: %0d", beats_out);
    $display("cycles with tready low while engine 5 had no byte credit: %0d", blocked_cycles);
    check(accepted_window == 1000, "input did not take a beat every cycle");
    $display("cycles with tready low while engine 9 had no chunk credit: %0d", chunk_blocked_cycles);
    check(blocked_cycles > 0, "the head beat never blocked the input");
    $display("cycles with tready low while partition 2 had no beat credit: %0d", beat_blocked_cycles);
    check(chunk_blocked_cycles > 0, "the head beat never waited for a chunk credit");
    check(beat_blocked_cycles > 0, "the head beat never waited for a beat credit");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
