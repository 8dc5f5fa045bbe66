`timescale 1ns / 1ps

module pme_top_smoke_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  real clk_half_ns = 0.4545;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic [35:0]  scan_out;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [3:0]   s_axis_tdest = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic         m_match_valid;
  logic [63:0]  m_match_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int errors = 0;
  int tdo_outside_shift = 0;
  int clk_cycle = 0;
  int stream_beats = 0;
  int stream_window_beats = 0;
  int records = 0;
  logic [31:0] expected_end [16][$];

  pme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .m_match_valid(m_match_valid),
    .m_match_ready(1'b1),
    .m_match_data(m_match_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever #(clk_half_ns) clk = ~clk;
  end

  always #2.5 reg_clk = ~reg_clk;
  always #5 tck = ~tck;

  // watchdog
  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // test access port: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    for (int i = 0; i < 5; i++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  task automatic tap_shift(input bit ir, input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    @(negedge tck);
    tap_move(1'b1);
    if (ir) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, {28'd0, code}, 4, captured);
    check(captured[1:0] == 2'b01, $sformatf("Capture-IR gave %b, expected xx01", captured[3:0]));
  endtask

  // own model of the TAP controller: tdo must stay low outside Shift-IR and Shift-DR
  function automatic logic [3:0] tap_next(input logic [3:0] state, input bit tms_value);
    logic [3:0] table_tms0 [16] = '{4'h1, 4'h1, 4'h3, 4'h4, 4'h4, 4'h6, 4'h6, 4'h4, 4'h1, 4'hA, 4'hB, 4'hB, 4'hD, 4'hD,
                                    4'hB, 4'h1};
    logic [3:0] table_tms1 [16] = '{4'h0, 4'h2, 4'h9, 4'h5, 4'h5, 4'h8, 4'h7, 4'h8, 4'h2, 4'h0, 4'hC, 4'hC, 4'hF, 4'hE,
                                    4'hF, 4'h2};
    return tms_value ? table_tms1[state] : table_tms0[state];
  endfunction

  logic [3:0] tap_state = 4'h0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= 4'h0;
    end else begin
      if (tap_state != 4'h4 && tap_state != 4'hB && tdo !== 1'b0) begin
        tdo_outside_shift++;
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 2000);
    check(reg_ack, $sformatf("no reg_ack for address %h", addr));
    rdata = reg_rdata;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    @(negedge reg_clk);
    check(!reg_ack, "reg_ack high for more than one cycle");
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
    check(rdata == 32'd0, $sformatf("write to %h returned %h", addr, rdata));
  endtask

  task automatic reg_read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    check((rdata & mask) == (expected & mask), $sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  // stream: chunks with no hits, every engine in turn; each chunk must come back as one end record
  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(posedge clk) begin
    logic [3:0] engine;
    logic [31:0] expected;
    if (m_match_valid) begin
      engine = m_match_data[61:58];
      records++;
      check(m_match_data[63] == 1'b1, $sformatf("match record %h with tables that hold no hit", m_match_data));
      check(expected_end[engine].size() > 0, $sformatf("end record %h for engine %0d with no chunk open", m_match_data,
                                                       engine));
      if (expected_end[engine].size() > 0) begin
        expected = expected_end[engine].pop_front();
        check(m_match_data[57:26] == expected && m_match_data[25:0] == 26'd0,
              $sformatf("engine %0d end record %h, expected tag and count %h", engine, m_match_data, expected));
      end
    end
  end

  task automatic stream_chunks(input int beats_total);
    int left [16];
    int length [16];
    logic [15:0] tag [16];
    int order;
    int engine;
    int start_cycle;
    order = 0;
    for (int e = 0; e < 16; e++) begin
      left[e] = 0;
      tag[e] = 16'(e * 4096);
    end
    @(posedge clk);
    #0.1;
    for (int n = 0; n < beats_total; n++) begin
      engine = (order % 4) * 4 + order / 4;
      order = (order + 1) % 16;
      if (left[engine] == 0) begin
        length[engine] = 1 + ($urandom % 300);
        left[engine] = length[engine];
        tag[engine]++;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 4'(engine);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tkeep = (left[engine] >= 16) ? 16'hFFFF : 16'((32'd1 << left[engine]) - 1);
      s_axis_tlast = left[engine] <= 16;
      s_axis_tuser = {1'b0, tag[engine]};
      if (left[engine] <= 16) begin
        expected_end[engine].push_back({tag[engine], 16'(length[engine])});
        left[engine] = 0;
      end else begin
        left[engine] -= 16;
      end
      do begin
        @(posedge clk);
      end while (!s_axis_tready);
      stream_beats++;
      if (n == 500) begin
        start_cycle = clk_cycle;
      end
      if (n >= 500 && n < beats_total - 100) begin
        stream_window_beats++;
      end
      if (n == beats_total - 100) begin
        $display("stream: %0d beats in %0d cycles", stream_window_beats, clk_cycle - start_cycle);
        check(stream_window_beats == clk_cycle - start_cycle, "the input did not take a beat every cycle");
      end
      #0.1;
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    logic [31:0] captured;
    logic [31:0] row_word;
    int polls;
    real half_period_arg;

    #20;
    trst_n = 1'b1;
    #20;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge tck);
    tap_move(1'b0);

    // IDCODE after trst_n, then through the instruction register
    tap_shift(1'b0, 32'd0, 32, captured);
    check(captured == 32'h1504_D001, $sformatf("IDCODE after reset %h", captured));
    tap_ir(IR_BYPASS);
    tap_shift(1'b0, 32'h0000_000B, 5, captured);
    check(captured[4:0] == 5'b10110, $sformatf("BYPASS gave %b", captured[4:0]));
    tap_ir(IR_IDCODE);
    tap_shift(1'b0, 32'hFFFF_FFFF, 32, captured);
    check(captured == 32'h1504_D001, $sformatf("IDCODE %h", captured));
    tap_reset();
    check(tdo_outside_shift == 0, "tdo high outside Shift-IR and Shift-DR");

    // register bridge: ID, scratch, unused space
    reg_read_expect(16'h0000, 32'h504D_4501, 32'hFFFF_FFFF);
    reg_read_expect(16'h0002, 32'd0, 32'hFFFF_FFFF);
    reg_write(16'h0002, 32'hA5C3_1E0F);
    reg_read_expect(16'h0002, 32'hA5C3_1E0F, 32'hFFFF_FFFF);
    reg_write(16'h0100, 32'hFFFF_FFFF);
    reg_read_expect(16'h0100, 32'd0, 32'hFFFF_FFFF);

    // a port reset abandons the access in flight; the next access starts in the first cycle after release
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h0002;
    reg_wdata = 32'h1111_2222;
    repeat (3) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    reg_read_expect(16'h0002, 32'h1111_2222, 32'hFFFF_FFFF);

    // with the core clock slower than reg_clk: back-to-back accesses, then a port reset while an engine access runs
    clk_half_ns = 10.0;
    #40;
    for (int i = 0; i < 3; i++) begin
      reg_write(16'h0002, 32'h5000_0000 + 32'(i));
      reg_read_expect(16'h0002, 32'h5000_0000 + 32'(i), 32'hFFFF_FFFF);
    end
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h8000 + 16'h0800 * 16'd3 + 16'h0440;
    reg_wdata = 32'h0000_0456;
    repeat (24) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    reg_read_expect(16'h0002, 32'h5000_0002, 32'hFFFF_FFFF);
    clk_half_ns = 0.4545;
    if ($value$plusargs("period_ns=%f", half_period_arg)) begin
      clk_half_ns = half_period_arg / 2.0;
    end
    #20;

    // an access during a core reset is held and carried out after release
    #1;
    rst_n = 1'b0;
    fork
      reg_write(16'h0002, 32'h3333_4444);
      begin
        #100;
        rst_n = 1'b1;
      end
    join
    reg_read_expect(16'h0002, 32'h3333_4444, 32'hFFFF_FFFF);

    // bank row through the staging register, read back word by word
    for (int w = 0; w < 8; w++) begin
      reg_write(16'h4000 + 16'd8 * (16'd256 * 16'd3 + 16'd17) + 16'(w), 32'hB000_0000 + 32'(w));
    end
    for (int w = 0; w < 8; w++) begin
      reg_read_expect(16'h4000 + 16'd8 * (16'd256 * 16'd3 + 16'd17) + 16'(w), 32'hB000_0000 + 32'(w), 32'hFFFF_FFFF);
    end

    // engine window: ROOT_BASE of one engine, then a broadcast write
    reg_write(16'h8000 + 16'h0800 * 16'd6 + 16'h0440, 32'h0000_0ABC);
    reg_read_expect(16'h8000 + 16'h0800 * 16'd6 + 16'h0440, 32'h0000_0ABC, 32'h0000_0FFF);
    reg_write(16'h0800 + 16'h0440, 32'h0000_0123);
    reg_read_expect(16'h8000 + 16'h0800 * 16'd13 + 16'h0440, 32'h0000_0123, 32'h0000_0FFF);
    reg_read_expect(16'h0800 + 16'h0440, 32'h0000_0123, 32'h0000_0FFF);

    // tables with no hit: every state-0 row goes back to state 0, every byte in class 0
    for (int o = 0; o < 8; o++) begin
      reg_write(16'h0800 + 16'(o), 32'd0);
    end
    for (int o = 0; o < 64; o++) begin
      reg_write(16'h0800 + 16'h0400 + 16'(o), 32'd0);
    end
    stream_chunks(3000);
    repeat (400) @(posedge clk);
    for (int e = 0; e < 16; e++) begin
      check(expected_end[e].size() == 0, $sformatf("engine %0d: %0d end records missing", e, expected_end[e].size()));
    end
    $display("stream: %0d beats, %0d end records", stream_beats, records);

    // memory BIST through the TAP
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 32'd1, 1, captured);
    check(captured[0] == 1'b0, "BIST request captured as 1 before it was set");
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_shift(1'b0, 32'd0, 2, captured);
      polls++;
      check(!s_axis_tready, "s_axis_tready high during BIST");
    end while (!captured[0] && polls < 2000);
    check(captured[0] == 1'b1, "BIST done never set");
    check(captured[1] == 1'b0, "BIST failed");
    $display("BIST done after %0d status polls", polls);
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 32'd0, 1, captured);
    check(captured[0] == 1'b1, "BIST request not read back as 1");
    reg_read_expect(16'h0001, 32'h0000_0003, 32'h0000_0007);
    row_word = 32'h0;
    reg_write(16'h4000 + 16'd8 * 16'd5 + 16'd7, row_word);
    reg_read_expect(16'h0001, 32'h0000_0002, 32'h0000_0007);

    // trst_n clears the request and selects IDCODE
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 32'd1, 1, captured);
    repeat (20) @(posedge tck);
    #1;
    trst_n = 1'b0;
    #7;
    trst_n = 1'b1;
    check(tdo == 1'b0, "tdo not low after trst_n");
    @(negedge tck);
    tap_move(1'b0);
    tap_shift(1'b0, 32'd0, 32, captured);
    check(captured == 32'h1504_D001, $sformatf("IDCODE after trst_n %h", captured));
    repeat (10) @(posedge clk);
    check(s_axis_tready, "s_axis_tready low after the BIST request was cleared by trst_n");

    check(tdo_outside_shift == 0, "tdo high outside Shift-IR and Shift-DR");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
