`timescale 1ns/1ps

module pme_mbist_march_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        rst;
  logic        start;
  logic        done;
  logic        fail;
  logic        ce;
  logic        we;
  logic [5:0]  addr;
  logic [20:0] wdata;
  logic [20:0] rdata;
  logic [20:0] mem [64];
  int          stuck_addr;
  int          stuck_bit;
  logic        stuck_value;
  int          errors = 0;

  pme_mbist_march #(
    .DEPTH(64),
    .WIDTH(21),
    .ADDR_WIDTH(6)
  ) dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .done(done),
    .fail(fail),
    .bist_ce(ce),
    .bist_we(we),
    .bist_addr(addr),
    .bist_wdata(wdata),
    .rdata(rdata)
  );

  // memory with an optional stuck-at bit; the output is unknown after a cycle without a read
  always @(posedge clk) begin
    if (ce & we) begin
      mem[addr] <= wdata;
    end
    if (ce & ~we) begin
      rdata <= mem[addr];
      if (int'(addr) == stuck_addr) begin
        rdata[stuck_bit] <= stuck_value;
      end
    end else begin
      rdata <= {21{1'bx}};
    end
  end

  task automatic run(input int addr_fault, input int bit_fault, input logic value_fault, input logic want_fail);
    int cycles = 0;
    stuck_addr = addr_fault;
    stuck_bit = bit_fault;
    stuck_value = value_fault;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    while (!done && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done || fail != want_fail || cycles != 10 * 64 + 1) begin
      $display("BENCH FAIL fault at %0d bit %0d: done %0d fail %0d after %0d cycles", addr_fault, bit_fault, done, fail,
               cycles);
      errors++;
    end
    start <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  initial begin
    rst = 1'b1;
    start = 1'b0;
    stuck_addr = -1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    run(-1, 0, 1'b0, 1'b0);
    run(17, 4, 1'b1, 1'b1);
    run(0, 20, 1'b0, 1'b1);
    run(63, 0, 1'b1, 1'b1);
    run(-1, 0, 1'b0, 1'b0);

    // reset clears the results
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (done || fail) begin
      $display("BENCH FAIL results survive reset");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
