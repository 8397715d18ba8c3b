// ============================================================================
// edh_cfg_engine.sv : configuration engine, core_clk side of the crossing
// ============================================================================

module edh_cfg_engine #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                request,
  input  logic                held_we,
  input  logic [7:0]          held_offset,
  input  logic [3:0]          held_lane,
  input  logic [31:0]         held_wdata,
  output logic                ack,
  output logic [31:0]         rdata,

  output logic [LANES-1:0]    cfg_we,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [32*LANES-1:0] cfg_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW     = 3'd0,
    IDLE         = 3'd1,
    WRITE        = 3'd2,
    READ_ISSUE   = 3'd3,
    READ_WAIT    = 3'd4,
    READ_CAPTURE = 3'd5
  } state_t;

  localparam logic [7:0] OFFSET_STATUS = 8'h36;

  state_t      state;
  logic        request_seen;
  logic        accept;
  logic [3:0]  lane_select;
  logic [31:0] lane_rdata;
  logic        status_write;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  // Resets high, so that a request left up from before a core reset is never
  // taken as new. The state machine waits for it to be seen low.
  edh_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  assign accept = (state == IDLE) & request_seen;

  // ==========================================================================
  // Lane interface
  // ==========================================================================

  // The held fields are stable from the rise of request until this side's
  // acknowledge has been seen low, so they are taken here without a
  // synchronizer.
  assign status_write = held_offset == OFFSET_STATUS;

  // A STATUS write clears sticky bits of the named lane alone. Every other
  // write sets the same value in every lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_we   <= '0;
      cfg_addr <= 8'h0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        cfg_we[lane] <= accept & held_we & (~status_write | (32'(held_lane) == lane));
      end
      if (accept) begin
        cfg_addr <= held_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_wdata   <= held_wdata;
      lane_select <= held_lane;
    end
  end

  always_comb begin
    lane_rdata = 32'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (32'(lane_select) == lane) begin
        lane_rdata = cfg_rdata[32*lane +: 32];
      end
    end
  end

  // No reset, so that a core reset after the capture cannot change the data
  // while the register side samples it.
  always_ff @(posedge clk) begin
    if (state == READ_CAPTURE) begin
      rdata <= lane_rdata;
    end
  end

  // ==========================================================================
  // Handshake state machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen & held_we) begin
            state <= WRITE;
          end else if (request_seen) begin
            state <= READ_ISSUE;
          end
        end

        WRITE: begin
          ack   <= 1'b1;
          state <= WAIT_LOW;
        end

        READ_ISSUE: begin
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          state <= READ_CAPTURE;
        end

        READ_CAPTURE: begin
          ack   <= 1'b1;
          state <= WAIT_LOW;
        end

        default: begin
          if (!request_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
