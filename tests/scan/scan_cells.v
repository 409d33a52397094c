// ----------------------------------------------------------------------
// scan_cells.v
// Clock gate and SRAM views for the shift simulation
// ----------------------------------------------------------------------

// Liberty gives the clock gate as a statetable, which read_liberty skips.
// The enable latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_q;
  always_latch if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_q;
  always_latch if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_q;
  always_latch if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule

// No scan flop takes read data in shift, so the macro drives zero.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = 32'h0;
  assign dout1 = 32'h0;
endmodule
