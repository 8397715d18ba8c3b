// ============================================================================
// fakeram_256x64.sv : bench SRAM model that reports every write
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  // Same behaviour as the kit model: a write returns its word on rd_out, and
  // the output is unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // The bench checks each access against its lane model. The instance path
  // tells the lane and the ink, so the bench needs no reference into the
  // design.
  always @(posedge clk) begin
    if (ce_in === 1'b1)
      edh_tb_pkg::note_sram_access($sformatf("%m"), we_in === 1'b1, addr_in, wd_in);
  end

endmodule
