// ============================================================================
// kcbf_xform.sv  Mode transform schedule and lanes
// ============================================================================

module kcbf_xform
  import kcbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                  [1:0] cap_full,
  output logic                  [1:0] cap_done_toggle,
  output logic                        cap_rd_buf,
  output logic                  [9:0] cap_rd_addr,
  output logic                        cap_rd_en,
  input  logic                 [31:0] cap_rd_data,

  input  logic                [255:0] cfg_mode_table,
  input  logic                 [15:0] cfg_tune,

  output logic                        env_toggle,
  output logic                  [4:0] env_slot,
  output logic                  [2:0] env_turn,
  output logic [NUM_LANES*24-1:0]     env_re,
  output logic [NUM_LANES*24-1:0]     env_im,

  output logic                 [15:0] xform_cycles,
  output logic                        stat_xform_busy
);

  localparam int          LANE_BITS    = $clog2(NUM_LANES);
  localparam logic  [3:0] LAST_GROUP   = 4'(NUM_GROUPS - 1);
  localparam logic  [4:0] SLOT_STRIDE  = 5'(NUM_LANES);
  localparam logic [21:0] STEP_FACTOR  = 22'd1525201;
  localparam logic  [7:0] LAST_BUNCH   = 8'(NUM_BUNCHES - 1);
  localparam logic  [7:0] STEP_AHEAD   = 8'd32;
  localparam logic  [3:0] DRAIN_CYCLES = 4'd8;

  // Address at edge e, macro read at e+1, capture's output register at e+2
  localparam int          READ_LATENCY = 2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       load;
    logic       capture_first;
    logic       capture_last;
    logic [2:0] turn;
    logic [4:0] slot;
  } mark_t;

  typedef struct packed {
    logic  odd;
    mark_t mark;
  } tag_t;

  // ---------------------------------------------------------------- sequencer
  state_t     state;
  logic       buffer_next;
  logic [3:0] group;
  logic [2:0] turn;
  logic [7:0] bunch;
  logic [9:0] word;
  logic [4:0] slot_base;
  logic [3:0] drain_count;
  logic       lane_clock_en;
  logic       capture_start;
  logic       group_end;
  logic       capture_end;
  logic       step_busy;
  state_t     state_next;

  assign capture_start = (state == STATE_IDLE) && cap_full[buffer_next];
  assign group_end     = (bunch == LAST_BUNCH) && (turn == 3'd7);
  assign capture_end   = (state == STATE_RUN) && group_end && (group == LAST_GROUP);

  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE: begin
        if (capture_start) begin
          state_next = STATE_SETUP;
        end
      end
      STATE_SETUP: begin
        if (!step_busy) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (capture_end) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_count == DRAIN_CYCLES) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      buffer_next   <= 1'b0;
      cap_rd_buf    <= 1'b0;
      group         <= 4'd0;
      turn          <= 3'd0;
      bunch         <= 8'd0;
      word          <= 10'd0;
      slot_base     <= 5'd0;
      drain_count   <= 4'd0;
      lane_clock_en <= 1'b0;
    end else begin
      state         <= state_next;
      lane_clock_en <= state_next != STATE_IDLE;

      if (capture_start) begin
        cap_rd_buf  <= buffer_next;
        buffer_next <= !buffer_next;
        group       <= 4'd0;
        turn        <= 3'd0;
        bunch       <= 8'd0;
        word        <= 10'd0;
        slot_base   <= 5'd0;
      end

      if (state == STATE_RUN) begin
        if (bunch == LAST_BUNCH) begin
          bunch <= 8'd0;
          turn  <= turn + 3'd1;
        end else begin
          bunch <= bunch + 8'd1;
        end
        if (group_end) begin
          word      <= 10'd0;
          group     <= group + 4'd1;
          slot_base <= slot_base + SLOT_STRIDE;
        end else if (bunch[0]) begin
          word <= word + 10'd1;
        end
      end

      if (state == STATE_DRAIN) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= 4'd0;
      end
    end
  end

  assign stat_xform_busy = state != STATE_IDLE;

  // ---------------------------------------------------------------- steps
  // Serial shift-add multiply by the step factor, one operand bit a cycle.
  // The steps of the next group are computed while the current one runs.
  logic        [LANE_BITS-1:0] step_lane;
  logic                  [5:0] step_slot;
  logic                  [5:0] operand_slot;
  logic                  [4:0] step_bit;
  logic                 [20:0] product_hi;
  logic                 [23:0] product_lo;
  logic                 [21:0] product_sum;
  logic                  [7:0] operand_mode;
  logic                        step_start;
  logic                        step_done;
  logic                 [23:0] step_next [NUM_LANES];

  assign step_start   = capture_start ||
                        ((state == STATE_RUN) && (group != LAST_GROUP) &&
                         (turn == 3'd0) && (bunch == STEP_AHEAD));
  assign step_done    = step_busy && (step_bit == 5'd23);
  assign operand_slot = capture_start ? 6'd0 : (step_start ? step_slot : step_slot + 6'd1);
  assign operand_mode = operand_slot[5] ? 8'd0 : cfg_mode_table[{operand_slot[4:0], 3'b000} +: 8];
  assign product_sum  = {1'b0, product_hi} + (product_lo[0] ? STEP_FACTOR : 22'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      step_lane <= '0;
      step_slot <= 6'd0;
      step_bit  <= 5'd0;
    end else begin
      if (step_start) begin
        step_busy <= 1'b1;
        step_lane <= '0;
        step_slot <= operand_slot;
        step_bit  <= 5'd0;
      end else if (step_done) begin
        step_slot <= step_slot + 6'd1;
        step_bit  <= 5'd0;
        if (step_lane == LANE_BITS'(NUM_LANES - 1)) begin
          step_busy <= 1'b0;
        end else begin
          step_lane <= step_lane + 1'b1;
        end
      end else if (step_busy) begin
        step_bit <= step_bit + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start || (step_done && (step_lane != LANE_BITS'(NUM_LANES - 1)))) begin
      product_hi <= 21'd0;
      product_lo <= {operand_mode, cfg_tune};
    end else if (step_busy) begin
      product_hi <= product_sum[21:1];
      product_lo <= {product_sum[0], product_lo[23:1]};
    end
    if (step_done) begin
      step_next[step_lane] <= {product_sum[20:0], product_lo[23:21]};
    end
  end

  // ---------------------------------------------------------------- read issue
  tag_t tag_issue;
  tag_t tag_read [READ_LATENCY];
  tag_t tag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue   <= '0;
      cap_rd_en   <= 1'b0;
      cap_rd_addr <= 10'd0;
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        tag_read[stage] <= '0;
      end
    end else begin
      tag_issue.odd                <= bunch[0];
      tag_issue.mark.valid         <= state == STATE_RUN;
      tag_issue.mark.first         <= bunch == 8'd0;
      tag_issue.mark.last          <= bunch == LAST_BUNCH;
      tag_issue.mark.load          <= (turn == 3'd0) && (bunch == 8'd0);
      tag_issue.mark.capture_first <= (group == 4'd0) && (turn == 3'd0) && (bunch == 8'd0);
      tag_issue.mark.capture_last  <= capture_end;
      tag_issue.mark.turn          <= turn;
      tag_issue.mark.slot          <= slot_base;
      cap_rd_en                    <= (state == STATE_RUN) && !bunch[0];
      cap_rd_addr                  <= word;
      tag_read[0]                  <= tag_issue;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        tag_read[stage] <= tag_read[stage-1];
      end
    end
  end

  assign tag_data = tag_read[READ_LATENCY-1];

  // ---------------------------------------------------------------- sample
  // x is 12 bits wide, so the sign extension in the capture word is dropped
  logic signed [11:0] sample;
  logic signed [11:0] sample_odd;
  mark_t              tag_sample;
  logic               valid_a;
  logic               last_a;
  logic               capture_first_a;
  logic               capture_last_a;
  logic         [2:0] turn_a;
  logic         [4:0] slot_a;
  logic               emit_b;
  logic         [2:0] turn_b;
  logic         [4:0] slot_b;

  always_ff @(posedge clk) begin
    if (tag_data.mark.valid && !tag_data.odd) begin
      sample_odd <= cap_rd_data[27:16];
    end
    sample <= tag_data.odd ? sample_odd : cap_rd_data[11:0];
  end

  logic unused_data;
  assign unused_data = ^{cap_rd_data[31:28], cap_rd_data[15:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_sample      <= '0;
      valid_a         <= 1'b0;
      last_a          <= 1'b0;
      capture_first_a <= 1'b0;
      capture_last_a  <= 1'b0;
      turn_a          <= 3'd0;
      slot_a          <= 5'd0;
      emit_b          <= 1'b0;
      turn_b          <= 3'd0;
      slot_b          <= 5'd0;
      cap_done_toggle <= 2'b00;
    end else begin
      tag_sample      <= tag_data.mark;
      valid_a         <= tag_sample.valid;
      last_a          <= tag_sample.last;
      capture_first_a <= tag_sample.capture_first;
      capture_last_a  <= tag_sample.capture_last;
      turn_a          <= tag_sample.turn;
      slot_a          <= tag_sample.slot;
      emit_b          <= valid_a && last_a;
      turn_b          <= turn_a;
      slot_b          <= slot_a;
      if (tag_data.mark.valid && tag_data.mark.capture_last) begin
        cap_done_toggle[cap_rd_buf] <= !cap_done_toggle[cap_rd_buf];
      end
    end
  end

  // ---------------------------------------------------------------- lanes
  logic lane_clk;

  kcbf_clock_gate u_xform_gate (
    .clk_in      (clk),
    .enable      (lane_clock_en),
    .test_enable (test_mode),
    .clk_out     (lane_clk)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    kcbf_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .sample_valid (tag_sample.valid),
      .turn_first   (tag_sample.first),
      .turn_last    (tag_sample.last),
      .step_load    (tag_sample.load),
      .step_in      (step_next[lane]),
      .sample       (sample),
      .env_re       (env_re[lane*24 +: 24]),
      .env_im       (env_im[lane*24 +: 24])
    );
  end

  // ---------------------------------------------------------------- envelopes and count
  // Stage A marks the edge of a multiply-accumulate, emit_b the envelope load
  logic        counting;
  logic [15:0] mac_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_toggle   <= 1'b0;
      env_slot     <= 5'd0;
      env_turn     <= 3'd0;
      counting     <= 1'b0;
      mac_count    <= 16'd0;
      xform_cycles <= 16'd0;
    end else begin
      if (emit_b) begin
        env_toggle <= !env_toggle;
        env_slot   <= slot_b;
        env_turn   <= turn_b;
      end

      if (valid_a && capture_first_a) begin
        counting  <= 1'b1;
        mac_count <= 16'd1;
      end else if (counting) begin
        mac_count <= mac_count + 16'd1;
      end
      if (valid_a && capture_last_a) begin
        counting     <= 1'b0;
        xform_cycles <= mac_count + 16'd1;
      end
    end
  end

endmodule
