`timescale 1ns / 1ps

module pme_idle_tb;

  localparam int MACROS = 44;
  localparam int IDLE_CYCLES = 2000;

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

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("[%0.3f ns] ERROR: %s", $realtime, text);
  endfunction

  `include "pme_host.svh"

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

  // enable pins of every macro: per partition four transition tables, four class maps and the window, then the banks
  logic [MACROS-1:0] enabled;
  string macro_name [MACROS];

  `define PME_PART_MACROS(P) \
    for (genvar e = 0; e < 4; e++) begin : g_part``P \
      assign enabled[9 * P + e] = dut.u_part``P.g_engine[e].u_head.u_tt.u_macro.ce_in \
                                  | dut.u_part``P.g_engine[e].u_head.u_tt.u_macro.we_in; \
      assign enabled[9 * P + 4 + e] = dut.u_part``P.g_engine[e].u_head.u_cm.u_macro.ce_in \
                                      | dut.u_part``P.g_engine[e].u_head.u_cm.u_macro.we_in; \
    end \
    assign enabled[9 * P + 8] = dut.u_part``P.u_window.u_sram.u_macro.wen_in \
                                | dut.u_part``P.u_window.u_sram.u_macro.ren_in;

  `PME_PART_MACROS(0)
  `PME_PART_MACROS(1)
  `PME_PART_MACROS(2)
  `PME_PART_MACROS(3)

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign enabled[36 + b] = dut.g_bank[b].u_bank.u_sram.u_macro.ce_in | dut.g_bank[b].u_bank.u_sram.u_macro.we_in;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 4; e++) begin
        macro_name[9 * p + e] = $sformatf("u_part%0d.g_engine[%0d].u_head.u_tt.u_macro", p, e);
        macro_name[9 * p + 4 + e] = $sformatf("u_part%0d.g_engine[%0d].u_head.u_cm.u_macro", p, e);
      end
      macro_name[9 * p + 8] = $sformatf("u_part%0d.u_window.u_sram.u_macro", p);
    end
    for (int b = 0; b < 8; b++) macro_name[36 + b] = $sformatf("g_bank[%0d].u_bank.u_sram.u_macro", b);
  end

  // enables are counted at every rising core-clock edge, as the macro samples them
  typedef enum int {PHASE_RESET, PHASE_LOAD, PHASE_TRAFFIC, PHASE_IDLE} phase_t;
  phase_t phase;
  int busy_count [MACROS];
  int idle_count [MACROS];
  int idle_cycles;

  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (enabled[m] !== 1'b0) begin
        if (phase == PHASE_TRAFFIC) busy_count[m]++;
        if (phase == PHASE_IDLE) idle_count[m]++;
      end
    end
    if (phase == PHASE_IDLE) idle_cycles++;
  end

  initial begin
    int waited;
    int idle_total;
    int busy_total;
    phase = PHASE_RESET;
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    m_match_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    #40.3 trst_n = 1;
    #7.1 reg_rst_n = 1;
    #3.3 rst_n = 1;
    repeat (20) @(posedge clk);

    phase = PHASE_LOAD;
    load_table();
    repeat (20) @(posedge clk);

    phase = PHASE_TRAFFIC;
    send_traffic(7);
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected records missing", expected.size()));
      foreach (expected[text]) $display("  missing %s", text);
    end

    // idle: from the cycle after the last record, with no traffic and no register access
    @(posedge clk);
    phase = PHASE_IDLE;
    repeat (IDLE_CYCLES) @(posedge clk);
    phase = PHASE_RESET;

    idle_total = 0;
    busy_total = 0;
    for (int m = 0; m < MACROS; m++) begin
      idle_total += idle_count[m];
      busy_total += busy_count[m];
      if (idle_count[m] != 0) fail($sformatf("%s enabled in %0d idle cycles", macro_name[m], idle_count[m]));
    end
    $display("records %0d, macro enables %0d in traffic, %0d in %0d idle cycles", records, busy_total, idle_total,
             idle_cycles);
    if (records != expected_total) fail($sformatf("%0d records, expected %0d", records, expected_total));

    // every engine gets traffic and every walk starts at one node, so a probe that saw nothing is not trusted
    for (int m = 0; m < 36; m++) begin
      if (busy_count[m] == 0) fail($sformatf("%s saw no enable in traffic", macro_name[m]));
    end
    if (busy_count[36 + ROOT_NODE % 8] == 0) fail("the root node's bank saw no enable in traffic");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
