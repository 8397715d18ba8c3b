// ============================================================================
// edh_linebuf.sv : error line buffer of one ink
// ============================================================================

module edh_linebuf (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              select_valid,
  input  logic              select_first,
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
  input  logic [8:0]        resolve_word,
  input  logic [2:0]        resolve_slot,
  input  logic signed [9:0] error,

  output logic              busy
);

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // A read reaches the SRAM while the selected pixel is in pre-sum: word 0
  // for the first pixel of a line and word w+1 for column 6w+1. A pixel that
  // ends its line issues no read.
  logic       read_first;
  logic       read_next;
  logic       read;
  logic [7:0] read_address;

  assign read_first   = select_valid && select_first && !select_last;
  assign read_next    = select_valid && select_slot == 3'd1 && !select_last && select_word < 9'd255;
  assign read         = read_first | read_next;
  assign read_address = read_first ? 8'd0 : select_word[7:0] + 8'd1;

  // ==========================================================================
  // Pack
  // ==========================================================================
  logic            pack_valid;
  logic            pack_last;
  logic [2:0]      pack_slot;
  logic [7:0]      pack_word;
  logic [4:0][9:0] pack_errors;
  logic [59:0]     word_data;
  logic            push;

  // Errors of overlong columns are not written
  always_ff @(posedge clk) begin
    if (rst)
      pack_valid <= 1'b0;
    else
      pack_valid <= resolve_valid & ~resolve_over;
  end

  edh_gated_register #(.WIDTH(12)) u_pack_control (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (resolve_valid),
    .d       ({resolve_last, resolve_slot, resolve_word[7:0]}),
    .q       ({pack_last, pack_slot, pack_word})
  );

  for (genvar slot = 0; slot < 5; slot++) begin : g_pack
    edh_gated_register #(.WIDTH(10)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (pack_valid && pack_slot == 3'(slot)),
      .d       (error),
      .q       (pack_errors[slot])
    );
  end

  // Slots after the last column of a line are written as zero
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      if (3'(slot) < pack_slot)
        word_data[10*slot +: 10] = pack_errors[slot];
      else if (3'(slot) == pack_slot)
        word_data[10*slot +: 10] = error;
      else
        word_data[10*slot +: 10] = '0;
    end
    word_data[59:50] = pack_slot == 3'd5 ? error : 10'd0;
  end

  assign push = pack_valid && (pack_slot == 3'd5 || pack_last);

  // ==========================================================================
  // Columns 0 to 3 of the line above
  // ==========================================================================
  // The first three columns of a line are selected before word 0 is back
  // from the SRAM, so they take their errors above from these registers.
  logic [3:0][9:0] first_errors;

  edh_gated_register #(.WIDTH(40)) u_first_errors (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push && pack_word == 8'd0),
    .d       (word_data[39:0]),
    .q       (first_errors)
  );

  // ==========================================================================
  // Write queue and SRAM port
  // ==========================================================================
  // Entry 0 is the oldest write and drives the SRAM data pins. It leaves the
  // queue at the end of the cycle in which the SRAM takes it.
  logic [1:0][7:0]  queue_address;
  logic [1:0][59:0] queue_data;
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic [1:0]       queue_kept;
  logic             push_first;
  logic             request_enable;
  logic             request_write;
  logic             request_first;
  logic [7:0]       request_address;
  logic             write_next;
  logic [7:0]       write_address;
  logic [63:0]      read_data;

  assign queue_pop  = request_enable & request_write;
  assign queue_kept = queue_count - {1'b0, queue_pop};
  assign push_first = push && queue_kept == 2'd0;
  assign write_next = !read && (queue_kept != 2'd0 || push);

  always_comb begin
    if (queue_kept == 2'd0)
      write_address = pack_word;
    else if (queue_pop)
      write_address = queue_address[1];
    else
      write_address = queue_address[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_count <= '0;
    else
      queue_count <= queue_kept + {1'b0, push};
  end

  edh_gated_register #(.WIDTH(68)) u_entry_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (queue_pop | push_first),
    .d       (push_first ? {pack_word, word_data} : {queue_address[1], queue_data[1]}),
    .q       ({queue_address[0], queue_data[0]})
  );

  edh_gated_register #(.WIDTH(68)) u_entry_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push && queue_kept == 2'd1),
    .d       ({pack_word, word_data}),
    .q       ({queue_address[1], queue_data[1]})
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
      request_address <= write_address;
  end

  edh_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (request_enable),
    .we    (request_write),
    .addr  (request_address),
    .wdata ({4'd0, queue_data[0]}),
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
  logic       select_early;
  logic [9:0] select_previous;
  logic [9:0] select_current;
  logic [9:0] select_next;

  assign select_early = select_word == 9'd0 && select_slot < 3'd3;

  always_comb begin
    if (select_early) begin
      case (select_slot)
        3'd0: begin
          select_previous = '0;
          select_current  = first_errors[0];
          select_next     = first_errors[1];
        end
        3'd1: begin
          select_previous = first_errors[0];
          select_current  = first_errors[1];
          select_next     = first_errors[2];
        end
        default: begin
          select_previous = first_errors[1];
          select_current  = first_errors[2];
          select_next     = first_errors[3];
        end
      endcase
    end else begin
      case (select_slot)
        3'd0: begin
          select_previous = window_previous;
          select_current  = window_current[0];
          select_next     = window_current[1];
        end
        3'd1: begin
          select_previous = window_current[0];
          select_current  = window_current[1];
          select_next     = window_current[2];
        end
        3'd2: begin
          select_previous = window_current[1];
          select_current  = window_current[2];
          select_next     = window_current[3];
        end
        3'd3: begin
          select_previous = window_current[2];
          select_current  = window_current[3];
          select_next     = window_current[4];
        end
        3'd4: begin
          select_previous = window_current[3];
          select_current  = window_current[4];
          select_next     = window_current[5];
        end
        default: begin
          select_previous = window_current[4];
          select_current  = window_current[5];
          select_next     = window_next[0];
        end
      endcase
    end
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
  assign busy = pack_valid || queue_count != 2'd0;

endmodule
