diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,12 +62,12 @@
       "+test=ring +verilator+quiet",
       "+test=errors +verilator+quiet",
       "+test=shared +verilator+quiet",
-      "+test=markers,trip +verilator+quiet",
+      "+test=markers,trip,table_jump +verilator+quiet",
       "+test=rails +verilator+quiet",
       "+test=silent_then_growing +verilator+quiet",
-      "+test=tune_leak +verilator+quiet",
+      "+test=tune_leak,fit_limits +verilator+quiet",
       "+test=image +verilator+quiet",
-      "+test=excite +verilator+quiet"
+      "+test=excite,trigger_reset +verilator+quiet"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/kcbf_model.py b/model/kcbf_model.py
--- a/model/kcbf_model.py
+++ b/model/kcbf_model.py
@@ -22,7 +22,7 @@
 STEP_FACTOR = 1525201
 INTERVAL_RESET = {2: 320, 3: 224, 4: 160, 5: 144}
 CHIP_ID = 0x4B434246
-REVISION = 0x00000102
+REVISION = 0x00000104
 
 # Pessimistic bclk cycles from the end of the transform to the bank switch.
 # Only used to place register writes and the end of a stream, never for a
@@ -188,7 +188,7 @@
         z1 = complex(re1, im1) * scale
 
         p = state.p / (rho + state.p * abs(z0) ** 2)
-        p = min(max(p, p_min), p_max)
+        p = max(min(p, p_max), p_min)
         k = p * z0.conjugate()
         ratio = state.ratio + k * (z1 - state.ratio * z0)
         limit = 2.0 - 2.0 ** -22
diff --git a/rtl/kcbf_capture.sv b/rtl/kcbf_capture.sv
--- a/rtl/kcbf_capture.sv
+++ b/rtl/kcbf_capture.sv
@@ -73,7 +73,20 @@
     .q     (trig_sync)
   );
 
-  assign trig_rise = trig_sync && !trig_last;
+  // The synchronizer holds 0 through a reset, so an input already high at
+  // its release would read as a new edge. Edges count only from the third
+  // cycle on, once trig_last holds the input's level at the release.
+  logic [1:0] trig_settle;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trig_settle <= 2'd0;
+    end else if (trig_settle != 2'd3) begin
+      trig_settle <= trig_settle + 2'd1;
+    end
+  end
+
+  assign trig_rise = trig_sync && !trig_last && (trig_settle == 2'd3);
 
   // ---------------------------------------------------------------- decisions
   logic        capturing;
diff --git a/rtl/kcbf_drive.sv b/rtl/kcbf_drive.sv
--- a/rtl/kcbf_drive.sv
+++ b/rtl/kcbf_drive.sv
@@ -99,6 +99,8 @@
   // ---------------------------------------------------------------- burst
   logic        trig_sync;
   logic        trig_last;
+  logic        trig_rise;
+  logic [1:0]  trig_settle;
   logic        burst_pending;
   logic [15:0] burst_left;
   logic [15:0] burst_left_next;
@@ -110,6 +112,17 @@
     .q     (trig_sync)
   );
 
+  // A level held across a reset is no edge: see the capture's trigger
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trig_settle <= 2'd0;
+    end else if (trig_settle != 2'd3) begin
+      trig_settle <= trig_settle + 2'd1;
+    end
+  end
+
+  assign trig_rise = trig_sync && !trig_last && (trig_settle == 2'd3);
+
   always_comb begin
     if (burst_pending) begin
       burst_left_next = burst_copy;
@@ -128,9 +141,9 @@
     end else begin
       trig_last <= trig_sync;
       if (turn_point) begin
-        burst_pending <= trig_sync && !trig_last;
+        burst_pending <= trig_rise;
         burst_left    <= burst_left_next;
-      end else if (trig_sync && !trig_last) begin
+      end else if (trig_rise) begin
         burst_pending <= 1'b1;
       end
     end
diff --git a/rtl/kcbf_fit.sv b/rtl/kcbf_fit.sv
--- a/rtl/kcbf_fit.sv
+++ b/rtl/kcbf_fit.sv
@@ -529,13 +529,20 @@
     end
   end
 
+  // The maximum first, then the minimum, so that the minimum wins
+  logic [15:0] p_limited;
+
   always_comb begin
     if (quotient > 18'(cfg_fit_p_max)) begin
-      p_new = cfg_fit_p_max;
-    end else if (quotient[15:0] < cfg_fit_p_min) begin
+      p_limited = cfg_fit_p_max;
+    end else begin
+      p_limited = quotient[15:0];
+    end
+
+    if (p_limited < cfg_fit_p_min) begin
       p_new = cfg_fit_p_min;
     end else begin
-      p_new = quotient[15:0];
+      p_new = p_limited;
     end
   end
 
diff --git a/rtl/kcbf_frontend.sv b/rtl/kcbf_frontend.sv
--- a/rtl/kcbf_frontend.sv
+++ b/rtl/kcbf_frontend.sv
@@ -247,9 +247,11 @@
 
   assign take = (tbl_wr_toggle != table_seen) && !pending;
 
-  // Write a word in the cycle after port B read it, unless B reads it again
-  assign fire = pending && !clearing &&
-                (((read_addr == pending_addr) && (read_next != pending_addr)) ||
+  // Write a word in the cycle after port B read it, unless B reads it again.
+  // Outside ALIGNED the count can jump past the word, so the write goes at
+  // once, in any cycle in which port B reads another word.
+  assign fire = pending && !clearing && (read_next != pending_addr) &&
+                ((read_addr == pending_addr) || (state != STATE_ALIGNED) ||
                  (pending_addr > LAST_BUNCH));
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/kcbf_regs.sv b/rtl/kcbf_regs.sv
--- a/rtl/kcbf_regs.sv
+++ b/rtl/kcbf_regs.sv
@@ -71,7 +71,7 @@
   localparam logic [31:0] CHIP_ID         = 32'h4B43_4246;
   localparam logic [3:0]  LANE_COUNT      = 4'(kcbf_pkg::NUM_LANES);
   localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
-  localparam logic [7:0]  REVISION_MINOR  = 8'd2;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd4;
 
   localparam logic [3:0]  STATUS_OK       = 4'h0;
   localparam logic [3:0]  STATUS_BAD_ADDR = 4'h4;
diff --git a/tb/kcbf_tb.sv b/tb/kcbf_tb.sv
--- a/tb/kcbf_tb.sv
+++ b/tb/kcbf_tb.sv
@@ -228,6 +228,8 @@
   int     pattern      = PAT_NOISE;
   bit     marker_on    = 0;
   longint marker_base  = 0;
+  int     marker_period = BUNCHES;
+  longint noise_base   = 0;
   longint marker_drop  = -1;
   longint marker_extra = -1;
   longint impulse_cycle = -1;
@@ -485,11 +487,11 @@
     case (source)
       SRC_SYNTH: begin
         if (marker_on && n >= marker_base)
-          marker = ((n - marker_base) % BUNCHES) == 0;
+          marker = ((n - marker_base) % marker_period) == 0;
         if (n == marker_drop) marker = 0;
         if (n == marker_extra) marker = 1;
         case (pattern)
-          PAT_NOISE:   value = noise_sample(n);
+          PAT_NOISE:   value = noise_sample(n - noise_base);
           PAT_MODES:   value = mode_sample(n);
           PAT_IMPULSE: begin
             value = (n == impulse_cycle) ? impulse_value : 0;
@@ -1215,10 +1217,11 @@
 
   task automatic start_markers(input int lead = 40);
     sync_bclk();
-    marker_drop  = -1;
-    marker_extra = -1;
-    marker_base  = cycle + lead;
-    marker_on    = 1;
+    marker_drop   = -1;
+    marker_extra  = -1;
+    marker_period = BUNCHES;
+    marker_base   = cycle + lead;
+    marker_on     = 1;
   endtask
 
   task automatic wait_aligned();
@@ -3469,6 +3472,337 @@
   endtask
 
   // ==========================================================================
+  // Test: table writes while the count jumps
+  // ==========================================================================
+  // After REALIGN a marker every 60 samples keeps the counter in CHECK, and
+  // each marker loads it again at count 60, so port B reads only words 4 to
+  // 63. Table writes to other words must still reach the RAM, and the
+  // register file must stay free for the next access.
+
+  localparam int JUMP_PERIOD = 60;
+
+  task automatic test_table_jump();
+    logic [167:0] frames [$];
+    int           lengths [$];
+    logic [31:0]  data;
+    logic [3:0]   status;
+    longint       s0;
+    int           gap;
+    logic [13:0]  word_far   = 14'h1123;
+    logic [13:0]  word_near  = 14'h1F38;
+    logic [13:0]  word_timed = 14'h10C8;
+
+    chip_reset();
+    read_lanes();
+    setup_feedback();
+    source  = SRC_SYNTH;
+    pattern = PAT_NOISE;
+    start_markers();
+    wait_aligned();
+
+    // REALIGN with the markers stopped. Until the write has returned the DAC
+    // word may also be 0, since the cycle in which REALIGN lands is not seen
+    // at the pins.
+    marker_on      = 0;
+    fe_loose_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    reg_write(ADDR_CTRL, CTRL_FB_ON | CTRL_REALIGN);
+    fe_state       = SEEK;
+    fe_candidate   = 0;
+    fe_loose_until = cycle;
+
+    // markers every 60 samples from s0 on
+    sync_bclk();
+    s0            = cycle + 20;
+    marker_period = JUMP_PERIOD;
+    marker_base   = s0;
+    marker_on     = 1;
+
+    // table writes and reads while the count runs 0 to 59
+    wait_cycle(s0 + 200);
+    ring_write(dut_hop(), ADDR_OFFSET_TABLE + 12'd120, {18'h0, word_far}, status);
+    check(status == ST_OK, $sformatf("table write of word 120 with the count running 0 to 59 answered %s, expected OK",
+                                     status_name(status)));
+    wait_cycles(400);
+    ring_read(dut_hop(), ADDR_STATUS, data, status);
+    check(status == ST_OK && (data & (STATUS_TABLE_BUSY | STATUS_ALIGNED)) == 0,
+          $sformatf("STATUS read 400 bclk cycles after the write of word 120 answered %s with %h, expected OK with TABLE_BUSY and ALIGNED at 0",
+                    status_name(status), data));
+    ring_write(dut_hop(), ADDR_OFFSET_TABLE + 12'd7, {18'h0, word_near}, status);
+    check(status == ST_OK, $sformatf("table write of word 7 after the write of word 120 answered %s, expected OK",
+                                     status_name(status)));
+    ring_read(dut_hop(), ADDR_ID, data, status);
+    check(status == ST_OK && data == CHIP_ID,
+          $sformatf("ID read after the table writes answered %s with %h, expected OK with %h", status_name(status), data, CHIP_ID));
+    wait_rclk(200);
+    ring_read(dut_hop(), ADDR_ID, data, status);
+    check(status == ST_OK && data == CHIP_ID,
+          $sformatf("ID read 200 rclk cycles after the table writes answered %s with %h, expected OK with %h",
+                    status_name(status), data, CHIP_ID));
+
+    // A write cut short after its WDATA, and STATUS read by a frame that the
+    // chip takes 177 + 24 bclk cycles later, the margin covering the
+    // crossings to qclk and back. A frame with the served bit set fills the
+    // gap between the two.
+    gap = int'($ceil((BUNCHES + 1 + 24) * bclk_period / rclk_period)) - POS_WAIT;
+    if (gap < 1) gap = 1;
+    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_OFFSET_TABLE + 12'd150, {18'h0, word_timed}));
+    frames.push_back(frame_build(4'h8, CMD_READ, ADDR_ID, 32'h0));
+    frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_STATUS, 32'h0));
+    lengths = '{POS_WAIT, gap, FRAME_NIBBLES};
+    ring_exchange(frames, lengths, -1, -1, 0, 0, status, data);
+    check(status == ST_OK && (data & STATUS_TABLE_BUSY) == 0,
+          $sformatf("STATUS read %0d rclk cycles after the write of word 150 answered %s with %h, expected OK with TABLE_BUSY at 0",
+                    POS_WAIT + gap, status_name(status), data));
+
+    // the three words in use once the counter is aligned again
+    model_table[120] = word_far;
+    model_table[7]   = word_near;
+    model_table[150] = word_timed;
+    dac_context = "table words written while the count ran 0 to 59";
+    start_markers();
+    wait_aligned();
+    wait_turns(2);
+    dac_context = "";
+  endtask
+
+  // ==========================================================================
+  // Test: crossed fit limits
+  // ==========================================================================
+  // With FIT_P_MIN above FIT_P_MAX the minimum wins, so every update takes
+  // P' = FIT_P_MIN. One capture is fitted with the limits crossed and again
+  // with both limits at FIT_P_MIN, each from rst_n, and the two published
+  // sets must agree bit for bit.
+
+  localparam logic [31:0] CROSSED_P_MIN = 32'd5000;
+  localparam logic [31:0] CROSSED_P_MAX = 32'd3000;
+
+  task automatic limited_fit(input logic [31:0] p_max, output ratio_t set [SLOTS], output logic [31:0] valid);
+    int          slots [$];
+    logic [31:0] seq;
+    bit          reached;
+    string       what = $sformatf("FIT_P_MIN %0d, FIT_P_MAX %0d:", CROSSED_P_MIN, p_max);
+
+    chip_reset();
+    read_lanes();
+    reg_write(ADDR_FIT_P_MIN, CROSSED_P_MIN);
+    reg_write(ADDR_FIT_P_MAX, p_max);
+    source  = SRC_SYNTH;
+    pattern = PAT_NOISE;
+    start_markers();
+    wait_aligned();
+
+    // the noise starts again with the captured turn, the same in every call
+    wait_bunch(60);
+    noise_base = next_turn(cycle);
+    pulse_capture_trigger();
+    wait_results(1, transform_us() + 200.0, reached);
+    for (int m = 0; m < SLOTS; m++) slots.push_back(m);
+    read_result_set(slots, set, valid, seq);
+    reg_expect(ADDR_CAPTURES, 1, what);
+  endtask
+
+  task automatic test_fit_limits();
+    ratio_t      crossed [SLOTS];
+    ratio_t      equal   [SLOTS];
+    logic [31:0] crossed_valid;
+    logic [31:0] equal_valid;
+    int          differ = 0;
+
+    limited_fit(CROSSED_P_MAX, crossed, crossed_valid);
+    limited_fit(CROSSED_P_MIN, equal, equal_valid);
+    noise_base = 0;
+
+    check($countones(equal_valid) >= SLOTS / 2,
+          $sformatf("RESULT_VALID %h with both limits at %0d, too few valid slots to compare", equal_valid, CROSSED_P_MIN));
+    check(crossed_valid == equal_valid,
+          $sformatf("RESULT_VALID %h with FIT_P_MIN %0d and FIT_P_MAX %0d, expected %h as with both limits at %0d",
+                    crossed_valid, CROSSED_P_MIN, CROSSED_P_MAX, equal_valid, CROSSED_P_MIN));
+    for (int m = 0; m < SLOTS; m++)
+      if (crossed[m].re != equal[m].re || crossed[m].im != equal[m].im) begin
+        differ++;
+        fail($sformatf("slot %0d reads %h %h with FIT_P_MIN %0d and FIT_P_MAX %0d, expected %h %h as with both limits at %0d",
+                       m, crossed[m].re, crossed[m].im, CROSSED_P_MIN, CROSSED_P_MAX, equal[m].re, equal[m].im,
+                       CROSSED_P_MIN));
+      end
+    note($sformatf("crossed fit limits: %0d valid slots, %0d differ from the fit with both limits at %0d",
+                   $countones(equal_valid), differ, CROSSED_P_MIN));
+  endtask
+
+  // ==========================================================================
+  // Test: triggers held across a reset
+  // ==========================================================================
+  // A trigger input that is already high when a reset ends gives no rising
+  // edge. The counter is kept out of ALIGNED, so a capture trigger shows as
+  // a count of TRIGGER_IGNORED at the next turn start.
+  // A pending excitation burst is taken at the first turn point after the
+  // release, about 170 bclk cycles on, and takes EXC_BURST as copied there.
+  // A ring write cannot land that soon, so bclk is stopped 40 cycles after
+  // the release while EXC_BURST is written. The write answers TIMEOUT and
+  // lands once bclk is back, before that turn point. Once the markers align
+  // the counter, a burst shows as excitation in the DAC words.
+
+  localparam int TRIGGER_BEFORE = 0;
+  localparam int TRIGGER_DURING = 1;
+  localparam int TRIGGER_AFTER  = 2;
+  localparam int HELD_BURST     = 100;
+
+  task automatic hold_triggers(input real high_ns);
+    trig_capture = 1'b1;
+    trig_excite  = 1'b1;
+    fork
+      begin
+        #(high_ns);
+        trig_capture = 1'b0;
+        trig_excite  = 1'b0;
+      end
+    join_none
+  endtask
+
+  task automatic pulse_triggers();
+    trig_capture = 1'b1;
+    trig_excite  = 1'b1;
+    wait_cycles(6);
+    trig_capture = 1'b0;
+    trig_excite  = 1'b0;
+  endtask
+
+  task automatic wait_until(input real t);
+    if (t > $realtime) #(t - $realtime);
+  endtask
+
+  // One reset, rst_n or a core reset of minimum length, with both triggers
+  // rising 10 bclk cycles before it, rising during it, or pulsed 20 bclk
+  // cycles after its release. A held trigger stays high for high_ns.
+  task automatic trigger_reset_case(input bit core, input int timing, input real high_ns);
+    logic [167:0] frames [$];
+    int           lengths [$];
+    logic [3:0]   status;
+    logic [31:0]  data;
+    longint       released;
+    longint       set_edge;
+    longint       clear_edge;
+    real          margin;
+    int           nonzero    = 0;
+    bit           edge_after = timing == TRIGGER_AFTER;
+    string        reset_name = core ? "the core reset" : "rst_n";
+    string        what;
+
+    case (timing)
+      TRIGGER_BEFORE: what = $sformatf("triggers high from 10 bclk cycles before %s to past its end", reset_name);
+      TRIGGER_DURING: what = $sformatf("triggers rising during %s and high past its end", reset_name);
+      default:        what = $sformatf("trigger edges 20 bclk cycles after %s", reset_name);
+    endcase
+
+    // counter out of ALIGNED
+    source    = SRC_SYNTH;
+    pattern   = PAT_NOISE;
+    marker_on = 0;
+    reg_write(ADDR_CTRL, CTRL_REALIGN);
+    fe_state  = SEEK;
+    sync_bclk();
+
+    if (!core) begin
+      if (timing == TRIGGER_BEFORE) begin
+        hold_triggers(high_ns);
+        wait_cycles(10);
+      end
+      fork
+        chip_reset();
+        if (timing == TRIGGER_DURING) begin
+          #(500.0);
+          hold_triggers(high_ns);
+        end
+      join
+      released = release_cycle;
+      if (edge_after) begin
+        wait_cycle(released + 20);
+        pulse_triggers();
+      end
+      wait_cycle(released + 40);
+      @(negedge bclk);
+      bclk_stop = 1;
+      ring_write(dut_hop(), ADDR_EXC_BURST, HELD_BURST, status);
+    end else begin
+      // set, clear after the minimum length, EXC_BURST just after the window
+      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h1));
+      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h0));
+      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_EXC_BURST, HELD_BURST));
+      lengths = '{CORE_RESET_CYCLES, RESET_WINDOW + 1, FRAME_NIBBLES};
+      ring_lock();
+      frame_edges.delete();
+      fork
+        ring_exchange(frames, lengths, 0, -1, 0, 1, status, data);
+        begin
+          wait (frame_edges.size() == frames.size());
+          set_edge   = dut_sample_edge(POS_WAIT - 1, 0);
+          clear_edge = dut_sample_edge(POS_WAIT - 1, 1);
+          if (timing == TRIGGER_BEFORE) begin
+            wait_until(rclk_time(set_edge) - 10.0 * bclk_period);
+            hold_triggers(high_ns);
+          end else if (timing == TRIGGER_DURING) begin
+            wait_until(rclk_time(set_edge) + 0.5 * CORE_RESET_CYCLES * rclk_period);
+            hold_triggers(high_ns);
+          end
+
+          // the core leaves reset at the second bclk edge after the clear
+          wait_redge(clear_edge);
+          released = bclk_edge_after(edge_time(clear_edge), margin) + 1;
+          if (edge_after) begin
+            wait_cycle(released + 20);
+            pulse_triggers();
+          end
+          wait_cycle(released + 40);
+          @(negedge bclk);
+          bclk_stop = 1;
+        end
+      join
+      ring_unlock();
+    end
+
+    // bclk back, and the late answer
+    check(status == ST_TIMEOUT,
+          $sformatf("%s: EXC_BURST written with bclk stopped answered %s, expected TIMEOUT", what, status_name(status)));
+    @(posedge rclk);
+    #(25.0);
+    bclk_stop = 0;
+    wait_rclk(4);
+    dac_force_zero = 0;
+    dac_check_on   = 0;
+
+    reg_expect(ADDR_EXC_BURST, HELD_BURST, {what, ":"});
+    reg_write(ADDR_EXC_FREQ0, (32'd7 << 16) | 32'h2000);
+    reg_write(ADDR_EXC_AMP0, 600);
+    wait_cycle(released + 3 * BUNCHES);
+    reg_read(ADDR_TRIGGER_IGNORED, data);
+    check(data == (edge_after ? 1 : 0),
+          $sformatf("%s: TRIGGER_IGNORED %0d three turns after the release, expected %0d", what, data, edge_after));
+
+    // bursts show once the counter is aligned
+    start_markers();
+    wait_aligned();
+    repeat (2 * BUNCHES) begin
+      @(posedge dac_clk);
+      if (dac_data != 14'h0) nonzero++;
+    end
+    sync_bclk();
+    note($sformatf("%s: TRIGGER_IGNORED %0d, %0d nonzero DAC words in two aligned turns", what, data, nonzero));
+    if (edge_after)
+      check(nonzero > 0, $sformatf("%s: every DAC word 0 over two aligned turns, expected the excitation of a burst", what));
+    else
+      check(nonzero == 0, $sformatf("%s: %0d of %0d DAC words nonzero over two aligned turns, expected 0 without a burst",
+                                    what, nonzero, 2 * BUNCHES));
+  endtask
+
+  task automatic test_trigger_reset();
+    chip_reset();
+    read_lanes();
+    for (int core = 0; core < 2; core++)
+      for (int timing = TRIGGER_BEFORE; timing <= TRIGGER_AFTER; timing++)
+        trigger_reset_case(core[0], timing, 2500.0 + 100.0 * (3 * core + timing));
+    chip_reset();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -3484,32 +3818,38 @@
       "ring":                return 1500.0;
       "clocks":              return 1300.0;
       "trip":                return 5000.0;
+      "fit_limits":          return 2500.0;
       default:               return 800.0;
     endcase
   endfunction
 
   task automatic run_test(input string name);
     test_name  = name;
-    idle_zero  = 0;
-    chain_mode = 0;
-    ring_depth = 1;
-    source     = SRC_IDLE;
+    idle_zero     = 0;
+    chain_mode    = 0;
+    ring_depth    = 1;
+    source        = SRC_IDLE;
+    marker_period = BUNCHES;
+    noise_base    = 0;
     note("start");
     case (name)
-      "workload": test_workload();
-      "clocks":   test_clocks();
-      "resets":   test_resets();
-      "ring":     test_ring();
-      "errors":   test_errors();
-      "shared":   test_shared();
-      "trip":     test_trip();
+      "workload":      test_workload();
+      "clocks":        test_clocks();
+      "resets":        test_resets();
+      "ring":          test_ring();
+      "errors":        test_errors();
+      "shared":        test_shared();
+      "trip":          test_trip();
+      "table_jump":    test_table_jump();
+      "fit_limits":    test_fit_limits();
+      "trigger_reset": test_trigger_reset();
       "image": begin
-                  run_case("image");
-                  run_case("image_residue");
-                end
+                       run_case("image");
+                       run_case("image_residue");
+                     end
       "markers", "rails", "silent_then_growing", "tune_leak", "excite":
-                  run_case(name);
-      default:    fail($sformatf("unknown test %s", name));
+                       run_case(name);
+      default:         fail($sformatf("unknown test %s", name));
     endcase
     note($sformatf("end, %0d DAC words checked, %0d failures so far", dac_checked, error_count));
     dac_checked = 0;
diff --git a/tb/kcbf_tb_pkg.sv b/tb/kcbf_tb_pkg.sv
--- a/tb/kcbf_tb_pkg.sv
+++ b/tb/kcbf_tb_pkg.sv
@@ -12,7 +12,7 @@
   localparam int          CAPTURE_TURNS  = 8;
   localparam int          GROUP_HCLK     = CAPTURE_TURNS * BUNCHES;
   localparam logic [31:0] CHIP_ID        = 32'h4B43_4246;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
 
   // ---------------------------------------------------------------- registers
   localparam logic [11:0] ADDR_ID               = 12'h000;
