// ============================================================================
// edh_ink_mask_top_tb.sv : ink-mask register at the block's ports
// ============================================================================

`timescale 1ns/1fs

module edh_ink_mask_top_tb;

  localparam int      LANES        = 5;
  localparam realtime CORE_PERIOD  = 1.176;
  localparam realtime REG_PERIOD   = 10.0;
  localparam realtime RESET_LENGTH = 45.0;
  localparam int      ACK_TIMEOUT  = 64;
  localparam int      COLUMNS      = 48;
  localparam int      LINES        = 4;
  localparam int      PIXELS       = COLUMNS * LINES;
  localparam int      PASS_TIMEOUT = 20_000;

  localparam logic [7:0] MASK_OFFSET   = 8'h37;
  localparam logic [7:0] STATUS_OFFSET = 8'h36;
  localparam logic [7:0] LATE_OFFSET   = 8'h35;

  // Reset edges fall off the picosecond grid of the clocks, so that none
  // meets a clock edge in the same time step
  localparam realtime OFF_GRID = 0.000137;

  localparam logic INITIAL_RESET_N = 1'b1;
  localparam logic INITIAL_READY   = 1'b1;

  realtime reg_phase = 3.3;

  `include "grapnel_edh_harness.svh"

  // ==========================================================================
  // Results
  // ==========================================================================
  int    passed;
  int    failed;
  int    case_passed;
  int    case_failed;
  int    cases_passed;
  int    cases_failed;
  string case_name = "";

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      case_passed++;
    end else begin
      failed++;
      case_failed++;
      if (failed <= 40)
        $display("MISMATCH in %s at %0.3f ns: %s", case_name, $realtime, what);
    end
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_passed = 0;
    case_failed = 0;
  endtask

  task automatic end_case();
    if (case_failed == 0 && case_passed > 0) begin
      cases_passed++;
      $display("CASE %s PASS (%0d checks)", case_name, case_passed);
    end else begin
      cases_failed++;
      $display("CASE %s FAIL (%0d of %0d checks failed)", case_name, case_failed, case_passed + case_failed);
    end
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================
  bit      mask_present;
  realtime request_time;
  realtime ack_time;

  always @(posedge reg_ack)
    ack_time = $realtime;

  // The host raises a request just after a reg_clk edge and samples the
  // acknowledge on the next edges
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit done, output bit err, output logic [31:0] rdata);
    @(posedge reg_clk);
    #0.5;
    reg_req      = 1'b1;
    reg_we       = we;
    reg_addr     = addr;
    reg_wdata    = wdata;
    request_time = $realtime;
    done         = 1'b0;
    err          = 1'b0;
    rdata        = 32'h0;
    for (int cycles = 0; cycles < ACK_TIMEOUT && !done; cycles++) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        done  = 1'b1;
        err   = reg_err;
        rdata = reg_rdata;
      end
    end
    #0.5;
    reg_req = 1'b0;
  endtask

  function automatic logic [15:0] address(input int lane, input logic [7:0] offset);
    return {4'(lane), 4'h0, offset};
  endfunction

  // An access to the mask is refused in the base and ECO revisions
  task automatic write_mask(input int lane_field, input logic [31:0] data);
    bit          done;
    bit          err;
    logic [31:0] rdata;
    access(1'b1, address(lane_field, MASK_OFFSET), data, done, err, rdata);
    check(done && err == !mask_present && rdata == 32'h0,
          $sformatf("write of 0x%08h through lane field %0d: done %0d err %0d data %h", data, lane_field,
                    done, err, rdata));
  endtask

  task automatic read_mask(input int lane, input logic [3:0] mask);
    bit          done;
    bit          err;
    logic [31:0] rdata;
    logic [31:0] expected;
    expected = mask_present ? {28'h0, mask} : 32'h0;
    access(1'b0, address(lane, MASK_OFFSET), 32'h0, done, err, rdata);
    check(done && err == !mask_present && rdata == expected,
          $sformatf("lane %0d reads 0x37: done %0d err %0d data %h, expected err %0d data %h",
                    lane, done, err, rdata, !mask_present, expected));
  endtask

  task automatic read_mask_all(input logic [3:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      read_mask(lane, mask);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Each lane's page is the same in every pass, and a page after a core
  // reset starts from reset tables, so every pass gives the same unmasked
  // codes whatever m_tready does.
  bit          streaming;
  bit          random_ready;
  int          sent      [LANES];
  int          received  [LANES];
  bit          showing   [LANES];
  logic [7:0]  codes     [LANES][PIXELS];
  realtime     offered   [LANES][PIXELS];
  logic [7:0]  unmasked  [LANES][PIXELS];
  int          changed;

  function automatic logic [31:0] contone(input int lane, input int pixel);
    logic [31:0] value;
    value = 32'(lane) * 32'h9E37_79B9 ^ 32'(pixel) * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [7:0] apply_mask(input logic [7:0] code, input logic [3:0] mask);
    return code & ~{{2{mask[0]}}, {2{mask[1]}}, {2{mask[2]}}, {2{mask[3]}}};
  endfunction

  // Inputs change and transfers are counted at the falling edge
  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (m_tvalid[lane]) begin
        if (!showing[lane] && received[lane] < PIXELS) begin
          codes[lane][received[lane]]   = m_tdata[8*lane +: 8];
          offered[lane][received[lane]] = $realtime - CORE_PERIOD / 2.0;
          showing[lane]                 = 1'b1;
        end else if (showing[lane] && m_tdata[8*lane +: 8] != codes[lane][received[lane]]) begin
          changed++;
        end
      end
      s_tvalid[lane]           = streaming && sent[lane] < PIXELS;
      s_tdata[32*lane +: 32]   = contone(lane, sent[lane]);
      s_tlast[lane]            = sent[lane] % COLUMNS == COLUMNS - 1;
      s_tuser[lane]            = sent[lane] == 0;
      m_tready[lane]           = !random_ready || $urandom_range(1) == 1;
    end
    #0.01;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s_tvalid[lane] && s_tready[lane])
        sent[lane]++;
      if (m_tvalid[lane] && m_tready[lane] && showing[lane]) begin
        received[lane]++;
        showing[lane] = 1'b0;
      end
    end
  end

  // Streams one page into every lane and waits for all its codes
  task automatic stream_page(input bit with_random_ready, output bit complete);
    int cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane]     = 0;
      received[lane] = 0;
      showing[lane]  = 1'b0;
    end
    changed      = 0;
    random_ready = with_random_ready;
    streaming    = 1'b1;
    complete     = 1'b0;
    for (cycles = 0; cycles < PASS_TIMEOUT && !complete; cycles++) begin
      @(posedge core_clk);
      complete = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        complete &= received[lane] == PIXELS;
    end
    streaming    = 1'b0;
    random_ready = 1'b0;
    check(complete, "every lane returns its page");
    check(changed == 0, $sformatf("%0d codes changed while waiting on m_tdata", changed));
  endtask

  // Every code of a page against the unmasked codes under one mask
  task automatic check_page(input logic [3:0] mask, input string what);
    int wrong;
    int masked_drops;
    wrong        = 0;
    masked_drops = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        logic [7:0] expected;
        expected = mask_present ? apply_mask(unmasked[lane][pixel], mask) : unmasked[lane][pixel];
        if (codes[lane][pixel] != expected) begin
          wrong++;
          if (wrong <= 5)
            check(1'b0, $sformatf("%s: lane %0d pixel %0d codes %b, expected %b (unmasked %b)", what, lane,
                                  pixel, codes[lane][pixel], expected, unmasked[lane][pixel]));
        end
        if (apply_mask(unmasked[lane][pixel], mask) != unmasked[lane][pixel])
          masked_drops++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d pixels wrong", what, wrong));
    check(mask == 0 || masked_drops > 0, $sformatf("%s: no drop of a masked ink in the page", what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset();
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0 + OFF_GRID);
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    // Accesses are refused for up to 40 ns after the release
    #(60.0);
  endtask

  task automatic reg_reset();
    @(posedge reg_clk);
    #(REG_PERIOD / 4.0 + OFF_GRID);
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  string revision;

  task automatic case_after_reset();
    begin_case("top-mask-after-reset");
    read_mask_all(4'h0);
    end_case();
  endtask

  task automatic case_write_read();
    begin_case("top-write-read-every-lane");
    write_mask(3, 32'hFFFF_FFF5);
    read_mask_all(4'h5);
    write_mask(15, 32'h5A5A_5A5A);
    read_mask_all(4'hA);
    write_mask(0, 32'h0000_0003);
    read_mask_all(4'h3);
    write_mask(LANES, 32'hFFFF_FFF0);
    read_mask_all(4'h0);
    end_case();
  endtask

  // Offsets beside 0x37 and those that share its lower bits stay refused in
  // every revision, and 0x35 and 0x36 stay in the map
  task automatic case_neighbours();
    bit          done;
    bit          err;
    logic [31:0] rdata;
    logic [15:0] refused [7];

    begin_case("top-offsets-beside-0x37");
    write_mask(0, 32'h0);
    refused = '{16'h0038, 16'h103F, 16'h2077, 16'h30B7, 16'h40F7, 16'h0137, 16'h0F37};
    foreach (refused[i]) begin
      for (int we = 0; we < 2; we++) begin
        access(1'(we), refused[i], 32'hFFFF_FFFF, done, err, rdata);
        check(done && err && rdata == 32'h0,
              $sformatf("access of 0x%04h (write %0d): done %0d err %0d data %h, expected refused", refused[i],
                        we, done, err, rdata));
      end
    end
    read_mask_all(4'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      access(1'b0, address(lane, STATUS_OFFSET), 32'h0, done, err, rdata);
      check(done && !err && rdata == 32'h0, $sformatf("lane %0d STATUS: err %0d data %h", lane, err, rdata));
      access(1'b0, address(lane, LATE_OFFSET), 32'h0, done, err, rdata);
      check(done && !err && rdata == 32'h0, $sformatf("lane %0d LATE_CHANGE: err %0d data %h", lane, err, rdata));
    end
    end_case();
  endtask

  // The first page gives the unmasked codes of every later one
  task automatic case_codes_every_lane();
    bit complete;
    begin_case("top-mask-in-every-lane");
    core_reset();
    stream_page(1'b1, complete);
    unmasked = codes;
    core_reset();
    write_mask(2, 32'h0000_0005);
    stream_page(1'b1, complete);
    check_page(4'h5, "K and M masked");
    end_case();
  endtask

  // A reset of the register domain alone, in mid-stream, leaves the mask
  task automatic case_register_reset();
    bit complete;
    begin_case("top-register-reset-keeps-mask");
    core_reset();
    write_mask(1, 32'h0000_0009);
    fork
      stream_page(1'b1, complete);
      begin
        repeat (60) @(posedge core_clk);
        reg_reset();
      end
    join
    check_page(4'h9, "K and Y masked across a register reset");
    read_mask_all(4'h9);
    end_case();
  endtask

  task automatic case_core_reset();
    bit complete;
    begin_case("top-core-reset-clears-mask");
    write_mask(4, 32'h0000_000F);
    read_mask_all(4'hF);
    core_reset();
    read_mask_all(4'h0);
    stream_page(1'b1, complete);
    check_page(4'h0, "after a core reset");
    end_case();
  endtask

  // A write in mid-stream: each lane switches once, in stream order, and the
  // four codes of a pixel share one mask. Pixels offered before the request
  // rises carry the old mask, those first offered after the acknowledge the
  // new one.
  task automatic case_mid_stream();
    localparam logic [3:0] OLD_MASK = 4'h3;
    localparam logic [3:0] NEW_MASK = 4'hC;
    bit      complete;
    realtime write_request;
    realtime write_ack;
    realtime last_old;
    realtime first_new;
    int      before_request;
    int      after_ack;
    int      between;

    begin_case("top-write-in-mid-stream");
    core_reset();
    write_mask(0, 32'(OLD_MASK));
    fork
      stream_page(1'b1, complete);
      begin
        wait (received[0] >= PIXELS / 3);
        write_mask(2, 32'(NEW_MASK));
        write_request = request_time;
        write_ack     = ack_time;
      end
    join

    before_request = 0;
    after_ack      = 0;
    between        = 0;
    last_old       = 0.0;
    first_new      = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      bit switched;
      switched = 1'b0;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        logic [7:0] old_code;
        logic [7:0] new_code;
        logic [7:0] code;
        bit         is_old;
        bit         is_new;
        code     = codes[lane][pixel];
        old_code = apply_mask(unmasked[lane][pixel], mask_present ? OLD_MASK : 4'h0);
        new_code = apply_mask(unmasked[lane][pixel], mask_present ? NEW_MASK : 4'h0);
        is_old   = code == old_code;
        is_new   = code == new_code;
        check(is_old || is_new, $sformatf("lane %0d pixel %0d codes %b under neither mask (unmasked %b)", lane,
                                          pixel, code, unmasked[lane][pixel]));
        if (offered[lane][pixel] < write_request) begin
          before_request++;
          check(is_old, $sformatf("lane %0d pixel %0d offered before the request carries the new mask", lane, pixel));
        end else if (offered[lane][pixel] > write_ack) begin
          after_ack++;
          check(is_new, $sformatf("lane %0d pixel %0d offered after the acknowledge carries the old mask", lane, pixel));
        end else begin
          between++;
        end
        if (is_old && !is_new && offered[lane][pixel] > last_old)
          last_old = offered[lane][pixel];
        if (is_new && !is_old && offered[lane][pixel] < first_new)
          first_new = offered[lane][pixel];
        if (is_new && !is_old)
          switched = 1'b1;
        if (switched)
          check(is_new, $sformatf("lane %0d pixel %0d carries the old mask after the switch", lane, pixel));
      end
    end
    $display("mid-stream write: request at %0.3f ns, acknowledge at %0.3f ns, %0d pixels before, %0d between, %0d after",
             write_request, write_ack, before_request, between, after_ack);
    check(before_request > 0 && after_ack > 0 && between > 0, "pixels on both sides of the write and during it");

    // Every lane switches in the same cycle
    check(last_old < first_new, $sformatf("a pixel offered at %0.3f ns carries the old mask after one offered at %0.3f ns carries the new",
                                          last_old, first_new));
    end_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("revision=%s", revision))
      revision = "ink_mask";
    if (revision != "ink_mask" && revision != "eco" && revision != "base") begin
      $display("revision %s unknown", revision);
      $display("BENCH FAIL");
      $finish;
    end
    mask_present = revision == "ink_mask";
    $display("revision %s", revision);

    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(RESET_LENGTH + OFF_GRID);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(60.0);

    case_after_reset();
    case_neighbours();

    case_write_read();
    case_codes_every_lane();
    case_register_reset();
    case_core_reset();
    case_mid_stream();

    $display("%0d cases passed, %0d failed", cases_passed, cases_failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && cases_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    running = 1'b0;
    $finish;
  end

endmodule
