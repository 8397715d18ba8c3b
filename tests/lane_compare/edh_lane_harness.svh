// ============================================================================
// edh_lane_harness.svh : lane and reference lane, clock, results
// ============================================================================

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        rst       = 1'b1;
  logic        s_tvalid  = 1'b0;
  logic [31:0] s_tdata   = '0;
  logic        s_tlast   = 1'b0;
  logic        s_tuser   = 1'b0;
  logic        m_tready  = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en   = 1'b0;
  logic [5:0]  scan_in   = '0;

  typedef struct packed {
    logic        s_tready;
    logic        m_tvalid;
    logic [7:0]  m_tdata;
    logic        m_tlast;
    logic        m_tuser;
    logic [31:0] cfg_rdata;
    logic [5:0]  scan_out;
  } ports_t;

  ports_t lane;
  ports_t reference;

  edh_lane dut (
    .clk       (clk),
    .rst       (rst),
    .s_tvalid  (s_tvalid),
    .s_tready  (lane.s_tready),
    .s_tdata   (s_tdata),
    .s_tlast   (s_tlast),
    .s_tuser   (s_tuser),
    .m_tvalid  (lane.m_tvalid),
    .m_tready  (m_tready),
    .m_tdata   (lane.m_tdata),
    .m_tlast   (lane.m_tlast),
    .m_tuser   (lane.m_tuser),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (lane.cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (lane.scan_out)
  );

  edh_lane_ref u_reference (
    .clk       (clk),
    .rst       (rst),
    .s_tvalid  (s_tvalid),
    .s_tready  (reference.s_tready),
    .s_tdata   (s_tdata),
    .s_tlast   (s_tlast),
    .s_tuser   (s_tuser),
    .m_tvalid  (reference.m_tvalid),
    .m_tready  (m_tready),
    .m_tdata   (reference.m_tdata),
    .m_tlast   (reference.m_tlast),
    .m_tuser   (reference.m_tuser),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (reference.cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (reference.scan_out)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  real period_ns   = 1.176;
  int  half_period = 588;
  bit  running     = 1'b1;
  int  cycle_limit = 400_000;
  int  edges;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = int'(period_ns * 500.0);
    while (running)
      #(half_period) clk = ~clk;
  end

  always @(posedge clk) begin
    edges++;
    if (edges > cycle_limit) begin
      $display("watchdog: no end after %0d cycles", cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed;
  int failed;
  int reported;

  function automatic void report(input string message);
    failed++;
    if (reported < 20) begin
      reported++;
      $display("MISMATCH: %s", message);
    end
  endfunction

  // The message is formatted only when the check fails
  `define CHECK(condition, message) if (condition) passed++; else report(message);

  task automatic finish_bench();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 1'b0;
    $finish;
  endtask
