// ============================================================================
// edh_lane_compare_tb.sv : lane bench with line-buffer hazard monitors
// ============================================================================

module edh_lane_compare_tb;

  // The comparison itself is the lane's sign-off bench, which may not look
  // inside the lane. This top adds the monitors that need to.
  edh_lane_bench_tb u_bench ();

  // ==========================================================================
  // Line-buffer hazards
  // ==========================================================================
  // A finished word must never be overwritten in the pack before it has left,
  // a read must never meet another in one cycle, and no SRAM read may be
  // issued while a write of the same word is still queued. Both lanes share
  // the line buffer, so one lane is watched.
  int hazards;

  for (genvar ink = 0; ink < 4; ink++) begin : g_hazard
    always @(posedge u_bench.clk) begin
      logic [7:0] pending [2];
      int         count;

      if (u_bench.dut.g_ink[ink].u_linebuf.move && u_bench.dut.g_ink[ink].u_linebuf.entry_valid
          && !u_bench.dut.g_ink[ink].u_linebuf.writing)
        hazards++;
      if (u_bench.dut.g_ink[ink].u_linebuf.read_first && u_bench.dut.g_ink[ink].u_linebuf.read_next)
        hazards++;

      // Queued words in write order: the entry, then the word held in the pack
      count      = int'(u_bench.dut.g_ink[ink].u_linebuf.entry_valid) + int'(u_bench.dut.g_ink[ink].u_linebuf.held);
      pending[0] = u_bench.dut.g_ink[ink].u_linebuf.write_word;
      pending[1] = u_bench.dut.g_ink[ink].u_linebuf.entry_last ? 8'd0
                                                                : u_bench.dut.g_ink[ink].u_linebuf.write_word + 8'd1;
      if (u_bench.dut.g_ink[ink].u_linebuf.request_enable && !u_bench.dut.g_ink[ink].u_linebuf.request_write) begin
        for (int entry = 0; entry < count; entry++) begin
          if (pending[entry] == u_bench.dut.g_ink[ink].u_linebuf.request_address)
            hazards++;
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  // A bench that stopped on its watchdog has not finished, which fails too
  final begin
    int passed;
    int failed;

    passed = u_bench.passed;
    failed = u_bench.failed;
    if (hazards == 0)
      passed++;
    else
      failed++;
    if (u_bench.running)
      failed++;
    $display("%0d line-buffer hazards", hazards);
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
