`timescale 1ns / 1ps

module pme_match_merge_tb;

  localparam int RECORDS = 2000;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [3:0]         part_valid = '0;
  logic [3:0][63:0]   part_data = '0;
  logic [3:0]         part_credit;
  logic               m_valid;
  logic               m_ready = 1'b0;
  logic [63:0]        m_data;

  pme_match_merge dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_credit(part_credit),
    .m_valid(m_valid),
    .m_ready(m_ready),
    .m_data(m_data)
  );

  always #0.4545 clk = ~clk;

  int          errors = 0;
  int          cycle = 0;
  int          credits [4] = '{2, 2, 2, 2};
  int          sent [4];
  int          received [4];
  int          busy_window = 0;
  bit          last_stalled = 1'b0;
  logic [63:0] last_data;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // records carry their partition and sequence number; the partition field [61:60] is left 0 by the sender
  function automatic logic [63:0] record(input int part, input int number);
    return {2'b00, 2'b00, 2'(part), 16'(number), 42'h15A5A5A5A5 ^ 42'(number * 7)};
  endfunction

  // partitions send against their credits; the sink has long stalls, then runs at full rate
  always @(posedge clk) begin
    #0.1;
    cycle++;
    if (!rst) begin
      if (last_stalled) begin
        check(m_valid && m_data == last_data, "record changed or withdrawn while m_match_ready was low");
      end
      for (int p = 0; p < 4; p++) begin
        if (part_credit[p]) begin
          credits[p]++;
          check(credits[p] <= 2, $sformatf("partition %0d has %0d credits", p, credits[p]));
        end
      end
      part_valid = '0;
      for (int p = 0; p < 4; p++) begin
        if (credits[p] > 0 && sent[p] < RECORDS && cycle < 3450 && ($urandom % 4 != 0 || cycle > 3000)) begin
          part_valid[p] = 1'b1;
          part_data[p] = record(p, sent[p]);
          sent[p]++;
          credits[p]--;
        end
      end
      if (cycle < 1000) begin
        m_ready = ($urandom % 2 == 0);
      end else if (cycle < 1600) begin
        m_ready = 1'b0;
      end else if (cycle < 3000) begin
        m_ready = ($urandom % 4 != 0);
      end else begin
        m_ready = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    logic [1:0] part;
    if (!rst && m_valid && m_ready) begin
      part = m_data[61:60];
      check(m_data == (record(int'(part), received[part]) | (64'(part) << 60)),
            $sformatf("partition %0d record %0d: %h", part, received[part], m_data));
      received[part]++;
      if (cycle >= 3100 && cycle < 3400) begin
        busy_window++;
      end
    end
    last_stalled <= !rst && m_valid && !m_ready;
    last_data <= m_data;
  end

  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    wait (cycle > 3500);
    for (int p = 0; p < 4; p++) begin
      check(received[p] == sent[p], $sformatf("partition %0d: %0d sent, %0d received", p, sent[p], received[p]));
    end
    $display("records out in cycles 3100 to 3399: %0d", busy_window);
    check(busy_window == 300, "the merge did not send one record a cycle while every partition had records");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
