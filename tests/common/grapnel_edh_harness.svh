// ============================================================================
// grapnel_edh_harness.svh : grapnel_edh ports, instance and clocks
// ============================================================================
// The including bench declares LANES, CORE_PERIOD, REG_PERIOD,
// INITIAL_RESET_N, INITIAL_READY and the variable reg_phase ahead of this.

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                core_clk   = 1'b0;
  logic                reg_clk    = 1'b0;
  logic                core_rst_n = INITIAL_RESET_N;
  logic                reg_rst_n  = INITIAL_RESET_N;

  logic [LANES-1:0]    s_tvalid   = '0;
  logic [32*LANES-1:0] s_tdata    = '0;
  logic [LANES-1:0]    s_tlast    = '0;
  logic [LANES-1:0]    s_tuser    = '0;
  logic [LANES-1:0]    m_tready   = {LANES{INITIAL_READY}};

  logic                reg_req    = 1'b0;
  logic                reg_we     = 1'b0;
  logic [15:0]         reg_addr   = '0;
  logic [31:0]         reg_wdata  = '0;

  logic                scan_en    = 1'b0;
  logic [31:0]         scan_in    = '0;

  wire  [LANES-1:0]    s_tready;
  wire  [LANES-1:0]    m_tvalid;
  wire  [8*LANES-1:0]  m_tdata;
  wire  [LANES-1:0]    m_tlast;
  wire  [LANES-1:0]    m_tuser;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;
  wire                 reg_err;
  wire  [31:0]         scan_out;

  // LANES is not passed down because the gate-level netlists have no
  // parameters. It must match the default of grapnel_edh.
  grapnel_edh dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .s_tlast    (s_tlast),
    .s_tuser    (s_tuser),
    .m_tvalid   (m_tvalid),
    .m_tready   (m_tready),
    .m_tdata    (m_tdata),
    .m_tlast    (m_tlast),
    .m_tuser    (m_tuser),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit running = 1'b1;

  // Both clocks stop when running falls, so that the simulation can end
  // with the result as its last line
  initial begin
    while (running) begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(reg_phase);
    while (running) begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end
