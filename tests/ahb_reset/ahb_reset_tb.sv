// ----------------------------------------------------------------------
// ahb_reset_tb.sv
// AHB slave and register bridge around both resets
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module ahb_reset_tb;

  // ======================================================================
  // Settings
  // ======================================================================
  localparam real CLK_PERIOD_NS  = 12.152;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real CROSSING_NS    = 12.0;
  localparam real RST_N_MIN_NS   = 61.0;
  localparam int  HRESETN_CYCLES = 3;
  localparam int  MAX_WAITS      = 64;

  localparam logic [11:0] ADDR_CTRL  = 12'h004;
  localparam logic [11:0] ADDR_QUANT = 12'h024;

  real rst_n_ns       = RST_N_MIN_NS;
  int  hresetn_cycles = HRESETN_CYCLES;
  int  rounds     = 200;
  int seed       = 1;
  int seed_state = 1;

  // ======================================================================
  // Clocks
  // ======================================================================
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ======================================================================
  // Design under test
  // ======================================================================
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel    = 1'b0;
  logic [11:0] haddr   = '0;
  logic [1:0]  htrans  = 2'b00;
  logic        hwrite  = 1'b0;
  logic [2:0]  hsize   = 3'd2;
  logic [31:0] hwdata  = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        hready;

  assign hready = hreadyout;

  logic core_rst_n;
  logic fabric_rst_n;

  hs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

`ifdef FROZEN_RTL
  hs_reset_sync u_fabric_reset (
`else
  hs_reset_sync #(
    .FALLING_RELEASE (1'b1)
  ) u_fabric_reset (
`endif
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  // Crossing delays
  // The request and the raw core reset reach the other domain up to the
  // 12 ns bound late, and up to one more cycle of the receiving clock
  // stands for a synchronizer that takes a cycle to resolve. Both are
  // drawn afresh for every round.
  real  req_delay_ns   = CROSSING_NS;
  real  reset_delay_ns = CROSSING_NS;
  logic acc_req;
  logic acc_req_far    = 1'b0;
  logic rst_n_far      = 1'b0;

  always @(acc_req) acc_req_far <= #(req_delay_ns) acc_req;
  always @(rst_n)   rst_n_far   <= #(reset_delay_ns) rst_n;

  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        core_state;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        restart;
  logic        irq_core;
  logic        irq;
  logic        busy_bridge;
  logic        busy_reg;

  ahb_slave u_ahb_slave (
    .hclk      (hclk),
    .hresetn   (fabric_rst_n),
    .scan_en   (1'b0),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .acc_req   (acc_req),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_ack   (acc_ack),
    .acc_rdata (acc_rdata),
`ifdef FROZEN_RTL
    .core_in_reset (core_state)
`else
    .core_ready    (core_state)
`endif
  );

  reg_bridge u_reg_bridge (
    .clk         (clk),
    .clk_ungated (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .hclk        (hclk),
    .hresetn     (fabric_rst_n),
`ifdef FROZEN_RTL
    .raw_rst_n     (rst_n_far),
    .core_in_reset (core_state),
`else
    .core_ready    (core_state),
`endif
    .acc_req     (acc_req_far),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_ack     (acc_ack),
    .acc_rdata   (acc_rdata),
    .irq         (irq),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .irq_core    (irq_core),
    .busy        (busy_bridge)
  );

  // Every unit acknowledges a restart at once
  reg_file u_reg_file (
    .clk              (clk),
    .clk_ungated      (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .acq_state        (3'd0),
    .nco_step         (32'h0),
    .rate_step        (26'h0),
    .int_offset       (8'h0),
    .gi_angle         (16'h0),
    .sp_error         (16'h0),
    .window           (16'h0),
    .ev_lock          (1'b0),
    .ev_cp_order      (1'b0),
    .ev_sp_order      (1'b0),
    .ev_phase_reload  (1'b0),
    .ev_int_found     (1'b0),
    .restart          (restart),
    .restart_ack_fe   (restart),
    .restart_ack_gi   (restart),
    .restart_ack_cp   (restart),
    .restart_ack_sp   (restart),
    .restart_ack_loop (restart),
    .restart_ack_sym  (restart),
    .cfg_enable       (),
    .cfg_freeze       (),
    .cfg_nmode        (),
    .cfg_guard        (),
    .cfg_kmax         (),
    .cfg_dx           (),
    .cfg_dy           (),
    .cfg_seed         (),
    .cfg_kp_f         (),
    .cfg_ki_f         (),
    .cfg_kp_r         (),
    .cfg_ki_r         (),
    .cfg_kp_t         (),
    .cfg_ki_t         (),
    .cfg_gi_spans     (),
    .cfg_cp_symbols   (),
    .cfg_discard      (),
    .cfg_backoff      (),
    .cfg_tq           (),
    .cfg_cp_count     (),
    .cp_rd_index      (6'd0),
    .cp_rd_data       (),
    .irq_core         (irq_core),
    .busy             (busy_reg)
  );

  // ======================================================================
  // Results
  // ======================================================================
  localparam int CASES = 5;

  string case_name [CASES] = '{
    "power-on",
    "first cycle after hresetn",
    "first cycle after hresetn, rst_n low",
    "rst_n at its minimum in a write",
    "hresetn at its minimum in a write, then a first-cycle write"
  };

  int errors  = 0;
  int checked = 0;
  int current = 0;
  int case_errors [CASES];

  task automatic fail(input string message);
    errors++;
    case_errors[current]++;
    $display("ahb_reset_tb: ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // fabric reset seen by the slave: hreadyout high, hresp low
  always @(posedge hclk)
    if ($realtime > 50.0 && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout low or hresp high during hresetn");

  // ======================================================================
  // AHB master
  // ======================================================================
  // Inputs change 1 ns after a rising edge. start_now leaves the address
  // phase to the caller's edge; otherwise the transfer starts at the next.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input bit start_now, output bit error, output logic [31:0] rdata);
    int waits;
    if (!start_now) begin
      @(posedge hclk);
      #1.0;
    end
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    #1.0;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    waits  = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("transfer to %03h hangs", addr));
        break;
      end
      @(posedge hclk);
    end
    error = hresp;
    rdata = hrdata;
    #1.0;
    hwdata = 32'h0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit          error;
    logic [31:0] rdata;
    transfer(1'b1, addr, data, 1'b0, error, rdata);
    if (error) fail($sformatf("%s: write of %08h to %03h ended with ERROR", what, data, addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expect_value,
                             input string what);
    bit          error;
    logic [31:0] rdata;
    transfer(1'b0, addr, 32'h0, 1'b0, error, rdata);
    checked++;
    if (error)
      fail($sformatf("%s: read of %03h ended with ERROR", what, addr));
    else if (rdata !== expect_value)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, rdata, expect_value));
  endtask

  // reads until the core answers OKAY
  task automatic wait_ready(input string what);
    bit          error;
    logic [31:0] rdata;
    for (int tries = 0; tries < 40; tries++) begin
      transfer(1'b0, ADDR_QUANT, 32'h0, 1'b0, error, rdata);
      if (!error) return;
    end
    fail({what, ": ERROR 40 reads after the reset"});
  endtask

  function automatic logic [31:0] quant_value(input int n);
    return 32'((n * 37 + seed * 11) % 2047) ^ 32'h0000_0400;
  endfunction

  // ======================================================================
  // Resets
  // ======================================================================
  // hresetn falls 1 ns after a rising edge and rises 1 ns after the edge
  // cycles later, as an AHB-Lite reset controller releases it.
  task automatic pulse_hresetn(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  task automatic random_crossing();
    req_delay_ns   = real'($urandom_range(0, int'(10.0 * (CROSSING_NS + CLK_PERIOD_NS)))) / 10.0;
    reset_delay_ns = real'($urandom_range(0, int'(10.0 * (CROSSING_NS + HCLK_PERIOD_NS)))) / 10.0;
  endtask

  // ======================================================================
  // Cases
  // ======================================================================
  // A transfer in the first cycle after hresetn rises, with the core
  // running: the write lands and the read returns the register.
  task automatic first_cycle_running(input int n);
    bit          error;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    string       what;

    value  = quant_value(n);
    old_value = quant_value(n + 1000);
    write_ok(ADDR_QUANT, old_value, "setup");
    @(posedge hclk);
    #1.0;
    if (n % 2 == 0) begin
      what = $sformatf("round %0d, write in the first cycle after hresetn", n);
      pulse_hresetn(hresetn_cycles);
      transfer(1'b1, ADDR_QUANT, value, 1'b1, error, rdata);
      checked++;
      if (error) fail({what, ": ERROR"});
      read_expect(ADDR_QUANT, value & 32'h7FF, what);
    end else begin
      what = $sformatf("round %0d, read in the first cycle after hresetn", n);
      pulse_hresetn(hresetn_cycles);
      transfer(1'b0, ADDR_QUANT, 32'h0, 1'b1, error, rdata);
      checked++;
      if (error)
        fail({what, ": ERROR"});
      else if (rdata !== (old_value & 32'h7FF))
        fail($sformatf("%s: read %08h, expected %08h", what, rdata, old_value & 32'h7FF));
    end
  endtask

  // The same with rst_n low as well: ERROR, and nothing lands.
  task automatic first_cycle_core_reset(input int n);
    bit          error;
    logic [31:0] rdata;
    string       what;

    what = $sformatf("round %0d, %s in the first cycle after hresetn with rst_n low", n,
                     (n % 2 == 0) ? "write" : "read");
    @(posedge hclk);
    #1.0;
    rst_n = 1'b0;
    pulse_hresetn(hresetn_cycles);
    transfer(n % 2 == 0, ADDR_QUANT, quant_value(n), 1'b1, error, rdata);
    checked++;
    if (!error) fail({what, ": OKAY while the core is in reset"});
    #(real'($urandom_range(0, 400)) / 10.0);
    rst_n = 1'b1;
    wait_ready(what);
    read_expect(ADDR_QUANT, 32'h100, what);
  endtask

  // rst_n at its minimum in wait state k of a write: the write may land
  // before the reset, never after it, so the register reads its reset
  // value either way.
  task automatic core_reset_in_write(input int n);
    bit          error;
    logic [31:0] rdata;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] reset_value;
    int          k;
    string       what;

    addr        = (n % 2 == 0) ? ADDR_QUANT : ADDR_CTRL;
    value       = (n % 2 == 0) ? quant_value(n) : 32'h1;
    reset_value = (n % 2 == 0) ? 32'h100 : 32'h0;
    k           = n % 6;
    what        = $sformatf("round %0d, rst_n in wait state %0d of a write to %03h", n, k, addr);

    fork
      transfer(1'b1, addr, value, 1'b0, error, rdata);
      begin
        @(posedge hclk);
        @(posedge hclk);
        repeat (k) @(posedge hclk);
        #(1.0 + real'($urandom_range(0, 180)) / 10.0);
        rst_n = 1'b0;
        #(rst_n_ns);
        rst_n = 1'b1;
      end
    join
    wait_ready(what);
    read_expect(addr, reset_value, {what, error ? ", ERROR" : ", OKAY"});
  endtask

  // hresetn at its minimum in wait state k of a write, then a write in
  // the first cycle after: it completes with the right data. With k = 5
  // the reset falls in the middle of an address phase that the master
  // holds over the next edge, which the slave must not take.
  task automatic fabric_reset_in_write(input int n);
    bit          error;
    logic [31:0] rdata;
    logic [31:0] value;
    int          k;
    string       what;

    value = quant_value(n + 500);
    k     = n % 6;
    what  = $sformatf("round %0d, hresetn in wait state %0d of a write, then a write", n, k);

    fork
      begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = ADDR_QUANT;
        hwrite = 1'b1;
        @(posedge hclk);
        if (k == 5) @(posedge hclk);
        #1.0;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = quant_value(n + 700);
      end
      begin
        @(posedge hclk);
        if (k == 5) begin
          #(HCLK_PERIOD_NS / 2.0);
          pulse_hresetn(hresetn_cycles + 1);
        end else begin
          repeat (k) @(posedge hclk);
          #1.0;
          pulse_hresetn(hresetn_cycles);
        end
      end
    join
    transfer(1'b1, ADDR_QUANT, value, 1'b1, error, rdata);
    checked++;
    if (error) fail({what, ": ERROR"});
    read_expect(ADDR_QUANT, value & 32'h7FF, what);
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================
  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rst_n_ns=%f", rst_n_ns));
    void'($value$plusargs("hresetn_cycles=%d", hresetn_cycles));
    foreach (case_errors[i]) case_errors[i] = 0;
    seed_state = seed;
    void'($urandom(seed_state));
    $display("ahb_reset_tb: %0d rounds, seed %0d, rst_n low %0.1f ns, hresetn low %0d hclk cycles",
             rounds, seed, rst_n_ns, hresetn_cycles);

    #100.0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    #50.0;
    rst_n = 1'b1;
    wait_ready("power-on");

    for (int n = 0; n < rounds; n++) begin
      random_crossing();
      #(real'($urandom_range(0, 200)) / 10.0);
      current = 1;
      first_cycle_running(n);
      current = 2;
      first_cycle_core_reset(n);
      current = 3;
      core_reset_in_write(n);
      current = 4;
      fabric_reset_in_write(n);
    end

    for (int i = 0; i < CASES; i++)
      $display("ahb_reset_tb: %0d errors in case '%s'", case_errors[i], case_name[i]);

    $display("ahb_reset_tb: %0d checks, %0d errors", checked, errors);
    if (errors == 0 && checked >= 6 * rounds)
      $display("ahb_reset_tb: PASS");
    else
      $display("ahb_reset_tb: FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #5.0e6;
    $display("ahb_reset_tb: ERROR watchdog");
    $display("ahb_reset_tb: FAIL");
    $finish;
  end

endmodule
