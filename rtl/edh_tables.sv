// ============================================================================
// edh_tables.sv : lane tables, status and register read
// ============================================================================

module edh_tables (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,

  input  logic                  overlong_set,

  output logic [3:0]            volume_write,
  output logic                  limit_write,
  output logic [31:0]           write_data,

  output logic [3:0][15:0][23:0] thresholds,
  output logic [3:0][23:0]      volumes,
  output logic [9:0]            ink_limit
);

  // ==========================================================================
  // Register offsets
  // ==========================================================================
  localparam logic [7:0] ADDR_THRESH_K = 8'h00;
  localparam logic [7:0] ADDR_THRESH_C = 8'h08;
  localparam logic [7:0] ADDR_THRESH_M = 8'h10;
  localparam logic [7:0] ADDR_THRESH_Y = 8'h20;
  localparam logic [7:0] ADDR_VOLUME   = 8'h30;
  localparam logic [7:0] ADDR_LIMIT    = 8'h34;
  localparam logic [7:0] ADDR_STATUS   = 8'h36;

  localparam logic [23:0] THRESH_RESET = {8'd213, 8'd128, 8'd43};
  localparam logic [23:0] VOLUME_RESET = {8'd255, 8'd170, 8'd85};
  localparam logic [9:0]  LIMIT_RESET  = 10'd1023;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The volume and limit strobes are decoded before the register, because
  // the resolve candidates forward them in the same cycle.
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    cfg_we_q    <= cfg_we;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    limit_write <= cfg_we && cfg_addr == ADDR_LIMIT;
    for (int ink = 0; ink < 4; ink++)
      volume_write[ink] <= cfg_we && cfg_addr == ADDR_VOLUME + 8'(ink);
  end

  assign write_data = cfg_wdata_q;

  // ==========================================================================
  // Threshold rows
  // ==========================================================================
  edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_thresh_k (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (cfg_we_q && cfg_addr_q == ADDR_THRESH_K),
    .data    (cfg_wdata_q[23:0]),
    .value   (thresholds[0][0])
  );

  assign thresholds[0][15:1] = '0;

  for (genvar row = 0; row < 8; row++) begin : g_thresh_c
    edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (cfg_we_q && cfg_addr_q == ADDR_THRESH_C + 8'(row)),
      .data    (cfg_wdata_q[23:0]),
      .value   (thresholds[1][row])
    );
  end

  assign thresholds[1][15:8] = '0;

  for (genvar row = 0; row < 16; row++) begin : g_thresh_m
    edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (cfg_we_q && cfg_addr_q == ADDR_THRESH_M + 8'(row)),
      .data    (cfg_wdata_q[23:0]),
      .value   (thresholds[2][row])
    );
  end

  for (genvar row = 0; row < 16; row++) begin : g_thresh_y
    edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (cfg_we_q && cfg_addr_q == ADDR_THRESH_Y + 8'(row)),
      .data    (cfg_wdata_q[23:0]),
      .value   (thresholds[3][row])
    );
  end

  // ==========================================================================
  // Volumes and ink limit
  // ==========================================================================
  for (genvar ink = 0; ink < 4; ink++) begin : g_volume
    edh_table_row #(.WIDTH(24), .RESET_VALUE(VOLUME_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (volume_write[ink]),
      .data    (cfg_wdata_q[23:0]),
      .value   (volumes[ink])
    );
  end

  edh_table_row #(.WIDTH(10), .RESET_VALUE(LIMIT_RESET)) u_limit (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (limit_write),
    .data    (cfg_wdata_q[9:0]),
    .value   (ink_limit)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  logic overlong;

  // An overlong column in the cycle of a clearing write leaves the bit set
  always_ff @(posedge clk) begin
    if (rst)
      overlong <= 1'b0;
    else if (overlong_set)
      overlong <= 1'b1;
    else if (cfg_we_q && cfg_addr_q == ADDR_STATUS && cfg_wdata_q[0])
      overlong <= 1'b0;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (cfg_addr_q == ADDR_THRESH_K)
      read_data[23:0] = thresholds[0][0];
    else if (cfg_addr_q[7:3] == ADDR_THRESH_C[7:3])
      read_data[23:0] = thresholds[1][cfg_addr_q[2:0]];
    else if (cfg_addr_q[7:4] == ADDR_THRESH_M[7:4])
      read_data[23:0] = thresholds[2][cfg_addr_q[3:0]];
    else if (cfg_addr_q[7:4] == ADDR_THRESH_Y[7:4])
      read_data[23:0] = thresholds[3][cfg_addr_q[3:0]];
    else if (cfg_addr_q[7:2] == ADDR_VOLUME[7:2])
      read_data[23:0] = volumes[cfg_addr_q[1:0]];
    else if (cfg_addr_q == ADDR_LIMIT)
      read_data[9:0] = ink_limit;
    else if (cfg_addr_q == ADDR_STATUS)
      read_data[0] = overlong;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_data;
  end

endmodule
