// ============================================================================
// kcbf_fit.sv  Recursive least-squares fit per mode
// ============================================================================

module kcbf_fit
  import kcbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    env_toggle,
  input  logic              [4:0] env_slot,
  input  logic              [2:0] env_turn,
  input  logic [NUM_LANES*24-1:0] env_re,
  input  logic [NUM_LANES*24-1:0] env_im,

  input  logic            [255:0] cfg_mode_table,
  input  logic             [15:0] cfg_tune,
  input  logic             [15:0] cfg_fit_rho,
  input  logic             [15:0] cfg_fit_threshold,
  input  logic             [15:0] cfg_fit_p_min,
  input  logic             [15:0] cfg_fit_p_max,
  input  logic             [15:0] cfg_fit_p_init,

  input  logic                    res_rd_toggle,
  input  logic              [6:0] res_rd_addr,
  output logic                    res_rd_ack_toggle,
  output logic             [31:0] res_rd_data,

  output logic             [15:0] result_seq,
  output logic             [31:0] result_valid,
  output logic                    stat_fit_busy
);

  localparam int         LANE_BITS        = $clog2(NUM_LANES);
  localparam logic [4:0] LAST_STEP_LOAD   = 5'd3;
  localparam logic [4:0] LAST_STEP_FIRST  = 5'd2;
  localparam logic [4:0] LAST_STEP_UPDATE = 5'd15;
  localparam int         DIV_STEPS        = 3;

  // ---------------------------------------------------------------- envelope sets
  logic       env_seen;
  logic       env_flip;
  logic       set_pending;
  logic       set_active;
  logic [4:0] set_slot;
  logic [2:0] set_turn;
  logic       set_last;

  assign env_flip = env_toggle != env_seen;

  // The last group of a capture ends at slot 31 or beyond
  assign set_last = (set_turn == 3'd7) && ((6'(set_slot) + 6'(NUM_LANES)) >= 6'd32);

  // ---------------------------------------------------------------- job sequencer
  // Turn 0 checks the mode and reloads, turn 1 only stores z, turns 2 to 7
  // run a full update. An update's last two cycles (tail) overlap the first
  // two of the next job.
  typedef enum logic [1:0] {
    KIND_LOAD,
    KIND_FIRST,
    KIND_UPDATE
  } kind_t;

  kind_t                job_kind;
  logic                 job_active;
  logic           [4:0] job_step;
  logic [LANE_BITS-1:0] job_lane;
  logic           [5:0] job_slot_wide;
  logic           [4:0] job_slot;
  logic           [4:0] job_last_step;
  logic                 job_end;
  logic                 job_more;
  logic                 job_start;
  logic          [15:0] at;
  logic                 tail_a;
  logic                 tail_b;
  logic           [4:0] tail_slot;
  logic                 tail_skip;
  logic                 reload;
  logic                 skip;
  logic                 pub_pending;
  logic                 pub_active;
  logic                 pub_read_1;
  logic                 pub_read_2;

  assign job_kind      = (set_turn == 3'd0) ? KIND_LOAD : ((set_turn == 3'd1) ? KIND_FIRST : KIND_UPDATE);
  assign job_last_step = (job_kind == KIND_LOAD) ? LAST_STEP_LOAD :
                         ((job_kind == KIND_FIRST) ? LAST_STEP_FIRST : LAST_STEP_UPDATE);
  assign job_slot_wide = 6'(set_slot) + 6'(job_lane);
  assign job_slot      = job_slot_wide[4:0];
  assign job_end       = job_active && (job_step == job_last_step);
  assign job_more      = (job_lane != LANE_BITS'(NUM_LANES - 1)) && (job_slot_wide != 6'd31);
  assign at            = job_active ? (16'd1 << job_step) : 16'd0;

  // A set waits for a running publication and never starts against a tail write
  assign job_start = set_pending && !set_active && !tail_b && !pub_pending && !pub_active &&
                     !pub_read_1 && !pub_read_2;

  // ---------------------------------------------------------------- RAM ports
  logic        ram_0_en;
  logic        ram_0_write;
  logic  [5:0] ram_0_addr;
  logic [63:0] ram_0_wdata;
  logic [63:0] ram_0_rdata;
  logic        ram_1_en;
  logic        ram_1_write;
  logic  [5:0] ram_1_addr;
  logic [63:0] ram_1_wdata;
  logic [63:0] ram_1_rdata;

  // ---------------------------------------------------------------- slot flags
  logic [31:0] loaded;
  logic [31:0] valid_work;
  logic        bank;

  // ---------------------------------------------------------------- register reads
  logic       read_seen;
  logic       read_pending;
  logic       read_envelope;
  logic [4:0] read_slot;
  logic       ram_0_free;
  logic       ram_1_free;
  logic       read_go;
  logic       read_1;
  logic       read_2;
  logic       read_mask;

  assign read_pending  = res_rd_toggle != read_seen;
  assign read_envelope = res_rd_addr[6];
  assign read_slot     = res_rd_addr[4:0];

  // The engine keeps the port, and the output register while it still has
  // to read it. Turn 0 and 1 jobs leave step 1 free, so a read waits at most
  // five cycles in any set.
  logic ram_0_engine;
  logic ram_1_engine;

  assign ram_0_engine = (job_kind == KIND_UPDATE) ? (at[0] || at[1] || at[2] || at[3] || at[4]) :
                                                    (at[0] || at[2] || at[3]);
  assign ram_1_engine = (job_kind == KIND_UPDATE) ? (at[0] || at[1] || at[2]) : at[2];
  assign ram_0_free   = !(ram_0_engine || tail_b);
  assign ram_1_free   = !(ram_1_engine || pub_read_2);
  assign read_go    = read_pending && !read_1 && !read_2 &&
                      (read_envelope ? ram_0_free : ram_1_free);

  // ---------------------------------------------------------------- publication
  logic [5:0] pub_issue;
  logic       pub_go;
  logic       pub_done;
  logic [4:0] pub_slot_1;
  logic [4:0] pub_slot_2;

  // A pending register read stops the issue, so it finds both ports free
  assign pub_go   = pub_active && !pub_issue[5] && !read_pending;
  assign pub_done = pub_active && pub_issue[5] && !pub_read_1 && !pub_read_2;

  // ---------------------------------------------------------------- control
  logic engine_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_seen          <= 1'b0;
      set_pending       <= 1'b0;
      set_active        <= 1'b0;
      set_slot          <= 5'd0;
      set_turn          <= 3'd0;
      job_active        <= 1'b0;
      job_step          <= 5'd0;
      job_lane          <= '0;
      tail_a            <= 1'b0;
      tail_b            <= 1'b0;
      tail_slot         <= 5'd0;
      tail_skip         <= 1'b0;
      reload            <= 1'b0;
      loaded            <= 32'h0;
      valid_work        <= 32'h0;
      pub_pending       <= 1'b0;
      pub_active        <= 1'b0;
      pub_issue         <= 6'd0;
      pub_read_1        <= 1'b0;
      pub_read_2        <= 1'b0;
      pub_slot_1        <= 5'd0;
      pub_slot_2        <= 5'd0;
      bank              <= 1'b0;
      result_seq        <= 16'd0;
      result_valid      <= 32'h0;
      read_seen         <= 1'b0;
      read_1            <= 1'b0;
      read_2            <= 1'b0;
      read_mask         <= 1'b0;
      res_rd_ack_toggle <= 1'b0;
      res_rd_data       <= 32'h0;
      engine_clock_en   <= 1'b0;
    end else begin
      env_seen <= env_toggle;

      // Envelope set
      if (env_flip) begin
        set_pending <= 1'b1;
        set_slot    <= env_slot;
        set_turn    <= env_turn;
      end else if (job_start) begin
        set_pending <= 1'b0;
      end

      // Jobs
      if (job_start) begin
        set_active <= 1'b1;
        job_active <= 1'b1;
        job_step   <= 5'd0;
        job_lane   <= '0;
      end else if (job_end) begin
        job_step <= 5'd0;
        if (job_more) begin
          job_lane <= job_lane + 1'b1;
        end else begin
          job_active <= 1'b0;
          set_active <= 1'b0;
          if (set_last) begin
            pub_pending <= 1'b1;
          end
        end
      end else if (job_active) begin
        job_step <= job_step + 5'd1;
      end

      tail_a <= job_end && (job_kind == KIND_UPDATE);
      tail_b <= tail_a;
      if (job_end) begin
        tail_slot <= job_slot;
        tail_skip <= skip;
      end

      // Mode check and reload
      if (at[2] && (job_kind == KIND_LOAD)) begin
        reload <= !loaded[job_slot] || (ram_0_rdata[63:56] != cfg_mode_table[{job_slot, 3'b000} +: 8]);
      end
      if (at[3] && (job_kind == KIND_LOAD) && reload) begin
        loaded[job_slot]     <= 1'b1;
        valid_work[job_slot] <= 1'b0;
      end
      if (tail_b && !tail_skip) begin
        valid_work[tail_slot] <= 1'b1;
      end

      // Publication into the bank that is not current
      if (pub_pending && !tail_a && !tail_b && !job_active) begin
        pub_pending <= 1'b0;
        pub_active  <= 1'b1;
        pub_issue   <= 6'd0;
      end else if (pub_go) begin
        pub_issue <= pub_issue + 6'd1;
      end else if (pub_done) begin
        pub_active   <= 1'b0;
        bank         <= !bank;
        result_valid <= valid_work;
        result_seq   <= result_seq + 16'd1;
      end
      pub_read_1 <= pub_go;
      pub_read_2 <= pub_read_1;
      pub_slot_1 <= pub_issue[4:0];
      pub_slot_2 <= pub_slot_1;

      // Register read: issue, output register, answer
      if (read_go) begin
        read_seen <= res_rd_toggle;
        read_mask <= read_envelope ? loaded[read_slot] : result_valid[read_slot];
      end
      read_1 <= read_go;
      read_2 <= read_1;
      if (read_2) begin
        res_rd_ack_toggle <= !res_rd_ack_toggle;
        unique case (res_rd_addr[6:5])
          2'd0: res_rd_data <= read_mask ? 32'(signed'(ram_1_rdata[63:40])) : 32'h0;
          2'd1: res_rd_data <= read_mask ? 32'(signed'(ram_1_rdata[39:16])) : 32'h0;
          2'd2: res_rd_data <= read_mask ? 32'(signed'(ram_0_rdata[47:24])) : 32'h0;
          default: res_rd_data <= read_mask ? 32'(signed'(ram_0_rdata[23:0])) : 32'h0;
        endcase
      end

      engine_clock_en <= env_flip || set_pending || job_active || tail_a ||
                         pub_pending || pub_active;
    end
  end

  assign stat_fit_busy = set_pending || set_active || tail_a || tail_b ||
                         pub_pending || pub_active || pub_read_1 || pub_read_2;

  // ---------------------------------------------------------------- engine clock
  logic engine_clk;

  kcbf_clock_gate u_fit_gate (
    .clk_in      (clk),
    .enable      (engine_clock_en),
    .test_enable (test_mode),
    .clk_out     (engine_clk)
  );

  // ---------------------------------------------------------------- image twiddle
  logic signed [11:0] rom_sine;
  logic signed [11:0] rom_cosine;

  // k = (tune * 1024) >> 16
  kcbf_sine_rom u_sine_rom (
    .index  (cfg_tune[15:6]),
    .sine   (rom_sine),
    .cosine (rom_cosine)
  );

  logic unused_tune;
  assign unused_tune = ^cfg_tune[5:0];

  // ---------------------------------------------------------------- datapath
  // zf is kept exact as 2048 z(t) - w z(t-1), 37 bits, so the normalization
  // picks the same power of two as the reference. Both zf(t-1) and zf(t)
  // are formed in every update from z(t), z(t-1) and z(t-2).
  logic signed [23:0] z_re;
  logic signed [23:0] z_im;
  logic signed [11:0] w_cos;
  logic signed [11:0] w_sin;
  logic signed [41:0] product_1;
  logic signed [41:0] product_2;
  logic signed [16:0] mul_1_a;
  logic signed [24:0] mul_1_b;
  logic signed [16:0] mul_2_a;
  logic signed [24:0] mul_2_b;
  logic signed [36:0] zf_re;
  logic signed [36:0] zf_im;
  logic        [5:0]  lead;
  logic               z0_zero;
  logic signed [15:0] z0_re;
  logic signed [15:0] z0_im;
  logic signed [17:0] z1_re;
  logic signed [17:0] z1_im;
  logic signed [23:0] lambda_re;
  logic signed [23:0] lambda_im;
  logic        [15:0] p_gain;
  logic signed [40:0] saved_1;
  logic signed [40:0] saved_2;
  logic signed [22:0] e_re;
  logic signed [22:0] e_im;
  logic        [28:0] div_d;
  logic        [28:0] div_r;
  logic        [17:0] quotient;
  logic        [15:0] p_new;
  logic signed [24:0] g_re;
  logic signed [24:0] g_im;
  logic        [31:0] power;

  // Words read from the RAMs
  logic signed [23:0] zp_re;
  logic signed [23:0] zp_im;
  logic signed [23:0] zpp_re;
  logic signed [23:0] zpp_im;
  logic signed [23:0] stored_re;
  logic signed [23:0] stored_im;

  assign zp_re     = ram_0_rdata[47:24];
  assign zp_im     = ram_0_rdata[23:0];
  assign stored_re = ram_0_rdata[63:40];
  assign stored_im = ram_0_rdata[39:16];
  assign zpp_re    = ram_1_rdata[47:24];
  assign zpp_im    = ram_1_rdata[23:0];

  // ---------------------------------------------------------------- multipliers
  always_comb begin
    mul_1_a = 17'sd0;
    mul_1_b = 25'sd0;
    mul_2_a = 17'sd0;
    mul_2_b = 25'sd0;
    if (at[2]) begin
      mul_1_a = 17'(w_cos);
      mul_1_b = 25'(zpp_re);
      mul_2_a = 17'(w_sin);
      mul_2_b = 25'(zpp_im);
    end else if (at[3]) begin
      mul_1_a = 17'(w_cos);
      mul_1_b = 25'(zpp_im);
      mul_2_a = 17'(w_sin);
      mul_2_b = 25'(zpp_re);
    end else if (at[4]) begin
      mul_1_a = 17'(w_cos);
      mul_1_b = 25'(zp_re);
      mul_2_a = 17'(w_sin);
      mul_2_b = 25'(zp_im);
    end else if (at[5]) begin
      mul_1_a = 17'(w_cos);
      mul_1_b = 25'(zp_im);
      mul_2_a = 17'(w_sin);
      mul_2_b = 25'(zp_re);
    end else if (at[6]) begin
      mul_1_a = 17'(z0_re);
      mul_1_b = 25'(z0_re);
      mul_2_a = 17'(z0_im);
      mul_2_b = 25'(z0_im);
    end else if (at[7]) begin
      mul_1_a = signed'({1'b0, p_gain});
      mul_1_b = signed'({1'b0, power[31:8]});
      mul_2_a = 17'(z0_re);
      mul_2_b = 25'(lambda_re);
    end else if (at[8]) begin
      mul_1_a = 17'(z0_im);
      mul_1_b = 25'(lambda_im);
      mul_2_a = 17'(z0_im);
      mul_2_b = 25'(lambda_re);
    end else if (at[9]) begin
      mul_1_a = 17'(z0_re);
      mul_1_b = 25'(lambda_im);
    end else if (at[13]) begin
      mul_1_a = 17'(z0_re);
      mul_1_b = 25'(e_re);
      mul_2_a = 17'(z0_im);
      mul_2_b = 25'(e_re);
    end else if (at[14]) begin
      mul_1_a = 17'(z0_re);
      mul_1_b = 25'(e_im);
      mul_2_a = 17'(z0_im);
      mul_2_b = 25'(e_im);
    end else if (at[15]) begin
      mul_1_a = signed'({1'b0, p_new});
      mul_1_b = g_re;
      mul_2_a = signed'({1'b0, p_new});
      mul_2_b = g_im;
    end
  end

  always_ff @(posedge engine_clk) begin
    product_1 <= mul_1_a * mul_1_b;
    product_2 <= mul_2_a * mul_2_b;
  end

  // ---------------------------------------------------------------- image cancellation
  logic signed [36:0] product_sum;
  logic signed [36:0] product_diff;
  logic signed [23:0] ic_re;
  logic signed [23:0] ic_im;
  logic signed [36:0] zf_re_next;
  logic signed [36:0] zf_im_next;

  assign product_sum  = 37'(product_1) + 37'(product_2);
  assign product_diff = 37'(product_1) - 37'(product_2);
  assign ic_re        = (at[3] || at[4]) ? zp_re : z_re;
  assign ic_im        = (at[3] || at[4]) ? zp_im : z_im;
  assign zf_re_next   = 37'(signed'({ic_re, 11'h000})) - product_sum;
  assign zf_im_next   = 37'(signed'({ic_im, 11'h000})) - product_diff;

  // ---------------------------------------------------------------- normalization
  // z0 and z1 are shifted together so the larger part of z0 has its
  // leading one at bit 14; one shifter serves z0 (step 5) and z1 (step 7)
  logic        [36:0] abs_re;
  logic        [36:0] abs_im;
  logic        [36:0] magnitude;
  logic        [5:0]  lead_next;
  logic        [5:0]  shift;
  logic signed [50:0] norm_re;
  logic signed [50:0] norm_im;

  assign abs_re    = zf_re[36] ? 37'(-zf_re) : 37'(zf_re);
  assign abs_im    = zf_im[36] ? 37'(-zf_im) : 37'(zf_im);
  assign magnitude = abs_re | abs_im;

  always_comb begin
    lead_next = 6'd0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead_next = 6'(bit_index);
      end
    end
  end

  assign shift   = at[5] ? lead_next : lead;
  assign norm_re = signed'({zf_re, 14'h0000}) >>> shift;
  assign norm_im = signed'({zf_im, 14'h0000}) >>> shift;

  function automatic logic signed [17:0] saturate_18(input logic signed [50:0] value);
    if (value > 51'sd131071) begin
      saturate_18 = 18'sd131071;
    end else if (value < -51'sd131072) begin
      saturate_18 = -18'sd131072;
    end else begin
      saturate_18 = value[17:0];
    end
  endfunction

  // ---------------------------------------------------------------- threshold
  // zf carries 11 fraction bits, so the test is power < TH * 2^(66 - 2 lead).
  // The normalized z0 is exact up to lead 14, and then already far below any
  // threshold above 0; from lead 33 on it is above any threshold.
  logic [51:0] threshold;
  logic [5:0]  threshold_shift;
  logic        below;

  assign power           = 32'(product_sum);
  assign threshold_shift = {lead[4:0], 1'b0} - 6'd30;
  assign threshold       = {cfg_fit_threshold, 36'h0} >> threshold_shift;

  always_comb begin
    if (z0_zero) begin
      below = 1'b1;
    end else if (lead <= 6'd14) begin
      below = cfg_fit_threshold != 16'h0000;
    end else if (lead <= 6'd32) begin
      below = {20'h00000, power} < threshold;
    end else begin
      below = 1'b0;
    end
  end

  // ---------------------------------------------------------------- divider
  // P' = P * 2^24 / D with D = rho * 2^24 + P |z0|^2 2^-20, restoring,
  // DIV_STEPS quotient bits a cycle over steps 9 to 14
  logic [28:0]          div_rem [DIV_STEPS+1];
  logic [29:0]          div_trial [DIV_STEPS];
  logic [DIV_STEPS-1:0] div_bits;

  always_comb begin
    div_rem[0] = div_r;
    for (int k = 0; k < DIV_STEPS; k++) begin
      div_trial[k] = {div_rem[k], 1'b0} - {1'b0, div_d};
      if (div_trial[k][29]) begin
        div_rem[k+1]            = {div_rem[k][27:0], 1'b0};
        div_bits[DIV_STEPS-1-k] = 1'b0;
      end else begin
        div_rem[k+1]            = div_trial[k][28:0];
        div_bits[DIV_STEPS-1-k] = 1'b1;
      end
    end
  end

  always_comb begin
    if (quotient > 18'(cfg_fit_p_max)) begin
      p_new = cfg_fit_p_max;
    end else if (quotient[15:0] < cfg_fit_p_min) begin
      p_new = cfg_fit_p_min;
    end else begin
      p_new = quotient[15:0];
    end
  end

  // ---------------------------------------------------------------- residual and gradient
  // lambda z0 and conj(z0) e, each summed exactly before the shift
  logic signed [22:0] lz_re;
  logic signed [22:0] lz_im;

  assign lz_re = 23'((saved_1 - 41'(product_1)) >>> 18);
  assign lz_im = 23'((saved_2 + 41'(product_1)) >>> 18);
  assign g_re  = 25'((39'(saved_1) + 39'(product_2)) >>> 14);
  assign g_im  = 25'((39'(product_1) - 39'(saved_2)) >>> 14);

  // ---------------------------------------------------------------- update of lambda
  logic signed [29:0] delta_re;
  logic signed [29:0] delta_im;
  logic signed [30:0] lambda_re_sum;
  logic signed [30:0] lambda_im_sum;

  assign delta_re      = 30'(product_1 >>> 12);
  assign delta_im      = 30'(product_2 >>> 12);
  assign lambda_re_sum = 31'(lambda_re) + 31'(delta_re);
  assign lambda_im_sum = 31'(lambda_im) + 31'(delta_im);

  function automatic logic signed [23:0] saturate_24(input logic signed [30:0] value);
    if (value > 31'sd8388607) begin
      saturate_24 = 24'sd8388607;
    end else if (value < -31'sd8388608) begin
      saturate_24 = -24'sd8388608;
    end else begin
      saturate_24 = value[23:0];
    end
  endfunction

  // ---------------------------------------------------------------- datapath registers
  always_ff @(posedge engine_clk) begin
    if (at[0]) begin
      z_re  <= env_re[24*int'(job_lane) +: 24];
      z_im  <= env_im[24*int'(job_lane) +: 24];
      w_cos <= rom_cosine;
      w_sin <= rom_sine;
    end

    // zf(t-1) in steps 3 and 4, zf(t) in steps 5 and 6
    if (at[3] || at[5]) begin
      zf_re <= zf_re_next;
    end
    if (at[4] || at[6]) begin
      zf_im <= zf_im_next;
    end

    if (at[5]) begin
      lead    <= lead_next;
      z0_zero <= magnitude == 37'd0;
      z0_re   <= norm_re[15:0];
      z0_im   <= norm_im[15:0];
    end

    if (at[6]) begin
      lambda_re <= stored_re;
      lambda_im <= stored_im;
      p_gain    <= ram_0_rdata[15:0];
    end

    if (at[7]) begin
      z1_re <= saturate_18(norm_re);
      z1_im <= saturate_18(norm_im);
      skip  <= below;
    end

    if (at[8]) begin
      div_d    <= 29'({cfg_fit_rho, 8'h00}) + 29'(product_1 >>> 12);
      div_r    <= {7'd0, p_gain, 6'd0};
      quotient <= 18'd0;
    end else if (at[9] || at[10] || at[11] || at[12] || at[13] || at[14]) begin
      div_r    <= div_rem[DIV_STEPS];
      quotient <= {quotient[17-DIV_STEPS:0], div_bits};
    end

    // Products are parked for one step
    if (at[8] || at[14]) begin
      saved_1 <= 41'(at[8] ? product_2 : product_1);
    end
    if (at[9] || at[14]) begin
      saved_2 <= 41'(product_2);
    end

    if (at[9]) begin
      e_re <= 23'(signed'({z1_re, 4'h0})) - lz_re;
    end
    if (at[10]) begin
      e_im <= 23'(signed'({z1_im, 4'h0})) - lz_im;
    end

    if (at[15]) begin
      p_gain <= p_new;
    end

    if (tail_a) begin
      lambda_re <= saturate_24(lambda_re_sum);
      lambda_im <= saturate_24(lambda_im_sum);
    end
  end

  // ---------------------------------------------------------------- RAM requests
  // u_fit_ram[0]: words 0-31 {lambda re, lambda im, P}, words 32-63 {mode, 0, z re, z im}
  // u_fit_ram[1]: words 0-31 bank 0 and 32-63 bank 1 {lambda re, lambda im, 0}.
  // During a capture the bank that is not current holds {0, z(t-1)} of each slot.
  logic [7:0] slot_mode;

  assign slot_mode = cfg_mode_table[{job_slot, 3'b000} +: 8];

  always_comb begin
    ram_0_en    = 1'b0;
    ram_0_write = 1'b0;
    ram_0_addr  = 6'd0;
    ram_0_wdata = 64'h0;
    if (at[0]) begin
      ram_0_en   = 1'b1;
      ram_0_addr = {1'b1, job_slot};
    end else if (at[2]) begin
      ram_0_en    = 1'b1;
      ram_0_write = 1'b1;
      ram_0_addr  = {1'b1, job_slot};
      ram_0_wdata = {(job_kind == KIND_LOAD) ? slot_mode : ram_0_rdata[63:56], 8'h00, z_re, z_im};
    end else if (at[4] && (job_kind == KIND_UPDATE)) begin
      ram_0_en   = 1'b1;
      ram_0_addr = {1'b0, job_slot};
    end else if (at[3] && (job_kind == KIND_LOAD)) begin
      ram_0_en    = reload;
      ram_0_write = 1'b1;
      ram_0_addr  = {1'b0, job_slot};
      ram_0_wdata = {48'h0, cfg_fit_p_init};
    end else if (tail_b) begin
      ram_0_en    = !tail_skip;
      ram_0_write = 1'b1;
      ram_0_addr  = {1'b0, tail_slot};
      ram_0_wdata = {lambda_re, lambda_im, p_gain};
    end else if (pub_go) begin
      ram_0_en   = 1'b1;
      ram_0_addr = {1'b0, pub_issue[4:0]};
    end else if (read_go && read_envelope) begin
      ram_0_en   = 1'b1;
      ram_0_addr = {1'b1, read_slot};
    end
  end

  always_comb begin
    ram_1_en    = 1'b0;
    ram_1_write = 1'b0;
    ram_1_addr  = 6'd0;
    ram_1_wdata = 64'h0;
    if (at[0] && (job_kind == KIND_UPDATE)) begin
      ram_1_en   = 1'b1;
      ram_1_addr = {!bank, job_slot};
    end else if (at[2] && (job_kind != KIND_LOAD)) begin
      ram_1_en    = 1'b1;
      ram_1_write = 1'b1;
      ram_1_addr  = {!bank, job_slot};
      ram_1_wdata = {16'h0000, ram_0_rdata[47:0]};
    end else if (pub_read_2) begin
      ram_1_en    = 1'b1;
      ram_1_write = 1'b1;
      ram_1_addr  = {!bank, pub_slot_2};
      ram_1_wdata = {ram_0_rdata[63:16], 16'h0000};
    end else if (read_go && !read_envelope) begin
      ram_1_en   = 1'b1;
      ram_1_addr = {bank, read_slot};
    end
  end

  logic        ram_en    [2];
  logic        ram_write [2];
  logic  [5:0] ram_addr  [2];
  logic [63:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];

  assign ram_en[0]    = ram_0_en;
  assign ram_write[0] = ram_0_write;
  assign ram_addr[0]  = ram_0_addr;
  assign ram_wdata[0] = ram_0_wdata;
  assign ram_en[1]    = ram_1_en;
  assign ram_write[1] = ram_1_write;
  assign ram_addr[1]  = ram_1_addr;
  assign ram_wdata[1] = ram_1_wdata;
  assign ram_0_rdata  = ram_rdata[0];
  assign ram_1_rdata  = ram_rdata[1];

  for (genvar ram = 0; ram < 2; ram++) begin : u_fit_ram
    kcbf_ram_1p64x64 u_ram (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (ram_en[ram]),
      .write (ram_write[ram]),
      .addr  (ram_addr[ram]),
      .wdata (ram_wdata[ram]),
      .rdata (ram_rdata[ram])
    );
  end

  // ---------------------------------------------------------------- checks
  // Every set of envelopes must be done before the next arrives
  assert property (@(posedge clk) env_flip |-> !(set_pending || set_active || tail_a))
    else $error("kcbf_fit: envelopes arrived before the previous set was done");

endmodule
