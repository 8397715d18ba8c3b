// ============================================================================
// edh_lane.sv : one halftoning lane
// ============================================================================

module edh_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  input  logic        s_tlast,
  input  logic        s_tuser,

  output logic        m_tvalid,
  input  logic        m_tready,
  output logic [7:0]  m_tdata,
  output logic        m_tlast,
  output logic        m_tuser,

  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ==========================================================================
  // Control and stages
  // ==========================================================================
  logic            pop;
  logic [3:0]      write_busy;
  logic            overlong_set;
  logic            line_start;
  logic [5:0]      stage_valid;
  logic [5:0]      stage_last;
  logic [5:0]      stage_user;
  logic [5:0]      stage_over;
  logic [5:0][2:0] stage_slot;
  logic [3:0][2:0] stage_mask;
  logic [3:0][8:0] stage_word;
  logic [3:0][7:0] presum_contone;

  edh_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .s_tvalid       (s_tvalid),
    .s_tready       (s_tready),
    .s_tdata        (s_tdata),
    .s_tlast        (s_tlast),
    .s_tuser        (s_tuser),
    .pop            (pop),
    .write_busy     (write_busy),
    .overlong_set   (overlong_set),
    .line_start     (line_start),
    .stage_valid    (stage_valid),
    .stage_last     (stage_last),
    .stage_user     (stage_user),
    .stage_over     (stage_over),
    .stage_slot     (stage_slot),
    .stage_mask     (stage_mask),
    .stage_word     (stage_word),
    .presum_contone (presum_contone)
  );

  // ==========================================================================
  // Tables
  // ==========================================================================
  logic [3:0]             volume_write;
  logic                   limit_write;
  logic [31:0]            write_data;
  logic [3:0][15:0][23:0] thresholds;
  logic [3:0][23:0]       volumes;
  logic [9:0]             ink_limit;

  edh_tables u_tables (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .overlong_set  (overlong_set),
    .volume_write  (volume_write),
    .limit_write   (limit_write),
    .write_data    (write_data),
    .thresholds    (thresholds),
    .volumes       (volumes),
    .ink_limit     (ink_limit)
  );

  // Volumes and limit of the next cycle
  logic [3:0][23:0] volumes_next;
  logic [9:0]       ink_limit_next;

  edh_table_forward u_forward (
    .volume_write   (volume_write),
    .limit_write    (limit_write),
    .write_data     (write_data),
    .volumes        (volumes),
    .ink_limit      (ink_limit),
    .volumes_next   (volumes_next),
    .ink_limit_next (ink_limit_next)
  );

  // ==========================================================================
  // Inks
  // ==========================================================================
  // Ink n selects its errors above in stage n, sums in stage n+1 and
  // resolves in stage n+2. Its candidates are formed in stage n+1, beside
  // the resolve of the previous ink. Every ink reads word 0 of the line
  // above while the first pixel of a line is in S0.
  logic [3:0][1:0] level;
  logic [3:0][1:0] level_next;
  logic [3:0][9:0] error;
  logic [3:0][9:0] coverage;

  for (genvar ink = 0; ink < 4; ink++) begin : g_ink
    localparam int ROWS = ink == 0 ? 1 : ink == 1 ? 8 : 16;

    logic signed [9:0]  above_previous;
    logic signed [9:0]  above_current;
    logic signed [9:0]  above_next;
    logic signed [10:0] sum;
    logic [3:1][10:0]   sum_less_volume;
    logic [1:0]         previous_level;
    logic [9:0]         previous_coverage;
    logic [23:0]        previous_volumes_next;

    if (ink == 0) begin : g_first
      assign previous_level        = '0;
      assign previous_coverage     = '0;
      assign previous_volumes_next = '0;
    end else begin : g_later
      assign previous_level        = level[ink-1];
      assign previous_coverage     = coverage[ink-1];
      assign previous_volumes_next = volumes_next[ink-1];
    end

    // A line end between S0 and the select stage, and word 0 at resolve
    logic ahead_last;
    logic resolve_first_word;

    always_comb begin
      ahead_last = 1'b0;
      for (int stage = 1; stage < ink; stage++)
        ahead_last |= stage_valid[stage] & stage_last[stage];
    end

    if (ink < 2) begin : g_stored
      assign resolve_first_word = stage_word[ink+2] == 9'd0;
    end else begin : g_not_stored
      assign resolve_first_word = 1'b0;
    end

    edh_linebuf #(.INK(ink)) u_linebuf (
      .clk                (clk),
      .rst                (rst_q),
      .scan_en            (scan_en),
      .start_valid        (line_start),
      .start_last         (stage_last[0]),
      .ahead_last         (ahead_last),
      .select_valid       (stage_valid[ink]),
      .select_last        (stage_last[ink]),
      .select_word        (stage_word[ink]),
      .select_slot        (stage_slot[ink]),
      .select_mask        (stage_mask[ink]),
      .above_previous     (above_previous),
      .above_current      (above_current),
      .above_next         (above_next),
      .resolve_valid      (stage_valid[ink+2]),
      .resolve_last       (stage_last[ink+2]),
      .resolve_over       (stage_over[ink+2]),
      .resolve_first_word (resolve_first_word),
      .resolve_slot       (stage_slot[ink+2]),
      .error              (error[ink]),
      .busy               (write_busy[ink])
    );

    edh_presum u_presum (
      .clk             (clk),
      .scan_en         (scan_en),
      .valid           (stage_valid[ink+1]),
      .contone         (presum_contone[ink]),
      .above_previous  (above_previous),
      .above_current   (above_current),
      .above_next      (above_next),
      .volumes_next    (volumes_next[ink]),
      .sum             (sum),
      .sum_less_volume (sum_less_volume)
    );

    edh_resolve #(.ROWS(ROWS)) u_resolve (
      .clk                   (clk),
      .rst                   (rst_q),
      .scan_en               (scan_en),
      .prepare_valid         (stage_valid[ink+1]),
      .previous_coverage     (previous_coverage),
      .previous_volumes_next (previous_volumes_next),
      .volumes_next          (volumes_next[ink]),
      .ink_limit_next        (ink_limit_next),
      .valid                 (stage_valid[ink+2]),
      .last                  (stage_last[ink+2]),
      .sum                   (sum),
      .sum_less_volume       (sum_less_volume),
      .previous_level        (previous_level),
      .thresholds            (thresholds[ink]),
      .level                 (level[ink]),
      .level_next            (level_next[ink]),
      .error                 (error[ink]),
      .coverage              (coverage[ink])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  edh_outq u_outq (
    .clk      (clk),
    .rst      (rst_q),
    .scan_en  (scan_en),
    .y_valid  (stage_valid[5]),
    .y_last   (stage_last[5]),
    .y_user   (stage_user[5]),
    .k_level  (level[0]),
    .c_level  (level[1]),
    .m_level  (level[2]),
    .y_level  (level_next[3]),
    .m_tvalid (m_tvalid),
    .m_tready (m_tready),
    .m_tdata  (m_tdata),
    .m_tlast  (m_tlast),
    .m_tuser  (m_tuser),
    .pop      (pop)
  );

endmodule
