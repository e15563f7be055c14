// ============================================================================
// kcbf_core.sv  Core with every unit of the chip
// ============================================================================

module kcbf_core
  import kcbf_pkg::*;
(
  input  logic        bclk_pad,
  input  logic [11:0] adc_data,
  input  logic        adc_rev,
  output logic [13:0] dac_data,
  output logic        dac_clk,
  input  logic        rclk_pad,
  input  logic [3:0]  ring_din,
  input  logic        ring_fin,
  output logic        rclk_out,
  output logic [3:0]  ring_dout,
  output logic        ring_fout,
  input  logic        trig_capture,
  input  logic        trig_excite,
  input  logic        rst_n_pad,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic       bclk;
  logic       hclk;
  logic       qclk;
  logic       rclk_ring;
  logic [1:0] phase;
  logic       rst_bclk_n;
  logic       rst_rclk_n;
  logic       core_reset;

  kcbf_clkgen u_clkgen (
    .bclk_pad   (bclk_pad),
    .rclk_pad   (rclk_pad),
    .rst_n_pad  (rst_n_pad),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .bclk       (bclk),
    .hclk       (hclk),
    .qclk       (qclk),
    .rclk_ring  (rclk_ring),
    .dac_clk    (dac_clk),
    .rclk_out   (rclk_out),
    .phase      (phase),
    .rst_bclk_n (rst_bclk_n),
    .rst_rclk_n (rst_rclk_n)
  );

  // Scan chains are stitched in layout, so the scan ports have no logic yet.
  logic unused_ports;

  assign unused_ports = ^{scan_en, scan_in};
  assign scan_out     = 4'h0;

  // ---------------------------------------------------------------- ring interface
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [3:0]  ack_status;
  logic [31:0] ack_rdata;

  kcbf_ring u_ring (
    .clk        (rclk_ring),
    .rst_n      (rst_rclk_n),
    .ring_din   (ring_din),
    .ring_fin   (ring_fin),
    .ring_dout  (ring_dout),
    .ring_fout  (ring_fout),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_status (ack_status),
    .ack_rdata  (ack_rdata),
    .core_reset (core_reset)
  );

  // ---------------------------------------------------------------- register file
  logic         cfg_fb_on;
  logic [1:0]   cfg_exc_on;
  logic         cfg_capture_auto;
  logic [127:0] cfg_fir_coef;
  logic [23:0]  cfg_exc_freq0;
  logic [11:0]  cfg_exc_amp0;
  logic [23:0]  cfg_exc_freq1;
  logic [11:0]  cfg_exc_amp1;
  logic [15:0]  cfg_exc_burst;
  logic [15:0]  cfg_capture_interval;
  logic [15:0]  cfg_tune;
  logic [255:0] cfg_mode_table;
  logic [15:0]  cfg_fit_rho;
  logic [15:0]  cfg_fit_threshold;
  logic [15:0]  cfg_fit_p_min;
  logic [15:0]  cfg_fit_p_max;
  logic [15:0]  cfg_fit_p_init;

  logic         realign_toggle;
  logic         marker_clear_toggle;
  logic         tbl_wr_toggle;
  logic [7:0]   tbl_wr_addr;
  logic [13:0]  tbl_wr_data;
  logic         tbl_busy;
  logic         res_rd_toggle;
  logic [6:0]   res_rd_addr;
  logic         res_rd_ack_toggle;
  logic [31:0]  res_rd_data;

  logic         stat_aligned;
  logic         stat_marker_err;
  logic         stat_capture_busy;
  logic         stat_xform_busy;
  logic         stat_fit_busy;
  logic [15:0]  cnt_marker_errors;
  logic [15:0]  cnt_trigger_ignored;
  logic [15:0]  cnt_overruns;
  logic [15:0]  cnt_capture_aborts;
  logic [15:0]  cnt_captures;
  logic [15:0]  xform_cycles;
  logic [15:0]  result_seq;
  logic [31:0]  result_valid;
  logic [1:0]   stat_marker_phase;

  kcbf_regs u_regs (
    .clk                  (qclk),
    .rst_n                (rst_bclk_n),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .ack_status           (ack_status),
    .ack_rdata            (ack_rdata),
    .cfg_fb_on            (cfg_fb_on),
    .cfg_exc_on           (cfg_exc_on),
    .cfg_capture_auto     (cfg_capture_auto),
    .cfg_fir_coef         (cfg_fir_coef),
    .cfg_exc_freq0        (cfg_exc_freq0),
    .cfg_exc_amp0         (cfg_exc_amp0),
    .cfg_exc_freq1        (cfg_exc_freq1),
    .cfg_exc_amp1         (cfg_exc_amp1),
    .cfg_exc_burst        (cfg_exc_burst),
    .cfg_capture_interval (cfg_capture_interval),
    .cfg_tune             (cfg_tune),
    .cfg_mode_table       (cfg_mode_table),
    .cfg_fit_rho          (cfg_fit_rho),
    .cfg_fit_threshold    (cfg_fit_threshold),
    .cfg_fit_p_min        (cfg_fit_p_min),
    .cfg_fit_p_max        (cfg_fit_p_max),
    .cfg_fit_p_init       (cfg_fit_p_init),
    .realign_toggle       (realign_toggle),
    .marker_clear_toggle  (marker_clear_toggle),
    .tbl_wr_toggle        (tbl_wr_toggle),
    .tbl_wr_addr          (tbl_wr_addr),
    .tbl_wr_data          (tbl_wr_data),
    .tbl_busy             (tbl_busy),
    .res_rd_toggle        (res_rd_toggle),
    .res_rd_addr          (res_rd_addr),
    .res_rd_ack_toggle    (res_rd_ack_toggle),
    .res_rd_data          (res_rd_data),
    .stat_aligned         (stat_aligned),
    .stat_marker_err      (stat_marker_err),
    .stat_capture_busy    (stat_capture_busy),
    .stat_xform_busy      (stat_xform_busy),
    .stat_fit_busy        (stat_fit_busy),
    .cnt_marker_errors    (cnt_marker_errors),
    .cnt_trigger_ignored  (cnt_trigger_ignored),
    .cnt_overruns         (cnt_overruns),
    .cnt_capture_aborts   (cnt_capture_aborts),
    .cnt_captures         (cnt_captures),
    .xform_cycles         (xform_cycles),
    .result_seq           (result_seq),
    .result_valid         (result_valid),
    .stat_marker_phase    (stat_marker_phase)
  );

  // ---------------------------------------------------------------- front end
  logic signed [11:0] x;
  logic        [7:0]  bunch;
  logic               aligned;
  logic        [2:0]  fill;
  logic               fb_en;
  logic               exc_en;
  logic               cfg_load;
  logic               capture_abort;

  kcbf_frontend u_frontend (
    .clk                 (bclk),
    .rst_n               (rst_bclk_n),
    .adc_data            (adc_data),
    .adc_rev             (adc_rev),
    .realign_toggle      (realign_toggle),
    .marker_clear_toggle (marker_clear_toggle),
    .tbl_wr_toggle       (tbl_wr_toggle),
    .tbl_wr_addr         (tbl_wr_addr),
    .tbl_wr_data         (tbl_wr_data),
    .tbl_busy            (tbl_busy),
    .stat_aligned        (stat_aligned),
    .stat_marker_err     (stat_marker_err),
    .cnt_marker_errors   (cnt_marker_errors),
    .stat_marker_phase   (stat_marker_phase),
    .phase               (phase),
    .x                   (x),
    .bunch               (bunch),
    .aligned             (aligned),
    .fill                (fill),
    .fb_en               (fb_en),
    .exc_en              (exc_en),
    .cfg_load            (cfg_load),
    .capture_abort       (capture_abort)
  );

  // ---------------------------------------------------------------- filter and drive
  logic signed [30:0] y;

  kcbf_fir u_fir (
    .clk          (bclk),
    .rst_n        (rst_bclk_n),
    .cfg_fir_coef (cfg_fir_coef),
    .cfg_load     (cfg_load),
    .x            (x),
    .bunch        (bunch),
    .aligned      (aligned),
    .fill         (fill),
    .y            (y)
  );

  kcbf_drive u_drive (
    .clk           (bclk),
    .rst_n         (rst_bclk_n),
    .cfg_fb_on     (cfg_fb_on),
    .cfg_exc_on    (cfg_exc_on),
    .cfg_exc_freq0 (cfg_exc_freq0),
    .cfg_exc_amp0  (cfg_exc_amp0),
    .cfg_exc_freq1 (cfg_exc_freq1),
    .cfg_exc_amp1  (cfg_exc_amp1),
    .cfg_exc_burst (cfg_exc_burst),
    .cfg_load      (cfg_load),
    .trig_excite   (trig_excite),
    .aligned       (aligned),
    .fb_en         (fb_en),
    .exc_en        (exc_en),
    .y             (y),
    .dac_data      (dac_data)
  );

  // ---------------------------------------------------------------- capture
  logic [1:0]  cap_full;
  logic [1:0]  cap_done_toggle;
  logic        cap_rd_buf;
  logic [9:0]  cap_rd_addr;
  logic        cap_rd_en;
  logic [31:0] cap_rd_data;

  kcbf_capture u_capture (
    .clk                  (bclk),
    .hclk                 (hclk),
    .rst_n                (rst_bclk_n),
    .cfg_capture_auto     (cfg_capture_auto),
    .cfg_capture_interval (cfg_capture_interval),
    .cfg_load             (cfg_load),
    .trig_capture         (trig_capture),
    .x                    (x),
    .bunch                (bunch),
    .aligned              (aligned),
    .capture_abort        (capture_abort),
    .cap_full             (cap_full),
    .cap_done_toggle      (cap_done_toggle),
    .cap_rd_buf           (cap_rd_buf),
    .cap_rd_addr          (cap_rd_addr),
    .cap_rd_en            (cap_rd_en),
    .cap_rd_data          (cap_rd_data),
    .stat_capture_busy    (stat_capture_busy),
    .cnt_trigger_ignored  (cnt_trigger_ignored),
    .cnt_overruns         (cnt_overruns),
    .cnt_capture_aborts   (cnt_capture_aborts),
    .cnt_captures         (cnt_captures)
  );

  // ---------------------------------------------------------------- transform
  logic                    env_toggle;
  logic [4:0]              env_slot;
  logic [2:0]              env_turn;
  logic [NUM_LANES*24-1:0] env_re;
  logic [NUM_LANES*24-1:0] env_im;

  kcbf_xform u_xform (
    .clk             (hclk),
    .rst_n           (rst_bclk_n),
    .test_mode       (test_mode),
    .cap_full        (cap_full),
    .cap_done_toggle (cap_done_toggle),
    .cap_rd_buf      (cap_rd_buf),
    .cap_rd_addr     (cap_rd_addr),
    .cap_rd_en       (cap_rd_en),
    .cap_rd_data     (cap_rd_data),
    .cfg_mode_table  (cfg_mode_table),
    .cfg_tune        (cfg_tune),
    .env_toggle      (env_toggle),
    .env_slot        (env_slot),
    .env_turn        (env_turn),
    .env_re          (env_re),
    .env_im          (env_im),
    .xform_cycles    (xform_cycles),
    .stat_xform_busy (stat_xform_busy)
  );

  // ---------------------------------------------------------------- fit
  kcbf_fit u_fit (
    .clk               (qclk),
    .rst_n             (rst_bclk_n),
    .test_mode         (test_mode),
    .env_toggle        (env_toggle),
    .env_slot          (env_slot),
    .env_turn          (env_turn),
    .env_re            (env_re),
    .env_im            (env_im),
    .cfg_mode_table    (cfg_mode_table),
    .cfg_tune          (cfg_tune),
    .cfg_fit_rho       (cfg_fit_rho),
    .cfg_fit_threshold (cfg_fit_threshold),
    .cfg_fit_p_min     (cfg_fit_p_min),
    .cfg_fit_p_max     (cfg_fit_p_max),
    .cfg_fit_p_init    (cfg_fit_p_init),
    .res_rd_toggle     (res_rd_toggle),
    .res_rd_addr       (res_rd_addr),
    .res_rd_ack_toggle (res_rd_ack_toggle),
    .res_rd_data       (res_rd_data),
    .result_seq        (result_seq),
    .result_valid      (result_valid),
    .stat_fit_busy     (stat_fit_busy)
  );

endmodule
