// ============================================================================
// edh_clock_gate.sv : wrapper of the ASAP7 integrated clock gate
// ============================================================================

module edh_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (DRIVE <= 1) begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(enable), .SE(test_enable), .CLK(clk));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(enable), .SE(test_enable), .CLK(clk));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(enable), .SE(test_enable), .CLK(clk));
  end else begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (.GCLK(gated_clk), .ENA(enable), .SE(test_enable), .CLK(clk));
  end

endmodule
