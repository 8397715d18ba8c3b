// ============================================================================
// edh_outq.sv : level deskew, output register and output queue
// ============================================================================

module edh_outq (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       y_valid,
  input  logic       y_last,
  input  logic       y_user,
  input  logic [1:0] k_level,
  input  logic [1:0] c_level,
  input  logic [1:0] m_level,
  input  logic [1:0] y_level,

  output logic       m_tvalid,
  input  logic       m_tready,
  output logic [7:0] m_tdata,
  output logic       m_tlast,
  output logic       m_tuser,
  output logic       pop
);

  // The output register and the FIFO hold eight pixels together
  localparam int         DEPTH     = 7;
  localparam logic [2:0] LAST_SLOT = 3'(DEPTH - 1);

  // ==========================================================================
  // Deskew
  // ==========================================================================
  logic [1:0] k_level_s4;
  logic [1:0] k_level_s5;
  logic [1:0] c_level_s5;

  // The pipeline never stalls, so these follow their pixel without an enable
  always_ff @(posedge clk) begin
    k_level_s4 <= k_level;
    k_level_s5 <= k_level_s4;
    c_level_s5 <= c_level;
  end

  // Entry: last, user, then the levels of K, C, M and Y
  logic [9:0] entry;

  assign entry = {y_last, y_user, k_level_s5, c_level_s5, m_level, y_level};

  // ==========================================================================
  // FIFO
  // ==========================================================================
  logic [DEPTH-1:0][9:0] fifo;
  logic [2:0]            fifo_head;
  logic [2:0]            fifo_tail;
  logic [2:0]            fifo_count;
  logic                  fifo_empty;
  logic                  load;
  logic                  fifo_pop;
  logic                  fifo_push;

  assign pop        = m_tvalid & m_tready;
  assign load       = !m_tvalid || m_tready;
  assign fifo_empty = fifo_count == 3'd0;
  assign fifo_pop   = load && !fifo_empty;
  assign fifo_push  = y_valid && !(load && fifo_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop)
        fifo_head <= fifo_head == LAST_SLOT ? 3'd0 : fifo_head + 3'd1;
      if (fifo_push)
        fifo_tail <= fifo_tail == LAST_SLOT ? 3'd0 : fifo_tail + 3'd1;
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
    edh_gated_register #(.WIDTH(10)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (fifo_push && fifo_tail == 3'(slot)),
      .d       (entry),
      .q       (fifo[slot])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // An empty queue passes the pixel leaving S5 straight to the output
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tvalid <= 1'b0;
      m_tlast  <= 1'b0;
      m_tuser  <= 1'b0;
      m_tdata  <= '0;
    end else if (load) begin
      if (!fifo_empty) begin
        m_tvalid                    <= 1'b1;
        {m_tlast, m_tuser, m_tdata} <= fifo[fifo_head];
      end else if (y_valid) begin
        m_tvalid                    <= 1'b1;
        {m_tlast, m_tuser, m_tdata} <= entry;
      end else begin
        m_tvalid <= 1'b0;
      end
    end
  end

endmodule
