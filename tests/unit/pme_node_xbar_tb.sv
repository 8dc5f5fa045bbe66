`timescale 1ns / 1ps

module pme_node_xbar_tb;

  localparam int REQUESTS = 3000;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [7:0]          req_valid = '0;
  logic [7:0][11:0]    req_addr = '0;
  logic [7:0]          rsp_valid;
  logic [7:0][127:0]   rsp_data;
  logic [7:0]          reg_access = '0;
  logic                reg_we = 1'b0;
  logic [7:0]          reg_row = '0;
  logic [255:0]        reg_wdata = '0;
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [7:0][7:0]     bank_row;
  logic [7:0]          bank_half;
  logic [7:0][127:0]   bank_node_data;
  logic [7:0][255:0]   bank_row_data;
  logic [7:0]          bist_done;
  logic [7:0]          bist_fail;

  pme_node_xbar dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .reg_access(reg_access),
    .reg_we(reg_we),
    .reg_row(reg_row),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_row(bank_row),
    .bank_half(bank_half),
    .bank_node_data(bank_node_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    pme_body_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .bist_rst(1'b1),
      .bist_en(1'b0),
      .bist_start(1'b0),
      .bist_done(bist_done[b]),
      .bist_fail(bist_fail[b]),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .row(bank_row[b]),
      .half(bank_half[b]),
      .wdata(reg_wdata),
      .node_data(bank_node_data[b]),
      .row_data(bank_row_data[b])
    );
  end

  always #0.4545 clk = ~clk;

  int          errors = 0;
  int          cycle = 0;
  int          served = 0;
  int          issued = 0;
  int          longest_wait = 0;
  int          fastest = 1000;
  int          request_cycle [8];
  logic [11:0] request_addr [8];
  bit          waiting [8];
  int          reg_reads = 0;
  bit          reg_read_pending = 1'b0;
  logic [2:0]  reg_read_bank;
  logic [7:0]  reg_read_row;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [127:0] node_value(input logic [11:0] node);
    return {4{node, 20'hC0DE5 ^ {8'd0, node}}};
  endfunction

  function automatic logic [255:0] row_value(input logic [2:0] bank, input logic [7:0] row);
    return {node_value({1'b1, row, bank}), node_value({1'b0, row, bank})};
  endfunction

  // fill every row through the register side
  task automatic load_banks();
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 256; r++) begin
        @(posedge clk);
        #0.1;
        reg_access = 8'd1 << b;
        reg_we = 1'b1;
        reg_row = 8'(r);
        reg_wdata = row_value(3'(b), 8'(r));
      end
    end
    @(posedge clk);
    #0.1;
    reg_access = '0;
    reg_we = 1'b0;
  endtask

  // walkers: one request outstanding each, random addresses; a few hot banks add contention
  always @(posedge clk) begin
    #0.1;
    if (!rst && cycle > 2100) begin
      req_valid = '0;
      for (int w = 0; w < 8; w++) begin
        if (rsp_valid[w]) begin
          check(waiting[w], $sformatf("walker %0d: response without a request", w));
          check(rsp_data[w] == node_value(request_addr[w]),
                $sformatf("walker %0d: node %h gave %h", w, request_addr[w], rsp_data[w]));
          if (cycle - request_cycle[w] > longest_wait) begin
            longest_wait = cycle - request_cycle[w];
          end
          if (cycle - request_cycle[w] < fastest) begin
            fastest = cycle - request_cycle[w];
          end
          waiting[w] = 1'b0;
          served++;
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (!waiting[w] && issued < REQUESTS && ($urandom % 3 != 0)) begin
          request_addr[w] = ($urandom % 2 == 0) ? 12'(($urandom % 512) * 8 + 3) : 12'($urandom % 4096);
          req_addr[w] = request_addr[w];
          req_valid[w] = 1'b1;
          request_cycle[w] = cycle;
          waiting[w] = 1'b1;
          issued++;
        end
      end
      if (reg_read_pending) begin
        check(bank_row_data[reg_read_bank] == row_value(reg_read_bank, reg_read_row),
              $sformatf("register read of bank %0d row %0d", reg_read_bank, reg_read_row));
        reg_reads++;
      end
      reg_read_pending = 1'b0;
      reg_access = '0;
      if ($urandom % 8 == 0) begin
        reg_read_bank = ($urandom % 2 == 0) ? 3'd3 : 3'($urandom % 8);
        reg_access = 8'd1 << reg_read_bank;
        reg_we = 1'b0;
        reg_row = 8'($urandom);
        reg_read_pending = 1'b1;
        reg_read_row = reg_row;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    load_banks();
    wait (cycle > 2100 && issued == REQUESTS);
    repeat (40) @(posedge clk);
    for (int w = 0; w < 8; w++) begin
      check(!waiting[w], $sformatf("walker %0d never answered", w));
    end
    $display("requests %0d, served %0d, register reads %0d, latency %0d to %0d cycles", issued, served, reg_reads, fastest,
             longest_wait);
    check(fastest == 2, "an uncontended request took other than two cycles from the request pin to the response");
    check(served == REQUESTS, "requests lost");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #30000;
    $display("BENCH FAIL");
    $finish;
  end

endmodule
