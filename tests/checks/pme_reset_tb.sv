`timescale 1ns / 1ps

module pme_reset_tb;

  // the revision under test (+revision=N) sets the ID and IDCODE that the registers must give
  int revision = 1;
  logic [31:0] ID_VALUE;
  logic [31:0] IDCODE_VALUE;

  initial begin
    void'($value$plusargs("revision=%d", revision));
    ID_VALUE = {24'h504D45, 8'(revision)};
    IDCODE_VALUE = {4'(revision), 28'h504_D001};
  end

  logic         clk;
  logic         reg_clk;
  logic         tck;
  logic         rst_n;
  logic         reg_rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tdest;
  logic [16:0]  s_axis_tuser;
  logic         m_match_valid;
  logic         m_match_ready;
  logic [63:0]  m_match_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  pme_top dut (.*);

  // every input known from time 0; only the design's state starts unknown
  initial begin
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    tms = 0;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '1;
    s_axis_tlast = 0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    m_match_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  initial begin
    clk = 0;
    forever begin
      #0.454 clk = 1;
      #0.455 clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  initial begin
    tck = 0;
    #3.7;
    forever #5 tck = ~tck;
  end

  // each output is watched from the asserting edge of its domain's reset on
  bit core_armed;
  bit reg_armed;
  bit tap_armed;
  int errors;
  int samples;
  logic [31:0] scratch;

  int unknowns;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("[%0.3f ns] ERROR: %s", $realtime, text);
  endfunction

  function automatic void unknown(string text);
    unknowns++;
    fail(text);
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready unknown");
      if ($isunknown(m_match_valid)) unknown("m_match_valid unknown");
      if (m_match_valid === 1'b1 && $isunknown(m_match_data))
        unknown($sformatf("m_match_data %h with m_match_valid", m_match_data));
      if ($isunknown(scan_out)) unknown($sformatf("scan_out %h", scan_out));
      if (!rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready not low during rst_n");
      if (!rst_n && m_match_valid !== 1'b0) fail("m_match_valid not low during rst_n");
    end
  end

  bit status_read;
  bit status_bit0_unknown;
  bit tables_loaded;
  bit quiet_since_reset;

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack unknown");
      if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high during reg_rst_n");
      if (reg_ack === 1'b1) begin
        // tables_invalid keeps its value through every reset, so STATUS bit 0 has no defined value at power-up
        if (status_read && $isunknown(reg_rdata[0])) status_bit0_unknown = 1;
        if ($isunknown(status_read ? reg_rdata[31:1] : reg_rdata))
          unknown($sformatf("reg_rdata %h with reg_ack", reg_rdata));
      end
    end
  end

  // register outputs hide an unknown reset, because a four-state if takes its else branch, so the reset nets are
  // watched too, from each release on
  bit core_released;
  bit reg_released;
  bit tap_released;

  always @(negedge clk) begin
    if (core_released) begin
      if ($isunknown({dut.core_rst_n_sync, dut.rst_q, dut.bist_rst_q, dut.part_rst_n_q, dut.bist_en, dut.march_rst}))
        unknown("core reset net unknown");
      if ($isunknown({dut.u_part0.rst, dut.u_part1.rst, dut.u_part2.rst, dut.u_part3.rst}))
        unknown("partition reset net unknown");
    end
    if (reg_released && $isunknown({dut.reg_rst_n_sync, dut.reg_rst_q})) unknown("register-port reset net unknown");
  end

  always @(posedge tck) begin
    if (tap_released && $isunknown({dut.u_tap.state_q, dut.bist_request})) unknown("TAP state or BIST request unknown");
  end

  always @(posedge tck) begin
    if (tap_armed) begin
      samples++;
      if ($isunknown(tdo)) unknown("tdo unknown");
      if (!trst_n && tdo !== 1'b0) fail("tdo not low during trst_n");
    end
  end

  // resets

  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.21 rst_n = 0;
    core_armed = 1;
    repeat (cycles) @(posedge clk);
    #0.37 rst_n = 1;
    scratch = '0;
    quiet_since_reset = s_axis_tvalid !== 1'b1;
    repeat (8) @(posedge clk);
    core_released = 1;
  endtask

  task automatic register_reset(int cycles);
    @(posedge reg_clk);
    #1.1 reg_rst_n = 0;
    reg_armed = 1;
    repeat (cycles) @(posedge reg_clk);
    #0.9 reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
    reg_released = 1;
  endtask

  task automatic tap_reset(int cycles);
    @(posedge tck);
    #2.3 trst_n = 0;
    tap_armed = 1;
    repeat (cycles) @(posedge tck);
    #1.7 trst_n = 1;
    repeat (2) @(posedge tck);
    tap_released = 1;
  endtask

  `include "pme_host.svh"

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_access(0, address, '0, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic read_registers();
    logic [31:0] data;
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0002, scratch);
    status_read = !tables_loaded;
    reg_expect(16'h0001, 32'd0, tables_loaded ? 32'hFFFF_FFFF : 32'hFFFF_FFFE);
    status_read = 0;
    // engine status, positions and cut walks read 0 only while no byte has arrived since the core reset
    for (int e = 0; e < 16; e += 5) begin
      for (int offset = 'h441; offset <= 'h443; offset++) begin
        reg_expect(16'h8000 + 16'(16'h800 * e) + 16'(offset), 32'd0, quiet_since_reset ? 32'hFFFF_FFFF : 32'd0);
      end
    end
    scratch = {scratch[30:0], ~scratch[31]} ^ 32'hA5C3_0F96;
    reg_access(1, 16'h0002, scratch, data);
    reg_expect(16'h0002, scratch);
  endtask

  // test access port host: IDCODE from Run-Test/Idle

  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic read_idcode(bit check = 1);
    logic out;
    logic [31:0] captured;
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 0, out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (check && captured !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));
  endtask

  // the host finds the TAP again after a shift that was cut short
  task automatic tap_reset_by_tms();
    logic out;
    repeat (5) tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic exercise();
    fork
      read_registers();
      read_idcode();
    join
    repeat (200) @(posedge clk);
  endtask

  // power-up: each reset applied and released on its own, in the order that the plusarg gives; then every reset once
  // more alone, in the middle of operation
  string order;

  initial begin
    int waited;
    logic [31:0] data;
    if (!$value$plusargs("order=%s", order)) order = "tap_first";
    #20;
    repeat (20) @(posedge clk);
    if (core_armed || reg_armed || tap_armed) fail("armed before any reset");
    case (order)
      "tap_first": begin
        tap_reset(3);
        register_reset(4);
        core_reset(20);
      end
      "core_first": begin
        core_reset(20);
        register_reset(4);
        tap_reset(3);
      end
      default: begin
        fail({"unknown order ", order});
      end
    endcase
    $display("power-up resets applied and released (order %s)", order);
    exercise();
    load_table();
    tables_loaded = 1;
    quiet_since_reset = 0;
    send_traffic(11);
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) fail($sformatf("%0d expected records missing", expected.size()));
    $display("records %0d of %0d", records, expected_total);
    core_reset(12);
    exercise();
    register_reset(3);
    exercise();
    tap_reset(2);
    exercise();

    // and in the middle of traffic, of a register access and of a TAP shift, where what is cut short is not checked
    record_check = 0;
    fork
      send_traffic(13);
      begin
        repeat (150) @(posedge clk);
        core_reset(12);
      end
    join
    quiet_since_reset = 0;
    repeat (3000) @(posedge clk);
    fork
      reg_access(0, 16'h0000, '0, data);
      begin
        repeat (3) @(posedge reg_clk);
        register_reset(3);
      end
    join
    fork
      read_idcode(0);
      begin
        repeat (12) @(posedge tck);
        tap_reset(2);
      end
    join
    tap_reset_by_tms();
    exercise();
    $display("records %0d after the reset in traffic", records_unchecked);
    expected.delete();
    expected_total = records;
    record_check = 1;
    send_traffic(17);
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) fail($sformatf("%0d expected records missing", expected.size()));
    $display("records %0d of %0d", records, expected_total);
    if (status_bit0_unknown) $display("NOTE: STATUS bit 0 (tables_invalid) read as unknown: it has no reset");
    if (records == 0 || records != expected_total) fail("the records were not all seen");
    finish_run(samples > 1000);
  end

  initial begin
    #200000;
    fail("watchdog");
    finish_run(0);
  end

  function automatic void finish_run(bit complete);
    $display("samples %0d, unknown %0d, other errors %0d", samples, unknowns, errors - unknowns);
    if (errors == 0 && complete) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
