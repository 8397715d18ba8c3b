diff -ruN base/model/edh_model.py patched/model/edh_model.py
--- base/model/edh_model.py	2026-12-27 18:34:23.802317699 +0000
+++ patched/model/edh_model.py	2026-12-27 18:34:23.817895567 +0000
@@ -22,6 +22,7 @@
 OFFSET_INK_LIMIT = 0x34
 OFFSET_LATE_CHANGE = 0x35
 OFFSET_STATUS = 0x36
+OFFSET_INK_MASK = 0x37
 
 THRESHOLD_BASE = (OFFSET_THRESH_K, OFFSET_THRESH_C, OFFSET_THRESH_M, OFFSET_THRESH_Y)
 
@@ -35,7 +36,7 @@
     for ink in range(4):
         offsets += [threshold_offset(ink, row) for row in range(THRESHOLD_ROWS[ink])]
     offsets += [OFFSET_VOLUME + ink for ink in range(4)]
-    offsets += [OFFSET_INK_LIMIT, OFFSET_LATE_CHANGE, OFFSET_STATUS]
+    offsets += [OFFSET_INK_LIMIT, OFFSET_LATE_CHANGE, OFFSET_STATUS, OFFSET_INK_MASK]
     return offsets
 
 
@@ -72,6 +73,14 @@
     return level, saturate(value - volumes[level])
 
 
+def mask_code(code, mask):
+    """Clear the 2-bit code of every ink whose mask bit is set (bit 0 is K)."""
+    for ink in range(4):
+        if mask >> ink & 1:
+            code &= ~(3 << (6 - 2 * ink)) & 0xFF
+    return code
+
+
 # ============================================================================
 # Lane
 # ============================================================================
@@ -88,6 +97,7 @@
         self.overlong = False
         self.late_enable = False
         self.late_level = 0
+        self.ink_mask = 0
         self.above = [[0] * MAX_COLUMNS for _ in range(4)]
         self.above_length = 0
         self.current = [[0] * MAX_COLUMNS for _ in range(4)]
@@ -119,6 +129,9 @@
             if data & 1:
                 self.overlong = False
             return True
+        if offset == OFFSET_INK_MASK:
+            self.ink_mask = data & 0xF
+            return True
         return False
 
     def read(self, offset):
@@ -137,6 +150,8 @@
             return True, int(self.late_enable) | self.late_level << 4
         if offset == OFFSET_STATUS:
             return True, int(self.overlong)
+        if offset == OFFSET_INK_MASK:
+            return True, self.ink_mask
         return False, 0
 
     # Pixels
@@ -155,8 +170,11 @@
         return choose_level(value, self.thresholds[ink][row_number], self.volumes[ink],
                             coverage, self.ink_limit, level_cap)
 
+    # The model has no cycles. A mask write acts on every pixel processed
+    # after it, which is the stream order in which the lane switches, and the
+    # cycle of the switch is left to the benches.
     def pixel(self, data, last=False, user=False):
-        """Process one contone pixel and return its 8-bit drop code."""
+        """Process one contone pixel and return its 8-bit drop code as it leaves the lane."""
         if self.column == 0 and (user or self.page_pending):
             self.above_length = 0
             self.page_pending = False
@@ -189,7 +207,7 @@
             self.above_length = min(self.column, MAX_COLUMNS)
             self.column = 0
             self.carry = [0, 0, 0, 0]
-        return code
+        return mask_code(code, self.ink_mask)
 
     def line(self, pixels, user=False):
         """Process one whole line of 32-bit pixels and return its codes."""
diff -ruN base/ref/edh_lane_ref.sv patched/ref/edh_lane_ref.sv
--- base/ref/edh_lane_ref.sv	2026-12-27 18:34:23.802151418 +0000
+++ patched/ref/edh_lane_ref.sv	2026-12-27 18:34:23.818281229 +0000
@@ -85,6 +85,7 @@
   logic [9:0]             ink_limit;
   logic                   late_enable;
   logic [3:0]             late_level;
+  logic [3:0]             ink_mask;
 
   edh_tables u_tables (
     .clk           (clk),
@@ -102,7 +103,8 @@
     .volumes       (volumes),
     .ink_limit     (ink_limit),
     .late_enable   (late_enable),
-    .late_level    (late_level)
+    .late_level    (late_level),
+    .ink_mask      (ink_mask)
   );
 
   // ==========================================================================
@@ -232,6 +234,7 @@
     .c_level  (level[1]),
     .m_level  (level[2]),
     .y_level  (level_next[3]),
+    .ink_mask (ink_mask),
     .m_tvalid (m_tvalid),
     .m_tready (m_tready),
     .m_tdata  (m_tdata),
diff -ruN base/rtl/edh_lane.sv patched/rtl/edh_lane.sv
--- base/rtl/edh_lane.sv	2026-12-27 18:34:23.801901810 +0000
+++ patched/rtl/edh_lane.sv	2026-12-27 18:34:23.818501110 +0000
@@ -88,6 +88,7 @@
   logic [9:0]             ink_limit;
   logic                   late_enable;
   logic [3:0]             late_level;
+  logic [3:0]             ink_mask;
 
   edh_tables u_tables (
     .clk           (clk),
@@ -105,7 +106,8 @@
     .volumes       (volumes),
     .ink_limit     (ink_limit),
     .late_enable   (late_enable),
-    .late_level    (late_level)
+    .late_level    (late_level),
+    .ink_mask      (ink_mask)
   );
 
   // Volumes and limit of the next cycle
@@ -258,6 +260,7 @@
     .c_level  (level[1]),
     .m_level  (level[2]),
     .y_level  (level_next[3]),
+    .ink_mask (ink_mask),
     .m_tvalid (m_tvalid),
     .m_tready (m_tready),
     .m_tdata  (m_tdata),
diff -ruN base/rtl/edh_outq.sv patched/rtl/edh_outq.sv
--- base/rtl/edh_outq.sv	2026-12-27 18:34:23.801455074 +0000
+++ patched/rtl/edh_outq.sv	2026-12-27 18:34:23.818694683 +0000
@@ -14,6 +14,7 @@
   input  logic [1:0] c_level,
   input  logic [1:0] m_level,
   input  logic [1:0] y_level,
+  input  logic [3:0] ink_mask,
 
   output logic       m_tvalid,
   input  logic       m_tready,
@@ -91,6 +92,12 @@
   // ==========================================================================
   // Output register
   // ==========================================================================
+  // The mask acts as the register takes a code, so a code waiting on m_tdata
+  // for m_tready keeps the mask it was taken with.
+  logic [9:0] keep;
+
+  assign keep = {2'b11, ~{{2{ink_mask[0]}}, {2{ink_mask[1]}}, {2{ink_mask[2]}}, {2{ink_mask[3]}}}};
+
   // An empty queue passes the pixel leaving S5 straight to the output
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -101,10 +108,10 @@
     end else if (load) begin
       if (!fifo_empty) begin
         m_tvalid                    <= 1'b1;
-        {m_tlast, m_tuser, m_tdata} <= fifo[fifo_head];
+        {m_tlast, m_tuser, m_tdata} <= fifo[fifo_head] & keep;
       end else if (y_valid) begin
         m_tvalid                    <= 1'b1;
-        {m_tlast, m_tuser, m_tdata} <= entry;
+        {m_tlast, m_tuser, m_tdata} <= entry & keep;
       end else begin
         m_tvalid <= 1'b0;
       end
diff -ruN base/rtl/edh_reg_port.sv patched/rtl/edh_reg_port.sv
--- base/rtl/edh_reg_port.sv	2026-12-27 18:34:23.801540594 +0000
+++ patched/rtl/edh_reg_port.sv	2026-12-27 18:34:27.116768562 +0000
@@ -74,7 +74,7 @@
                       | (reg_addr[7:3] == 5'b00001)
                       | (reg_addr[7:4] == 4'h1)
                       | (reg_addr[7:4] == 4'h2)
-                      | ((reg_addr[7:3] == 5'b00110) & (reg_addr[2:0] != 3'b111));
+                      | (reg_addr[7:3] == 5'b00110);
 
   // A write reaches every lane, whatever the lane field, but a STATUS write
   // acts in the named lane alone and needs a lane that exists. The STATUS
diff -ruN base/rtl/edh_tables.sv patched/rtl/edh_tables.sv
--- base/rtl/edh_tables.sv	2026-12-27 18:34:23.801634049 +0000
+++ patched/rtl/edh_tables.sv	2026-12-27 18:34:23.819009913 +0000
@@ -22,7 +22,8 @@
   output logic [3:0][23:0]      volumes,
   output logic [9:0]            ink_limit,
   output logic                  late_enable,
-  output logic [3:0]            late_level
+  output logic [3:0]            late_level,
+  output logic [3:0]            ink_mask
 );
 
   // ==========================================================================
@@ -36,6 +37,7 @@
   localparam logic [7:0] ADDR_LIMIT    = 8'h34;
   localparam logic [7:0] ADDR_LATE     = 8'h35;
   localparam logic [7:0] ADDR_STATUS   = 8'h36;
+  localparam logic [7:0] ADDR_INK_MASK = 8'h37;
 
   localparam logic [23:0] THRESH_RESET = {8'd213, 8'd128, 8'd43};
   localparam logic [23:0] VOLUME_RESET = {8'd255, 8'd170, 8'd85};
@@ -75,6 +77,7 @@
   logic        hit_limit;
   logic        hit_late;
   logic        hit_status;
+  logic        hit_mask;
   logic [15:0] row_hit;
 
   assign hit_k      = cfg_addr_q[7:4] == ADDR_THRESH_K[7:4] && cfg_addr_q[3:0] == 4'd0;
@@ -85,6 +88,7 @@
   assign hit_limit  = cfg_addr_q == ADDR_LIMIT;
   assign hit_late   = cfg_addr_q == ADDR_LATE;
   assign hit_status = cfg_addr_q == ADDR_STATUS;
+  assign hit_mask   = cfg_addr_q == ADDR_INK_MASK;
 
   always_comb begin
     row_hit = '0;
@@ -179,6 +183,18 @@
   end
 
   // ==========================================================================
+  // Ink mask
+  // ==========================================================================
+  // Ungated with a load enable, as the spare flip-flops that take this
+  // register in the layout are.
+  always_ff @(posedge clk) begin
+    if (rst)
+      ink_mask <= '0;
+    else if (cfg_we_q && hit_mask)
+      ink_mask <= cfg_wdata_q[3:0];
+  end
+
+  // ==========================================================================
   // Status
   // ==========================================================================
   logic overlong;
@@ -214,6 +230,7 @@
     read_data[7:4]  |= {4{hit_late}} & late_level;
     read_data[0]    |= hit_late & late_enable;
     read_data[0]    |= hit_status & overlong;
+    read_data[3:0]  |= {4{hit_mask}} & ink_mask;
   end
 
   always_ff @(posedge clk) begin
diff -ruN base/tb/edh_tb_pkg.sv patched/tb/edh_tb_pkg.sv
--- base/tb/edh_tb_pkg.sv	2026-12-27 18:34:23.802414730 +0000
+++ patched/tb/edh_tb_pkg.sv	2026-12-27 18:34:23.819252597 +0000
@@ -17,6 +17,7 @@
   localparam int OFFSET_INK_LIMIT   = 8'h34;
   localparam int OFFSET_LATE_CHANGE = 8'h35;
   localparam int OFFSET_STATUS      = 8'h36;
+  localparam int OFFSET_INK_MASK    = 8'h37;
 
   localparam logic [31:0] RESET_THRESHOLD = 32'h00D5_802B;
   localparam logic [31:0] RESET_VOLUME    = 32'h00FF_AA55;
@@ -63,6 +64,11 @@
     return {y[7:0], m[7:0], c[7:0], k[7:0]};
   endfunction
 
+  // Mask bit 0 clears K's code in bits 7 and 6
+  function automatic logic [7:0] mask_code(logic [7:0] code, logic [3:0] mask);
+    return code & ~{{2{mask[0]}}, {2{mask[1]}}, {2{mask[2]}}, {2{mask[3]}}};
+  endfunction
+
   // ==========================================================================
   // Tables
   // ==========================================================================
@@ -73,6 +79,7 @@
     int         ink_limit;
     bit         late_enable;
     int         late_level;
+    logic [3:0] ink_mask;
 
     function new();
       reset();
@@ -85,6 +92,7 @@
       copy.ink_limit = ink_limit;
       copy.late_enable = late_enable;
       copy.late_level  = late_level;
+      copy.ink_mask    = ink_mask;
     endfunction
 
     function void reset();
@@ -102,6 +110,7 @@
       ink_limit   = RESET_INK_LIMIT;
       late_enable = 1'b0;
       late_level  = 0;
+      ink_mask    = '0;
     endfunction
 
     // Threshold offsets hold one row each; returns -1 for other offsets
@@ -113,7 +122,7 @@
     endfunction
 
     function bit in_map(int offset);
-      return threshold_ink(offset) >= 0 || (offset >= OFFSET_VOLUME && offset <= OFFSET_STATUS);
+      return threshold_ink(offset) >= 0 || (offset >= OFFSET_VOLUME && offset <= OFFSET_INK_MASK);
     endfunction
 
     function void write(int offset, logic [31:0] data);
@@ -132,6 +141,8 @@
       end else if (offset == OFFSET_LATE_CHANGE) begin
         late_enable = data[0];
         late_level  = int'(data[7:4]);
+      end else if (offset == OFFSET_INK_MASK) begin
+        ink_mask = data[3:0];
       end
     endfunction
 
@@ -154,6 +165,8 @@
         return 32'(ink_limit);
       if (offset == OFFSET_LATE_CHANGE)
         return {24'h0, 4'(late_level), 3'b000, late_enable};
+      if (offset == OFFSET_INK_MASK)
+        return {28'h0, ink_mask};
       return 0;
     endfunction
   endclass
diff -ruN base/tb/grapnel_edh_tb.sv patched/tb/grapnel_edh_tb.sv
--- base/tb/grapnel_edh_tb.sv	2026-12-27 18:34:23.802529675 +0000
+++ patched/tb/grapnel_edh_tb.sv	2026-12-27 18:34:23.819528844 +0000
@@ -316,14 +316,18 @@
     end
   endtask
 
+  // The ink mask is written only while the streams are idle, so the mask of
+  // the shared tables holds for every code offered.
   task automatic check_output(int lane);
     expected_t      head;
     logic [7:0]     code;
+    logic [3:0]     mask;
     edh_lane_queues queue;
     edh_lane_model  model;
     edh_lane_model  survivors [$];
     queue = queues[lane];
     code  = m_tdata[8 * lane +: 8];
+    mask  = tables.ink_mask;
 
     if (queue.expected.size() == 0) begin
       if (m_tvalid[lane])
@@ -343,12 +347,12 @@
     end
 
     foreach (queue.hypotheses[index])
-      if (queue.hypotheses[index].pending_codes[0] == code)
+      if (mask_code(queue.hypotheses[index].pending_codes[0], mask) == code)
         survivors.push_back(queue.hypotheses[index]);
     if (survivors.size() == 0 || m_tlast[lane] != head.last || m_tuser[lane] != head.user)
       fail($sformatf("lane %0d: got code %02h last %0d user %0d, expected %02h last %0d user %0d (pixel of cycle %0d)",
-                     lane, code, m_tlast[lane], m_tuser[lane], queue.hypotheses[0].pending_codes[0], head.last,
-                     head.user, head.accepted));
+                     lane, code, m_tlast[lane], m_tuser[lane], mask_code(queue.hypotheses[0].pending_codes[0], mask),
+                     head.last, head.user, head.accepted));
     else if (survivors.size() != queue.hypotheses.size()) begin
       queue.hypotheses = survivors;
       note_landing(lane);
@@ -1478,7 +1482,7 @@
     // Reads of absent lanes, and accesses outside the map
     for (int lane = LANES; lane < 16; lane++)
       reg_read(lane, map_offset(random.range(0, MAP_SIZE - 1)));
-    unused = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h37, 8'h38, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hB6,
+    unused = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h38, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hB6, 8'hF7,
                8'hFF};
     foreach (unused[index]) begin
       reg_checked(1'b1, {4'(random.range(0, 15)), 4'h0, unused[index]}, random.next());
@@ -1498,12 +1502,22 @@
     for (int lane = 0; lane < LANES; lane++)
       reg_read(lane, OFFSET_LATE_CHANGE);
 
+    // Ink mask: all bits, then K and M masked for the lines below
+    reg_write(OFFSET_INK_MASK, 32'hFFFF_FFFF);
+    for (int lane = 0; lane < LANES; lane++)
+      reg_read(lane, OFFSET_INK_MASK);
+    reg_write(OFFSET_INK_MASK, 32'hA5A5_A5A5);
+    for (int lane = 0; lane < LANES; lane++)
+      reg_read(lane, OFFSET_INK_MASK);
+
     // Sticky overlong bit
     set_flow(100, 1'b0);
     queue_line(2, 1600, 1'b1, 0, 0, 1);
     queue_line(3, MAX_COLUMNS, 1'b1, 0, 0, 1);
     wait_idle(4000);
     check_status_all();
+    reg_write(OFFSET_INK_MASK, 32'h0000_0001);
+    check_status_all();
     reg_write(OFFSET_STATUS, 32'hFFFF_FFFE);
     check_status_all();
     reg_write(OFFSET_STATUS, 32'h1);
@@ -1623,6 +1637,7 @@
     reg_write(OFFSET_THRESH_M + 3, 32'h0070_5030);
     reg_write(SPARE_ROW_CORE, 32'h0012_3456);
     reg_write(OFFSET_LATE_CHANGE, 32'h0000_0031);
+    reg_write(OFFSET_INK_MASK, 32'h0000_0003);
     resume_traffic();
     repeat (random.range(200, 400))
       @(posedge core_clk);
@@ -1632,12 +1647,14 @@
       @(posedge core_clk);
     pause_traffic();
     read_map(0);
+    reg_read(0, OFFSET_INK_MASK);
     check_status_all();
     reg_write(OFFSET_LATE_CHANGE, 32'h0000_00A1);
+    reg_write(OFFSET_INK_MASK, 32'h0000_0004);
     resume_traffic();
 
-    // Register reset alone, with the streams running; the late-change
-    // register keeps its value like the tables
+    // Register reset alone, with the streams running; the late-change and
+    // ink-mask registers keep their values like the tables
     repeat (random.range(50, 150))
       @(posedge core_clk);
     @(negedge reg_clk);
@@ -1645,6 +1662,7 @@
     reg_reset_pulse();
     reg_read(random.range(0, LANES - 1), OFFSET_THRESH_C, 0);
     reg_read(random.range(0, LANES - 1), OFFSET_LATE_CHANGE, 0);
+    reg_read(random.range(0, LANES - 1), OFFSET_INK_MASK, 0);
 
     // A reset before each reg_clk edge of an access
     measure_access();
diff -ruN base/tests/lane_compare/edh_lane_bench_tb.sv patched/tests/lane_compare/edh_lane_bench_tb.sv
--- base/tests/lane_compare/edh_lane_bench_tb.sv	2026-12-27 18:34:23.804467422 +0000
+++ patched/tests/lane_compare/edh_lane_bench_tb.sv	2026-12-27 18:34:23.820114180 +0000
@@ -62,6 +62,8 @@
   // Ink n of a pixel accepted in cycle t resolves in cycle t+3+n and sees
   // every table write presented in cycle t+1+n or earlier. The coverage grows
   // ink by ink, and each volume is read in the cycle of the ink that adds it.
+  // The output register takes a pixel with the ink mask of the cycle in which
+  // it takes it, and the pixel keeps that mask until it is handed over.
   typedef struct {
     bit          valid;
     int          accepted;
@@ -72,6 +74,8 @@
     int          above_length;
     int          coverage;
     logic [1:0]  level [4];
+    bit          taken;
+    logic [3:0]  mask;
   } pixel_t;
 
   // Tables as they stand in the current cycle
@@ -81,6 +85,7 @@
   bit          model_overlong;
   bit          model_late_enable;
   logic [3:0]  model_late_level;
+  logic [3:0]  model_ink_mask;
 
   // Pixels by acceptance cycle, and those not yet handed over
   pixel_t      in_flight [8];
@@ -105,6 +110,7 @@
   int          carry [4];
   logic [31:0] expected_rdata;
   int          late_capped;
+  int          mask_removed;
 
   function automatic int share(input int error, input int weight);
     return (error * weight) >>> 4;
@@ -121,6 +127,7 @@
     model_overlong    = 1'b0;
     model_late_enable = 1'b0;
     model_late_level  = '0;
+    model_ink_mask    = '0;
     next_column       = 0;
     previous_length   = 0;
     line_above_length = 0;
@@ -149,6 +156,8 @@
       data[7:0] = {model_late_level, 3'd0, model_late_enable};
     else if (address == 8'h36)
       data[0] = model_overlong;
+    else if (address == 8'h37)
+      data[3:0] = model_ink_mask;
     return data;
   endfunction
 
@@ -171,6 +180,13 @@
       model_late_level  = data[7:4];
     end else if (address == 8'h36 && data[0] && !overlong_now)
       model_overlong = 1'b0;
+    else if (address == 8'h37)
+      model_ink_mask = data[3:0];
+  endfunction
+
+  // Code bits of the inks that the mask clears, K in bits 7 and 6
+  function automatic logic [7:0] mask_bits(input logic [3:0] mask);
+    return {{2{mask[0]}}, {2{mask[1]}}, {2{mask[2]}}, {2{mask[3]}}};
   endfunction
 
   function automatic int volume_of(input int ink, input logic [1:0] level);
@@ -284,8 +300,8 @@
         `CHECK(1'b0, $sformatf("cycle %0d unexpected output", cycle))
       end else begin
         pixel  = expected.pop_front();
-        levels = {pixel.level[0], pixel.level[1], pixel.level[2], pixel.level[3]};
-        `CHECK(pixel.accepted <= cycle - 7 && outputs.m_tdata == levels
+        levels = {pixel.level[0], pixel.level[1], pixel.level[2], pixel.level[3]} & ~mask_bits(pixel.mask);
+        `CHECK(pixel.taken && pixel.accepted <= cycle - 7 && outputs.m_tdata == levels
               && outputs.m_tlast == pixel.last && outputs.m_tuser == pixel.user,
               $sformatf("cycle %0d output %b last %b user %b, model %b last %b user %b (column %0d)",
                         cycle, outputs.m_tdata, outputs.m_tlast, outputs.m_tuser,
@@ -306,6 +322,16 @@
       end
     end
 
+    // Output register, loaded when it is empty or handed over in this cycle
+    if ((!outputs.m_tvalid || in_ready) && expected.size() != 0 && !expected[0].taken) begin
+      expected[0].taken = 1'b1;
+      expected[0].mask  = model_ink_mask;
+      for (int ink = 0; ink < 4; ink++) begin
+        if (model_ink_mask[ink] && expected[0].level[ink] != 2'd0)
+          mask_removed++;
+      end
+    end
+
     rdata_next = model_read(address_before);
 
     // Register updates and acceptance
@@ -431,8 +457,8 @@
   endfunction
 
   // Mostly thresholds, volumes and the limit, with a few other offsets. Half
-  // the limit writes stay high enough that the cap only sometimes binds, and
-  // most late-change writes set the enable.
+  // the limit writes stay high enough that the cap only sometimes binds, most
+  // late-change writes set the enable, and half the ink-mask writes clear it.
   function automatic void random_write(output logic [7:0] address, output logic [31:0] data);
     int pick;
     pick = $urandom_range(99);
@@ -441,8 +467,10 @@
       address = 8'($urandom_range(8'h00, 8'h2F));
     else if (pick < 65)
       address = 8'($urandom_range(8'h30, 8'h33));
-    else if (pick < 84)
+    else if (pick < 82)
       address = 8'h34;
+    else if (pick < 84)
+      address = 8'h37;
     else if (pick < 94)
       address = 8'h35;
     else if (pick < 96)
@@ -453,6 +481,8 @@
       data[9:0] = 10'($urandom_range(600, 1023));
     if (address == 8'h35 && pick[1:0] != 2'd0)
       data[0] = 1'b1;
+    if (address == 8'h37 && pick[0])
+      data[3:0] = 4'd0;
   endfunction
 
   // ==========================================================================
@@ -565,8 +595,9 @@
 
     `CHECK(expected.size() == 0, $sformatf("%0d pixels never handed over", expected.size()))
     `CHECK(late_capped > 0, "the late change never capped a yellow drop")
-    $display("seed %0d: %0d lines in %0d cycles, %0d yellow drops capped by the late change", seed, line_index, cycle,
-             late_capped);
+    `CHECK(mask_removed > 0, "the ink mask never removed a drop")
+    $display("seed %0d: %0d lines in %0d cycles, %0d yellow drops capped by the late change, %0d drops masked", seed,
+             line_index, cycle, late_capped, mask_removed);
     finish_bench();
   end
 
diff -ruN base/tests/model/test_edh_model.py patched/tests/model/test_edh_model.py
--- base/tests/model/test_edh_model.py	2026-12-27 18:34:23.805019315 +0000
+++ patched/tests/model/test_edh_model.py	2026-12-27 18:34:23.820442084 +0000
@@ -3,6 +3,7 @@
 # ============================================================================
 
 import pathlib
+import random
 
 import pytest
 
@@ -138,6 +139,85 @@
 
 
 # ============================================================================
+# Ink mask
+# ============================================================================
+
+def noise_lines(lines, columns, seed):
+    rng = random.Random(seed)
+    return [[model.pack_pixel(*(rng.randint(0, 255) for _ in range(4))) for _ in range(columns)]
+            for _ in range(lines)]
+
+
+def run_lines(lane, lines):
+    codes = []
+    for index, pixels in enumerate(lines):
+        codes += lane.line(pixels, user=index == 0)
+    return codes
+
+
+@pytest.mark.parametrize("mask, code", [(0x0, 0xFF), (0x1, 0x3F), (0x2, 0xCF), (0x4, 0xF3), (0x8, 0xFC),
+                                        (0xF, 0x00)])
+def test_ink_mask_clears_its_ink(mask, code):
+    lane = model.Lane()
+    lane.write(model.OFFSET_INK_MASK, mask)
+    assert lane.pixel(model.pack_pixel(255, 255, 255, 255), last=True, user=True) == code
+
+
+@pytest.mark.parametrize("mask", range(16))
+def test_ink_mask_changes_only_the_codes(mask):
+    lines = noise_lines(6, 97, seed=mask)
+    plain = model.Lane()
+    masked = model.Lane()
+    masked.write(model.OFFSET_INK_MASK, mask)
+    plain_codes = run_lines(plain, lines)
+    masked_codes = run_lines(masked, lines)
+    assert masked_codes == [model.mask_code(code, mask) for code in plain_codes]
+    assert masked.above == plain.above
+    assert masked.above_length == plain.above_length
+    if mask:
+        assert masked_codes != plain_codes
+
+
+def test_ink_mask_keeps_coverage_and_late_change():
+    lane = model.Lane()
+    fill_thresholds(lane, 3, 0)
+    lane.write(model.OFFSET_LATE_CHANGE, 0x51)
+    lane.write(model.OFFSET_INK_MASK, 0x7)
+    assert model.unpack_code(lane.pixel(model.pack_pixel(255, 255, 255, 0), last=True, user=True)) == (0, 0, 0, 2)
+    lane.write(model.OFFSET_INK_MASK, 0x8)
+    assert model.unpack_code(lane.pixel(model.pack_pixel(255, 255, 255, 0), last=True, user=True)) == (3, 3, 3, 0)
+
+
+def test_ink_mask_write_in_mid_line():
+    pixels = noise_lines(1, 40, seed=99)[0]
+    plain = model.Lane()
+    expected = plain.line(pixels, user=True)
+    lane = model.Lane()
+    codes = []
+    for index, data in enumerate(pixels):
+        if index == 17:
+            lane.write(model.OFFSET_INK_MASK, 0x5)
+        codes.append(lane.pixel(data, last=index == 39, user=index == 0))
+    assert codes[:17] == expected[:17]
+    assert codes[17:] == [model.mask_code(code, 0x5) for code in expected[17:]]
+
+
+def test_ink_mask_register():
+    lane = model.Lane()
+    assert lane.read(model.OFFSET_INK_MASK) == (True, 0)
+    lane.line([model.pack_pixel(100, 100, 100, 100)] * 1600, user=True)
+    assert lane.write(model.OFFSET_INK_MASK, 0xFFFFFFFA)
+    assert lane.read(model.OFFSET_INK_MASK) == (True, 0xA)
+    assert lane.read(model.OFFSET_STATUS) == (True, 1)
+    assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0)
+    lane.write(model.OFFSET_INK_MASK, 0x0000_0015)
+    assert lane.read(model.OFFSET_INK_MASK) == (True, 0x5)
+    lane.reset()
+    assert lane.read(model.OFFSET_INK_MASK) == (True, 0)
+    assert lane.pixel(model.pack_pixel(255, 255, 255, 255), last=True, user=True) == 0xFF
+
+
+# ============================================================================
 # Lines and pages
 # ============================================================================
 
@@ -207,7 +287,7 @@
 def test_unused_offsets_and_bits():
     lane = model.Lane()
     used = set(model.register_offsets())
-    assert len(used) == 48
+    assert len(used) == 49
     for offset in range(256):
         if offset not in used:
             assert lane.read(offset) == (False, 0)
@@ -215,9 +295,11 @@
     lane.write(model.threshold_offset(2, 3), 0xFFFFFFFF)
     lane.write(model.OFFSET_INK_LIMIT, 0xFFFFFFFF)
     lane.write(model.OFFSET_LATE_CHANGE, 0xFFFFFFFF)
+    lane.write(model.OFFSET_INK_MASK, 0xFFFFFFFF)
     assert lane.read(model.threshold_offset(2, 3)) == (True, 0xFFFFFF)
     assert lane.read(model.OFFSET_INK_LIMIT) == (True, 0x3FF)
     assert lane.read(model.OFFSET_LATE_CHANGE) == (True, 0xF1)
+    assert lane.read(model.OFFSET_INK_MASK) == (True, 0xF)
 
 
 # ============================================================================
