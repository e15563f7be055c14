// ============================================================================
// kcbf_frontend.sv  ADC input, bunch counter and offset table
// ============================================================================

module kcbf_frontend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [1:0]  phase,

  // pads
  input  logic        [11:0] adc_data,
  input  logic               adc_rev,

  // register file
  input  logic               realign_toggle,
  input  logic               marker_clear_toggle,
  input  logic               tbl_wr_toggle,
  input  logic        [7:0]  tbl_wr_addr,
  input  logic        [13:0] tbl_wr_data,
  output logic               tbl_busy,
  output logic               stat_aligned,
  output logic               stat_marker_err,
  output logic        [15:0] cnt_marker_errors,
  output logic        [1:0]  stat_marker_phase,

  // sample at edge 2
  output logic signed [11:0] x,
  output logic        [7:0]  bunch,
  output logic               aligned,
  output logic        [2:0]  fill,
  output logic               fb_en,
  output logic               exc_en,
  output logic               cfg_load,
  output logic               capture_abort
);

  import kcbf_pkg::*;

  localparam logic [7:0] LAST_BUNCH = 8'(NUM_BUNCHES - 1);
  localparam logic [7:0] READ_LEAD  = 8'd4;

  // The configuration copy is taken at edge -4 of the bunch-0 sample.
  localparam logic [7:0] LOAD_BUNCH = 8'd169;

  typedef enum logic [1:0] {
    STATE_SEEK    = 2'd0,
    STATE_CHECK   = 2'd1,
    STATE_ALIGNED = 2'd2
  } state_t;

  // ---------------------------------------------------------------- ADC registers
  // The ADC word is sampled on the rising edge that ends its bclk cycle. The
  // layout delays the pins' data to these registers, so that the edge falls
  // in the middle of the ADC's valid window at every corner.
  logic        [11:0] adc_sample;
  logic               rev_sample;

  always_ff @(posedge clk) begin
    adc_sample <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_sample <= 1'b0;
    end else begin
      rev_sample <= adc_rev;
    end
  end

  // ---------------------------------------------------------------- commands
  logic realign_seen;
  logic marker_clear_seen;
  logic realign;
  logic marker_clear;

  assign realign      = realign_toggle != realign_seen;
  assign marker_clear = marker_clear_toggle != marker_clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_seen      <= 1'b0;
      marker_clear_seen <= 1'b0;
    end else begin
      realign_seen      <= realign_toggle;
      marker_clear_seen <= marker_clear_toggle;
    end
  end

  // ---------------------------------------------------------------- marker check
  state_t       state;
  state_t       state_next;
  logic [7:0]   predicted;
  logic [7:0]   bunch_next;
  logic [2:0]   fill_next;
  logic [7:0]   stray_bunch;
  logic         stray_valid;
  logic [7:0]   stray_bunch_next;
  logic         stray_valid_next;
  logic         marker_error;
  logic         marker_move;
  logic         clearing;

  always_comb begin
    predicted        = (bunch == LAST_BUNCH) ? 8'd0 : bunch + 8'd1;
    bunch_next       = predicted;
    state_next       = state;
    stray_bunch_next = stray_bunch;
    stray_valid_next = stray_valid;
    marker_error     = 1'b0;
    marker_move      = 1'b0;

    unique case (state)
      STATE_SEEK: begin
        // Markers wait for the table clear, so that its reads run in order
        if (rev_sample && !clearing) begin
          bunch_next = 8'd0;
          state_next = STATE_CHECK;
        end
      end

      STATE_CHECK: begin
        if (rev_sample) begin
          bunch_next = 8'd0;
          if (predicted == 8'd0) begin
            state_next = STATE_ALIGNED;
          end
        end
      end

      STATE_ALIGNED: begin
        if (rev_sample && (predicted != 8'd0)) begin
          marker_error = 1'b1;
          if (stray_valid && (stray_bunch == predicted)) begin
            marker_move = 1'b1;
            bunch_next  = 8'd0;
            state_next  = STATE_CHECK;
          end else begin
            stray_bunch_next = predicted;
            stray_valid_next = 1'b1;
          end
        end else if (!rev_sample && (predicted == 8'd0)) begin
          marker_error = 1'b1;
        end

        // A stray marker must return at the same count in the next turn
        if (!rev_sample && stray_valid && (stray_bunch == predicted)) begin
          stray_valid_next = 1'b0;
        end
      end

      default: begin
        state_next = STATE_SEEK;
      end
    endcase

    if (realign) begin
      state_next = STATE_SEEK;
    end

    if (state_next != STATE_ALIGNED) begin
      stray_valid_next = 1'b0;
    end

    if (state_next != STATE_ALIGNED) begin
      fill_next = 3'd0;
    end else if ((state == STATE_ALIGNED) && (bunch_next == 8'd0) && (fill != 3'd7)) begin
      fill_next = fill + 3'd1;
    end else begin
      fill_next = fill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_SEEK;
      bunch         <= 8'd0;
      fill          <= 3'd0;
      stray_bunch   <= 8'd0;
      stray_valid   <= 1'b0;
      capture_abort <= 1'b0;
      cfg_load      <= 1'b0;
    end else begin
      state         <= state_next;
      bunch         <= bunch_next;
      fill          <= fill_next;
      stray_bunch   <= stray_bunch_next;
      stray_valid   <= stray_valid_next;
      capture_abort <= marker_error || marker_move || (realign && (state == STATE_ALIGNED));
      cfg_load      <= bunch_next == LOAD_BUNCH;
    end
  end

  assign aligned      = state == STATE_ALIGNED;
  assign stat_aligned = aligned;

  // ---------------------------------------------------------------- marker status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_marker_err   <= 1'b0;
      cnt_marker_errors <= 16'd0;
      stat_marker_phase <= 2'd0;
    end else begin
      if (rev_sample) begin
        stat_marker_phase <= phase;
      end

      if (marker_error) begin
        stat_marker_err <= 1'b1;
      end else if (marker_clear) begin
        stat_marker_err <= 1'b0;
      end

      if (marker_error && (cnt_marker_errors != 16'hFFFF)) begin
        cnt_marker_errors <= cnt_marker_errors + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- table read
  logic [7:0]  read_addr;
  logic [7:0]  read_next;
  logic [31:0] table_word;

  assign read_next = (bunch > LAST_BUNCH - READ_LEAD) ? bunch + READ_LEAD - 8'(NUM_BUNCHES)
                                                      : bunch + READ_LEAD;

  // The reset value continues the read sequence without a repeat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= READ_LEAD - 8'd1;
    end else begin
      read_addr <= read_next;
    end
  end

  // ---------------------------------------------------------------- table write
  logic        [7:0]  clear_count;
  logic               table_seen;
  logic               pending;
  logic        [7:0]  pending_addr;
  logic        [13:0] pending_data;
  logic               take;
  logic               fire;
  logic               write_en;
  logic        [7:0]  write_addr;
  logic        [31:0] write_data;

  assign take = (tbl_wr_toggle != table_seen) && !pending;

  // Write a word in the cycle after port B read it, unless B reads it again
  assign fire = pending && !clearing &&
                (((read_addr == pending_addr) && (read_next != pending_addr)) ||
                 (pending_addr > LAST_BUNCH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= 8'd0;
      table_seen  <= 1'b0;
      pending     <= 1'b0;
      write_en    <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 8'd1;
        if (clear_count == LAST_BUNCH) begin
          clearing <= 1'b0;
        end
      end

      if (take) begin
        table_seen <= tbl_wr_toggle;
        pending    <= 1'b1;
      end else if (fire) begin
        pending <= 1'b0;
      end

      write_en <= clearing || fire;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_addr <= tbl_wr_addr;
      pending_data <= tbl_wr_data;
    end

    write_addr <= clearing ? read_addr : pending_addr;
    write_data <= clearing ? 32'h0000_3000 : {18'h0, pending_data};
  end

  assign tbl_busy = pending || clearing;

  kcbf_ram_2p256x32 u_offset_ram (
    .a_clk   (clk),
    .a_en    (write_en),
    .a_addr  (write_addr),
    .a_wdata (write_data),
    .b_clk   (clk),
    .b_en    (1'b1),
    .b_addr  (read_addr),
    .b_rdata (table_word)
  );

  // ---------------------------------------------------------------- offset
  logic [17:0]        table_unused;
  logic signed [12:0] difference;
  logic signed [11:0] x_next;

  assign table_unused = table_word[31:14];
  assign difference   = 13'(signed'(adc_sample)) - 13'(signed'(table_word[11:0]));

  always_comb begin
    if (difference[12] != difference[11]) begin
      x_next = difference[12] ? 12'sh800 : 12'sh7FF;
    end else begin
      x_next = difference[11:0];
    end
  end

  always_ff @(posedge clk) begin
    x      <= x_next;
    fb_en  <= table_word[12];
    exc_en <= table_word[13];
  end

endmodule
