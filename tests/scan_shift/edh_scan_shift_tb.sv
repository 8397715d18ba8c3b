// ============================================================================
// edh_scan_shift_tb.sv : scan shift and capture through every chain
// ============================================================================

`timescale 1ns/1ps

module edh_scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int  OVERRUN     = 16;

  // Chain lengths, order and probes of the netlist under test
  logic chain_state [0:31][0:1023];

  `include "scan_probes.svh"

  localparam int SHIFT_CYCLES = LONGEST + OVERRUN;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              clk      = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks of the top run at the shift rate from one source, since no
  // chain mixes them. Functional inputs are held at zero and resets inactive.
  if (TOP_LEVEL) begin : g_top
    grapnel_edh dut (
      .core_clk   (clk),
      .reg_clk    (clk),
      .core_rst_n (1'b1),
      .reg_rst_n  (1'b1),
      .s_tvalid   ('0),
      .s_tready   (),
      .s_tdata    ('0),
      .s_tlast    ('0),
      .s_tuser    ('0),
      .m_tvalid   (),
      .m_tready   ('0),
      .m_tdata    (),
      .m_tlast    (),
      .m_tuser    (),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (16'h0),
      .reg_wdata  (32'h0),
      .reg_ack    (),
      .reg_rdata  (),
      .reg_err    (),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_lane
    edh_lane dut (
      .clk       (clk),
      .rst       (1'b0),
      .s_tvalid  (1'b0),
      .s_tready  (),
      .s_tdata   (32'h0),
      .s_tlast   (1'b0),
      .s_tuser   (1'b0),
      .m_tvalid  (),
      .m_tready  (1'b0),
      .m_tdata   (),
      .m_tlast   (),
      .m_tuser   (),
      .cfg_we    (1'b0),
      .cfg_addr  (8'h0),
      .cfg_wdata (32'h0),
      .cfg_rdata (),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  bit running = 1'b1;

  initial begin
    while (running)
      #(HALF_PERIOD) clk = ~clk;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed;
  int failed;

  task automatic result(input bit condition, input string message);
    if (condition)
      passed++;
    else
      failed++;
    $display("%s  %s", condition ? "PASS" : "FAIL", message);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // A bit driven on scan_in before rising edge k is held by position p after
  // edge k+p. QN of that flip-flop shows it inverted p+1 times, and scan_out
  // shows it inverted once for every flip-flop of the chain.
  logic pattern  [0:31][0:SHIFT_CYCLES-1];
  logic captured [0:31][0:1023];
  int   stream_errors [0:31];
  int   state_errors  [0:31];
  int   unload_errors [0:31];
  int   unknown_after_capture [0:31];

  initial begin
    int   length;
    int   seed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (LONGEST > 1024) begin
      $display("a chain of %0d flip-flops exceeds the bench's 1,024", LONGEST);
      $display("0 passed, 1 failed");
      $finish(0);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        pattern[chain][cycle] = 1'($urandom());

    // Shift the pattern in, checking scan_out once the chain is full and
    // every flip-flop over the last cycles
    @(negedge clk);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (length > 0 && cycle >= length - 1) begin
          expected = pattern[chain][cycle - length + 1] ^ 1'(length % 2);
          if (scan_out[chain] !== expected)
            stream_errors[chain]++;
        end
      end

      if (cycle >= SHIFT_CYCLES - OVERRUN) begin
        sample_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
          length = chain_length(chain);
          for (int position = 0; position < length; position++) begin
            expected = pattern[chain][cycle - position] ^ 1'((position + 1) % 2);
            if (chain_state[chain][position] !== expected)
              state_errors[chain]++;
          end
        end
      end
    end

    // One functional capture, then shift the captured state out. Flip-flops
    // behind closed clock gates hold, and those fed by idle SRAM outputs
    // capture unknowns, which must come out unchanged.
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    sample_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      for (int position = 0; position < length; position++) begin
        captured[chain][position] = chain_state[chain][position];
        if (captured[chain][position] === 1'bx || captured[chain][position] === 1'bz)
          unknown_after_capture[chain]++;
      end
    end

    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle < length) begin
          expected = captured[chain][length - 1 - cycle] ^ 1'(cycle % 2);
          if (scan_out[chain] !== expected)
            unload_errors[chain]++;
        end
      end
      @(posedge clk);
      @(negedge clk);
    end

    // Results by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (length == 0) begin
        result(1'b0, $sformatf("chain %0d: not in the chain file", chain));
      end else begin
        result(stream_errors[chain] == 0,
               $sformatf("chain %0d: %0d flip-flops, scan_out wrong in %0d of %0d shift cycles",
                         chain, length, stream_errors[chain], SHIFT_CYCLES - length + 1));
        result(state_errors[chain] == 0,
               $sformatf("chain %0d: %0d flip-flop states differ from the chain order in %0d cycles",
                         chain, state_errors[chain], OVERRUN));
        result(unload_errors[chain] == 0,
               $sformatf("chain %0d: unload after capture wrong in %0d of %0d cycles (%0d unknown captured)",
                         chain, unload_errors[chain], length, unknown_after_capture[chain]));
      end
    end

    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
