// ============================================================================
// edh_lane_ctrl.sv : input register, column count and flow control
// ============================================================================

module edh_lane_ctrl (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 s_tvalid,
  output logic                 s_tready,
  input  logic [31:0]          s_tdata,
  input  logic                 s_tlast,
  input  logic                 s_tuser,

  input  logic                 pop,
  input  logic [3:0]           write_busy,
  output logic                 overlong_set,

  output logic                 line_start,
  output logic [5:0]           stage_valid,
  output logic [5:0]           stage_last,
  output logic [5:0]           stage_user,
  output logic [5:0]           stage_over,
  output logic [5:0][2:0]      stage_slot,
  output logic [3:0][2:0]      stage_mask,
  output logic [3:0][8:0]      stage_word,
  output logic [3:0][7:0]      presum_contone
);

  localparam logic [10:0] LINE_MAX   = 11'd1536;
  localparam logic [10:0] SHORT_LINE = 11'd16;
  localparam logic [3:0]  QUEUE_SIZE = 4'd8;

  // ==========================================================================
  // S0 input register
  // ==========================================================================
  // The stream inputs go straight to flip-flops, with only the accept gate
  // on s_tvalid, because most of their budget is spent outside the lane.
  logic        accept;
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;
  logic        input_user;

  assign accept = s_tvalid & s_tready;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
    input_data <= s_tdata;
    input_last <= s_tlast;
    input_user <= s_tuser;
  end

  // ==========================================================================
  // Column of the pixel in S0
  // ==========================================================================
  // The count stops at LINE_MAX, word 256 slot 0, so word bit 8 marks every
  // overlong column.
  logic [10:0] input_column;
  logic [8:0]  input_word;
  logic [2:0]  input_slot;
  logic        input_first;
  logic        input_over;
  logic [10:0] column_after;
  logic [10:0] column_next;

  assign input_first  = input_column == 11'd0;
  assign input_over   = input_word[8];
  assign column_after = input_column + 11'd1;

  always_comb begin
    column_next = input_column;
    if (input_valid) begin
      if (input_last)
        column_next = '0;
      else if (!input_over)
        column_next = column_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_column <= '0;
      input_word   <= '0;
      input_slot   <= '0;
    end else begin
      input_column <= column_next;
      if (input_valid && input_last) begin
        input_word <= '0;
        input_slot <= '0;
      end else if (input_valid && !input_over) begin
        if (input_slot == 3'd5) begin
          input_slot <= '0;
          input_word <= input_word + 9'd1;
        end else begin
          input_slot <= input_slot + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Line above
  // ==========================================================================
  logic [10:0] previous_length;
  logic [10:0] line_above_length;
  logic [10:0] above_length;
  logic [2:0]  input_mask;

  assign above_length = !input_first ? line_above_length :
                        input_user   ? 11'd0             :
                                       previous_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_length   <= '0;
      line_above_length <= '0;
    end else if (input_valid) begin
      if (input_first)
        line_above_length <= above_length;
      if (input_last)
        previous_length <= input_over ? LINE_MAX : column_after;
    end
  end

  // Mask bits 0, 1 and 2 enable the errors above-left, above and above-right
  assign input_mask[0] = !input_first && !input_over && input_column <= above_length;
  assign input_mask[1] = input_column < above_length;
  assign input_mask[2] = column_after < above_length;

  assign overlong_set = input_valid & input_over;

  // ==========================================================================
  // Stages S1 to S5
  // ==========================================================================
  // Word and mask serve the line-buffer reads up to Y's select stage (S3).
  // The later stages carry the overlong flag, which is word bit 8 before.
  logic [5:1]       valid_q;
  logic [5:1]       last_q;
  logic [5:1]       user_q;
  logic [5:4]       over_q;
  logic [5:1][2:0]  slot_q;
  logic [3:1][2:0]  mask_q;
  logic [3:1][8:0]  word_q;
  logic [4:1][31:0] contone_q;

  assign line_start  = input_valid & input_first;
  assign stage_valid = {valid_q, input_valid};
  assign stage_last  = {last_q, input_last};
  assign stage_user  = {user_q, input_user};
  assign stage_slot  = {slot_q, input_slot};
  assign stage_over  = {over_q, word_q[3][8], word_q[2][8], word_q[1][8], input_over};
  assign stage_mask  = {mask_q, input_mask};
  assign stage_word  = {word_q, input_word};

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= stage_valid[4:0];
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : g_select_stage
    edh_gated_register #(.WIDTH(17)) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[stage-1]),
      .d       ({stage_last[stage-1], stage_user[stage-1], stage_mask[stage-1],
                 stage_word[stage-1], stage_slot[stage-1]}),
      .q       ({last_q[stage], user_q[stage], mask_q[stage], word_q[stage], slot_q[stage]})
    );
  end

  for (genvar stage = 4; stage <= 5; stage++) begin : g_resolve_stage
    edh_gated_register #(.WIDTH(6)) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[stage-1]),
      .d       ({stage_last[stage-1], stage_user[stage-1], stage_over[stage-1], stage_slot[stage-1]}),
      .q       ({last_q[stage], user_q[stage], over_q[stage], slot_q[stage]})
    );
  end

  // Ink skew: ink n is summed in stage n+1, and stage n holds inks n-1 to 3
  edh_gated_register #(.WIDTH(32)) u_contone_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (input_valid),
    .d       (input_data),
    .q       (contone_q[1])
  );

  for (genvar stage = 2; stage <= 4; stage++) begin : g_skew
    edh_gated_register #(.WIDTH(40 - 8 * stage)) u_contone (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (valid_q[stage-1]),
      .d       (contone_q[stage-1][31:8*stage-8]),
      .q       (contone_q[stage][31:8*stage-8])
    );
    assign contone_q[stage][8*stage-9:0] = '0;
  end

  for (genvar ink = 0; ink < 4; ink++) begin : g_contone
    assign presum_contone[ink] = contone_q[ink+1][8*ink +: 8];
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================
  // The occupancy counts the pixels in S1 to S5 and in the output queue, so
  // it is computed from registers. s_tready still reflects an accept and a
  // pop of the same cycle, which select between settled compares.
  logic [3:0] occupancy;
  logic [3:0] occupancy_kept;
  logic [3:0] occupancy_next;
  logic       room_one;
  logic       room_two;
  logic       short_column;
  logic       short_after;
  logic       short_hold;
  logic       short_start;
  logic       short_next;
  logic       hold;
  logic       drained;
  logic       ready_idle;
  logic       ready_taken;
  logic       ready_next;

  // Pixels held when none leaves
  assign occupancy_kept = occupancy + {3'd0, input_valid};
  assign occupancy_next = occupancy_kept - {3'd0, pop};

  // Room for one more pixel, and for two
  assign room_one = pop ? occupancy_kept <= QUEUE_SIZE : occupancy_kept < QUEUE_SIZE;
  assign room_two = pop ? occupancy_kept <  QUEUE_SIZE : occupancy_kept < QUEUE_SIZE - 4'd1;

  // Columns below SHORT_LINE - 1 and SHORT_LINE - 2, kept beside the count
  always_ff @(posedge clk) begin
    if (rst) begin
      short_column <= 1'b1;
      short_after  <= 1'b1;
    end else begin
      short_column <= column_next < SHORT_LINE - 11'd1;
      short_after  <= column_next < SHORT_LINE - 11'd2;
    end
  end

  // After a line of fewer than SHORT_LINE columns no pixel is taken until
  // the pipeline is empty and every write of that line has gone out. The
  // hold starts with that line's last pixel in S0.
  assign drained     = stage_valid == '0 && write_busy == '0;
  assign short_start = input_valid && input_last && short_column;
  assign short_next  = input_valid ? input_last || short_after : short_column;
  assign hold        = short_hold | short_start;

  assign ready_idle  = !(hold && !drained) && room_one;
  assign ready_taken = room_two;

  always_comb begin
    if (accept)
      ready_next = ready_taken && !(s_tlast && short_next);
    else
      ready_next = ready_idle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy  <= '0;
      short_hold <= 1'b0;
      s_tready   <= 1'b0;
    end else begin
      occupancy  <= occupancy_next;
      short_hold <= hold && !drained;
      s_tready   <= ready_next;
    end
  end

endmodule
