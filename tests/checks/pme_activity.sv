`timescale 1ns / 1ps

// bound into the bench: traces one window of the workload and counts the macro enables in it
module pme_activity;

  localparam int MACROS = 44;

  real start_ns;
  real end_ns;
  string trace_file;
  bit active;
  bit done;

  logic [MACROS-1:0] enabled;
  string macro_name [MACROS];
  int enabled_cycles [MACROS];
  int cycles;

  `define PME_PART_MACROS(P) \
    for (genvar e = 0; e < 4; e++) begin : g_part``P \
      assign enabled[9 * P + e] = pme_tb.dut.u_part``P.g_engine[e].u_head.u_tt.u_macro.ce_in \
                                  | pme_tb.dut.u_part``P.g_engine[e].u_head.u_tt.u_macro.we_in; \
      assign enabled[9 * P + 4 + e] = pme_tb.dut.u_part``P.g_engine[e].u_head.u_cm.u_macro.ce_in \
                                      | pme_tb.dut.u_part``P.g_engine[e].u_head.u_cm.u_macro.we_in; \
    end \
    assign enabled[9 * P + 8] = pme_tb.dut.u_part``P.u_window.u_sram.u_macro.wen_in \
                                | pme_tb.dut.u_part``P.u_window.u_sram.u_macro.ren_in;

  `PME_PART_MACROS(0)
  `PME_PART_MACROS(1)
  `PME_PART_MACROS(2)
  `PME_PART_MACROS(3)

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign enabled[36 + b] = pme_tb.dut.g_bank[b].u_bank.u_sram.u_macro.ce_in
                             | pme_tb.dut.g_bank[b].u_bank.u_sram.u_macro.we_in;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 4; e++) begin
        macro_name[9 * p + e] = $sformatf("u_part%0d/g_engine[%0d].u_head.u_tt.u_macro fakeram_256x128", p, e);
        macro_name[9 * p + 4 + e] = $sformatf("u_part%0d/g_engine[%0d].u_head.u_cm.u_macro fakeram7_64x21", p, e);
      end
      macro_name[9 * p + 8] = $sformatf("u_part%0d/u_window.u_sram.u_macro fakeregfile_128x64", p);
    end
    for (int b = 0; b < 8; b++) macro_name[36 + b] = $sformatf("g_bank[%0d].u_bank.u_sram.u_macro fakeram7_256x256", b);
  end

  // enables are counted at every rising core-clock edge of the window, as the macro samples them
  always @(posedge pme_tb.ports.clk) begin
    if (active) begin
      for (int m = 0; m < MACROS; m++) begin
        if (enabled[m] !== 1'b0) enabled_cycles[m]++;
      end
      cycles++;
    end
  end

  initial begin
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(start_ns);
      if ($value$plusargs("activity_file=%s", trace_file)) begin
        $dumpfile(trace_file);
        $dumpvars(0, pme_tb.dut);
      end
      active = 1;
      #(end_ns - start_ns);
      active = 0;
      $dumpflush;
      $display("ACTIVITY window %0.1f %0.1f cycles %0d", start_ns, end_ns, cycles);
      for (int m = 0; m < MACROS; m++) $display("ACTIVITY macro %s %0d", macro_name[m], enabled_cycles[m]);
      $display("ACTIVITY done");
      $finish;
    end
  end

endmodule

bind pme_tb pme_activity u_activity ();
