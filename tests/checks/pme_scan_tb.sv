`timescale 1ns / 1ps

module pme_scan_tb;

  // PORTS, SHIFTS and the LENGTH of each chain, written by scripts/check_scan.py from the level's chain table
  `include "scan_chains.svh"

  logic             clk;
  logic             reg_clk;
  logic             rst_n;
  logic             test_mode;
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  pme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(rst_n),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(1'b0),
    .tdo(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(128'd0),
    .s_axis_tkeep(16'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tdest(4'd0),
    .s_axis_tuser(17'd0),
    .m_match_valid(),
    .m_match_ready(1'b0),
    .m_match_data(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata()
  );
`else
  pme_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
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
`endif

  // shift clock of 10 ns on both scan clocks
  initial begin
    clk = 0;
    reg_clk = 0;
    forever begin
      #5;
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  // every flop starts unknown; a chain of n flops gives back the bit shifted in n edges earlier, inverted when n is
  // odd, because each scan flop has only an inverted output
  logic history [PORTS][SHIFTS];
  logic [15:0] pattern [PORTS];
  int compared [PORTS];
  int mismatches [PORTS];
  int errors;
  int chains;

  initial begin
    logic expected;
    test_mode = 1;
    scan_en = 1;
    rst_n = 1;
    // the first edge comes before the pattern starts, so it shifts in an unknown bit
    scan_in = 'x;
    for (int c = 0; c < PORTS; c++) pattern[c] = 16'hACE1 ^ 16'(c * 16'h1F35);
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int c = 0; c < PORTS; c++) begin
        if (t >= LENGTH[c]) begin
          expected = history[c][t - LENGTH[c]] ^ LENGTH[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3)
              $display("ERROR: chain %0d after %0d shifts: scan_out %b, expected %b", c, t, scan_out[c], expected);
          end
        end else if (t == LENGTH[c] - 1 && !$isunknown(scan_out[c])) begin
          mismatches[c]++;
          $display("ERROR: chain %0d gives a known bit after %0d shifts, before its length %0d", c, t, LENGTH[c]);
        end
        pattern[c] = {pattern[c][14:0], pattern[c][15] ^ pattern[c][13] ^ pattern[c][12] ^ pattern[c][10]};
        history[c][t] = pattern[c][0];
        scan_in[c] = pattern[c][0];
      end
    end
    for (int c = 0; c < PORTS; c++) begin
      chains++;
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", c, LENGTH[c], compared[c], mismatches[c]);
      if (compared[c] < 32 || mismatches[c] != 0) errors++;
    end
    $display("chains %0d, failing %0d", chains, errors);
    if (errors == 0 && chains > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
