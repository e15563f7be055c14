// ============================================================================
// kcbf_ram_1p64x64.sv  Single-port 64x64 SRAM wrapper
// ============================================================================

module kcbf_ram_1p64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        read;
  logic        read_done;

  assign read = en && !write;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // ---------------------------------------------------------------- output register
  // Loaded only after a read, so the word stays until the next read and a
  // write never shows through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= dout;
    end
  end

endmodule
