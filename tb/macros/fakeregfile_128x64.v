// testbench hooks, shared by every instance of the macro
package fakeregfile_128x64_probe;
  int instances = 0;
  // the testbench opens a window by advancing mark, and most_* then hold the highest count of any one instance in it
  int mark = 0;
  int most_clocks = 0;
  int most_accesses = 0;
  // whole March C- runs seen at the pins
  int marches = 0;
  // A fault in instance fault_instance, none for -1. Kinds 0 and 1 stick fault_bit of fault_address at that value, and
  // kind 2 sets that bit whenever a write takes the same bit of fault_aggressor from 0 to 1.
  int fault_instance = -1;
  int fault_kind = 0;
  int fault_address = 0;
  int fault_aggressor = 0;
  int fault_bit = 0;
endpackage

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  import fakeregfile_128x64_probe::*;

  localparam integer DEPTH = 128;

  reg [63:0] mem [0:127];

  integer number;

  initial begin
    number = instances;
    instances = instances + 1;
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_instance == number && fault_kind == 2 && waddr_in == fault_aggressor && !mem[waddr_in][fault_bit] &&
          wdata_in[fault_bit] && wmask_in[fault_bit])
        mem[fault_address][fault_bit] <= 1'b1;
    end
  end

  // bits written in the same cycle read as unknown, when both ports share one clock
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
        if (fault_instance == number && fault_kind < 2 && raddr_in == fault_address)
          rdata_out[fault_bit] <= fault_kind == 1;
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // clocks and accesses in the testbench's window, counted on the write clock
  integer window = -1;
  integer clocks;
  integer accesses;

  always @(posedge wclk) begin
    if (window != mark) begin
      window = mark;
      clocks = 0;
      accesses = 0;
    end
    clocks = clocks + 1;
    if (wen_in !== 1'b0 || ren_in !== 1'b0) accesses = accesses + 1;
    if (clocks > most_clocks) most_clocks = clocks;
    if (accesses > most_accesses) most_accesses = accesses;
  end

  // March C- follower: the first element may take the addresses in any order, every later up element must repeat
  // that order and every down element must reverse it. A cycle without exactly one access ends a run, so that writes
  // of zeros just before the BIST cannot stand in for the start of its first element.
  integer element = -1;
  integer index;
  reg second;
  reg [6:0] order [0:DEPTH-1];
  reg [DEPTH-1:0] seen;
  reg write;
  reg [6:0] address;
  reg [6:0] expect_address;
  reg match;

  always @(posedge wclk) begin
    if ((wen_in === 1'b1) != (ren_in === 1'b1) && (wen_in !== 1'b1 || wmask_in === {64{1'b1}})) begin
      write = wen_in;
      address = write ? waddr_in : raddr_in;
      expect_address = order[element == 3 || element == 4 ? DEPTH - 1 - index : index];
      case (element)
        0: match = write && wdata_in == {64{1'b0}} && !seen[address];
        1, 2, 3, 4: match = write == second && address == expect_address &&
                            (!write || wdata_in == {64{element == 1 || element == 3}});
        5: match = !write && address == expect_address;
        default: match = 1'b0;
      endcase
      if (match) begin
        if (element == 0) begin
          order[index] = address;
          seen[address] = 1'b1;
        end
        second = element >= 1 && element <= 4 && !second;
        if (!second) index = index + 1;
        if (index == DEPTH) begin
          element = element == 5 ? -1 : element + 1;
          index = 0;
          if (element == -1) marches = marches + 1;
        end
      end else if (write && wdata_in == {64{1'b0}}) begin
        seen = {DEPTH{1'b0}};
        seen[address] = 1'b1;
        order[0] = address;
        element = 0;
        index = 1;
        second = 1'b0;
      end else begin
        element = -1;
      end
    end else begin
      element = -1;
    end
  end

endmodule
