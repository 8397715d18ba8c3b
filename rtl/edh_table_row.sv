// ============================================================================
// edh_table_row.sv : one clock-gated table row
// ============================================================================

module edh_table_row #(
  parameter int                WIDTH       = 24,
  parameter logic [WIDTH-1:0]  RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // An ICGx1 drives about 14 flip-flops within the clock-pin slew limit
  localparam int DRIVE = (WIDTH + 13) / 14;

  logic gated_clk;

  edh_clock_gate #(.DRIVE(DRIVE)) u_gate (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      value <= RESET_VALUE;
    else
      value <= data;
  end

endmodule
