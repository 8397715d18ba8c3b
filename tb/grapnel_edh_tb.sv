// ============================================================================
// grapnel_edh_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module grapnel_edh_tb;

  import edh_tb_pkg::*;

  localparam real REG_PERIOD      = 10.0;
  localparam int  RESET_CORE      = 16;
  localparam int  RESET_REG       = 4;
  localparam int  READY_CYCLES    = 8;
  localparam int  LATENCY         = 7;
  localparam int  SHORT_LINE      = 16;
  localparam int  QUEUE_DEPTH     = 8;
  localparam int  REG_TIMEOUT     = 200;
  localparam int  ERROR_LIMIT     = 10;
  localparam int  MAX_VECTORS     = 8192;
  localparam int  MAX_SETUP       = 256;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   core_clk   = 1'b0;
  logic                   reg_clk    = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   reg_rst_n  = 1'b1;

  logic [LANES-1:0]       s_tvalid   = '0;
  logic [LANES-1:0]       s_tready;
  logic [32*LANES-1:0]    s_tdata    = '0;
  logic [LANES-1:0]       s_tlast    = '0;
  logic [LANES-1:0]       s_tuser    = '0;

  logic [LANES-1:0]       m_tvalid;
  logic [LANES-1:0]       m_tready   = '0;
  logic [8*LANES-1:0]     m_tdata;
  logic [LANES-1:0]       m_tlast;
  logic [LANES-1:0]       m_tuser;

  logic                   reg_req    = 1'b0;
  logic                   reg_we     = 1'b0;
  logic [15:0]            reg_addr   = '0;
  logic [31:0]            reg_wdata  = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_err;

  logic                   scan_en    = 1'b0;
  logic [31:0]            scan_in    = '0;
  logic [31:0]            scan_out;

  grapnel_edh dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .s_tlast    (s_tlast),
    .s_tuser    (s_tuser),
    .m_tvalid   (m_tvalid),
    .m_tready   (m_tready),
    .m_tdata    (m_tdata),
    .m_tlast    (m_tlast),
    .m_tuser    (m_tuser),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_err    (reg_err),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real           core_period;
  real           reset_hold;
  string         test_name;
  int            seed;
  int            errors;
  bit            finished;
  edh_random     random;
  edh_tables     tables;

  // Sources and sinks
  edh_lane_queues queues          [LANES];
  int            ready_percent    [LANES];
  int            gap_left         [LANES];
  bit            gap_loaded       [LANES];
  bit            accepted_now     [LANES];

  // Scoreboard
  longint        core_cycle;
  bit            checks_armed;
  bit            core_in_reset;
  int            core_resets;
  real           core_release_time;
  int            since_release;
  bit            ready_seen       [LANES];
  bit            output_held      [LANES];
  int            line_columns     [LANES];
  bit            short_line_stall [LANES];
  bit            full_rate        [LANES];
  longint        pixels_checked;
  longint        line_words;
  longint        line_reads;
  longint        window_pixels;
  longint        window_first;
  longint        window_last;
  int            most_outstanding;

  // Register host
  int            register_accesses;
  int            stream_writes;
  int            reg_resets;
  bit            reg_acked;
  bit            reg_error;
  logic [31:0]   reg_data;

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("checked %0d pixels, %0d line-buffer words and %0d reads, %0d outstanding at most, %0d register accesses, %0d table writes in mid-stream",
             pixels_checked, line_words, line_reads, most_outstanding, register_accesses, stream_writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Pixel stream sources and sinks
  // ==========================================================================

  // Inputs change on the falling edge, clear of every rising edge in the design
  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      edh_lane_queues queue;
      queue = queues[lane];
      if (!s_tvalid[lane] || accepted_now[lane]) begin
        s_tvalid[lane] = 1'b0;
        if (queue.stimulus.size() > 0 && !gap_loaded[lane]) begin
          gap_left[lane]   = queue.stimulus[0].gap;
          gap_loaded[lane] = 1'b1;
        end
        if (gap_loaded[lane] && gap_left[lane] > 0) begin
          gap_left[lane]--;
        end else if (gap_loaded[lane]) begin
          beat_t beat;
          beat = queue.stimulus.pop_front();
          gap_loaded[lane]          = 1'b0;
          s_tdata[32 * lane +: 32]  = beat.data;
          s_tlast[lane]             = beat.last;
          s_tuser[lane]             = beat.user;
          s_tvalid[lane]            = 1'b1;
        end
      end
      accepted_now[lane] = 1'b0;
      m_tready[lane]     = random.chance(ready_percent[lane]);
    end
  end

  function automatic void shuffle(ref int values [$]);
    int other;
    int held;
    for (int index = values.size() - 1; index > 0; index--) begin
      other         = random.range(0, index);
      held          = values[index];
      values[index] = values[other];
      values[other] = held;
    end
  endfunction

  function automatic int gap_length(int gap_percent, int max_gap);
    if (gap_percent > 0 && random.chance(gap_percent))
      return random.range(1, max_gap);
    return 0;
  endfunction

  // Pattern 0 is noise, pattern 1 an image of ramps, bands and blocks
  function automatic logic [31:0] pattern_pixel(int pattern, int lane, int line, int x);
    int k;
    int c;
    int m;
    int y;
    if (pattern == 0)
      return random.next();
    k = (x * 255) / (MAX_COLUMNS - 1);
    c = (x + 3 * line + 40 * lane) % 512;
    c = (c > 255) ? 511 - c : c;
    m = ((x / 64 + line / 8) % 2 == 0) ? 48 : 200;
    m = m + random.range(0, 15);
    y = (line * 5 + lane * 50) % 256;
    return pack_pixel(k, c, m, y);
  endfunction

  task automatic queue_line(int lane, int columns, bit user, int pattern, int gap_percent, int max_gap,
                            int line = 0, int stray_user_percent = 0);
    beat_t          beat;
    edh_lane_queues queue;
    queue = queues[lane];
    for (int x = 0; x < columns; x++) begin
      beat.data = pattern_pixel(pattern, lane, line, x);
      beat.last = (x == columns - 1);
      beat.user = (x == 0) ? user : (stray_user_percent > 0 && random.chance(stray_user_percent));
      beat.gap  = gap_length(gap_percent, max_gap);
      queue.stimulus.push_back(beat);
    end
  endtask

  function automatic bit streams_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (queues[lane].stimulus.size() > 0 || s_tvalid[lane] || queues[lane].expected.size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int timeout_cycles);
    int waited;
    waited = 0;
    while (!streams_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("streams not drained after %0d cycles", timeout_cycles));
        return;
      end
    end
  endtask

  function automatic int line_length(int residue, int max_columns);
    int band;
    int length;
    band = random.range(0, 99);
    if (band < 60)
      length = random.range(1, 48);
    else if (band < 93)
      length = random.range(49, 400);
    else
      length = random.range(1400, max_columns);
    length = length - (length % 6) + residue;
    if (length < 1)
      length += 6;
    if (length > max_columns)
      length -= 6;
    return length;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  task automatic core_reset_seen();
    tables.reset();
    for (int lane = 0; lane < LANES; lane++) begin
      queues[lane].clear_outputs(tables);
      output_held[lane]      = 1'b0;
      line_columns[lane]     = 0;
      short_line_stall[lane] = 1'b0;
      ready_seen[lane]       = 1'b0;
    end
  endtask

  task automatic accept_pixel(int lane);
    expected_t      entry;
    logic [7:0]     code;
    logic [7:0]     vector_code;
    edh_lane_queues queue;
    edh_lane_model  model;
    queue = queues[lane];
    note_accept(lane, queue.hypotheses[0].column, s_tlast[lane]);
    foreach (queue.hypotheses[index]) begin
      model = queue.hypotheses[index];
      code  = model.pixel(s_tdata[32 * lane +: 32], s_tlast[lane], s_tuser[lane], core_cycle);
    end
    entry.last     = s_tlast[lane];
    entry.user     = s_tuser[lane];
    entry.accepted = core_cycle;
    queue.expected.push_back(entry);
    accepted_now[lane] = 1'b1;

    if (queue.vector_codes.size() > 0) begin
      vector_code = queue.vector_codes.pop_front();
      if (vector_code != code)
        fail($sformatf("lane %0d: bench model gives %02h, Python model %02h for pixel %08h",
                       lane, code, vector_code, s_tdata[32 * lane +: 32]));
    end

    short_line_stall[lane] = 1'b0;
    line_columns[lane]++;
    if (s_tlast[lane]) begin
      short_line_stall[lane] = (line_columns[lane] < SHORT_LINE);
      line_columns[lane]     = 0;
    end
  endtask

  task automatic check_output(int lane);
    expected_t      head;
    logic [7:0]     code;
    edh_lane_queues queue;
    edh_lane_model  model;
    edh_lane_model  survivors [$];
    queue = queues[lane];
    code  = m_tdata[8 * lane +: 8];

    if (queue.expected.size() == 0) begin
      if (m_tvalid[lane])
        fail($sformatf("lane %0d: drop codes %02h offered with no pixel outstanding", lane, code));
      output_held[lane] = 1'b0;
      return;
    end

    head = queue.expected[0];
    if (!m_tvalid[lane]) begin
      if (output_held[lane])
        fail($sformatf("lane %0d: m_tvalid fell before its transfer", lane));
      if (core_cycle == head.accepted + LATENCY)
        fail($sformatf("lane %0d: pixel accepted in cycle %0d not offered in cycle %0d with the queue empty",
                       lane, head.accepted, core_cycle));
      return;
    end

    foreach (queue.hypotheses[index])
      if (queue.hypotheses[index].pending_codes[0] == code)
        survivors.push_back(queue.hypotheses[index]);
    if (survivors.size() == 0 || m_tlast[lane] != head.last || m_tuser[lane] != head.user)
      fail($sformatf("lane %0d: got code %02h last %0d user %0d, expected %02h last %0d user %0d (pixel of cycle %0d)",
                     lane, code, m_tlast[lane], m_tuser[lane], queue.hypotheses[0].pending_codes[0], head.last,
                     head.user, head.accepted));
    else if (survivors.size() != queue.hypotheses.size()) begin
      queue.hypotheses = survivors;
      note_landing(lane);
    end
    if (core_cycle < head.accepted + LATENCY)
      fail($sformatf("lane %0d: pixel accepted in cycle %0d offered early in cycle %0d", lane, head.accepted,
                     core_cycle));

    output_held[lane] = !m_tready[lane];
    if (m_tready[lane]) begin
      void'(queue.expected.pop_front());
      foreach (queue.hypotheses[index]) begin
        model = queue.hypotheses[index];
        void'(model.pending_codes.pop_front());
      end
      if (head.last || core_cycle >= collapse_due[lane])
        collapse(lane);
      pixels_checked++;
      window_pixels++;
      if (window_first < 0)
        window_first = core_cycle;
      window_last = core_cycle;
    end
  endtask

  // A word that no hypothesis expects fails. Hypotheses of a table write's
  // landing cycle that expected another word are dropped, as for drop codes.
  task automatic check_line_word(sram_access_t write);
    edh_lane_queues queue;
    edh_lane_model  model;
    edh_lane_model  survivors [$];
    line_word_t     expected;
    line_word_t     first_expected;
    bit             found;
    bit             first_found;

    queue = queues[write.lane];
    foreach (queue.hypotheses[index]) begin
      model = queue.hypotheses[index];
      if (model.take_word(write.ink, write.address, write.data, expected, found))
        survivors.push_back(model);
      if (index == 0) begin
        first_expected = expected;
        first_found    = found;
      end
    end
    line_words++;

    if (survivors.size() == 0) begin
      if (first_found)
        fail($sformatf("lane %0d ink %0d: line buffer wrote word %0d data %016h, expected word %0d data %016h",
                       write.lane, write.ink, write.address, write.data, first_expected.address,
                       first_expected.data));
      else
        fail($sformatf("lane %0d ink %0d: line buffer wrote word %0d data %016h with no word finished",
                       write.lane, write.ink, write.address, write.data));
    end else if (survivors.size() != queue.hypotheses.size()) begin
      queue.hypotheses = survivors;
      note_landing(write.lane);
    end
  endtask

  // Recent pixels of each lane with their columns, which the line-buffer
  // reads are checked against
  localparam int HISTORY = 16;

  longint accept_cycle  [LANES][HISTORY];
  int     accept_column [LANES][HISTORY] = '{default: '{default: -1}};
  bit     accept_last   [LANES][HISTORY];
  int     accept_next   [LANES];
  int     ends_seen     [INKS];

  // A line that ends before column 6w+5 needs no word w+1. Ink i's select
  // stage S(i) holds column 6w+1 in the cycle before the SRAM sees the read,
  // and the lane knows of the end if that pixel is the last or the last lies
  // in S1 to S(i-1), accepted 1 to i-1 cycles later. An end still in S0 may
  // go unseen. Returns the column of a known end, or -1.
  function automatic int known_line_end(int lane, int index, int ink);
    int other;
    if (accept_last[lane][index])
      return accept_column[lane][index];
    for (int step = 1; step < ink; step++) begin
      other = (index + step) % HISTORY;
      if (accept_last[lane][other] && accept_cycle[lane][other] > accept_cycle[lane][index]
          && accept_cycle[lane][other] < accept_cycle[lane][index] + ink)
        return accept_column[lane][other];
    end
    return -1;
  endfunction

  // Counts, for each ink, the columns 6w+1 whose line end the ink's select
  // stage sees in S1 or later
  function automatic void note_accept(int lane, int column, bit last);
    int index;
    if (last)
      for (int step = 1; step <= 2; step++) begin
        index = (accept_next[lane] + HISTORY - step) % HISTORY;
        if (accept_column[lane][index] % 6 == 1 && accept_column[lane][index] < column
            && accept_cycle[lane][index] >= core_cycle - 2)
          for (int ink = int'(core_cycle - accept_cycle[lane][index]) + 1; ink < INKS; ink++)
            ends_seen[ink]++;
      end
    accept_cycle[lane][accept_next[lane]]  = core_cycle;
    accept_column[lane][accept_next[lane]] = column;
    accept_last[lane][accept_next[lane]]   = last;
    accept_next[lane]                      = (accept_next[lane] + 1) % HISTORY;
  endfunction

  // Word 0 is read for a line's first pixel in S0 and word w+1 for column
  // 6w+1 in ink i's stage S(i), so the SRAM sees the read 2 or 2+i cycles
  // after the pixel is accepted. The report may come one cycle later.
  task automatic check_line_read(sram_access_t read);
    int  column;
    int  delay;
    int  found;
    int  line_end;

    line_reads++;
    column = (read.address == 0) ? 0 : 6 * (int'(read.address) - 1) + 1;
    delay  = (read.address == 0) ? 2 : 2 + read.ink;
    found  = -1;
    for (int index = 0; index < HISTORY; index++)
      if (accept_column[read.lane][index] == column && accept_cycle[read.lane][index] >= core_cycle - delay - 1
          && accept_cycle[read.lane][index] <= core_cycle - delay)
        found = index;
    if (found < 0) begin
      fail($sformatf("lane %0d ink %0d: line buffer read word %0d, which no pixel just accepted needs", read.lane,
                     read.ink, read.address));
      return;
    end

    line_end = (read.address == 0) ? -1 : known_line_end(read.lane, found, read.ink);
    if (line_end >= 0)
      fail($sformatf("lane %0d ink %0d: line buffer read word %0d for a line that ends at column %0d", read.lane,
                     read.ink, read.address, line_end));
  endtask

  // The SRAM model's instance path gives the lane and the ink
  task automatic check_sram_access(sram_access_t access, bit write);
    if (access.lane < 0 || access.lane >= LANES || access.ink < 0 || access.ink >= INKS)
      fail($sformatf("SRAM access from %s, whose lane and ink are not known", access.instance_name));
    else if (write)
      check_line_word(access);
    else
      check_line_read(access);
  endtask

  function automatic int words_outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += queues[lane].hypotheses[0].pending_words.size();
    return count;
  endfunction

  // Finished words are written within a few cycles once the streams stop
  task automatic wait_line_words();
    repeat (32) begin
      if (words_outstanding() == 0 || core_in_reset)
        return;
      @(posedge core_clk);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (queues[lane].hypotheses[0].pending_words.size() > 0)
        fail($sformatf("lane %0d: %0d finished line-buffer words never written", lane,
                       queues[lane].hypotheses[0].pending_words.size()));
  endtask

  task automatic check_flow(int lane);
    int outstanding;
    if (!ready_seen[lane]) begin
      if (s_tready[lane])
        ready_seen[lane] = 1'b1;
      else if (since_release > READY_CYCLES)
        fail($sformatf("lane %0d: s_tready still low %0d cycles after core reset", lane, READY_CYCLES));
    end
    if (full_rate[lane] && s_tvalid[lane] && !s_tready[lane] && !short_line_stall[lane] && ready_seen[lane])
      fail($sformatf("lane %0d: s_tready low at full rate after a line of %0d or more columns", lane, SHORT_LINE));

    // One more pixel cannot overflow the queue while fewer than QUEUE_DEPTH are outstanding
    outstanding = queues[lane].expected.size();
    if (outstanding > QUEUE_DEPTH + 1)
      fail($sformatf("lane %0d: %0d pixels outstanding", lane, outstanding));
    if (outstanding < QUEUE_DEPTH && !s_tready[lane] && !short_line_stall[lane] && ready_seen[lane])
      fail($sformatf("lane %0d: s_tready low with %0d pixels outstanding", lane, outstanding));
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
  endtask

  // The lane takes pixels that the ports no longer show for a few cycles
  // after core_rst_n falls, until its own reset acts, so line-buffer reads in
  // those cycles are not checked. Nor are reads before the first reset ends.
  localparam int RESET_SETTLE = 8;

  int reset_age;
  bit reads_armed;

  always @(posedge core_clk) begin
    core_cycle++;
    if (checks_armed) begin
      if (!core_rst_n) begin
        if (!core_in_reset) begin
          core_reset_seen();
          reset_age = 0;
        end
        core_in_reset = 1'b1;
        reset_age++;

        // The lane's own reset acts a few cycles later, so line-buffer words
        // of dropped pixels may still be written
        sram_writes.delete();
        if (reset_age <= RESET_SETTLE || !reads_armed)
          sram_reads.delete();

        for (int lane = 0; lane < LANES; lane++) begin
          if (s_tready[lane])
            fail($sformatf("lane %0d: s_tready high during core reset", lane));
          if (m_tvalid[lane])
            fail($sformatf("lane %0d: m_tvalid high during core reset", lane));
        end
      end else begin
        if (core_in_reset) begin
          since_release = 0;
          reads_armed   = 1'b1;
        end
        core_in_reset = 1'b0;
        since_release++;
        for (int lane = 0; lane < LANES; lane++) begin
          check_flow(lane);
          check_output(lane);
          if (s_tvalid[lane] && s_tready[lane])
            accept_pixel(lane);
        end
        while (sram_writes.size() > 0)
          check_sram_access(sram_writes.pop_front(), 1'b1);
      end
      while (sram_reads.size() > 0)
        check_sram_access(sram_reads.pop_front(), 1'b0);
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  always @(posedge reg_clk) begin
    if (checks_armed && reg_ack) begin
      if (!reg_rst_n)
        fail("reg_ack high during register reset");
      else if (!reg_req)
        fail("reg_ack high with no access outstanding");
    end
  end

  always @(negedge core_rst_n) begin
    if (checks_armed)
      core_resets++;
  end

  // Raises the request at once; the caller picks the moment
  task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output bit acked,
                            output bit err, output logic [31:0] rdata, output bit ack_in_core_reset);
    int waited;
    int resets_before;
    resets_before     = reg_resets;
    reg_we            = we;
    reg_addr          = addr;
    reg_wdata         = wdata;
    reg_req           = 1'b1;
    acked             = 1'b0;
    err               = 1'b0;
    rdata             = '0;
    ack_in_core_reset = 1'b0;
    waited            = 0;
    register_accesses++;

    while (!acked) begin
      @(posedge reg_clk);
      if (reg_resets != resets_before)
        break;
      if (reg_ack) begin
        acked             = 1'b1;
        err               = reg_err;
        rdata             = reg_rdata;
        ack_in_core_reset = !core_rst_n;
      end else if (++waited > REG_TIMEOUT) begin
        fail($sformatf("register access to %04h not acknowledged", addr));
        break;
      end
    end

    @(negedge reg_clk);
    if (reg_resets == resets_before)
      reg_req = 1'b0;
  endtask

  function automatic bit register_legal(bit we, logic [15:0] addr);
    if (addr[11:8] != 0 || !tables.in_map(int'(addr[7:0])))
      return 1'b0;
    return (we && addr[7:0] != OFFSET_STATUS) || addr[15:12] < LANES;
  endfunction

  function automatic bit overlong_bit(int lane);
    edh_lane_queues queue;
    queue = queues[lane];
    return queue.hypotheses[0].overlong;
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] addr);
    if (!register_legal(1'b0, addr))
      return '0;
    if (addr[7:0] == OFFSET_STATUS)
      return {31'b0, overlong_bit(int'(addr[15:12]))};
    return tables.read(int'(addr[7:0]));
  endfunction

  function automatic void register_apply(logic [15:0] addr, logic [31:0] wdata);
    edh_lane_queues queue;
    edh_lane_model  model;
    if (addr[7:0] == OFFSET_STATUS) begin
      if (wdata[0]) begin
        queue = queues[int'(addr[15:12])];
        foreach (queue.hypotheses[index]) begin
          model          = queue.hypotheses[index];
          model.overlong = 1'b0;
        end
      end
    end else begin
      tables.write(int'(addr[7:0]), wdata);
    end
  endfunction

  // ==========================================================================
  // Table writes while the streams run
  // ==========================================================================

  // A write cannot reach a resolve stage before the first reg_clk edge after the
  // request (half a reg_clk period) plus a crossing and the lane's input register,
  // so the earliest candidate is 6 core_clk cycles after the request.
  localparam int LANDING_EARLIEST = 6;
  localparam int LANDING_WINDOW   = 120;
  localparam int LANDING_AFTER    = 4;

  longint landing_raised;
  longint landing_latest;
  bit     landing_known;
  bit     landing_report;
  logic [7:0] landing_offset;
  longint landing_low  [LANES];
  longint landing_high [LANES];
  longint collapse_due [LANES];

  function automatic void note_landing(int lane);
    edh_lane_queues queue;
    queue              = queues[lane];
    landing_low[lane]  = queue.hypotheses[0].switch_cycle;
    landing_high[lane] = queue.hypotheses[0].last_switch_cycle;
    foreach (queue.hypotheses[index])
      if (queue.hypotheses[index].last_switch_cycle > landing_high[lane])
        landing_high[lane] = queue.hypotheses[index].last_switch_cycle;
  endfunction

  // Once every candidate cycle is past, keeps one copy of each set of
  // hypotheses that agree in every state, and returns a single survivor to
  // the shared tables. The copy kept for the first set also stands for the
  // later landing cycles of that set, which a later mismatch may leave as
  // the only ones.
  function automatic void collapse(int lane);
    edh_lane_queues queue;
    edh_lane_model  first;
    edh_lane_model  kept [$];
    queue = queues[lane];
    first = queue.hypotheses[0];
    if (first.old_tables == null || !landing_known || core_cycle <= landing_latest + INKS + 4)
      return;
    collapse_due[lane] = core_cycle + 64;
    kept.push_back(first);
    for (int index = 1; index < queue.hypotheses.size(); index++)
      if (!queue.hypotheses[index].same_state(first))
        kept.push_back(queue.hypotheses[index]);
      else if (queue.hypotheses[index].last_switch_cycle > first.last_switch_cycle)
        first.last_switch_cycle = queue.hypotheses[index].last_switch_cycle;
    queue.hypotheses = kept;
    if (kept.size() == 1) begin
      first.tables       = tables;
      first.old_tables   = null;
      first.switch_cycle = 0;
    end
  endfunction

  function automatic bit hypotheses_single();
    edh_lane_queues queue;
    for (int lane = 0; lane < LANES; lane++) begin
      queue = queues[lane];
      if (queue.hypotheses.size() > 1 || queue.hypotheses[0].old_tables != null)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_single_hypothesis();
    int     waited;
    longint low;
    longint high;
    waited = 0;
    while (!hypotheses_single()) begin
      @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++)
        if (core_cycle >= collapse_due[lane])
          collapse(lane);
      if (++waited > 20000) begin
        fail("landing cycle of a table write not resolved");
        return;
      end
    end

    // A write reaches every lane in the same cycle
    if (landing_known) begin
      low  = landing_low[0];
      high = landing_high[0];
      for (int lane = 1; lane < LANES; lane++) begin
        low  = (landing_low[lane] > low) ? landing_low[lane] : low;
        high = (landing_high[lane] < high) ? landing_high[lane] : high;
      end
      if (low > high)
        fail($sformatf("write to %02h landed in different cycles in different lanes", landing_offset));
      else if (landing_report)
        $display("write to %02h landed %0d to %0d core_clk cycles after the request", landing_offset,
                 low - landing_raised, high - landing_raised);
      landing_known = 1'b0;
    end
  endtask

  task automatic reg_write_in_stream(logic [7:0] offset, logic [31:0] wdata);
    edh_tables      old_tables;
    edh_tables      new_tables;
    edh_lane_queues queue;
    edh_lane_model  model;
    edh_lane_model  spread [$];
    edh_lane_model  kept [$];
    longint         raised;
    longint         acked;

    wait_single_hypothesis();
    @(negedge reg_clk);
    old_tables = tables.copy();
    new_tables = tables.copy();
    new_tables.write(int'(offset), wdata);
    raised         = core_cycle + 1;
    landing_raised = raised;
    landing_offset = offset;
    landing_known  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      queue = queues[lane];
      model = queue.hypotheses[0];
      spread.delete();
      for (longint landing = raised + LANDING_EARLIEST; landing < raised + LANDING_EARLIEST + LANDING_WINDOW;
           landing++) begin
        edh_lane_model candidate;
        candidate              = model.copy();
        candidate.tables            = new_tables;
        candidate.old_tables        = old_tables;
        candidate.switch_cycle      = landing;
        candidate.last_switch_cycle = landing;
        spread.push_back(candidate);
      end
      queue.hypotheses = spread;
    end

    reg_checked(1'b1, {4'(random.range(0, 15)), 4'h0, offset}, wdata, 0);
    acked = core_cycle;
    if (acked + LANDING_AFTER >= raised + LANDING_EARLIEST + LANDING_WINDOW)
      fail($sformatf("table write took %0d core_clk cycles", acked - raised));
    for (int lane = 0; lane < LANES; lane++) begin
      queue = queues[lane];
      kept.delete();
      foreach (queue.hypotheses[index])
        if (queue.hypotheses[index].switch_cycle <= acked + LANDING_AFTER)
          kept.push_back(queue.hypotheses[index]);
      queue.hypotheses   = kept;
      collapse_due[lane] = 0;
      note_landing(lane);
    end
    landing_latest = acked + LANDING_AFTER;
    landing_known  = 1'b1;
    stream_writes++;
  endtask

  // One access with every outcome checked against the interface rules. An access
  // that overlaps a core reset may be refused or served, but never with wrong
  // data, and one that both starts and ends inside the reset must be refused.
  task automatic reg_checked(bit we, logic [15:0] addr, logic [31:0] wdata, int idle = 1);
    bit          legal;
    bit          ack_in_core_reset;
    bit          raised_in_core_reset;
    bit          overlap;
    int          resets_at_raise;
    logic [31:0] value_before;
    logic [31:0] value_after;

    repeat (idle)
      @(negedge reg_clk);
    legal           = register_legal(we, addr);
    value_before    = we ? 32'h0 : register_value(addr);
    resets_at_raise      = core_resets;
    raised_in_core_reset = !core_rst_n;
    overlap         = !core_rst_n || core_in_reset || ($realtime < core_release_time + RESET_CORE * core_period);

    reg_access(we, addr, wdata, reg_acked, reg_error, reg_data, ack_in_core_reset);
    if (!reg_acked)
      return;

    overlap = overlap || core_resets != resets_at_raise;
    value_after = we ? 32'h0 : register_value(addr);

    if (raised_in_core_reset && ack_in_core_reset && !reg_error)
      fail($sformatf("access to %04h raised and completed in core reset without reg_err", addr));
    if (overlap && reg_error) begin
      if (reg_data != 0)
        fail($sformatf("refused access to %04h returned data %08h", addr, reg_data));
      return;
    end

    if (reg_error != !legal)
      fail($sformatf("access to %04h (write %0d): reg_err %0d, expected %0d", addr, we, reg_error, !legal));
    if (!we && reg_data != (raised_in_core_reset ? value_after : value_before))
      fail($sformatf("read of %04h returned %08h, expected %08h", addr, reg_data,
                     raised_in_core_reset ? value_after : value_before));
    if (we && reg_data != 0)
      fail($sformatf("write to %04h returned data %08h", addr, reg_data));
    if (we && legal && !reg_error && core_resets == resets_at_raise)
      register_apply(addr, wdata);
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] wdata, int idle = 1);
    reg_checked(1'b1, {4'(random.range(0, 15)), 4'h0, offset}, wdata, idle);
  endtask

  task automatic reg_read(int lane, logic [7:0] offset, int idle = 1);
    reg_checked(1'b0, {4'(lane), 4'h0, offset}, 32'h0, idle);
  endtask

  task automatic reg_write_lane(int lane, logic [7:0] offset, logic [31:0] wdata, int idle = 1);
    reg_checked(1'b1, {4'(lane), 4'h0, offset}, wdata, idle);
  endtask

  function automatic logic [7:0] map_offset(int index);
    int position;
    position = index;
    for (int ink = 0; ink < INKS; ink++) begin
      if (position < threshold_rows(ink))
        return 8'(threshold_base(ink) + position);
      position -= threshold_rows(ink);
    end
    return 8'(OFFSET_VOLUME + position);
  endfunction

  localparam int MAP_SIZE = 48;

  // Back-to-back reads, with reg_req held high from one access to the next
  task automatic read_map(int lane);
    for (int index = 0; index < MAP_SIZE; index++)
      reg_read(lane, map_offset(index), 0);
  endtask

  task automatic write_random_tables(int count);
    logic [7:0] offset;
    for (int index = 0; index < count; index++) begin
      offset = map_offset(random.range(0, 45));
      if (offset == OFFSET_INK_LIMIT)
        reg_write(offset, 32'(random.range(300, 1023)) | (random.next() & 32'hFFFF_FC00));
      else
        reg_write(offset, random.next());
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Keeps an asynchronous edge at least 50 ps from every core_clk edge, so the
  // sampled order of reset and clock is the same in every simulator.
  task automatic clear_core_edge();
    real half;
    real phase;
    half  = core_period / 2.0;
    phase = $realtime - $floor($realtime / half) * half;
    if (phase < 0.05 || phase > half - 0.05)
      #(0.1);
  endtask

  task automatic core_reset_pulse();
    clear_core_edge();
    core_rst_n = 1'b0;
    #(reset_hold);
    clear_core_edge();
    core_rst_n        = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_resets++;
    #(reset_hold);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    clear_core_edge();
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    reg_req    = 1'b0;
    reg_resets++;
    #(reset_hold);
    clear_core_edge();
    core_rst_n        = 1'b1;
    reg_rst_n         = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic start_up();
    #(0.2);
    checks_armed = 1'b1;
    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    reg_resets++;
    #(reset_hold + 10.0);
    reg_rst_n = 1'b1;
    #(3.1);
    clear_core_edge();
    core_rst_n        = 1'b1;
    core_release_time = $realtime;
    repeat (2 * READY_CYCLES)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  bit traffic_on;
  bit traffic_running;
  int traffic_gap_percent;

  task automatic set_flow(int ready, bit full);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_percent[lane] = ready;
      full_rate[lane]     = full;
    end
  endtask

  task automatic background_traffic();
    traffic_running = 1'b1;
    while (traffic_on) begin
      for (int lane = 0; lane < LANES; lane++)
        if (queues[lane].stimulus.size() < 8)
          queue_line(lane, random.range(1, 160), random.chance(20), 0, traffic_gap_percent, 3);
      @(posedge core_clk);
    end
    traffic_running = 1'b0;
  endtask

  task automatic pause_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(posedge core_clk);
    wait_idle(20000);
  endtask

  task automatic resume_traffic();
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    @(posedge core_clk);
  endtask

  task automatic check_status_all();
    for (int lane = 0; lane < LANES; lane++)
      reg_read(lane, OFFSET_STATUS);
  endtask

  task automatic clear_status_all();
    for (int lane = 0; lane < LANES; lane++)
      reg_write_lane(lane, OFFSET_STATUS, 32'h1);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real rate;
    reg_write(OFFSET_INK_LIMIT, 32'd640);
    reg_write(OFFSET_VOLUME + 3, 32'h00E0_9040);
    reg_write(OFFSET_THRESH_M + 5, 32'h00C8_7832);
    reg_write(OFFSET_THRESH_Y + 9, 32'h00B4_6E28);
    reg_write(OFFSET_THRESH_Y + 15, 32'h00F0_A064);

    set_flow(100, 1'b1);
    for (int line = 0; line < 4; line++)
      for (int lane = 0; lane < LANES; lane++)
        queue_line(lane, MAX_COLUMNS, line == 0, 1, 0, 1, line);

    window_pixels = 0;
    window_first  = -1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_idle(4 * MAX_COLUMNS + 200);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    rate = real'(window_pixels) / (real'(window_last - window_first + 1) * core_period) * 1000.0;
    $display("FIGURE mpixel_per_s %0.1f", rate);
    $display("FIGURE cycles %0d", window_last - window_first + 1);
    if (window_pixels != 4 * MAX_COLUMNS * LANES)
      fail($sformatf("workload delivered %0d pixels", window_pixels));
    if (rate < 5.0 / core_period * 1000.0 * 0.999)
      fail($sformatf("workload rate %0.1f Mpixel/s below one pixel per lane per cycle", rate));
  endtask

  // ==========================================================================
  // Test: vectors from the Python model
  // ==========================================================================

  logic [47:0] setup_words  [MAX_SETUP];
  logic [51:0] vector_words [MAX_VECTORS];
  logic [51:0] lane_words   [LANES][MAX_VECTORS];
  int          lane_count   [LANES];

  task automatic load_vectors(int lane);
    string name;
    name = $sformatf("tests/cases/lane%0d.hex", lane);
    for (int index = 0; index < MAX_VECTORS; index++)
      vector_words[index] = '1;
    $readmemh(name, vector_words);
    lane_count[lane] = -1;
    for (int index = 0; index < MAX_VECTORS; index++) begin
      lane_words[lane][index] = vector_words[index];
      if (lane_count[lane] < 0 && vector_words[index] == 52'hFF_0_00000000_00)
        lane_count[lane] = index;
    end
    if (lane_count[lane] < 100)
      fail($sformatf("%s not read (%0d entries)", name, lane_count[lane]));
  endtask

  task automatic test_vectors();
    int             setups;
    int             pages;
    beat_t          beat;
    edh_lane_queues queue;

    for (int index = 0; index < MAX_SETUP; index++)
      setup_words[index] = '1;
    $readmemh("tests/cases/setup.hex", setup_words);
    setups = -1;
    for (int index = 0; index < MAX_SETUP; index++) begin
      if (setup_words[index][47:40] == 8'hFF && setup_words[index][39:0] == 0) begin
        setups = index;
        break;
      end
    end
    if (setups < 1)
      fail("tests/cases/setup.hex not read");

    pages = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      load_vectors(lane);
      for (int index = 0; index < lane_count[lane]; index++)
        if (int'(lane_words[lane][index][51:44]) + 1 > pages)
          pages = int'(lane_words[lane][index][51:44]) + 1;
    end

    set_flow(100, 1'b1);
    for (int page = 0; page < pages; page++) begin
      for (int index = 0; index < setups; index++)
        if (int'(setup_words[index][47:40]) == page)
          reg_write(setup_words[index][39:32], setup_words[index][31:0]);
      @(negedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        queue = queues[lane];
        for (int index = 0; index < lane_count[lane]; index++) begin
          if (int'(lane_words[lane][index][51:44]) == page) begin
            beat.data = lane_words[lane][index][39:8];
            beat.last = lane_words[lane][index][40];
            beat.user = lane_words[lane][index][41];
            beat.gap  = 0;
            queue.stimulus.push_back(beat);
            queue.vector_codes.push_back(lane_words[lane][index][7:0]);
          end
        end
      end
      wait_idle(2 * MAX_VECTORS);
      for (int lane = 0; lane < LANES; lane++)
        if (queues[lane].vector_codes.size() != 0)
          fail($sformatf("lane %0d: %0d vectors not used", lane, queues[lane].vector_codes.size()));
    end
    check_status_all();
    saturated_pages();
  endtask

  // ==========================================================================
  // Saturated errors
  // ==========================================================================

  // The model's vectors keep every error inside its range. With the ink
  // limit at 0 every drop of non-zero volume is capped, so each ink fires
  // the highest level whose volume is 0 and keeps its whole value as error.
  // A tone of 224 or more then raises the errors by about 16/9 of the tone
  // per line, past 511 from the second line of a page. Each page moves
  // every ink to another level.
  task automatic saturated_pages();
    logic [31:0]    volumes [4];
    int             counted [LANES][INKS][4];
    int             clamped [4];
    int             length;
    beat_t          beat;
    edh_lane_queues queue;
    edh_lane_model  model;

    // Volume rows by the level that fires
    volumes = '{RESET_VOLUME, 32'h00FF_AA00, 32'h00FF_0000, 32'h0000_0000};

    for (int lane = 0; lane < LANES; lane++)
      counted[lane] = queues[lane].hypotheses[0].saturated;

    set_flow(100, 1'b1);
    reg_write(OFFSET_INK_LIMIT, 32'd0);
    for (int page = 0; page < 4; page++) begin
      for (int ink = 0; ink < INKS; ink++)
        reg_write(8'(OFFSET_VOLUME + ink), volumes[(ink + page) % 4]);
      @(negedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        queue  = queues[lane];
        length = 48 + 7 * lane;
        for (int line = 0; line < 3; line++)
          for (int x = 0; x < length; x++) begin
            beat.data = pack_pixel(random.range(224, 255), random.range(224, 255), random.range(224, 255),
                                   random.range(224, 255));
            beat.last = (x == length - 1);
            beat.user = (line == 0 && x == 0);
            beat.gap  = 0;
            queue.stimulus.push_back(beat);
          end
      end
      wait_idle(4000);
    end

    // A line under the last saturated one, with the limit back at its reset value
    reg_write(OFFSET_INK_LIMIT, RESET_INK_LIMIT);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++)
      queue_line(lane, 48 + 7 * lane, 1'b0, 0, 0, 1);
    wait_idle(4000);

    clamped = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      model = queues[lane].hypotheses[0];
      for (int ink = 0; ink < INKS; ink++)
        for (int level = 0; level < 4; level++) begin
          clamped[level] += model.saturated[ink][level] - counted[lane][ink][level];
          if (model.saturated[ink][level] == counted[lane][ink][level])
            fail($sformatf("lane %0d ink %0d: no error above 511 at level %0d", lane, ink, level));
        end
    end
    $display("saturation: errors above 511 clamped at levels 0 to 3: %0d, %0d, %0d, %0d", clamped[0], clamped[1],
             clamped[2], clamped[3]);
  endtask

  // ==========================================================================
  // Test: random streams and tables
  // ==========================================================================

  bit register_traffic_on;
  bit register_traffic_running;

  // Reads, rewrites of unchanged values, refused accesses, and table and
  // late-change writes whose landing cycle the scoreboard works out from the
  // codes and the line-buffer words
  task automatic register_traffic();
    logic [7:0] offset;
    register_traffic_running = 1'b1;
    while (register_traffic_on) begin
      offset = map_offset(random.range(0, 46));
      case (random.range(0, 5))
        4: begin
          offset = map_offset(random.range(0, 46));
          if (offset == OFFSET_INK_LIMIT)
            reg_write_in_stream(offset, 32'(random.range(0, 1023)));
          else
            reg_write_in_stream(offset, random.next());
        end
        0:       reg_checked(1'b1, {4'(random.range(0, 15)), 4'h0, offset},
                             tables.read(int'(offset)) | (random.next() & 32'hFF00_0000), random.range(0, 3));
        1:       reg_checked(1'b1, {4'(random.range(0, 15)), 4'(random.range(1, 15)), offset}, random.next(),
                             random.range(0, 3));
        default: reg_read(random.range(0, LANES - 1), offset, random.range(0, 3));
      endcase
    end
    register_traffic_running = 1'b0;
  endtask

  task automatic test_random();
    int lengths [$];
    int residues [$];
    int short_lines [$];
    int insert;
    int gap_percent;

    short_lines = '{1, 5, 6, 7, 12, 13, 14, 15, 16, 17};

    for (int page = 0; page < 3; page++) begin
      if (page > 0)
        write_random_tables(random.range(8, 16));
      gap_percent = random.range(0, 40);
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = random.range(30, 100);
        full_rate[lane]     = 1'b0;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        lengths.delete();
        residues = '{0, 1, 2, 3, 4, 5};
        shuffle(residues);
        foreach (residues[index])
          lengths.push_back(line_length(residues[index], 1600));
        if (lane == (seed + page) % LANES) begin
          insert = random.range(0, lengths.size());
          foreach (short_lines[index])
            lengths.insert(insert + index, short_lines[index]);
        end
        foreach (lengths[index])
          queue_line(lane, lengths[index], index == 0 || random.chance(10), random.chance(80) ? 0 : 1,
                     gap_percent, random.range(1, 6), index, 2);
      end

      register_traffic_on = 1'b1;
      fork
        register_traffic();
      join_none
      wait_idle(40000);
      register_traffic_on = 1'b0;
      while (register_traffic_running)
        @(posedge reg_clk);
      wait_single_hypothesis();

      for (int lane = 0; lane < LANES; lane++)
        reg_read(lane, OFFSET_STATUS);
      clear_status_all();
    end
    check_status_all();
  endtask

  // ==========================================================================
  // Test: table writes at full rate
  // ==========================================================================

  task automatic test_tables();
    logic [7:0] offset;
    logic [7:0] rows [$];
    bit         low_limit;

    set_flow(100, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_line(lane, MAX_COLUMNS, 1'b1, 0, 0, 1);
      queue_line(lane, MAX_COLUMNS, 1'b0, 0, 0, 1);
    end

    landing_report = 1'b1;
    low_limit      = 1'b0;
    repeat (random.range(40, 80))
      @(posedge core_clk);
    // Rows chosen by K coverage 0, 85, 170 or 255 at the reset volumes
    rows = '{OFFSET_THRESH_K, OFFSET_THRESH_C, OFFSET_THRESH_C + 2, OFFSET_THRESH_C + 5, OFFSET_THRESH_C + 7,
             OFFSET_THRESH_M + random.range(0, 15), OFFSET_THRESH_Y + random.range(0, 15)};
    for (int index = 0; index < 24; index++) begin
      case (index % 4)
        0: begin
          low_limit = !low_limit;
          reg_write_in_stream(OFFSET_INK_LIMIT, low_limit ? 32'd300 : 32'd1023);
        end
        1: begin
          offset = rows[random.range(0, rows.size() - 1)];
          case (random.range(0, 2))
            0:       reg_write_in_stream(offset, 32'h00FF_FFFF);
            1:       reg_write_in_stream(offset, 32'h0000_0000);
            default: reg_write_in_stream(offset, random.next());
          endcase
        end
        2: begin
          offset = 8'(OFFSET_VOLUME + random.range(0, INKS - 1));
          case (random.range(0, 2))
            0:       reg_write_in_stream(offset, 32'h00FF_C020);
            1:       reg_write_in_stream(offset, RESET_VOLUME);
            default: reg_write_in_stream(offset, random.next());
          endcase
          reg_read(random.range(0, LANES - 1), offset, 0);
        end
        default: begin
          // Enabled at a low level, which would cap Y where the late change is built
          reg_write_in_stream(OFFSET_LATE_CHANGE, 32'h0000_0001 | 32'(random.range(0, 3) << 4));
          reg_read(random.range(0, LANES - 1), OFFSET_LATE_CHANGE, 0);
        end
      endcase
      repeat (random.range(0, 30))
        @(posedge core_clk);
    end
    wait_idle(4 * MAX_COLUMNS);
    wait_single_hypothesis();
    landing_report = 1'b0;
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic test_registers();
    int         offsets [$];
    logic [7:0] unused [$];

    read_map(0);
    check_status_all();

    for (int index = 0; index < MAP_SIZE; index++)
      offsets.push_back(int'(map_offset(index)));
    shuffle(offsets);
    foreach (offsets[index])
      reg_write(8'(offsets[index]), random.next(), random.range(0, 2));
    for (int lane = 0; lane < LANES; lane++)
      read_map(lane);

    // Reads of absent lanes, and accesses outside the map
    for (int lane = LANES; lane < 16; lane++)
      reg_read(lane, map_offset(random.range(0, MAP_SIZE - 1)));
    unused = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h37, 8'h38, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hB6,
               8'hFF};
    foreach (unused[index]) begin
      reg_checked(1'b1, {4'(random.range(0, 15)), 4'h0, unused[index]}, random.next());
      reg_read(random.range(0, LANES - 1), unused[index]);
    end
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      reg_checked(1'b1, 16'(1 << bit_index) | 16'(map_offset(random.range(0, 45))), random.next());
      reg_checked(1'b0, 16'(1 << bit_index) | 16'(map_offset(random.range(0, 45))), 32'h0);
    end
    read_map(0);

    // Reserved late-change register
    reg_write(OFFSET_LATE_CHANGE, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++)
      reg_read(lane, OFFSET_LATE_CHANGE);

    // Sticky overlong bit
    set_flow(100, 1'b0);
    queue_line(2, 1600, 1'b1, 0, 0, 1);
    queue_line(3, MAX_COLUMNS, 1'b1, 0, 0, 1);
    wait_idle(4000);
    check_status_all();
    reg_write(OFFSET_STATUS, 32'hFFFF_FFFE);
    check_status_all();
    reg_write(OFFSET_STATUS, 32'h1);
    check_status_all();
    clear_status_all();
    check_status_all();
    if (overlong_bit(2))
      fail("STATUS write model out of step");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Offsets of C rows that the traffic never selects while VOLUME_K holds its
  // reset value (K coverage 0, 85, 170 or 255 gives rows 0, 2, 5 and 7).
  localparam logic [7:0] SPARE_ROW_REG  = OFFSET_THRESH_C + 1;
  localparam logic [7:0] SPARE_ROW_CORE = OFFSET_THRESH_C + 3;
  localparam logic [7:0] SPARE_ROW_BOTH = OFFSET_THRESH_C + 4;

  int access_cycles;

  task automatic measure_access();
    bit          ack_in_core_reset;
    realtime     start;
    @(negedge reg_clk);
    start = $realtime;
    reg_access(1'b0, 16'h0000, 32'h0, reg_acked, reg_error, reg_data, ack_in_core_reset);
    access_cycles = int'(($realtime - start) / REG_PERIOD);
    $display("register read takes %0d reg_clk cycles", access_cycles);
  endtask

  // Reset kinds: 0 register, 1 core, 2 both
  task automatic reset_during_access(int kind, bit we, int edge_number);
    logic [7:0]  offset;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] landed;
    bit          acked;
    bit          refused;
    bit          in_core_reset;

    offset    = (kind == 0) ? SPARE_ROW_REG : (kind == 1) ? SPARE_ROW_CORE : SPARE_ROW_BOTH;
    old_value = 32'(random.range(0, 32'hFF_FFFF));
    new_value = ~old_value & 32'h00FF_FFFF;
    reg_write(offset, old_value);

    @(negedge reg_clk);
    fork
      reg_checked(we, {4'(random.range(0, LANES - 1)), 4'h0, offset}, we ? new_value : 32'h0, 0);
      begin
        #(REG_PERIOD / 2.0 + REG_PERIOD * (edge_number - 1) - 0.2);
        case (kind)
          0:       reg_reset_pulse();
          1:       core_reset_pulse();
          default: both_reset_pulse();
        endcase
      end
    join

    // An access in the first reg_clk cycle after the reset ends
    if (kind == 0) begin
      reg_access(1'b0, {4'h0, 4'h0, offset}, 32'h0, acked, refused, landed, in_core_reset);
      if (!acked || refused)
        fail("read in the first cycle after register reset not served");
      else if (we && landed != old_value && landed != new_value)
        fail($sformatf("write cut by register reset left %08h (old %08h, new %08h)", landed, old_value,
                       new_value));
      else if (!we && landed != old_value)
        fail($sformatf("read after register reset returned %08h, expected %08h", landed, old_value));
      tables.write(int'(offset), landed);
      reg_read(LANES - 1, offset);
      reg_read(random.range(0, LANES - 1), OFFSET_THRESH_K);
    end else begin
      reg_checked(1'b0, {4'h0, 4'h0, offset}, 32'h0, 0);
      repeat (2 * RESET_CORE)
        @(posedge core_clk);
      reg_read(LANES - 1, offset);
      reg_read(random.range(0, LANES - 1), OFFSET_THRESH_K);
    end
  endtask

  task automatic refused_in_reset(bit we);
    bit          acked;
    bit          refused;
    bit          in_core_reset;
    logic [31:0] data;

    @(negedge reg_clk);
    clear_core_edge();
    core_rst_n = 1'b0;
    repeat (2)
      @(negedge reg_clk);
    for (int index = 0; index < 3; index++) begin
      reg_access(we, {4'(index), 4'h0, SPARE_ROW_CORE}, 32'h0055_AA55, acked, refused, data, in_core_reset);
      if (!acked || !refused || !in_core_reset || data != 0)
        fail($sformatf("access in core reset: acknowledged %0d in reset %0d, reg_err %0d, data %08h", acked,
                       in_core_reset, refused, data));
    end
    repeat (RESET_REG)
      @(negedge reg_clk);
    clear_core_edge();
    core_rst_n        = 1'b1;
    core_release_time = $realtime;
    repeat (2 * RESET_CORE)
      @(posedge core_clk);
    reg_read(0, SPARE_ROW_CORE);
  endtask

  task automatic test_resets();
    traffic_gap_percent = 20;
    set_flow(85, 1'b0);

    // Non-reset table values, then a core reset in mid-traffic
    reg_write(OFFSET_INK_LIMIT, 32'd600);
    reg_write(OFFSET_VOLUME + 2, 32'h0090_5020);
    reg_write(OFFSET_THRESH_M + 3, 32'h0070_5030);
    reg_write(SPARE_ROW_CORE, 32'h0012_3456);
    resume_traffic();
    repeat (random.range(200, 400))
      @(posedge core_clk);
    core_reset_pulse();
    reg_checked(1'b1, {4'h0, 4'h0, SPARE_ROW_REG}, 32'h00AB_CDEF, 0);
    repeat (2 * RESET_CORE)
      @(posedge core_clk);
    pause_traffic();
    read_map(0);
    check_status_all();
    resume_traffic();

    // Register reset alone, with the streams running
    repeat (random.range(50, 150))
      @(posedge core_clk);
    @(negedge reg_clk);
    #(random.range(1, 9));
    reg_reset_pulse();
    reg_read(random.range(0, LANES - 1), OFFSET_THRESH_C, 0);

    // A reset before each reg_clk edge of an access
    measure_access();
    for (int edge_number = 1; edge_number <= access_cycles + 1; edge_number++) begin
      reset_during_access(0, 1'b1, edge_number);
      reset_during_access(0, 1'b0, edge_number);
      reset_during_access(1, 1'b1, edge_number);
      reset_during_access(1, 1'b0, edge_number);
    end
    reset_during_access(2, 1'b1, 2);
    reset_during_access(2, 1'b1, access_cycles);

    // Accesses raised in the first reg_clk cycle of a core reset at minimum
    // length may be served after it, so a long reset checks the refusal.
    @(negedge reg_clk);
    fork
      core_reset_pulse();
      begin
        @(negedge reg_clk);
        reg_checked(1'b0, {4'h1, 4'h0, OFFSET_INK_LIMIT}, 32'h0, 0);
      end
    join
    refused_in_reset(1'b0);
    refused_in_reset(1'b1);

    pause_traffic();
    read_map(0);
  endtask

  // ==========================================================================
  // Test: overlong lines
  // ==========================================================================

  task automatic test_overlong();
    int first [LANES];
    first = '{1537, 1600, MAX_COLUMNS, 1600, 1541};
    set_flow(100, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_line(lane, first[lane], 1'b1, 0, 0, 1);
      queue_line(lane, MAX_COLUMNS, 1'b0, 0, 0, 1);
    end
    wait_idle(4 * MAX_COLUMNS);
    check_status_all();
    reg_write_lane(0, OFFSET_STATUS, 32'h1);
    check_status_all();
    if (!overlong_bit(1) || !overlong_bit(3) || !overlong_bit(4))
      fail("STATUS clear of lane 0 model out of step");
    reg_write_lane(random.range(LANES, 15), OFFSET_STATUS, 32'h1);
    check_status_all();
    clear_status_all();
    check_status_all();
    for (int lane = 0; lane < LANES; lane++)
      if (overlong_bit(lane))
        fail("STATUS clear of every lane model out of step");

    set_flow(60, 1'b0);
    queue_line(0, 1600, 1'b0, 1, 10, 3);
    queue_line(0, 13, 1'b0, 1, 0, 1);
    queue_line(0, MAX_COLUMNS, 1'b0, 1, 10, 3);
    wait_idle(8 * MAX_COLUMNS);
    check_status_all();
  endtask

  // ==========================================================================
  // Test: line lengths of every residue at full rate
  // ==========================================================================

  task automatic test_residues();
    int lengths [LANES][$];
    int pairs [$];
    int short_chain [$];
    int long_chain [$];
    lengths[0] = '{1532, 1532, 1533, 1533};
    lengths[1] = '{MAX_COLUMNS, 13, 14, 15, 16, 17, 1534, 1535};
    lengths[2] = '{601, 601, 1000, 1000, 1, 5, 6, 7, 12, 13, 14, 15, 16, 17, 1002, 1002};
    lengths[3] = '{16, 17, 18, 19, 20, 21, 21, 20, 19, 18, 17, 16, 605, 604, 603, 602, 1531, 1531};
    lengths[4] = '{1531, 1531, 6, 12, 18, 24, 30, 36, 599, 599};

    // Every ordered pair of residues back to back, for the two-entry write queue
    pairs = '{0, 0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 1, 1, 2, 1, 3, 1, 4, 1, 5, 2, 2, 3, 2, 4, 2, 5, 3, 3, 4, 3, 5, 4, 4,
              5, 5, 0};
    foreach (pairs[index]) begin
      short_chain.push_back(18 + pairs[index]);
      long_chain.push_back(30 + pairs[index]);
    end
    lengths[3] = {lengths[3], short_chain};
    lengths[4] = {lengths[4], long_chain};
    set_flow(100, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < lengths[lane].size(); index++)
        queue_line(lane, lengths[lane][index], index == 0, random.chance(50) ? 0 : 1, 0, 1, index);
    wait_idle(8000);
    line_end_reads();
  endtask

  // ==========================================================================
  // Line ends after a word's second column
  // ==========================================================================

  // Lines end 0 to 3 columns after column 6w+1, with 0 to 2 idle cycles
  // before the last pixel and 0 to 2 before the next line. M and Y then hold
  // column 6w+1 in their select stage with the end in S1 or S2, and the next
  // line's read of word 0 falls in the cycle of the read they skip, or not.
  task automatic line_end_reads();
    int             seen_before [INKS];
    int             length;
    beat_t          beat;
    edh_lane_queues queue;

    seen_before = ends_seen;
    set_flow(100, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      queue = queues[lane];
      for (int end_gap = 0; end_gap <= 2; end_gap++)
        for (int next_gap = 0; next_gap <= 2; next_gap++)
          for (int tail = 0; tail <= 3; tail++) begin
            length = 6 * (3 + lane % 2) + 2 + tail;
            for (int x = 0; x < length; x++) begin
              beat.data = random.next();
              beat.last = (x == length - 1);
              beat.user = 1'b0;
              beat.gap  = (x == 0) ? next_gap : (x == length - 1) ? end_gap : 0;
              queue.stimulus.push_back(beat);
            end
          end
    end
    wait_idle(8000);

    $display("line ends seen at column 6w+1 in the select stage: M %0d, Y %0d", ends_seen[2] - seen_before[2],
             ends_seen[3] - seen_before[3]);
    for (int ink = 2; ink < INKS; ink++)
      if (ends_seen[ink] == seen_before[ink])
        fail($sformatf("ink %0d never saw a line end at column 6w+1", ink));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random     = new(seed);
    tables     = new();
    reset_hold = (RESET_CORE * core_period > RESET_REG * REG_PERIOD) ? RESET_CORE * core_period
                                                                     : RESET_REG * REG_PERIOD;
    for (int lane = 0; lane < LANES; lane++)
    begin
      queues[lane] = new();
      queues[lane].clear_outputs(tables);
    end
    core_release_time = 0.0;
    window_first      = -1;
    set_flow(100, 1'b0);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(real'(random.range(100, 9900)) / 1000.0);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "workload":  watchdog_ns = 20000.0;
      "random":    watchdog_ns = 120000.0;
      "registers": watchdog_ns = 80000.0;
      "resets":    watchdog_ns = 80000.0;
      default:     watchdog_ns = 40000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    start_up();
    case (test_name)
      "workload":  test_workload();
      "vectors":   test_vectors();
      "random":    test_random();
      "registers": test_registers();
      "tables":    test_tables();
      "resets":    test_resets();
      "overlong":  test_overlong();
      "residues":  test_residues();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000);
    wait_line_words();
    finish_run();
  end

endmodule
