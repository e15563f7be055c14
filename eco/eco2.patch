diff --git a/design.json b/design.json
index f5cfd9a..245e9fb 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=ring +verilator+quiet",
       "+test=errors +verilator+quiet",
       "+test=shared +verilator+quiet",
-      "+test=markers +verilator+quiet",
+      "+test=markers,trip +verilator+quiet",
       "+test=rails +verilator+quiet",
       "+test=silent_then_growing +verilator+quiet",
       "+test=tune_leak +verilator+quiet",
diff --git a/model/README.rst b/model/README.rst
index 2896e2a..4e4e76d 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,10 +17,17 @@ needs Python 3 and NumPy.
 
 The model covers the bunch counter with its marker check, the offset and
 enable table, the filter with its fill mask, both excitations, the DAC
-word, the capture scheduler, the transform, the image cancellation, the
-RLS fit, slot reload and the result banks. Every step is exact integer
-arithmetic except the RLS update, which is floating point as the datasheet
-allows. The ring, the clocks and the resets are not modelled.
+word, the feedback trip, the capture scheduler, the transform, the image
+cancellation, the RLS fit, slot reload and the result banks. Every step is
+exact integer arithmetic except the RLS update, which is floating point as
+the datasheet allows. The ring, the clocks and the resets are not
+modelled.
+
+The feedback trip is the one place where the qclk phase shows in the DAC
+words, because ``FB_ON`` is cleared at the first qclk edge after
+``MARKER_ERR`` is set. ``Chip`` therefore takes ``qclk_phase``, and qclk
+rises at the edges n with n mod 4 equal to it (0 by default). With
+``FB_TRIP`` at 0 the phase has no effect, so the cases are unchanged.
 
 ``gen_cases.py`` builds the testbench vectors of ``tests/cases`` with the
 model. The file format and the rules for running a case are given in the
@@ -59,8 +66,16 @@ Image cancellation              ratio error of zf, of the raw envelope and of λ
 R6 leakage                      envelope of modes 9 and 11 over mode 10, with and without the
                                 tune in the kernel
 R5 gain bound                   P after silent captures, ratio error after a growing mode
+Feedback trip                   range of m - n0 for a missing marker and for wrong markers at
+                                each qclk phase, trips at m - n0 = q + 5 and one turn after it,
+                                the filter term kept with ``FB_TRIP`` = 0, ``CTRL`` writes while
+                                tripped
 ==============================  ================================================================
 
+The trip check stops with an assertion where a trip misses the bound of
+datasheet section 4.7 or where a write of ``CTRL`` does not follow note 3
+of the interface document.
+
 The R6 figures seen on the current model are listed below, for mode 10
 driven at ν = 0.2 and the mean envelope magnitude over the eight turns.
 
diff --git a/model/kcbf_model.py b/model/kcbf_model.py
index f632462..af2e62b 100644
--- a/model/kcbf_model.py
+++ b/model/kcbf_model.py
@@ -22,6 +22,7 @@ PHASE_MASK = (1 << 24) - 1
 STEP_FACTOR = 1525201
 INTERVAL_RESET = {2: 320, 3: 224, 4: 160, 5: 144}
 CHIP_ID = 0x4B434246
+REVISION = 0x00000102
 
 # Pessimistic bclk cycles from the end of the transform to the bank switch.
 # Only used to place register writes and the end of a stream, never for a
@@ -32,6 +33,7 @@ ADDR_ID = 0x000
 ADDR_CONFIG = 0x001
 ADDR_CTRL = 0x002
 ADDR_STATUS = 0x003
+ADDR_REVISION = 0x004
 ADDR_MARKER_ERRORS = 0x005
 ADDR_TRIGGER_IGNORED = 0x006
 ADDR_OVERRUNS = 0x007
@@ -62,6 +64,7 @@ ADDR_ENVELOPE_IM = 0x260
 CTRL_FB_ON = 1 << 0
 CTRL_EXC_ON = (1 << 1, 1 << 2)
 CTRL_CAPTURE_AUTO = 1 << 3
+CTRL_FB_TRIP = 1 << 4
 CTRL_REALIGN = 1 << 8
 
 SEEK, CHECK, ALIGNED = "SEEK", "CHECK", "ALIGNED"
@@ -211,9 +214,13 @@ def ratio_word(value):
 
 
 class Chip:
-    def __init__(self, lanes=4):
+    def __init__(self, lanes=4, qclk_phase=0):
         self.lanes = lanes
         self.cycle = 0
+        # qclk rises at the edges n with n % 4 == qclk_phase, where edge n
+        # launches sample n
+        self.qclk_phase = qclk_phase
+        self.trip_at = None
         self.regs = {
             ADDR_CTRL: 0,
             ADDR_EXC_BURST: 0,
@@ -290,7 +297,9 @@ class Chip:
         elif address == ADDR_CTRL:
             if data & CTRL_REALIGN:
                 self.realign()
-            self.regs[ADDR_CTRL] = data & 0xF
+            self.regs[ADDR_CTRL] = data & 0x1F
+            if data & CTRL_FB_TRIP and self.marker_err:
+                self.regs[ADDR_CTRL] &= ~CTRL_FB_ON
         elif address == ADDR_STATUS:
             if data & 2:
                 self.marker_err = False
@@ -308,6 +317,8 @@ class Chip:
             return CHIP_ID
         if address == ADDR_CONFIG:
             return self.lanes
+        if address == ADDR_REVISION:
+            return REVISION
         if address == ADDR_STATUS:
             return self.status()
         counters = {
@@ -392,6 +403,8 @@ class Chip:
         self.cycle = max([self.cycle] + [entry.get("publish", 0) for entry in self.log])
 
     def sample(self, adc, marker):
+        self.settle_trip()
+
         # bunch counter and marker
         self.count = (self.count + 1) % BUNCHES
         turn_start = False
@@ -475,12 +488,34 @@ class Chip:
     def marker_error(self):
         self.marker_err = True
         self.marker_errors = min(self.marker_errors + 1, 0xFFFF)
+        self.schedule_trip()
         self.abort_capture("marker error")
 
+    # -------------------------------------------------------------------------
+    # Feedback trip
+    # -------------------------------------------------------------------------
+
+    def schedule_trip(self):
+        # MARKER_ERR is set at edge 2 of the sample, and the first qclk edge
+        # after it clears FB_ON.
+        if self.trip_at is None:
+            edge = self.cycle + 3
+            self.trip_at = edge + (self.qclk_phase - edge) % 4
+
+    def settle_trip(self):
+        # The drive copies CTRL at edge -4 of a bunch-0 sample, so a clear at
+        # edge q reaches the copy of sample m only if q <= m - 5.
+        if self.trip_at is None or self.trip_at > self.cycle - 5:
+            return
+        self.trip_at = None
+        if self.regs[ADDR_CTRL] & CTRL_FB_TRIP and self.marker_err:
+            self.regs[ADDR_CTRL] &= ~CTRL_FB_ON
+
     def move(self):
         # the marker that moves the counter is itself a mismatch
         self.marker_err = True
         self.marker_errors = min(self.marker_errors + 1, 0xFFFF)
+        self.schedule_trip()
         self.count = 0
         self.state = CHECK
         self.candidate = None
@@ -792,6 +827,92 @@ def check_gain_bound():
           f"last 0x{round(state.p * 2 ** 44):04X} (P_MAX 0xFFFF)")
 
 
+def trip_stream(qclk_phase, counts, fb_trip=True):
+    """Noise through tap 0 with a marker error every five turns, count 0 a missing marker."""
+    base = 40
+    turns = 5 * len(counts) + 8
+    length = base + turns * BUNCHES
+    rng = np.random.default_rng(11 + qclk_phase)
+    adc = rng.integers(-1500, 1501, length)
+    rev = np.zeros(length, dtype=np.int64)
+    rev[base::BUNCHES] = 1
+    ctrl = CTRL_FB_ON | (CTRL_FB_TRIP if fb_trip else 0)
+    errors = []
+    writes = {}
+    for k, count in enumerate(counts):
+        start = base + (5 * k + 4) * BUNCHES
+        if count == 0:
+            rev[start] = 0
+        else:
+            rev[start + count] = 1
+        errors.append(start + count)
+        writes[start + 3 * BUNCHES] = [(ADDR_STATUS, 2), (ADDR_CTRL, ctrl)]
+    chip = Chip(qclk_phase=qclk_phase)
+    chip.write(ADDR_FIR_COEF, 0x4000)
+    chip.write(ADDR_CTRL, ctrl)
+    dac = chip.run(adc, rev, writes)
+    return dac, adc, errors, base
+
+
+def check_trip():
+    print("feedback trip: first DAC word without the filter term, m - n0 (datasheet 4.7)")
+    print("  qclk phase  trials  wrong markers  at q + 5  one turn late")
+    counts = [0, 1, 88, 160] + list(range(162, 172)) + [175, 0]
+    boundary = 0
+    late = 0
+    for qclk_phase in range(4):
+        dac, adc, errors, base = trip_stream(qclk_phase, counts)
+        spans = []
+        at_bound = 0
+        one_late = 0
+        for count, n0 in zip(counts, errors):
+            edge = n0 + 3
+            q = edge + (qclk_phase - edge) % 4 - n0
+            m = n0 + q + 5
+            m += (base - m) % BUNCHES
+            first = next(n for n in range(n0, n0 + 2 * BUNCHES) if dac[n] != adc[n])
+            seen = first - (first - base) % BUNCHES
+            assert dac[first] == 0 and seen == m, (qclk_phase, count, n0, first, m)
+            assert all(dac[n] == 0 for n in range(seen, seen + BUNCHES))
+            assert 8 <= seen - n0 <= 186
+            assert count or seen - n0 == BUNCHES
+            if count:
+                spans.append(seen - n0)
+            at_bound += seen - n0 == q + 5
+            one_late += seen - n0 == q + 4 + BUNCHES
+        boundary += at_bound
+        late += one_late
+        print(f"  {qclk_phase:10d}  {len(counts):6d}  {min(spans):5d} to {max(spans):3d}"
+              f"  {at_bound:8d}  {one_late:13d}")
+    assert boundary > 0 and late > 0
+    print(f"  missing marker: m - n0 = {BUNCHES} at every phase")
+
+    for qclk_phase in range(4):
+        dac, adc, errors, base = trip_stream(qclk_phase, counts, fb_trip=False)
+        aligned = slice(base + BUNCHES, len(adc))
+        assert np.array_equal(dac[aligned], adc[aligned])
+    print("  FB_TRIP = 0: every aligned DAC word keeps the filter term")
+
+    chip = Chip()
+    chip.write(ADDR_CTRL, CTRL_FB_ON | CTRL_FB_TRIP)
+    assert chip.read(ADDR_CTRL) == CTRL_FB_ON | CTRL_FB_TRIP
+    chip.marker_error()
+    chip.cycle = 16
+    chip.settle_trip()
+    assert chip.read(ADDR_CTRL) == CTRL_FB_TRIP
+    chip.write(ADDR_CTRL, CTRL_FB_ON | CTRL_FB_TRIP)
+    assert chip.read(ADDR_CTRL) == CTRL_FB_TRIP
+    chip.write(ADDR_CTRL, CTRL_FB_ON)
+    assert chip.read(ADDR_CTRL) == CTRL_FB_ON
+    chip.write(ADDR_CTRL, CTRL_FB_ON | CTRL_FB_TRIP)
+    assert chip.read(ADDR_CTRL) == CTRL_FB_TRIP
+    chip.write(ADDR_STATUS, 2)
+    chip.write(ADDR_CTRL, CTRL_FB_ON | CTRL_FB_TRIP)
+    assert chip.read(ADDR_CTRL) == CTRL_FB_ON | CTRL_FB_TRIP
+    assert Chip().read(ADDR_REVISION) == REVISION
+    print(f"  FB_ON held at 0 while tripped and taken after the clear of MARKER_ERR, REVISION {REVISION:08X}")
+
+
 def check_cases(directory):
     print(f"replay of the vectors in {directory}")
     for case in sorted(path for path in Path(directory).iterdir() if (path / "adc.hex").exists()):
@@ -809,6 +930,7 @@ def main():
         check_image()
         check_leakage()
         check_gain_bound()
+        check_trip()
     if args.run:
         if (args.run / "adc.hex").exists():
             cycles, dac_errors, read_errors = run_case(args.run)
diff --git a/rtl/kcbf_regs.sv b/rtl/kcbf_regs.sv
index 590b611..0204f10 100644
--- a/rtl/kcbf_regs.sv
+++ b/rtl/kcbf_regs.sv
@@ -71,7 +71,7 @@ module kcbf_regs (
   localparam logic [31:0] CHIP_ID         = 32'h4B43_4246;
   localparam logic [3:0]  LANE_COUNT      = 4'(kcbf_pkg::NUM_LANES);
   localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
-  localparam logic [7:0]  REVISION_MINOR  = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd2;
 
   localparam logic [3:0]  STATUS_OK       = 4'h0;
   localparam logic [3:0]  STATUS_BAD_ADDR = 4'h4;
@@ -145,7 +145,7 @@ module kcbf_regs (
     casez (req_addr)
       12'h000:          read_value = CHIP_ID;
       12'h001:          read_value = {28'h0, LANE_COUNT};
-      12'h002:          read_value = {28'h0, cfg_capture_auto, cfg_exc_on, cfg_fb_on};
+      12'h002:          read_value = {27'h0, cfg_fb_trip, cfg_capture_auto, cfg_exc_on, cfg_fb_on};
       12'h003:          read_value = {26'h0, tbl_busy, stat_fit_busy, stat_xform_busy,
                                       stat_capture_busy, stat_marker_err, stat_aligned};
       12'h004:          read_value = {16'h0, revision};
@@ -178,10 +178,39 @@ module kcbf_regs (
     endcase
   end
 
+  // ---------------------------------------------------------------- feedback trip
+  // While FB_TRIP and STATUS.MARKER_ERR are both set, FB_ON is cleared and
+  // a write of FB_ON = 1 does not take. A write of CTRL counts with its own
+  // FB_TRIP bit, so that FB_TRIP = 1 and FB_ON = 1 written together while
+  // MARKER_ERR is set leave FB_ON at 0 from the first cycle. MARKER_ERR is
+  // a bclk register, sampled at the qclk edge.
+  logic cfg_fb_trip;
+  logic ctrl_write;
+  logic fb_trip_next;
+  logic fb_trip_hit;
+
+  assign ctrl_write   = write_strobe && (req_addr == 12'h002);
+  assign fb_trip_next = ctrl_write ? req_wdata[4] : cfg_fb_trip;
+  assign fb_trip_hit  = fb_trip_next && stat_marker_err;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_fb_on   <= 1'b0;
+      cfg_fb_trip <= 1'b0;
+    end else begin
+      if (ctrl_write) begin
+        cfg_fb_on   <= req_wdata[0];
+        cfg_fb_trip <= req_wdata[4];
+      end
+      if (fb_trip_hit) begin
+        cfg_fb_on <= 1'b0;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------- configuration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cfg_fb_on            <= 1'b0;
       cfg_exc_on           <= 2'b00;
       cfg_capture_auto     <= 1'b0;
       fir_coef             <= '{default: '0};
@@ -203,7 +232,6 @@ module kcbf_regs (
     end else if (write_strobe) begin
       casez (req_addr)
         12'h002: begin
-          cfg_fb_on        <= req_wdata[0];
           cfg_exc_on       <= req_wdata[2:1];
           cfg_capture_auto <= req_wdata[3];
         end
diff --git a/tb/kcbf_tb.sv b/tb/kcbf_tb.sv
index 648d445..40ae0fd 100644
--- a/tb/kcbf_tb.sv
+++ b/tb/kcbf_tb.sv
@@ -228,6 +228,7 @@ module kcbf_tb;
   bit     marker_on    = 0;
   longint marker_base  = 0;
   longint marker_drop  = -1;
+  longint marker_extra = -1;
   longint impulse_cycle = -1;
   int     impulse_value = 0;
 
@@ -240,6 +241,9 @@ module kcbf_tb;
   int     rec_kind   [1024];
   int     rec_expect [1024];
   int     rec_alt    [1024];
+  int     rec_with   [1024];
+  int     rec_bare   [1024];
+  bit     rec_split  [1024];
   int     rec_bunch  [1024];
   longint rec_line   [1024];
 
@@ -287,6 +291,13 @@ module kcbf_tb;
   longint      fe_loose_until  = -1;
 
   bit          model_fb_on     = 0;
+  bit          model_fb_copy   = 0;
+  bit          model_fb_trip   = 0;
+  bit          model_marker_err = 0;
+  longint      trip_at         = -1;
+  longint      trip_error      = -1;
+  longint      qclk_base       = -1;
+  longint      fb_loose_until  = -1;
   int          model_c0        = 0;
   logic [13:0] model_table [BUNCHES];
 
@@ -312,6 +323,12 @@ module kcbf_tb;
     fe_candidate  = 0;
     fe_errors     = 0;
     model_fb_on   = 0;
+    model_fb_copy = 0;
+    model_fb_trip = 0;
+    model_marker_err = 0;
+    trip_at       = -1;
+    trip_error    = -1;
+    fb_loose_until = -1;
     model_c0      = 0;
     model_burst   = 0;
     burst_pending = 0;
@@ -328,8 +345,9 @@ module kcbf_tb;
     foreach (table_pending[b]) table_pending[b] = 0;
   endfunction
 
-  function automatic void model_marker(bit marker);
+  function automatic bit model_marker(bit marker);
     int count = (fe_count + 1) % BUNCHES;
+    bit error = 0;
     case (fe_state)
       SEEK: begin
         if (marker) begin
@@ -359,14 +377,44 @@ module kcbf_tb;
             fe_candidate  = 1;
             fe_cand_count = count;
             fe_cand_turn  = fe_turn;
-            fe_errors++;
           end
+          error = 1;
+          fe_errors++;
         end else if (!marker && count == 0) begin
+          error = 1;
           fe_errors++;
         end
       end
     endcase
     fe_count = count;
+    return error;
+  endfunction
+
+  // ---------------------------------------------------------------- trip
+  // qclk rises every fourth bclk edge from qclk_base on. MARKER_ERR is set
+  // at edge 2 of the sample with the error, and the first qclk edge after
+  // it clears FB_ON. The drive copies FB_ON at edge -4 of every bunch-0
+  // sample, so a clear at edge q reaches the copy of sample m if q <= m - 5.
+  function automatic longint qclk_after(longint position);
+    return position + 1 + ((qclk_base - position - 1) % 4 + 4) % 4;
+  endfunction
+
+  function automatic void model_trip_settle(longint n);
+    if (trip_at >= 0 && trip_at <= n - 5) begin
+      if (model_fb_trip && model_marker_err) model_fb_on = 0;
+      trip_at = -1;
+    end
+  endfunction
+
+  function automatic void model_trip_start(longint n);
+    model_marker_err = 1;
+    if (!model_fb_trip || !model_fb_on || trip_at >= 0) return;
+    if (qclk_base < 0) begin
+      fail($sformatf("marker error at cycle %0d with FB_TRIP set and the qclk phase unknown", n));
+      return;
+    end
+    trip_at    = qclk_after(n + 2);
+    trip_error = n;
   endfunction
 
   // Steps the excitations by one sample and returns their sum.
@@ -401,10 +449,10 @@ module kcbf_tb;
     return sum;
   endfunction
 
-  function automatic int model_dac(int adc, logic [13:0] word, int excitation);
+  function automatic int model_dac(int adc, logic [13:0] word, int excitation, bit fb_on);
     int     x = sat(longint'(adc) - signed_field(word, 12), 12);
     longint y = longint'(model_c0) * x;
-    int     feedback = (model_fb_on && word[12]) ? int'(y >>> 14) : 0;
+    int     feedback = (fb_on && word[12]) ? int'(y >>> 14) : 0;
     return sat(longint'(feedback) + (word[13] ? excitation : 0), 14);
   endfunction
 
@@ -428,14 +476,16 @@ module kcbf_tb;
     int     slot   = int'(n % 1024);
     longint line;
 
-    rec_kind[slot] = REC_NONE;
-    rec_line[slot] = -1;
+    rec_kind[slot]  = REC_NONE;
+    rec_line[slot]  = -1;
+    rec_split[slot] = 0;
 
     case (source)
       SRC_SYNTH: begin
         if (marker_on && n >= marker_base)
           marker = ((n - marker_base) % BUNCHES) == 0;
         if (n == marker_drop) marker = 0;
+        if (n == marker_extra) marker = 1;
         case (pattern)
           PAT_NOISE:   value = noise_sample(n);
           PAT_MODES:   value = mode_sample(n);
@@ -446,7 +496,9 @@ module kcbf_tb;
           default:     value = 0;
         endcase
 
-        model_marker(marker);
+        model_trip_settle(n);
+        if (model_marker(marker)) model_trip_start(n);
+        if (fe_state == ALIGNED && fe_count == 0) model_fb_copy = model_fb_on;
         excitation      = model_excitation();
         rec_bunch[slot] = fe_count;
         if (fe_state != ALIGNED) begin
@@ -454,12 +506,23 @@ module kcbf_tb;
           rec_expect[slot] = 0;
         end else if (table_pending[fe_count]) begin
           rec_kind[slot]   = REC_TABLE;
-          rec_expect[slot] = model_dac(value, model_table[fe_count], excitation);
-          rec_alt[slot]    = model_dac(value, table_new[fe_count], excitation);
+          rec_expect[slot] = model_dac(value, model_table[fe_count], excitation, model_fb_copy);
+          rec_alt[slot]    = model_dac(value, table_new[fe_count], excitation, model_fb_copy);
         end else begin
-          rec_kind[slot]   = (n < fe_loose_until) ? REC_EITHER : REC_EXACT;
-          rec_expect[slot] = model_dac(value, model_table[fe_count], excitation);
-          rec_alt[slot]    = 0;
+          rec_with[slot]   = model_dac(value, model_table[fe_count], excitation, 1);
+          rec_bare[slot]   = model_dac(value, model_table[fe_count], excitation, 0);
+          rec_split[slot]  = 1;
+          rec_expect[slot] = model_fb_copy ? rec_with[slot] : rec_bare[slot];
+          if (n < fe_loose_until) begin
+            rec_kind[slot] = REC_EITHER;
+            rec_alt[slot]  = 0;
+          end else if (n < fb_loose_until) begin
+            rec_kind[slot] = REC_EITHER;
+            rec_alt[slot]  = model_fb_copy ? rec_bare[slot] : rec_with[slot];
+          end else begin
+            rec_kind[slot] = REC_EXACT;
+            rec_alt[slot]  = 0;
+          end
         end
       end
 
@@ -511,6 +574,18 @@ module kcbf_tb;
 
   table_seen_t table_log [$];
 
+  // DAC words seen around a feedback trip, matched with and without the
+  // filter term
+  typedef struct {
+    longint cycle;
+    int     bunch;
+    bit     with_term;
+    bit     bare;
+  } trip_seen_t;
+
+  bit         trip_watch = 0;
+  trip_seen_t trip_log [$];
+
   // latency probe
   bit     probe_armed = 0;
   real    probe_launch = 0.0;
@@ -536,6 +611,14 @@ module kcbf_tb;
         if (seen !== 0)
           fail($sformatf("DAC %h during or just after a reset, expected 0", seen));
       end else begin
+        if (trip_watch && rec_split[slot]) begin
+          trip_seen_t entry;
+          entry.cycle     = n;
+          entry.bunch     = rec_bunch[slot];
+          entry.with_term = seen == dac_word(rec_with[slot]);
+          entry.bare      = seen == dac_word(rec_bare[slot]);
+          trip_log.push_back(entry);
+        end
         case (rec_kind[slot])
           REC_EXACT:
             if (seen !== dac_word(rec_expect[slot]))
@@ -1058,6 +1141,9 @@ module kcbf_tb;
     #(bclk_period * 0.2);
     rst_n         = 1'b1;
     release_cycle = cycle;
+    // The synchronizer releases at the second edge after this one, and
+    // qclk first rises four edges after that.
+    qclk_base     = release_cycle + 6;
     checks_live   = 1;
     ring_abort    = 0;
     ring_restart();
@@ -1073,6 +1159,7 @@ module kcbf_tb;
   task automatic start_markers(input int lead = 40);
     sync_bclk();
     marker_drop  = -1;
+    marker_extra = -1;
     marker_base  = cycle + lead;
     marker_on    = 1;
   endtask
@@ -1094,8 +1181,28 @@ module kcbf_tb;
   task automatic setup_feedback(input logic [31:0] ctrl = CTRL_FB_ON);
     reg_write(ADDR_FIR_COEF, 32'h4000);
     reg_write(ADDR_CTRL, ctrl);
-    model_c0    = 16'h4000;
-    model_fb_on = ctrl[0];
+    model_c0      = 16'h4000;
+    model_fb_on   = ctrl[0];
+    model_fb_trip = ctrl[4];
+  endtask
+
+  // CTRL write that the bench model follows. While FB_TRIP and MARKER_ERR
+  // are both set FB_ON stays 0. The turn start that takes a change of FB_ON
+  // is not known from the pins, so words up to the first turn after the
+  // write has returned may carry either value.
+  task automatic ctrl_write(input logic [31:0] data);
+    bit fb_next = data[0] && !(data[4] && model_marker_err);
+    bit change  = fb_next != model_fb_on;
+    if (change) fb_loose_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    reg_write(ADDR_CTRL, data);
+    model_fb_trip = data[4];
+    model_fb_on   = fb_next;
+    if (change) fb_loose_until = cycle + BUNCHES + 8;
+  endtask
+
+  task automatic marker_err_clear();
+    reg_write(ADDR_STATUS, STATUS_MARKER_ERR);
+    model_marker_err = 0;
   endtask
 
   task automatic pulse_capture_trigger();
@@ -1787,6 +1894,7 @@ module kcbf_tb;
     while (redge < set_edge + 3) @(posedge rclk);
     marker_on = 0;
     model_reset();
+    qclk_base      = -1;
     dac_force_zero = 1;
     dac_check_on   = 1;
   endtask
@@ -2155,6 +2263,13 @@ module kcbf_tb;
       expect_window_read(revision_gaps[i], status, data, "core reset of minimum length in mid-traffic:", ADDR_REVISION);
     end
 
+    // CTRL read first after a core reset in mid-traffic with FB_TRIP set
+    start_traffic();
+    ctrl_write(CTRL_FB_ON | CTRL_CAPTURE_AUTO | CTRL_FB_TRIP);
+    wait_turns(3);
+    core_reset_cut(CORE_RESET_CYCLES, RESET_WINDOW + 1, status, data, ADDR_CTRL);
+    expect_window_read(RESET_WINDOW + 1, status, data, "core reset with FB_TRIP set:", ADDR_CTRL);
+
     // traffic comes back after all of it
     start_traffic();
     wait_turns(4);
@@ -2453,7 +2568,7 @@ module kcbf_tb;
       reg_write(addr, previous);
     end
     reg_write(ADDR_CTRL, 32'hFFFF_FEF7);
-    reg_expect(ADDR_CTRL, 32'h7, "all ones but CAPTURE_AUTO and REALIGN written:");
+    reg_expect(ADDR_CTRL, rw_mask(ADDR_CTRL) & ~CTRL_CAPTURE_AUTO, "all ones but CAPTURE_AUTO and REALIGN written:");
     reg_write(ADDR_CTRL, CTRL_FB_ON);
     wait_turns(2);
     dac_check_on = 1;
@@ -2833,6 +2948,206 @@ module kcbf_tb;
     reg_expect(ADDR_STATUS, STATUS_ALIGNED, "at the end:");
   endtask
 
+  // ==========================================================================
+  // Test: feedback trip
+  // ==========================================================================
+  // Feedback through tap 0 with excitation 0 on, so that a word without the
+  // filter term still carries the excitation.
+
+  localparam logic [31:0] TRIP_CTRL = CTRL_FB_ON | CTRL_FB_TRIP | CTRL_EXC_ON0;
+
+  int trips_at_bound = 0;
+  int trips_one_late = 0;
+
+  // Noise and markers with feedback on, aligned. The turn starts fall
+  // `alignment` edges after a qclk edge, modulo 4.
+  task automatic trip_traffic(input logic [31:0] ctrl, input int alignment);
+    reg_write(ADDR_EXC_FREQ0, (32'd7 << 16) | 32'h2000);
+    reg_write(ADDR_EXC_AMP0, 600);
+    model_step[0]   = phase_step(7, 'h2000);
+    model_amp[0]    = 600;
+    model_exc_on[0] = ctrl[1];
+    setup_feedback(ctrl);
+    reg_expect(ADDR_CTRL, ctrl, "feedback set up:");
+    source  = SRC_SYNTH;
+    pattern = PAT_NOISE;
+    do sync_bclk(); while (((cycle + 41 - qclk_base) % 4 + 4) % 4 != longint'(alignment));
+    start_markers(40);
+    wait_aligned();
+  endtask
+
+  // One marker error a turn ahead: count 0 drops the marker of a turn
+  // start, another count adds a marker at that count, and `moved` drops the
+  // turn start as well. Returns once the turn after the latest possible trip
+  // has reached the DAC.
+  task automatic trip_cause(input int count, input bit moved, output longint n0);
+    longint start;
+    sync_bclk();
+    start = next_turn(cycle) + BUNCHES;
+    if (count == 0 || moved) marker_drop = start;
+    if (count > 0) marker_extra = start + longint'(count);
+    n0 = (count == 0 || moved) ? start : start + longint'(count);
+    trip_log.delete();
+    trip_watch = 1;
+    wait_cycle(n0 + 186 + BUNCHES + 16);
+    trip_watch = 0;
+  endtask
+
+  // The first word without the filter term must be that of the first
+  // bunch-0 sample m with m - n0 >= q + 5, q being the first qclk edge after
+  // edge 2 of sample n0. Words before m carry the term, words from m on
+  // lack it.
+  task automatic trip_check(input longint n0, input bit missing, input string what);
+    longint q          = qclk_after(n0 + 2);
+    longint m          = q + 5;
+    longint first_bare = -1;
+    longint last_with  = -1;
+    int     words      = 0;
+
+    while (bunch_of(m) != 0) m++;
+    foreach (trip_log[i]) begin
+      if (trip_log[i].cycle < n0) continue;
+      words++;
+      if (trip_log[i].bare && !trip_log[i].with_term && first_bare < 0)
+        first_bare = trip_log[i].cycle - longint'(trip_log[i].bunch);
+      if (trip_log[i].with_term && !trip_log[i].bare) last_with = trip_log[i].cycle;
+    end
+    check(trip_error == n0, $sformatf("%s: the bench model took the trip from cycle %0d, the error was placed at %0d",
+                                      what, trip_error, n0));
+    if (first_bare < 0) begin
+      fail($sformatf("%s: no DAC word without the filter term in %0d words after the marker error at cycle %0d",
+                     what, words, n0));
+      return;
+    end
+    if (first_bare != m || last_with >= first_bare || first_bare - n0 < 8 || first_bare - n0 > 186 ||
+        (missing && first_bare - n0 != BUNCHES))
+      fail($sformatf("%s: first DAC word without the filter term at m - n0 = %0d, last with it at %0d, expected m - n0 = %0d (q - n0 = %0d)",
+                     what, first_bare - n0, last_with - n0, m - n0, q - n0));
+    if (m - q == 5) trips_at_bound++;
+    if (m - q == 4 + BUNCHES) trips_one_late++;
+  endtask
+
+  task automatic no_trip_check(input longint n0, input string what);
+    int words = 0;
+    int bare  = 0;
+    foreach (trip_log[i]) begin
+      if (trip_log[i].cycle < n0) continue;
+      words++;
+      if (trip_log[i].bare && !trip_log[i].with_term) bare++;
+    end
+    check(words > BUNCHES && bare == 0,
+          $sformatf("%s: %0d of %0d DAC words after the marker error lack the filter term", what, bare, words));
+  endtask
+
+  // A trip, a write of FB_ON that must not take, the clear of MARKER_ERR
+  // and a write of FB_ON that must.
+  task automatic trip_round(input int count, input bit moved, input string what);
+    longint n0;
+    trip_cause(count, moved, n0);
+    trip_check(n0, count == 0 || moved, what);
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_ON, {what, ", tripped:"});
+    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_MARKER_ERR, {what, ", tripped:"});
+    ctrl_write(TRIP_CTRL);
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_ON, {what, ", FB_ON written while tripped:"});
+    marker_err_clear();
+    reg_expect(ADDR_STATUS, STATUS_ALIGNED, {what, ", MARKER_ERR cleared:"});
+    ctrl_write(TRIP_CTRL);
+    reg_expect(ADDR_CTRL, TRIP_CTRL, {what, ", FB_ON written after the clear:"});
+    wait_turns(2);
+  endtask
+
+  task automatic test_trip();
+    int          counts [$] = '{0, 1, 100, 164, 165, 166, 167, 168, 169, 170, 171, 175};
+    longint      n0;
+    longint      start;
+    logic [3:0]  status;
+    logic [31:0] data;
+
+    trips_at_bound = 0;
+    trips_one_late = 0;
+    chip_reset();
+    reg_expect(ADDR_CTRL, 32'h0, "first access after rst_n:");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after rst_n:");
+    read_lanes();
+
+    // FB_TRIP at 0: marker errors leave the feedback on
+    trip_traffic(TRIP_CTRL & ~CTRL_FB_TRIP, 0);
+    trip_cause(0, 0, n0);
+    no_trip_check(n0, "missing marker with FB_TRIP at 0");
+    trip_cause(90, 0, n0);
+    no_trip_check(n0, "marker at count 90 with FB_TRIP at 0");
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_TRIP, "FB_TRIP at 0 after marker errors:");
+    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_MARKER_ERR, "FB_TRIP at 0 after marker errors:");
+
+    // writes of CTRL while MARKER_ERR is set count with their own FB_TRIP
+    ctrl_write(TRIP_CTRL);
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_ON, "FB_TRIP written while MARKER_ERR is set:");
+    wait_turns(2);
+    ctrl_write(TRIP_CTRL & ~CTRL_FB_TRIP);
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_TRIP, "FB_ON written with FB_TRIP at 0 while MARKER_ERR is set:");
+    wait_turns(2);
+    ctrl_write(TRIP_CTRL);
+    reg_expect(ADDR_CTRL, TRIP_CTRL & ~CTRL_FB_ON, "FB_ON and FB_TRIP written while MARKER_ERR is set:");
+    wait_turns(2);
+    marker_err_clear();
+    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "MARKER_ERR cleared:");
+    ctrl_write(TRIP_CTRL);
+    reg_expect(ADDR_CTRL, TRIP_CTRL, "FB_ON written after MARKER_ERR was cleared:");
+    wait_turns(2);
+
+    // trips at every alignment of the turn start to qclk
+    for (int alignment = 0; alignment < 4; alignment++) begin
+      if (alignment > 0) begin
+        chip_reset();
+        trip_traffic(TRIP_CTRL, alignment);
+      end
+      foreach (counts[i])
+        trip_round(counts[i], 0, (counts[i] == 0) ? $sformatf("alignment %0d, missing marker", alignment)
+                                                   : $sformatf("alignment %0d, marker at count %0d", alignment, counts[i]));
+    end
+    note($sformatf("%0d trips with m - q = 5, %0d with m - q = %0d", trips_at_bound, trips_one_late, 4 + BUNCHES));
+    check(trips_at_bound > 0 && trips_one_late > 0, "the trips did not reach both sides of the bound");
+
+    // a moved marker, and a trip during a capture
+    trip_round(3, 1, "marker moved by 3");
+    trigger_capture(start);
+    trip_round(40, 0, "trip during a capture");
+    reg_expect(ADDR_CAPTURE_ABORTS, 1, "trip during a capture:");
+    reg_expect(ADDR_CAPTURES, 0, "trip during a capture:");
+
+    // core reset during a trip, CTRL read first after it
+    trip_cause(0, 0, n0);
+    trip_check(n0, 1, "missing marker before a core reset");
+    core_reset_cut(CORE_RESET_CYCLES, RESET_WINDOW + 1, status, data, ADDR_CTRL);
+    expect_window_read(RESET_WINDOW + 1, status, data, "core reset during a trip:", ADDR_CTRL);
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a core reset during a trip:");
+    reg_expect(ADDR_STATUS, 32'h0, "after a core reset during a trip:");
+
+    // the same with REVISION read first
+    chip_reset();
+    trip_traffic(TRIP_CTRL, 2);
+    trip_cause(0, 0, n0);
+    trip_check(n0, 1, "missing marker before a core reset");
+    core_reset_cut(CORE_RESET_CYCLES, RESET_WINDOW + 1, status, data, ADDR_REVISION);
+    expect_window_read(RESET_WINDOW + 1, status, data, "core reset during a trip:", ADDR_REVISION);
+    reg_expect(ADDR_CTRL, 32'h0, "after a core reset during a trip:");
+
+    // rst_n during a trip
+    chip_reset();
+    trip_traffic(TRIP_CTRL, 1);
+    trip_cause(0, 0, n0);
+    trip_check(n0, 1, "missing marker before rst_n");
+    chip_reset();
+    reg_expect(ADDR_CTRL, 32'h0, "first access after rst_n during a trip:");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after rst_n during a trip:");
+    reg_expect(ADDR_STATUS, 32'h0, "after rst_n during a trip:");
+
+    // feedback without the trip afterwards
+    trip_traffic(TRIP_CTRL & ~CTRL_FB_TRIP, 3);
+    wait_turns(4);
+    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "at the end:");
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -2848,6 +3163,7 @@ module kcbf_tb;
       "shared":              return 4000.0;
       "ring":                return 1500.0;
       "clocks":              return 1300.0;
+      "trip":                return 5000.0;
       default:               return 800.0;
     endcase
   endfunction
@@ -2866,6 +3182,7 @@ module kcbf_tb;
       "ring":     test_ring();
       "errors":   test_errors();
       "shared":   test_shared();
+      "trip":     test_trip();
       "image": begin
                   run_case("image");
                   run_case("image_residue");
diff --git a/tb/kcbf_tb_pkg.sv b/tb/kcbf_tb_pkg.sv
index fb13ad7..8d00cea 100644
--- a/tb/kcbf_tb_pkg.sv
+++ b/tb/kcbf_tb_pkg.sv
@@ -12,7 +12,7 @@ package kcbf_tb_pkg;
   localparam int          CAPTURE_TURNS  = 8;
   localparam int          GROUP_HCLK     = CAPTURE_TURNS * BUNCHES;
   localparam logic [31:0] CHIP_ID        = 32'h4B43_4246;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   // ---------------------------------------------------------------- registers
   localparam logic [11:0] ADDR_ID               = 12'h000;
@@ -56,6 +56,7 @@ package kcbf_tb_pkg;
   localparam logic [31:0] CTRL_EXC_ON0      = 32'h002;
   localparam logic [31:0] CTRL_EXC_ON1      = 32'h004;
   localparam logic [31:0] CTRL_CAPTURE_AUTO = 32'h008;
+  localparam logic [31:0] CTRL_FB_TRIP      = 32'h010;
   localparam logic [31:0] CTRL_REALIGN      = 32'h100;
 
   localparam logic [31:0] STATUS_ALIGNED      = 32'h01;
@@ -130,7 +131,7 @@ package kcbf_tb_pkg;
   endfunction
 
   function automatic logic [31:0] rw_mask(logic [11:0] addr);
-    if (addr == ADDR_CTRL) return 32'h0000_000F;
+    if (addr == ADDR_CTRL) return 32'h0000_001F;
     if (addr >= ADDR_FIR_COEF && addr < ADDR_FIR_COEF + 8) return 32'h0000_FFFF;
     if (addr == ADDR_EXC_FREQ0 || addr == ADDR_EXC_FREQ1) return 32'h00FF_FFFF;
     if (addr == ADDR_EXC_AMP0 || addr == ADDR_EXC_AMP1) return 32'h0000_0FFF;
