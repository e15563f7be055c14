// ============================================================================
// kcbf_lane.sv  Twiddle accumulator of one mode slot
// ============================================================================

module kcbf_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               turn_first,
  input  logic               turn_last,
  input  logic               step_load,
  input  logic        [23:0] step_in,
  input  logic signed [11:0] sample,
  output logic        [23:0] env_re,
  output logic        [23:0] env_im
);

  // ---------------------------------------------------------------- phase and twiddle
  logic        [23:0] step;
  logic        [23:0] phase;
  logic        [23:0] phase_next;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  // The step is loaded with the first sample of a group, whose phase is 0
  assign phase_next = turn_first ? 24'd0 : phase + step;

  kcbf_sine_rom u_sine_rom (
    .index  (phase_next[23:14]),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk) begin
    if (step_load) begin
      step <= step_in;
    end
  end

  // ---------------------------------------------------------------- stage A
  logic signed [11:0] sample_a;
  logic signed [11:0] sine_a;
  logic signed [11:0] cosine_a;
  logic               valid_a;
  logic               first_a;
  logic               last_a;

  always_ff @(posedge clk) begin
    phase    <= phase_next;
    sample_a <= sample;
    sine_a   <= sine;
    cosine_a <= cosine;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      first_a <= 1'b0;
      last_a  <= 1'b0;
    end else begin
      valid_a <= sample_valid;
      first_a <= sample_valid && turn_first;
      last_a  <= sample_valid && turn_last;
    end
  end

  // ---------------------------------------------------------------- stage B
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] acc_re_base;
  logic signed [31:0] acc_im_base;
  logic signed [23:0] product_re;
  logic signed [23:0] product_im;
  logic               emit;

  assign acc_re_base = first_a ? 32'sd0 : acc_re;
  assign acc_im_base = first_a ? 32'sd0 : acc_im;
  assign product_re  = sample_a * cosine_a;
  assign product_im  = sample_a * sine_a;

  // Invalid cycles accumulate garbage, cleared by the next first sample
  always_ff @(posedge clk) begin
    acc_re <= acc_re_base + 32'(product_re);
    acc_im <= acc_im_base - 32'(product_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= 1'b0;
    end else begin
      emit <= valid_a && last_a;
    end
  end

  // ---------------------------------------------------------------- envelope
  always_ff @(posedge clk) begin
    if (emit) begin
      env_re <= {{3{acc_re[31]}}, acc_re[31:11]};
      env_im <= {{3{acc_im[31]}}, acc_im[31:11]};
    end
  end

endmodule
