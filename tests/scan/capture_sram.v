// ----------------------------------------------------------------------
// capture_sram.v
// Four-state SRAM macro for the capture check
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

// Follows the kit's OpenRAM model: inputs are registered on the rising
// edge, the output goes unknown T_HOLD later on every clock, and a
// selected port writes or reads on the falling edge. A word never written
// reads as unknown. Unlike the kit's model, an unknown select, write
// enable, mask or address writes unknowns (to every word when the
// address is unknown) instead of being ignored.
//
// Selects are counted in the testbench through upward references to
// scan_capture_tb, so this model runs under that testbench only.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam DELAY  = 3;
  localparam T_HOLD = 1;

  reg [31:0] mem [0:511];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  integer word;
  integer lane;

  function [31:0] read_word(input [8:0] address);
    read_word = (^address === 1'bx) ? 32'bx : mem[address];
  endfunction

  task write_word(input integer address);
    for (lane = 0; lane < 4; lane = lane + 1)
      if (wmask0_reg[lane] !== 1'b0) begin
        if (csb0_reg === 1'b0 && web0_reg === 1'b0 && wmask0_reg[lane] === 1'b1 && ^addr0_reg !== 1'bx)
          mem[address][lane * 8 +: 8] = din0_reg[lane * 8 +: 8];
        else
          mem[address][lane * 8 +: 8] = 8'bx;
      end
  endtask

  // Port 0
  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(T_HOLD) dout0 = 32'bx;
  end

  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (^addr0_reg === 1'bx) begin
        for (word = 0; word < 512; word = word + 1)
          write_word(word);
      end else begin
        write_word(addr0_reg);
      end
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #(DELAY) read_word(addr0_reg);
  end

  // Port 1
  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #(DELAY) read_word(addr1_reg);
  end

  // ----------------------------------------------------------------------
  // Selects in test mode
  // ----------------------------------------------------------------------
  // A select is sampled at every rising edge of the core clock and an
  // access at every rising edge of the port's own clock. An unknown
  // select counts as a select.
  integer selects0  = 0;
  integer selects1  = 0;
  integer accesses0 = 0;
  integer accesses1 = 0;
  reg     reported0 = 1'b0;
  reg     reported1 = 1'b0;

  always @(posedge scan_capture_tb.clk)
    if (scan_capture_tb.test_mode === 1'b1) begin
      if (csb0 !== 1'b1) begin
        selects0 = selects0 + 1;
        scan_capture_tb.port_selects = scan_capture_tb.port_selects + 1;
        if (selects0 == 1 || (csb0 === 1'b0 && !reported0)) begin
          $display("scan_capture_tb: ERROR %0.3f ns %m write port selected in test mode, csb0=%b", $realtime, csb0);
          reported0 = (csb0 === 1'b0);
        end
      end
      if (csb1 !== 1'b1) begin
        selects1 = selects1 + 1;
        scan_capture_tb.port_selects = scan_capture_tb.port_selects + 1;
        if (selects1 == 1 || (csb1 === 1'b0 && !reported1)) begin
          $display("scan_capture_tb: ERROR %0.3f ns %m read port selected in test mode, csb1=%b", $realtime, csb1);
          reported1 = (csb1 === 1'b0);
        end
      end
    end

  always @(posedge clk0)
    if (scan_capture_tb.test_mode === 1'b1 && csb0 !== 1'b1) begin
      accesses0 = accesses0 + 1;
      scan_capture_tb.port_accesses = scan_capture_tb.port_accesses + 1;
    end

  always @(posedge clk1)
    if (scan_capture_tb.test_mode === 1'b1 && csb1 !== 1'b1) begin
      accesses1 = accesses1 + 1;
      scan_capture_tb.port_accesses = scan_capture_tb.port_accesses + 1;
    end

  final
    if (selects0 + selects1 + accesses0 + accesses1 > 0)
      $display("scan_capture_tb: %m selected at %0d/%0d core clock edges, clocked while selected %0d/%0d times (write/read)",
               selects0, selects1, accesses0, accesses1);

endmodule
