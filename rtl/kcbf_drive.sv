// ============================================================================
// kcbf_drive.sv  Excitations, DAC word and DAC registers
// ============================================================================

module kcbf_drive (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_fb_on,
  input  logic        [1:0]  cfg_exc_on,
  input  logic        [23:0] cfg_exc_freq0,
  input  logic        [11:0] cfg_exc_amp0,
  input  logic        [23:0] cfg_exc_freq1,
  input  logic        [11:0] cfg_exc_amp1,
  input  logic        [15:0] cfg_exc_burst,
  input  logic               cfg_load,
  input  logic               trig_excite,

  // sample at edge 2
  input  logic               aligned,
  input  logic               fb_en,
  input  logic               exc_en,

  // filter sum at edge 4
  input  logic signed [30:0] y,

  output logic        [13:0] dac_data
);

  // 1525201 is split at bit 11 so that each stage adds fewer terms
  localparam logic [10:0] STEP_LOW  = 11'd1489;
  localparam logic [9:0]  STEP_HIGH = 10'd744;

  // ---------------------------------------------------------------- configuration copy
  logic               fb_on_copy;
  logic        [1:0]  exc_on_copy;
  logic        [23:0] freq_copy  [2];
  logic        [11:0] amp_copy   [2];
  logic        [15:0] burst_copy;
  logic        [7:0]  load_delay;
  logic               turn_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_on_copy  <= 1'b0;
      exc_on_copy <= 2'b00;
      freq_copy   <= '{default: '0};
      amp_copy    <= '{default: '0};
      burst_copy  <= 16'd0;
      load_delay  <= 8'd0;
    end else begin
      load_delay <= {load_delay[6:0], cfg_load};
      if (cfg_load) begin
        fb_on_copy   <= cfg_fb_on;
        exc_on_copy  <= cfg_exc_on;
        freq_copy[0] <= cfg_exc_freq0;
        freq_copy[1] <= cfg_exc_freq1;
        amp_copy[0]  <= cfg_exc_amp0;
        amp_copy[1]  <= cfg_exc_amp1;
        burst_copy   <= cfg_exc_burst;
      end
    end
  end

  // Edge 1 of the bunch-0 sample, where its phase is registered
  assign turn_point = load_delay[4];

  // ---------------------------------------------------------------- step
  logic [34:0] step_low  [2];
  logic [33:0] step_high [2];
  logic [23:0] step_sum  [2];
  logic [23:0] step      [2];
  logic [44:0] step_product [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      step_product[e] = 45'(step_low[e]) + {step_high[e], 11'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_low  <= '{default: '0};
      step_high <= '{default: '0};
      step_sum  <= '{default: '0};
      step      <= '{default: '0};
    end else begin
      for (int e = 0; e < 2; e++) begin
        step_low[e]  <= 35'(freq_copy[e]) * 35'(STEP_LOW);
        step_high[e] <= 34'(freq_copy[e]) * 34'(STEP_HIGH);
        step_sum[e]  <= step_product[e][43:20];
        if (load_delay[3]) begin
          step[e] <= step_sum[e];
        end
      end
    end
  end

  // ---------------------------------------------------------------- burst
  logic        trig_sync;
  logic        trig_last;
  logic        burst_pending;
  logic [15:0] burst_left;
  logic [15:0] burst_left_next;

  kcbf_sync u_trig_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trig_excite),
    .q     (trig_sync)
  );

  always_comb begin
    if (burst_pending) begin
      burst_left_next = burst_copy;
    end else if (burst_left != 16'd0) begin
      burst_left_next = burst_left - 16'd1;
    end else begin
      burst_left_next = 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_last     <= 1'b0;
      burst_pending <= 1'b0;
      burst_left    <= 16'd0;
    end else begin
      trig_last <= trig_sync;
      if (turn_point) begin
        burst_pending <= trig_sync && !trig_last;
        burst_left    <= burst_left_next;
      end else if (trig_sync && !trig_last) begin
        burst_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- phase
  // The phase restarts at 0 unless the excitation ran through the last turn.
  // Held at 0 while inactive, so the sine and the product are 0 as well.
  // Each excitation keeps its phase in a plain vector of its own block, so
  // that the register names of the RTL and the netlist pair bit for bit.
  logic        active      [2];
  logic        active_next [2];
  logic [23:0] phase       [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      active_next[e] = exc_on_copy[e] || (burst_left_next != 16'd0);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_excitation
    logic        running;
    logic [23:0] angle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        angle   <= 24'd0;
      end else if (turn_point) begin
        running <= active_next[e];
        if (active_next[e] && running && aligned) begin
          angle <= angle + step[e];
        end else begin
          angle <= 24'd0;
        end
      end else if (running) begin
        angle <= angle + step[e];
      end else begin
        angle <= 24'd0;
      end
    end

    assign active[e] = running;
    assign phase[e]  = angle;
  end

  // ---------------------------------------------------------------- sine
  logic signed [11:0] sine        [2];
  logic signed [11:0] sine_next   [2];
  logic signed [11:0] cosine_unused [2];

  for (genvar e = 0; e < 2; e++) begin : u_table
    kcbf_sine_rom u_rom (
      .index  (phase[e][23:14]),
      .sine   (sine_next[e]),
      .cosine (cosine_unused[e])
    );
  end

  // ---------------------------------------------------------------- amplitude
  logic        [11:0] amp [2];
  logic signed [24:0] product [2];
  logic signed [24:0] scaled  [2];
  logic signed [13:0] excitation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp <= '{default: '0};
    end else if (load_delay[5]) begin
      amp <= amp_copy;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      scaled[e] = product[e] >>> 11;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      sine[e]    <= sine_next[e];
      product[e] <= 25'(sine[e]) * signed'(25'(amp[e]));
    end
    excitation <= 14'(scaled[0]) + 14'(scaled[1]);
  end

  // ---------------------------------------------------------------- DAC word
  logic               fb_on;
  logic        [1:0]  aligned_delay;
  logic        [1:0]  fb_en_delay;
  logic        [1:0]  exc_en_delay;
  logic signed [17:0] word_sum;
  logic signed [13:0] word;
  logic        [13:0] y_unused;

  assign y_unused = y[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_on         <= 1'b0;
      aligned_delay <= 2'b00;
    end else begin
      if (load_delay[7]) begin
        fb_on <= fb_on_copy;
      end
      aligned_delay <= {aligned_delay[0], aligned};
    end
  end

  always_ff @(posedge clk) begin
    fb_en_delay  <= {fb_en_delay[0], fb_en};
    exc_en_delay <= {exc_en_delay[0], exc_en};
  end

  always_comb begin
    word_sum = 18'sd0;
    if (fb_on && fb_en_delay[1]) begin
      word_sum = word_sum + 18'(signed'(y[30:14]));
    end
    if (exc_en_delay[1]) begin
      word_sum = word_sum + 18'(excitation);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word     <= 14'sd0;
      dac_data <= 14'd0;
    end else begin
      if (!aligned_delay[1]) begin
        word <= 14'sd0;
      end else if (word_sum > 18'sd8191) begin
        word <= 14'sd8191;
      end else if (word_sum < -18'sd8192) begin
        word <= -14'sd8192;
      end else begin
        word <= word_sum[13:0];
      end
      dac_data <= word;
    end
  end

endmodule
