module pme_tb;

  import pme_bench_pkg::*;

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

  // The simulator can leave logic that reads nothing but an interface member written through the virtual interface
  // in its time-zero settle step, where it is never evaluated again. Inputs therefore reach the dut through variables
  // that this process writes, in the same time step as the bench's write.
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

  // Outputs are copied into the interface only when they change. The simulator wakes the bench on every write to an
  // interface member, and outputs gated by a reset are rewritten on each evaluation, which never settles.
  always @(tdo) if (ports.tdo !== tdo) ports.tdo = tdo;
  always @(scan_out) if (ports.scan_out !== scan_out) ports.scan_out = scan_out;
  always @(s_axis_tready) if (ports.s_axis_tready !== s_axis_tready) ports.s_axis_tready = s_axis_tready;
  always @(m_match_valid) if (ports.m_match_valid !== m_match_valid) ports.m_match_valid = m_match_valid;
  always @(m_match_data) if (ports.m_match_data !== m_match_data) ports.m_match_data = m_match_data;
  always @(reg_ack) if (ports.reg_ack !== reg_ack) ports.reg_ack = reg_ack;
  always @(reg_rdata) if (ports.reg_rdata !== reg_rdata) ports.reg_rdata = reg_rdata;

  real core_period_ns;
  int core_high_ps;
  int core_low_ps;
  string test_name;
  int seed;
  pme_bench bench;

  // clocks: core from +period_ns, register port 5 ns, test port 10 ns while enabled
  initial begin
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = ($rtoi(core_period_ns * 1000.0 + 0.5) + 1) / 2;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    ports.clk = 0;
    forever begin
      #(core_low_ps / 1000.0);
      ports.clk = 1;
      #(core_high_ps / 1000.0);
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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #0.001;
    bench = new(ports, test_name, core_period_ns);
    bench.run(seed);
  end

endmodule
