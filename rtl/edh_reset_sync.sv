// ============================================================================
// edh_reset_sync.sv : reset synchronizer for one clock domain
// ============================================================================

module edh_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_async,
  output logic rst
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // ==========================================================================
  // Asynchronous assertion, release on the second edge
  // ==========================================================================

  // The only flip-flops with an asynchronous reset. They stay out of the scan
  // chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_async = ~release_stage[1];

  // ==========================================================================
  // Copy for the synchronous resets
  // ==========================================================================

  // Synchronous resets take this copy, two cycles late, so that no register
  // sees the asynchronous assertion part way through a cycle and loads half
  // of a request.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], rst_async};
  end

  assign rst = assert_stage[1];

endmodule
