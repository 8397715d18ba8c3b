// ============================================================================
// edh_resolve_ref.sv : quantizer loop of one ink
// ============================================================================

module edh_resolve_ref #(
  parameter int ROWS = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   valid,
  input  logic                   last,
  input  logic signed [10:0]     sum,

  input  logic [1:0]             previous_level,
  input  logic [9:0]             previous_coverage,
  input  logic [23:0]            previous_volumes,

  input  logic [23:0]            volumes,
  input  logic [9:0]             ink_limit,
  input  logic [15:0][23:0]      thresholds,

  output logic [1:0]             level,
  output logic [1:0]             level_next,
  output logic signed [9:0]      error,
  output logic [9:0]             coverage
);

  // ==========================================================================
  // Coverage and threshold row
  // ==========================================================================
  logic [9:0]  coverage_now;
  logic [7:0]  previous_volume;
  logic [4:0]  row_wide;
  logic [3:0]  row;
  logic [23:0] threshold_row;

  always_comb begin
    case (previous_level)
      2'd0:    previous_volume = 8'd0;
      2'd1:    previous_volume = previous_volumes[7:0];
      2'd2:    previous_volume = previous_volumes[15:8];
      default: previous_volume = previous_volumes[23:16];
    endcase
  end

  assign coverage_now = previous_coverage + {2'd0, previous_volume};

  // Rows beyond ROWS cannot be reached by this ink's coverage
  assign row_wide      = coverage_now[9:5];
  assign row           = row_wide > 5'(ROWS - 1) ? 4'(ROWS - 1) : row_wide[3:0];
  assign threshold_row = thresholds[row];

  // ==========================================================================
  // Level
  // ==========================================================================
  logic signed [9:0]  carry;
  logic signed [11:0] value;
  logic [1:0]         reached;
  logic [3:1]         allowed;

  assign value = 12'(sum) + 12'(carry);

  always_comb begin
    reached = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (value >= $signed({4'd0, threshold_row[8*k +: 8]}))
        reached = reached + 2'd1;
    end
  end

  for (genvar l = 1; l <= 3; l++) begin : g_allowed
    assign allowed[l] = {1'b0, coverage_now} + 11'(volumes[8*l-1 -: 8]) <= {1'b0, ink_limit};
  end

  always_comb begin
    if (reached == 2'd3 && allowed[3])
      level_next = 2'd3;
    else if (reached >= 2'd2 && allowed[2])
      level_next = 2'd2;
    else if (reached >= 2'd1 && allowed[1])
      level_next = 2'd1;
    else
      level_next = 2'd0;
  end

  // ==========================================================================
  // Error
  // ==========================================================================
  logic [7:0]         level_volume;
  logic signed [11:0] error_wide;
  logic signed [9:0]  error_next;
  logic signed [13:0] error_times_seven;

  always_comb begin
    case (level_next)
      2'd0:    level_volume = 8'd0;
      2'd1:    level_volume = volumes[7:0];
      2'd2:    level_volume = volumes[15:8];
      default: level_volume = volumes[23:16];
    endcase
  end

  assign error_wide = value - $signed({4'd0, level_volume});
  assign error_next = error_wide > 12'sd511  ? 10'sd511  :
                      error_wide < -12'sd512 ? -10'sd512 :
                                               error_wide[9:0];

  assign error_times_seven = 14'(error_next) * 14'sd7;

  // The carry is cleared after the last pixel of a line
  always_ff @(posedge clk) begin
    if (rst)
      carry <= '0;
    else if (valid)
      carry <= last ? 10'sd0 : 10'(error_times_seven >>> 4);
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      level    <= level_next;
      error    <= error_next;
      coverage <= coverage_now;
    end
  end

endmodule
