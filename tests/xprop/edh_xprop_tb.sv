// ============================================================================
// edh_xprop_tb.sv : four-state reset simulation of grapnel_edh
// ============================================================================

`timescale 1ns/1ps

module edh_xprop_tb;

  parameter  int      PERIOD_PS    = 1176;
  localparam int      LANES        = 5;
  localparam realtime CORE_PERIOD  = PERIOD_PS / 1000.0;
  localparam realtime REG_PERIOD   = 10.0;
  localparam int      CORE_MINIMUM = 16;
  localparam int      REG_MINIMUM  = 4;
  localparam int      CHECK_CYCLES = 500;
  localparam int      ACK_TIMEOUT  = 200;

  // Resets held from time zero, and the formatter not ready until it starts
  localparam logic INITIAL_RESET_N = 1'b0;
  localparam logic INITIAL_READY   = 1'b0;

  // The register clock starts out of phase with the core clock
  realtime reg_phase = 3.7;

  `include "grapnel_edh_harness.svh"

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed;
  int failed;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic bit known(input logic [63:0] value);
    return ^value !== 1'bx;
  endfunction

  // ==========================================================================
  // Control outputs, every cycle after reset
  // ==========================================================================
  bit core_checking;
  bit reg_checking;

  always @(negedge core_clk) begin
    if (core_checking) begin
      check(known(s_tready), $sformatf("s_tready %b", s_tready));
      check(known(m_tvalid), $sformatf("m_tvalid %b", m_tvalid));
      check(known(m_tlast),  $sformatf("m_tlast %b", m_tlast));
      check(known(m_tuser),  $sformatf("m_tuser %b", m_tuser));
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_tvalid[lane] === 1'b1)
          check(known(m_tdata[8*lane +: 8]), $sformatf("lane %0d m_tdata %b while valid", lane, m_tdata[8*lane +: 8]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      check(known(reg_ack), $sformatf("reg_ack %b", reg_ack));
      check(known(reg_err), $sformatf("reg_err %b", reg_err));
      if (reg_ack === 1'b1)
        check(known(reg_rdata), $sformatf("reg_rdata %h with reg_ack", reg_rdata));
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================
  // Both resets are low from time zero for 16 core_clk and 4 reg_clk periods,
  // whichever is longer, and each then rises at the next falling edge of its
  // own clock.
  localparam realtime RESET_NS = CORE_MINIMUM * CORE_PERIOD > REG_MINIMUM * REG_PERIOD
                               ? CORE_MINIMUM * CORE_PERIOD : REG_MINIMUM * REG_PERIOD;

  initial begin
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    #(RESET_NS);
    @(negedge reg_clk);
    reg_rst_n    = 1'b1;
    reg_checking = 1'b1;
  end

  // ==========================================================================
  // Pixels
  // ==========================================================================
  // Each lane gets a line of 20 columns and a short line of 5, with a gap
  // after every seventh pixel. Data change on falling edges, and s_tready is
  // read there too, since it changes only after a rising edge.
  task automatic stream(input int lane);
    int lengths [2] = '{20, 5};
    int count;
    bit ready;

    for (int line = 0; line < 2; line++) begin
      for (int column = 0; column < lengths[line]; column++) begin
        @(negedge core_clk);
        count++;
        if (count % 7 == 0) begin
          s_tvalid[lane] = 1'b0;
          @(negedge core_clk);
        end
        s_tvalid[lane]         = 1'b1;
        s_tdata[32*lane +: 32] = {8'(column * 9 + lane), 8'(column * 13), 8'(200 - column), 8'(column * 31)};
        s_tlast[lane]          = column == lengths[line] - 1;
        s_tuser[lane]          = column == 0 && line == 0;
        ready                  = s_tready[lane] === 1'b1;
        while (!ready) begin
          @(negedge core_clk);
          ready = s_tready[lane] === 1'b1;
        end
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    s_tvalid[lane] = 1'b0;
  endtask

  // The formatter holds back for 3 cycles in every 16. m_tvalid is stable at
  // the falling edge, so transfers are counted there.
  int handed_over [LANES];

  initial begin
    int cycle;
    forever begin
      @(negedge core_clk);
      cycle++;
      m_tready = (cycle % 16) < 13 ? '1 : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_tvalid[lane] === 1'b1 && m_tready[lane])
          handed_over[lane]++;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // The request is dropped one cycle after reg_ack is seen, as by a host that
  // samples on the rising edge.
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output logic err);
    int waited;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    rdata = reg_rdata;
    err   = reg_err;
    check(reg_ack === 1'b1, $sformatf("no reg_ack within %0d cycles of %h", ACK_TIMEOUT, address));
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] rdata;
    logic        err;

    wait (core_rst_n && reg_rst_n);

    fork
      stream(0);
      stream(1);
      stream(2);
      stream(3);
      stream(4);
      begin
        // Past the window in which the register side still sees the core reset
        #100;
        register_access(1'b1, 16'h0034, 32'h0000_02A5, rdata, err);
        check(err === 1'b0, $sformatf("INK_LIMIT write refused (reg_err %b)", err));
        register_access(1'b0, 16'h4034, 32'h0, rdata, err);
        check(err === 1'b0 && rdata === 32'h0000_02A5,
              $sformatf("INK_LIMIT of lane 4 reads %h (reg_err %b)", rdata, err));
      end
    join_none

    repeat (CHECK_CYCLES)
      @(posedge core_clk);

    check(s_tvalid === '0, $sformatf("pixels still offered at the end (s_tvalid %b)", s_tvalid));
    for (int lane = 0; lane < LANES; lane++)
      check(handed_over[lane] == 25, $sformatf("lane %0d handed over %0d of 25 pixels", lane, handed_over[lane]));
    running = 1'b0;
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
