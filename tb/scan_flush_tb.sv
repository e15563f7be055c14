// ============================================================================
// scan_flush_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_flush_tb;

  localparam int  CHAINS       = 4;
  localparam real PERIOD_NS    = 40.0;
  localparam int  MARGIN       = 64;
  localparam int  REPORT_LIMIT = 8;

  // ---------------------------------------------------------------- pins
  logic        bclk = 1'b0;
  logic        rclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  logic [11:0] adc_data = '0;
  logic        adc_rev = 1'b0;
  logic [3:0]  ring_din = '0;
  logic        ring_fin = 1'b0;
  logic        trig_capture = 1'b0;
  logic        trig_excite = 1'b0;
  wire  [3:0]  scan_out;
  wire  [13:0] dac_data;
  wire         dac_clk;
  wire         rclk_out;
  wire  [3:0]  ring_dout;
  wire         ring_fout;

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

  always #(PERIOD_NS / 2) bclk = ~bclk;

  // ---------------------------------------------------------------- checker
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int random_checked [CHAINS];
  int errors [CHAINS];
  int flush_cycles;
  int random_cycles;
  int unsigned seed;
  int unsigned lfsr;

  initial begin
    logic expected;
    bit   failed;
    int   value;

    // ---------------------------------------------------------------- chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "SCAN FLUSH FAIL: no length for chain %0d (+scan_length_%0d)", c, c);
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", c), value))
        $fatal(1, "SCAN FLUSH FAIL: no polarity for chain %0d (+scan_invert_%0d)", c, c);
      invert[c] = value[0];
      if (length[c] > longest)
        longest = length[c];
    end

    if (!$value$plusargs("scan_seed=%d", seed))
      seed = 1;
    lfsr = seed | 1;
    flush_cycles  = longest + MARGIN;
    random_cycles = 2 * longest + MARGIN;
    $display("scan flush: chains %0d %0d %0d %0d, %0d zero cycles, %0d random cycles, seed %0d",
             length[0], length[1], length[2], length[3], flush_cycles, random_cycles, seed);

    // ---------------------------------------------------------------- shift
    // Drive and sample 10 ns after the falling edge. There the delay from
    // scan_in to scan_out is exactly one cycle a flop, whether the chain
    // starts on falling-edge flops or not, and the lockup latches add none.
    for (int cycle = 0; cycle < flush_cycles + random_cycles; cycle++) begin
      @(negedge bclk);
      #10;

      // Compare with what was sent one chain length earlier
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle < length[c])
          continue;
        expected = sent[c][cycle - length[c]] ^ invert[c];
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= REPORT_LIMIT)
            $error("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
        end
        checked[c]++;
        if (cycle - length[c] >= flush_cycles)
          random_checked[c]++;
      end

      // Zeros first, then a 32-bit LFSR bit on each chain
      for (int c = 0; c < CHAINS; c++) begin
        bit data;
        if (cycle < flush_cycles) begin
          data = 1'b0;
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          data = lfsr[0];
        end
        scan_in[c] = data;
        sent[c].push_back(data);
      end
    end

    // ---------------------------------------------------------------- verdict
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan chain %0d: %0d flops, %0d cycles checked, %0d with random data, %0d mismatches",
               c, length[c], checked[c], random_checked[c], errors[c]);
      if (errors[c] != 0 || random_checked[c] < length[c] + MARGIN)
        failed = 1;
    end
    if (failed)
      $fatal(1, "SCAN FLUSH FAIL");
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
