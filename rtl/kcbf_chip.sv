// ============================================================================
// kcbf_chip.sv  Chip top with pad ring and core
// ============================================================================

module kcbf_chip (
  input  logic        bclk,
  input  logic [11:0] adc_data,
  input  logic        adc_rev,
  output logic [13:0] dac_data,
  output logic        dac_clk,
  input  logic        rclk,
  input  logic [3:0]  ring_din,
  input  logic        ring_fin,
  output logic        rclk_out,
  output logic [3:0]  ring_dout,
  output logic        ring_fout,
  input  logic        trig_capture,
  input  logic        trig_excite,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------- core side of the pads
  logic        bclk_core;
  logic [11:0] adc_data_core;
  logic        adc_rev_core;
  logic [13:0] dac_data_core;
  logic        dac_clk_core;
  logic        rclk_core;
  logic [3:0]  ring_din_core;
  logic        ring_fin_core;
  logic        rclk_out_core;
  logic [3:0]  ring_dout_core;
  logic        ring_fout_core;
  logic        trig_capture_core;
  logic        trig_excite_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;

  // ---------------------------------------------------------------- core
  kcbf_core u_core (
    .bclk_pad     (bclk_core),
    .adc_data     (adc_data_core),
    .adc_rev      (adc_rev_core),
    .dac_data     (dac_data_core),
    .dac_clk      (dac_clk_core),
    .rclk_pad     (rclk_core),
    .ring_din     (ring_din_core),
    .ring_fin     (ring_fin_core),
    .rclk_out     (rclk_out_core),
    .ring_dout    (ring_dout_core),
    .ring_fout    (ring_fout_core),
    .trig_capture (trig_capture_core),
    .trig_excite  (trig_excite_core),
    .rst_n_pad    (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in_core),
    .scan_out     (scan_out_core)
  );

  // Pad supply pins are left open here and joined to the pad ring in layout.
  // The scan input pads drive nothing until the chains are stitched, so they
  // are kept like the supply pads.

  // ---------------------------------------------------------------- west inputs
  sg13g2_IOPadIn u_pad_bclk (
    .pad (bclk),
    .p2c (bclk_core)
  );

  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (adc_data_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (adc_data_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (adc_data_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (adc_data_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (adc_data_core[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (adc_data_core[11])
  );

  sg13g2_IOPadIn u_pad_adc_rev (
    .pad (adc_rev),
    .p2c (adc_rev_core)
  );

  // ---------------------------------------------------------------- north inputs
  sg13g2_IOPadIn u_pad_rclk (
    .pad (rclk),
    .p2c (rclk_core)
  );

  sg13g2_IOPadIn u_pad_ring_din_0 (
    .pad (ring_din[0]),
    .p2c (ring_din_core[0])
  );

  sg13g2_IOPadIn u_pad_ring_din_1 (
    .pad (ring_din[1]),
    .p2c (ring_din_core[1])
  );

  sg13g2_IOPadIn u_pad_ring_din_2 (
    .pad (ring_din[2]),
    .p2c (ring_din_core[2])
  );

  sg13g2_IOPadIn u_pad_ring_din_3 (
    .pad (ring_din[3]),
    .p2c (ring_din_core[3])
  );

  sg13g2_IOPadIn u_pad_ring_fin (
    .pad (ring_fin),
    .p2c (ring_fin_core)
  );

  sg13g2_IOPadIn u_pad_trig_capture (
    .pad (trig_capture),
    .p2c (trig_capture_core)
  );

  sg13g2_IOPadIn u_pad_trig_excite (
    .pad (trig_excite),
    .p2c (trig_excite_core)
  );

  // ---------------------------------------------------------------- south inputs
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  // ---------------------------------------------------------------- east outputs
  sg13g2_IOPadOut30mA u_pad_dac_data_0 (
    .pad (dac_data[0]),
    .c2p (dac_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_1 (
    .pad (dac_data[1]),
    .c2p (dac_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_2 (
    .pad (dac_data[2]),
    .c2p (dac_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_3 (
    .pad (dac_data[3]),
    .c2p (dac_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_4 (
    .pad (dac_data[4]),
    .c2p (dac_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_5 (
    .pad (dac_data[5]),
    .c2p (dac_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_6 (
    .pad (dac_data[6]),
    .c2p (dac_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_7 (
    .pad (dac_data[7]),
    .c2p (dac_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_8 (
    .pad (dac_data[8]),
    .c2p (dac_data_core[8])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_9 (
    .pad (dac_data[9]),
    .c2p (dac_data_core[9])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_10 (
    .pad (dac_data[10]),
    .c2p (dac_data_core[10])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_11 (
    .pad (dac_data[11]),
    .c2p (dac_data_core[11])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_12 (
    .pad (dac_data[12]),
    .c2p (dac_data_core[12])
  );

  sg13g2_IOPadOut30mA u_pad_dac_data_13 (
    .pad (dac_data[13]),
    .c2p (dac_data_core[13])
  );

  sg13g2_IOPadOut30mA u_pad_dac_clk (
    .pad (dac_clk),
    .c2p (dac_clk_core)
  );

  // ---------------------------------------------------------------- north outputs
  sg13g2_IOPadOut16mA u_pad_rclk_out (
    .pad (rclk_out),
    .c2p (rclk_out_core)
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout_0 (
    .pad (ring_dout[0]),
    .c2p (ring_dout_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout_1 (
    .pad (ring_dout[1]),
    .c2p (ring_dout_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout_2 (
    .pad (ring_dout[2]),
    .c2p (ring_dout_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout_3 (
    .pad (ring_dout[3]),
    .c2p (ring_dout_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_ring_fout (
    .pad (ring_fout),
    .c2p (ring_fout_core)
  );

  // ---------------------------------------------------------------- south outputs
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  // ---------------------------------------------------------------- supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

endmodule
