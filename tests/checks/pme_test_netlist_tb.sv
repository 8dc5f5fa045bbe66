`timescale 1ns / 1ps

`ifdef TEST_NETLIST_TOP

// the test access port and the memory BIST of pme_top, driven from its ports with the bench's TAP and BIST tasks
module pme_test_netlist_tb;

  import pme_bench_pkg::*;
  import pme_rules_pkg::seed_random;

  pme_port_if ports ();

  logic rst_n;
  logic reg_rst_n;
  logic tms;
  logic tdi;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic s_axis_tvalid;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [3:0] s_axis_tdest;
  logic [16:0] s_axis_tuser;
  logic m_match_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  logic tdo;
  logic [35:0] scan_out;
  logic s_axis_tready;
  logic m_match_valid;
  logic [63:0] m_match_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  pme_top dut (
    .clk(ports.clk),
    .rst_n(rst_n),
    .reg_clk(ports.reg_clk),
    .reg_rst_n(reg_rst_n),
    .tck(ports.tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .m_match_valid(m_match_valid),
    .m_match_ready(m_match_ready),
    .m_match_data(m_match_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // inputs through variables and outputs copied on change, as in the bench's own top (tb/pme_tb.sv)
  always begin
    rst_n = ports.rst_n;
    reg_rst_n = ports.reg_rst_n;
    tms = ports.tms;
    tdi = ports.tdi;
    trst_n = ports.trst_n;
    test_mode = ports.test_mode;
    scan_en = ports.scan_en;
    scan_in = ports.scan_in;
    s_axis_tvalid = ports.s_axis_tvalid;
    s_axis_tdata = ports.s_axis_tdata;
    s_axis_tkeep = ports.s_axis_tkeep;
    s_axis_tlast = ports.s_axis_tlast;
    s_axis_tdest = ports.s_axis_tdest;
    s_axis_tuser = ports.s_axis_tuser;
    m_match_ready = ports.m_match_ready;
    reg_req = ports.reg_req;
    reg_we = ports.reg_we;
    reg_addr = ports.reg_addr;
    reg_wdata = ports.reg_wdata;
    @(ports.rst_n, ports.reg_rst_n, ports.tms, ports.tdi, ports.trst_n, ports.test_mode, ports.scan_en, ports.scan_in,
      ports.s_axis_tvalid, ports.s_axis_tdata, ports.s_axis_tkeep, ports.s_axis_tlast, ports.s_axis_tdest,
      ports.s_axis_tuser, ports.m_match_ready, ports.reg_req, ports.reg_we, ports.reg_addr, ports.reg_wdata);
  end

  always @(tdo) if (ports.tdo !== tdo) ports.tdo = tdo;
  always @(scan_out) if (ports.scan_out !== scan_out) ports.scan_out = scan_out;
  always @(s_axis_tready) if (ports.s_axis_tready !== s_axis_tready) ports.s_axis_tready = s_axis_tready;
  always @(m_match_valid) if (ports.m_match_valid !== m_match_valid) ports.m_match_valid = m_match_valid;
  always @(m_match_data) if (ports.m_match_data !== m_match_data) ports.m_match_data = m_match_data;
  always @(reg_ack) if (ports.reg_ack !== reg_ack) ports.reg_ack = reg_ack;
  always @(reg_rdata) if (ports.reg_rdata !== reg_rdata) ports.reg_rdata = reg_rdata;

  // clocks: core 0.909 ns, register port 5 ns, test port 10 ns while enabled
  localparam real CORE_PERIOD_NS = 0.909;

  initial begin
    ports.clk = 0;
    forever begin
      #0.454;
      ports.clk = 1;
      #0.455;
      ports.clk = 0;
    end
  end

  initial begin
    ports.reg_clk = 0;
    #1.3;
    forever begin
      #2.5;
      ports.reg_clk = ~ports.reg_clk;
    end
  end

  initial begin
    ports.tck = 0;
    #3.7;
    forever begin
      if (ports.tck_enable === 1'b1) begin
        #5;
        ports.tck = 1;
        #5;
        ports.tck = 0;
      end else begin
        @(ports.tck_enable);
      end
    end
  end

  // expected values from the interface specification, given by the check script
  logic [31:0] idcode;
  logic [3:0] code_idcode;
  logic [3:0] code_bypass;
  logic [3:0] code_mbist_ctrl;
  logic [3:0] code_mbist_status;
  real limit_ns;

  pme_bench bench;
  string item;
  int item_errors;
  int items_failed;

  function automatic void begin_item(string name);
    item = name;
    item_errors = bench.errors;
  endfunction

  function automatic void end_item(string checked, string result);
    if (bench.errors == item_errors) begin
      $display("RESULT %s PASS %s: %s", item, checked, result);
    end else begin
      $display("RESULT %s FAIL %s: %0d checks failed", item, checked, bench.errors - item_errors);
      items_failed++;
    end
  endfunction

  initial begin
    #1;
    while ($realtime < limit_ns) #1000;
    $display("RESULT %s FAIL time-out: not finished within %0.0f ns of simulated time", item, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit [63:0] captured;
    bit [63:0] pattern;
    bit seen_low;
    bit [3:0] codes[2];
    longint unsigned start_cycle;
    int macros;

    item = "setup";
    limit_ns = 2000000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    if (!$value$plusargs("idcode=%h", idcode) || !$value$plusargs("ir_idcode=%b", code_idcode) ||
        !$value$plusargs("ir_bypass=%b", code_bypass) || !$value$plusargs("ir_mbist_ctrl=%b", code_mbist_ctrl) ||
        !$value$plusargs("ir_mbist_status=%b", code_mbist_status)) begin
      $display("RESULT setup FAIL the expected IDCODE or an instruction code was not given");
      $display("BENCH FAIL");
      $finish;
    end

    #0.001;
    bench = new(ports, "test-netlist", CORE_PERIOD_NS);
    seed_random(1);
    bench.ready_percent = 100;
    bench.set_order_spread();
    ports.tck_enable = 0;
    fork
      bench.cycle_counter();
      bench.stream_source();
      bench.record_sink();
      bench.core_reset_watch();
      bench.register_reset_watch();
    join_none

    // the bench's BIST runs use its own instruction codes
    if (code_mbist_ctrl !== IR_MBIST_CTRL || code_mbist_status !== IR_MBIST_STATUS)
      bench.fail($sformatf("specification's MBIST codes %b and %b differ from the bench's %b and %b", code_mbist_ctrl,
                           code_mbist_status, IR_MBIST_CTRL, IR_MBIST_STATUS));

    // TAP reset: trst_n at start-up with tck stopped, then five tms-high clocks from BYPASS. Each time the 32-bit
    // IDCODE register must be selected, with bit 0 captured as 1.
    begin_item("tap-reset");
    fork
      bench.start_up();
      begin
        #0.5;
        while (ports.trst_n !== 1'b1) begin
          if (ports.tdo !== 1'b0) bench.fail("tdo not 0 during trst_n");
          seen_low = 1;
          #1;
        end
      end
    join
    if (!seen_low) bench.fail("trst_n was not seen low");
    ports.tck_enable = 1;
    pattern = 64'h0000_0000_c3a5_96e1;
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        bench.tap_step(0, 0, captured[0]);
      end else begin
        bench.tap_instruction(code_bypass);
        bench.tap_reset_by_tms();
      end
      bench.tap_dr(64, pattern, captured);
      if (captured[0] !== 1'b1 || captured[63:32] !== pattern[31:0])
        bench.fail($sformatf("after the %s the data register gave %h, expected a 32-bit register with bit 0 set",
                             round == 0 ? "trst_n" : "five tms-high clocks", captured));
    end
    end_item("trst_n, then five tms-high clocks from BYPASS",
             "each selects the 32-bit IDCODE register, and tdo is 0 outside the shift states");

    // IDCODE, straight and through Pause-DR
    begin_item("idcode");
    bench.tap_instruction(code_idcode);
    bench.tap_dr(32, 0, captured);
    if (captured[31:0] !== idcode)
      bench.fail($sformatf("IDCODE %h, expected %h from the specification", captured[31:0], idcode));
    bench.tap_idcode_paused();
    end_item($sformatf("instruction %b, expected %h from the specification", code_idcode, idcode),
             $sformatf("read %h, and the same through Pause-DR", captured[31:0]));

    // BYPASS and an unused code: one bit of delay, capturing 0
    begin_item("bypass");
    pattern = 64'h0000_0000_5b3c_a0f7;
    codes = '{code_bypass, 4'b0101};
    foreach (codes[i]) begin
      bench.tap_instruction(codes[i]);
      bench.tap_dr(33, pattern, captured);
      if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
        bench.fail($sformatf("instruction %b shifted out %h for %h, expected one bit of delay after a 0", codes[i],
                             captured[32:0], pattern[31:0]));
    end
    end_item($sformatf("instruction %b and the unused 0101", code_bypass),
             "each captures 0 and gives tdi back on tdo one tck later");

    // one BIST run over every macro, requested and read through the TAP
    begin_item("bist-pass");
    macros = 0;
    for (int k = 0; k < pme_bench::KINDS; k++) begin
      macros += bench.macro_instances(k);
      if (bench.macro_instances(k) != pme_bench::KIND_COUNT[k])
        bench.fail($sformatf("%0d %s macros, expected %0d", bench.macro_instances(k), pme_bench::KIND_NAME[k],
                             pme_bench::KIND_COUNT[k]));
    end
    bench.tap_instruction(code_mbist_status);
    bench.tap_dr(2, 0, captured);
    if (captured[1:0] !== 2'b00) bench.fail($sformatf("MBIST_STATUS %b before any run, expected 00", captured[1:0]));
    start_cycle = bench.cycle;
    bench.bist_whole_run("without faults");
    end_item($sformatf("one run over %0d macros through the TAP", macros),
             $sformatf("March C- once at each, MBIST_STATUS 01, STATUS read back; %0d core cycles, request to release",
                       bench.cycle - start_cycle));

    // each macro in turn with one fault, then a run without faults
    begin_item("bist-faults");
    start_cycle = bench.cycle;
    bench.bist_faults();
    end_item($sformatf("%0d runs with one faulty macro each, then one without", macros),
             $sformatf("MBIST_STATUS 11 after each faulty run and 01 after the last; %0d core cycles",
                       bench.cycle - start_cycle));

    $display("items failed %0d, errors %0d, %0.0f ns", items_failed, bench.errors, $realtime);
    if (items_failed == 0 && bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of the TAP and BIST items failed", items_failed);
    end
    $finish;
  end

endmodule

`else

// the partition's memory BIST driven through its own bist_* ports, as the top's BIST controller drives it
module pme_test_netlist_tb;

  import pme_bench_pkg::*;
  import pme_rules_pkg::seed_random;
  import pme_rules_pkg::pick;

  // macros of one partition: transition tables, class maps and the window; the banks are the top's
  localparam int PART_COUNT[4] = '{4, 4, 1, 0};
  localparam int RUN_CYCLES = 4000;

  logic clk;
  logic rst_n;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  pme_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .in_valid(1'b0),
    .in_engine(2'd0),
    .in_data(128'd0),
    .in_count(5'd0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_continue(1'b0),
    .in_tag(16'd0),
    .in_beat_credit(),
    .in_byte_credit(),
    .in_chunk_credit(),
    .node_req_valid(),
    .node_req_addr(),
    .node_rsp_valid(2'd0),
    .node_rsp_data(256'd0),
    .match_valid(),
    .match_data(),
    .match_credit(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_bcast(1'b0),
    .cfg_addr(13'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata()
  );

  initial begin
    clk = 0;
    forever begin
      #0.454;
      clk = 1;
      #0.455;
      clk = 0;
    end
  end

  // the bench object serves only its macro hooks here
  pme_bench bench;
  int marches_before[4];
  int errors;
  int items_failed;
  real limit_ns;
  string item;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] ERROR: %s", $realtime, text);
  endfunction

  // one run: select, start a few cycles later, wait for done, then release
  task automatic bist_run(string when, bit expect_fail, output int cycles);
    for (int k = 0; k < 4; k++) marches_before[k] = bench.macro_marches(k);
    @(negedge clk);
    bist_en = 1;
    repeat (8) @(negedge clk);
    bist_start = 1;

    // done of the run before stays until the start has passed the input flops and cleared the marches
    repeat (4) @(negedge clk);
    if (bist_done !== 1'b0) fail($sformatf("bist_done %b four cycles after the start %s, expected 0", bist_done, when));
    cycles = 4;
    while (bist_done !== 1'b1 && cycles < RUN_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1) fail($sformatf("bist_done not seen within %0d cycles of the start %s", RUN_CYCLES, when));
    else if (bist_fail !== expect_fail) fail($sformatf("bist_fail %b %s, expected %b", bist_fail, when, expect_fail));
    for (int k = 0; k < 4; k++) begin
      if (bench.macro_marches(k) - marches_before[k] != PART_COUNT[k])
        fail($sformatf("%0d whole March C- runs at the %0d %s macros %s, expected one each",
                       bench.macro_marches(k) - marches_before[k], PART_COUNT[k], pme_bench::KIND_NAME[k], when));
    end
    bist_start = 0;
    repeat (4) @(negedge clk);
    bist_en = 0;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    #1;
    while ($realtime < limit_ns) #1000;
    $display("RESULT %s FAIL time-out: not finished within %0.0f ns of simulated time", item, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int cycles;
    int total;
    int errors_before;
    int macros;
    int fault;
    int address;
    int aggressor;

    item = "setup";
    limit_ns = 500000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    bench = new(null, "test-netlist", 0.909);
    seed_random(1);
    rst_n = 0;
    bist_en = 0;
    bist_start = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);

    item = "bist-pass";
    macros = 0;
    for (int k = 0; k < 4; k++) begin
      macros += bench.macro_instances(k);
      if (bench.macro_instances(k) != PART_COUNT[k])
        fail($sformatf("%0d %s macros, expected %0d", bench.macro_instances(k), pme_bench::KIND_NAME[k],
                       PART_COUNT[k]));
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after reset, expected 0", bist_done, bist_fail));
    bist_run("without faults", 0, cycles);
    if (errors == 0) begin
      $display("RESULT %s PASS one run over %0d macros: March C- once at each, bist_done %0d cycles after the %s",
               item, macros, cycles, "start, bist_fail 0");
    end else begin
      $display("RESULT %s FAIL one run over %0d macros: %0d checks failed", item, macros, errors);
      items_failed++;
    end

    // each macro in turn with one fault: stuck at 0, stuck at 1, or set by a rising write at a higher address
    item = "bist-faults";
    errors_before = errors;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < PART_COUNT[k]; i++) begin
        fault = (i + k) % 3;
        address = fault == 2 ? pick(0, pme_bench::KIND_DEPTH[k] - 2) : pick(0, pme_bench::KIND_DEPTH[k] - 1);
        aggressor = fault == 2 ? pick(address + 1, pme_bench::KIND_DEPTH[k] - 1) : 0;
        bench.macro_fault(k, i, fault, address, aggressor, pick(0, pme_bench::KIND_WIDTH[k] - 1));
        bist_run($sformatf("with a fault of kind %0d in %s %0d at address %0d", fault, pme_bench::KIND_NAME[k], i,
                           address), 1, cycles);
        bench.macro_fault(k, -1, 0, 0, 0, 0);
        total++;
      end
    end
    bist_run("after the faults were taken out", 0, cycles);
    if (errors == errors_before) begin
      $display("RESULT %s PASS %0d runs with one faulty macro each, then one without: bist_fail 1 after each faulty %s",
               item, total, "run and 0 after the last");
    end else begin
      $display("RESULT %s FAIL %0d runs with one faulty macro each, then one without: %0d checks failed", item, total,
               errors - errors_before);
      items_failed++;
    end

    $display("items failed %0d, errors %0d, %0.0f ns", items_failed, errors, $realtime);
    if (items_failed == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of the BIST items failed", items_failed);
    end
    $finish;
  end

endmodule

`endif
