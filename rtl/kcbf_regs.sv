// ============================================================================
// kcbf_regs.sv  Register file and qclk side of the ring handshake
// ============================================================================

module kcbf_regs (
  input  logic         clk,
  input  logic         rst_n,

  // ring handshake
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [3:0]   ack_status,
  output logic [31:0]  ack_rdata,

  // configuration
  output logic         cfg_fb_on,
  output logic [1:0]   cfg_exc_on,
  output logic         cfg_capture_auto,
  output logic [127:0] cfg_fir_coef,
  output logic [23:0]  cfg_exc_freq0,
  output logic [11:0]  cfg_exc_amp0,
  output logic [23:0]  cfg_exc_freq1,
  output logic [11:0]  cfg_exc_amp1,
  output logic [15:0]  cfg_exc_burst,
  output logic [15:0]  cfg_capture_interval,
  output logic [15:0]  cfg_tune,
  output logic [255:0] cfg_mode_table,
  output logic [15:0]  cfg_fit_rho,
  output logic [15:0]  cfg_fit_threshold,
  output logic [15:0]  cfg_fit_p_min,
  output logic [15:0]  cfg_fit_p_max,
  output logic [15:0]  cfg_fit_p_init,

  // commands
  output logic         realign_toggle,
  output logic         marker_clear_toggle,

  // offset table writes
  output logic         tbl_wr_toggle,
  output logic [7:0]   tbl_wr_addr,
  output logic [13:0]  tbl_wr_data,
  input  logic         tbl_busy,

  // result reads
  output logic         res_rd_toggle,
  output logic [6:0]   res_rd_addr,
  input  logic         res_rd_ack_toggle,
  input  logic [31:0]  res_rd_data,

  // status
  input  logic         stat_aligned,
  input  logic         stat_marker_err,
  input  logic         stat_capture_busy,
  input  logic         stat_xform_busy,
  input  logic         stat_fit_busy,
  input  logic [15:0]  cnt_marker_errors,
  input  logic [15:0]  cnt_trigger_ignored,
  input  logic [15:0]  cnt_overruns,
  input  logic [15:0]  cnt_capture_aborts,
  input  logic [15:0]  cnt_captures,
  input  logic [15:0]  xform_cycles,
  input  logic [15:0]  result_seq,
  input  logic [31:0]  result_valid,
  input  logic [1:0]   stat_marker_phase
);

  // ---------------------------------------------------------------- constants
  localparam logic [31:0] CHIP_ID         = 32'h4B43_4246;
  localparam logic [3:0]  LANE_COUNT      = 4'(kcbf_pkg::NUM_LANES);

  localparam logic [3:0]  STATUS_OK       = 4'h0;
  localparam logic [3:0]  STATUS_BAD_ADDR = 4'h4;

  localparam logic [15:0] FIT_RHO_RESET       = 16'hFAE1;
  localparam logic [15:0] FIT_THRESHOLD_RESET = 16'h0010;
  localparam logic [15:0] FIT_P_MIN_RESET     = 16'h0004;
  localparam logic [15:0] FIT_P_MAX_RESET     = 16'hFFFF;
  localparam logic [15:0] FIT_P_INIT_RESET    = 16'h4000;

  // ---------------------------------------------------------------- request
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TABLE_WAIT,
    STATE_RESULT_WAIT
  } state_t;

  state_t state;
  logic   req_seen;
  logic   request;
  logic   write_strobe;

  kcbf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign request      = (state == STATE_IDLE) && (req_seen != ack_toggle);
  assign write_strobe = request && req_write;

  logic unused_wdata;

  assign unused_wdata = ^req_wdata[31:24];

  // ---------------------------------------------------------------- address decode
  logic        sel_table;
  logic        sel_result;
  logic        address_valid;
  logic [31:0] read_value;

  assign sel_table  = (req_addr[11:8] == 4'h1);
  assign sel_result = (req_addr[11:7] == 5'b0010_0);

  // ---------------------------------------------------------------- table registers
  logic [15:0] fir_coef   [8];
  logic [7:0]  mode_table [kcbf_pkg::NUM_SLOTS];

  for (genvar k = 0; k < 8; k++) begin : g_fir_coef
    assign cfg_fir_coef[16*k +: 16] = fir_coef[k];
  end

  for (genvar slot = 0; slot < kcbf_pkg::NUM_SLOTS; slot++) begin : g_mode_table
    assign cfg_mode_table[8*slot +: 8] = mode_table[slot];
  end

  always_comb begin
    address_valid = 1'b1;
    read_value    = 32'h0;
    casez (req_addr)
      12'h000:          read_value = CHIP_ID;
      12'h001:          read_value = {28'h0, LANE_COUNT};
      12'h002:          read_value = {28'h0, cfg_capture_auto, cfg_exc_on, cfg_fb_on};
      12'h003:          read_value = {26'h0, tbl_busy, stat_fit_busy, stat_xform_busy,
                                      stat_capture_busy, stat_marker_err, stat_aligned};
      12'h005:          read_value = {16'h0, cnt_marker_errors};
      12'h006:          read_value = {16'h0, cnt_trigger_ignored};
      12'h007:          read_value = {16'h0, cnt_overruns};
      12'h008:          read_value = {16'h0, cnt_capture_aborts};
      12'h009:          read_value = {16'h0, cnt_captures};
      12'h00A:          read_value = {16'h0, xform_cycles};
      12'h00B:          read_value = {16'h0, result_seq};
      12'h00C:          read_value = result_valid;
      12'h00D:          read_value = {30'h0, stat_marker_phase};
      12'b0000_0001_0???: read_value = {16'h0, fir_coef[req_addr[2:0]]};
      12'h018:          read_value = {8'h0, cfg_exc_freq0};
      12'h019:          read_value = {20'h0, cfg_exc_amp0};
      12'h01A:          read_value = {8'h0, cfg_exc_freq1};
      12'h01B:          read_value = {20'h0, cfg_exc_amp1};
      12'h01C:          read_value = {16'h0, cfg_exc_burst};
      12'h01D:          read_value = {16'h0, cfg_capture_interval};
      12'h01E:          read_value = {16'h0, cfg_tune};
      12'h01F:          read_value = {16'h0, cfg_fit_rho};
      12'h020:          read_value = {16'h0, cfg_fit_threshold};
      12'h021:          read_value = {16'h0, cfg_fit_p_min};
      12'h022:          read_value = {16'h0, cfg_fit_p_max};
      12'h023:          read_value = {16'h0, cfg_fit_p_init};
      12'b0000_010?_????: read_value = {24'h0, mode_table[req_addr[4:0]]};
      12'b0001_????_????: read_value = 32'h0;
      12'b0010_0???_????: read_value = 32'h0;
      default:          address_valid = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fb_on            <= 1'b0;
      cfg_exc_on           <= 2'b00;
      cfg_capture_auto     <= 1'b0;
      fir_coef             <= '{default: '0};
      cfg_exc_freq0        <= 24'h0;
      cfg_exc_amp0         <= 12'h0;
      cfg_exc_freq1        <= 24'h0;
      cfg_exc_amp1         <= 12'h0;
      cfg_exc_burst        <= 16'h0;
      cfg_capture_interval <= kcbf_pkg::CAPTURE_INTERVAL_RESET;
      cfg_tune             <= 16'h0;
      cfg_fit_rho          <= FIT_RHO_RESET;
      cfg_fit_threshold    <= FIT_THRESHOLD_RESET;
      cfg_fit_p_min        <= FIT_P_MIN_RESET;
      cfg_fit_p_max        <= FIT_P_MAX_RESET;
      cfg_fit_p_init       <= FIT_P_INIT_RESET;
      for (int slot = 0; slot < kcbf_pkg::NUM_SLOTS; slot++) begin
        mode_table[slot] <= 8'(slot);
      end
    end else if (write_strobe) begin
      casez (req_addr)
        12'h002: begin
          cfg_fb_on        <= req_wdata[0];
          cfg_exc_on       <= req_wdata[2:1];
          cfg_capture_auto <= req_wdata[3];
        end
        12'b0000_0001_0???: fir_coef[req_addr[2:0]] <= req_wdata[15:0];
        12'h018:          cfg_exc_freq0        <= req_wdata[23:0];
        12'h019:          cfg_exc_amp0         <= req_wdata[11:0];
        12'h01A:          cfg_exc_freq1        <= req_wdata[23:0];
        12'h01B:          cfg_exc_amp1         <= req_wdata[11:0];
        12'h01C:          cfg_exc_burst        <= req_wdata[15:0];
        12'h01D:          cfg_capture_interval <= req_wdata[15:0];
        12'h01E:          cfg_tune             <= req_wdata[15:0];
        12'h01F:          cfg_fit_rho          <= req_wdata[15:0];
        12'h020:          cfg_fit_threshold    <= req_wdata[15:0];
        12'h021:          cfg_fit_p_min        <= req_wdata[15:0];
        12'h022:          cfg_fit_p_max        <= req_wdata[15:0];
        12'h023:          cfg_fit_p_init       <= req_wdata[15:0];
        12'b0000_010?_????: mode_table[req_addr[4:0]] <= req_wdata[7:0];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------- commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_toggle      <= 1'b0;
      marker_clear_toggle <= 1'b0;
    end else if (write_strobe) begin
      if ((req_addr == 12'h002) && req_wdata[8]) begin
        realign_toggle <= ~realign_toggle;
      end
      if ((req_addr == 12'h003) && req_wdata[1]) begin
        marker_clear_toggle <= ~marker_clear_toggle;
      end
    end
  end

  // ---------------------------------------------------------------- handshake
  // tbl_busy rises one bclk cycle after tbl_wr_toggle flips, which is inside
  // the same qclk cycle. Every table write is its own ring request, so the
  // level is never sampled again in the cycle of a flip.
  logic table_post;
  logic result_done;

  assign table_post  = ((state == STATE_TABLE_WAIT) || (write_strobe && sel_table)) && !tbl_busy;
  assign result_done = (state == STATE_RESULT_WAIT) && (res_rd_ack_toggle == res_rd_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      ack_toggle    <= 1'b0;
      ack_status    <= STATUS_OK;
      ack_rdata     <= 32'h0;
      tbl_wr_toggle <= 1'b0;
      tbl_wr_addr   <= 8'h0;
      tbl_wr_data   <= 14'h0;
      res_rd_toggle <= 1'b0;
      res_rd_addr   <= 7'h0;
    end else begin
      if (table_post) begin
        tbl_wr_toggle <= ~tbl_wr_toggle;
        tbl_wr_addr   <= req_addr[7:0];
        tbl_wr_data   <= req_wdata[13:0];
      end

      unique case (state)
        STATE_IDLE: begin
          if (request) begin
            if (!address_valid) begin
              ack_toggle <= ~ack_toggle;
              ack_status <= STATUS_BAD_ADDR;
              ack_rdata  <= 32'h0;
            end else if (req_write && sel_table && tbl_busy) begin
              state <= STATE_TABLE_WAIT;
            end else if (!req_write && sel_result) begin
              res_rd_toggle <= ~res_rd_toggle;
              res_rd_addr   <= req_addr[6:0];
              state         <= STATE_RESULT_WAIT;
            end else begin
              ack_toggle <= ~ack_toggle;
              ack_status <= STATUS_OK;
              ack_rdata  <= req_write ? 32'h0 : read_value;
            end
          end
        end

        STATE_TABLE_WAIT: begin
          if (!tbl_busy) begin
            ack_toggle <= ~ack_toggle;
            ack_status <= STATUS_OK;
            ack_rdata  <= 32'h0;
            state      <= STATE_IDLE;
          end
        end

        STATE_RESULT_WAIT: begin
          if (result_done) begin
            ack_toggle <= ~ack_toggle;
            ack_status <= STATUS_OK;
            ack_rdata  <= res_rd_data;
            state      <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
