// ============================================================================
// grapnel_edh.sv : Grapnel-EDH halftoner top level
// ============================================================================

module grapnel_edh #(
  parameter int LANES = 5
) (
  input  logic                core_clk,
  input  logic                reg_clk,
  input  logic                core_rst_n,
  input  logic                reg_rst_n,

  input  logic [LANES-1:0]    s_tvalid,
  output logic [LANES-1:0]    s_tready,
  input  logic [32*LANES-1:0] s_tdata,
  input  logic [LANES-1:0]    s_tlast,
  input  logic [LANES-1:0]    s_tuser,

  output logic [LANES-1:0]    m_tvalid,
  input  logic [LANES-1:0]    m_tready,
  output logic [8*LANES-1:0]  m_tdata,
  output logic [LANES-1:0]    m_tlast,
  output logic [LANES-1:0]    m_tuser,

  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_err,

  input  logic                scan_en,
  input  logic [31:0]         scan_in,
  output logic [31:0]         scan_out
);

  logic                core_rst_async;
  logic                core_rst;
  logic                reg_rst_async;
  logic                reg_rst;

  logic                port_ack;
  logic                request;
  logic                engine_request;
  logic                held_we;
  logic [7:0]          held_offset;
  logic [3:0]          held_lane;
  logic [31:0]         held_wdata;
  logic                core_ack;
  logic [31:0]         core_rdata;

  logic [LANES-1:0]    cfg_we;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [32*LANES-1:0] cfg_rdata;

  logic [LANES-1:0]    lane_s_tready;
  logic [LANES-1:0]    lane_m_tvalid;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  edh_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_async (core_rst_async),
    .rst       (core_rst)
  );

  edh_reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_async (reg_rst_async),
    .rst       (reg_rst)
  );

  // ==========================================================================
  // Register port, reg_clk
  // ==========================================================================

  edh_reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk         (reg_clk),
    .rst         (reg_rst),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (port_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .request     (request),
    .held_we     (held_we),
    .held_offset (held_offset),
    .held_lane   (held_lane),
    .held_wdata  (held_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_rst    (core_rst)
  );

  // ==========================================================================
  // Configuration engine, core_clk
  // ==========================================================================

  edh_cfg_engine #(
    .LANES (LANES)
  ) u_cfg_engine (
    .clk         (core_clk),
    .rst         (core_rst),
    .request     (engine_request),
    .held_we     (held_we),
    .held_offset (held_offset),
    .held_lane   (held_lane),
    .held_wdata  (held_wdata),
    .ack         (core_ack),
    .rdata       (core_rdata),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    edh_lane u_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .s_tvalid  (s_tvalid[n]),
      .s_tready  (lane_s_tready[n]),
      .s_tdata   (s_tdata[32*n +: 32]),
      .s_tlast   (s_tlast[n]),
      .s_tuser   (s_tuser[n]),
      .m_tvalid  (lane_m_tvalid[n]),
      .m_tready  (m_tready[n]),
      .m_tdata   (m_tdata[8*n +: 8]),
      .m_tlast   (m_tlast[n]),
      .m_tuser   (m_tuser[n]),
      .cfg_we    (cfg_we[n]),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_rdata (cfg_rdata[32*n +: 32]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[6*n +: 6]),
      .scan_out  (scan_out[6*n +: 6])
    );
  end

  // Chains 30 and 31 run through this level's own registers once scan is
  // inserted.
  assign scan_out[31:6*LANES] = '0;

  // ==========================================================================
  // Port gating
  // ==========================================================================

  // The asynchronously asserted resets close the ports at once, because the
  // synchronous resets behind them act only some cycles later. Their
  // asynchronous copies gate these outputs and the request toward the core
  // domain, which enters the engine's two-flop synchronizer, and reach no
  // other register, so that no register loads part of a value from an
  // asynchronous edge. A request that the register port starts in those
  // cycles loads its held fields whole at a reg_clk edge and is cleared by
  // the port's synchronous reset without reaching the engine. A pixel that a
  // lane takes, or a code that it lets go, in those cycles of a core reset is
  // cleared by the lane's own reset, which empties the line above as well,
  // and so is a table write that the engine makes then.
  assign s_tready       = lane_s_tready & {LANES{~core_rst_async}};
  assign m_tvalid       = lane_m_tvalid & {LANES{~core_rst_async}};
  assign reg_ack        = port_ack & ~reg_rst_async;
  assign engine_request = request & ~reg_rst_async;

endmodule
