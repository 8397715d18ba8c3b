// ============================================================================
// edh_lane_bench_tb.sv : lane sign-off bench against reference and model
// ============================================================================

// ============================================================================
// Clock-gate watch
// ============================================================================
// Every lane register is a rising-edge register of clk, so a gated clock may
// rise only while clk is high. The watch is bound to the kit's clock gates,
// whose names the RTL and the flattened netlist of the mutant check both
// keep. It reads the bench's clk, not a copy, so that clk has its new value
// whenever a gated clock follows it, and the gates of the reference lane are
// watched too.
package edh_gate_watch_pkg;
  int    gated_edges;
  int    late_edges;
  time   first_late;
  string first_gate;
endpackage

module edh_gate_watch (
  input logic clk,
  input logic gated_clk
);

  timeunit 1ps;
  timeprecision 1ps;

  always @(posedge gated_clk) begin
    edh_gate_watch_pkg::gated_edges++;
    if (!clk) begin
      if (edh_gate_watch_pkg::late_edges == 0) begin
        edh_gate_watch_pkg::first_late = $time;
        edh_gate_watch_pkg::first_gate = $sformatf("%m");
      end
      edh_gate_watch_pkg::late_edges++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R edh_gate_watch u_gate_watch (.clk(edh_lane_bench_tb.clk), .gated_clk(GCLK));
bind ICGx2_ASAP7_75t_R edh_gate_watch u_gate_watch (.clk(edh_lane_bench_tb.clk), .gated_clk(GCLK));
bind ICGx3_ASAP7_75t_R edh_gate_watch u_gate_watch (.clk(edh_lane_bench_tb.clk), .gated_clk(GCLK));
bind ICGx4_ASAP7_75t_R edh_gate_watch u_gate_watch (.clk(edh_lane_bench_tb.clk), .gated_clk(GCLK));

// ============================================================================
// Bench
// ============================================================================
module edh_lane_bench_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LINE_MAX = 1536;

  `include "edh_lane_harness.svh"

  // ==========================================================================
  // Behavioural model
  // ==========================================================================
  // Ink n of a pixel accepted in cycle t resolves in cycle t+3+n and sees
  // every table write presented in cycle t+1+n or earlier. The coverage grows
  // ink by ink, and each volume is read in the cycle of the ink that adds it.
  typedef struct {
    bit          valid;
    int          accepted;
    logic [31:0] data;
    bit          last;
    bit          user;
    int          column;
    int          above_length;
    int          coverage;
    logic [1:0]  level [4];
  } pixel_t;

  // Tables as they stand in the current cycle
  logic [23:0] model_thresh [4][16];
  logic [23:0] model_volume [4];
  logic [9:0]  model_limit;
  bit          model_overlong;

  // Pixels by acceptance cycle, and those not yet handed over
  pixel_t      in_flight [8];
  pixel_t      expected [$];

  // Finished line-buffer words in resolve order. This bench cannot see the
  // SRAM, so a monitor above it takes them.
  typedef struct packed {
    logic [1:0]  ink;
    logic [7:0]  address;
    logic [63:0] data;
  } line_word_t;

  line_word_t  line_words [$];

  // Line state
  int          next_column;
  int          previous_length;
  int          line_above_length;
  int          above_errors [4][LINE_MAX];
  int          line_errors [4][LINE_MAX];
  int          carry [4];
  logic [31:0] expected_rdata;

  function automatic int share(input int error, input int weight);
    return (error * weight) >>> 4;
  endfunction

  function automatic void model_reset();
    for (int ink = 0; ink < 4; ink++) begin
      for (int row = 0; row < 16; row++)
        model_thresh[ink][row] = {8'd213, 8'd128, 8'd43};
      model_volume[ink] = {8'd255, 8'd170, 8'd85};
      carry[ink]        = 0;
    end
    model_limit       = 10'd1023;
    model_overlong    = 1'b0;
    next_column       = 0;
    previous_length   = 0;
    line_above_length = 0;
    for (int slot = 0; slot < 8; slot++)
      in_flight[slot].valid = 1'b0;
    expected.delete();
    line_words.delete();
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] data;
    data = '0;
    if (address == 8'h00)
      data[23:0] = model_thresh[0][0];
    else if (address[7:3] == 5'b00001)
      data[23:0] = model_thresh[1][{1'b0, address[2:0]}];
    else if (address[7:4] == 4'h1)
      data[23:0] = model_thresh[2][address[3:0]];
    else if (address[7:4] == 4'h2)
      data[23:0] = model_thresh[3][address[3:0]];
    else if (address[7:2] == 6'b001100)
      data[23:0] = model_volume[address[1:0]];
    else if (address == 8'h34)
      data[9:0] = model_limit;
    else if (address == 8'h36)
      data[0] = model_overlong;
    return data;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data,
                                      input bit overlong_now);
    if (address == 8'h00)
      model_thresh[0][0] = data[23:0];
    else if (address[7:3] == 5'b00001)
      model_thresh[1][{1'b0, address[2:0]}] = data[23:0];
    else if (address[7:4] == 4'h1)
      model_thresh[2][address[3:0]] = data[23:0];
    else if (address[7:4] == 4'h2)
      model_thresh[3][address[3:0]] = data[23:0];
    else if (address[7:2] == 6'b001100)
      model_volume[address[1:0]] = data[23:0];
    else if (address == 8'h34)
      model_limit = data[9:0];
    else if (address == 8'h36 && data[0] && !overlong_now)
      model_overlong = 1'b0;
  endfunction

  function automatic int volume_of(input int ink, input logic [1:0] level);
    return level == 2'd0 ? 0 : int'(model_volume[ink][8*level-1 -: 8]);
  endfunction

  // One ink of one pixel, with the tables of the current cycle
  function automatic void model_resolve(input int ink, inout pixel_t pixel);
    int          above [3];
    int          sum;
    int          value;
    int          coverage;
    int          row;
    int          reached;
    int          level;
    int          error;
    logic [23:0] thresholds;

    if (pixel.column == 0) begin
      above_errors[ink] = line_errors[ink];
      carry[ink]        = 0;
    end

    for (int k = 0; k < 3; k++) begin
      int column;
      column   = pixel.column - 1 + k;
      above[k] = 0;
      if (pixel.column < LINE_MAX && column >= 0 && column < pixel.above_length)
        above[k] = above_errors[ink][column];
    end

    sum = int'(pixel.data[8*ink +: 8]) + share(above[2], 3)
        + (above[1] - share(above[1], 7) - share(above[1], 3) - share(above[1], 1))
        + share(above[0], 1);
    value = sum + carry[ink];

    coverage       = ink == 0 ? 0 : pixel.coverage + volume_of(ink - 1, pixel.level[ink-1]);
    pixel.coverage = coverage;
    row            = coverage >> 5;
    if (row > 15)
      row = 15;
    thresholds = model_thresh[ink][row];

    reached = 0;
    for (int k = 0; k < 3; k++) begin
      if (value >= int'(thresholds[8*k +: 8]))
        reached++;
    end

    level = 0;
    for (int l = 1; l <= reached; l++) begin
      if (coverage + volume_of(ink, 2'(l)) <= int'(model_limit))
        level = l;
    end

    error = value - volume_of(ink, 2'(level));
    if (error > 511)
      error = 511;
    if (error < -512)
      error = -512;

    pixel.level[ink] = 2'(level);
    if (pixel.column < LINE_MAX)
      line_errors[ink][pixel.column] = error;
    carry[ink] = pixel.last ? 0 : share(error, 7);

    // A word is finished by its sixth column or by the line's last, and the
    // slots after the last column are zero
    if (pixel.column < LINE_MAX && (pixel.column % 6 == 5 || pixel.last)) begin
      line_word_t word;
      int         first;
      first        = pixel.column - pixel.column % 6;
      word.ink     = 2'(ink);
      word.address = 8'(pixel.column / 6);
      word.data    = '0;
      for (int column = first; column <= pixel.column; column++)
        word.data[10 * (column - first) +: 10] = 10'(line_errors[ink][column]);
      line_words.push_back(word);
    end
  endfunction

  // Register port and reset of the cycle before
  logic [7:0]  address_before;
  logic        write_before;
  logic [31:0] write_data_before;
  logic        rst_before;

  // The clock edge at the end of cycle `cycle`
  task automatic model_edge(input int cycle, input ports_t outputs,
                            input logic in_rst, input logic in_valid, input logic [31:0] in_data,
                            input logic in_last, input logic in_user, input logic in_ready,
                            input logic in_we, input logic [7:0] in_addr, input logic [31:0] in_wdata);
    logic [31:0] rdata_next;
    bit          overlong_now;
    pixel_t      pixel;
    logic [7:0]  levels;

    `CHECK(outputs.cfg_rdata == expected_rdata,
          $sformatf("cycle %0d cfg_rdata %h, model %h", cycle, outputs.cfg_rdata, expected_rdata))

    // Hand-over
    if (expected.size() != 0 && expected[0].accepted == cycle - 7)
      `CHECK(outputs.m_tvalid == 1'b1,
            $sformatf("cycle %0d pixel of cycle %0d not offered after 7 cycles", cycle, cycle - 7))
    if (outputs.m_tvalid && in_ready) begin
      if (expected.size() == 0) begin
        `CHECK(1'b0, $sformatf("cycle %0d unexpected output", cycle))
      end else begin
        pixel  = expected.pop_front();
        levels = {pixel.level[0], pixel.level[1], pixel.level[2], pixel.level[3]};
        `CHECK(pixel.accepted <= cycle - 7 && outputs.m_tdata == levels
              && outputs.m_tlast == pixel.last && outputs.m_tuser == pixel.user,
              $sformatf("cycle %0d output %b last %b user %b, model %b last %b user %b (column %0d)",
                        cycle, outputs.m_tdata, outputs.m_tlast, outputs.m_tuser,
                        levels, pixel.last, pixel.user, pixel.column))
      end
    end

    // Resolves of this cycle
    for (int ink = 0; ink < 4; ink++) begin
      int slot;
      slot = (cycle - 3 - ink) & 7;
      if (in_flight[slot].valid && in_flight[slot].accepted == cycle - 3 - ink) begin
        model_resolve(ink, in_flight[slot]);
        if (ink == 3) begin
          expected.push_back(in_flight[slot]);
          in_flight[slot].valid = 1'b0;
        end
      end
    end

    rdata_next = model_read(address_before);

    // Register updates and acceptance
    if (rst_before) begin
      model_reset();
      expected_rdata = '0;
    end else begin
      expected_rdata = rdata_next;
      overlong_now   = in_flight[(cycle - 1) & 7].valid
                       && in_flight[(cycle - 1) & 7].accepted == cycle - 1
                       && in_flight[(cycle - 1) & 7].column == LINE_MAX;
      if (write_before)
        model_write(address_before, write_data_before, overlong_now);
      if (overlong_now)
        model_overlong = 1'b1;
      if (in_valid && outputs.s_tready) begin
        pixel          = '{default: '0};
        pixel.valid    = 1'b1;
        pixel.accepted = cycle;
        pixel.data     = in_data;
        pixel.last     = in_last;
        pixel.user     = in_user;
        pixel.column   = next_column;
        if (next_column == 0)
          line_above_length = in_user ? 0 : previous_length;
        pixel.above_length = line_above_length;
        if (in_last) begin
          previous_length = next_column == LINE_MAX ? LINE_MAX : next_column + 1;
          next_column     = 0;
        end else if (next_column != LINE_MAX) begin
          next_column++;
        end
        in_flight[cycle & 7] = pixel;
      end
    end

    address_before    = in_addr;
    write_before      = in_we;
    write_data_before = in_wdata;
    rst_before        = in_rst;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  typedef struct {
    int length;
    bit page;
    int gap_percent;
    int ready_percent;
    int reset_at;
    int reset_delay;
    int reset_length;
  } line_t;

  line_t schedule [$];
  int    write_percent;

  function automatic void add_line(input int length, input bit page, input int gap_percent,
                                   input int ready_percent, input int reset_at = -1,
                                   input int reset_delay = 0, input int reset_length = 12);
    schedule.push_back('{length, page, gap_percent, ready_percent, reset_at, reset_delay, reset_length});
  endfunction

  function automatic void build_schedule();
    // Short lines back to back at full rate
    for (int length = 1; length <= 17; length++)
      add_line(length, length == 1, 0, 100);
    for (int repeat_count = 0; repeat_count < 3; repeat_count++)
      for (int length = 13; length <= 17; length++)
        add_line(length, 1'b0, 0, 100);
    for (int length = 1; length <= 17; length++)
      add_line(18 - length, 1'b0, 20, 70);

    // Every residue of the word size
    for (int base = 90; base <= 1000; base += 455)
      for (int residue = 0; residue < 6; residue++)
        add_line(base + residue, residue == 0, residue < 3 ? 0 : 10, residue < 3 ? 100 : 80);

    // Full, overlong and after-overlong lines
    add_line(1536, 1'b1, 0, 100);
    add_line(1535, 1'b0, 0, 100);
    add_line(1600, 1'b0, 0, 100);
    add_line(1536, 1'b0, 5, 90);
    add_line(1537, 1'b0, 0, 100);
    add_line(40, 1'b0, 0, 100);

    // Resets of one cycle at full rate. The delays put the reset on each
    // pipeline stage of the pixels of each slot of a word, and every line
    // reads the one restarted before it.
    for (int slot = 0; slot < 6; slot++)
      for (int delay = 0; delay <= 6; delay++)
        add_line(24, 1'b0, 0, 100, 13 + slot, delay, 1);

    // Random lines, with two resets in mid-line
    for (int line = 0; line < 160; line++) begin
      int pick;
      int length;
      int gap_percent;
      int ready_percent;
      pick = $urandom_range(99);
      if (pick < 35)
        length = $urandom_range(1, 20);
      else if (pick < 80)
        length = $urandom_range(21, 300);
      else
        length = $urandom_range(301, 1600);
      case ($urandom_range(3))
        0:       gap_percent = 0;
        1:       gap_percent = 5;
        2:       gap_percent = 30;
        default: gap_percent = 70;
      endcase
      case ($urandom_range(3))
        0:       ready_percent = 100;
        1:       ready_percent = 90;
        2:       ready_percent = 60;
        default: ready_percent = 20;
      endcase
      add_line(length, $urandom_range(9) == 0, gap_percent, ready_percent,
               line == 60 || line == 120 ? $urandom_range(length - 1) : -1);
    end
  endfunction

  // Mostly thresholds, volumes and the limit, with a few other offsets. Half
  // the limit writes stay high enough that the cap only sometimes binds.
  function automatic void random_write(output logic [7:0] address, output logic [31:0] data);
    int pick;
    pick = $urandom_range(99);
    data = $urandom();
    if (pick < 40)
      address = 8'($urandom_range(8'h00, 8'h2F));
    else if (pick < 70)
      address = 8'($urandom_range(8'h30, 8'h33));
    else if (pick < 92)
      address = 8'h34;
    else if (pick < 96)
      address = 8'($urandom_range(8'h35, 8'h36));
    else
      address = 8'($urandom_range(8'h37, 8'hFF));
    if (address == 8'h34 && pick[0])
      data[9:0] = 10'($urandom_range(600, 1023));
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  ports_t saved;
  int     seed;

  initial begin
    int    cycle;
    int    line_index;
    int    column;
    int    reset_cycles;
    int    reset_wait;
    int    drain;
    bit    offering;
    bit    accepted;
    line_t line;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("write_percent=%d", write_percent))
      write_percent = 3;
    void'($urandom(seed));
    model_reset();
    expected_rdata = '0;
    rst_before     = 1'b1;
    write_before   = 1'b0;
    address_before = '0;
    build_schedule();

    line_index   = 0;
    column       = 0;
    reset_cycles = 6;
    reset_wait   = -1;
    drain        = 0;
    offering     = 1'b0;
    accepted     = 1'b0;
    line         = schedule[0];

    for (cycle = 0; drain < 64; cycle++) begin
      @(negedge clk);

      // Cycle cycle-1 ended at the last rising edge
      if (cycle > 0)
        model_edge(cycle - 1, saved, rst, s_tvalid, s_tdata, s_tlast, s_tuser, m_tready,
                   cfg_we, cfg_addr, cfg_wdata);
      `CHECK(lane == reference, $sformatf("cycle %0d lane %h, reference %h", cycle, lane, reference))
      saved = lane;

      // Source
      if (accepted) begin
        offering = 1'b0;
        column++;
        if (column == line.length) begin
          column = 0;
          line_index++;
          if (line_index < schedule.size())
            line = schedule[line_index];
        end
      end

      // A reset in mid-line gives the line up, and it starts again. Nothing
      // is offered between the line's end and the reset.
      if (line_index < schedule.size() && column == line.reset_at) begin
        line.reset_at = -1;
        reset_wait    = line.reset_delay;
        column        = 0;
        offering      = 1'b0;
      end
      if (reset_wait == 0)
        reset_cycles = line.reset_length;
      if (reset_wait >= 0)
        reset_wait--;

      rst = reset_cycles > 0;
      if (reset_cycles > 0)
        reset_cycles--;

      // A pixel, once offered, is held until it is taken
      if (line_index == schedule.size()) begin
        drain++;
      end else if (!offering && !rst && reset_wait < 0 && $urandom_range(99) >= line.gap_percent) begin
        offering = 1'b1;
        s_tdata  = $urandom();
        s_tlast  = column == line.length - 1;
        s_tuser  = column == 0 ? line.page : $urandom_range(1) == 1;
      end
      s_tvalid = offering;
      m_tready = drain > 0 || $urandom_range(99) < line.ready_percent;

      // Register port
      cfg_we   = !rst && drain == 0 && $urandom_range(99) < write_percent;
      cfg_addr = 8'($urandom());
      if (cfg_we || $urandom_range(3) == 0)
        random_write(cfg_addr, cfg_wdata);

      accepted = s_tvalid && lane.s_tready;

      // Clock gates, in the last cycle
      if (drain == 64) begin
        `CHECK(edh_gate_watch_pkg::gated_edges > 0, "no gated clock edge was seen")
        `CHECK(edh_gate_watch_pkg::late_edges == 0,
              $sformatf("%0d gated clock rises at a falling edge of clk, the first at %0d ps in %s",
                        edh_gate_watch_pkg::late_edges, edh_gate_watch_pkg::first_late,
                        edh_gate_watch_pkg::first_gate))
        $display("%0d gated clock edges watched", edh_gate_watch_pkg::gated_edges);
      end
    end

    `CHECK(expected.size() == 0, $sformatf("%0d pixels never handed over", expected.size()))
    $display("seed %0d: %0d lines in %0d cycles", seed, line_index, cycle);
    finish_bench();
  end

endmodule
