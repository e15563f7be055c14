// ============================================================================
// kcbf_clkgen.sv  Clock gates, forwarded clocks and reset synchronizers
// ============================================================================

module kcbf_clkgen (
  input  logic       bclk_pad,
  input  logic       rclk_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic       core_reset,
  output logic       bclk,
  output logic       hclk,
  output logic       qclk,
  output logic       rclk_ring,
  output logic       dac_clk,
  output logic       rclk_out,
  output logic [1:0] phase,
  output logic       rst_bclk_n,
  output logic       rst_rclk_n
);

  // ---------------------------------------------------------------- clock gates
  logic hclk_enable;
  logic qclk_enable;

  assign hclk_enable = phase[0];
  assign qclk_enable = &phase;

  kcbf_clock_gate u_bclk_gate (
    .clk_in      (bclk_pad),
    .enable      (1'b1),
    .test_enable (test_mode),
    .clk_out     (bclk)
  );

  kcbf_clock_gate u_hclk_gate (
    .clk_in      (bclk_pad),
    .enable      (hclk_enable),
    .test_enable (test_mode),
    .clk_out     (hclk)
  );

  kcbf_clock_gate u_qclk_gate (
    .clk_in      (bclk_pad),
    .enable      (qclk_enable),
    .test_enable (test_mode),
    .clk_out     (qclk)
  );

  // ---------------------------------------------------------------- phase counter
  always_ff @(posedge bclk or negedge rst_bclk_n) begin
    if (!rst_bclk_n) begin
      phase <= 2'd0;
    end else if (test_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ---------------------------------------------------------------- ring clock
  kcbf_clock_mux u_ring_clock_mux (
    .clk0    (rclk_pad),
    .clk1    (bclk_pad),
    .select  (test_mode),
    .clk_out (rclk_ring)
  );

  assign rclk_out = rclk_ring;

  // ---------------------------------------------------------------- DAC clock
  logic bclk_inverted;

  kcbf_clock_inv u_dac_clock_inv (
    .clk_in  (bclk),
    .clk_out (bclk_inverted)
  );

  kcbf_clock_delay u_dac_clock_delay (
    .clk_in  (bclk_inverted),
    .clk_out (dac_clk)
  );

  // ---------------------------------------------------------------- resets
  // The core reset bit is ignored in test mode, so the scan-loaded ring
  // register cannot reset the bclk synchronizer during shift.
  logic bclk_reset_in_n;
  logic bclk_reset_sync_n;
  logic rclk_reset_sync_n;

  assign bclk_reset_in_n = rst_n_pad & (test_mode | ~core_reset);

  kcbf_sync u_bclk_reset_sync (
    .clk   (bclk),
    .rst_n (bclk_reset_in_n),
    .d     (1'b1),
    .q     (bclk_reset_sync_n)
  );

  kcbf_sync u_rclk_reset_sync (
    .clk   (rclk_ring),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (rclk_reset_sync_n)
  );

  // Kit multiplexers keep the bypass from glitching on the reset nets.
  kcbf_clock_mux u_bclk_reset_mux (
    .clk0    (bclk_reset_sync_n),
    .clk1    (rst_n_pad),
    .select  (test_mode),
    .clk_out (rst_bclk_n)
  );

  kcbf_clock_mux u_rclk_reset_mux (
    .clk0    (rclk_reset_sync_n),
    .clk1    (rst_n_pad),
    .select  (test_mode),
    .clk_out (rst_rclk_n)
  );

endmodule
