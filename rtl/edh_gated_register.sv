// ============================================================================
// edh_gated_register.sv : register group behind one clock gate
// ============================================================================

module edh_gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // An ICGx1 drives about 14 flip-flops within the clock-pin slew limit
  localparam int DRIVE = (WIDTH + 13) / 14;

  logic gated_clk;

  edh_clock_gate #(.DRIVE(DRIVE)) u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
