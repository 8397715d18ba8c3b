// ============================================================================
// top_smoke_tb.sv : register port, crossing and reset test of grapnel_edh
// ============================================================================

`timescale 1ns/1fs

module top_smoke_tb;

  localparam int      LANES        = 5;
  localparam realtime CORE_PERIOD  = 1.176;
  localparam realtime REG_PERIOD   = 10.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime SWEEP_STEP   = 0.7;
  localparam realtime SWEEP_SPAN   = 72.0;
  localparam int      ACK_TIMEOUT  = 64;

  localparam logic [31:0] THRESH_RESET = 32'h00D5_802B;
  localparam logic [31:0] VOLUME_RESET = 32'h00FF_AA55;
  localparam logic [31:0] LIMIT_RESET  = 32'h0000_03FF;

  localparam logic [7:0] TARGET_OFFSET = 8'h0B;
  localparam logic [7:0] WITNESS_OFFSET = 8'h34;

  localparam logic INITIAL_RESET_N = 1'b1;
  localparam logic INITIAL_READY   = 1'b1;

  // Register clock at a random phase to the core clock
  realtime reg_phase = real'($urandom_range(999)) / 100.0;

  `include "grapnel_edh_harness.svh"

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed;
  int failed;
  bit stub_lane;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t: %s", $realtime, what);
      end
    end
  endtask

  task automatic monitor_fail(input string what);
    failed++;
    if (failed <= 30) begin
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0]      model [0:255];
  logic [LANES-1:0] overlong_model;

  function automatic bit offset_in_map(input logic [7:0] offset);
    return (offset == 8'h00) || (offset >= 8'h08 && offset <= 8'h36);
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] offset);
    if (offset < 8'h30) begin
      return THRESH_RESET;
    end
    if (offset < 8'h34) begin
      return VOLUME_RESET;
    end
    if (offset == 8'h34) begin
      return LIMIT_RESET;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] write_mask(input logic [7:0] offset);
    if (offset < 8'h34) begin
      return 32'h00FF_FFFF;
    end
    if (offset == 8'h34) begin
      return 32'h0000_03FF;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] expected_read(input int lane, input logic [7:0] offset);
    if (offset == 8'h36) begin
      return {31'h0, overlong_model[lane]};
    end
    return model[offset];
  endfunction

  task automatic model_reset();
    for (int offset = 0; offset < 256; offset++) begin
      model[offset] = reset_value(8'(offset));
    end
    overlong_model = '0;
  endtask

  // A STATUS write acts in the named lane alone
  task automatic model_write(input int lane, input logic [7:0] offset, input logic [31:0] data);
    if (offset == 8'h36) begin
      if (data[0]) begin
        overlong_model[lane] = 1'b0;
      end
    end else begin
      model[offset] = data & write_mask(offset);
    end
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================

  logic        ack_edge;
  logic        err_edge;
  logic [31:0] rdata_edge;
  logic        req_edge;
  logic        ack_before;

  always @(posedge reg_clk) begin
    ack_edge   <= reg_ack;
    err_edge   <= reg_err;
    rdata_edge <= reg_rdata;
    req_edge   <= reg_req;
    ack_before <= ack_edge;
  end

  typedef enum int {
    DONE,
    DROPPED,
    HUNG
  } outcome_t;

  // The host raises a request just after a reg_clk edge and samples the
  // acknowledge on the edge, as the port's 5 ns budgets allow. A reset of
  // the register domain resets the host too, so it drops the request.
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output outcome_t outcome, output bit err, output logic [31:0] rdata);
    int cycles;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    outcome   = HUNG;
    err       = 1'b0;
    rdata     = 32'h0;
    cycles    = 0;
    while (cycles < ACK_TIMEOUT) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        outcome = DROPPED;
        break;
      end
      #0.5;
      if (ack_edge) begin
        outcome = DONE;
        err     = err_edge;
        rdata   = rdata_edge;
        break;
      end
      cycles++;
    end
    reg_req = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output bit err);
    outcome_t    outcome;
    logic [31:0] rdata;
    access(1'b1, addr, data, outcome, err, rdata);
    check(outcome == DONE, $sformatf("write 0x%04h completes", addr));
    check(rdata == 32'h0, $sformatf("write 0x%04h returns zero data", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output bit err, output logic [31:0] rdata);
    outcome_t outcome;
    access(1'b0, addr, 32'h0, outcome, err, rdata);
    check(outcome == DONE, $sformatf("read 0x%04h completes", addr));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge reg_clk);
    #0.5;
  endtask

  function automatic logic [15:0] lane_address(input int lane, input logic [7:0] offset);
    return {4'(lane), 4'h0, offset};
  endfunction

  // Writes an offset of the map through a random lane field and mirrors it.
  // A STATUS write takes a lane that exists.
  task automatic write_checked(input logic [7:0] offset, input logic [31:0] data);
    bit err;
    int lane;
    lane = offset == 8'h36 ? $urandom_range(LANES - 1) : $urandom_range(15);
    reg_write(lane_address(lane, offset), data, err);
    check(!err, $sformatf("write of offset 0x%02h through lane %0d accepted", offset, lane));
    model_write(lane, offset, data);
  endtask

  task automatic write_status(input int lane, input logic [31:0] data);
    bit err;
    reg_write(lane_address(lane, 8'h36), data, err);
    if (lane < LANES) begin
      check(!err, $sformatf("STATUS write through lane %0d accepted", lane));
      model_write(lane, 8'h36, data);
    end else begin
      check(err, $sformatf("STATUS write through lane %0d refused", lane));
    end
  endtask

  task automatic read_checked(input int lane, input logic [7:0] offset);
    bit          err;
    logic [31:0] rdata;
    reg_read(lane_address(lane, offset), err, rdata);
    check(!err && rdata == expected_read(lane, offset),
          $sformatf("lane %0d offset 0x%02h reads 0x%08h, expected 0x%08h (err %0d)",
                    lane, offset, rdata, expected_read(lane, offset), err));
  endtask

  task automatic read_all_lanes();
    for (int offset = 0; offset < 256; offset++) begin
      if (offset_in_map(8'(offset))) begin
        read_checked($urandom_range(LANES - 1), 8'(offset));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, TARGET_OFFSET);
      read_checked(lane, 8'h36);
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  int               line_length [LANES];
  bit               dark_pixels;
  logic [11:0]      column      [LANES];
  int               core_up_cycles;

  // Driven from a process, because the harness gives s_tlast an initial value
  always @* begin
    for (int lane = 0; lane < LANES; lane++) begin
      s_tlast[lane] = (32'(column[lane]) >= line_length[lane] - 1);
    end
  end

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        column[lane] <= '0;
      end else if (s_tvalid[lane] & s_tready[lane]) begin
        column[lane] <= s_tlast[lane] ? '0 : column[lane] + 12'd1;
      end
    end
    s_tdata <= dark_pixels ? '1 : {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (!core_rst_n) begin
      core_up_cycles <= 0;
    end else if (core_up_cycles < 1000) begin
      core_up_cycles <= core_up_cycles + 1;
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  always @(negedge core_rst_n) begin
    #0.01;
    if (s_tready !== '0 || m_tvalid !== '0) begin
      monitor_fail("s_tready or m_tvalid high as core_rst_n falls");
    end
  end

  always @(negedge reg_rst_n) begin
    #0.01;
    if (reg_ack !== 1'b0) begin
      monitor_fail("reg_ack high as reg_rst_n falls");
    end
  end

  // Sampled just after each edge, when the outputs have settled
  always @(posedge core_clk) begin
    #0.01;
    if (!core_rst_n && (s_tready !== '0 || m_tvalid !== '0)) begin
      monitor_fail("s_tready or m_tvalid high in core reset");
    end
    if (core_rst_n && core_up_cycles >= 8 && s_tvalid == '1 && s_tready !== '1) begin
      monitor_fail("s_tready low 8 cycles after core reset");
    end
  end

  always @(posedge reg_clk) begin
    #0.01;
    if (!reg_rst_n && reg_ack !== 1'b0) begin
      monitor_fail("reg_ack high in register reset");
    end
    if (ack_edge && !req_edge) begin
      monitor_fail("reg_ack without a request");
    end
    if (ack_edge && ack_before) begin
      monitor_fail("reg_ack high for two cycles");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_reset_busy;
  bit reg_reset_busy;

  // Reset edges fall 137 fs off the picosecond grid of the clocks, so that
  // none meets a clock edge in the same time step.
  localparam realtime OFF_GRID = 0.000137;

  task automatic pulse_core_reset(input realtime delay, input realtime length);
    core_reset_busy = 1'b1;
    fork
      begin
        #(delay + OFF_GRID);
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
        core_reset_busy = 1'b0;
      end
    join_none
  endtask

  task automatic pulse_reg_reset(input realtime delay, input realtime length);
    reg_reset_busy = 1'b1;
    fork
      begin
        #(delay + OFF_GRID);
        reg_rst_n = 1'b0;
        #(length);
        reg_rst_n = 1'b1;
        reg_reset_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_for_rise_of_core_reset();
    while (core_reset_busy) begin
      @(posedge core_clk);
    end
  endtask

  // Waits out a reset and returns just after the first reg_clk edge behind it
  task automatic wait_for_rise_of_reg_reset();
    while (reg_reset_busy) begin
      @(posedge core_clk);
    end
    @(posedge reg_clk);
    #0.5;
  endtask

  realtime worst_after_core_reset;
  realtime worst_after_reg_reset;
  realtime worst_after_both_resets;

  // Writes just after a core reset may still find the core domain in reset.
  // Each attempt goes to its own row of THRESH_Y, so that a refused write
  // that took effect shows when the rows are read back.
  task automatic access_after_core_reset(input string what, input realtime limit,
                                         inout realtime worst);
    bit          err;
    bit          accepted;
    logic [7:0]  offset;
    logic [31:0] data;
    realtime     rise;
    int          attempts;
    rise     = $realtime;
    accepted = 1'b0;
    attempts = 0;
    while (!accepted && attempts < 16) begin
      offset = 8'(8'h20 + attempts);
      data   = THRESH_RESET ^ (32'h0000_0001 + ($urandom & 32'h00FF_FFFE));
      reg_write(lane_address(LANES + $urandom_range(15 - LANES), offset), data, err);
      attempts++;
      if (!err) begin
        accepted = 1'b1;
        model_write(0, offset, data);
      end else if ($realtime - rise > limit) begin
        break;
      end
    end
    if ($realtime - rise > worst) begin
      worst = $realtime - rise;
    end
    check(accepted && ($realtime - rise) <= limit, {what, ": first good access soon after reset"});
    for (int row = 0; row < attempts; row++) begin
      read_checked($urandom_range(LANES - 1), 8'(8'h20 + row));
    end
    read_checked($urandom_range(LANES - 1), TARGET_OFFSET);
    read_checked($urandom_range(LANES - 1), WITNESS_OFFSET);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 256; offset++) begin
        if (offset_in_map(8'(offset))) begin
          read_checked(lane, 8'(offset));
        end
      end
    end
  endtask

  task automatic test_write_read();
    for (int offset = 0; offset < 256; offset++) begin
      if (offset_in_map(8'(offset))) begin
        write_checked(8'(offset), $urandom);
        read_checked($urandom_range(LANES - 1), 8'(offset));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 256; offset++) begin
        if (offset_in_map(8'(offset))) begin
          read_checked(lane, 8'(offset));
        end
      end
    end
  endtask

  task automatic test_back_to_back();
    logic [7:0] offset;
    for (int count = 0; count < 200; count++) begin
      offset = 8'(8'h08 + $urandom_range(44));
      if ($urandom_range(1) == 1) begin
        write_checked(offset, $urandom);
      end else begin
        read_checked($urandom_range(LANES - 1), offset);
      end
      if ($urandom_range(3) == 0) begin
        idle_cycles($urandom_range(3));
      end
    end
  endtask

  task automatic test_refused();
    bit          err;
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [15:0] addr;

    for (int offset = 0; offset < 256; offset++) begin
      for (int we = 0; we < 2; we++) begin
        addr = lane_address($urandom_range(LANES - 1), 8'(offset));
        access(1'(we), addr, $urandom, outcome, err, rdata);
        check(outcome == DONE, $sformatf("access 0x%04h completes", addr));
        if (offset_in_map(8'(offset))) begin
          check(!err, $sformatf("offset 0x%02h in the map accepted", offset));
          if (we == 1) begin
            model_write(int'(addr[15:12]), 8'(offset), reg_wdata);
          end
        end else begin
          check(err && rdata == 32'h0, $sformatf("offset 0x%02h refused with zero data", offset));
        end
      end
    end

    for (int count = 0; count < 60; count++) begin
      addr = {4'($urandom_range(LANES - 1)), 4'($urandom_range(1, 15)),
              8'(8'h08 + $urandom_range(46))};
      access(1'($urandom_range(1)), addr, $urandom, outcome, err, rdata);
      check(outcome == DONE && err && rdata == 32'h0,
            $sformatf("access 0x%04h with a nonzero page refused", addr));
    end

    for (int lane = LANES; lane < 16; lane++) begin
      addr = lane_address(lane, 8'(8'h10 + lane));
      access(1'b0, addr, 32'h0, outcome, err, rdata);
      check(outcome == DONE && err && rdata == 32'h0,
            $sformatf("read of lane %0d refused with zero data", lane));
      write_checked(8'(8'h10 + lane), $urandom);
      write_status(lane, 32'h0000_0001);
    end

    read_all_lanes();
  endtask

  task automatic test_late_change();
    write_checked(8'h35, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, 8'h35);
    end
  endtask

  // Overlong lines set each lane's own status bit, which tells the lanes
  // apart on reads.
  task automatic test_lane_select(input logic [LANES-1:0] pattern);
    for (int lane = 0; lane < LANES; lane++) begin
      line_length[lane] = pattern[lane] ? 1600 : 64;
    end
    repeat (1700) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      line_length[lane] = 64;
    end
    repeat (1700) @(posedge core_clk);
    overlong_model = overlong_model | pattern;
    @(posedge reg_clk);
    #0.5;
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, 8'h36);
    end
    write_checked(8'h36, 32'h0000_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, 8'h36);
    end
    write_status(LANES + $urandom_range(15 - LANES), 32'h0000_0001);
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, 8'h36);
    end
    for (int cleared = 0; cleared < LANES; cleared++) begin
      write_status($urandom_range(LANES - 1), 32'h0000_0001);
      for (int lane = 0; lane < LANES; lane++) begin
        read_checked(lane, 8'h36);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_status(lane, 32'h0000_0001);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_checked(lane, 8'h36);
    end
  endtask

  task automatic test_access_in_core_reset();
    bit          err;
    outcome_t    outcome;
    logic [31:0] rdata;
    realtime     start;
    start = $realtime;
    pulse_core_reset(0.0, 400.0);
    idle_cycles(4);
    while ($realtime - start < 330.0) begin
      access(1'($urandom_range(1)), lane_address($urandom_range(LANES - 1), 8'h34),
             $urandom, outcome, err, rdata);
      check(outcome == DONE && err && rdata == 32'h0, "access during core reset refused");
    end
    wait_for_rise_of_core_reset();
    model_reset();
    access_after_core_reset("long core reset", 10.0 * REG_PERIOD, worst_after_core_reset);
  endtask

  // Old and new values differ in every byte so that a torn write shows
  task automatic prepare_target(output logic [31:0] old_value, output logic [31:0] new_value);
    old_value = 32'h0011_2233 ^ ($urandom & 32'h000F_0F0F);
    new_value = old_value ^ 32'h00FF_FFFF;
    write_checked(TARGET_OFFSET, old_value);
    write_checked(WITNESS_OFFSET, 32'(10'($urandom)));
  endtask

  task automatic test_core_reset_sweep(input bit we, input realtime length, input realtime step);
    bit          err;
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string       what;
    string       kind;
    int          refused;
    int          completed;
    refused   = 0;
    completed = 0;

    kind = we ? "write" : "read";
    for (realtime delay = 0.013; delay < SWEEP_SPAN; delay += step) begin
      what = $sformatf("core reset of %0.1f ns, %0.3f ns into a %s", length, delay, kind);
      prepare_target(old_value, new_value);
      pulse_core_reset(delay, length);
      access(we, lane_address($urandom_range(LANES - 1), TARGET_OFFSET), new_value,
             outcome, err, rdata);
      check(outcome == DONE, {what, ": access completes"});
      if (err) begin
        refused++;
      end else begin
        completed++;
      end
      if (err || we) begin
        check(rdata == 32'h0, {what, ": zero data"});
      end else begin
        check(rdata == old_value, {what, ": true read data"});
      end
      wait_for_rise_of_core_reset();
      model_reset();
      @(posedge reg_clk);
      #0.5;
      access_after_core_reset(what, 10.0 * REG_PERIOD, worst_after_core_reset);
    end
    $display("Core reset of %0.1f ns into a %s: %0d refused, %0d completed",
             length, kind, refused, completed);
  endtask

  task automatic test_reg_reset_sweep(input bit we);
    bit          err;
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] witness;
    realtime     rise;
    string       what;
    string       kind;
    int          dropped;
    int          completed;
    int          written;
    dropped   = 0;
    completed = 0;
    written   = 0;

    kind = we ? "write" : "read";
    for (realtime delay = 0.013; delay < SWEEP_SPAN; delay += SWEEP_STEP) begin
      what = $sformatf("register reset %0.3f ns into a %s", delay, kind);
      prepare_target(old_value, new_value);
      witness = model[WITNESS_OFFSET];
      pulse_reg_reset(delay, RESET_LENGTH);
      access(we, lane_address($urandom_range(LANES - 1), TARGET_OFFSET), new_value,
             outcome, err, rdata);
      if (outcome == DROPPED) begin
        dropped++;
        wait_for_rise_of_reg_reset();
      end else begin
        completed++;
        check(outcome == DONE, {what, ": access completes or is dropped"});
        check(!err, {what, ": access accepted"});
        check(rdata == (we ? 32'h0 : old_value), {what, ": result"});
        while (reg_reset_busy || !reg_rst_n) begin
          @(posedge core_clk);
        end
        @(posedge reg_clk);
        #0.5;
      end

      rise = $realtime;
      reg_read(lane_address($urandom_range(LANES - 1), TARGET_OFFSET), err, rdata);
      check(!err, {what, ": first access after reset served"});
      if ($realtime - rise > worst_after_reg_reset) begin
        worst_after_reg_reset = $realtime - rise;
      end
      if (we) begin
        check(rdata == old_value || rdata == new_value, {what, ": write done whole or not at all"});
        model[TARGET_OFFSET] = rdata;
        if (rdata == new_value) begin
          written++;
        end
      end else begin
        check(rdata == old_value, {what, ": read left the register alone"});
      end
      read_checked($urandom_range(LANES - 1), WITNESS_OFFSET);
      read_checked($urandom_range(LANES - 1), 8'h00);
      check(model[WITNESS_OFFSET] == witness, {what, ": other registers unchanged"});
      for (int other = 0; other < LANES; other++) begin
        read_checked(other, TARGET_OFFSET);
      end
    end
    $display("Register reset of %0.1f ns into a %s: %0d dropped, %0d completed, %0d writes done",
             RESET_LENGTH, kind, dropped, completed, written);
  endtask

  // Codes that every lane offers while watch_codes is set must equal
  // code_expected. Sampled just after each edge, when the outputs have
  // settled; m_tready stays high, so each one offered is taken.
  bit         watch_codes;
  logic [7:0] code_expected;
  int         codes_watched [LANES];

  always @(posedge core_clk) begin
    #0.01;
    if (watch_codes) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (m_tvalid[lane] && m_tready[lane]) begin
          codes_watched[lane]++;
          if (m_tdata[8*lane +: 8] !== code_expected) begin
            monitor_fail($sformatf("lane %0d code 0x%02h, expected 0x%02h", lane,
                                   m_tdata[8*lane +: 8], code_expected));
          end
        end
      end
    end
  end

  task automatic watch(input logic [7:0] code);
    code_expected = code;
    for (int lane = 0; lane < LANES; lane++) begin
      codes_watched[lane] = 0;
    end
    watch_codes = 1'b1;
  endtask

  task automatic check_watched(input string what, input int least);
    watch_codes = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      check(codes_watched[lane] >= least,
            $sformatf("%s: lane %0d offered %0d codes, at least %0d expected", what, lane,
                      codes_watched[lane], least));
    end
  endtask

  // A host that is not reset with the block raises a write of INK_LIMIT = 0
  // in the first or the second reg_clk cycle after reg_rst_n falls and holds
  // it until reg_ack. The request must have no effect while reg_rst_n is
  // low, and is served as a new access after the release. Dark pixels at
  // the tables' reset values take the large level of every ink (4 x 255 =
  // 1,020 is within the limit of 1,023), so their codes are 0xFF; with an
  // ink limit of 0 they take none (0x00).
  task automatic test_request_in_reg_reset(input int cycle_after_fall);
    string   what;
    int      cycles;
    int      lane;
    realtime length;
    what   = $sformatf("write raised in reg_clk cycle %0d of a register reset", cycle_after_fall);
    lane   = $urandom_range(15);
    length = RESET_LENGTH + 20.0;

    // The tables at their reset values, and dark pixels streaming
    pulse_core_reset(0.0, RESET_LENGTH);
    wait_for_rise_of_core_reset();
    model_reset();
    dark_pixels = 1'b1;
    repeat (40) @(posedge core_clk);
    @(posedge reg_clk);
    #0.5;

    // The reset falls between two reg_clk edges, E1 being the next
    pulse_reg_reset(0.3 * REG_PERIOD, length);
    #(0.3 * REG_PERIOD + 0.01);
    watch(8'hFF);
    if (cycle_after_fall == 1) begin
      #(0.2 * REG_PERIOD);
    end else begin
      @(posedge reg_clk);
      #0.5;
    end
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = lane_address(lane, WITNESS_OFFSET);
    reg_wdata = 32'h0;

    // Codes resolved before the release keep the old limit
    while (!reg_rst_n) begin
      @(posedge core_clk);
    end
    check_watched({what, ": codes during the reset"}, int'((length - 15.0) / CORE_PERIOD));

    cycles = 0;
    while (cycles < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #0.5;
      if (ack_edge) begin
        break;
      end
      cycles++;
    end
    check(ack_edge && !err_edge, {what, ": served after the release with reg_err low"});
    reg_req = 1'b0;
    model_write(lane, WITNESS_OFFSET, 32'h0);

    // The write takes effect once served
    repeat (20) @(posedge core_clk);
    watch(8'h00);
    repeat (40) @(posedge core_clk);
    check_watched({what, ": codes after the write"}, 30);
    dark_pixels = 1'b0;
    for (int other = 0; other < LANES; other++) begin
      read_checked(other, WITNESS_OFFSET);
    end
  endtask

  task automatic test_both_resets();
    bit          err;
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime     delay;

    for (int count = 0; count < 40; count++) begin
      delay = 2.0 + real'($urandom_range(6000)) / 100.0;
      prepare_target(old_value, new_value);
      pulse_core_reset(delay, RESET_LENGTH + real'($urandom_range(2000)) / 100.0);
      pulse_reg_reset(delay + real'($urandom_range(400)) / 100.0 - 2.0, RESET_LENGTH);
      access(1'($urandom_range(1)), lane_address($urandom_range(LANES - 1), TARGET_OFFSET),
             new_value, outcome, err, rdata);
      check(outcome == DONE || outcome == DROPPED, "both resets: access completes or is dropped");
      wait_for_rise_of_core_reset();
      wait_for_rise_of_reg_reset();
      model_reset();
      access_after_core_reset("both resets", 16.0 * REG_PERIOD, worst_after_both_resets);
    end
  endtask

  task automatic test_scan_wiring();
    for (int count = 0; count < 8; count++) begin
      scan_in = $urandom;
      #1.0;
      check(scan_out[6*LANES-1:0] == scan_in[6*LANES-1:0] && scan_out[31:6*LANES] == '0,
            "lane scan chains reach the top's scan ports");
    end
    scan_in = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    stub_lane = $test$plusargs("stub_lane");
    for (int lane = 0; lane < LANES; lane++) begin
      line_length[lane] = 64;
    end
    model_reset();

    // Both resets from a random start state. They fall just after time zero
    // because the asynchronous reset of the synchronizers acts on the edge.
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(real'($urandom_range(2000)) / 100.0 + RESET_LENGTH);
    s_tvalid = '1;
    core_rst_n = 1'b1;
    #(real'($urandom_range(2000)) / 100.0);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #0.5;

    test_reset_values();
    test_write_read();
    test_back_to_back();
    test_refused();
    test_late_change();
    test_lane_select(5'b01101);
    test_lane_select(5'b10010);
    test_access_in_core_reset();
    test_core_reset_sweep(1'b1, RESET_LENGTH, SWEEP_STEP);
    test_core_reset_sweep(1'b0, RESET_LENGTH, SWEEP_STEP);

    // Shorter than the minimum, so that the request can still be up as the
    // core side leaves reset
    test_core_reset_sweep(1'b1, 2.2 * REG_PERIOD, 1.3);
    test_core_reset_sweep(1'b0, 2.2 * REG_PERIOD, 1.3);
    test_reg_reset_sweep(1'b1);
    test_reg_reset_sweep(1'b0);
    test_request_in_reg_reset(1);
    test_request_in_reg_reset(2);
    test_both_resets();
    read_all_lanes();
    if (stub_lane) begin
      test_scan_wiring();
    end

    $display("First good access after core reset:     %0.1f ns worst", worst_after_core_reset);
    $display("First good access after register reset: %0.1f ns worst", worst_after_reg_reset);
    $display("First good access after both resets:    %0.1f ns worst", worst_after_both_resets);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

  initial begin
    for (int count = 0; count < 5000 && running; count++) begin
      #1us;
    end
    if (running) begin
      failed++;
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed);
      running = 1'b0;
    end
  end

endmodule
