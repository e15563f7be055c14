diff --git a/design.json b/design.json
index 212a82b..f5cfd9a 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/kcbf_lane.sv",
     "rtl/kcbf_xform.sv",
     "rtl/kcbf_fit.sv",
+    "rtl/kcbf_revision.sv",
     "rtl/kcbf_regs.sv",
     "rtl/kcbf_ring.sv",
     "rtl/kcbf_core.sv",
diff --git a/rtl/kcbf_regs.sv b/rtl/kcbf_regs.sv
index 8644c3c..590b611 100644
--- a/rtl/kcbf_regs.sv
+++ b/rtl/kcbf_regs.sv
@@ -70,6 +70,8 @@ module kcbf_regs (
   // ---------------------------------------------------------------- constants
   localparam logic [31:0] CHIP_ID         = 32'h4B43_4246;
   localparam logic [3:0]  LANE_COUNT      = 4'(kcbf_pkg::NUM_LANES);
+  localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd1;
 
   localparam logic [3:0]  STATUS_OK       = 4'h0;
   localparam logic [3:0]  STATUS_BAD_ADDR = 4'h4;
@@ -115,6 +117,16 @@ module kcbf_regs (
   assign sel_table  = (req_addr[11:8] == 4'h1);
   assign sel_result = (req_addr[11:7] == 5'b0010_0);
 
+  // ---------------------------------------------------------------- revision
+  logic [15:0] revision;
+
+  kcbf_revision #(
+    .MAJOR (REVISION_MAJOR),
+    .MINOR (REVISION_MINOR)
+  ) u_revision (
+    .value (revision)
+  );
+
   // ---------------------------------------------------------------- table registers
   logic [15:0] fir_coef   [8];
   logic [7:0]  mode_table [kcbf_pkg::NUM_SLOTS];
@@ -136,6 +148,7 @@ module kcbf_regs (
       12'h002:          read_value = {28'h0, cfg_capture_auto, cfg_exc_on, cfg_fb_on};
       12'h003:          read_value = {26'h0, tbl_busy, stat_fit_busy, stat_xform_busy,
                                       stat_capture_busy, stat_marker_err, stat_aligned};
+      12'h004:          read_value = {16'h0, revision};
       12'h005:          read_value = {16'h0, cnt_marker_errors};
       12'h006:          read_value = {16'h0, cnt_trigger_ignored};
       12'h007:          read_value = {16'h0, cnt_overruns};
diff --git b/rtl/kcbf_revision.sv b/rtl/kcbf_revision.sv
new file mode 100644
index 0000000..c9c1a32
--- /dev/null
+++ b/rtl/kcbf_revision.sv
@@ -0,0 +1,36 @@
+// ============================================================================
+// kcbf_revision.sv  Revision number from metal-programmable tie cells
+// ============================================================================
+
+module kcbf_revision #(
+  parameter logic [7:0] MAJOR = 8'd1,
+  parameter logic [7:0] MINOR = 8'd1
+) (
+  output logic [15:0] value
+);
+
+  localparam logic [15:0] REVISION = {MAJOR, MINOR};
+
+  // Every bit has a tie-high and a tie-low cell, so that a change of the
+  // upper metal alone can give another revision. Both are kept, the
+  // unused one with an open output.
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    (* keep *) sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    if (REVISION[bit_index]) begin : g_one
+      assign value[bit_index] = high;
+    end else begin : g_zero
+      assign value[bit_index] = low;
+    end
+  end
+
+endmodule
diff --git a/tb/kcbf_tb.sv b/tb/kcbf_tb.sv
index 92c3b07..648d445 100644
--- a/tb/kcbf_tb.sv
+++ b/tb/kcbf_tb.sv
@@ -1423,6 +1423,7 @@ module kcbf_tb;
             $sformatf("STATUS %h halfway through the transform of capture %0d", status, k + 1));
       reg_read(ADDR_RESULT_SEQ, seq);
       check(seq[15:0] == k, $sformatf("RESULT_SEQ %0d halfway through the transform of capture %0d", seq[15:0], k + 1));
+      reg_expect(ADDR_REVISION, REVISION_VALUE, $sformatf("halfway through the transform of capture %0d:", k + 1));
 
       wait_line(start + capture_cycles + xform_cycles - 400);
       do begin
@@ -1756,9 +1757,10 @@ module kcbf_tb;
   task automatic expect_reset_values(input bit full, input logic [31:0] ring_timeouts, input string what);
     logic [11:0] addresses [$];
 
-    addresses = '{ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_MARKER_ERRORS, ADDR_TRIGGER_IGNORED,
-                  ADDR_OVERRUNS, ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES, ADDR_RESULT_SEQ,
-                  ADDR_RESULT_VALID, ADDR_CLOCK_PHASE, ADDR_FIR_COEF, ADDR_CAPTURE_INTERVAL, ADDR_CORE_RESET};
+    addresses = '{ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_REVISION, ADDR_MARKER_ERRORS,
+                  ADDR_TRIGGER_IGNORED, ADDR_OVERRUNS, ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES,
+                  ADDR_RESULT_SEQ, ADDR_RESULT_VALID, ADDR_CLOCK_PHASE, ADDR_FIR_COEF, ADDR_CAPTURE_INTERVAL,
+                  ADDR_CORE_RESET};
     if (full) begin
       for (int a = 'h011; a <= 'h023; a++) if (a != 'h01D) addresses.push_back(a[11:0]);
       for (int m = 0; m < SLOTS; m++) addresses.push_back(ADDR_MODE_TABLE + m[11:0]);
@@ -1800,39 +1802,40 @@ module kcbf_tb;
 
   // Frames of a core reset of `length` rclk cycles: a core write of
   // FIT_P_INIT cut short by frame 1, which sets the bit, frame 2, which
-  // clears it, and a read of FIT_P_INIT taken `gap` cycles after the clear.
+  // clears it, and a read of `target` taken `gap` cycles after the clear.
   function automatic void core_reset_frames(input int length, input int gap,
-                                            output logic [167:0] frames [$], output int lengths [$]);
+                                            output logic [167:0] frames [$], output int lengths [$],
+                                            input logic [11:0] target = ADDR_FIT_P_INIT);
     logic [31:0] lead = reset_value(ADDR_FIT_P_INIT, lanes) ^ $urandom_range(1, 'hFFFF);
     frames.delete();
     frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_FIT_P_INIT, lead));
     frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h1));
     frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h0));
-    frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_FIT_P_INIT, 32'h0));
+    frames.push_back(frame_build(dut_hop(), CMD_READ, target, 32'h0));
     lengths = '{CORE_RESET_CYCLES, length, gap, FRAME_NIBBLES};
   endfunction
 
   task automatic core_reset_cut(input int length, input int gap, output logic [3:0] status,
-                                output logic [31:0] rdata);
+                                output logic [31:0] rdata, input logic [11:0] target = ADDR_FIT_P_INIT);
     logic [167:0] frames [$];
     int           lengths [$];
-    core_reset_frames(length, gap, frames, lengths);
+    core_reset_frames(length, gap, frames, lengths, target);
     ring_cut_frames(frames, lengths, 1, status, rdata);
   endtask
 
   // Inside the window the read is refused. After it the read must return
   // the reset value, since the core reset undid the write before it.
   function automatic void expect_window_read(input int gap, input logic [3:0] status, input logic [31:0] rdata,
-                                             input string what);
-    logic [31:0] expected = reset_value(ADDR_FIT_P_INIT, lanes);
+                                             input string what, input logic [11:0] target = ADDR_FIT_P_INIT);
+    logic [31:0] expected = reset_value(target, lanes);
     if (gap <= RESET_WINDOW)
       check(status == ST_RESET && rdata == 32'h0,
-            $sformatf("%s read %0d rclk cycles after the clear answered %s with %h, expected RESET",
-                      what, gap, status_name(status), rdata));
+            $sformatf("%s read of %03h %0d rclk cycles after the clear answered %s with %h, expected RESET",
+                      what, target, gap, status_name(status), rdata));
     else
       check(status == ST_OK && rdata == expected,
-            $sformatf("%s read %0d rclk cycles after the clear answered %s with %h, expected OK with %h",
-                      what, gap, status_name(status), rdata, expected));
+            $sformatf("%s read of %03h %0d rclk cycles after the clear answered %s with %h, expected OK with %h",
+                      what, target, gap, status_name(status), rdata, expected));
   endfunction
 
   // Registers that resume_traffic writes, and the reset bit itself
@@ -2011,6 +2014,7 @@ module kcbf_tb;
     bit          reached;
     int          first_ok = -1;
     int          gaps [$] = '{13, 15, 16, 17, 18, 22};
+    int          revision_gaps [$] = '{CORE_RESET_CYCLES, RESET_WINDOW + 1};
     int          cleared  = 0;
 
     note($sformatf("seed %0d", seed));
@@ -2021,6 +2025,7 @@ module kcbf_tb;
     start_traffic();
     wait_results(1, transform_us() + 300.0, reached);
     wait_turns($urandom_range(1, 30));
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "in mid-traffic:");
     reg_read(ADDR_RESULT_VALID, valid);
     if (valid == 0) note("no valid result before the reset, the clearing of RESULT_VALID is not shown");
     fork
@@ -2094,6 +2099,11 @@ module kcbf_tb;
         check(status == ST_RESET, $sformatf("read during the core reset answered %s", status_name(status)));
         ring_write(dut_hop(), ADDR_FIR_COEF, 32'h1234, status);
         check(status == ST_RESET, $sformatf("write during the core reset answered %s", status_name(status)));
+        ring_read(dut_hop(), ADDR_REVISION, data, status);
+        check(status == ST_RESET && data == 32'h0,
+              $sformatf("REVISION read during the core reset answered %s with %h", status_name(status), data));
+        ring_write(dut_hop(), ADDR_REVISION, 32'hFFFF_FFFF, status);
+        check(status == ST_RESET, $sformatf("REVISION write during the core reset answered %s", status_name(status)));
         ring_read(dut_hop(), ADDR_CORE_RESET, data, status);
         check(status == ST_OK && data == 32'h1, $sformatf("CORE_RESET reads %h (%s) while set", data, status_name(status)));
         ring_read(dut_hop(), ADDR_RING_TIMEOUTS, data, status);
@@ -2137,6 +2147,14 @@ module kcbf_tb;
     ring_read(dut_hop(), ADDR_ID, data, status);
     check(status == ST_OK && data == CHIP_ID, $sformatf("read after the core reset answered %s with %h", status_name(status), data));
 
+    // REVISION read first after a core reset in mid-traffic, in the window and after it
+    foreach (revision_gaps[i]) begin
+      start_traffic();
+      wait_turns(3);
+      core_reset_cut(CORE_RESET_CYCLES, revision_gaps[i], status, data, ADDR_REVISION);
+      expect_window_read(revision_gaps[i], status, data, "core reset of minimum length in mid-traffic:", ADDR_REVISION);
+    end
+
     // traffic comes back after all of it
     start_traffic();
     wait_turns(4);
@@ -2161,8 +2179,8 @@ module kcbf_tb;
   endtask
 
   task automatic test_ring();
-    logic [11:0]  unmapped [$] = '{12'h004, 12'h00E, 12'h00F, 12'h024, 12'h03F, 12'h060, 12'h0FF,
-                                   12'h280, 12'h2FF, 12'h300, 12'h7FF, 12'h800, 12'hFF0, 12'hFFD};
+    logic [11:0]  unmapped [$] = '{12'h00E, 12'h00F, 12'h024, 12'h03F, 12'h060, 12'h0FF, 12'h280,
+                                   12'h2FF, 12'h300, 12'h7FF, 12'h800, 12'hFF0, 12'hFFD};
     logic [3:0]   commands [$] = '{4'h0, 4'h3, 4'h4, 4'h7, 4'h9, 4'hF};
     logic [167:0] frames [$];
     int           lengths [$];
@@ -2172,6 +2190,7 @@ module kcbf_tb;
     chain_mode = 1;
     ring_depth = 3;
     chip_reset();
+    expect_access(1, CMD_READ, ADDR_REVISION, 0, ST_OK, REVISION_VALUE, "first access after rst_n");
     read_lanes();
 
     // hop counts 0, 1 and 2, and frames that no chip serves
@@ -2190,6 +2209,12 @@ module kcbf_tb;
     expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'h1234, "after frames for other chips");
     expect_access(1, CMD_READ, ADDR_CTRL, 0, ST_OK, 32'h0, "after frames for other chips");
 
+    // read-only REVISION
+    expect_access(1, CMD_WRITE, ADDR_REVISION, 32'hFFFF_FFFF, ST_OK, 0, "REVISION written with ones");
+    expect_access(1, CMD_READ, ADDR_REVISION, 0, ST_OK, REVISION_VALUE, "REVISION written with ones");
+    expect_access(1, CMD_WRITE, ADDR_REVISION, 32'h0, ST_OK, 0, "REVISION written with zeros");
+    expect_access(1, CMD_READ, ADDR_REVISION, 0, ST_OK, REVISION_VALUE, "REVISION written with zeros");
+
     // BAD_ADDR and BAD_CMD
     foreach (unmapped[i]) begin
       expect_access(1, CMD_READ, unmapped[i], 0, ST_BAD_ADDR, 0, "unmapped read");
@@ -2206,10 +2231,13 @@ module kcbf_tb;
     // frames pass the chip while its core is in reset
     expect_access(1, CMD_WRITE, ADDR_CORE_RESET, 32'h1, ST_OK, 0, "core reset");
     expect_access(1, CMD_READ, ADDR_ID, 0, ST_RESET, 0, "core reset");
+    expect_access(1, CMD_READ, ADDR_REVISION, 0, ST_RESET, 0, "REVISION during the core reset");
+    expect_access(1, CMD_WRITE, ADDR_REVISION, 32'h0, ST_RESET, 0, "REVISION during the core reset");
     expect_access(2, CMD_READ, ADDR_ID, 0, ST_OK, 32'hB0B0_0000, "chip after during the core reset");
     expect_access(0, CMD_READ, ADDR_ID, 0, ST_OK, 32'hA11C_E000, "chip before during the core reset");
     expect_access(1, CMD_WRITE, ADDR_CORE_RESET, 32'h0, ST_OK, 0, "core reset");
     wait_rclk(20);
+    expect_access(1, CMD_READ, ADDR_REVISION, 0, ST_OK, REVISION_VALUE, "first access after the core reset");
     expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 3, 32'h1234, ST_OK, 0, "after the core reset");
     expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 5, 32'h5678, ST_OK, 0, "after the core reset");
 
@@ -2315,11 +2343,11 @@ module kcbf_tb;
     longint      stop_at;
     bit          reached;
     longint      fit_middle;
-    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_CONFIG, ADDR_MARKER_ERRORS, ADDR_TRIGGER_IGNORED, ADDR_OVERRUNS,
-                                   ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES, ADDR_RESULT_SEQ,
+    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_CONFIG, ADDR_REVISION, ADDR_MARKER_ERRORS, ADDR_TRIGGER_IGNORED,
+                                   ADDR_OVERRUNS, ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES, ADDR_RESULT_SEQ,
                                    ADDR_RESULT_VALID, ADDR_CLOCK_PHASE, ADDR_RESULT_RE + 12'd3, ADDR_RESULT_IM + 12'd17,
                                    ADDR_ENVELOPE_RE + 12'd5, ADDR_ENVELOPE_IM + 12'd31, ADDR_RING_TIMEOUTS};
-    logic [11:0] unmapped [$] = '{12'h004, 12'h00E, 12'h024, 12'h03F, 12'h060, 12'h0FF, 12'h280, 12'hA00, 12'hFFC};
+    logic [11:0] unmapped [$] = '{12'h00E, 12'h024, 12'h03F, 12'h060, 12'h0FF, 12'h280, 12'hA00, 12'hFFC};
 
     chip_reset();
     read_lanes();
diff --git a/tb/kcbf_tb_pkg.sv b/tb/kcbf_tb_pkg.sv
index 341550d..fb13ad7 100644
--- a/tb/kcbf_tb_pkg.sv
+++ b/tb/kcbf_tb_pkg.sv
@@ -7,17 +7,19 @@
 package kcbf_tb_pkg;
 
   // ---------------------------------------------------------------- chip
-  localparam int          BUNCHES      = 176;
-  localparam int          SLOTS        = 32;
-  localparam int          CAPTURE_TURNS = 8;
-  localparam int          GROUP_HCLK   = CAPTURE_TURNS * BUNCHES;
-  localparam logic [31:0] CHIP_ID      = 32'h4B43_4246;
+  localparam int          BUNCHES        = 176;
+  localparam int          SLOTS          = 32;
+  localparam int          CAPTURE_TURNS  = 8;
+  localparam int          GROUP_HCLK     = CAPTURE_TURNS * BUNCHES;
+  localparam logic [31:0] CHIP_ID        = 32'h4B43_4246;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   // ---------------------------------------------------------------- registers
   localparam logic [11:0] ADDR_ID               = 12'h000;
   localparam logic [11:0] ADDR_CONFIG           = 12'h001;
   localparam logic [11:0] ADDR_CTRL             = 12'h002;
   localparam logic [11:0] ADDR_STATUS           = 12'h003;
+  localparam logic [11:0] ADDR_REVISION         = 12'h004;
   localparam logic [11:0] ADDR_MARKER_ERRORS    = 12'h005;
   localparam logic [11:0] ADDR_TRIGGER_IGNORED  = 12'h006;
   localparam logic [11:0] ADDR_OVERRUNS         = 12'h007;
@@ -120,7 +122,7 @@ package kcbf_tb_pkg;
   endfunction
 
   function automatic bit is_mapped(logic [11:0] addr);
-    if (addr <= 12'h003 || (addr >= 12'h005 && addr <= 12'h00D)) return 1;
+    if (addr <= 12'h00D) return 1;
     if (addr >= 12'h010 && addr <= 12'h023) return 1;
     if (addr >= 12'h040 && addr <= 12'h05F) return 1;
     if (addr >= 12'h100 && addr <= 12'h27F) return 1;
@@ -140,6 +142,7 @@ package kcbf_tb_pkg;
   function automatic logic [31:0] reset_value(logic [11:0] addr, int lanes);
     if (addr == ADDR_ID) return CHIP_ID;
     if (addr == ADDR_CONFIG) return lanes;
+    if (addr == ADDR_REVISION) return REVISION_VALUE;
     if (addr == ADDR_CAPTURE_INTERVAL) return capture_interval_reset(lanes);
     if (addr == ADDR_FIT_RHO) return 32'hFAE1;
     if (addr == ADDR_FIT_THRESHOLD) return 32'h0010;
diff --git a/tb/models/kit_cells.sv b/tb/models/kit_cells.sv
index 2ed4833..b4b3b42 100644
--- a/tb/models/kit_cells.sv
+++ b/tb/models/kit_cells.sv
@@ -21,6 +21,23 @@ module sg13g2_slgcp_1 (
 
 endmodule
 
+// ---------------------------------------------------------------- tie cells
+module sg13g2_tiehi (
+  output L_HI
+);
+
+  assign L_HI = 1'b1;
+
+endmodule
+
+module sg13g2_tielo (
+  output L_LO
+);
+
+  assign L_LO = 1'b0;
+
+endmodule
+
 // ---------------------------------------------------------------- clock cells
 module sg13g2_mux2_2 (
   output X,
