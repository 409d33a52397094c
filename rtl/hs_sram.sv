// ----------------------------------------------------------------------
// hs_sram.sv
// SRAM macro with a clock gate per port
// ----------------------------------------------------------------------

module hs_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,

  // port 0, write only
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  // port 1, read only
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        gclk_wr;
  logic        gclk_rd;
  logic [31:0] macro_data;

  // Port clocks
  hs_clock_gate u_lgate_wr (
    .clk_in  (clk),
    .enable  (wr_en),
    .scan_en (scan_en),
    .clk_out (gclk_wr)
  );

  hs_clock_gate u_lgate_rd (
    .clk_in  (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .clk_out (gclk_rd)
  );

  // Macro
  // Both ports are deselected in test mode, because shift opens the port
  // gates while the enables come from scan flops, and would write shift
  // data and read port 1 in consecutive cycles.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (gclk_wr),
    .csb0   (~wr_en | test_mode),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (gclk_rd),
    .csb1   (~rd_en | test_mode),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

  // Read bypass for test mode, where the macro output is unknown
  assign rd_data = test_mode ? wr_data : macro_data;

endmodule
