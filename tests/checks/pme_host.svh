// register, stream and record host shared by the check harnesses; the including module declares the ports of
// pme_top under their own names and a function fail(string)

localparam logic [15:0] BROADCAST = 16'h0800;
localparam logic [7:0] HIT_BYTE = 8'h61;
localparam logic [7:0] BODY_BYTE = 8'h62;
localparam logic [15:0] RULE = 16'h1234;
localparam int ROOT_NODE = 8;

// inputs change at falling edges, so every handshake is judged on values that are stable until the next rising edge

task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
  int waited;
  @(negedge reg_clk);
  reg_req = 1;
  reg_we = write;
  reg_addr = address;
  reg_wdata = data;
  waited = 0;
  rdata = 'x;
  forever begin
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1) break;
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      break;
    end
    waited++;
    if (waited > 400) begin
      fail($sformatf("register access to %h got no reg_ack", address));
      break;
    end
  end
  @(negedge reg_clk);
  reg_req = 0;
  reg_we = 0;
  @(negedge reg_clk);
endtask

task automatic reg_write(logic [15:0] address, logic [31:0] data);
  logic [31:0] rdata;
  reg_access(1, address, data, rdata);
endtask

// one rule in every engine: byte 0x61 is a head hit from any state, and the root node's path byte 0x62 completes
// the match, so each "ab" in a flow is one match ending on the "b"

task automatic load_table();
  logic [127:0] row;
  logic [255:0] bank_row;
  logic [127:0] node;
  for (int a = 0; a < 64; a++) begin
    reg_write(BROADCAST + 16'h400 + 16'(a), (a == HIT_BYTE / 4) ? 32'(1) << (5 * (HIT_BYTE % 4)) : 32'd0);
  end
  row = '0;
  row[8 +: 8] = 8'h81;
  for (int state_row = 0; state_row <= 2; state_row += 2) begin
    for (int w = 0; w < 4; w++) reg_write(BROADCAST + 16'(4 * state_row + w), row[32 * w +: 32]);
  end
  reg_write(BROADCAST + 16'h440, 32'(ROOT_NODE - 1));
  node = '0;
  node[126] = 1'b1;
  node[125:110] = RULE;
  node[109:106] = 4'd1;
  node[42 +: 8] = BODY_BYTE;
  bank_row = {128'd0, node};
  for (int w = 0; w < 8; w++) begin
    reg_write(16'h4000 + 16'(8 * (256 * (ROOT_NODE % 8) + (ROOT_NODE / 8) % 256) + w), bank_row[32 * w +: 32]);
  end
endtask

// stream source and expected records

int expected[string];
int expected_total;
int records;
int records_unchecked;
bit record_check = 1;
int flow_hit[16];

function automatic string match_record(int engine, int tag, int offset);
  return $sformatf("match e%0d t%0d o%0d r%0d", engine, tag, offset, RULE);
endfunction

function automatic string end_record(int engine, int tag, int count, int match_count);
  return $sformatf("end e%0d t%0d n%0d m%0d", engine, tag, count, match_count);
endfunction

task automatic send_chunk(int engine, int tag, byte unsigned data[$], bit continues);
  int match_count;
  int beats;
  match_count = 0;
  foreach (data[i]) begin
    if (flow_hit[engine] && data[i] == BODY_BYTE) begin
      expected[match_record(engine, tag, i)]++;
      expected_total++;
      match_count++;
    end
    flow_hit[engine] = data[i] == HIT_BYTE;
  end
  if (!continues) flow_hit[engine] = 0;
  expected[end_record(engine, tag, data.size(), match_count)]++;
  expected_total++;
  beats = (data.size() + 15) / 16;
  for (int b = 0; b < beats; b++) begin
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdest = 4'(engine);
    s_axis_tuser = {continues, 16'(tag)};
    s_axis_tlast = b == beats - 1;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    for (int k = 0; k < 16; k++) begin
      if (16 * b + k < data.size()) begin
        s_axis_tdata[8 * k +: 8] = data[16 * b + k];
        s_axis_tkeep[k] = 1'b1;
      end
    end
    while (s_axis_tready !== 1'b1) @(negedge clk);
  end
  @(negedge clk);
  s_axis_tvalid = 0;
endtask

// records are taken in every cycle (m_match_ready stays high) and checked off against the expected ones
always @(negedge clk) begin
  if (m_match_valid === 1'b1 && m_match_ready === 1'b1 && !record_check) begin
    records_unchecked++;
  end else if (m_match_valid === 1'b1 && m_match_ready === 1'b1) begin
    string text;
    records++;
    if (m_match_data[63]) begin
      text = end_record(m_match_data[61:58], m_match_data[57:42], m_match_data[41:26], m_match_data[25:10]);
    end else begin
      text = match_record(m_match_data[61:58], m_match_data[57:42], m_match_data[41:26]);
      if (m_match_data[25:10] != RULE) fail($sformatf("record %h: rule", m_match_data));
    end
    if (expected.exists(text) && expected[text] > 0) begin
      expected[text]--;
      if (expected[text] == 0) expected.delete(text);
    end else begin
      fail($sformatf("unexpected record %h (%s)", m_match_data, text));
    end
  end
end

function automatic byte unsigned traffic_byte(ref int unsigned state);
  state = state * 1103515245 + 12345;
  case (state[17:16])
    2'd0: return HIT_BYTE;
    2'd1: return BODY_BYTE;
    default: return 8'(8'h63 + state[20:18]);
  endcase
endfunction

// two flows an engine, the first split into two chunks, all engines at once
task automatic send_traffic(int unsigned seed);
  byte unsigned data[$];
  int unsigned state;
  state = seed;
  for (int round = 0; round < 3; round++) begin
    for (int engine = 0; engine < 16; engine++) begin
      data = {};
      repeat (20 + 13 * round + engine) data.push_back(traffic_byte(state));
      send_chunk(engine, 100 * round + engine, data, round == 0);
    end
  end
endtask
