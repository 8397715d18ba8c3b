Late change (low-bleed yellow cap): the ECO revision of rtl/, ref/, model/, tb/ and tests/.
Generated with:  diff -ruN base patched > eco/late_change.patch
where base holds rtl/ ref/ model/ tb/ tests/ of the base revision and patched the same
folders with the change. make eco-src applies it with patch -p1 to a copy in build/eco/src.

diff -ruN base/model/edh_model.py patched/model/edh_model.py
--- base/model/edh_model.py	2026-12-25 21:12:06.080792432 +0000
+++ patched/model/edh_model.py	2026-12-25 21:12:06.097024419 +0000
@@ -112,6 +112,8 @@
             self.ink_limit = data & 0x3FF
             return True
         if offset == OFFSET_LATE_CHANGE:
+            self.late_enable = bool(data & 1)
+            self.late_level = (data >> 4) & 0xF
             return True
         if offset == OFFSET_STATUS:
             if data & 1:
@@ -132,7 +134,7 @@
         if offset == OFFSET_INK_LIMIT:
             return True, self.ink_limit
         if offset == OFFSET_LATE_CHANGE:
-            return True, 0
+            return True, int(self.late_enable) | self.late_level << 4
         if offset == OFFSET_STATUS:
             return True, int(self.overlong)
         return False, 0
diff -ruN base/ref/edh_lane_ref.sv patched/ref/edh_lane_ref.sv
--- base/ref/edh_lane_ref.sv	2026-12-25 21:12:06.080547813 +0000
+++ patched/ref/edh_lane_ref.sv	2026-12-25 21:12:06.097304354 +0000
@@ -83,6 +83,8 @@
   logic [3:0][15:0][23:0] thresholds;
   logic [3:0][23:0]       volumes;
   logic [9:0]             ink_limit;
+  logic                   late_enable;
+  logic [3:0]             late_level;
 
   edh_tables u_tables (
     .clk           (clk),
@@ -98,7 +100,9 @@
     .write_data    (),
     .thresholds    (thresholds),
     .volumes       (volumes),
-    .ink_limit     (ink_limit)
+    .ink_limit     (ink_limit),
+    .late_enable   (late_enable),
+    .late_level    (late_level)
   );
 
   // ==========================================================================
@@ -121,6 +125,17 @@
     logic [1:0]         previous_level;
     logic [9:0]         previous_coverage;
     logic [23:0]        previous_volumes;
+    logic               ink_late_enable;
+    logic [3:0]         ink_late_level;
+
+    // The late change caps Y alone
+    if (ink == 3) begin : g_late
+      assign ink_late_enable = late_enable;
+      assign ink_late_level  = late_level;
+    end else begin : g_no_late
+      assign ink_late_enable = 1'b0;
+      assign ink_late_level  = '0;
+    end
 
     if (ink == 0) begin : g_first
       assign previous_level    = '0;
@@ -194,6 +209,8 @@
       .volumes           (volumes[ink]),
       .ink_limit         (ink_limit),
       .thresholds        (thresholds[ink]),
+      .late_enable       (ink_late_enable),
+      .late_level        (ink_late_level),
       .level             (level[ink]),
       .level_next        (level_next[ink]),
       .error             (error[ink]),
diff -ruN base/ref/edh_resolve_ref.sv patched/ref/edh_resolve_ref.sv
--- base/ref/edh_resolve_ref.sv	2026-12-25 21:12:06.080687846 +0000
+++ patched/ref/edh_resolve_ref.sv	2026-12-25 21:12:06.097552068 +0000
@@ -18,6 +18,8 @@
   input  logic [23:0]            volumes,
   input  logic [9:0]             ink_limit,
   input  logic [15:0][23:0]      thresholds,
+  input  logic                   late_enable,
+  input  logic [3:0]             late_level,
 
   output logic [1:0]             level,
   output logic [1:0]             level_next,
@@ -66,6 +68,8 @@
       if (value >= $signed({4'd0, threshold_row[8*k +: 8]}))
         reached = reached + 2'd1;
     end
+    if (late_enable && row > late_level && reached == 2'd3)
+      reached = 2'd2;
   end
 
   for (genvar l = 1; l <= 3; l++) begin : g_allowed
diff -ruN base/rtl/edh_lane.sv patched/rtl/edh_lane.sv
--- base/rtl/edh_lane.sv	2026-12-25 21:12:06.079772299 +0000
+++ patched/rtl/edh_lane.sv	2026-12-25 21:12:06.097800744 +0000
@@ -86,6 +86,8 @@
   logic [3:0][15:0][23:0] thresholds;
   logic [3:0][23:0]       volumes;
   logic [9:0]             ink_limit;
+  logic                   late_enable;
+  logic [3:0]             late_level;
 
   edh_tables u_tables (
     .clk           (clk),
@@ -101,7 +103,9 @@
     .write_data    (write_data),
     .thresholds    (thresholds),
     .volumes       (volumes),
-    .ink_limit     (ink_limit)
+    .ink_limit     (ink_limit),
+    .late_enable   (late_enable),
+    .late_level    (late_level)
   );
 
   // Volumes and limit of the next cycle
@@ -141,6 +145,17 @@
     logic [1:0]         previous_level;
     logic [9:0]         previous_coverage;
     logic [23:0]        previous_volumes_next;
+    logic               ink_late_enable;
+    logic [3:0]         ink_late_level;
+
+    // The late change caps Y alone
+    if (ink == 3) begin : g_late
+      assign ink_late_enable = late_enable;
+      assign ink_late_level  = late_level;
+    end else begin : g_no_late
+      assign ink_late_enable = 1'b0;
+      assign ink_late_level  = '0;
+    end
 
     if (ink == 0) begin : g_first
       assign previous_level        = '0;
@@ -220,6 +235,8 @@
       .sum_less_volume       (sum_less_volume),
       .previous_level        (previous_level),
       .thresholds            (thresholds[ink]),
+      .late_enable           (ink_late_enable),
+      .late_level            (ink_late_level),
       .level                 (level[ink]),
       .level_next            (level_next[ink]),
       .error                 (error[ink]),
diff -ruN base/rtl/edh_resolve.sv patched/rtl/edh_resolve.sv
--- base/rtl/edh_resolve.sv	2026-12-25 21:12:06.080140249 +0000
+++ patched/rtl/edh_resolve.sv	2026-12-25 21:12:06.098034142 +0000
@@ -21,6 +21,8 @@
   input  logic [3:1][10:0]   sum_less_volume,
   input  logic [1:0]         previous_level,
   input  logic [15:0][23:0]  thresholds,
+  input  logic               late_enable,
+  input  logic [3:0]         late_level,
 
   output logic [1:0]         level,
   output logic [1:0]         level_next,
@@ -77,8 +79,10 @@
   // compare and each error is then one carry-save step and one adder.
   logic signed [9:0] loop_error;
   logic              new_line;
+  logic [3:0]        row;
   logic [23:0]       threshold_row;
   logic [3:1]        allowed;
+  logic              late_cap;
   logic [3:1]        hit;
   logic [3:1]        reached;
   logic [3:0]        chosen;
@@ -89,7 +93,12 @@
   // Row and cap of the previous ink's level
   assign coverage      = candidate_coverage[previous_level];
   assign allowed       = candidate_allowed[previous_level];
-  assign threshold_row = thresholds[candidate_row[previous_level]];
+  assign row           = candidate_row[previous_level];
+  assign threshold_row = thresholds[row];
+
+  // Late change: no large drop above the level's row. The compare starts at
+  // registers and meets the level choice beside the ink-limit allowances.
+  assign late_cap = late_enable && row > late_level;
 
   // Threshold compares
   always_comb begin
@@ -107,7 +116,7 @@
   assign reached[3] = &hit;
 
   // Level choice, one-hot
-  assign chosen[3] = reached[3] & allowed[3];
+  assign chosen[3] = reached[3] & allowed[3] & ~late_cap;
   assign chosen[2] = reached[2] & allowed[2] & ~chosen[3];
   assign chosen[1] = reached[1] & allowed[1] & ~chosen[3] & ~chosen[2];
   assign chosen[0] = ~(chosen[3] | chosen[2] | chosen[1]);
diff -ruN base/rtl/edh_tables.sv patched/rtl/edh_tables.sv
--- base/rtl/edh_tables.sv	2026-12-25 21:12:06.080375911 +0000
+++ patched/rtl/edh_tables.sv	2026-12-25 21:12:06.098250498 +0000
@@ -20,7 +20,9 @@
 
   output logic [3:0][15:0][23:0] thresholds,
   output logic [3:0][23:0]      volumes,
-  output logic [9:0]            ink_limit
+  output logic [9:0]            ink_limit,
+  output logic                  late_enable,
+  output logic [3:0]            late_level
 );
 
   // ==========================================================================
@@ -32,6 +34,7 @@
   localparam logic [7:0] ADDR_THRESH_Y = 8'h20;
   localparam logic [7:0] ADDR_VOLUME   = 8'h30;
   localparam logic [7:0] ADDR_LIMIT    = 8'h34;
+  localparam logic [7:0] ADDR_LATE     = 8'h35;
   localparam logic [7:0] ADDR_STATUS   = 8'h36;
 
   localparam logic [23:0] THRESH_RESET = {8'd213, 8'd128, 8'd43};
@@ -70,6 +73,7 @@
   logic        hit_y;
   logic        hit_volume;
   logic        hit_limit;
+  logic        hit_late;
   logic        hit_status;
   logic [15:0] row_hit;
 
@@ -79,6 +83,7 @@
   assign hit_y      = cfg_addr_q[7:4] == ADDR_THRESH_Y[7:4];
   assign hit_volume = cfg_addr_q[7:2] == ADDR_VOLUME[7:2];
   assign hit_limit  = cfg_addr_q == ADDR_LIMIT;
+  assign hit_late   = cfg_addr_q == ADDR_LATE;
   assign hit_status = cfg_addr_q == ADDR_STATUS;
 
   always_comb begin
@@ -159,6 +164,21 @@
   );
 
   // ==========================================================================
+  // Late change
+  // ==========================================================================
+  // Five flip-flops on the ungated clock with a load enable, so the change
+  // needs no new clock gate.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_enable <= 1'b0;
+      late_level  <= '0;
+    end else if (cfg_we_q && hit_late) begin
+      late_enable <= cfg_wdata_q[0];
+      late_level  <= cfg_wdata_q[7:4];
+    end
+  end
+
+  // ==========================================================================
   // Status
   // ==========================================================================
   logic overlong;
@@ -191,6 +211,8 @@
     end
     read_data[23:0] |= {24{hit_k}} & thresholds[0][0];
     read_data[9:0]  |= {10{hit_limit}} & ink_limit;
+    read_data[7:4]  |= {4{hit_late}} & late_level;
+    read_data[0]    |= hit_late & late_enable;
     read_data[0]    |= hit_status & overlong;
   end
 
diff -ruN base/tb/edh_tb_pkg.sv patched/tb/edh_tb_pkg.sv
--- base/tb/edh_tb_pkg.sv	2026-12-25 21:12:06.081201008 +0000
+++ patched/tb/edh_tb_pkg.sv	2026-12-25 21:13:14.845183869 +0000
@@ -71,6 +71,8 @@
     logic [7:0] threshold [INKS][MAX_ROWS][3];
     int         volume    [INKS][4];
     int         ink_limit;
+    bit         late_enable;
+    int         late_level;
 
     function new();
       reset();
@@ -81,6 +83,8 @@
       copy.threshold = threshold;
       copy.volume    = volume;
       copy.ink_limit = ink_limit;
+      copy.late_enable = late_enable;
+      copy.late_level  = late_level;
     endfunction
 
     function void reset();
@@ -95,7 +99,9 @@
         volume[ink][2] = RESET_VOLUME[15:8];
         volume[ink][3] = RESET_VOLUME[23:16];
       end
-      ink_limit = RESET_INK_LIMIT;
+      ink_limit   = RESET_INK_LIMIT;
+      late_enable = 1'b0;
+      late_level  = 0;
     endfunction
 
     // Threshold offsets hold one row each; returns -1 for other offsets
@@ -123,6 +129,9 @@
         volume[offset - OFFSET_VOLUME][3] = data[23:16];
       end else if (offset == OFFSET_INK_LIMIT) begin
         ink_limit = data[9:0];
+      end else if (offset == OFFSET_LATE_CHANGE) begin
+        late_enable = data[0];
+        late_level  = int'(data[7:4]);
       end
     endfunction
 
@@ -143,6 +152,8 @@
       end
       if (offset == OFFSET_INK_LIMIT)
         return 32'(ink_limit);
+      if (offset == OFFSET_LATE_CHANGE)
+        return {24'h0, 4'(late_level), 3'b000, late_enable};
       return 0;
     endfunction
   endclass
@@ -151,6 +162,12 @@
   // Lane model
   // ==========================================================================
 
+  // Yellow pixels that reach all three thresholds, counted by the late-change
+  // level and by their row against it (one below, at, one above), and those
+  // above the level's row while the enable is clear
+  int late_boundary [MAX_ROWS][3];
+  int late_cleared;
+
   // One SRAM word of the line buffer, as the line buffer writes it
   typedef struct packed {
     logic [1:0]  ink;
@@ -318,6 +335,16 @@
           if (value >= int'(ink_tables.threshold[ink][row][t]))
             reached++;
 
+        // Late change: no large Y drop above the level's row
+        if (ink == INKS - 1 && reached == 3) begin
+          if (ink_tables.late_enable && row >= ink_tables.late_level - 1 && row <= ink_tables.late_level + 1)
+            late_boundary[ink_tables.late_level][row - ink_tables.late_level + 1]++;
+          if (!ink_tables.late_enable && row > ink_tables.late_level)
+            late_cleared++;
+        end
+        if (ink == INKS - 1 && ink_tables.late_enable && row > ink_tables.late_level && reached == 3)
+          reached = 2;
+
         level = reached;
         while (level > 0 && coverage + ink_tables.volume[ink][level] > ink_tables.ink_limit)
           level--;
diff -ruN base/tb/grapnel_edh_tb.sv patched/tb/grapnel_edh_tb.sv
--- base/tb/grapnel_edh_tb.sv	2026-12-25 21:12:06.081266811 +0000
+++ patched/tb/grapnel_edh_tb.sv	2026-12-25 21:13:14.845625416 +0000
@@ -1230,8 +1230,9 @@
           reg_read(random.range(0, LANES - 1), offset, 0);
         end
         default: begin
-          // Enabled at a low level, which would cap Y where the late change is built
-          reg_write_in_stream(OFFSET_LATE_CHANGE, 32'h0000_0001 | 32'(random.range(0, 3) << 4));
+          // Mostly enabled, at a level that caps many rows or few
+          reg_write_in_stream(OFFSET_LATE_CHANGE, 32'(random.chance(75)) | 32'(random.range(0, 15) << 4)
+                                                  | (random.next() & 32'hFFFF_FF0E));
           reg_read(random.range(0, LANES - 1), OFFSET_LATE_CHANGE, 0);
         end
       endcase
@@ -1244,6 +1245,101 @@
   endtask
 
   // ==========================================================================
+  // Test: late change at the level's row
+  // ==========================================================================
+
+  // K, C and M fire no drop or the drop whose volume equals their contone
+  // value, so they carry no error and Y's coverage is the sum of the volumes
+  // chosen. Y always reaches all three thresholds. For each level the
+  // coverage base is the last value of the row below, so M's volumes 1, 32
+  // and 33 step to the first and last values of the level's row and to the
+  // row above.
+  task automatic test_late_change();
+    int             offsets [4];
+    int             base;
+    int             k_volume;
+    int             c_volume;
+    int             pixels [$];
+    int             first;
+    int             place;
+    logic [31:0]    setting;
+    beat_t          beat;
+    edh_lane_queues queue;
+    string          places [3];
+    int             places_met [3];
+
+    offsets = '{0, 1, 32, 33};
+    places  = '{"one below", "at", "one above"};
+    set_flow(100, 1'b1);
+
+    // K and C fire from a value of 1, M at 1, 32 and 33
+    reg_write(OFFSET_THRESH_K, 32'h0003_0201);
+    for (int row = 0; row < threshold_rows(1); row++)
+      reg_write(8'(OFFSET_THRESH_C + row), 32'h0003_0201);
+    for (int row = 0; row < threshold_rows(2); row++)
+      reg_write(8'(OFFSET_THRESH_M + row), 32'h0021_2001);
+    reg_write(OFFSET_VOLUME + 2, 32'h0021_2001);
+
+    // Levels 0 to 15 enabled, then levels 0 and 7 with the enable clear and
+    // the unused bits set
+    for (int step = 0; step < MAX_ROWS + 2; step++) begin
+      if (step < MAX_ROWS)
+        setting = 32'h0000_0001 | 32'(step << 4);
+      else
+        setting = 32'hFFFF_FF0E | 32'((step - MAX_ROWS) * 7 << 4);
+      base     = (step < MAX_ROWS && step > 0) ? 32 * step - 1 : 31;
+      k_volume = (base > 255) ? 255 : base;
+      c_volume = base - k_volume;
+
+      wait_idle(2000);
+      reg_write(OFFSET_VOLUME, 32'(k_volume << 16) | 32'h0000_0201);
+      reg_write(OFFSET_VOLUME + 1, 32'((c_volume > 0 ? c_volume : 3) << 16) | 32'h0000_0201);
+      reg_write(OFFSET_LATE_CHANGE, setting);
+      reg_read(random.range(0, LANES - 1), OFFSET_LATE_CHANGE);
+
+      // K alone, K and C, and neither, each with every M volume
+      pixels.delete();
+      foreach (offsets[index]) begin
+        pixels.push_back(pack_pixel(0, 0, offsets[index], 255));
+        pixels.push_back(pack_pixel(k_volume, 0, offsets[index], 255));
+        if (c_volume > 0)
+          pixels.push_back(pack_pixel(k_volume, c_volume, offsets[index], 255));
+      end
+
+      // Each lane takes them in another order, on a new page
+      for (int lane = 0; lane < LANES; lane++) begin
+        queue = queues[lane];
+        first = (lane * 5) % pixels.size();
+        for (int index = 0; index < pixels.size(); index++) begin
+          beat.data = pixels[(first + index) % pixels.size()];
+          beat.last = (index == pixels.size() - 1);
+          beat.user = (index == 0);
+          beat.gap  = 0;
+          queue.stimulus.push_back(beat);
+        end
+      end
+    end
+    wait_idle(2000);
+
+    // The boundary cases must have been met
+    places_met = '{0, 0, 0};
+    for (int level = 0; level < MAX_ROWS; level++)
+      for (place = 0; place < 3; place++)
+        places_met[place] += late_boundary[level][place];
+    $display("late change: yellow pixels reaching all thresholds, %0d one below the level's row, %0d at it, %0d one above",
+             places_met[0], places_met[1], places_met[2]);
+    $display("late change: %0d above the level's row with the enable clear", late_cleared);
+    for (int level = 0; level < MAX_ROWS; level++)
+      for (place = 0; place < 3; place++)
+        if (late_boundary[level][place] == 0 && !(level == 0 && place == 0)
+            && !(level == MAX_ROWS - 1 && place == 2))
+          fail($sformatf("late change at level %0d: no yellow pixel reaching all thresholds %s the level's row",
+                         level, places[place]));
+    if (late_cleared == 0)
+      fail("late change cleared: no yellow pixel reaching all thresholds above the level's row");
+  endtask
+
+  // ==========================================================================
   // Test: register map
   // ==========================================================================
 
@@ -1277,10 +1373,13 @@
     end
     read_map(0);
 
-    // Reserved late-change register
+    // Late-change register: both fields, and the bits around them
     reg_write(OFFSET_LATE_CHANGE, 32'hFFFF_FFFF);
     for (int lane = 0; lane < LANES; lane++)
       reg_read(lane, OFFSET_LATE_CHANGE);
+    reg_write(OFFSET_LATE_CHANGE, 32'hA5A5_A55A);
+    for (int lane = 0; lane < LANES; lane++)
+      reg_read(lane, OFFSET_LATE_CHANGE);
 
     // Sticky overlong bit
     set_flow(100, 1'b0);
@@ -1404,6 +1503,7 @@
     reg_write(OFFSET_VOLUME + 2, 32'h0090_5020);
     reg_write(OFFSET_THRESH_M + 3, 32'h0070_5030);
     reg_write(SPARE_ROW_CORE, 32'h0012_3456);
+    reg_write(OFFSET_LATE_CHANGE, 32'h0000_0031);
     resume_traffic();
     repeat (random.range(200, 400))
       @(posedge core_clk);
@@ -1414,15 +1514,18 @@
     pause_traffic();
     read_map(0);
     check_status_all();
+    reg_write(OFFSET_LATE_CHANGE, 32'h0000_00A1);
     resume_traffic();
 
-    // Register reset alone, with the streams running
+    // Register reset alone, with the streams running; the late-change
+    // register keeps its value like the tables
     repeat (random.range(50, 150))
       @(posedge core_clk);
     @(negedge reg_clk);
     #(random.range(1, 9));
     reg_reset_pulse();
     reg_read(random.range(0, LANES - 1), OFFSET_THRESH_C, 0);
+    reg_read(random.range(0, LANES - 1), OFFSET_LATE_CHANGE, 0);
 
     // A reset before each reg_clk edge of an access
     measure_access();
@@ -1560,15 +1663,16 @@
     $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
     start_up();
     case (test_name)
-      "workload":  test_workload();
-      "vectors":   test_vectors();
-      "random":    test_random();
-      "registers": test_registers();
-      "tables":    test_tables();
-      "resets":    test_resets();
-      "overlong":  test_overlong();
-      "residues":  test_residues();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":    test_workload();
+      "vectors":     test_vectors();
+      "random":      test_random();
+      "registers":   test_registers();
+      "tables":      test_tables();
+      "late_change": test_late_change();
+      "resets":      test_resets();
+      "overlong":    test_overlong();
+      "residues":    test_residues();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(20000);
     wait_line_words();
diff -ruN base/tests/lane_compare/edh_lane_bench_tb.sv patched/tests/lane_compare/edh_lane_bench_tb.sv
--- base/tests/lane_compare/edh_lane_bench_tb.sv	2026-12-25 21:12:06.082403563 +0000
+++ patched/tests/lane_compare/edh_lane_bench_tb.sv	2026-12-25 21:12:06.098486220 +0000
@@ -34,6 +34,8 @@
   logic [23:0] model_volume [4];
   logic [9:0]  model_limit;
   bit          model_overlong;
+  bit          model_late_enable;
+  logic [3:0]  model_late_level;
 
   // Pixels by acceptance cycle, and those not yet handed over
   pixel_t      in_flight [8];
@@ -57,6 +59,7 @@
   int          line_errors [4][LINE_MAX];
   int          carry [4];
   logic [31:0] expected_rdata;
+  int          late_capped;
 
   function automatic int share(input int error, input int weight);
     return (error * weight) >>> 4;
@@ -71,6 +74,8 @@
     end
     model_limit       = 10'd1023;
     model_overlong    = 1'b0;
+    model_late_enable = 1'b0;
+    model_late_level  = '0;
     next_column       = 0;
     previous_length   = 0;
     line_above_length = 0;
@@ -95,6 +100,8 @@
       data[23:0] = model_volume[address[1:0]];
     else if (address == 8'h34)
       data[9:0] = model_limit;
+    else if (address == 8'h35)
+      data[7:0] = {model_late_level, 3'd0, model_late_enable};
     else if (address == 8'h36)
       data[0] = model_overlong;
     return data;
@@ -114,7 +121,10 @@
       model_volume[address[1:0]] = data[23:0];
     else if (address == 8'h34)
       model_limit = data[9:0];
-    else if (address == 8'h36 && data[0] && !overlong_now)
+    else if (address == 8'h35) begin
+      model_late_enable = data[0];
+      model_late_level  = data[7:4];
+    end else if (address == 8'h36 && data[0] && !overlong_now)
       model_overlong = 1'b0;
   endfunction
 
@@ -164,6 +174,10 @@
       if (value >= int'(thresholds[8*k +: 8]))
         reached++;
     end
+    if (ink == 3 && model_late_enable && row > int'(model_late_level) && reached == 3) begin
+      reached = 2;
+      late_capped++;
+    end
 
     level = 0;
     for (int l = 1; l <= reached; l++) begin
@@ -372,23 +386,28 @@
   endfunction
 
   // Mostly thresholds, volumes and the limit, with a few other offsets. Half
-  // the limit writes stay high enough that the cap only sometimes binds.
+  // the limit writes stay high enough that the cap only sometimes binds, and
+  // most late-change writes set the enable.
   function automatic void random_write(output logic [7:0] address, output logic [31:0] data);
     int pick;
     pick = $urandom_range(99);
     data = $urandom();
     if (pick < 40)
       address = 8'($urandom_range(8'h00, 8'h2F));
-    else if (pick < 70)
+    else if (pick < 65)
       address = 8'($urandom_range(8'h30, 8'h33));
-    else if (pick < 92)
+    else if (pick < 84)
       address = 8'h34;
+    else if (pick < 94)
+      address = 8'h35;
     else if (pick < 96)
-      address = 8'($urandom_range(8'h35, 8'h36));
+      address = 8'h36;
     else
       address = 8'($urandom_range(8'h37, 8'hFF));
     if (address == 8'h34 && pick[0])
       data[9:0] = 10'($urandom_range(600, 1023));
+    if (address == 8'h35 && pick[1:0] != 2'd0)
+      data[0] = 1'b1;
   endfunction
 
   // ==========================================================================
@@ -490,7 +509,9 @@
     end
 
     `CHECK(expected.size() == 0, $sformatf("%0d pixels never handed over", expected.size()))
-    $display("seed %0d: %0d lines in %0d cycles", seed, line_index, cycle);
+    `CHECK(late_capped > 0, "the late change never capped a yellow drop")
+    $display("seed %0d: %0d lines in %0d cycles, %0d yellow drops capped by the late change", seed, line_index, cycle,
+             late_capped);
     finish_bench();
   end
 
diff -ruN base/tests/model/test_edh_model.py patched/tests/model/test_edh_model.py
--- base/tests/model/test_edh_model.py	2026-12-25 21:12:06.082694809 +0000
+++ patched/tests/model/test_edh_model.py	2026-12-25 21:12:06.098865762 +0000
@@ -125,6 +125,18 @@
     assert model.unpack_code(lane.pixel(model.pack_pixel(255, 255, 255, 0), last=True, user=True))[3] == 3
 
 
+def test_late_change_register():
+    lane = model.Lane()
+    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0)
+    assert lane.write(model.OFFSET_LATE_CHANGE, 0xFFFFFF5E)
+    assert (lane.late_enable, lane.late_level) == (False, 5)
+    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0x50)
+    lane.write(model.OFFSET_LATE_CHANGE, 0x0000_00A1)
+    assert (lane.late_enable, lane.late_level) == (True, 10)
+    lane.reset()
+    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0)
+
+
 # ============================================================================
 # Lines and pages
 # ============================================================================
@@ -205,7 +217,7 @@
     lane.write(model.OFFSET_LATE_CHANGE, 0xFFFFFFFF)
     assert lane.read(model.threshold_offset(2, 3)) == (True, 0xFFFFFF)
     assert lane.read(model.OFFSET_INK_LIMIT) == (True, 0x3FF)
-    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0)
+    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0xF1)
 
 
 # ============================================================================
