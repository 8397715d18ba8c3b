// ============================================================================
// edh_late_change_tb.sv : directed late-change cases on one lane
// ============================================================================

module edh_late_change_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PIXEL        = 0;
  localparam int IDLE_WRITE   = 1;
  localparam int STREAM_WRITE = 2;
  localparam int READ         = 3;
  localparam int RESET        = 4;
  localparam int END          = 15;

  // A stream write is presented this many cycles after its pixel is
  // accepted, so that Y of that pixel is the first to use it
  localparam int STREAM_WRITE_DELAY = 4;

  `include "edh_lane_harness.svh"

  // ==========================================================================
  // Cases
  // ==========================================================================
  typedef struct {
    int          kind;
    logic [7:0]  first;
    logic [31:0] data;
    logic [7:0]  code;
  } entry_t;

  entry_t entries [$];

  task automatic load(input string path);
    int          file;
    string       text;
    int          kind;
    logic [7:0]  first;
    logic [31:0] data;
    logic [7:0]  code;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text[0] == "/")
        continue;
      if ($sscanf(text, "%h %h %h %h", kind, first, data, code) != 4) begin
        $display("unreadable case line: %s", text);
        $display("BENCH FAIL");
        $finish;
      end
      entries.push_back('{kind, first, data, code});
      if (kind == END)
        break;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  entry_t      expected [$];
  string       path;
  int          cycle;
  int          index;
  int          wait_cycles;
  int          write_cycle;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  int          read_cycle;
  logic [31:0] read_expected;
  bit          write_armed;
  bit          offering;
  bit          accepted;
  int          pixels;
  int          stream_writes;

  initial begin
    entry_t entry;

    m_tready    = 1'b1;
    cycle_limit = 200_000;
    if (!$value$plusargs("cases=%s", path))
      path = "build/eco/late_change/cases.hex";
    load(path);

    index       = 0;
    wait_cycles = 8;
    write_cycle = -1;
    read_cycle  = -1;
    write_armed = 1'b0;
    offering    = 1'b0;
    accepted    = 1'b0;

    for (cycle = 0; ; cycle++) begin
      @(negedge clk);

      `CHECK(lane == reference, $sformatf("cycle %0d lane %h, reference %h", cycle, lane, reference))

      // Drop codes against the model
      if (lane.m_tvalid && m_tready) begin
        if (expected.size() == 0) begin
          `CHECK(1'b0, $sformatf("cycle %0d unexpected output", cycle))
        end else begin
          entry = expected.pop_front();
          `CHECK(lane.m_tdata == entry.code && lane.m_tlast == entry.first[0] && lane.m_tuser == entry.first[1],
                 $sformatf("cycle %0d codes %b, model %b (pixel %h)", cycle, lane.m_tdata, entry.code, entry.data))
        end
      end

      // Read data two cycles after the address
      if (cycle == read_cycle)
        `CHECK(lane.cfg_rdata == read_expected,
               $sformatf("cycle %0d LATE_CHANGE read %h, model %h", cycle, lane.cfg_rdata, read_expected))

      // Default port values
      cfg_we = 1'b0;
      rst    = wait_cycles > 0 && rst;

      // The pixel offered in the cycle before
      if (accepted) begin
        offering = 1'b0;
        expected.push_back(entries[index]);
        pixels++;
        if (write_armed) begin
          write_cycle = cycle - 1 + STREAM_WRITE_DELAY;
          write_armed = 1'b0;
        end
        index++;
      end

      if (cycle == write_cycle) begin
        cfg_we    = 1'b1;
        cfg_addr  = write_address;
        cfg_wdata = write_data;
        stream_writes++;
      end

      // A stream write is armed together with the offer of its pixel, so the
      // stream keeps its rate
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (!offering && !write_armed) begin
        entry = entries[index];
        if (entry.kind == STREAM_WRITE && cycle > write_cycle) begin
          write_armed   = 1'b1;
          write_address = entry.first;
          write_data    = entry.data;
          index++;
          entry = entries[index];
          `CHECK(entry.kind == PIXEL, "a stream write is not followed by a pixel")
        end
        case (entry.kind)
          PIXEL: begin
            offering = 1'b1;
            s_tdata  = entry.data;
            s_tlast  = entry.first[0];
            s_tuser  = entry.first[1];
          end
          STREAM_WRITE: begin
            // Held until the stream write before it has gone out
          end
          END: begin
            if (expected.size() == 0 && cycle > write_cycle)
              break;
          end
          default: begin
            // Idle accesses wait for the pipeline to drain
            if (expected.size() == 0 && cycle > write_cycle + 2 && lane.s_tready) begin
              if (entry.kind == IDLE_WRITE) begin
                cfg_we      = 1'b1;
                cfg_addr    = entry.first;
                cfg_wdata   = entry.data;
                wait_cycles = 2;
              end else if (entry.kind == READ) begin
                cfg_addr      = entry.first;
                read_cycle    = cycle + 2;
                read_expected = entry.data;
                wait_cycles   = 3;
              end else if (entry.kind == RESET) begin
                rst         = 1'b1;
                wait_cycles = 4;
              end else begin
                `CHECK(1'b0, $sformatf("case kind %0d unknown", entry.kind))
              end
              index++;
            end
          end
        endcase
      end

      s_tvalid = offering;
      accepted = offering && lane.s_tready;
    end

    `CHECK(expected.size() == 0, $sformatf("%0d pixels never handed over", expected.size()))
    `CHECK(stream_writes > 0, "no write in mid-stream")
    $display("%0d pixels, %0d writes in mid-stream, %0d cycles", pixels, stream_writes, edges);
    finish_bench();
  end

endmodule
