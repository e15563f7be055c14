// ============================================================================
// kcbf_ring_peer.sv  Behavioural neighbour chip on the register ring
// ============================================================================

`timescale 1ns/1ps

module kcbf_ring_peer #(
  parameter logic [31:0] PATTERN = 32'hA5A5_0000
) (
  input  logic       rclk,
  input  logic [3:0] ring_din,
  input  logic       ring_fin,
  output logic       rclk_out,
  output logic [3:0] ring_dout,
  output logic       ring_fout
);

  import kcbf_tb_pkg::*;

  logic [3:0]  din_sampled;
  logic        fin_sampled;
  int          position;
  bit          serving;
  logic [3:0]  command;
  logic [11:0] address;
  logic [31:0] answer;

  initial begin
    ring_dout = '0;
    ring_fout = 1'b0;
    position  = FRAME_NIBBLES;
    serving   = 0;
  end

  assign #0.5 rclk_out = rclk;

  // The input is taken half a cycle after the previous stage launched it and
  // moved to the output at the next rising edge. This is one register stage,
  // free of races with a neighbour that changes its output on the same edge.
  always @(negedge rclk) begin
    din_sampled = ring_din;
    fin_sampled = ring_fin;
  end

  always @(posedge rclk) begin
    logic [3:0] nibble;

    nibble = din_sampled;
    if (fin_sampled)
      position = 0;
    else if (position < FRAME_NIBBLES)
      position = position + 1;

    // frame fields
    if (position == 0) begin
      serving = (din_sampled == 4'h0);
      if (serving)
        nibble = 4'h8;
      else if (!din_sampled[3])
        nibble = din_sampled - 4'h1;
    end else if (position == 1) begin
      command = din_sampled;
    end else if (position >= 2 && position <= 4) begin
      address = {address[7:0], din_sampled};
    end

    if (serving && position == POS_RDATA) begin
      if (command == CMD_READ)
        answer = PATTERN | {20'h0, address};
      else
        answer = '0;
    end
    if (serving && position >= POS_RDATA && position < POS_STATUS)
      nibble = answer[4 * (POS_STATUS - 1 - position) +: 4];
    if (serving && position == POS_STATUS)
      nibble = (command == CMD_READ || command == CMD_WRITE) ? ST_OK : ST_BAD_CMD;

    ring_dout <= #1 nibble;
    ring_fout <= #1 fin_sampled;
  end

endmodule
