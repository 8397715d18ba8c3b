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

  output logic [5:0]           stage_valid,
  output logic [5:0]           stage_first,
  output logic [5:0]           stage_last,
  output logic [5:0]           stage_user,
  output logic [5:0]           stage_over,
  output logic [5:0][2:0]      stage_mask,
  output logic [5:0][8:0]      stage_word,
  output logic [5:0][2:0]      stage_slot,
  output logic [3:0][7:0]      presum_contone
);

  localparam logic [10:0] LINE_MAX   = 11'd1536;
  localparam logic [10:0] SHORT_LINE = 11'd16;
  localparam logic [3:0]  QUEUE_SIZE = 4'd8;

  logic accept;

  assign accept = s_tvalid & s_tready;

  // ==========================================================================
  // Column of the next accepted pixel
  // ==========================================================================
  logic [10:0] next_column;
  logic [8:0]  next_word;
  logic [2:0]  next_slot;

  // The column count stops at LINE_MAX, which marks every overlong column
  always_ff @(posedge clk) begin
    if (rst) begin
      next_column <= '0;
      next_word   <= '0;
      next_slot   <= '0;
    end else if (accept) begin
      if (s_tlast) begin
        next_column <= '0;
        next_word   <= '0;
        next_slot   <= '0;
      end else if (next_column != LINE_MAX) begin
        next_column <= next_column + 11'd1;
        if (next_slot == 3'd5) begin
          next_slot <= '0;
          next_word <= next_word + 9'd1;
        end else begin
          next_slot <= next_slot + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // S0 input register
  // ==========================================================================
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;
  logic        input_user;
  logic [10:0] input_column;
  logic [8:0]  input_word;
  logic [2:0]  input_slot;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
    input_data   <= s_tdata;
    input_last   <= s_tlast;
    input_user   <= s_tuser;
    input_column <= next_column;
    input_word   <= next_word;
    input_slot   <= next_slot;
  end

  // ==========================================================================
  // Line above
  // ==========================================================================
  logic        input_first;
  logic        input_over;
  logic [10:0] previous_length;
  logic [10:0] line_above_length;
  logic [10:0] above_length;
  logic [2:0]  input_mask;

  assign input_first = input_column == 11'd0;
  assign input_over  = input_column == LINE_MAX;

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
        previous_length <= input_over ? LINE_MAX : input_column + 11'd1;
    end
  end

  // Mask bits 0, 1 and 2 enable the errors above-left, above and above-right
  assign input_mask[0] = !input_first && !input_over && input_column <= above_length;
  assign input_mask[1] = input_column < above_length;
  assign input_mask[2] = input_column + 11'd1 < above_length;

  assign overlong_set = input_valid & input_over;

  // ==========================================================================
  // Stages S1 to S5
  // ==========================================================================
  logic [5:1]        valid_q;
  logic [5:1]        first_q;
  logic [5:1]        last_q;
  logic [5:1]        user_q;
  logic [5:1]        over_q;
  logic [5:1][2:0]   mask_q;
  logic [5:1][8:0]   word_q;
  logic [5:1][2:0]   slot_q;
  logic [4:1][31:0]  contone_q;

  assign stage_valid  = {valid_q, input_valid};
  assign stage_first  = {first_q, input_first};
  assign stage_last   = {last_q, input_last};
  assign stage_user   = {user_q, input_user};
  assign stage_over   = {over_q, input_over};
  assign stage_mask   = {mask_q, input_mask};
  assign stage_word   = {word_q, input_word};
  assign stage_slot   = {slot_q, input_slot};

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= stage_valid[4:0];
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage
    edh_gated_register #(.WIDTH(19)) u_fields (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[stage-1]),
      .d       ({stage_first[stage-1], stage_last[stage-1], stage_user[stage-1], stage_over[stage-1],
                 stage_mask[stage-1], stage_word[stage-1], stage_slot[stage-1]}),
      .q       ({first_q[stage], last_q[stage], user_q[stage], over_q[stage],
                 mask_q[stage], word_q[stage], slot_q[stage]})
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
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;
  logic       short_hold;
  logic       short_hold_next;
  logic       drained;

  // Pixels in S0 to S5 and in the output queue
  assign occupancy_next = occupancy + {3'd0, accept} - {3'd0, pop};

  // After a line of fewer than SHORT_LINE columns no pixel is taken until
  // the pipeline is empty and every write of that line has gone out.
  assign drained = stage_valid == '0 && write_busy == '0;

  assign short_hold_next = short_hold ? !drained :
                           accept && s_tlast && next_column < SHORT_LINE - 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy  <= '0;
      short_hold <= 1'b0;
      s_tready   <= 1'b0;
    end else begin
      occupancy  <= occupancy_next;
      short_hold <= short_hold_next;
      s_tready   <= occupancy_next < QUEUE_SIZE && !short_hold_next;
    end
  end

endmodule
