// ============================================================================
// edh_presum.sv : contone value plus the shares from the line above
// ============================================================================

module edh_presum (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid,
  input  logic [7:0]         contone,
  input  logic signed [9:0]  above_previous,
  input  logic signed [9:0]  above_current,
  input  logic signed [9:0]  above_next,
  input  logic [23:0]        volumes_next,
  output logic signed [10:0] sum,
  output logic [3:1][10:0]   sum_less_volume
);

  // ==========================================================================
  // Shares from the line above
  // ==========================================================================
  // An error e = 16q + r (r from 0 to 15) gives floor(3e/16) = 3q + h(r) and
  // the share below as 5q + g(r), where g(r) = r - floor(7r/16) - floor(3r/16).
  // Only h and g depend on r, so the shares form one carry-save tree with no
  // multiplier.
  function automatic logic [1:0] fraction_three(input logic [3:0] r);
    logic [5:0] triple;
    triple = {2'd0, r} + {1'd0, r, 1'd0};
    return triple[5:4];
  endfunction

  function automatic logic [2:0] fraction_below(input logic [3:0] r);
    logic [6:0] seven;
    seven = {r, 3'd0} - {3'd0, r};
    return 3'(r - {1'd0, seven[6:4]} - {2'd0, fraction_three(r)});
  endfunction

  logic signed [5:0]  quotient_previous;
  logic signed [5:0]  quotient_current;
  logic signed [5:0]  quotient_next;
  logic signed [10:0] above;

  assign quotient_previous = above_previous[9:4];
  assign quotient_current  = above_current[9:4];
  assign quotient_next     = above_next[9:4];

  assign above = 11'(quotient_next) + 11'($signed({quotient_next, 1'b0}))
               + 11'(quotient_current) + 11'($signed({quotient_current, 2'b0}))
               + 11'(quotient_previous)
               + 11'({1'b0, fraction_three(above_next[3:0])})
               + 11'({1'b0, fraction_below(above_current[3:0])});

  // ==========================================================================
  // Sum and the error bases of levels 1 to 3
  // ==========================================================================
  // Each base takes the contone value less the volume first, so the
  // line-above term meets one adder only.
  logic signed [10:0] sum_next;
  logic [3:1][10:0]   sum_less_volume_next;

  assign sum_next = 11'($signed({3'd0, contone})) + above;

  for (genvar level = 1; level <= 3; level++) begin : g_base
    assign sum_less_volume_next[level] = 11'($signed({3'd0, contone}) - $signed({3'd0, volumes_next[8*level-1 -: 8]}))
                                       + above;
  end

  edh_gated_register #(.WIDTH(44)) u_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid),
    .d       ({sum_less_volume_next, sum_next}),
    .q       ({sum_less_volume, sum})
  );

endmodule
