// ----------------------------------------------------------------------
// scan_capture_tb.v
// Four-state scan load, capture and unload
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_capture_tb;

  // Both clocks pulse together at 25 MHz
  reg clk = 1'b0;
  reg hclk = 1'b0;

  // Test mode from time zero, resets released
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire [23:0] fft_data;
  wire        fft_valid;
  wire        fft_symbol_start;
  wire [2:0]  fft_mode;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;

  hunter_sync dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (hclk),
    .hresetn          (1'b1),
    .fe_data          (24'h0),
    .fe_valid         (1'b0),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .car_data         (24'h0),
    .car_index        (15'h0),
    .car_valid        (1'b0),
    .hsel             (1'b0),
    .haddr            (12'h000),
    .htrans           (2'b00),
    .hwrite           (1'b0),
    .hsize            (3'b010),
    .hwdata           (32'h0),
    .hready           (1'b1),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run settings and counters
  // ----------------------------------------------------------------------
  integer seed = 1;
  integer patterns = 2;
  integer shift_cycles = 0;
  integer flops = 0;
  integer lengths [0:7];

  integer port_selects = 0;
  integer port_accesses = 0;
  integer checked = 0;
  integer unknown = 0;
  integer load_unknown = 0;
  integer capture_unknown = 0;
  integer unload_unknown = 0;
  integer chain_unknown [0:7];
  integer flop_count_errors = 0;
  reg     list_unknown = 1'b0;
  integer pattern;

  integer chain;
  integer length;
  integer cycle;

  // Inputs change with both clocks low, half a period before the edge
  task pulse;
    begin
      #20.0;
      clk = 1'b1;
      hclk = 1'b1;
      #20.0;
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  task check_flop(input integer chain_index, input integer position, input value, input string name);
    begin
      checked = checked + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (list_unknown)
          $display("unknown_flop %0d %0d %0d %s", pattern, chain_index, position, name);
      end
    end
  endtask

  // Generated from the netlist trace, one call per scan flop
  task check_flops;
    begin
      checked = 0;
      unknown = 0;
      `include "scan_flops.vh"
    end
  endtask

  // ----------------------------------------------------------------------
  // Load, capture, unload
  // ----------------------------------------------------------------------
  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("patterns=%d", patterns)) ;
    if (!$value$plusargs("shift=%d", shift_cycles) || !$value$plusargs("flops=%d", flops)) begin
      $display("scan_capture_tb: ERROR +shift and +flops are required");
      $display("scan_capture_tb: FAIL");
      $finish;
    end
    for (chain = 0; chain < 8; chain = chain + 1) begin
      chain_unknown[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_capture_tb: ERROR +length%0d is required", chain);
        $display("scan_capture_tb: FAIL");
        $finish;
      end
      lengths[chain] = length;
    end
    $display("scan_capture_tb: %0d patterns of %0d shift cycles, %0d scan flops, seed %0d", patterns, shift_cycles, flops, seed);

    // Each load also unloads the capture before it
    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
      for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
        scan_in = $random(seed);
        #19.0;
        if (pattern > 0)
          for (chain = 0; chain < 8; chain = chain + 1)
            if (cycle < lengths[chain] && scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
              chain_unknown[chain] = chain_unknown[chain] + 1;
        #1.0;
        clk = 1'b1;
        hclk = 1'b1;
        #20.0;
        clk = 1'b0;
        hclk = 1'b0;
      end
      #10.0;
      check_flops;
      load_unknown = load_unknown + unknown;
      $display("scan_capture_tb: pattern %0d after load %0d of %0d scan flops unknown, %0d port selects, %0d port accesses",
               pattern, unknown, checked, port_selects, port_accesses);
      if (checked != flops) begin
        $display("scan_capture_tb: ERROR %0d scan flops checked, %0d expected", checked, flops);
        flop_count_errors = flop_count_errors + 1;
      end

      // Capture
      scan_en = 1'b0;
      scan_in = 8'h00;
      pulse;
      #10.0;
      scan_en = 1'b1;
      list_unknown = 1'b1;
      check_flops;
      list_unknown = 1'b0;
      capture_unknown = capture_unknown + unknown;
      $display("scan_capture_tb: pattern %0d after capture %0d of %0d scan flops unknown, %0d port selects, %0d port accesses",
               pattern, unknown, checked, port_selects, port_accesses);
    end

    for (chain = 0; chain < 8; chain = chain + 1)
      unload_unknown = unload_unknown + chain_unknown[chain];
    $display("scan_capture_tb: %0d unknown bits unloaded on scan_out, by chain %0d %0d %0d %0d %0d %0d %0d %0d",
             unload_unknown, chain_unknown[0], chain_unknown[1], chain_unknown[2], chain_unknown[3],
             chain_unknown[4], chain_unknown[5], chain_unknown[6], chain_unknown[7]);
    $display("scan_capture_tb: %0d patterns, %0d flops unknown after load, %0d after capture, %0d port selects and %0d port accesses in test mode",
             patterns, load_unknown, capture_unknown, port_selects, port_accesses);

    if (patterns > 0 && flop_count_errors == 0 && load_unknown == 0 && capture_unknown == 0 && unload_unknown == 0 &&
        port_selects == 0 && port_accesses == 0)
      $display("scan_capture_tb: PASS");
    else
      $display("scan_capture_tb: FAIL");
    $finish;
  end

endmodule
