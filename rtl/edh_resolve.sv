// ============================================================================
// edh_resolve.sv : quantizer loop of one ink
// ============================================================================

module edh_resolve #(
  parameter int ROWS = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               prepare_valid,
  input  logic [9:0]         previous_coverage,
  input  logic [23:0]        previous_volumes_next,
  input  logic [23:0]        volumes_next,
  input  logic [9:0]         ink_limit_next,

  input  logic               valid,
  input  logic               last,
  input  logic signed [10:0] sum,
  input  logic [3:1][10:0]   sum_less_volume,
  input  logic [1:0]         previous_level,
  input  logic [15:0][23:0]  thresholds,

  output logic [1:0]         level,
  output logic [1:0]         level_next,
  output logic signed [9:0]  error,
  output logic [9:0]         coverage
);

  // ==========================================================================
  // Candidates, one for each level of the previous ink
  // ==========================================================================
  // They are formed while the previous ink resolves the same pixel, from the
  // volumes and limit that this ink will see in its own cycle.
  logic [3:1][10:0] headroom;
  logic [3:0][9:0]  coverage_next;
  logic [3:0][3:0]  row_next;
  logic [3:0][3:1]  allowed_next;
  logic [3:0][9:0]  candidate_coverage;
  logic [3:0][3:0]  candidate_row;
  logic [3:0][3:1]  candidate_allowed;

  // Limit less each volume, negative for a volume over the limit
  for (genvar m = 1; m <= 3; m++) begin : g_headroom
    assign headroom[m] = {1'b0, ink_limit_next} - 11'(volumes_next[8*m-1 -: 8]);
  end

  for (genvar l = 0; l < 4; l++) begin : g_candidate
    if (l == 0) begin : g_no_drop
      assign coverage_next[l] = previous_coverage;
    end else begin : g_drop
      assign coverage_next[l] = previous_coverage + {2'd0, previous_volumes_next[8*l-1 -: 8]};
    end

    assign row_next[l] = coverage_next[l][9:5] > 5'(ROWS - 1) ? 4'(ROWS - 1) : coverage_next[l][8:5];

    for (genvar m = 1; m <= 3; m++) begin : g_allowed
      assign allowed_next[l][m] = $signed({1'b0, coverage_next[l]}) <= $signed(headroom[m]);
    end
  end

  edh_gated_register #(.WIDTH(68)) u_candidates (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (prepare_valid),
    .d       ({coverage_next, row_next, allowed_next}),
    .q       ({candidate_coverage, candidate_row, candidate_allowed})
  );

  // ==========================================================================
  // Loop
  // ==========================================================================
  // The loop holds the previous error e, not its carry floor(7e/16). With s
  // the sum, v = s + floor(7e/16) reaches a threshold t exactly when
  // 16s + 7e - 16t >= 0, and v - V equals floor((16(s - V) + 7e) / 16). Each
  // compare and each error is then one carry-save step and one adder.
  logic signed [9:0] loop_error;
  logic              new_line;
  logic [23:0]       threshold_row;
  logic [3:1]        allowed;
  logic [3:1]        hit;
  logic [3:1]        reached;
  logic [3:0]        chosen;
  logic [3:0][10:0]  base;
  logic [3:0][9:0]   error_candidate;
  logic [9:0]        error_next;

  // Row and cap of the previous ink's level
  assign coverage      = candidate_coverage[previous_level];
  assign allowed       = candidate_allowed[previous_level];
  assign threshold_row = thresholds[candidate_row[previous_level]];

  // Threshold compares
  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      logic signed [15:0] margin;
      margin = (16'(sum) <<< 4) + (16'(loop_error) <<< 3) - 16'(loop_error)
             - $signed({4'd0, threshold_row[8*k-1 -: 8], 4'd0});
      hit[k] = !margin[15];
    end
  end

  // At least one, two or three thresholds reached, in any order
  assign reached[1] = |hit;
  assign reached[2] = (hit[1] & hit[2]) | (hit[1] & hit[3]) | (hit[2] & hit[3]);
  assign reached[3] = &hit;

  // Level choice, one-hot
  assign chosen[3] = reached[3] & allowed[3];
  assign chosen[2] = reached[2] & allowed[2] & ~chosen[3];
  assign chosen[1] = reached[1] & allowed[1] & ~chosen[3] & ~chosen[2];
  assign chosen[0] = ~(chosen[3] | chosen[2] | chosen[1]);

  assign level_next = {chosen[3] | chosen[2], chosen[3] | chosen[1]};

  // Error of every level
  assign base = {sum_less_volume, sum};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [15:0] sixteenths;
      logic signed [11:0] error_wide;
      sixteenths = (16'($signed(base[l])) <<< 4) + (16'(loop_error) <<< 3) - 16'(loop_error);
      error_wide = 12'(sixteenths >>> 4);
      error_candidate[l] = error_wide > 12'sd511  ? 10'sd511  :
                           error_wide < -12'sd512 ? -10'sd512 :
                                                    error_wide[9:0];
    end
  end

  always_comb begin
    error_next = '0;
    for (int l = 0; l < 4; l++)
      error_next = error_next | ({10{chosen[l]}} & error_candidate[l]);
  end

  // ==========================================================================
  // Loop registers
  // ==========================================================================
  // The loop reuses the error register that feeds the line buffer, and a
  // flag clears the carry into the first pixel of a line.
  always_ff @(posedge clk) begin
    if (rst)
      new_line <= 1'b1;
    else if (valid)
      new_line <= last;
  end

  edh_gated_register #(.WIDTH(12)) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid),
    .d       ({level_next, error_next}),
    .q       ({level, error})
  );

  assign loop_error = new_line ? 10'sd0 : error;

endmodule
