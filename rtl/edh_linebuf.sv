// ============================================================================
// edh_linebuf.sv : error line buffer of one ink
// ============================================================================

module edh_linebuf #(
  parameter int INK = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start_valid,
  input  logic              start_last,
  input  logic              ahead_last,

  input  logic              select_valid,
  input  logic              select_last,
  input  logic [8:0]        select_word,
  input  logic [2:0]        select_slot,
  input  logic [2:0]        select_mask,
  output logic signed [9:0] above_previous,
  output logic signed [9:0] above_current,
  output logic signed [9:0] above_next,

  input  logic              resolve_valid,
  input  logic              resolve_last,
  input  logic              resolve_over,
  input  logic              resolve_first_word,
  input  logic [2:0]        resolve_slot,
  input  logic signed [9:0] error,

  output logic              busy
);

  // Word 0 of a line is read while its first pixel is in S0 and returns two
  // cycles later. The columns that an ink can select before then are kept in
  // registers: columns 0 to 2 of the line above for K, 0 and 1 for C.
  localparam int STORED = INK == 0 ? 3 : INK == 1 ? 2 : 0;

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // Word w+1 is read while the select stage holds column 6w+1. M and Y skip
  // that read when the line ends between S0 and their select stage, where
  // no column needs the word, because the next line's read of word 0 can
  // fall in the same cycle.
  logic       read_first;
  logic       read_next;
  logic       read;
  logic [7:0] read_address;

  // A one-column line needs no SRAM data where two columns are kept
  if (STORED >= 2) begin : g_stored_start
    assign read_first = start_valid && !start_last;
  end else begin : g_read_start
    assign read_first = start_valid;
  end

  assign read_next    = select_valid && select_slot == 3'd1 && !select_last && !ahead_last
                        && select_word < 9'd255;
  assign read         = read_first | read_next;
  assign read_address = read_first ? 8'd0 : select_word[7:0] + 8'd1;

  // ==========================================================================
  // Pack
  // ==========================================================================
  // Each error is written into its slot of the word. The last pixel of a
  // line clears the slots after it, so the pack holds the finished word.
  logic            pack_valid;
  logic            pack_last;
  logic [2:0]      pack_slot;
  logic            pack_first_word;
  logic [5:0][9:0] pack;
  logic            push;

  // Errors of overlong columns are not written
  always_ff @(posedge clk) begin
    if (rst)
      pack_valid <= 1'b0;
    else
      pack_valid <= resolve_valid & ~resolve_over;
  end

  edh_gated_register #(.WIDTH(5)) u_pack_control (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (resolve_valid),
    .d       ({resolve_last, resolve_slot, resolve_first_word}),
    .q       ({pack_last, pack_slot, pack_first_word})
  );

  for (genvar slot = 0; slot < 6; slot++) begin : g_pack
    logic       hit;
    logic       clear;
    logic [9:0] value;

    assign hit = pack_slot == 3'(slot);

    if (slot == 0) begin : g_head
      assign clear = 1'b0;
      assign value = error;
    end else begin : g_tail
      assign clear = pack_last && pack_slot < 3'(slot);
      assign value = hit ? error : 10'd0;
    end

    edh_gated_register #(.WIDTH(10)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pack_valid && (hit || clear)),
      .d       (value),
      .q       (pack[slot])
    );
  end

  assign push = pack_valid && (pack_slot == 3'd5 || pack_last);

  // ==========================================================================
  // Write queue and SRAM port
  // ==========================================================================
  // The queue is the entry register followed by the pack itself. A finished
  // word stays in the pack (held) until it is written, or until the next
  // error arrives, when it moves to the entry. The two places cover a line
  // change, where the last two words of a line wait behind the first reads
  // of the next. The SRAM writes the oldest word, the entry if it is valid,
  // and a counter gives the address because words are written in line order.
  logic        held;
  logic        held_last;
  logic        entry_valid;
  logic        entry_last;
  logic [59:0] entry;
  logic        writing;
  logic        held_kept;
  logic        move;
  logic        entry_valid_next;
  logic        held_next;
  logic        write_next;
  logic        written_last;
  logic [7:0]  write_word;
  logic [7:0]  write_word_next;
  logic        request_enable;
  logic        request_write;
  logic        request_first;
  logic [7:0]  request_address;
  logic [59:0] write_data;
  logic [63:0] read_data;

  assign writing          = request_enable & request_write;
  assign held_kept        = held && !(writing && !entry_valid);
  assign move             = pack_valid && held_kept;
  assign entry_valid_next = move || (entry_valid && !writing);
  assign held_next        = push || (held_kept && !move);
  assign write_next       = !read && (entry_valid_next || held_next);

  assign written_last    = entry_valid ? entry_last : held_last;
  assign write_word_next = !writing    ? write_word :
                           written_last ? 8'd0      :
                                          write_word + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      entry_valid <= 1'b0;
      write_word  <= '0;
    end else begin
      held        <= held_next;
      entry_valid <= entry_valid_next;
      write_word  <= write_word_next;
    end
    if (push)
      held_last <= pack_last;
    if (move)
      entry_last <= held_last;
  end

  edh_gated_register #(.WIDTH(60)) u_entry (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (move),
    .d       (pack),
    .q       (entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      request_enable <= read | write_next;
      request_write  <= write_next;
    end
    request_first <= read_first;
    if (read)
      request_address <= read_address;
    else if (write_next)
      request_address <= write_word_next;
  end

  assign write_data = entry_valid ? entry : pack;

  edh_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (request_enable),
    .we    (request_write),
    .addr  (request_address),
    .wdata ({4'd0, write_data}),
    .rdata (read_data)
  );

  // ==========================================================================
  // Window
  // ==========================================================================
  logic            return_valid;
  logic            return_first;
  logic            load_current;
  logic            shift;
  logic [9:0]      window_previous;
  logic [5:0][9:0] window_current;
  logic [5:0][9:0] window_next;

  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= 1'b0;
    else
      return_valid <= request_enable & ~request_write;
    return_first <= request_first;
  end

  // Y can shift for the line before in the cycle that the next line's word 0
  // returns, and the returning word wins
  assign load_current = return_valid && return_first;
  assign shift        = select_valid && select_slot == 3'd5;

  edh_gated_register #(.WIDTH(60)) u_window_current (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_current | shift),
    .d       (load_current ? read_data[59:0] : window_next),
    .q       (window_current)
  );

  edh_gated_register #(.WIDTH(60)) u_window_next (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (return_valid && !return_first),
    .d       (read_data[59:0]),
    .q       (window_next)
  );

  edh_gated_register #(.WIDTH(10)) u_window_previous (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (shift),
    .d       (window_current[5]),
    .q       (window_previous)
  );

  // ==========================================================================
  // Errors above the selected pixel
  // ==========================================================================
  logic [2:0][9:0] first_errors;
  logic [5:0][9:0] current;
  logic [9:0]      select_previous;
  logic [9:0]      select_current;
  logic [9:0]      select_next;

  // The first columns of a line are taken from the pack in the cycle after
  // word 0 is finished, once every column of that word has been selected.
  if (STORED > 0) begin : g_first_errors
    logic first_push;

    always_ff @(posedge clk) begin
      if (rst)
        first_push <= 1'b0;
      else
        first_push <= push & pack_first_word;
    end

    edh_gated_register #(.WIDTH(STORED * 10)) u_first_errors (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (first_push),
      .d       (pack[STORED-1:0]),
      .q       (first_errors[STORED-1:0])
    );
  end

  if (STORED < 3) begin : g_no_first_errors
    assign first_errors[2:STORED] = '0;
  end

  // In the cycle that word 0 returns, the select stage of K, C or M holds
  // column 2, 1 or 0 at most, and takes slot 3, slot 2 or slots 0 and 1
  // from the SRAM output. Y's select stage may still hold the line before.
  always_comb begin
    current = window_current;
    for (int slot = 0; slot < 6; slot++) begin
      if (INK < 3 && slot >= STORED && slot <= 3 - INK && load_current)
        current[slot] = read_data[10*slot +: 10];
      if (slot < STORED && select_word == 9'd0)
        current[slot] = first_errors[slot];
    end
  end

  always_comb begin
    case (select_slot)
      3'd0:    {select_next, select_current, select_previous} = {current[1], current[0], window_previous};
      3'd1:    {select_next, select_current, select_previous} = {current[2], current[1], current[0]};
      3'd2:    {select_next, select_current, select_previous} = {current[3], current[2], current[1]};
      3'd3:    {select_next, select_current, select_previous} = {current[4], current[3], current[2]};
      3'd4:    {select_next, select_current, select_previous} = {current[5], current[4], current[3]};
      default: {select_next, select_current, select_previous} = {window_next[0], current[5], current[4]};
    endcase
  end

  edh_gated_register #(.WIDTH(30)) u_above (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (select_valid),
    .d       ({select_mask[2] ? select_next     : 10'd0,
               select_mask[1] ? select_current  : 10'd0,
               select_mask[0] ? select_previous : 10'd0}),
    .q       ({above_next, above_current, above_previous})
  );

  // ==========================================================================
  // Pending writes
  // ==========================================================================
  assign busy = pack_valid || held || entry_valid;

endmodule
