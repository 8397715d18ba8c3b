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
  // Address decode
  // ==========================================================================
  // One decode of the registered offset serves every row write and the
  // register read: a table hit from the upper bits and a row from the lower
  // four. C's rows sit at offsets 0x08 to 0x0F, so row n is row_hit[n+8].
  logic        hit_k;
  logic        hit_c;
  logic        hit_m;
  logic        hit_y;
  logic        hit_volume;
  logic        hit_limit;
  logic        hit_status;
  logic [15:0] row_hit;

  assign hit_k      = cfg_addr_q[7:4] == ADDR_THRESH_K[7:4] && cfg_addr_q[3:0] == 4'd0;
  assign hit_c      = cfg_addr_q[7:3] == ADDR_THRESH_C[7:3];
  assign hit_m      = cfg_addr_q[7:4] == ADDR_THRESH_M[7:4];
  assign hit_y      = cfg_addr_q[7:4] == ADDR_THRESH_Y[7:4];
  assign hit_volume = cfg_addr_q[7:2] == ADDR_VOLUME[7:2];
  assign hit_limit  = cfg_addr_q == ADDR_LIMIT;
  assign hit_status = cfg_addr_q == ADDR_STATUS;

  always_comb begin
    row_hit = '0;
    row_hit[cfg_addr_q[3:0]] = 1'b1;
  end

  // ==========================================================================
  // Threshold rows
  // ==========================================================================
  edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_thresh_k (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .write   (cfg_we_q && hit_k),
    .data    (cfg_wdata_q[23:0]),
    .value   (thresholds[0][0])
  );

  assign thresholds[0][15:1] = '0;

  for (genvar row = 0; row < 8; row++) begin : g_thresh_c
    edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (cfg_we_q && hit_c && row_hit[row+8]),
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
      .write   (cfg_we_q && hit_m && row_hit[row]),
      .data    (cfg_wdata_q[23:0]),
      .value   (thresholds[2][row])
    );
  end

  for (genvar row = 0; row < 16; row++) begin : g_thresh_y
    edh_table_row #(.WIDTH(24), .RESET_VALUE(THRESH_RESET)) u_row (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .write   (cfg_we_q && hit_y && row_hit[row]),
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
    else if (cfg_we_q && hit_status && cfg_wdata_q[0])
      overlong <= 1'b0;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  logic [31:0] read_data;

  // The hits are exclusive, so the read is an AND-OR of every register
  always_comb begin
    read_data = '0;
    for (int row = 0; row < 16; row++) begin
      read_data[23:0] |= {24{hit_m && row_hit[row]}} & thresholds[2][row];
      read_data[23:0] |= {24{hit_y && row_hit[row]}} & thresholds[3][row];
      if (row >= 8)
        read_data[23:0] |= {24{hit_c && row_hit[row]}} & thresholds[1][row-8];
      if (row < 4)
        read_data[23:0] |= {24{hit_volume && row_hit[row]}} & volumes[row];
    end
    read_data[23:0] |= {24{hit_k}} & thresholds[0][0];
    read_data[9:0]  |= {10{hit_limit}} & ink_limit;
    read_data[0]    |= hit_status & overlong;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_data;
  end

endmodule
