// ============================================================================
// xcheck_tb.sv  Four-state check of the chip outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Timing and stream
  // ==========================================================================

  localparam real BCLK_PERIOD = 10.0;
  localparam real RCLK_PERIOD = 100.0;
  localparam int  BUNCHES     = 176;
  localparam int  TAPS        = 8;

  // 1.2 us, the datasheet minimum of 1 us with a margin
  localparam int  RESET_CYCLES = 120;

  // rst_n is released 0.2 bclk periods after a rising edge. The two registers
  // of u_bclk_reset_sync take the release at the next two rising edges, and
  // the reset mux has no delay in the cell model, so rst_bclk_n is high
  // within two periods of the release. Every output register has an
  // asynchronous reset, so the outputs must be known from then on. The ring
  // registers are released two rclk edges later and hold their reset values
  // until then.
  localparam real SETTLE_NS = 2.0 * BCLK_PERIOD;

  // Markers start well after the table clear and the configuration writes.
  // The first marker puts the counter in CHECK, and the second makes its
  // sample bunch 0 of the first aligned turn.
  localparam int  MARKER_START = 1700;
  localparam int  ALIGN_CYCLE  = MARKER_START + BUNCHES;
  localparam int  FULL_CYCLE   = ALIGN_CYCLE + (TAPS - 1) * BUNCHES;
  localparam int  LAST_CYCLE   = FULL_CYCLE + BUNCHES + 20;
  localparam int  DAC_LATENCY  = 6;

  // Taps 0 and 7 at 1.0 (Q14), so an aligned DAC word is x alone until the
  // fill reaches 7 and x plus the sample of seven turns earlier after that.
  localparam logic [15:0] COEF_ONE = 16'h4000;

  localparam logic [11:0] ADDR_CTRL     = 12'h002;
  localparam logic [11:0] ADDR_FIR_COEF = 12'h010;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic bclk = 1'b0;
  logic rclk = 1'b0;

  initial forever #(BCLK_PERIOD / 2.0) bclk = ~bclk;

  // rclk edges fall between bclk edges and ADC changes
  initial begin
    #(47.5);
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic [11:0] adc_data     = '0;
  logic        adc_rev      = 1'b0;
  logic [3:0]  ring_din     = '0;
  logic        ring_fin     = 1'b0;
  logic        trig_capture = 1'b0;
  logic        trig_excite  = 1'b0;
  logic        rst_n        = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [3:0]  scan_in      = '0;

  wire  [13:0] dac_data;
  wire         dac_clk;
  wire         rclk_out;
  wire  [3:0]  ring_dout;
  wire         ring_fout;
  wire  [3:0]  scan_out;

  kcbf_chip dut (
    .bclk         (bclk),
    .adc_data     (adc_data),
    .adc_rev      (adc_rev),
    .dac_data     (dac_data),
    .dac_clk      (dac_clk),
    .rclk         (rclk),
    .ring_din     (ring_din),
    .ring_fin     (ring_fin),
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

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("FAIL  %0.1f ns  %s", $realtime, message);
  endfunction

  // ==========================================================================
  // ADC stream
  // ==========================================================================

  longint cycle = 0;
  int     sample [0:LAST_CYCLE + DAC_LATENCY + 1];

  function automatic int sample_value(longint n);
    return int'((n * 37) % 1201) - 600;
  endfunction

  always @(posedge bclk) begin
    int value;
    cycle = cycle + 1;
    #(0.3 * BCLK_PERIOD);
    value = sample_value(cycle);
    if (cycle < $size(sample)) sample[cycle] = value;
    adc_data = value[11:0];
    adc_rev  = cycle >= MARKER_START && ((cycle - MARKER_START) % BUNCHES) == 0;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit  checking    = 0;
  real release_ns  = 0.0;
  int  dac_words   = 0;
  int  dac_nonzero = 0;
  int  samples     = 0;

  always @(posedge bclk or negedge bclk or posedge rclk or negedge rclk) begin
    if (checking) begin
      samples++;
      if ($isunknown({dac_data, dac_clk, rclk_out, ring_dout, ring_fout, scan_out}))
        fail($sformatf("unknown output: dac_data %b dac_clk %b rclk_out %b ring_dout %b ring_fout %b scan_out %b",
                       dac_data, dac_clk, rclk_out, ring_dout, ring_fout, scan_out));
    end
  end

  // DAC word of the sample launched DAC_LATENCY rising edges earlier
  always @(posedge dac_clk) begin
    longint      n;
    int          expected;
    logic [13:0] seen;

    n    = cycle - DAC_LATENCY;
    seen = dac_data;
    if (checking && n > 0 && n <= LAST_CYCLE) begin
      if (n < ALIGN_CYCLE)
        expected = 0;
      else if (n < FULL_CYCLE)
        expected = sample[n];
      else
        expected = sample[n] + sample[n - (TAPS - 1) * BUNCHES];
      dac_words++;
      if (seen !== 0) dac_nonzero++;
      if (seen !== 14'(expected))
        fail($sformatf("DAC %h for the sample launched at cycle %0d, expected %h (%s)",
                       seen, n, 14'(expected), n < ALIGN_CYCLE ? "not aligned" : "aligned"));
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  localparam int FRAME_NIBBLES = 42;

  logic [3:0] tx_nibble [$];
  bit         tx_start  [$];
  logic [3:0] rx_frame  [FRAME_NIBBLES];
  int         rx_length  = 0;
  int         answers_ok = 0;
  int         answers    = 0;

  // Between frames ring_fin is low and the nibble is 0.
  always @(posedge rclk) begin
    #(5.0);
    if (tx_nibble.size() > 0) begin
      ring_din = tx_nibble.pop_front();
      ring_fin = tx_start.pop_front();
    end else begin
      ring_din = 4'h0;
      ring_fin = 1'b0;
    end
  end

  task automatic ring_write(logic [11:0] addr, logic [31:0] wdata);
    logic [167:0] frame = {4'h0, 4'h2, addr, wdata, 80'h0, 32'h0, 4'hF};
    for (int i = 0; i < FRAME_NIBBLES; i++) begin
      tx_nibble.push_back(frame[167 - 4 * i -: 4]);
      tx_start.push_back(i == 0);
    end
  endtask

  // Returned nibbles are sampled half a cycle after the chip launched them.
  always @(negedge rclk_out) begin
    if (ring_fout === 1'b1) begin
      rx_frame[0] = ring_dout;
      rx_length   = 1;
    end else if (rx_length > 0) begin
      rx_frame[rx_length] = ring_dout;
      rx_length++;
      if (rx_length == FRAME_NIBBLES) begin
        answers++;
        if (rx_frame[0] === 4'h8 && rx_frame[FRAME_NIBBLES - 1] === 4'h0)
          answers_ok++;
        else
          fail($sformatf("write %0d came back with HOP %h and STATUS %h, expected 8 and 0",
                         answers, rx_frame[0], rx_frame[FRAME_NIBBLES - 1]));
        rx_length = 0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge bclk);
    #(0.2 * BCLK_PERIOD);
    rst_n      = 1'b1;
    release_ns = $realtime;

    #(SETTLE_NS);
    checking = 1;

    // feedback on before the markers start
    #(500.0);
    ring_write(ADDR_CTRL, 32'h1);
    ring_write(ADDR_FIR_COEF, {16'h0, COEF_ONE});
    ring_write(ADDR_FIR_COEF + 12'(TAPS - 1), {16'h0, COEF_ONE});

    wait (cycle >= MARKER_START);
    if (answers_ok != 3)
      fail($sformatf("%0d of 3 configuration writes answered OK before the first marker", answers_ok));

    wait (cycle >= LAST_CYCLE + DAC_LATENCY + 1);
    checking = 0;

    if (dac_words < LAST_CYCLE - ALIGN_CYCLE)
      fail($sformatf("only %0d DAC words were compared", dac_words));
    if (samples < 2 * (LAST_CYCLE - RESET_CYCLES))
      fail($sformatf("only %0d clock edges were checked", samples));
    if (dac_nonzero == 0)
      fail("the DAC word never left 0, so alignment was not seen");

    $display("NOTE  reset released at %0.1f ns, outputs checked from %0.1f ns at %0d clock edges",
             release_ns, release_ns + SETTLE_NS, samples);
    $display("NOTE  %0d DAC words compared, first aligned sample at cycle %0d, tap 7 from cycle %0d",
             dac_words, ALIGN_CYCLE, FULL_CYCLE);
    if (error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL  %0d failures", error_count);
      $fatal(1, "output check failed");
    end
    $finish;
  end

  // A run that hangs fails.
  initial begin
    #(BCLK_PERIOD * (LAST_CYCLE + 1000));
    $display("XCHECK FAIL  time limit");
    $fatal(1, "time limit");
  end

endmodule
