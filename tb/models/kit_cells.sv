// ============================================================================
// kit_cells.sv  Simulation models of the kit cells used in RTL
// ============================================================================

// ---------------------------------------------------------------- clock gate
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ---------------------------------------------------------------- clock cells
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_inv_4 (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module sg13g2_buf_4 (
  output X,
  input  A
);

  assign X = A;

endmodule

module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);

  assign X = A;

endmodule

// ---------------------------------------------------------------- signal pads
module sg13g2_IOPadIn (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadOut30mA (
  inout  iovdd,
  inout  iovss,
  inout  vdd,
  inout  vss,
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule

// ---------------------------------------------------------------- supply pads
module sg13g2_IOPadVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

module sg13g2_IOPadVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

module sg13g2_IOPadIOVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

module sg13g2_IOPadIOVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
