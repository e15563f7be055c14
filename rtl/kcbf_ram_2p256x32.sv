// ============================================================================
// kcbf_ram_2p256x32.sv  Two-port 256x32 SRAM wrapper
// ============================================================================

module kcbf_ram_2p256x32 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] b_dout;
  logic [31:0] a_dout_unused;

  // Port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (b_clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // ---------------------------------------------------------------- output register
  always_ff @(posedge b_clk) begin
    b_rdata <= b_dout;
  end

  // ---------------------------------------------------------------- port conflict
  // Both ports run on one clock wherever this wrapper is used.
  a_b_same_word : assert property (@(posedge a_clk) !(a_en && b_en && (a_addr == b_addr)));

endmodule
