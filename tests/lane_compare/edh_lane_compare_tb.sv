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
  // Line-buffer words
  // ==========================================================================
  // Every SRAM write of either lane must be the oldest word that the model
  // finished for that ink and that lane has not yet written: the same address,
  // the same errors, and zero in the slots after a line's last column and in
  // bits 63 to 60. A reset gives up the words still queued, so writes are not
  // checked and the queues are emptied while it is asserted and in the cycle
  // after, when the lane's registered reset acts and a write already issued
  // still goes out.
  typedef struct packed {
    logic [1:0]  ink;
    logic [7:0]  address;
    logic [63:0] data;
  } line_word_t;

  line_word_t  lane_words [$];
  line_word_t  reference_words [$];
  logic [3:0]  lane_write;
  logic [7:0]  lane_address [4];
  logic [63:0] lane_data [4];
  logic [3:0]  reference_write;
  logic [7:0]  reference_address [4];
  logic [63:0] reference_data [4];
  int          word_errors;
  int          words_checked;
  logic        reset_before;

  for (genvar ink = 0; ink < 4; ink++) begin : g_sram
    assign lane_write[ink]        = u_bench.dut.g_ink[ink].u_linebuf.u_sram.ce
                                    && u_bench.dut.g_ink[ink].u_linebuf.u_sram.we;
    assign lane_address[ink]      = u_bench.dut.g_ink[ink].u_linebuf.u_sram.addr;
    assign lane_data[ink]         = u_bench.dut.g_ink[ink].u_linebuf.u_sram.wdata;
    assign reference_write[ink]   = u_bench.u_reference.g_ink[ink].u_linebuf.u_sram.ce
                                    && u_bench.u_reference.g_ink[ink].u_linebuf.u_sram.we;
    assign reference_address[ink] = u_bench.u_reference.g_ink[ink].u_linebuf.u_sram.addr;
    assign reference_data[ink]    = u_bench.u_reference.g_ink[ink].u_linebuf.u_sram.wdata;
  end

  function automatic void check_word(ref line_word_t words [$], input string name, input int ink,
                                     input logic [7:0] address, input logic [63:0] data);
    line_word_t expected;
    int         found;
    found = -1;
    foreach (words[index]) begin
      if (words[index].ink == 2'(ink)) begin
        found = index;
        break;
      end
    end
    words_checked++;
    if (found < 0) begin
      word_errors++;
      if (word_errors <= 10)
        $display("WORD: %s ink %0d wrote word %0d data %016h with no word finished", name, ink, address, data);
      return;
    end
    expected = words[found];
    words.delete(found);
    if (expected.address != address || expected.data != data) begin
      word_errors++;
      if (word_errors <= 10)
        $display("WORD: %s ink %0d wrote word %0d data %016h, model word %0d data %016h", name, ink, address,
                 data, expected.address, expected.data);
    end
  endfunction

  always @(posedge u_bench.clk) begin
    line_word_t word;

    while (u_bench.line_words.size() > 0) begin
      word = u_bench.line_words.pop_front();
      lane_words.push_back(word);
      reference_words.push_back(word);
    end

    reset_before <= u_bench.rst;
    if (u_bench.rst || reset_before) begin
      lane_words.delete();
      reference_words.delete();
    end else begin
      for (int ink = 0; ink < 4; ink++) begin
        if (lane_write[ink])
          check_word(lane_words, "lane", ink, lane_address[ink], lane_data[ink]);
        if (reference_write[ink])
          check_word(reference_words, "reference", ink, reference_address[ink], reference_data[ink]);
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
    if (word_errors == 0 && lane_words.size() == 0 && reference_words.size() == 0 && u_bench.line_words.size() == 0)
      passed++;
    else
      failed++;
    if (u_bench.running)
      failed++;
    $display("%0d line-buffer hazards", hazards);
    $display("%0d line-buffer words checked, %0d wrong, %0d and %0d never written", words_checked, word_errors,
             lane_words.size() + u_bench.line_words.size(), reference_words.size() + u_bench.line_words.size());
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
