// ============================================================================
// edh_table_forward.sv : volumes and ink limit as of the next cycle
// ============================================================================

module edh_table_forward (
  input  logic [3:0]       volume_write,
  input  logic             limit_write,
  input  logic [31:0]      write_data,
  input  logic [3:0][23:0] volumes,
  input  logic [9:0]       ink_limit,
  output logic [3:0][23:0] volumes_next,
  output logic [9:0]       ink_limit_next
);

  // The write held in the input register reaches the tables at the next edge.
  // A reset clears every stage as well, so no value forwarded in a reset
  // cycle is used.
  for (genvar ink = 0; ink < 4; ink++) begin : g_volume
    assign volumes_next[ink] = volume_write[ink] ? write_data[23:0] : volumes[ink];
  end

  assign ink_limit_next = limit_write ? write_data[9:0] : ink_limit;

endmodule
