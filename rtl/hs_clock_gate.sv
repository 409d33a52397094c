// ----------------------------------------------------------------------
// hs_clock_gate.sv
// Integrated clock gate with scan enable
// ----------------------------------------------------------------------

module hs_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk_in),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
