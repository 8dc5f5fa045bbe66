// testbench hooks, shared by every instance of the macro
package fakeram7_64x21_probe;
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

module fakeram7_64x21 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [5:0]  addr_in,
  input  wire [20:0] wd_in,
  output reg  [20:0] rd_out
);

  import fakeram7_64x21_probe::*;

  localparam integer DEPTH = 64;

  reg [20:0] mem [0:63];

  integer number;

  initial begin
    number = instances;
    instances = instances + 1;
  end

  // a write stores wd_in as is; only a read cycle leaves valid data on rd_out
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      if (fault_instance == number && fault_kind == 2 && addr_in == fault_aggressor && !mem[addr_in][fault_bit] &&
          wd_in[fault_bit])
        mem[fault_address][fault_bit] <= 1'b1;
      rd_out <= {21{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
      if (fault_instance == number && fault_kind < 2 && addr_in == fault_address) rd_out[fault_bit] <= fault_kind == 1;
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

  // clocks and accesses in the testbench's window
  integer window = -1;
  integer clocks;
  integer accesses;

  always @(posedge clk) begin
    if (window != mark) begin
      window = mark;
      clocks = 0;
      accesses = 0;
    end
    clocks = clocks + 1;
    if (ce_in !== 1'b0) accesses = accesses + 1;
    if (clocks > most_clocks) most_clocks = clocks;
    if (accesses > most_accesses) most_accesses = accesses;
  end

  // March C- follower: the first element may take the addresses in any order, every later up element must repeat
  // that order and every down element must reverse it. A cycle without an access ends a run, so that writes of zeros
  // just before the BIST cannot stand in for the start of its first element.
  integer element = -1;
  integer index;
  reg second;
  reg [5:0] order [0:DEPTH-1];
  reg [DEPTH-1:0] seen;
  reg [5:0] expect_address;
  reg match;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      expect_address = order[element == 3 || element == 4 ? DEPTH - 1 - index : index];
      case (element)
        0: match = we_in && wd_in == {21{1'b0}} && !seen[addr_in];
        1, 2, 3, 4: match = we_in == second && addr_in == expect_address &&
                            (!we_in || wd_in == {21{element == 1 || element == 3}});
        5: match = !we_in && addr_in == expect_address;
        default: match = 1'b0;
      endcase
      if (match) begin
        if (element == 0) begin
          order[index] = addr_in;
          seen[addr_in] = 1'b1;
        end
        second = element >= 1 && element <= 4 && !second;
        if (!second) index = index + 1;
        if (index == DEPTH) begin
          element = element == 5 ? -1 : element + 1;
          index = 0;
          if (element == -1) marches = marches + 1;
        end
      end else if (we_in && wd_in == {21{1'b0}}) begin
        seen = {DEPTH{1'b0}};
        seen[addr_in] = 1'b1;
        order[0] = addr_in;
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
