// ============================================================================
// kcbf_clock_delay.sv  Clock delay line for the DAC clock
// ============================================================================

module kcbf_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic delayed_first;
  logic delayed_second;

  // Two dlygate4sd3 give about 1.2 ns at the slow corner and buf_4 drives
  // the 37 fF pad input, so the line with its inverter comes to about 1.45 ns.
  sg13g2_dlygate4sd3_1 u_delay_0 (
    .A (clk_in),
    .X (delayed_first)
  );

  sg13g2_dlygate4sd3_1 u_delay_1 (
    .A (delayed_first),
    .X (delayed_second)
  );

  sg13g2_buf_4 u_drive (
    .A (delayed_second),
    .X (clk_out)
  );

endmodule
