// ============================================================================
// edh_tb_pkg.sv : lane model and tasks for the top-level testbench
// ============================================================================

package edh_tb_pkg;

  localparam int LANES       = 5;
  localparam int INKS        = 4;
  localparam int MAX_COLUMNS = 1536;
  localparam int MAX_ROWS    = 16;

  localparam int OFFSET_THRESH_K    = 8'h00;
  localparam int OFFSET_THRESH_C    = 8'h08;
  localparam int OFFSET_THRESH_M    = 8'h10;
  localparam int OFFSET_THRESH_Y    = 8'h20;
  localparam int OFFSET_VOLUME      = 8'h30;
  localparam int OFFSET_INK_LIMIT   = 8'h34;
  localparam int OFFSET_LATE_CHANGE = 8'h35;
  localparam int OFFSET_STATUS      = 8'h36;

  localparam logic [31:0] RESET_THRESHOLD = 32'h00D5_802B;
  localparam logic [31:0] RESET_VOLUME    = 32'h00FF_AA55;
  localparam logic [31:0] RESET_INK_LIMIT = 32'd1023;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int share(int n, int error);
    return (n * error) >>> 4;
  endfunction

  function automatic int share_below(int error);
    return error - share(7, error) - share(3, error) - share(1, error);
  endfunction

  function automatic int saturate(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int threshold_rows(int ink);
    case (ink)
      0:       return 1;
      1:       return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int threshold_base(int ink);
    case (ink)
      0:       return OFFSET_THRESH_K;
      1:       return OFFSET_THRESH_C;
      2:       return OFFSET_THRESH_M;
      default: return OFFSET_THRESH_Y;
    endcase
  endfunction

  function automatic logic [31:0] pack_pixel(int k, int c, int m, int y);
    return {y[7:0], m[7:0], c[7:0], k[7:0]};
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  class edh_tables;
    logic [7:0] threshold [INKS][MAX_ROWS][3];
    int         volume    [INKS][4];
    int         ink_limit;

    function new();
      reset();
    endfunction

    function edh_tables copy();
      copy           = new();
      copy.threshold = threshold;
      copy.volume    = volume;
      copy.ink_limit = ink_limit;
    endfunction

    function void reset();
      for (int ink = 0; ink < INKS; ink++) begin
        for (int row = 0; row < MAX_ROWS; row++) begin
          threshold[ink][row][0] = RESET_THRESHOLD[7:0];
          threshold[ink][row][1] = RESET_THRESHOLD[15:8];
          threshold[ink][row][2] = RESET_THRESHOLD[23:16];
        end
        volume[ink][0] = 0;
        volume[ink][1] = RESET_VOLUME[7:0];
        volume[ink][2] = RESET_VOLUME[15:8];
        volume[ink][3] = RESET_VOLUME[23:16];
      end
      ink_limit = RESET_INK_LIMIT;
    endfunction

    // Threshold offsets hold one row each; returns -1 for other offsets
    function int threshold_ink(int offset);
      for (int ink = 0; ink < INKS; ink++)
        if (offset >= threshold_base(ink) && offset < threshold_base(ink) + threshold_rows(ink))
          return ink;
      return -1;
    endfunction

    function bit in_map(int offset);
      return threshold_ink(offset) >= 0 || (offset >= OFFSET_VOLUME && offset <= OFFSET_STATUS);
    endfunction

    function void write(int offset, logic [31:0] data);
      int ink;
      ink = threshold_ink(offset);
      if (ink >= 0) begin
        threshold[ink][offset - threshold_base(ink)][0] = data[7:0];
        threshold[ink][offset - threshold_base(ink)][1] = data[15:8];
        threshold[ink][offset - threshold_base(ink)][2] = data[23:16];
      end else if (offset >= OFFSET_VOLUME && offset < OFFSET_VOLUME + INKS) begin
        volume[offset - OFFSET_VOLUME][1] = data[7:0];
        volume[offset - OFFSET_VOLUME][2] = data[15:8];
        volume[offset - OFFSET_VOLUME][3] = data[23:16];
      end else if (offset == OFFSET_INK_LIMIT) begin
        ink_limit = data[9:0];
      end
    endfunction

    // STATUS is held per lane by the lane model
    function logic [31:0] read(int offset);
      int ink;
      ink = threshold_ink(offset);
      if (ink >= 0)
        return {8'h00, threshold[ink][offset - threshold_base(ink)][2],
                threshold[ink][offset - threshold_base(ink)][1],
                threshold[ink][offset - threshold_base(ink)][0]};
      if (offset >= OFFSET_VOLUME && offset < OFFSET_VOLUME + INKS) begin
        logic [31:0] packed_volume;
        packed_volume = 0;
        for (int level = 1; level <= 3; level++)
          packed_volume[8 * (level - 1) +: 8] = 8'(volume[offset - OFFSET_VOLUME][level]);
        return packed_volume;
      end
      if (offset == OFFSET_INK_LIMIT)
        return 32'(ink_limit);
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Lane model
  // ==========================================================================

  // One SRAM word of the line buffer, as the line buffer writes it
  typedef struct packed {
    logic [1:0]  ink;
    logic [7:0]  address;
    logic [63:0] data;
  } line_word_t;

  // A table write of unknown landing cycle is followed with one copy of the
  // model for each candidate cycle. Each copy reads old_tables in a resolve
  // cycle before switch_cycle and tables from it on, and keeps the codes of
  // its accepted pixels until they are delivered and its finished line-buffer
  // words until they are written. A copy that stands for several landing
  // cycles with one outcome gives the last of them in last_switch_cycle.
  class edh_lane_model;
    edh_tables  tables;
    edh_tables  old_tables;
    longint     switch_cycle;
    longint     last_switch_cycle;
    logic [7:0] pending_codes [$];
    line_word_t pending_words [$];
    int         buffer [2][INKS][MAX_COLUMNS];
    int         above_bank;
    int         above_length;
    int         column;
    int         carry [INKS];
    bit         page_pending;
    bit         overlong;
    int         saturated [INKS][4];

    function new(edh_tables shared_tables);
      tables = shared_tables;
      reset();
    endfunction

    function edh_lane_model copy();
      copy                   = new(tables);
      copy.old_tables        = old_tables;
      copy.switch_cycle      = switch_cycle;
      copy.last_switch_cycle = last_switch_cycle;
      copy.pending_codes     = pending_codes;
      copy.pending_words     = pending_words;
      copy.buffer            = buffer;
      copy.above_bank        = above_bank;
      copy.above_length      = above_length;
      copy.column            = column;
      copy.carry             = carry;
      copy.page_pending      = page_pending;
      copy.overlong          = overlong;
      copy.saturated         = saturated;
    endfunction

    // Element by element, because Verilator 5.046 finds two equal queues of
    // wide structures unequal
    function bit same_words(line_word_t words [$]);
      if (words.size() != pending_words.size())
        return 1'b0;
      foreach (words[index])
        if (words[index] != pending_words[index])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit same_state(edh_lane_model other);
      if (other.pending_codes != pending_codes || !other.same_words(pending_words)
          || other.above_length != above_length || other.column != column
          || other.carry != carry || other.page_pending != page_pending || other.overlong != overlong)
        return 1'b0;
      for (int ink = 0; ink < INKS; ink++) begin
        for (int x = 0; x < above_length; x++)
          if (other.buffer[other.above_bank][ink][x] != buffer[above_bank][ink][x])
            return 1'b0;
        for (int x = 0; x < column && x < MAX_COLUMNS; x++)
          if (other.buffer[1 - other.above_bank][ink][x] != buffer[1 - above_bank][ink][x])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function void reset();
      old_tables        = null;
      switch_cycle      = 0;
      last_switch_cycle = 0;
      pending_codes.delete();
      pending_words.delete();
      above_bank        = 0;
      above_length      = 0;
      column            = 0;
      page_pending      = 1;
      overlong          = 0;
      saturated         = '{default: '{default: 0}};
      for (int ink = 0; ink < INKS; ink++)
        carry[ink] = 0;
    endfunction

    function int above_error(int ink, int x);
      if (x < 0 || x >= above_length)
        return 0;
      return buffer[above_bank][ink][x];
    endfunction

    // Word column / 6 of the line being resolved, with the slots after the
    // column written as zero
    function line_word_t finished_word(int ink);
      int first;
      first                 = column - column % 6;
      finished_word.ink     = 2'(ink);
      finished_word.address = 8'(column / 6);
      finished_word.data    = '0;
      for (int x = first; x <= column; x++)
        finished_word.data[10 * (x - first) +: 10] = 10'(buffer[1 - above_bank][ink][x]);
    endfunction

    // Takes the oldest outstanding word of the ink, and tells whether the
    // written one equals it
    function bit take_word(int ink, logic [7:0] address, logic [63:0] data, output line_word_t expected,
                           output bit found);
      found = 1'b0;
      foreach (pending_words[index]) begin
        if (pending_words[index].ink == 2'(ink)) begin
          expected = pending_words[index];
          found    = 1'b1;
          pending_words.delete(index);
          break;
        end
      end
      return found && expected.address == address && expected.data == data;
    endfunction

    // The resolve stage of ink i holds the pixel accepted in cycle a in cycle a + 3 + i
    function logic [7:0] pixel(logic [31:0] data, bit last, bit user, longint accepted = 0);
      edh_tables  ink_tables;
      int         coverage;
      int         previous_level;
      int         total;
      int         value;
      int         row;
      int         reached;
      int         level;
      int         error;
      logic [7:0] code;

      if (column == 0 && (user || page_pending)) begin
        above_length = 0;
        page_pending = 0;
      end

      coverage       = 0;
      previous_level = 0;
      code           = 0;
      for (int ink = 0; ink < INKS; ink++) begin
        ink_tables = (old_tables != null && accepted + 3 + ink < switch_cycle) ? old_tables : tables;

        // The previous ink's volume is read in this ink's resolve cycle
        if (ink > 0)
          coverage += ink_tables.volume[ink - 1][previous_level];

        total = int'(data[8 * ink +: 8]);
        if (column < MAX_COLUMNS)
          total += share(3, above_error(ink, column + 1)) + share_below(above_error(ink, column))
                 + share(1, above_error(ink, column - 1));
        value = total + carry[ink];

        row = (ink == 0) ? 0 : coverage >> 5;
        if (row > 15)
          row = 15;
        reached = 0;
        for (int t = 0; t < 3; t++)
          if (value >= int'(ink_tables.threshold[ink][row][t]))
            reached++;

        level = reached;
        while (level > 0 && coverage + ink_tables.volume[ink][level] > ink_tables.ink_limit)
          level--;

        // Errors clamped at the top of the range, by ink and level
        if (value - ink_tables.volume[ink][level] > 511)
          saturated[ink][level]++;

        error          = saturate(value - ink_tables.volume[ink][level]);
        carry[ink]     = share(7, error);
        previous_level = level;
        code[6 - 2 * ink +: 2] = 2'(level);

        // A word is finished by its sixth column or by the line's last
        if (column < MAX_COLUMNS) begin
          buffer[1 - above_bank][ink][column] = error;
          if (column % 6 == 5 || last)
            pending_words.push_back(finished_word(ink));
        end
      end

      if (column >= MAX_COLUMNS)
        overlong = 1;
      column++;

      if (last) begin
        above_bank   = 1 - above_bank;
        above_length = (column > MAX_COLUMNS) ? MAX_COLUMNS : column;
        column       = 0;
        for (int ink = 0; ink < INKS; ink++)
          carry[ink] = 0;
      end
      pending_codes.push_back(code);
      return code;
    endfunction
  endclass

  // ==========================================================================
  // Per-lane queues
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          user;
    int          gap;
  } beat_t;

  typedef struct {
    bit         last;
    bit         user;
    longint     accepted;
  } expected_t;

  // Queues sit in a class and are reached through a handle, because Verilator
  // 5.046 loses entries when a queue method is called on an array element
  // chosen by a variable index.
  class edh_lane_queues;
    beat_t         stimulus [$];
    expected_t     expected [$];
    logic [7:0]    vector_codes [$];
    edh_lane_model hypotheses [$];

    function void clear_outputs(edh_tables tables);
      edh_lane_model model;
      model = new(tables);
      expected.delete();
      vector_codes.delete();
      hypotheses.delete();
      hypotheses.push_back(model);
    endfunction
  endclass

  // ==========================================================================
  // Line-buffer accesses
  // ==========================================================================

  // Each SRAM model of the design reports its accesses here, named by its own
  // instance path, and the bench takes them once per core_clk cycle
  typedef struct {
    int          lane;
    int          ink;
    string       instance_name;
    logic [7:0]  address;
    logic [63:0] data;
  } sram_access_t;

  sram_access_t sram_writes [$];
  sram_access_t sram_reads [$];

  // The digit after the first occurrence of key, or -1
  function automatic int index_after(string text, string key);
    for (int at = 0; at + key.len() < text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key && text[at + key.len()] >= "0" && text[at + key.len()] <= "9")
        return int'(text[at + key.len()]) - int'("0");
    return -1;
  endfunction

  function automatic void note_sram_access(string instance_name, bit write, logic [7:0] address,
                                           logic [63:0] data);
    sram_access_t access;
    access.lane          = index_after(instance_name, "g_lane[");
    access.ink           = index_after(instance_name, "g_ink[");
    access.instance_name = instance_name;
    access.address       = address;
    access.data          = data;
    if (write)
      sram_writes.push_back(access);
    else
      sram_reads.push_back(access);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator
  class edh_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2_654_435_761);
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
