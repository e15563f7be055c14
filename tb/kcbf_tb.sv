// ============================================================================
// kcbf_tb.sv  Self-checking top-level testbench of kcbf_chip
// ============================================================================

`timescale 1ns/1ps

module kcbf_tb;

  import kcbf_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real   bclk_period = 10.0;
  real   rclk_period = 100.0;
  int    seed        = 1;
  string test_list   = "";
  real   watchdog_us = 0.0;
  bit    trace_ring  = 0;
  bit    trace_dac   = 0;

  // Read before any clock starts, since bclk_period sets the first edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", bclk_period)) bclk_period = 10.0;
    if (!$value$plusargs("rclk_period_ns=%f", rclk_period)) rclk_period = 100.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_list)) test_list = "";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 0.0;
    trace_ring = $test$plusargs("trace_ring");
    trace_dac  = $test$plusargs("trace_dac");
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic bclk        = 1'b0;
  logic rclk        = 1'b0;
  bit   bclk_stop   = 0;
  int   bclk_credit = 0;
  bit   done        = 0;

  // While bclk is stopped, each unit of credit gives one more cycle.
  initial begin
    #(bclk_period);
    while (!done) begin
      if (bclk_stop && bclk_credit == 0) begin
        wait (!bclk_stop || bclk_credit > 0 || done);
      end else begin
        if (bclk_stop) bclk_credit--;
        bclk = 1'b1;
        #(bclk_period / 2.0);
        bclk = 1'b0;
        #(bclk_period / 2.0);
      end
    end
  end

  // The first rclk edge is placed so that no rclk edge meets a bclk edge, an
  // ADC change or a reset release at rclk 100 ns and bclk 10 or 8 ns. At
  // another rclk period the edges drift across the bclk cycle.
  initial begin
    #(47.5);
    while (!done) begin
      rclk = 1'b1;
      #(rclk_period / 2.0);
      rclk = 1'b0;
      #(rclk_period / 2.0);
    end
  end

  // ==========================================================================
  // Chip and ring neighbours
  // ==========================================================================

  logic [11:0] adc_data     = '0;
  logic        adc_rev      = 1'b0;
  logic        trig_capture = 1'b0;
  logic        trig_excite  = 1'b0;
  logic        rst_n        = 1'b1;
  logic        test_mode    = 1'b1;
  logic        scan_en      = 1'b0;
  logic [3:0]  scan_in      = '0;
  logic [3:0]  master_din   = '0;
  logic        master_fin   = 1'b0;
  bit          chain_mode   = 0;

  wire  [13:0] dac_data;
  wire         dac_clk;
  wire         rclk_out;
  wire  [3:0]  ring_dout;
  wire         ring_fout;
  wire  [3:0]  scan_out;

  wire         before_rclk_out;
  wire  [3:0]  before_dout;
  wire         before_fout;
  wire         after_rclk_out;
  wire  [3:0]  after_dout;
  wire         after_fout;

  wire         dut_rclk     = chain_mode ? before_rclk_out : rclk;
  wire  [3:0]  dut_ring_din = chain_mode ? before_dout : master_din;
  wire         dut_ring_fin = chain_mode ? before_fout : master_fin;

  kcbf_chip dut (
    .bclk         (bclk),
    .adc_data     (adc_data),
    .adc_rev      (adc_rev),
    .dac_data     (dac_data),
    .dac_clk      (dac_clk),
    .rclk         (dut_rclk),
    .ring_din     (dut_ring_din),
    .ring_fin     (dut_ring_fin),
    .rclk_out     (rclk_out),
    .ring_dout    (ring_dout),
    .ring_fout    (ring_fout),
    .trig_capture (trig_capture),
    .trig_excite  (trig_excite),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  kcbf_ring_peer #(.PATTERN(32'hA11C_E000)) u_peer_before (
    .rclk      (rclk),
    .ring_din  (master_din),
    .ring_fin  (master_fin),
    .rclk_out  (before_rclk_out),
    .ring_dout (before_dout),
    .ring_fout (before_fout)
  );

  kcbf_ring_peer #(.PATTERN(32'hB0B0_0000)) u_peer_after (
    .rclk      (rclk_out),
    .ring_din  (ring_dout),
    .ring_fin  (ring_fout),
    .rclk_out  (after_rclk_out),
    .ring_dout (after_dout),
    .ring_fout (after_fout)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    error_count = 0;
  string test_name   = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("FAIL  %0.1f ns  [%s]  %s", $realtime, test_name, message);
    if (error_count == 60)
      $display("FAIL  further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.1f ns  [%s]  %s", $realtime, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Every run ends here, by letting the event queue run dry, so the last
  // line printed is the verdict.
  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d failures", error_count);
    done = 1;
  endtask

  // A case gets the time that its stream and reads need.
  function automatic void extend_watchdog(real us);
    if ($realtime / 1000.0 + us > watchdog_us) watchdog_us = $realtime / 1000.0 + us;
  endfunction

  // Time budgets are sized at bclk 10 ns and rclk 100 ns, and slower clocks
  // stretch them in proportion.
  function automatic real budget_scale();
    real scale = 1.0;
    if (bclk_period / 10.0 > scale) scale = bclk_period / 10.0;
    if (rclk_period / 100.0 > scale) scale = rclk_period / 100.0;
    return scale;
  endfunction

  initial begin : watchdog
    while (!done) begin
      #(1000.0);
      if (watchdog_us > 0.0 && $realtime > watchdog_us * 1000.0 && !done) begin
        $display("FAIL  %0.1f ns  [%s]  watchdog expired after %0.0f us", $realtime, test_name, watchdog_us);
        $display("BENCH FAIL  watchdog");
        $finish;
      end
    end
  end

  // ==========================================================================
  // bclk cycle count and ADC stream
  // ==========================================================================

  localparam int SRC_IDLE   = 0;
  localparam int SRC_SYNTH  = 1;
  localparam int SRC_VECTOR = 2;

  localparam int PAT_NOISE   = 1;
  localparam int PAT_MODES   = 2;
  localparam int PAT_IMPULSE = 3;

  localparam int REC_NONE   = 0;
  localparam int REC_EXACT  = 1;
  localparam int REC_EITHER = 2;
  localparam int REC_TABLE  = 3;
  localparam int REC_VECTOR = 4;

  longint cycle      = 0;
  real    cycle_time = 0.0;

  int     source       = SRC_IDLE;
  int     pattern      = PAT_NOISE;
  bit     marker_on    = 0;
  longint marker_base  = 0;
  longint marker_drop  = -1;
  longint impulse_cycle = -1;
  int     impulse_value = 0;

  // two coupled-bunch modes for fits: frequency in cycles per sample, growth per turn
  real    mode_freq [2] = '{0.0, 0.0};
  real    mode_amp  [2] = '{0.0, 0.0};
  real    mode_grow [2] = '{1.0, 1.0};

  // sample records, indexed by the launching cycle
  int     rec_kind   [1024];
  int     rec_expect [1024];
  int     rec_alt    [1024];
  int     rec_bunch  [1024];
  longint rec_line   [1024];

  initial
    foreach (rec_kind[i]) rec_kind[i] = REC_NONE;

  function automatic int noise_sample(longint n);
    longint unsigned hash = n * 64'h9E37_79B9_7F4A_7C15;
    hash = hash ^ (hash >> 29);
    return int'(hash % 3001) - 1500;
  endfunction

  function automatic int mode_sample(longint n);
    real value = 0.0;
    real turns = real'(n - marker_base) / BUNCHES;
    for (int k = 0; k < 2; k++)
      value += mode_amp[k] * (mode_grow[k] ** turns) * $cos(2.0 * 3.14159265358979323846 * mode_freq[k] * real'(n));
    return sat(longint'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5)), 12);
  endfunction

  always @(posedge bclk) begin
    cycle      = cycle + 1;
    cycle_time = $realtime;
    #(bclk_period * 0.3);
    launch_sample(cycle);
  end

  // ==========================================================================
  // Front-end model for the synthetic stream
  // ==========================================================================
  // Follows the bunch counter of the chip on the samples the bench drives,
  // and predicts the DAC word for feedback through tap 0 alone.

  localparam int SEEK    = 0;
  localparam int CHECK   = 1;
  localparam int ALIGNED = 2;

  int          fe_state        = SEEK;
  int          fe_count        = 0;
  int          fe_turn         = 0;
  bit          fe_candidate    = 0;
  int          fe_cand_count   = 0;
  int          fe_cand_turn    = 0;
  int          fe_errors       = 0;
  longint      fe_loose_until  = -1;

  bit          model_fb_on     = 0;
  int          model_c0        = 0;
  logic [13:0] model_table [BUNCHES];

  // excitations, from the configuration the chip reads at the turn start
  bit          model_exc_on  [2];
  logic [23:0] model_step    [2];
  int          model_amp     [2];
  int          model_burst   = 0;
  bit          burst_pending = 0;
  int          burst_left    = 0;
  bit          exc_active    [2];
  bit          exc_running   [2];
  logic [23:0] exc_phase     [2];

  // offset table words in flight, old and new, by bunch
  bit          table_pending [BUNCHES];
  logic [13:0] table_new     [BUNCHES];

  function automatic void model_reset();
    fe_state      = SEEK;
    fe_count      = 0;
    fe_turn       = 0;
    fe_candidate  = 0;
    fe_errors     = 0;
    model_fb_on   = 0;
    model_c0      = 0;
    model_burst   = 0;
    burst_pending = 0;
    burst_left    = 0;
    for (int e = 0; e < 2; e++) begin
      model_exc_on[e] = 0;
      model_step[e]   = '0;
      model_amp[e]    = 0;
      exc_active[e]   = 0;
      exc_running[e]  = 0;
      exc_phase[e]    = '0;
    end
    foreach (model_table[b]) model_table[b] = TABLE_FB_EN | TABLE_EXC_EN;
    foreach (table_pending[b]) table_pending[b] = 0;
  endfunction

  function automatic void model_marker(bit marker);
    int count = (fe_count + 1) % BUNCHES;
    case (fe_state)
      SEEK: begin
        if (marker) begin
          count    = 0;
          fe_state = CHECK;
        end
      end
      CHECK: begin
        if (marker) begin
          if (count == 0) begin
            fe_state      = ALIGNED;
            fe_candidate  = 0;
            fe_turn++;
          end else begin
            count = 0;
          end
        end
      end
      default: begin
        if (count == 0) fe_turn++;
        if (marker && count != 0) begin
          if (fe_candidate && fe_cand_count == count && fe_cand_turn == fe_turn - 1) begin
            count        = 0;
            fe_state     = CHECK;
            fe_candidate = 0;
          end else begin
            fe_candidate  = 1;
            fe_cand_count = count;
            fe_cand_turn  = fe_turn;
            fe_errors++;
          end
        end else if (!marker && count == 0) begin
          fe_errors++;
        end
      end
    endcase
    fe_count = count;
  endfunction

  // Steps the excitations by one sample and returns their sum.
  function automatic int model_excitation();
    int sum = 0;
    if (fe_state != ALIGNED) begin
      exc_running = '{0, 0};
      exc_phase   = '{24'h0, 24'h0};
      return 0;
    end
    if (fe_count == 0) begin
      if (burst_pending) begin
        burst_pending = 0;
        burst_left    = model_burst;
      end
      for (int e = 0; e < 2; e++) exc_active[e] = model_exc_on[e] || burst_left > 0;
      if (burst_left > 0) burst_left--;
    end
    for (int e = 0; e < 2; e++) begin
      if (!exc_active[e]) begin
        exc_running[e] = 0;
        exc_phase[e]   = '0;
        continue;
      end
      if (exc_running[e]) exc_phase[e] = exc_phase[e] + model_step[e];
      else begin
        exc_running[e] = 1;
        exc_phase[e]   = '0;
      end
      sum += (sine_table(int'(exc_phase[e][23:14])) * model_amp[e]) >>> 11;
    end
    return sum;
  endfunction

  function automatic int model_dac(int adc, logic [13:0] word, int excitation);
    int     x = sat(longint'(adc) - signed_field(word, 12), 12);
    longint y = longint'(model_c0) * x;
    int     feedback = (model_fb_on && word[12]) ? int'(y >>> 14) : 0;
    return sat(longint'(feedback) + (word[13] ? excitation : 0), 14);
  endfunction

  // ==========================================================================
  // Vector stream
  // ==========================================================================

  localparam int MAX_LINES = 1 << 19;

  logic [15:0] adc_vector [MAX_LINES];
  logic [15:0] dac_vector [MAX_LINES];
  int          vector_lines = 0;
  longint      stream_start = 0;
  bit          idle_zero    = 0;
  int          dac_mismatches = 0;

  task automatic launch_sample(longint n);
    int     excitation;
    int     value  = 0;
    bit     marker = 0;
    int     slot   = int'(n % 1024);
    longint line;

    rec_kind[slot] = REC_NONE;
    rec_line[slot] = -1;

    case (source)
      SRC_SYNTH: begin
        if (marker_on && n >= marker_base)
          marker = ((n - marker_base) % BUNCHES) == 0;
        if (n == marker_drop) marker = 0;
        case (pattern)
          PAT_NOISE:   value = noise_sample(n);
          PAT_MODES:   value = mode_sample(n);
          PAT_IMPULSE: begin
            value = (n == impulse_cycle) ? impulse_value : 0;
            if (n == impulse_cycle) probe_launch = cycle_time;
          end
          default:     value = 0;
        endcase

        model_marker(marker);
        excitation      = model_excitation();
        rec_bunch[slot] = fe_count;
        if (fe_state != ALIGNED) begin
          rec_kind[slot]   = REC_EXACT;
          rec_expect[slot] = 0;
        end else if (table_pending[fe_count]) begin
          rec_kind[slot]   = REC_TABLE;
          rec_expect[slot] = model_dac(value, model_table[fe_count], excitation);
          rec_alt[slot]    = model_dac(value, table_new[fe_count], excitation);
        end else begin
          rec_kind[slot]   = (n < fe_loose_until) ? REC_EITHER : REC_EXACT;
          rec_expect[slot] = model_dac(value, model_table[fe_count], excitation);
          rec_alt[slot]    = 0;
        end
      end

      SRC_VECTOR: begin
        line = n - stream_start;
        if (line >= 0 && line < vector_lines) begin
          value  = signed_field({20'h0, adc_vector[line][11:0]}, 12);
          marker = adc_vector[line][12];
          rec_kind[slot]   = REC_VECTOR;
          rec_expect[slot] = dac_vector[line][13:0];
          rec_line[slot]   = line;
        end else if (line >= vector_lines) begin
          marker = ((line - vector_lines) % BUNCHES) == 0;
        end else begin
          rec_kind[slot]   = REC_EXACT;
          rec_expect[slot] = 0;
        end
      end

      default: begin
        // Idle after a reset: no marker, so the chip stays in SEEK.
        if (idle_zero) begin
          rec_kind[slot]   = REC_EXACT;
          rec_expect[slot] = 0;
        end
      end
    endcase

    adc_data = value[11:0];
    adc_rev  = marker;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checks_live    = 0;
  longint dac_checked    = 0;
  bit     dac_check_on   = 0;
  bit     dac_force_zero = 0;
  longint dac_edges      = 0;
  // DAC words of bunches with a table write in flight: 0 old word, 1 new
  // word, 2 neither, 3 both give the same word
  typedef struct {
    int     bunch;
    longint cycle;
    int     kind;
  } table_seen_t;

  table_seen_t table_log [$];

  // latency probe
  bit     probe_armed = 0;
  real    probe_launch = 0.0;
  real    probe_seen   = -1.0;

  always @(posedge dac_clk) begin
    longint      n;
    int          slot;
    logic [13:0] seen;

    n    = cycle - 6;
    slot = int'(n % 1024);
    seen = dac_data;
    dac_edges++;
    if (trace_dac) $display("DAC  %0d  %h", n, seen);

    if (probe_armed && probe_seen < 0.0 && $realtime > probe_launch && seen != 0)
      probe_seen = $realtime;

    if (checks_live && dac_check_on && n > 0) begin
      if (dac_force_zero || rec_kind[slot] != REC_NONE) dac_checked++;
      if (dac_force_zero) begin
        if (seen !== 0)
          fail($sformatf("DAC %h during or just after a reset, expected 0", seen));
      end else begin
        case (rec_kind[slot])
          REC_EXACT:
            if (seen !== dac_word(rec_expect[slot]))
              fail($sformatf("DAC %h for the sample launched at cycle %0d (bunch %0d), expected %h",
                             seen, n, rec_bunch[slot], dac_word(rec_expect[slot])));
          REC_EITHER:
            if (seen !== dac_word(rec_expect[slot]) && seen !== dac_word(rec_alt[slot]))
              fail($sformatf("DAC %h for the sample launched at cycle %0d (bunch %0d), expected %h or %h",
                             seen, n, rec_bunch[slot], dac_word(rec_expect[slot]), dac_word(rec_alt[slot])));
          REC_TABLE: begin
            table_seen_t entry;
            entry.bunch = rec_bunch[slot];
            entry.cycle = n;
            if (rec_expect[slot] == rec_alt[slot]) entry.kind = (seen == dac_word(rec_expect[slot])) ? 3 : 2;
            else if (seen == dac_word(rec_expect[slot])) entry.kind = 0;
            else if (seen == dac_word(rec_alt[slot])) entry.kind = 1;
            else entry.kind = 2;
            if (entry.kind == 2)
              fail($sformatf("DAC %h for bunch %0d at cycle %0d matches neither the old (%h) nor the new table word (%h)",
                             seen, rec_bunch[slot], n, dac_word(rec_expect[slot]), dac_word(rec_alt[slot])));
            table_log.push_back(entry);
          end
          REC_VECTOR:
            if (seen !== rec_expect[slot][13:0]) begin
              dac_mismatches++;
              if (dac_mismatches <= 20)
                fail($sformatf("DAC %h on line %0d (cycle %0d), expected %h",
                               seen, rec_line[slot], n, rec_expect[slot][13:0]));
            end
          default: ;
        endcase
      end
    end
  end

  // Outputs must be known once reset has acted.
  always @(posedge bclk or negedge bclk or posedge rclk or negedge rclk) begin
    if (checks_live && $isunknown({dac_data, ring_dout, ring_fout, rclk_out, dac_clk, scan_out}))
      fail($sformatf("unknown output: dac_data %b ring_dout %b ring_fout %b rclk_out %b dac_clk %b scan_out %b",
                     dac_data, ring_dout, ring_fout, rclk_out, dac_clk, scan_out));
  end

  // dac_clk is bclk inverted, with one rising edge in every bclk cycle
  longint dac_edges_seen = 0;

  always @(posedge bclk) begin
    longint edges;
    edges = dac_edges;
    if (checks_live && !test_mode && cycle > 2 && edges - dac_edges_seen != 1)
      fail($sformatf("%0d dac_clk rising edges in one bclk cycle", edges - dac_edges_seen));
    dac_edges_seen = edges;
    #(bclk_period * 0.25);
    if (checks_live && !test_mode && dac_clk !== 1'b0)
      fail("dac_clk is not low a quarter cycle after bclk rises");
    #(bclk_period * 0.5);
    if (checks_live && !test_mode && !bclk && dac_clk !== 1'b1)
      fail("dac_clk is not high a quarter cycle after bclk falls");
  end

  longint rclk_out_edges = 0;

  always @(posedge rclk_out) rclk_out_edges++;

  // rclk_out follows the ring clock outside test mode
  always @(posedge dut_rclk) begin
    #(rclk_period * 0.25);
    if (checks_live && !test_mode && rclk_out !== 1'b1)
      fail("rclk_out is not high a quarter cycle after rclk rises");
    #(rclk_period * 0.5);
    if (checks_live && !test_mode && rclk_out !== 1'b0)
      fail("rclk_out is not low a quarter cycle after rclk falls");
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // Frames go out on ring_din at rclk rising edges, 5 ns after the edge.
  // Every nibble sent is logged by edge, so the returned stream can be
  // compared with it at the depth of the chain.

  localparam logic [31:0] RDATA_FILL = 32'h6C3A_95E1;

  logic [4:0]  tx_queue    [$];
  int          tx_position [$];
  longint      redge       = 0;
  logic [4:0]  tx_log          [1024];
  int          tx_log_position [1024];
  real         redge_time      [1024];
  logic [15:0] idle_lfsr   = 16'hACE1;
  int          frame_serial = 0;

  always @(posedge rclk) begin
    logic [4:0] word;
    int         position;
    int         slot;

    redge = redge + 1;
    slot  = int'(redge % 1024);
    redge_time[slot] = $realtime;
    #(5.0);
    if (tx_queue.size() > 0) begin
      word     = tx_queue.pop_front();
      position = tx_position.pop_front();
    end else begin
      idle_lfsr = {idle_lfsr[14:0], idle_lfsr[15] ^ idle_lfsr[13] ^ idle_lfsr[12] ^ idle_lfsr[10]};
      word      = {1'b0, idle_lfsr[3:0]};
      position  = -1;
    end
    {master_fin, master_din} = word;
    tx_log[slot]          = word;
    tx_log_position[slot] = position;
  end

  // ---------------------------------------------------------------- receiver
  bit           rx_on        = 0;
  bit           stream_check = 0;
  int           ring_depth   = 1;
  logic [167:0] rx_frame;
  int           rx_length    = 0;
  logic [167:0] rx_done [$];

  wire          rx_clk  = chain_mode ? after_rclk_out : rclk_out;
  wire  [3:0]   rx_dout = chain_mode ? after_dout : ring_dout;
  wire          rx_fout = chain_mode ? after_fout : ring_fout;

  // Sampled half a cycle after the last chip launched the nibble.
  always @(negedge rx_clk) begin
    longint sent;
    int     slot;
    int     position;

    sent = redge - ring_depth;
    slot = int'(sent % 1024);
    if (trace_ring)
      $display("RING  %0.1f ns  edge %0d  out %b %h  sent %b %h  position %0d", $realtime, redge,
               rx_fout, rx_dout, tx_log[slot][4], tx_log[slot][3:0], tx_log_position[slot]);

    if (!rx_on) begin
      rx_length = 0;
    end else begin
      position = tx_log_position[slot];
      if (stream_check && sent > 0) begin
        if (rx_fout !== tx_log[slot][4])
          fail($sformatf("ring_fout %b returned where %b was sent %0d cycles earlier",
                         rx_fout, tx_log[slot][4], ring_depth));
        else if (position != 0 && position < POS_RDATA && rx_dout !== tx_log[slot][3:0])
          fail($sformatf("ring nibble %h returned where %h was sent (frame position %0d)",
                         rx_dout, tx_log[slot][3:0], position));
      end

      if (rx_fout === 1'b1) begin
        rx_frame          = '0;
        rx_frame[167:164] = rx_dout;
        rx_length         = 1;
      end else if (rx_length > 0 && rx_length < FRAME_NIBBLES) begin
        rx_frame[167 - 4 * rx_length -: 4] = rx_dout;
        rx_length++;
        if (rx_length == FRAME_NIBBLES) begin
          rx_done.push_back(rx_frame);
          rx_length = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- frames
  bit     ring_busy       = 0;
  bit     ring_abort      = 0;
  longint last_frame_edge = 0;
  longint frame_edges [$];
  int     frames_whole    = 0;

  function automatic logic [167:0] frame_build(logic [3:0] hop, logic [3:0] command,
                                               logic [11:0] addr, logic [31:0] wdata);
    logic [167:0] frame;
    logic [15:0]  serial = frame_serial[15:0];
    frame_serial++;
    frame[167:164] = hop;
    frame[163:160] = command;
    frame[159:148] = addr;
    frame[147:116] = wdata;
    frame[115:36]  = {5{serial ^ 16'h5A3C}} ^ 80'h0123_4567_89AB_CDEF_FEDC;
    frame[35:4]    = RDATA_FILL;
    frame[3:0]     = ST_NONE;
    return frame;
  endfunction

  task automatic ring_lock();
    while (ring_busy) @(posedge rclk);
    ring_busy = 1;
  endtask

  task automatic ring_unlock();
    ring_busy = 0;
  endtask

  // Queues frames one after the other, each cut short after lengths[k]
  // nibbles by the start of the next, the last one whole.
  task automatic ring_push(input logic [167:0] frames [$], input int lengths [$]);
    longint first_edge;
    int     total = 0;

    @(posedge rclk);
    #(6.0);
    rx_done.delete();
    frame_edges.delete();
    frames_whole = 0;
    first_edge   = redge + 1;
    foreach (frames[k]) begin
      int length = (k == frames.size() - 1) ? FRAME_NIBBLES : lengths[k];
      if (length == FRAME_NIBBLES) frames_whole++;
      frame_edges.push_back(first_edge + total);
      if (k == frames.size() - 1) last_frame_edge = first_edge + total;
      for (int i = 0; i < length; i++) begin
        tx_queue.push_back({i == 0, frames[k][167 - 4 * i -: 4]});
        tx_position.push_back(i);
      end
      total += length;
    end
  endtask

  // Waits for the last frame queued to come back.
  task automatic ring_collect(output logic [167:0] back, output bit returned);
    longint deadline = last_frame_edge + FRAME_NIBBLES + ring_depth + 3;
    while (rx_done.size() < frames_whole && redge < deadline && !ring_abort) @(posedge rclk);
    returned = rx_done.size() == frames_whole;
    back     = returned ? rx_done[$] : '0;
    if (rx_done.size() > frames_whole)
      fail($sformatf("%0d frames came back where %0d were sent whole", rx_done.size(), frames_whole));
    rx_done.delete();
  endtask

  function automatic int chips_in_ring();
    return chain_mode ? 3 : 1;
  endfunction

  function automatic logic [3:0] dut_hop();
    return chain_mode ? 4'd1 : 4'd0;
  endfunction

  // rclk edge at which the chip under test samples nibble i of frame k
  function automatic longint dut_sample_edge(int i, int k = -1);
    longint start = (k < 0) ? last_frame_edge : frame_edges[k];
    return start + i + 1 + (chain_mode ? 1 : 0);
  endfunction

  function automatic real edge_time(longint e);
    return redge_time[int'(e % 1024)];
  endfunction

  // Checks what every chip must do to a frame and returns its answer.
  // A lost frame returns status 'hE, which no chip sends.
  function automatic void ring_decode(logic [167:0] sent, logic [167:0] back, bit returned,
                                      bit may_be_lost, output logic [31:0] rdata, output logic [3:0] status);
    logic [3:0]  hop     = sent[167:164];
    logic [3:0]  command = sent[163:160];
    logic [11:0] addr    = sent[159:148];
    logic [3:0]  hop_expected;
    int          server;
    string       what = $sformatf("frame hop %h cmd %h addr %h", hop, command, addr);

    rdata  = '0;
    status = 4'hE;
    if (!returned) begin
      if (!may_be_lost) fail($sformatf("%s did not return", what));
      return;
    end

    rdata  = back[35:4];
    status = back[3:0];
    if (back[163:36] !== sent[163:36])
      fail($sformatf("%s came back with its command, address, data or wait field changed", what));

    if (hop[3]) begin
      server       = -1;
      hop_expected = hop;
    end else if (hop[2:0] < chips_in_ring()) begin
      server       = hop[2:0];
      hop_expected = 4'h8;
    end else begin
      server       = -1;
      hop_expected = hop - chips_in_ring();
    end
    if (back[167:164] !== hop_expected)
      fail($sformatf("%s came back with HOP %h, expected %h", what, back[167:164], hop_expected));

    if (server < 0) begin
      if (status !== ST_NONE || rdata !== RDATA_FILL)
        fail($sformatf("%s served by no chip came back with status %h data %h", what, status, rdata));
    end else begin
      if ((command != CMD_READ || status != ST_OK) && rdata !== 32'h0)
        fail($sformatf("%s answered %s with data %h, expected 0", what, status_name(status), rdata));
      if (chain_mode && server != 1) begin
        logic [31:0] pattern = (server == 0) ? 32'hA11C_E000 : 32'hB0B0_0000;
        if (command == CMD_READ || command == CMD_WRITE) begin
          if (status !== ST_OK)
            fail($sformatf("%s answered %s by a neighbour", what, status_name(status)));
          if (command == CMD_READ && rdata !== (pattern | {20'h0, addr}))
            fail($sformatf("%s read %h from a neighbour", what, rdata));
        end else if (status !== ST_BAD_CMD) begin
          fail($sformatf("%s answered %s by a neighbour", what, status_name(status)));
        end
      end
    end
  endfunction

  // Every exchange on the ring runs in the one process below, and tasks
  // hand their frames to it. This keeps a single copy of the frame handling
  // in the compiled bench.
  logic [167:0] request_frames  [$];
  int           request_lengths [$];
  int           request_guard   = -1;
  int           request_restart = -1;
  int           request_pulses  = 0;
  bit           request_lost_ok = 0;
  bit           request_pending = 0;
  logic [31:0]  answer_rdata;
  logic [3:0]   answer_status;

  task automatic restart_bclk_at(input longint e);
    while (redge < e) @(posedge rclk);
    bclk_stop = 0;
  endtask

  // The pulses start 21 ns after the rclk edge, an odd number of ns, so
  // none of their edges meets an rclk edge at rclk 100 ns and bclk 10 or 8 ns.
  task automatic pulse_bclk_at(input longint e, input int pulses);
    while (redge < e) @(posedge rclk);
    #(21.0);
    bclk_credit = pulses;
  endtask

  initial begin : ring_server
    logic [167:0] back;
    bit           returned;

    while (!done) begin
      wait (request_pending || done);
      if (done) break;
      ring_push(request_frames, request_lengths);
      if (request_guard >= 0)
        fork
          guard_core_reset(dut_sample_edge(12, request_guard));
        join_none
      if (request_restart >= 0)
        fork
          restart_bclk_at(dut_sample_edge(request_restart));
        join_none
      if (request_pulses > 0)
        fork
          pulse_bclk_at(dut_sample_edge(POS_WAIT + 1), request_pulses);
        join_none
      ring_collect(back, returned);
      ring_decode(request_frames[request_frames.size() - 1], back, returned, request_lost_ok,
                  answer_rdata, answer_status);
      request_pending = 0;
    end
  end

  // Sends frames, each cut short after lengths[k] nibbles by the start of
  // the next and the last one whole, and returns the answer to the last.
  // With guard set to k, frame k writes the core reset bit in mid-traffic.
  // With restart set to i, bclk starts again once the chip has taken nibble
  // i of the last frame. With pulses set while bclk is stopped, bclk gives
  // that many cycles once the chip has taken the second WAIT nibble.
  task automatic ring_exchange(input logic [167:0] frames [$], input int lengths [$], input int guard,
                               input int restart, input bit may_be_lost, input bit locked,
                               output logic [3:0] status, output logic [31:0] rdata, input int pulses = 0);
    if (!locked) ring_lock();
    request_frames  = frames;
    request_lengths = lengths;
    request_guard   = guard;
    request_restart = restart;
    request_pulses  = pulses;
    request_lost_ok = may_be_lost;
    request_pending = 1;
    wait (!request_pending);
    status = answer_status;
    rdata  = answer_rdata;
    if (!locked) ring_unlock();
  endtask

  task automatic ring_access(input logic [3:0] hop, input logic [3:0] command, input logic [11:0] addr,
                             input logic [31:0] wdata, output logic [31:0] rdata, output logic [3:0] status,
                             input bit may_be_lost = 0);
    logic [167:0] frames [$];
    int           lengths [$];
    frames.push_back(frame_build(hop, command, addr, wdata));
    lengths.push_back(FRAME_NIBBLES);
    ring_exchange(frames, lengths, -1, -1, may_be_lost, 0, status, rdata);
  endtask

  task automatic ring_write(input logic [3:0] hop, input logic [11:0] addr, input logic [31:0] data,
                            output logic [3:0] status);
    logic [31:0] rdata;
    ring_access(hop, CMD_WRITE, addr, data, rdata, status);
  endtask

  task automatic ring_read(input logic [3:0] hop, input logic [11:0] addr, output logic [31:0] data,
                           output logic [3:0] status);
    ring_access(hop, CMD_READ, addr, 32'h0, data, status);
  endtask

  // ---------------------------------------------------------------- registers
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [3:0] status;
    ring_write(dut_hop(), addr, data, status);
    if (status !== ST_OK)
      fail($sformatf("write %h to %03h answered %s", data, addr, status_name(status)));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [3:0] status;
    ring_read(dut_hop(), addr, data, status);
    if (status !== ST_OK)
      fail($sformatf("read of %03h answered %s", addr, status_name(status)));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s register %03h reads %h, expected %h", what, addr, data, expected));
  endtask

  // ==========================================================================
  // Chip control
  // ==========================================================================

  int lanes = 4;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge bclk);
  endtask

  task automatic wait_rclk(int n);
    repeat (n) @(posedge rclk);
  endtask

  task automatic wait_turns(int n);
    wait_cycles(n * BUNCHES);
  endtask

  // ---------------------------------------------------------------- ring timing
  // Ring times in bclk cycles, from the two periods. An access sends its
  // frame from the first rclk edge after the call, and the chip takes the
  // last WDATA nibble POS_WAIT + 1 edges after that one.
  function automatic real rclk_cycles(real n);
    return n * rclk_period / bclk_period;
  endfunction

  // from the call to the earliest edge that can take the access
  function automatic longint access_lead();
    return longint'(rclk_cycles(POS_WAIT + 1 + (chain_mode ? 1 : 0)));
  endfunction

  // from the call to the return of a whole frame, at most
  function automatic longint access_cycles();
    return longint'(rclk_cycles(FRAME_NIBBLES + ring_depth + 3));
  endfunction

  // bclk cycle in which the chip took the last WDATA nibble of the last
  // frame sent, with bclk running since
  function automatic longint last_taken_cycle();
    real taken_time = edge_time(dut_sample_edge(POS_WAIT - 1));
    return cycle - longint'($ceil((cycle_time - taken_time) / bclk_period));
  endfunction

  // Waits for a rising bclk edge and lets the cycle count settle.
  task automatic sync_bclk();
    @(posedge bclk);
    #(bclk_period * 0.1);
  endtask

  function automatic int bunch_of(longint n);
    return int'(((n - marker_base) % BUNCHES + BUNCHES) % BUNCHES);
  endfunction

  // Waits for the edge that launches the sample of bunch b.
  task automatic wait_bunch(int b);
    do sync_bclk(); while (bunch_of(cycle) != b);
  endtask

  // Turns the receiver and the stream check on again after the ring clock
  // or its reset came back, unless another reset began in the meantime.
  int reset_serial = 0;

  task automatic ring_restart();
    int serial = reset_serial;
    fork
      begin
        wait_rclk(2);
        if (serial == reset_serial) rx_on = 1;
        wait_rclk(ring_depth + 2);
        if (serial == reset_serial) stream_check = 1;
      end
    join_none
  endtask

  // rst_n low for at least low_ns with both clocks running, released
  // 0.2 bclk periods after a rising bclk edge. Markers stop, so the chip is
  // in SEEK until the test starts them again.
  longint release_cycle = 0;

  task automatic chip_reset(input real low_ns = 1000.0);
    reset_serial++;
    rx_on          = 0;
    stream_check   = 0;
    marker_on      = 0;
    dac_check_on   = 1;
    dac_force_zero = 1;
    idle_zero      = 1;
    rst_n          = 1'b0;
    model_reset();
    ring_abort = 1;
    tx_queue.delete();
    tx_position.delete();
    #(low_ns);
    @(posedge bclk);
    #(bclk_period * 0.2);
    rst_n         = 1'b1;
    release_cycle = cycle;
    checks_live   = 1;
    ring_abort    = 0;
    ring_restart();
    fork
      begin
        int serial = reset_serial;
        wait_cycles(12);
        if (serial == reset_serial) dac_force_zero = 0;
      end
    join_none
  endtask

  task automatic start_markers(input int lead = 40);
    sync_bclk();
    marker_drop  = -1;
    marker_base  = cycle + lead;
    marker_on    = 1;
  endtask

  task automatic wait_aligned();
    logic [31:0] status;
    int          turns = 0;
    while (fe_state != ALIGNED && turns < 4) begin
      wait_turns(1);
      turns++;
    end
    check(fe_state == ALIGNED, "the bench model did not align");
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    check(status[0] == 1'b1, $sformatf("STATUS %h does not show ALIGNED two turns after the markers started", status));
  endtask

  // Feedback through tap 0 at unit gain, so the DAC word is x.
  task automatic setup_feedback(input logic [31:0] ctrl = CTRL_FB_ON);
    reg_write(ADDR_FIR_COEF, 32'h4000);
    reg_write(ADDR_CTRL, ctrl);
    model_c0    = 16'h4000;
    model_fb_on = ctrl[0];
  endtask

  task automatic pulse_capture_trigger();
    trig_capture = 1'b1;
    wait_cycles(6);
    trig_capture = 1'b0;
    wait_cycles(6);
  endtask

  task automatic pulse_excite_trigger();
    trig_excite = 1'b1;
    wait_cycles(6);
    trig_excite = 1'b0;
    wait_cycles(6);
  endtask

  task automatic read_lanes();
    logic [31:0] config_word;
    reg_read(ADDR_CONFIG, config_word);
    lanes = config_word[3:0];
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("CONFIG %h holds no lane count from 2 to 5", config_word));
      lanes = 4;
    end
  endtask

  // Transform time of one capture in microseconds.
  function automatic real transform_us();
    return 2.0 * transform_hclk(lanes) * bclk_period / 1000.0;
  endfunction

  // Polls RESULT_SEQ until it reaches target, for at most limit_us.
  task automatic wait_results(input int target, input real limit_us, output bit reached);
    logic [31:0] seq;
    real         deadline = $realtime + limit_us * 1000.0;
    reached = 0;
    while (!reached && $realtime < deadline) begin
      reg_read(ADDR_RESULT_SEQ, seq);
      if (seq[15:0] == target[15:0]) reached = 1;
      else if (seq[15:0] > target[15:0]) begin
        fail($sformatf("RESULT_SEQ went past %0d to %0d", target, seq[15:0]));
        return;
      end else wait_cycles(400);
    end
    if (!reached) fail($sformatf("RESULT_SEQ did not reach %0d within %0.0f us", target, limit_us));
  endtask

  // ==========================================================================
  // Vector cases
  // ==========================================================================

  typedef struct {
    longint      cycle;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] tolerance;
  } access_t;

  access_t case_config [$];
  access_t case_writes [$];
  access_t case_reads  [$];
  int      case_cycles;
  int      case_captures;
  int      case_results;

  task automatic read_lines(input string path, output string lines [$], output bit found);
    int    fd;
    string line;
    lines.delete();
    fd    = $fopen(path, "r");
    found = (fd != 0);
    if (!found) return;
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() >= 1 && line.substr(0, 0) == "#") continue;
      lines.push_back(line);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name, output bit ok);
    string   base = {"tests/cases/", name, "/"};
    string   lines [$];
    bit      found;
    int      value;
    int      fields;
    access_t entry;
    string   key;

    ok = 1;
    case_config.delete();
    case_writes.delete();
    case_reads.delete();
    case_cycles   = -1;
    case_captures = -1;
    case_results  = -1;

    read_lines({base, "adc.hex"}, lines, found);
    if (!found) begin fail({"vector file missing: ", base, "adc.hex"}); ok = 0; return; end
    vector_lines = 0;
    foreach (lines[i])
      if ($sscanf(lines[i], "%h", value) == 1 && vector_lines < MAX_LINES) begin
        adc_vector[vector_lines] = value[15:0];
        vector_lines++;
      end

    read_lines({base, "dac.hex"}, lines, found);
    if (!found) begin fail({"vector file missing: ", base, "dac.hex"}); ok = 0; return; end
    value = 0;
    foreach (lines[i]) begin
      int word;
      if ($sscanf(lines[i], "%h", word) == 1 && value < MAX_LINES) begin
        dac_vector[value] = word[15:0];
        value++;
      end
    end
    if (value != vector_lines) begin
      fail($sformatf("%s: %0d ADC lines but %0d DAC lines", name, vector_lines, value));
      ok = 0;
    end

    read_lines({base, "config.txt"}, lines, found);
    if (!found) begin fail({"vector file missing: ", base, "config.txt"}); ok = 0; return; end
    foreach (lines[i]) begin
      int addr;
      int data;
      if ($sscanf(lines[i], "%h %h", addr, data) == 2) begin
        entry.cycle = 0;
        entry.addr  = addr[11:0];
        entry.data  = data;
        case_config.push_back(entry);
      end
    end

    read_lines({base, "writes.txt"}, lines, found);
    foreach (lines[i]) begin
      int at;
      int addr;
      int data;
      if ($sscanf(lines[i], "%h %h %h", at, addr, data) == 3) begin
        entry.cycle = at;
        entry.addr  = addr[11:0];
        entry.data  = data;
        case_writes.push_back(entry);
      end
    end

    read_lines({base, "reads.txt"}, lines, found);
    if (!found) begin fail({"vector file missing: ", base, "reads.txt"}); ok = 0; return; end
    foreach (lines[i]) begin
      int addr;
      int data;
      int tolerance;
      if ($sscanf(lines[i], "%h %h %h", addr, data, tolerance) == 3) begin
        entry.cycle     = 0;
        entry.addr      = addr[11:0];
        entry.data      = data;
        entry.tolerance = tolerance;
        case_reads.push_back(entry);
      end
    end

    read_lines({base, "case.txt"}, lines, found);
    if (!found) begin fail({"vector file missing: ", base, "case.txt"}); ok = 0; return; end
    foreach (lines[i]) begin
      key    = "";
      fields = $sscanf(lines[i], "%s %d", key, value);
      if (fields == 2 && key == "cycles") case_cycles = value;
      if (fields == 2 && key == "captures") case_captures = value;
      if (fields == 2 && key == "results") case_results = value;
    end

    if (vector_lines == 0 || case_results < 0 || case_reads.size() == 0) begin
      fail($sformatf("%s: empty or incomplete case (%0d lines, results %0d, %0d reads)",
                     name, vector_lines, case_results, case_reads.size()));
      ok = 0;
    end
    if (case_cycles >= 0 && case_cycles != vector_lines) begin
      fail($sformatf("%s: case.txt gives %0d cycles but adc.hex has %0d lines", name, case_cycles, vector_lines));
      ok = 0;
    end
  endtask

  function automatic longint stream_line();
    return cycle - stream_start;
  endfunction

  task automatic wait_line(input longint line);
    while (cycle - stream_start < line) @(posedge bclk);
  endtask

  // Loads the chip with the case, drives the stream, checks every DAC word
  // on the way and the reads at the end.
  task automatic run_case(input string name);
    bit          ok;
    logic [31:0] status;
    logic [31:0] data;
    bit          reached;
    int          tries;
    int          read_failures = 0;

    load_case(name, ok);
    if (!ok) return;
    extend_watchdog(vector_lines * bclk_period / 1000.0 + 1500.0 * budget_scale() +
                    case_reads.size() * (FRAME_NIBBLES + 8) * rclk_period / 1000.0);
    note($sformatf("case %s: %0d lines, %0d captures, %0d results, %0d reads",
                   name, vector_lines, case_captures, case_results, case_reads.size()));

    chip_reset();
    source       = SRC_IDLE;
    dac_check_on = 1;
    read_lanes();
    foreach (case_config[i])
      reg_write(case_config[i].addr, case_config[i].data);
    tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while ((status & STATUS_TABLE_BUSY) != 0 && tries < 8);
    check((status & STATUS_TABLE_BUSY) == 0, "TABLE_BUSY stays set after the configuration");
    check((status & STATUS_ALIGNED) == 0, "ALIGNED is set before any marker");

    // stream
    dac_mismatches = 0;
    sync_bclk();
    stream_start = cycle + 1;
    source       = SRC_VECTOR;
    idle_zero    = 0;

    fork
      foreach (case_writes[i])
        if (case_writes[i].cycle < vector_lines) begin
          wait_line(case_writes[i].cycle - access_lead());
          reg_write(case_writes[i].addr, case_writes[i].data);
        end
    join_none

    wait_line(vector_lines + 8);
    note($sformatf("case %s: stream ended, %0d DAC mismatches", name, dac_mismatches));

    // tail
    foreach (case_writes[i])
      if (case_writes[i].cycle >= vector_lines)
        reg_write(case_writes[i].addr, case_writes[i].data);
    wait_results(case_results, transform_us() + 350.0, reached);

    foreach (case_reads[i]) begin
      longint got;
      longint expected;
      longint difference;
      reg_read(case_reads[i].addr, data);
      got        = longint'($signed(data));
      expected   = longint'($signed(case_reads[i].data));
      difference = got > expected ? got - expected : expected - got;
      if (difference > longint'(case_reads[i].tolerance)) begin
        read_failures++;
        fail($sformatf("case %s: register %03h reads %h, expected %h within %0h",
                       name, case_reads[i].addr, data, case_reads[i].data, case_reads[i].tolerance));
      end
    end
    note($sformatf("case %s: %0d of %0d reads outside tolerance", name, read_failures, case_reads.size()));
    source = SRC_IDLE;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // ADC pin to DAC pin latency, from the edge that launches an impulse to the
  // dac_clk edge that samples the first word carrying it.
  task automatic measure_latency(output real latency);
    chip_reset();
    read_lanes();
    source        = SRC_SYNTH;
    pattern       = PAT_IMPULSE;
    impulse_cycle = -1;
    dac_check_on  = 1;
    setup_feedback();
    start_markers();
    wait_aligned();

    probe_launch  = 1.0e30;
    probe_seen    = -1.0;
    probe_armed   = 1;
    impulse_value = 1000;
    wait_bunch(90);
    impulse_cycle = cycle + 10;
    wait_cycles(40);
    probe_armed = 0;
    latency = (probe_seen - probe_launch) / bclk_period;
    if (probe_seen < 0.0) begin
      fail("the impulse never reached the DAC");
      latency = -1.0;
    end
    impulse_cycle = -1;
  endtask

  // Publication follows every capture before the next one is due. The
  // stream line of a read is taken when its frame has returned, about 31
  // rclk cycles after the chip took the access, and every window below
  // leaves a margin for it at a bclk period of 8 ns or more.
  task automatic watch_publication(input longint first_start, input int interval, input int captures);
    longint      capture_cycles = CAPTURE_TURNS * BUNCHES;
    longint      xform_cycles   = 2 * transform_hclk(lanes);
    longint      publish_margin = 2048;
    longint      published_at [$];
    logic [31:0] seq;
    logic [31:0] status;
    logic [31:0] count;

    for (int k = 0; k < captures; k++) begin
      longint start = first_start + k * interval * BUNCHES;
      longint next  = start + interval * BUNCHES;
      longint line;
      int      polls = 0;

      wait_line(start + 3 * BUNCHES - 200);
      reg_read(ADDR_STATUS, status);
      check((status & STATUS_CAPTURE_BUSY) != 0,
            $sformatf("STATUS %h in turn 3 of capture %0d shows no capture", status, k + 1));

      wait_line(start + capture_cycles + xform_cycles / 2);
      reg_read(ADDR_STATUS, status);
      check((status & (STATUS_XFORM_BUSY | STATUS_CAPTURE_BUSY)) == STATUS_XFORM_BUSY,
            $sformatf("STATUS %h halfway through the transform of capture %0d", status, k + 1));
      reg_read(ADDR_RESULT_SEQ, seq);
      check(seq[15:0] == k, $sformatf("RESULT_SEQ %0d halfway through the transform of capture %0d", seq[15:0], k + 1));

      wait_line(start + capture_cycles + xform_cycles - 400);
      do begin
        reg_read(ADDR_RESULT_SEQ, seq);
        polls++;
      end while (seq[15:0] == k && polls < 40);
      line = stream_line();
      if (seq[15:0] != k + 1) begin
        fail($sformatf("RESULT_SEQ %0d after the transform of capture %0d, expected %0d", seq[15:0], k + 1, k + 1));
        return;
      end
      published_at.push_back(line);
      check(line < start + capture_cycles + xform_cycles + publish_margin + 400,
            $sformatf("capture %0d published %0d cycles after its transform ended", k + 1,
                      line - (start + capture_cycles + xform_cycles)));

      if (k + 1 < captures) begin
        wait_line(next - 8 * BUNCHES);
        reg_read(ADDR_STATUS, status);
        check((status & (STATUS_CAPTURE_BUSY | STATUS_XFORM_BUSY | STATUS_FIT_BUSY)) == 0,
              $sformatf("STATUS %h eight turns before capture %0d is due", status, k + 2));
        reg_read(ADDR_RESULT_SEQ, seq);
        check(seq[15:0] == k + 1, $sformatf("RESULT_SEQ %0d before capture %0d is due, expected %0d", seq[15:0], k + 2, k + 1));
        reg_read(ADDR_CAPTURES, count);
        check(count[15:0] == k + 1, $sformatf("CAPTURES %0d before capture %0d is due, expected %0d", count[15:0], k + 2, k + 1));
      end
    end

    for (int k = 1; k < published_at.size(); k++) begin
      longint spacing = published_at[k] - published_at[k - 1];
      if (spacing < (interval - 4) * BUNCHES || spacing > (interval + 4) * BUNCHES)
        fail($sformatf("publications %0d and %0d are %0d cycles apart, captures every %0d", k, k + 1, spacing, interval * BUNCHES));
    end
  endtask

  task automatic test_workload();
    real         latency;
    logic [31:0] data;
    int          interval;
    longint      first_start = -1;
    bit          ok;

    measure_latency(latency);
    $display("FIGURE latency_cycles %0.1f", latency);
    check(latency > 6.45 && latency < 6.55, $sformatf("latency %0.2f bclk cycles, expected 6.5", latency));

    // capture schedule from the case: the first capture is due at the second marker
    load_case("workload", ok);
    if (!ok) return;
    for (int line = 0; line < vector_lines && first_start < 0; line++)
      if (adc_vector[line][12]) first_start = line + BUNCHES;
    interval = capture_interval_reset(lanes);
    foreach (case_config[i])
      if (case_config[i].addr == ADDR_CAPTURE_INTERVAL) interval = case_config[i].data[15:0];

    fork
      run_case("workload");
      begin
        wait (source == SRC_VECTOR);
        watch_publication(first_start, interval, case_captures);
      end
    join

    reg_read(ADDR_XFORM_CYCLES, data);
    $display("FIGURE transform_cycles %0d", data[15:0]);
    check(data == transform_hclk(lanes), $sformatf("XFORM_CYCLES %0d, expected %0d for %0d lanes", data, transform_hclk(lanes), lanes));
    reg_read(ADDR_CONFIG, data);
    $display("FIGURE lanes %0d", data[3:0]);
  endtask

  // ==========================================================================
  // Test: clocks
  // ==========================================================================
  // CLOCK_PHASE holds the phase counter at the last marker. Markers are
  // placed at every offset modulo 4 from the release of the reset or of
  // test_mode, and the phase read back must follow the offset with one
  // constant for each kind of release.

  task automatic phase_trial(input longint released, input int offset, input string kind,
                             inout int constant, output logic [1:0] phase);
    logic [31:0] data;
    int          lead;
    int          k;

    sync_bclk();
    lead = int'(cycle - released);
    lead = 64 + 4 * $urandom_range(0, 6) + ((offset - (lead + 64)) % 4 + 4) % 4;
    marker_base  = cycle + lead;
    marker_drop  = -1;
    marker_on    = 1;
    wait_cycles(lead + 20);
    reg_read(ADDR_CLOCK_PHASE, data);
    check(data[31:2] == 0, $sformatf("CLOCK_PHASE %h has bits above 1:0", data));
    phase = data[1:0];
    k = ((int'(data[1:0]) - int'(marker_base - released)) % 4 + 4) % 4;
    note($sformatf("%s: marker %0d cycles after the release, CLOCK_PHASE %0d", kind, marker_base - released, data[1:0]));
    if (constant < 0) constant = k;
    else if (k != constant)
      fail($sformatf("%s: CLOCK_PHASE %0d with the marker %0d cycles after the release does not follow the earlier trials",
                     kind, data[1:0], marker_base - released));

    // a second turn gives the same phase, since 176 is a multiple of 4
    wait_turns(1);
    reg_expect(ADDR_CLOCK_PHASE, data, {kind, ": one turn later"});
    marker_on = 0;
  endtask

  // In test mode the ring clock is bclk. With scan_en low every register
  // works as in operation, so the ring forwards each nibble one bclk cycle
  // later.
  task automatic expect_ring_forwarding(input int cycles, input string what);
    logic [4:0] taken;
    int         nonzero = 0;
    int         wrong   = 0;

    repeat (cycles) begin
      @(posedge bclk);
      taken = {dut_ring_fin, dut_ring_din};
      @(negedge bclk);
      if (taken[3:0] != 4'h0) nonzero++;
      if ({ring_fout, ring_dout} !== taken) wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d nibbles not forwarded one bclk cycle later", what, wrong, cycles));
    if (nonzero == 0)
      fail($sformatf("%s: ring_din stayed 0, so forwarding was not shown", what));
  endtask

  // rst_n clears the ring in test mode as well, at once, and its release
  // lets the ring forward again.
  task automatic test_mode_ring(output longint released);
    int waited = 0;
    int wrong  = 0;

    reset_serial++;
    rx_on        = 0;
    stream_check = 0;
    dac_check_on = 0;
    marker_on    = 0;
    sync_bclk();
    test_mode = 1'b1;
    wait_cycles(48);
    expect_ring_forwarding(64, "test mode");

    // rst_n falls in mid-cycle while ring_dout holds a nonzero nibble
    do begin
      @(posedge bclk);
      #(bclk_period * 0.3);
      waited++;
    end while (ring_dout === 4'h0 && waited < 64);
    check(waited < 64, "ring_dout stayed 0 in test mode, so the clear by rst_n is not shown");
    rst_n = 1'b0;
    model_reset();
    #(1.0);
    check(ring_dout === 4'h0 && ring_fout === 1'b0,
          $sformatf("ring_dout %h ring_fout %b 1 ns after rst_n fell in test mode", ring_dout, ring_fout));
    repeat (20) begin
      @(negedge bclk);
      if (ring_dout !== 4'h0 || ring_fout !== 1'b0) wrong++;
    end
    check(wrong == 0, $sformatf("ring outputs not 0 in %0d of 20 cycles with rst_n low in test mode", wrong));
    @(posedge bclk);
    #(bclk_period * 0.2);
    rst_n = 1'b1;
    wait_cycles(4);
    expect_ring_forwarding(64, "test mode after rst_n");

    sync_bclk();
    test_mode = 1'b0;
    released  = cycle;
    ring_restart();
    wait_rclk(6);
    dac_check_on = 1;
  endtask

  // qclk rises at the bclk edges where phase goes from 3 to 0. With bclk
  // stopped at phase p, a core access is answered after a number of bclk
  // cycles that is a multiple of 4 less p, whatever the depth of the
  // handshake. phase is 0 at cycle `released`, where test_mode fell.
  task automatic access_trial(input longint released, input int phase, input int pulses, output bit answered);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [3:0]   status;
    logic [31:0]  rdata;

    do sync_bclk(); while ((cycle - released) % 4 != phase);
    @(negedge bclk);
    bclk_stop = 1;
    frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_ID, 32'h0));
    lengths.push_back(FRAME_NIBBLES);
    ring_exchange(frames, lengths, -1, -1, 0, 0, status, rdata, pulses);
    answered = (status == ST_OK);
    if (status == ST_OK && rdata !== CHIP_ID)
      fail($sformatf("ID read with %0d bclk cycles read %h", pulses, rdata));
    if (status != ST_OK && status != ST_TIMEOUT)
      fail($sformatf("ID read with %0d bclk cycles answered %s", pulses, status_name(status)));

    // bclk runs again off the rclk edges, and the late answer comes back
    bclk_credit = 0;
    #(21.0);
    bclk_stop = 0;
    wait_rclk(4);
  endtask

  task automatic qclk_phase_trials(input longint released);
    int needed [4];
    int low;
    int high;
    int middle;
    bit answered;

    for (int phase = 0; phase < 4; phase++) begin
      low  = 1;
      high = 48;
      access_trial(released, phase, high, answered);
      if (!answered) begin
        fail($sformatf("ID read with bclk stopped at phase %0d not answered after %0d cycles", phase, high));
        return;
      end
      while (low < high) begin
        middle = (low + high) / 2;
        access_trial(released, phase, middle, answered);
        if (answered) high = middle;
        else low = middle + 1;
      end
      needed[phase] = high;
      note($sformatf("bclk stopped at phase %0d: an access needs %0d bclk cycles", phase, needed[phase]));
    end
    for (int phase = 0; phase < 4; phase++) begin
      if ((needed[phase] + phase) % 4 != 0)
        fail($sformatf("an access needs %0d bclk cycles from phase %0d, so qclk does not rise where phase goes from 3 to 0",
                       needed[phase], phase));
      if (needed[phase] + phase != needed[0])
        fail($sformatf("an access needs %0d bclk cycles from phase %0d and %0d from phase 0",
                       needed[phase], phase, needed[0]));
    end
  endtask

  localparam int SCAN_FLUSH_CYCLES = 4096;

  task automatic test_clocks();
    int          k_reset = -1;
    int          k_test  = -1;
    logic [1:0]  phase;
    logic [1:0]  last_phase = 0;
    longint      released;
    longint      edges;

    source  = SRC_SYNTH;
    pattern = PAT_NOISE;

    for (int trial = 0; trial < 8; trial++) begin
      chip_reset(1000.0 + 3.0 * bclk_period * $urandom_range(0, 7));
      released = release_cycle;
      wait_cycles(200);
      phase_trial(released, trial % 4, "reset", k_reset, phase);
      last_phase = phase;
    end

    // Scan shift long enough to fill every chain with the zeros on scan_in,
    // then capture cycles, then functional mode again. The DAC is not
    // checked in test mode, where the chains pass through its register.
    for (int trial = 0; trial < 8; trial++) begin
      reset_serial++;
      rx_on        = 0;
      stream_check = 0;
      dac_check_on = 0;
      sync_bclk();
      test_mode = 1'b1;
      wait_cycles(4);
      scan_en = 1'b1;
      wait_cycles(2);
      edges = rclk_out_edges;
      wait_cycles(64);
      edges = rclk_out_edges - edges;
      if (edges < 63 || edges > 65)
        fail($sformatf("rclk_out rose %0d times in 64 bclk cycles of scan shift", edges));
      wait_cycles(SCAN_FLUSH_CYCLES);
      scan_en = 1'b0;
      wait_cycles(8);

      // A marker while test_mode holds the phase counter records phase 0.
      if (last_phase != 0) begin
        sync_bclk();
        marker_base = cycle + 3 + trial % 4;
        marker_on   = 1;
        wait_cycles(8);
        marker_on   = 0;
        wait_cycles(8);
      end

      sync_bclk();
      test_mode = 1'b0;
      released  = cycle;
      ring_restart();
      wait_rclk(6);
      dac_check_on = 1;
      if (last_phase != 0)
        reg_expect(ADDR_CLOCK_PHASE, 32'h0, "marker while test_mode is high:");
      phase_trial(released, trial % 4, "test_mode", k_test, phase);
      last_phase = phase;
    end

    test_mode_ring(released);
    qclk_phase_trials(released);
    chip_reset();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Feedback on, captures every 16 turns, a few table offsets, aligned.
  task automatic start_traffic();
    logic [13:0] word;
    reg_write(ADDR_CAPTURE_INTERVAL, 16);
    setup_feedback(CTRL_FB_ON | CTRL_CAPTURE_AUTO);
    for (int i = 0; i < 4; i++) begin
      int b      = 11 + 40 * i;
      int offset = (i % 2) ? -300 + 7 * i : 250 + 9 * i;
      word = {2'b11, offset[11:0]};
      reg_write(ADDR_OFFSET_TABLE + b, {18'h0, word});
      model_table[b] = word;
    end
    source  = SRC_SYNTH;
    pattern = PAT_NOISE;
    start_markers();
    wait_aligned();
  endtask

  task automatic expect_reset_values(input bit full, input logic [31:0] ring_timeouts, input string what);
    logic [11:0] addresses [$];

    addresses = '{ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_MARKER_ERRORS, ADDR_TRIGGER_IGNORED,
                  ADDR_OVERRUNS, ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES, ADDR_RESULT_SEQ,
                  ADDR_RESULT_VALID, ADDR_CLOCK_PHASE, ADDR_FIR_COEF, ADDR_CAPTURE_INTERVAL, ADDR_CORE_RESET};
    if (full) begin
      for (int a = 'h011; a <= 'h023; a++) if (a != 'h01D) addresses.push_back(a[11:0]);
      for (int m = 0; m < SLOTS; m++) addresses.push_back(ADDR_MODE_TABLE + m[11:0]);
      addresses.push_back(ADDR_OFFSET_TABLE);
      addresses.push_back(ADDR_OFFSET_TABLE + 12'h0AF);
      for (int m = 0; m < SLOTS; m++) begin
        addresses.push_back(ADDR_RESULT_RE + m[11:0]);
        addresses.push_back(ADDR_RESULT_IM + m[11:0]);
      end
    end
    foreach (addresses[i]) begin
      logic [31:0] expected = reset_value(addresses[i], lanes);
      reg_expect(addresses[i], expected, what);
    end
    reg_expect(ADDR_RING_TIMEOUTS, ring_timeouts, what);
  endtask

  // The DAC is 0 from a few rclk cycles after the core reset bit is written
  // at edge set_edge. Markers stop there, so the chip stays in SEEK after
  // the core reset until the test starts them again.
  task automatic guard_core_reset(input longint set_edge);
    while (redge < set_edge - 1) @(posedge rclk);
    dac_check_on = 0;
    while (redge < set_edge + 3) @(posedge rclk);
    marker_on = 0;
    model_reset();
    dac_force_zero = 1;
    dac_check_on   = 1;
  endtask

  task automatic ring_cut_frames(input logic [167:0] frames [$], input int lengths [$], input int guard,
                                 output logic [3:0] status, output logic [31:0] rdata);
    ring_exchange(frames, lengths, guard, -1, 0, 0, status, rdata);
    if (guard >= 0) begin
      wait_rclk(4);
      dac_force_zero = 0;
    end
  endtask

  // Frames of a core reset of `length` rclk cycles: a core write of
  // FIT_P_INIT cut short by frame 1, which sets the bit, frame 2, which
  // clears it, and a read of FIT_P_INIT taken `gap` cycles after the clear.
  function automatic void core_reset_frames(input int length, input int gap,
                                            output logic [167:0] frames [$], output int lengths [$]);
    logic [31:0] lead = reset_value(ADDR_FIT_P_INIT, lanes) ^ $urandom_range(1, 'hFFFF);
    frames.delete();
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_FIT_P_INIT, lead));
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h1));
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h0));
    frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_FIT_P_INIT, 32'h0));
    lengths = '{CORE_RESET_CYCLES, length, gap, FRAME_NIBBLES};
  endfunction

  task automatic core_reset_cut(input int length, input int gap, output logic [3:0] status,
                                output logic [31:0] rdata);
    logic [167:0] frames [$];
    int           lengths [$];
    core_reset_frames(length, gap, frames, lengths);
    ring_cut_frames(frames, lengths, 1, status, rdata);
  endtask

  // Inside the window the read is refused. After it the read must return
  // the reset value, since the core reset undid the write before it.
  function automatic void expect_window_read(input int gap, input logic [3:0] status, input logic [31:0] rdata,
                                             input string what);
    logic [31:0] expected = reset_value(ADDR_FIT_P_INIT, lanes);
    if (gap <= RESET_WINDOW)
      check(status == ST_RESET && rdata == 32'h0,
            $sformatf("%s read %0d rclk cycles after the clear answered %s with %h, expected RESET",
                      what, gap, status_name(status), rdata));
    else
      check(status == ST_OK && rdata == expected,
            $sformatf("%s read %0d rclk cycles after the clear answered %s with %h, expected OK with %h",
                      what, gap, status_name(status), rdata, expected));
  endfunction

  // Registers that resume_traffic writes, and the reset bit itself
  task automatic expect_core_cleared(input logic [31:0] ring_timeouts, input string what);
    logic [11:0] addresses [$];
    addresses = '{ADDR_FIR_COEF, ADDR_CTRL, ADDR_STATUS, ADDR_CORE_RESET};
    foreach (addresses[i]) reg_expect(addresses[i], reset_value(addresses[i], lanes), what);
    reg_expect(ADDR_RING_TIMEOUTS, ring_timeouts, what);
  endtask

  // Feedback and markers again after a reset, without the table writes
  task automatic resume_traffic();
    setup_feedback();
    source  = SRC_SYNTH;
    pattern = PAT_NOISE;
    start_markers();
    wait_aligned();
  endtask

  // A core read with bclk stopped is answered TIMEOUT and counted in
  // RING_TIMEOUTS, which only rst_n clears. bclk comes back 25 ns after an
  // rclk edge and the late answer follows.
  task automatic ring_timeout();
    logic [3:0]  status;
    logic [31:0] rdata;
    @(negedge bclk);
    bclk_stop = 1;
    ring_read(dut_hop(), ADDR_ID, rdata, status);
    check(status == ST_TIMEOUT, $sformatf("read with bclk stopped answered %s", status_name(status)));
    @(posedge rclk);
    #(25.0);
    bclk_stop = 0;
    wait_rclk(4);
  endtask

  // Returns 1 ns after the chip has taken rclk edge e.
  task automatic wait_redge(input longint e);
    while (redge < e) begin
      @(posedge rclk);
      #(1.0);
    end
  endtask

  // Clears the core reset bit and reads the core `gap` cycles later.
  task automatic core_reset_clear(input int gap, output logic [3:0] status);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [31:0]  rdata;
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h0));
    frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_ID, 32'h0));
    lengths = '{gap, FRAME_NIBBLES};
    ring_cut_frames(frames, lengths, -1, status, rdata);
  endtask

  // Sets the core reset bit in mid-traffic.
  task automatic core_reset_set(output logic [3:0] status);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [31:0]  rdata;
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_CORE_RESET, 32'h1));
    lengths = '{FRAME_NIBBLES};
    ring_cut_frames(frames, lengths, 0, status, rdata);
  endtask

  // Random configuration, table words, excitations and a capture, so that
  // the seed picks the state that a core reset starts from. The DAC is not
  // compared meanwhile, since the model follows tap 0 and the table only.
  task automatic randomize_core();
    logic [31:0] mask;
    dac_check_on = 0;
    source       = SRC_SYNTH;
    pattern      = PAT_NOISE;
    start_markers();
    for (int a = ADDR_CTRL; a < ADDR_MODE_TABLE + SLOTS; a++) begin
      mask = rw_mask(a[11:0]);
      if (mask != 0 && a != ADDR_CAPTURE_INTERVAL) reg_write(a[11:0], $urandom() & mask);
    end
    reg_write(ADDR_CAPTURE_INTERVAL, $urandom_range(16, 64));
    repeat (8) reg_write(12'(ADDR_OFFSET_TABLE + $urandom_range(0, BUNCHES - 1)), $urandom() & 32'h3FFF);
    wait_turns(2);
    pulse_capture_trigger();
    pulse_excite_trigger();
    wait_turns($urandom_range(1, 20));
  endtask

  // Core reset of minimum length while the write before it crosses to qclk.
  // At the normal bclk rate that handshake ends a few rclk cycles after the
  // write is taken, long before the ring can set the bit 13 cycles later.
  // So bclk stops before the write is taken and comes back 25 ns after edge
  // `offset` counted from it, which places the crossing in any chosen cycle
  // before or inside the core reset.
  task automatic core_reset_handshake(input int offset, inout int cleared);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [3:0]   status;
    logic [31:0]  rdata;
    logic [13:0]  held;
    longint       request_edge;
    longint       set_edge;
    string        what = $sformatf("bclk back %0d cycles after the write:", offset);

    core_reset_frames(CORE_RESET_CYCLES, RESET_WINDOW + 1, frames, lengths);
    @(negedge bclk);
    bclk_stop = 1;
    ring_lock();
    frame_edges.delete();
    fork
      ring_exchange(frames, lengths, 1, -1, 0, 1, status, rdata);
      begin
        wait (frame_edges.size() == frames.size());
        request_edge = dut_sample_edge(POS_WAIT - 1, 0);
        set_edge     = dut_sample_edge(POS_WAIT - 1, 1);
        fork
          begin
            wait_redge(request_edge + offset);
            #(24.0);
            bclk_stop = 0;
          end

          // without bclk the DAC register is cleared at once
          if (offset >= CORE_RESET_CYCLES) begin
            wait_redge(set_edge - 1);
            held = dac_data;
            wait_redge(set_edge);
            #(9.0);
            check(dac_data === 14'h0, $sformatf("%s DAC %h with bclk stopped in the core reset", what, dac_data));
            if (held != 14'h0) cleared++;
          end
        join
      end
    join
    ring_unlock();
    wait_rclk(4);
    dac_force_zero = 0;

    expect_window_read(RESET_WINDOW + 1, status, rdata, what);
    expect_core_cleared(0, what);
  endtask

  // rst_n at its minimum length falls `offset` cycles into a core reset of
  // minimum length, at a random point of the cycle, and clears the bit. The
  // time-out counted before shows that rst_n acted and not the clear frame.
  task automatic core_reset_with_rst_n(input int offset);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [3:0]   status;
    logic [31:0]  rdata;
    string        what = $sformatf("rst_n %0d cycles into the core reset:", offset);

    ring_timeout();
    core_reset_frames(CORE_RESET_CYCLES, RESET_WINDOW + 1, frames, lengths);
    ring_lock();
    frame_edges.delete();
    fork
      ring_exchange(frames, lengths, 1, -1, 1, 1, status, rdata);
      begin
        wait (frame_edges.size() == frames.size());
        wait_redge(dut_sample_edge(POS_WAIT - 1, 1) + offset);
        #($urandom_range(0, 98) * rclk_period / 100.0);
        chip_reset(1000.0);
      end
    join
    ring_unlock();

    // no RESET window after rst_n
    ring_read(dut_hop(), ADDR_FIT_P_INIT, rdata, status);
    check(status == ST_OK && rdata == reset_value(ADDR_FIT_P_INIT, lanes),
          $sformatf("%s first access answered %s with %h", what, status_name(status), rdata));
    expect_core_cleared(0, what);
  endtask

  task automatic test_resets();
    logic [3:0]  status;
    logic [31:0] data;
    logic [31:0] valid;
    bit          reached;
    int          first_ok = -1;
    int          gaps [$] = '{13, 15, 16, 17, 18, 22};
    int          cleared  = 0;

    note($sformatf("seed %0d", seed));
    read_lanes();
    expect_reset_values(1, 0, "after the first reset:");

    // rst_n at its minimum length in mid-traffic, with a frame in flight
    start_traffic();
    wait_results(1, transform_us() + 300.0, reached);
    wait_turns($urandom_range(1, 30));
    reg_read(ADDR_RESULT_VALID, valid);
    if (valid == 0) note("no valid result before the reset, the clearing of RESULT_VALID is not shown");
    fork
      ring_access(dut_hop(), CMD_READ, ADDR_RESULT_SEQ, 32'h0, data, status, 1);
      begin
        wait_rclk($urandom_range(1, 40));
        #($urandom_range(0, 99) * rclk_period / 100.0);
        chip_reset(1000.0);
      end
    join
    ring_read(dut_hop(), ADDR_ID, data, status);
    check(status == ST_OK && data == CHIP_ID,
          $sformatf("first access after rst_n answered %s with %h", status_name(status), data));
    expect_reset_values(0, 0, "after rst_n in mid-traffic:");
    for (int m = 0; m < SLOTS; m++)
      if (valid[m]) begin
        reg_expect(ADDR_RESULT_RE + m[11:0], 32'h0, "result of a formerly valid slot:");
        reg_expect(ADDR_RESULT_IM + m[11:0], 32'h0, "result of a formerly valid slot:");
        break;
      end

    // the table is cleared, and feedback starts again once aligned
    start_traffic();
    wait_turns(3);

    // Core reset of minimum length in mid-traffic, with the read taken in
    // each cycle from the first after the clear to the first after the window
    for (int gap = CORE_RESET_CYCLES; gap <= RESET_WINDOW + 1; gap++) begin
      wait_turns($urandom_range(2, 40));
      core_reset_cut(CORE_RESET_CYCLES, gap, status, data);
      expect_window_read(gap, status, data, "core reset of minimum length in mid-traffic:");
      if (gap == CORE_RESET_CYCLES) begin
        ring_read(dut_hop(), ADDR_ID, data, status);
        check(status == ST_OK && data == CHIP_ID,
              $sformatf("access after the core reset window answered %s with %h", status_name(status), data));
        expect_reset_values(0, 0, "after a core reset of minimum length:");
      end
      start_traffic();
    end
    wait_turns(3);

    // core reset of minimum length from a random state
    randomize_core();
    core_reset_cut(CORE_RESET_CYCLES, RESET_WINDOW + 1, status, data);
    expect_window_read(RESET_WINDOW + 1, status, data, "core reset from a random state:");
    expect_reset_values(1, 0, "after a core reset of minimum length from a random state:");
    start_traffic();
    wait_turns(3);

    // core reset of minimum length against every cycle of the handshake
    for (int offset = 0; offset <= 2 * CORE_RESET_CYCLES + 1; offset++) begin
      core_reset_handshake(offset, cleared);
      resume_traffic();
    end
    note($sformatf("handshake sweep: DAC cleared without bclk in %0d of %0d trials", cleared, CORE_RESET_CYCLES + 2));
    check(cleared > 0, "the DAC word was 0 before every core reset without bclk, so its clearing is not shown");

    // rst_n of minimum length in every cycle of a core reset of minimum length
    for (int offset = 0; offset < CORE_RESET_CYCLES; offset++) begin
      core_reset_with_rst_n(offset);
      resume_traffic();
    end
    wait_turns(3);

    // accesses while the core reset is set, and the 16-cycle window after it
    foreach (gaps[i]) begin
      core_reset_set(status);
      check(status == ST_OK, $sformatf("setting CORE_RESET answered %s", status_name(status)));
      if (i == 0) begin
        ring_read(dut_hop(), ADDR_ID, data, status);
        check(status == ST_RESET, $sformatf("read during the core reset answered %s", status_name(status)));
        ring_write(dut_hop(), ADDR_FIR_COEF, 32'h1234, status);
        check(status == ST_RESET, $sformatf("write during the core reset answered %s", status_name(status)));
        ring_read(dut_hop(), ADDR_CORE_RESET, data, status);
        check(status == ST_OK && data == 32'h1, $sformatf("CORE_RESET reads %h (%s) while set", data, status_name(status)));
        ring_read(dut_hop(), ADDR_RING_TIMEOUTS, data, status);
        check(status == ST_OK && data == 32'h0, $sformatf("RING_TIMEOUTS reads %h (%s) during the core reset", data, status_name(status)));
      end
      core_reset_clear(gaps[i], status);
      note($sformatf("access %0d rclk cycles after the core reset cleared: %s", gaps[i], status_name(status)));
      // The clear is taken at edge C with the last WDATA nibble, and the
      // read at C + gap. Edges C + 1 to C + 16 are the 16 cycles after it.
      if (gaps[i] <= 16)
        check(status == ST_RESET, $sformatf("access %0d rclk cycles after the clear answered %s, expected RESET", gaps[i], status_name(status)));
      else
        check(status == ST_OK, $sformatf("access %0d rclk cycles after the clear answered %s, expected OK", gaps[i], status_name(status)));
      if (status == ST_OK && first_ok < 0) first_ok = gaps[i];
      if (status == ST_RESET && first_ok >= 0)
        fail($sformatf("access %0d cycles after the clear answered RESET, one %0d cycles after answered OK", gaps[i], first_ok));
    end
    reg_expect(ADDR_FIR_COEF, 32'h0, "write during the core reset:");

    // both resets together: rst_n while the core reset bit is set
    start_traffic();
    wait_turns($urandom_range(2, 40));
    core_reset_set(status);
    check(status == ST_OK, $sformatf("setting CORE_RESET answered %s", status_name(status)));
    ring_read(dut_hop(), ADDR_ID, data, status);
    check(status == ST_RESET, $sformatf("read during the core reset answered %s", status_name(status)));
    chip_reset(1000.0 + bclk_period * $urandom_range(0, 200));
    ring_read(dut_hop(), ADDR_CORE_RESET, data, status);
    check(status == ST_OK && data == 32'h0, $sformatf("CORE_RESET reads %h (%s) after rst_n", data, status_name(status)));
    ring_read(dut_hop(), ADDR_ID, data, status);
    check(status == ST_OK && data == CHIP_ID, $sformatf("read after rst_n answered %s with %h", status_name(status), data));

    // core reset as the first access after rst_n
    chip_reset(1000.0);
    ring_write(dut_hop(), ADDR_CORE_RESET, 32'h1, status);
    check(status == ST_OK, $sformatf("setting CORE_RESET first after rst_n answered %s", status_name(status)));
    ring_read(dut_hop(), ADDR_ID, data, status);
    check(status == ST_RESET, $sformatf("read during the core reset answered %s", status_name(status)));
    ring_write(dut_hop(), ADDR_CORE_RESET, 32'h0, status);
    check(status == ST_OK, $sformatf("clearing CORE_RESET answered %s", status_name(status)));
    ring_read(dut_hop(), ADDR_ID, data, status);
    check(status == ST_OK && data == CHIP_ID, $sformatf("read after the core reset answered %s with %h", status_name(status), data));

    // traffic comes back after all of it
    start_traffic();
    wait_turns(4);
    reg_expect(ADDR_MARKER_ERRORS, 32'h0, "at the end:");
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================
  // A neighbour before and after the chip, the chip's rclk_out clocking the
  // one after it, and frames read back from the last.

  task automatic expect_access(input logic [3:0] hop, input logic [3:0] command, input logic [11:0] addr,
                               input logic [31:0] wdata, input logic [3:0] status_expected,
                               input logic [31:0] rdata_expected, input string what);
    logic [31:0] rdata;
    logic [3:0]  status;
    ring_access(hop, command, addr, wdata, rdata, status);
    if (status !== status_expected || rdata !== rdata_expected)
      fail($sformatf("%s: hop %h cmd %h addr %03h answered %s with %h, expected %s with %h", what, hop, command,
                     addr, status_name(status), rdata, status_name(status_expected), rdata_expected));
  endtask

  task automatic test_ring();
    logic [11:0]  unmapped [$] = '{12'h004, 12'h00E, 12'h00F, 12'h024, 12'h03F, 12'h060, 12'h0FF,
                                   12'h280, 12'h2FF, 12'h300, 12'h7FF, 12'h800, 12'hFF0, 12'hFFD};
    logic [3:0]   commands [$] = '{4'h0, 4'h3, 4'h4, 4'h7, 4'h9, 4'hF};
    logic [167:0] frames [$];
    int           lengths [$];
    logic [31:0]  rdata;
    logic [3:0]   status;

    chain_mode = 1;
    ring_depth = 3;
    chip_reset();
    read_lanes();

    // hop counts 0, 1 and 2, and frames that no chip serves
    expect_access(0, CMD_READ, ADDR_ID, 0, ST_OK, 32'hA11C_E000, "chip before");
    expect_access(0, CMD_WRITE, ADDR_FIR_COEF, 32'h7777, ST_OK, 0, "chip before");
    expect_access(1, CMD_READ, ADDR_ID, 0, ST_OK, CHIP_ID, "chip under test");
    expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 3, 32'h1234, ST_OK, 0, "chip under test");
    expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 5, 32'h5678, ST_OK, 0, "chip under test");
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'h1234, "chip under test");
    expect_access(2, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'hB0B0_0013, "chip after");
    expect_access(2, CMD_WRITE, ADDR_CTRL, 32'hF, ST_OK, 0, "chip after");
    expect_access(3, CMD_READ, ADDR_ID, 0, ST_NONE, RDATA_FILL, "no chip");
    expect_access(7, CMD_WRITE, ADDR_FIR_COEF + 3, 32'hDEAD, ST_NONE, RDATA_FILL, "no chip");
    expect_access(8, CMD_READ, ADDR_ID, 0, ST_NONE, RDATA_FILL, "served flag set");
    expect_access(4'hB, CMD_WRITE, ADDR_FIR_COEF + 3, 32'hBEEF, ST_NONE, RDATA_FILL, "served flag set");
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'h1234, "after frames for other chips");
    expect_access(1, CMD_READ, ADDR_CTRL, 0, ST_OK, 32'h0, "after frames for other chips");

    // BAD_ADDR and BAD_CMD
    foreach (unmapped[i]) begin
      expect_access(1, CMD_READ, unmapped[i], 0, ST_BAD_ADDR, 0, "unmapped read");
      expect_access(1, CMD_WRITE, unmapped[i], 32'hFFFF_FFFF, ST_BAD_ADDR, 0, "unmapped write");
    end
    foreach (commands[i]) begin
      expect_access(1, commands[i], ADDR_FIR_COEF + 3, 32'h4321, ST_BAD_CMD, 0, "bad command");
      expect_access(1, commands[i], ADDR_CORE_RESET, 32'h1, ST_BAD_CMD, 0, "bad command");
    end
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'h1234, "after bad commands");
    expect_access(1, CMD_READ, ADDR_CORE_RESET, 0, ST_OK, 32'h0, "after bad commands");
    expect_access(0, 4'h6, ADDR_ID, 0, ST_BAD_CMD, 0, "bad command to the chip before");

    // frames pass the chip while its core is in reset
    expect_access(1, CMD_WRITE, ADDR_CORE_RESET, 32'h1, ST_OK, 0, "core reset");
    expect_access(1, CMD_READ, ADDR_ID, 0, ST_RESET, 0, "core reset");
    expect_access(2, CMD_READ, ADDR_ID, 0, ST_OK, 32'hB0B0_0000, "chip after during the core reset");
    expect_access(0, CMD_READ, ADDR_ID, 0, ST_OK, 32'hA11C_E000, "chip before during the core reset");
    expect_access(1, CMD_WRITE, ADDR_CORE_RESET, 32'h0, ST_OK, 0, "core reset");
    wait_rclk(20);
    expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 3, 32'h1234, ST_OK, 0, "after the core reset");
    expect_access(1, CMD_WRITE, ADDR_FIR_COEF + 5, 32'h5678, ST_OK, 0, "after the core reset");

    // Time-out: bclk stops, so the core cannot answer.
    @(negedge bclk);
    bclk_stop = 1;
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_TIMEOUT, 0, "bclk stopped");
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 5, 0, ST_BUSY, 0, "bclk stopped after a time-out");
    expect_access(2, CMD_READ, ADDR_ID, 0, ST_OK, 32'hB0B0_0000, "chip after while the chip under test waits");
    expect_access(1, CMD_READ, ADDR_RING_TIMEOUTS, 0, ST_OK, 32'h1, "bclk stopped");

    // bclk comes back after this frame's access was taken, so the late
    // answer arrives while the frame is still waiting for its RDATA.
    frames.push_back(frame_build(1, CMD_READ, ADDR_FIR_COEF + 5, 32'h0));
    lengths.push_back(FRAME_NIBBLES);
    ring_exchange(frames, lengths, -1, 20, 0, 0, status, rdata);
    if (status !== ST_BUSY || rdata !== 0)
      fail($sformatf("access while the late answer returns answered %s with %h, expected BUSY with 0",
                     status_name(status), rdata));

    expect_access(1, CMD_READ, ADDR_FIR_COEF + 5, 0, ST_OK, 32'h5678, "after the late answer");
    expect_access(1, CMD_READ, ADDR_FIR_COEF + 3, 0, ST_OK, 32'h1234, "after the late answer");
    expect_access(1, CMD_READ, ADDR_ID, 0, ST_OK, CHIP_ID, "after the late answer");
    expect_access(1, CMD_READ, ADDR_RING_TIMEOUTS, 0, ST_OK, 32'h1, "after the late answer");
    expect_access(1, CMD_WRITE, ADDR_RING_TIMEOUTS, 32'h55, ST_OK, 0, "read-only RING_TIMEOUTS");
    expect_access(1, CMD_READ, ADDR_RING_TIMEOUTS, 0, ST_OK, 32'h1, "read-only RING_TIMEOUTS");

    chip_reset();
    expect_access(1, CMD_READ, ADDR_RING_TIMEOUTS, 0, ST_OK, 32'h0, "after rst_n");
    chain_mode = 0;
    ring_depth = 1;
    chip_reset();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  // First cycle of the turn that starts after cycle n.
  function automatic longint next_turn(longint n);
    return n + (BUNCHES - bunch_of(n)) % BUNCHES + ((bunch_of(n) == 0) ? BUNCHES : 0);
  endfunction

  task automatic wait_cycle(input longint n);
    while (cycle < n) @(posedge bclk);
  endtask

  // A read reaches the register file up to one rclk cycle after
  // access_lead(), plus two or three qclk cycles through the synchronizer.
  function automatic longint read_lead();
    return access_lead() + longint'(rclk_cycles(0.5)) + 8;
  endfunction

  // Issues the read so that the register file takes it within about half an
  // rclk cycle and four bclk cycles of cycle n.
  task automatic reg_expect_at(input longint n, input logic [11:0] addr, input logic [31:0] expected,
                               input string what);
    check(cycle <= n - read_lead(), $sformatf("%s read placed at cycle %0d is already late", what, n));
    wait_cycle(n - read_lead());
    reg_expect(addr, expected, what);
  endtask

  // Middle of the first fit of an envelope set that lies after cycle after,
  // for the capture started at cycle start (datasheet, 5.2 and 6.3). The
  // transform reads its first sample 24 L + 1 hclk cycles after the
  // capture, the set of each turn reaches the fit at the end of that turn,
  // and an update set keeps it busy for 4 + 16 L qclk cycles. The sets of
  // turns 0 and 1 are short and are skipped. The hand-over and the register
  // stages that the datasheet does not count delay the set by about 20 bclk
  // cycles, well inside half the window.
  function automatic longint fit_busy_cycle(input longint start, input longint after);
    longint first_read = start + CAPTURE_TURNS * BUNCHES + 2 * (24 * lanes + 1);
    for (int g = 0; g < (SLOTS + lanes - 1) / lanes; g++)
      for (int t = 2; t < CAPTURE_TURNS; t++) begin
        longint middle = first_read + 2 * (g * GROUP_HCLK + (t + 1) * BUNCHES) + 2 * (4 + 16 * lanes);
        if (middle >= after) return middle;
      end
    return -1;
  endfunction

  // A trigger in the middle of a turn starts a capture at the next turn.
  task automatic trigger_capture(output longint start);
    wait_bunch(60);
    start = next_turn(cycle);
    pulse_capture_trigger();
  endtask

  task automatic expect_counters(input int markers, input int ignored, input int overruns,
                                 input int aborts, input int captures, input string what);
    reg_expect(ADDR_MARKER_ERRORS, markers, what);
    reg_expect(ADDR_TRIGGER_IGNORED, ignored, what);
    reg_expect(ADDR_OVERRUNS, overruns, what);
    reg_expect(ADDR_CAPTURE_ABORTS, aborts, what);
    reg_expect(ADDR_CAPTURES, captures, what);
  endtask

  task automatic test_errors();
    logic [31:0] previous;
    longint      start;
    longint      land_first;
    longint      land_last;
    longint      due_first;
    longint      stop_at;
    bit          reached;
    longint      fit_middle;
    logic [11:0] read_only [$] = '{ADDR_ID, ADDR_CONFIG, ADDR_MARKER_ERRORS, ADDR_TRIGGER_IGNORED, ADDR_OVERRUNS,
                                   ADDR_CAPTURE_ABORTS, ADDR_CAPTURES, ADDR_XFORM_CYCLES, ADDR_RESULT_SEQ,
                                   ADDR_RESULT_VALID, ADDR_CLOCK_PHASE, ADDR_RESULT_RE + 12'd3, ADDR_RESULT_IM + 12'd17,
                                   ADDR_ENVELOPE_RE + 12'd5, ADDR_ENVELOPE_IM + 12'd31, ADDR_RING_TIMEOUTS};
    logic [11:0] unmapped [$] = '{12'h004, 12'h00E, 12'h024, 12'h03F, 12'h060, 12'h0FF, 12'h280, 12'hA00, 12'hFFC};

    chip_reset();
    read_lanes();
    setup_feedback();
    source  = SRC_SYNTH;
    pattern = PAT_NOISE;
    start_markers();
    wait_aligned();
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "aligned and idle:");

    // marker error during a capture
    trigger_capture(start);
    marker_drop = start + 4 * BUNCHES;
    wait_cycle(start + BUNCHES + 20);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_CAPTURE_BUSY, "during a capture:");
    wait_cycle(start + 10 * BUNCHES);
    check(fe_errors == 1, "the bench model did not see the missing marker");
    expect_counters(1, 0, 0, 1, 0, "after a missing marker in a capture:");
    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_MARKER_ERR, "after a missing marker in a capture:");
    wait_turns(20);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_MARKER_ERR, "the aborted capture is never transformed:");
    reg_expect(ADDR_RESULT_SEQ, 0, "the aborted capture is never transformed:");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED | STATUS_MARKER_ERR, "write to STATUS without bit 1:");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "MARKER_ERR written with 1:");
    reg_expect(ADDR_MARKER_ERRORS, 1, "MARKER_ERR written with 1:");

    // trigger during a capture
    trigger_capture(start);
    wait_cycle(start + 3 * BUNCHES);
    wait_bunch(60);
    pulse_capture_trigger();
    wait_cycle(start + 9 * BUNCHES + 20);
    expect_counters(1, 1, 0, 1, 1, "after a trigger during a capture:");
    fit_middle = fit_busy_cycle(start, cycle + read_lead());
    check(fit_middle >= 0, "no envelope set of the first capture is left to read FIT_BUSY in");
    if (fit_middle >= 0)
      reg_expect_at(fit_middle, ADDR_STATUS, STATUS_ALIGNED | STATUS_XFORM_BUSY | STATUS_FIT_BUSY,
                    "transform of the first capture, fit of an envelope set:");

    // Overruns: captures every 16 turns while both RAMs are held. The first
    // is due at the first turn after the write lands, two to three qclk
    // cycles after the chip took it, and captures automatically stop
    // halfway between the fourth and fifth overrun.
    reg_write(ADDR_CAPTURE_INTERVAL, 16);
    reg_write(ADDR_CTRL, CTRL_FB_ON | CTRL_CAPTURE_AUTO);
    land_first = last_taken_cycle();
    land_last  = land_first + 16;
    due_first  = next_turn(land_first);
    check(next_turn(land_last) - due_first <= 2 * BUNCHES, "the capture write lands over more than two turns");
    stop_at = due_first + (4 * 16 + 8) * BUNCHES;
    wait_cycle(stop_at - access_lead());
    reg_write(ADDR_CTRL, CTRL_FB_ON);
    check(cycle < due_first + (5 * 16 - 2) * BUNCHES, "captures stopped too late for the overrun count");
    wait_turns(10);
    expect_counters(1, 1, 4, 1, 2, "after overruns:");
    wait_results(2, 2.0 * transform_us() + 200.0, reached);
    reg_expect(ADDR_XFORM_CYCLES, transform_hclk(lanes), "after two transforms:");
    expect_counters(1, 1, 4, 1, 2, "after two transforms:");
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "after two transforms:");

    // REALIGN during a capture
    trigger_capture(start);
    wait_cycle(start + 2 * BUNCHES + 30);
    fe_loose_until = cycle + longint'(rclk_cycles(FRAME_NIBBLES)) + 3 * BUNCHES;
    reg_write(ADDR_CTRL, CTRL_FB_ON | CTRL_REALIGN);
    reg_expect(ADDR_CTRL, CTRL_FB_ON, "REALIGN reads 0:");
    wait_cycle(fe_loose_until + 20);
    expect_counters(1, 1, 4, 2, 2, "after REALIGN during a capture:");
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "after REALIGN during a capture:");
    wait_turns(10);
    reg_expect(ADDR_RESULT_SEQ, 2, "the realigned capture is never transformed:");
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "the realigned capture is never transformed:");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_access(dut_hop(), CMD_READ, unmapped[i], 0, ST_BAD_ADDR, 0, "unmapped read");
      expect_access(dut_hop(), CMD_WRITE, unmapped[i], 32'h0000_0101, ST_BAD_ADDR, 0, "unmapped write");
    end

    // writes to read-only registers are ignored
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous);
      reg_expect(read_only[i], previous, "write to a read-only register:");
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "write to STATUS without bit 1:");
    reg_expect(ADDR_OFFSET_TABLE + 12'd11, 0, "OFFSET_TABLE:");
    reg_expect(ADDR_OFFSET_TABLE + 12'd250, 0, "OFFSET_TABLE:");

    // writable bits of every read-write register
    dac_check_on = 0;
    for (int a = 'h010; a <= 'h05F; a++) begin
      logic [11:0] addr = a[11:0];
      if (rw_mask(addr) == 0) continue;
      reg_read(addr, previous);
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, rw_mask(addr), "all ones written:");
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'h0, "zero written:");
      reg_write(addr, previous);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FEF7);
    reg_expect(ADDR_CTRL, 32'h7, "all ones but CAPTURE_AUTO and REALIGN written:");
    reg_write(ADDR_CTRL, CTRL_FB_ON);
    wait_turns(2);
    dac_check_on = 1;
    wait_turns(2);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "after the register writes:");

    // Excitation bursts: trig_excite in the middle of a turn starts
    // EXC_BURST turns of both excitations at the next turn. Bunch 30 has
    // EXC_EN off. The model is given the settings once the chip uses them.
    dac_check_on = 0;
    reg_write(ADDR_EXC_FREQ0, (32'd12 << 16) | 32'h3333);
    reg_write(ADDR_EXC_AMP0, 2047);
    reg_write(ADDR_EXC_FREQ1, (32'd150 << 16) | 32'h1000);
    reg_write(ADDR_EXC_AMP1, 900);
    reg_write(ADDR_EXC_BURST, 5);
    reg_write(ADDR_OFFSET_TABLE + 12'd30, {18'h0, TABLE_FB_EN});
    wait_turns(2);
    model_step[0]   = phase_step(12, 16'h3333);
    model_amp[0]    = 2047;
    model_step[1]   = phase_step(150, 16'h1000);
    model_amp[1]    = 900;
    model_burst     = 5;
    model_table[30] = TABLE_FB_EN;
    dac_check_on    = 1;
    wait_turns(2);
    for (int burst = 0; burst < 2; burst++) begin
      wait_bunch(70 + 30 * burst);
      burst_pending = 1;
      pulse_excite_trigger();
      wait_turns(7);
    end
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "at the end:");
    reg_expect(ADDR_MARKER_ERRORS, 1, "at the end:");
  endtask

  // ==========================================================================
  // Test: shared resources
  // ==========================================================================

  // turn of the first new word after a write, by the distance in cycles from
  // the write being taken to the next sample of its bunch
  int switch_turn [BUNCHES];

  // Checks the DAC words of bunch b around one table write: the old word up
  // to some turn and the new word from the next turn on. Samples launched
  // before the write reached the chip cannot use the new word, and two turns
  // after the write was answered every sample must.
  task automatic check_table_switch(input int b, input longint issued, input longint taken, input longint latest,
                                    input bit record = 1);
    longint first_new = -1;
    int     olds      = 0;
    int     news      = 0;

    wait_cycle(latest + 16);
    foreach (table_log[i]) begin
      if (table_log[i].bunch != b || table_log[i].cycle < issued) continue;
      case (table_log[i].kind)
        0: begin
          olds++;
          if (first_new >= 0)
            fail($sformatf("bunch %0d uses the old table word at cycle %0d after the new one at cycle %0d",
                           b, table_log[i].cycle, first_new));
        end
        1: begin
          news++;
          if (first_new < 0) first_new = table_log[i].cycle;
        end
        default: ;
      endcase
    end
    if (first_new < 0)
      fail($sformatf("bunch %0d never used its new table word", b));
    else if (first_new < taken || first_new > latest)
      fail($sformatf("bunch %0d first used its new table word at cycle %0d, outside %0d to %0d",
                     b, first_new, taken, latest));
    else begin
      int distance = int'((first_new - taken) % BUNCHES);
      int turn     = int'((first_new - taken) / BUNCHES);
      if (!record) ;
      else if (switch_turn[distance] >= 0 && switch_turn[distance] != turn)
        fail($sformatf("bunch %0d switched %0d turns after the write, an earlier write at the same distance after %0d",
                       b, turn, switch_turn[distance]));
      if (record) switch_turn[distance] = turn;
    end
    model_table[b]   = table_new[b];
    table_pending[b] = 0;
    table_log        = table_log.find(entry) with (entry.bunch != b);
  endtask

  // One offset table write to a bunch chosen so that the write reaches the
  // front end `offset` cycles after the read of the bunch that is launched
  // when the chip takes the write's last WDATA nibble.
  task automatic table_write_at(input int offset, input logic [13:0] word);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [31:0]  rdata;
    logic [3:0]   status;
    longint       taken;
    longint       answered;
    longint       issued;
    real          taken_time;
    int           b;

    ring_lock();
    @(posedge rclk);
    #(6.0);
    // the ring process sends nibble 0 after the second edge from here
    taken_time = edge_time(redge) + (15 + (chain_mode ? 1 : 0)) * rclk_period;
    taken      = cycle + longint'((taken_time - cycle_time) / bclk_period);
    b          = (bunch_of(taken) + offset) % BUNCHES;
    while (table_pending[b]) b = (b + 1) % BUNCHES;
    issued = cycle;
    table_new[b]     = word;
    table_pending[b] = 1;
    frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_OFFSET_TABLE + 12'(b), {18'h0, word}));
    lengths.push_back(FRAME_NIBBLES);
    ring_exchange(frames, lengths, -1, -1, 0, 1, status, rdata);
    ring_unlock();
    check(status == ST_OK, $sformatf("table write to bunch %0d answered %s", b, status_name(status)));
    answered = cycle - longint'((FRAME_NIBBLES - POS_RDATA + ring_depth) * rclk_period / bclk_period);
    fork
      check_table_switch(b, issued, taken, answered + 2 * BUNCHES + 16);
    join_none
  endtask

  // A table write cut short after its WDATA, so that the next frame reaches
  // the chip while the write still waits for the read of its word, 175
  // cycles after it was taken. The next frame reads STATUS or writes a
  // second table word 60 cycles on, which must wait for the slot. An
  // address above 175 is written at once.
  task automatic table_write_cut(input bit above, input bit second, output logic [31:0] status_word);
    logic [167:0] frames [$];
    int           lengths [$];
    logic [3:0]   status;
    longint       taken;
    longint       issued;
    real          taken_time;
    int           b;
    int           b2;
    logic [13:0]  word  = {2'b11, 12'h0C8};
    logic [13:0]  word2 = {2'b11, 12'hF38};

    ring_lock();
    @(posedge rclk);
    #(6.0);
    taken_time = edge_time(redge) + (15 + (chain_mode ? 1 : 0)) * rclk_period;
    taken      = cycle + longint'((taken_time - cycle_time) / bclk_period);
    b          = (bunch_of(taken) + 175) % BUNCHES;
    b2         = int'((bunch_of(taken) + longint'(rclk_cycles(POS_WAIT)) + 60) % BUNCHES);
    issued     = cycle;
    if (above) begin
      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_OFFSET_TABLE + 12'd200, {18'h0, word}));
    end else begin
      table_new[b]     = word;
      table_pending[b] = 1;
      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_OFFSET_TABLE + 12'(b), {18'h0, word}));
    end
    if (second) begin
      table_new[b2]     = word2;
      table_pending[b2] = 1;
      frames.push_back(frame_build(dut_hop(), CMD_WRITE, ADDR_OFFSET_TABLE + 12'(b2), {18'h0, word2}));
    end else begin
      frames.push_back(frame_build(dut_hop(), CMD_READ, ADDR_STATUS, 32'h0));
    end
    lengths = '{POS_WAIT, FRAME_NIBBLES};
    ring_exchange(frames, lengths, -1, -1, 0, 1, status, status_word);
    ring_unlock();
    check(status == ST_OK, $sformatf("frame after a cut table write answered %s", status_name(status)));
    fork
      if (!above) check_table_switch(b, issued, taken, cycle + 2 * BUNCHES + 16);
      if (second) check_table_switch(b2, issued, taken, cycle + 2 * BUNCHES + 16, 0);
    join_none
  endtask

  typedef struct {
    logic [31:0] re;
    logic [31:0] im;
    bit          valid;
  } ratio_t;

  typedef struct {
    int          slot;
    logic [31:0] re;
    logic [31:0] im;
    logic [31:0] valid;
  } straddle_t;

  task automatic read_result_set(input int slots [$], output ratio_t set [SLOTS], output logic [31:0] valid,
                                 output logic [31:0] seq);
    logic [31:0] seq_after;
    reg_read(ADDR_RESULT_SEQ, seq);
    reg_read(ADDR_RESULT_VALID, valid);
    foreach (slots[i]) begin
      int m = slots[i];
      reg_read(ADDR_RESULT_RE + 12'(m), set[m].re);
      reg_read(ADDR_RESULT_IM + 12'(m), set[m].im);
      set[m].valid = valid[m];
      if (!valid[m] && (set[m].re != 0 || set[m].im != 0))
        fail($sformatf("slot %0d is not valid but reads %h %h", m, set[m].re, set[m].im));
    end
    reg_read(ADDR_RESULT_SEQ, seq_after);
    if (seq_after != seq)
      fail($sformatf("RESULT_SEQ moved from %0d to %0d while the fit engine was idle", seq, seq_after));
  endtask

  task automatic test_shared();
    logic [31:0] data;
    logic [3:0]  status;
    int          slots [$] = '{0, 2, 5, 9, 12, 13, 20, 31};
    ratio_t      first_set  [SLOTS];
    ratio_t      again_set  [SLOTS];
    ratio_t      second_set [SLOTS];
    logic [31:0] valid;
    logic [31:0] seq;
    bit          reached;
    longint      start;
    longint      xform_start;
    int          group_cycles;
    straddle_t   straddles [$];
    int          reads_during_fit = 0;

    // a table write as the first access after reset waits for the clear
    chip_reset();
    ring_write(dut_hop(), ADDR_OFFSET_TABLE + 12'd20, {18'h0, 2'b11, 12'hF9C}, status);
    check(status == ST_OK, $sformatf("table write right after reset answered %s", status_name(status)));
    model_table[20] = {2'b11, 12'hF9C};
    read_lanes();
    reg_write(ADDR_OFFSET_TABLE + 12'd200, 32'h0000_3123);
    setup_feedback();
    source  = SRC_SYNTH;
    pattern = PAT_NOISE;
    start_markers();
    wait_aligned();
    wait_turns(2);
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "after the first table writes:");

    // table writes swept over the front end's read of the same word
    foreach (switch_turn[d]) switch_turn[d] = -1;
    for (int k = 0; k < 96; k++) begin
      int          offset = k - 8;
      logic [13:0] word;
      int          value  = (k % 2) ? -(100 + 3 * k) : 120 + 2 * k;
      word = {2'b11, value[11:0]};
      if (k % 16 == 5) word[12] = 1'b0;
      table_write_at((offset + BUNCHES) % BUNCHES, word);
    end
    // TABLE_BUSY while a write waits, a second write behind it, and a write
    // above 175 that never waits
    table_write_cut(0, 0, data);
    check(data == (STATUS_ALIGNED | STATUS_TABLE_BUSY), $sformatf("STATUS %h while a table write waits", data));
    wait_turns(3);
    table_write_cut(1, 0, data);
    check(data == STATUS_ALIGNED, $sformatf("STATUS %h after a table write above 175", data));
    wait_turns(3);
    table_write_cut(0, 1, data);
    wait_turns(4);

    // The write waits for the next read of its word and is used from the
    // read after that. A bunch whose word is read before the write is posted
    // switches two turns after the write was taken, one whose word is read
    // after it one turn after. One boundary must show, with both sides of it.
    begin
      int first_one = -1;
      int twos      = 0;
      int ones      = 0;
      for (int d = 0; d < BUNCHES; d++) begin
        if (switch_turn[d] < 0) continue;
        if (switch_turn[d] == 1) begin
          ones++;
          if (first_one < 0) first_one = d;
        end else if (switch_turn[d] == 2) begin
          twos++;
          if (first_one >= 0)
            fail($sformatf("a bunch %0d cycles after the write switched two turns later, one %0d cycles after switched one turn later",
                           d, first_one));
        end else begin
          fail($sformatf("a bunch %0d cycles after the write switched %0d turns later", d, switch_turn[d]));
        end
      end
      note($sformatf("table writes: %0d switched two turns after, %0d one turn after, boundary %0d cycles after the write was taken",
                     twos, ones, first_one));
      check(twos > 0 && ones > 0, "the table writes never met the read of their word");
    end
    foreach (table_pending[b])
      check(!table_pending[b], $sformatf("table write to bunch %0d was never checked", b));
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "after the table writes:");
    reg_expect(ADDR_MARKER_ERRORS, 0, "after the table writes:");

    // Results: two modes at tune 0.2 give valid ratios in slots 5 and 12.
    pattern      = PAT_MODES;
    mode_freq[0] = (5.0 + 0.2) / BUNCHES;
    mode_amp[0]  = 500.0;
    mode_grow[0] = 1.0;
    mode_freq[1] = (12.0 + 0.2) / BUNCHES;
    mode_amp[1]  = 350.0;
    mode_grow[1] = 1.0004;
    reg_write(ADDR_TUNE, 32'h3333);
    wait_turns(2);

    // first capture: reads during its fit return the empty set
    trigger_capture(start);
    xform_start  = start + CAPTURE_TURNS * BUNCHES;
    group_cycles = 2 * GROUP_HCLK;
    wait_cycle(xform_start + 40);
    while (cycle + 2 * access_cycles() < xform_start + 2 * transform_hclk(lanes)) begin
      int g = int'((cycle - xform_start) / group_cycles);
      int m = g * lanes;
      reg_read(ADDR_RESULT_RE + 12'(m), data);
      check(data == 0, $sformatf("slot %0d reads %h before the first publication", m, data));
      reg_read(ADDR_RESULT_VALID, data);
      check(data == 0, $sformatf("RESULT_VALID %h before the first publication", data));
    end
    wait_results(1, transform_us() + 200.0, reached);

    // gated off: the published set reads the same twice
    read_result_set(slots, first_set, valid, seq);
    check(seq == 1, $sformatf("RESULT_SEQ %0d after the first publication", seq));
    check(valid[5] && valid[12], $sformatf("RESULT_VALID %h after the first capture, slots 5 and 12 must be valid", valid));
    read_result_set(slots, again_set, valid, seq);
    foreach (slots[i]) begin
      int m = slots[i];
      if (again_set[m] != first_set[m])
        fail($sformatf("slot %0d read %h %h, then %h %h with the engine idle",
                       m, first_set[m].re, first_set[m].im, again_set[m].re, again_set[m].im));
    end

    // Second capture with slots 2, 5 and 12 moved to other modes, so they
    // reload and their state changes through the fit.
    reg_write(ADDR_MODE_TABLE + 12'd2, 5);
    reg_write(ADDR_MODE_TABLE + 12'd5, 12);
    reg_write(ADDR_MODE_TABLE + 12'd12, 5);
    trigger_capture(start);
    xform_start = start + CAPTURE_TURNS * BUNCHES;
    wait_cycle(xform_start + 40);
    while (cycle < xform_start + 2 * transform_hclk(lanes) + 4096) begin
      int          g = int'((cycle - xform_start) / group_cycles);
      int          m = slots[0];
      logic [31:0] seq_before;
      logic [31:0] seq_after;
      straddle_t   seen;
      foreach (slots[i]) if (slots[i] / lanes == g) m = slots[i];
      reg_read(ADDR_RESULT_SEQ, seq_before);
      reg_read(ADDR_RESULT_RE + 12'(m), seen.re);
      reg_read(ADDR_RESULT_IM + 12'(m), seen.im);
      reg_read(ADDR_RESULT_VALID, seen.valid);
      reg_read(ADDR_RESULT_SEQ, seq_after);
      seen.slot = m;
      reads_during_fit++;
      if (seq_before == 1 && seq_after == 1) begin
        if (seen.re != first_set[m].re || seen.im != first_set[m].im || seen.valid != valid)
          fail($sformatf("slot %0d reads %h %h valid %h during the fit, published %h %h valid %h",
                         m, seen.re, seen.im, seen.valid, first_set[m].re, first_set[m].im, valid));
      end else if (seq_before == 1 && seq_after == 2) begin
        straddles.push_back(seen);
      end else if (!(seq_before == 2 && seq_after == 2)) begin
        fail($sformatf("RESULT_SEQ %0d then %0d around a result read", seq_before, seq_after));
      end
      if (seq_after == 2) break;
    end
    wait_results(2, transform_us() + 200.0, reached);
    begin
      logic [31:0] second_valid;
      read_result_set(slots, second_set, second_valid, seq);
      foreach (straddles[i]) begin
        int m = straddles[i].slot;
        if (!(straddles[i].re == first_set[m].re || straddles[i].re == second_set[m].re) ||
            !(straddles[i].im == first_set[m].im || straddles[i].im == second_set[m].im) ||
            !(straddles[i].valid == valid || straddles[i].valid == second_valid))
          fail($sformatf("slot %0d read %h %h valid %h across the publication, in neither published set",
                         m, straddles[i].re, straddles[i].im, straddles[i].valid));
      end
      note($sformatf("%0d result reads during the second fit, %0d across the publication, valid %h then %h",
                     reads_during_fit, straddles.size(), valid, second_valid));
      if (second_set[5] == first_set[5] && second_set[12] == first_set[12])
        note("slots 5 and 12 read the same after the second capture, torn reads would not show");
    end
    reg_expect(ADDR_STATUS, STATUS_ALIGNED, "at the end:");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Simulated time that each test needs at most, for the watchdog.
  function automatic real test_budget_us(string name);
    case (name)
      "workload":            return 2500.0;
      "silent_then_growing": return 2500.0;
      "markers":             return 1200.0;
      "resets":              return 7500.0;
      "errors":              return 4000.0;
      "shared":              return 4000.0;
      "ring":                return 1500.0;
      "clocks":              return 1300.0;
      default:               return 800.0;
    endcase
  endfunction

  task automatic run_test(input string name);
    test_name  = name;
    idle_zero  = 0;
    chain_mode = 0;
    ring_depth = 1;
    source     = SRC_IDLE;
    note("start");
    case (name)
      "workload": test_workload();
      "clocks":   test_clocks();
      "resets":   test_resets();
      "ring":     test_ring();
      "errors":   test_errors();
      "shared":   test_shared();
      "image": begin
                  run_case("image");
                  run_case("image_residue");
                end
      "markers", "rails", "silent_then_growing", "tune_leak", "excite":
                  run_case(name);
      default:    fail($sformatf("unknown test %s", name));
    endcase
    note($sformatf("end, %0d DAC words checked, %0d failures so far", dac_checked, error_count));
    dac_checked = 0;
  endtask

  initial begin : main
    string names [$];
    string name = "";

    // rst_n falls before the first clock edge with test_mode high, where it
    // drives the bclk and rclk reset nets directly. A two-state simulator
    // started from random values then sees a falling edge on every reset
    // net, while the output of a reset synchronizer may start at 0 and
    // never fall.
    #(0.5);
    rst_n = 1'b0;
    #(0.5);
    test_mode = 1'b0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        if (name.len() > 0) names.push_back(name);
        name = "";
      end else begin
        name = {name, test_list.substr(i, i)};
      end
    end
    if (names.size() == 0) begin
      fail("no test selected, use +test=NAME");
      finish_bench();
    end else begin
      if (watchdog_us <= 0.0) begin
        watchdog_us = 50.0;
        foreach (names[i]) watchdog_us += test_budget_us(names[i]) * budget_scale();
      end
      // first reset, then the second that the tests start from
      rst_n = 1'b0;
      #(1000.0);
      @(posedge bclk);
      #(bclk_period * 0.2);
      rst_n = 1'b1;
      wait_cycles(8);
      chip_reset();
      foreach (names[i]) run_test(names[i]);
      finish_bench();
    end
  end

endmodule
