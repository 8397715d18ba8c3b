// ============================================================================
// edh_lane_stub.sv : lane stand-in for the top-level smoke test
// ============================================================================

module edh_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  input  logic        s_tlast,
  input  logic        s_tuser,

  output logic        m_tvalid,
  input  logic        m_tready,
  output logic [7:0]  m_tdata,
  output logic        m_tlast,
  output logic        m_tuser,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam logic [23:0] THRESH_RESET = {8'd213, 8'd128, 8'd43};
  localparam logic [23:0] VOLUME_RESET = {8'd255, 8'd170, 8'd85};
  localparam int          MAX_COLUMNS  = 1536;

  logic        rst_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [23:0] table_q [0:63];
  logic [9:0]  ink_limit;
  logic        overlong;
  logic        accepted;
  logic [11:0] column;

  // ==========================================================================
  // Reset and configuration inputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q   <= rst;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
    if (rst_q) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_we;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Thresholds and volumes share one array indexed by offset. Entries that
  // the map leaves unused are never written or read through the top.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int index = 0; index < 48; index++) begin
        table_q[index] <= THRESH_RESET;
      end
      for (int index = 48; index < 64; index++) begin
        table_q[index] <= VOLUME_RESET;
      end
      ink_limit <= 10'd1023;
    end else if (write_q) begin
      if (addr_q < 8'h34) begin
        table_q[addr_q[5:0]] <= wdata_q[23:0];
      end
      if (addr_q == 8'h34) begin
        ink_limit <= wdata_q[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      overlong <= 1'b0;
    end else if (accepted & (column >= 12'(MAX_COLUMNS))) begin
      overlong <= 1'b1;
    end else if (write_q & (addr_q == 8'h36) & wdata_q[0]) begin
      overlong <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_q < 8'h34) begin
      cfg_rdata <= {8'h0, table_q[addr_q[5:0]]};
    end else if (addr_q == 8'h34) begin
      cfg_rdata <= {22'h0, ink_limit};
    end else if (addr_q == 8'h36) begin
      cfg_rdata <= {31'h0, overlong};
    end else begin
      cfg_rdata <= 32'h0;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  assign accepted = s_tvalid & s_tready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s_tready <= 1'b0;
      m_tvalid <= 1'b0;
      column   <= 12'h0;
    end else begin
      s_tready <= 1'b1;
      m_tvalid <= accepted;
      if (accepted) begin
        column <= s_tlast ? 12'h0 : column + 12'(column < 12'hFFF);
      end
    end
  end

  // A dark pixel (every channel 255) reaches every threshold of any table, so
  // its levels follow from the volumes and the ink limit alone, by the
  // specification's resolve rule with no error carried. The stub gives those
  // codes, so that a change of the ink limit shows at the port. Other pixels
  // get a mix of their channels.
  function automatic logic [7:0] dark_code();
    logic [7:0] code;
    int         coverage;
    int         level;
    coverage = 0;
    for (int ink = 0; ink < 4; ink++) begin
      level = 0;
      for (int candidate = 3; candidate > 0 && level == 0; candidate--) begin
        if (coverage + int'(table_q[48 + ink][8*candidate-1 -: 8]) <= int'(ink_limit)) begin
          level = candidate;
        end
      end
      if (level > 0) begin
        coverage += int'(table_q[48 + ink][8*level-1 -: 8]);
      end
      code[7-2*ink -: 2] = 2'(level);
    end
    return code;
  endfunction

  always_ff @(posedge clk) begin
    if (s_tdata == 32'hFFFF_FFFF) begin
      m_tdata <= dark_code();
    end else begin
      m_tdata <= s_tdata[31:24] ^ s_tdata[23:16] ^ s_tdata[15:8] ^ s_tdata[7:0];
    end
    m_tlast <= s_tlast;
    m_tuser <= s_tuser;
  end

  assign scan_out = scan_in;

endmodule
