// ============================================================================
// edh_presum_ref.sv : contone value plus the shares from the line above
// ============================================================================

module edh_presum_ref (
  input  logic               clk,
  input  logic               valid,
  input  logic [7:0]         contone,
  input  logic signed [9:0]  above_previous,
  input  logic signed [9:0]  above_current,
  input  logic signed [9:0]  above_next,
  output logic signed [10:0] sum
);

  // ==========================================================================
  // Shares in sixteenths, rounded toward minus infinity
  // ==========================================================================
  function automatic logic signed [9:0] share(input logic signed [9:0] error, input int weight);
    logic signed [13:0] product;
    product = 14'(error) * 14'(weight);
    return 10'(product >>> 4);
  endfunction

  // The share below takes the remainder, so the four shares add up exactly
  function automatic logic signed [9:0] share_below(input logic signed [9:0] error);
    return error - share(error, 7) - share(error, 3) - share(error, 1);
  endfunction

  logic signed [10:0] sum_next;

  assign sum_next = 11'($signed({3'd0, contone}))
                  + 11'(share(above_next, 3))
                  + 11'(share_below(above_current))
                  + 11'(share(above_previous, 1));

  always_ff @(posedge clk) begin
    if (valid)
      sum <= sum_next;
  end

endmodule
