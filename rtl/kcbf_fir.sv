// ============================================================================
// kcbf_fir.sv  Eight-tap filter along turns
// ============================================================================

module kcbf_fir (
  input  logic               clk,
  input  logic               rst_n,

  input  logic        [127:0] cfg_fir_coef,
  input  logic               cfg_load,

  // sample at edge 2
  input  logic signed [11:0] x,
  input  logic        [7:0]  bunch,
  input  logic               aligned,
  input  logic        [2:0]  fill,

  // filter sum at edge 4
  output logic signed [30:0] y
);

  import kcbf_pkg::*;

  localparam logic [7:0] LAST_BUNCH = 8'(NUM_BUNCHES - 1);
  localparam logic [7:0] READ_LEAD  = 8'd5;
  localparam int         TAPS       = 8;

  // ---------------------------------------------------------------- coefficients
  logic        [127:0] coef_copy;
  logic        [5:0]   load_delay;
  logic signed [15:0]  coef_tap [1:TAPS-1];
  logic signed [15:0]  coef_now;

  // Taps 1 to 7 switch at edge 0 of the bunch-0 sample, tap 0 at its edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_copy  <= '0;
      load_delay <= '0;
      coef_tap   <= '{default: '0};
      coef_now   <= '0;
    end else begin
      load_delay <= {load_delay[4:0], cfg_load};

      if (cfg_load) begin
        coef_copy <= cfg_fir_coef;
      end

      if (load_delay[3]) begin
        for (int k = 1; k < TAPS; k++) begin
          coef_tap[k] <= coef_copy[16*k +: 16];
        end
      end

      if (load_delay[5]) begin
        coef_now <= coef_copy[15:0];
      end
    end
  end

  // ---------------------------------------------------------------- history read
  logic [7:0]  read_addr;
  logic [95:0] history;
  logic [95:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= READ_LEAD - 8'd1;
    end else begin
      read_addr <= (bunch > LAST_BUNCH - READ_LEAD) ? bunch + READ_LEAD - 8'(NUM_BUNCHES)
                                                    : bunch + READ_LEAD;
    end
  end

  // Port A writes the word of the sample at edge 2, so it lands at edge 3
  for (genvar ram = 0; ram < 3; ram++) begin : u_hist_ram
    kcbf_ram_2p256x32 u_ram (
      .a_clk   (clk),
      .a_en    (aligned),
      .a_addr  (bunch),
      .a_wdata (write_word[32*ram +: 32]),
      .b_clk   (clk),
      .b_en    (1'b1),
      .b_addr  (read_addr),
      .b_rdata (history[32*ram +: 32])
    );
  end

  // ---------------------------------------------------------------- write-back
  logic [83:0] history_1;
  logic [83:0] history_2;
  logic [11:0] history_unused;

  always_ff @(posedge clk) begin
    history_1 <= history[83:0];
    history_2 <= history_1;
  end

  assign write_word     = {history_2, x};
  assign history_unused = history[95:84];

  // ---------------------------------------------------------------- fill mask
  // The fill of the sample now read is predicted from the sample at edge 2,
  // three samples older. The prediction holds for every aligned sample.
  logic [2:0]        fill_ahead;
  logic [TAPS-1:1]   tap_mask;

  always_comb begin
    if (!aligned) begin
      fill_ahead = 3'd0;
    end else if ((bunch > LAST_BUNCH - 8'd3) && (fill != 3'd7)) begin
      fill_ahead = fill + 3'd1;
    end else begin
      fill_ahead = fill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_mask <= '0;
    end else begin
      for (int k = 1; k < TAPS; k++) begin
        tap_mask[k] <= (3'(k) <= fill_ahead);
      end
    end
  end

  // ---------------------------------------------------------------- products
  logic signed [11:0] tap_value [1:TAPS-1];
  logic signed [27:0] product   [1:TAPS-1];

  always_comb begin
    for (int k = 1; k < TAPS; k++) begin
      tap_value[k] = tap_mask[k] ? history[12*k-12 +: 12] : 12'sh000;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < TAPS; k++) begin
      product[k] <= 28'(coef_tap[k]) * 28'(tap_value[k]);
    end
  end

  // ---------------------------------------------------------------- sum tree
  logic signed [29:0] sum_a;
  logic signed [29:0] sum_b;
  logic signed [29:0] sum_c;
  logic signed [30:0] taps_later;
  logic signed [27:0] tap_now;

  always_ff @(posedge clk) begin
    sum_a      <= 30'(product[1]) + 30'(product[2]) + 30'(product[3]);
    sum_b      <= 30'(product[4]) + 30'(product[5]) + 30'(product[6]);
    sum_c      <= 30'(product[7]);
    taps_later <= 31'(sum_a) + 31'(sum_b) + 31'(sum_c);
    tap_now    <= 28'(coef_now) * 28'(x);
    y          <= 31'(tap_now) + taps_later;
  end

endmodule
