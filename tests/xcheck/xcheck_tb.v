// ----------------------------------------------------------------------
// xcheck_tb.v
// Unknown control outputs after reset
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // Clocks: 12.152 ns core, 20 ns fabric, with unrelated phases
  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #6.076 clk = ~clk;
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // Idle inputs
  reg         rst_n = 1'b1;
  reg         hresetn = 1'b1;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'h000;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b000;
  reg  [31:0] hwdata = 32'h0;
  wire [23:0] fft_data;
  wire        fft_valid;
  wire        fft_symbol_start;
  wire [2:0]  fft_mode;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire [7:0]  scan_out;

  // One slave on the bus, so HREADY is its own HREADYOUT
  wire hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  hunter_sync dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .fe_data          (24'h0),
    .fe_valid         (1'b0),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .car_data         (24'h0),
    .car_index        (15'h0),
    .car_valid        (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Reset sequence and run length
  // ----------------------------------------------------------------------
  // Both resets fall together a little after power-up, with every
  // register still unknown, and each is held just over its minimum.
  real reset_start     = 5.0;
  real rst_n_low       = 63.0;
  real hresetn_low     = 22.0;
  real run_after       = 12000.0;
  integer read_after   = 60;
  integer settle_edges = 3;

  reg [31:0] id_value = 32'h48530100;
  integer errors = 0;
  integer samples_clk = 0;
  integer samples_hclk = 0;
  integer core_edges = 0;
  integer fabric_edges = 0;
  reg core_released = 1'b0;
  reg fabric_released = 1'b0;
  reg read_done = 1'b0;

  initial begin
    if ($value$plusargs("rst_n_low=%f", rst_n_low)) ;
    if ($value$plusargs("hresetn_low=%f", hresetn_low)) ;
    if ($value$plusargs("run_after=%f", run_after)) ;
    $display("xcheck_tb: rst_n low %0.1f ns, hresetn low %0.1f ns from %0.1f ns, run %0.1f ns after release",
             rst_n_low, hresetn_low, reset_start, run_after);
    $display("xcheck_tb: outputs sampled at every rising edge of their own clock from edge %0d after their reset is released",
             settle_edges);
    #(reset_start);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(hresetn_low);
        hresetn = 1'b1;
        fabric_released = 1'b1;
      end
      begin
        #(rst_n_low);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
    join
    #(run_after);
    if (!read_done) begin
      $display("xcheck_tb: ERROR register read never finished");
      errors = errors + 1;
    end
    $display("xcheck_tb: %0d core samples, %0d fabric samples, %0d errors", samples_clk, samples_hclk, errors);
    if (errors == 0 && samples_clk > 500 && samples_hclk > 300)
      $display("xcheck_tb: PASS");
    else
      $display("xcheck_tb: FAIL");
    $finish;
  end

  // ----------------------------------------------------------------------
  // Core domain samples
  // ----------------------------------------------------------------------
  // scan_out is left out. Once the chains are stitched it shows the last
  // flop of each chain, and chains may end on data flops without reset.
  always @(posedge clk) begin
    if (core_released)
      core_edges = core_edges + 1;
    if (core_edges >= settle_edges) begin
      samples_clk = samples_clk + 1;
      if (^{fft_valid, fft_symbol_start, fft_mode} === 1'bx ||
          (fft_valid === 1'b1 && ^fft_data === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("xcheck_tb: ERROR %0.3f ns fft_valid=%b fft_symbol_start=%b fft_mode=%b scan_out=%b fft_data=%h",
                   $realtime, fft_valid, fft_symbol_start, fft_mode, scan_out, fft_data);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fabric domain samples
  // ----------------------------------------------------------------------
  always @(posedge hclk) begin
    if (fabric_released)
      fabric_edges = fabric_edges + 1;
    if (fabric_edges >= settle_edges) begin
      samples_hclk = samples_hclk + 1;
      if (^{hreadyout, hresp, irq} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("xcheck_tb: ERROR %0.3f ns hreadyout=%b hresp=%b irq=%b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Values during reset
  // ----------------------------------------------------------------------
  // Both resets assert asynchronously, so 4 ns after they fall (two unit
  // delays and the bypass mux) and ahead of the first fabric edge every
  // listed output must hold its reset value.
  initial begin
    #(reset_start + 4.0);
    if (^{fft_valid, fft_symbol_start, fft_mode, hreadyout, hresp, irq} === 1'bx ||
        fft_valid !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) begin
      $display("xcheck_tb: ERROR %0.3f ns in reset fft_valid=%b fft_symbol_start=%b fft_mode=%b scan_out=%b hreadyout=%b hresp=%b irq=%b",
               $realtime, fft_valid, fft_symbol_start, fft_mode, scan_out, hreadyout, hresp, irq);
      errors = errors + 1;
    end else begin
      $display("xcheck_tb: reset values held at %0.3f ns", $realtime);
    end
  end

  // First known values, for the log
  initial begin
    wait (^{fft_valid, fft_symbol_start, fft_mode} !== 1'bx);
    $display("xcheck_tb: core outputs first known at %0.3f ns", $realtime);
  end
  initial begin
    wait (^{hreadyout, hresp, irq} !== 1'bx);
    $display("xcheck_tb: fabric outputs first known at %0.3f ns", $realtime);
  end

  // ----------------------------------------------------------------------
  // One read of ID on an idle bus
  // ----------------------------------------------------------------------
  integer cycles;
  initial begin
    wait (core_released && fabric_released);
    repeat (read_after) @(posedge hclk);
    #2.0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'b010;

    // Address phase
    cycles = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && cycles < 20) begin
      cycles = cycles + 1;
      @(posedge hclk);
    end
    #2.0;
    hsel = 1'b0;
    htrans = 2'b00;

    // Data phase, to the edge with HREADYOUT high
    cycles = 0;
    @(posedge hclk);
    cycles = 1;
    while (hreadyout !== 1'b1 && cycles < 20) begin
      if (hreadyout !== 1'b0 || ^hresp === 1'bx) begin
        $display("xcheck_tb: ERROR %0.3f ns read wait state with hreadyout=%b hresp=%b", $realtime, hreadyout, hresp);
        errors = errors + 1;
      end
      @(posedge hclk);
      cycles = cycles + 1;
    end
    if (hreadyout !== 1'b1) begin
      $display("xcheck_tb: ERROR read of ID did not end in %0d cycles", cycles);
      errors = errors + 1;
    end else if (hresp !== 1'b0 || ^hrdata === 1'bx || hrdata !== id_value) begin
      $display("xcheck_tb: ERROR %0.3f ns read of ID ended with hresp=%b hrdata=%h, expected OKAY and %h",
               $realtime, hresp, hrdata, id_value);
      errors = errors + 1;
    end else begin
      $display("xcheck_tb: read of ID at %0.3f ns returned %h OKAY, data phase %0d cycles", $realtime, hrdata, cycles);
    end
    read_done = 1'b1;
  end

endmodule
