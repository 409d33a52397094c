// ----------------------------------------------------------------------
// hunter_sync.sv
// Guard-interval synchronizer top level
// ----------------------------------------------------------------------

module hunter_sync #(
  parameter int CP_CANDIDATES = 97
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // fabric clock and reset
  input  logic        hclk,
  input  logic        hresetn,

  // front end in
  input  logic [23:0] fe_data,
  input  logic        fe_valid,

  // samples to FFT
  output logic [23:0] fft_data,
  output logic        fft_valid,
  output logic        fft_symbol_start,
  output logic [2:0]  fft_mode,

  // carriers from FFT
  input  logic [23:0] car_data,
  input  logic [14:0] car_index,
  input  logic        car_valid,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // interrupt
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
