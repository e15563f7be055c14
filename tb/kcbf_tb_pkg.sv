// ============================================================================
// kcbf_tb_pkg.sv  Register map and arithmetic for the testbench
// ============================================================================

`timescale 1ns/1ps

package kcbf_tb_pkg;

  // ---------------------------------------------------------------- chip
  localparam int          BUNCHES      = 176;
  localparam int          SLOTS        = 32;
  localparam int          CAPTURE_TURNS = 8;
  localparam int          GROUP_HCLK   = CAPTURE_TURNS * BUNCHES;
  localparam logic [31:0] CHIP_ID      = 32'h4B43_4246;

  // ---------------------------------------------------------------- registers
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONFIG           = 12'h001;
  localparam logic [11:0] ADDR_CTRL             = 12'h002;
  localparam logic [11:0] ADDR_STATUS           = 12'h003;
  localparam logic [11:0] ADDR_MARKER_ERRORS    = 12'h005;
  localparam logic [11:0] ADDR_TRIGGER_IGNORED  = 12'h006;
  localparam logic [11:0] ADDR_OVERRUNS         = 12'h007;
  localparam logic [11:0] ADDR_CAPTURE_ABORTS   = 12'h008;
  localparam logic [11:0] ADDR_CAPTURES         = 12'h009;
  localparam logic [11:0] ADDR_XFORM_CYCLES     = 12'h00A;
  localparam logic [11:0] ADDR_RESULT_SEQ       = 12'h00B;
  localparam logic [11:0] ADDR_RESULT_VALID     = 12'h00C;
  localparam logic [11:0] ADDR_CLOCK_PHASE      = 12'h00D;
  localparam logic [11:0] ADDR_FIR_COEF         = 12'h010;
  localparam logic [11:0] ADDR_EXC_FREQ0        = 12'h018;
  localparam logic [11:0] ADDR_EXC_AMP0         = 12'h019;
  localparam logic [11:0] ADDR_EXC_FREQ1        = 12'h01A;
  localparam logic [11:0] ADDR_EXC_AMP1         = 12'h01B;
  localparam logic [11:0] ADDR_EXC_BURST        = 12'h01C;
  localparam logic [11:0] ADDR_CAPTURE_INTERVAL = 12'h01D;
  localparam logic [11:0] ADDR_TUNE             = 12'h01E;
  localparam logic [11:0] ADDR_FIT_RHO          = 12'h01F;
  localparam logic [11:0] ADDR_FIT_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDR_FIT_P_MIN        = 12'h021;
  localparam logic [11:0] ADDR_FIT_P_MAX        = 12'h022;
  localparam logic [11:0] ADDR_FIT_P_INIT       = 12'h023;
  localparam logic [11:0] ADDR_MODE_TABLE       = 12'h040;
  localparam logic [11:0] ADDR_OFFSET_TABLE     = 12'h100;
  localparam logic [11:0] ADDR_RESULT_RE        = 12'h200;
  localparam logic [11:0] ADDR_RESULT_IM        = 12'h220;
  localparam logic [11:0] ADDR_ENVELOPE_RE      = 12'h240;
  localparam logic [11:0] ADDR_ENVELOPE_IM      = 12'h260;
  localparam logic [11:0] ADDR_RING_TIMEOUTS    = 12'hFFE;
  localparam logic [11:0] ADDR_CORE_RESET       = 12'hFFF;

  // ---------------------------------------------------------------- fields
  localparam logic [31:0] CTRL_FB_ON        = 32'h001;
  localparam logic [31:0] CTRL_EXC_ON0      = 32'h002;
  localparam logic [31:0] CTRL_EXC_ON1      = 32'h004;
  localparam logic [31:0] CTRL_CAPTURE_AUTO = 32'h008;
  localparam logic [31:0] CTRL_REALIGN      = 32'h100;

  localparam logic [31:0] STATUS_ALIGNED      = 32'h01;
  localparam logic [31:0] STATUS_MARKER_ERR   = 32'h02;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h04;
  localparam logic [31:0] STATUS_XFORM_BUSY   = 32'h08;
  localparam logic [31:0] STATUS_FIT_BUSY     = 32'h10;
  localparam logic [31:0] STATUS_TABLE_BUSY   = 32'h20;

  localparam logic [13:0] TABLE_FB_EN  = 14'h1000;
  localparam logic [13:0] TABLE_EXC_EN = 14'h2000;

  // ---------------------------------------------------------------- ring
  localparam int         FRAME_NIBBLES = 42;
  localparam int         POS_WDATA     = 5;
  localparam int         POS_WAIT      = 13;
  localparam int         POS_RDATA     = 33;
  localparam int         POS_STATUS    = 41;

  // A core access is taken with the last WDATA nibble, and the next frame
  // can start in the cycle after it, so two writes of CORE_RESET are at
  // least POS_WAIT cycles apart.
  localparam int         CORE_RESET_CYCLES = POS_WAIT;
  localparam int         RESET_WINDOW      = 16;

  localparam logic [3:0] CMD_READ  = 4'h1;
  localparam logic [3:0] CMD_WRITE = 4'h2;

  localparam logic [3:0] ST_OK       = 4'h0;
  localparam logic [3:0] ST_RESET    = 4'h1;
  localparam logic [3:0] ST_TIMEOUT  = 4'h2;
  localparam logic [3:0] ST_BUSY     = 4'h3;
  localparam logic [3:0] ST_BAD_ADDR = 4'h4;
  localparam logic [3:0] ST_BAD_CMD  = 4'h5;
  localparam logic [3:0] ST_NONE     = 4'hF;

  function automatic string status_name(logic [3:0] status);
    case (status)
      ST_OK:       return "OK";
      ST_RESET:    return "RESET";
      ST_TIMEOUT:  return "TIMEOUT";
      ST_BUSY:     return "BUSY";
      ST_BAD_ADDR: return "BAD_ADDR";
      ST_BAD_CMD:  return "BAD_CMD";
      ST_NONE:     return "NONE";
      default:     return $sformatf("%h", status);
    endcase
  endfunction

  // ---------------------------------------------------------------- register map
  // Reset value and writable bits of every register, by address. The
  // capture interval follows the lane count, which the caller supplies.
  function automatic int capture_interval_reset(int lanes);
    case (lanes)
      2:       return 320;
      3:       return 224;
      4:       return 160;
      default: return 144;
    endcase
  endfunction

  function automatic int transform_hclk(int lanes);
    return GROUP_HCLK * ((SLOTS + lanes - 1) / lanes);
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    if (addr <= 12'h003 || (addr >= 12'h005 && addr <= 12'h00D)) return 1;
    if (addr >= 12'h010 && addr <= 12'h023) return 1;
    if (addr >= 12'h040 && addr <= 12'h05F) return 1;
    if (addr >= 12'h100 && addr <= 12'h27F) return 1;
    return addr == ADDR_RING_TIMEOUTS || addr == ADDR_CORE_RESET;
  endfunction

  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    if (addr == ADDR_CTRL) return 32'h0000_000F;
    if (addr >= ADDR_FIR_COEF && addr < ADDR_FIR_COEF + 8) return 32'h0000_FFFF;
    if (addr == ADDR_EXC_FREQ0 || addr == ADDR_EXC_FREQ1) return 32'h00FF_FFFF;
    if (addr == ADDR_EXC_AMP0 || addr == ADDR_EXC_AMP1) return 32'h0000_0FFF;
    if (addr >= ADDR_EXC_BURST && addr <= ADDR_FIT_P_INIT) return 32'h0000_FFFF;
    if (addr >= ADDR_MODE_TABLE && addr < ADDR_MODE_TABLE + SLOTS) return 32'h0000_00FF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr, int lanes);
    if (addr == ADDR_ID) return CHIP_ID;
    if (addr == ADDR_CONFIG) return lanes;
    if (addr == ADDR_CAPTURE_INTERVAL) return capture_interval_reset(lanes);
    if (addr == ADDR_FIT_RHO) return 32'hFAE1;
    if (addr == ADDR_FIT_THRESHOLD) return 32'h0010;
    if (addr == ADDR_FIT_P_MIN) return 32'h0004;
    if (addr == ADDR_FIT_P_MAX) return 32'hFFFF;
    if (addr == ADDR_FIT_P_INIT) return 32'h4000;
    if (addr >= ADDR_MODE_TABLE && addr < ADDR_MODE_TABLE + SLOTS) return addr - ADDR_MODE_TABLE;
    return 32'h0;
  endfunction

  // ---------------------------------------------------------------- arithmetic
  function automatic int sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic int signed_field(logic [31:0] word, int bits);
    logic [31:0] shifted = word << (32 - bits);
    return $signed(shifted) >>> (32 - bits);
  endfunction

  function automatic int sine_table(int index);
    return $rtoi($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * index / 1024.0) + 0.5));
  endfunction

  function automatic logic [23:0] phase_step(int mode, int tune);
    longint product = (longint'(mode) * 65536 + tune) * 1525201;
    return product[43:20];
  endfunction

  // DAC words are compared as 14-bit patterns
  function automatic logic [13:0] dac_word(int value);
    logic [31:0] word = value;
    return word[13:0];
  endfunction

endpackage
