// ============================================================================
// edh_reg_port.sv : register port, reg_clk side of the crossing
// ============================================================================

module edh_reg_port #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        request,
  output logic        held_we,
  output logic [7:0]  held_offset,
  output logic [3:0]  held_lane,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_rst
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    BUSY    = 2'd1,
    RESPOND = 2'd2
  } state_t;

  localparam logic [7:0] OFFSET_STATUS = 8'h36;

  state_t state;
  logic   ack_seen;
  logic   core_in_reset;
  logic   offset_valid;
  (* keep *)
  logic   status_offset;
  logic   lane_valid;
  logic   refused;
  logic   start;

  // ==========================================================================
  // Synchronizers from core_clk
  // ==========================================================================

  // The acknowledge resets high, so that after a reset of this domain no
  // handshake starts before the true acknowledge has been seen low.
  edh_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  edh_sync2 u_sync_core_rst (
    .clk (clk),
    .rst (rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign offset_valid = (reg_addr[7:0] == 8'h00)
                      | (reg_addr[7:3] == 5'b00001)
                      | (reg_addr[7:4] == 4'h1)
                      | (reg_addr[7:4] == 4'h2)
                      | ((reg_addr[7:3] == 5'b00110) & (reg_addr[2:0] != 3'b111));

  // A write reaches every lane, whatever the lane field, but a STATUS write
  // acts in the named lane alone and needs a lane that exists. The STATUS
  // compare is kept as its own net: synthesis would otherwise take offset
  // 0x37, which this revision refuses, as a don't-care of it, and the
  // ink-mask revision's metal-only change, which accepts 0x37 by cutting one
  // term of the offset decode, would then refuse writes of 0x37 to lanes of
  // LANES or more.
  assign status_offset = reg_addr[7:0] == OFFSET_STATUS;

  assign lane_valid = (reg_we & ~status_offset) | (32'(reg_addr[15:12]) < LANES);

  assign refused = ~offset_valid
                 | (reg_addr[11:8] != 4'h0)
                 | ~lane_valid
                 | core_in_reset;

  assign start = (state == IDLE) & reg_req & ~refused & ~ack_seen;

  // ==========================================================================
  // Held request
  // ==========================================================================

  // Read by core_clk logic without a synchronizer. These change only when a
  // handshake starts, after the previous acknowledge has been seen low, and
  // have no reset so that a reset of this domain cannot change them under a
  // request that the core side has already taken.
  always_ff @(posedge clk) begin
    if (start) begin
      held_we     <= reg_we;
      held_offset <= reg_addr[7:0];
      held_lane   <= reg_addr[15:12];
      held_wdata  <= reg_wdata;
    end
  end

  // ==========================================================================
  // Access state machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req & refused) begin
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= 32'h0;
            state     <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state   <= BUSY;
          end
        end

        // An acknowledge that crossed before the core reset wins
        BUSY: begin
          if (ack_seen) begin
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b0;
            reg_rdata <= held_we ? 32'h0 : core_rdata;
            state     <= RESPOND;
          end else if (core_in_reset) begin
            request   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= 32'h0;
            state     <= RESPOND;
          end
        end

        // The host still holds the finished request in this cycle
        default: begin
          reg_ack <= 1'b0;
          state   <= IDLE;
        end
      endcase
    end
  end

endmodule
