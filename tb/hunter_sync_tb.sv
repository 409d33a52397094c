// ----------------------------------------------------------------------
// hunter_sync_tb.sv
// Self-checking testbench of hunter_sync
// ----------------------------------------------------------------------

module hunter_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ======================================================================
  // Constants
  // ======================================================================
  localparam int          MAX_ERRORS     = 10;
  localparam real         HCLK_PERIOD_NS = 20.0;
  localparam real         RESET_MIN_NS   = 60.0;
  localparam int          AHB_MAX_WAITS  = 256;
  localparam int          POST_SIZE      = 65536;
  localparam int          SEARCH_DEPTH   = 2000;
  localparam logic [23:0] RESET_SAMPLE   = 24'h800800;

  // irq must fall within 4 hclk cycles after the clearing write completes,
  // plus the two-flop synchronizer.
  localparam int          IRQ_FALL_MAX   = 6;

  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;

  // ======================================================================
  // Register map
  // ======================================================================
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CMD        = 12'h008;
  localparam logic [11:0] REG_MODE       = 12'h00C;
  localparam logic [11:0] REG_GUARD      = 12'h010;
  localparam logic [11:0] REG_KMAX       = 12'h014;
  localparam logic [11:0] REG_PILOT      = 12'h018;
  localparam logic [11:0] REG_GAINS      = 12'h01C;
  localparam logic [11:0] REG_ACQ        = 12'h020;
  localparam logic [11:0] REG_QUANT      = 12'h024;
  localparam logic [11:0] REG_CP_COUNT   = 12'h028;
  localparam logic [11:0] REG_STATUS     = 12'h030;
  localparam logic [11:0] REG_IRQ_EN     = 12'h034;
  localparam logic [11:0] REG_NCO_STEP   = 12'h038;
  localparam logic [11:0] REG_RATE_STEP  = 12'h03C;
  localparam logic [11:0] REG_INT_OFFSET = 12'h040;
  localparam logic [11:0] REG_GI_ANGLE   = 12'h044;
  localparam logic [11:0] REG_SP_ERROR   = 12'h048;
  localparam logic [11:0] REG_WINDOW     = 12'h04C;
  localparam logic [11:0] REG_CP_TABLE   = 12'h100;
  localparam logic [11:0] REG_CP_END     = 12'h200;

  localparam int REG_COUNT = 19;

  localparam logic [11:0] REG_ADDR [REG_COUNT] = '{
    REG_ID,       REG_CTRL,      REG_CMD,        REG_MODE,     REG_GUARD,
    REG_KMAX,     REG_PILOT,     REG_GAINS,      REG_ACQ,      REG_QUANT,
    REG_CP_COUNT, REG_STATUS,    REG_IRQ_EN,     REG_NCO_STEP, REG_RATE_STEP,
    REG_INT_OFFSET, REG_GI_ANGLE, REG_SP_ERROR,  REG_WINDOW
  };

  localparam logic [31:0] REG_RESET [REG_COUNT] = '{
    32'h48530100, 32'h00000000, 32'h00000000, 32'h00000001, 32'h00000100,
    32'h000006A8, 32'h07FF0403, 32'h00066206, 32'h00001112, 32'h00000100,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h01000000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000
  };

  localparam logic [31:0] REG_MASK [REG_COUNT] = '{
    32'hFFFFFFFF, 32'h00000003, 32'h00000001, 32'h00000007, 32'h00003FFF,
    32'h00007FFF, 32'h07FF1F1F, 32'h00FFFFFF, 32'h0000FFFF, 32'h000007FF,
    32'h0000007F, 32'h00001F07, 32'h00001F00, 32'hFFFFFFFF, 32'h03FFFFFF,
    32'h000000FF, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
  };

  localparam logic [11:0] RW_ADDR [10] = '{
    REG_CTRL, REG_MODE, REG_GUARD, REG_KMAX, REG_PILOT,
    REG_GAINS, REG_ACQ, REG_QUANT, REG_CP_COUNT, REG_IRQ_EN
  };

  // ======================================================================
  // Run options
  // ======================================================================
  string test_list     = "case";
  string case_list     = "workload";
  string case_dir      = "tests/cases";
  int    seed          = 1;
  real   period_ns     = 12.152;
  real   hclk_phase_ns = 3.0;
  real   core_reset_ns = 110.0;

  // ======================================================================
  // Clocks and cycle counters
  // ======================================================================
  logic   clk         = 1'b0;
  logic   hclk        = 1'b0;
  logic   hclk_strobe = 1'b0;
  bit     clocks_on   = 1'b0;
  longint cycle       = 0;
  longint hcycle      = 0;

  // clk_held keeps clk low from its next falling edge on
  bit clk_held = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      if (clk)            clk = 1'b0;
      else if (!clk_held) clk = 1'b1;
    end
  end

  // hclk_strobe samples the slave's outputs 1 ns before each rising edge
  initial begin : fabric_clock
    wait (clocks_on);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0 - 1.0);
      hclk_strobe = 1'b1;
      #0.5;
      hclk_strobe = 1'b0;
      #0.5;
    end
  end

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ======================================================================
  // Design under test
  // ======================================================================
  logic        rst_n            = 1'b0;
  logic        hresetn          = 1'b0;
  logic [23:0] fe_data          = '0;
  logic        fe_valid         = 1'b0;
  logic [23:0] car_data         = '0;
  logic [14:0] car_index        = '0;
  logic        car_valid        = 1'b0;
  logic        hsel             = 1'b0;
  logic [11:0] haddr            = '0;
  logic [1:0]  htrans           = HTRANS_IDLE;
  logic        hwrite           = 1'b0;
  logic [2:0]  hsize            = 3'd2;
  logic [31:0] hwdata           = '0;
  logic        test_mode        = 1'b0;
  logic        scan_en          = 1'b0;
  logic [7:0]  scan_in          = '0;

  wire  [23:0] fft_data;
  wire         fft_valid;
  wire         fft_symbol_start;
  wire  [2:0]  fft_mode;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         hready;
  wire         irq;
  wire  [7:0]  scan_out;

  assign hready = hreadyout;

  hunter_sync dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .fe_data          (fe_data),
    .fe_valid         (fe_valid),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .car_data         (car_data),
    .car_index        (car_index),
    .car_valid        (car_valid),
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
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int ahb_violations;
  int ahb_wait_cycles;
  int ahb_error_responses;

  hunter_sync_ahb_monitor ahb_monitor (
    .strobe          (hclk_strobe),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .htrans          (htrans),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .violations      (ahb_violations),
    .wait_cycles     (ahb_wait_cycles),
    .error_responses (ahb_error_responses)
  );

  // ======================================================================
  // Reporting
  // ======================================================================
  int    error_count   = 0;
  string stage         = "start";
  int    latency_max   = -1;
  int    latency_base  = -1;
  real   cps_figure    = 0.0;
  int    pilot_figure  = 0;

  function automatic void report_end();
    if (latency_max >= 0)
      $display("FIGURE sample_latency_cycles %0d", latency_max);
    if (cps_figure > 0.0)
      $display("FIGURE cycles_per_sample %0.3f", cps_figure);
    if (pilot_figure > 0)
      $display("FIGURE pilot_latency_cycles %0d", pilot_figure);
    if (error_count == 0 && ahb_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns [%s]: %s", $realtime, stage, message);
  endfunction

  always @(error_count or ahb_violations)
    if (ahb_violations + error_count >= MAX_ERRORS)
      report_end();

  // ======================================================================
  // Watchdog
  // ======================================================================
  real deadline_ns = 20000.0;

  function automatic void allow_ns(input real span_ns);
    deadline_ns = $realtime + span_ns;
  endfunction

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        error_count++;
        $display("ERROR %0.1f ns [%s]: watchdog expired", $realtime, stage);
        report_end();
      end
    end
  end

  // ======================================================================
  // Pseudo-random numbers
  // ======================================================================
  // Own generator, so that +seed alone sets the run.
  logic [31:0] rng_state = 32'h2545F491;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    return x ^ (x << 5);
  endfunction

  function automatic int scale(input logic [31:0] r, input int low, input int high);
    return low + int'(longint'(r) % (longint'(high) - longint'(low) + 1));
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return scale(rand32(), low, high);
  endfunction

  function automatic bit rand_bit();
    logic [31:0] x;
    x = rand32();
    return x[16];
  endfunction

  // ======================================================================
  // Register model
  // ======================================================================
  logic [31:0] mirror       [0:1023];
  bit          mirror_known [0:1023];
  int          expect_mode  = -1;
  int          outputs_seen = 0;
  bit          outputs_barred = 1'b0;

  function automatic int reg_index(input logic [11:0] addr);
    for (int i = 0; i < REG_COUNT; i++)
      if (REG_ADDR[i] == addr) return i;
    return -1;
  endfunction

  function automatic string reg_name(input logic [11:0] addr);
    case (addr)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_CMD:        return "CMD";
      REG_MODE:       return "MODE";
      REG_GUARD:      return "GUARD";
      REG_KMAX:       return "KMAX";
      REG_PILOT:      return "PILOT";
      REG_GAINS:      return "GAINS";
      REG_ACQ:        return "ACQ";
      REG_QUANT:      return "QUANT";
      REG_CP_COUNT:   return "CP_COUNT";
      REG_STATUS:     return "STATUS";
      REG_IRQ_EN:     return "IRQ_EN";
      REG_NCO_STEP:   return "NCO_STEP";
      REG_RATE_STEP:  return "RATE_STEP";
      REG_INT_OFFSET: return "INT_OFFSET";
      REG_GI_ANGLE:   return "GI_ANGLE";
      REG_SP_ERROR:   return "SP_ERROR";
      REG_WINDOW:     return "WINDOW";
      default:        return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic bit is_table(input logic [11:0] addr);
    return addr >= REG_CP_TABLE && addr < REG_CP_END && addr[1:0] == 2'd0;
  endfunction

  function automatic bit is_rw(input logic [11:0] addr);
    foreach (RW_ADDR[i])
      if (RW_ADDR[i] == addr) return 1'b1;
    return is_table(addr);
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    int i;
    if (is_table(addr)) return 32'h00007FFF;
    i = reg_index(addr);
    return (i < 0) ? 32'h0 : REG_MASK[i];
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    int i;
    i = reg_index(addr);
    return (i < 0) ? 32'h0 : REG_RESET[i];
  endfunction

  function automatic void mirror_core_reset();
    for (int w = 0; w < 1024; w++) begin
      mirror[w]       = 32'h0;
      mirror_known[w] = 1'b0;
    end
    foreach (RW_ADDR[i]) begin
      mirror[RW_ADDR[i][11:2]]       = reset_value(RW_ADDR[i]) & field_mask(RW_ADDR[i]);
      mirror_known[RW_ADDR[i][11:2]] = 1'b1;
    end
  endfunction

  function automatic void mirror_write(input logic [11:0] addr, input logic [31:0] data);
    if (is_rw(addr)) begin
      mirror[addr[11:2]]       = data & field_mask(addr);
      mirror_known[addr[11:2]] = 1'b1;
    end
  endfunction

  // legal values only, so that no configuration check in the design fires
  function automatic logic [31:0] legal_value(input logic [11:0] addr, input bit allow_enable,
                                              input logic [31:0] r, input logic [31:0] q);
    logic [4:0] dx, dy;
    case (addr)
      REG_CTRL:     return {30'd0, r[1], allow_enable & r[0]};
      REG_MODE:     return 32'(scale(r, 0, 5));
      REG_GUARD:    return 32'(scale(r, 8, 8192));
      REG_KMAX:     return 32'(scale(r, 200, 852));
      REG_PILOT: begin
        case (scale(q, 0, 7))
          0:       begin dx = 5'd3;  dy = 5'd4;  end
          1:       begin dx = 5'd6;  dy = 5'd2;  end
          2:       begin dx = 5'd6;  dy = 5'd4;  end
          3:       begin dx = 5'd12; dy = 5'd2;  end
          4:       begin dx = 5'd12; dy = 5'd4;  end
          5:       begin dx = 5'd24; dy = 5'd2;  end
          6:       begin dx = 5'd24; dy = 5'd4;  end
          default: begin dx = 5'd6;  dy = 5'd16; end
        endcase
        return {5'd0, 11'(scale(r, 1, 2047)), 3'd0, dy, 3'd0, dx};
      end
      REG_GAINS:    return r & 32'h00FFFFFF;
      REG_ACQ:      return {16'd0, 4'(scale(r, 0, 15)), 4'(scale(q, 0, 15)),
                            4'(scale(r >> 8, 1, 15)), 4'(scale(q >> 8, 1, 15))};
      REG_QUANT:    return r & 32'h000007FF;
      REG_CP_COUNT: return 32'(scale(r, 0, 64));
      REG_IRQ_EN:   return r & 32'h00001F00;
      default:      return r & 32'h00007FFF;
    endcase
  endfunction

  function automatic logic [31:0] random_value(input logic [11:0] addr, input bit allow_enable);
    logic [31:0] r;
    r = rand32();
    return legal_value(addr, allow_enable, r, rand32());
  endfunction

  function automatic logic [31:0] fresh_value(input logic [11:0] addr,
                                              input logic [31:0] avoid_a,
                                              input logic [31:0] avoid_b);
    logic [31:0] value;
    logic [31:0] mask;
    mask = field_mask(addr);
    for (int tries = 0; tries < 100; tries++) begin
      value = random_value(addr, 1'b0);
      if ((value & mask) != (avoid_a & mask) && (value & mask) != (avoid_b & mask))
        return value;
    end
    return value;
  endfunction

  // ======================================================================
  // AHB-Lite master
  // ======================================================================
  typedef struct packed {
    logic        write;
    logic        sel;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [7:0]  gap;
    logic [15:0] tag;
  } ahb_req_t;

  typedef struct packed {
    logic        error;
    logic        aborted;
    logic        selected;
    logic [31:0] rdata;
    logic [15:0] waits;
    logic [15:0] tag;
    logic [63:0] done_hcycle;
  } ahb_rsp_t;

  ahb_req_t ahb_req_q [$];
  ahb_rsp_t ahb_rsp_q [$];
  ahb_req_t addr_req;
  ahb_req_t data_req;
  bit       addr_valid       = 1'b0;
  bit       data_valid       = 1'b0;
  bit       master_reset     = 1'b1;
  int       gap_count        = 0;
  int       data_waits       = 0;
  int       presented_tag    = -1;
  int       tag_next         = 0;
  int       ahb_transfers    = 0;
  int       ahb_max_waits    = 0;
  bit       bus_quiet        = 1'b0;

  function automatic ahb_req_t build_req(input bit write, input logic [11:0] addr,
                                         input logic [31:0] wdata, input logic [2:0] size,
                                         input int gap, input bit sel, input int tag);
    ahb_req_t r;
    r.write = write;
    r.sel   = sel;
    r.size  = size;
    r.addr  = addr;
    r.wdata = wdata;
    r.gap   = 8'(gap);
    r.tag   = 16'(tag);
    return r;
  endfunction

  function automatic ahb_req_t make_req(input bit write, input logic [11:0] addr,
                                        input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                                        input int gap = 0, input bit sel = 1'b1);
    tag_next++;
    return build_req(write, addr, wdata, size, gap, sel, tag_next);
  endfunction

  function automatic void push_rsp(input ahb_req_t r, input bit error, input bit aborted,
                                   input bit selected, input logic [31:0] rdata, input int waits);
    ahb_rsp_t s;
    s.error       = error;
    s.aborted     = aborted;
    s.selected    = selected;
    s.rdata       = rdata;
    s.waits       = 16'(waits);
    s.tag         = r.tag;
    s.done_hcycle = hcycle;
    ahb_rsp_q.push_back(s);
  endfunction

  // AHB-Lite lets a master start in the first cycle after hresetn rises.
  // Every test but fabric_release still waits for the third rising edge,
  // as the slave before the change to its reset release requires, and
  // fabric_release sets master_early to start in the first cycle.
  logic [1:0] master_release = 2'd0;
  bit         master_early   = 1'b0;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      master_release <= 2'd0;
      master_reset   <= 1'b1;
    end else begin
      if (master_release != 2'd2) master_release <= master_release + 2'd1;
      master_reset <= (master_release != 2'd2);
    end

  // drive in the middle of each cycle
  always @(negedge hclk) begin : ahb_drive
    logic [31:0] junk;
    junk = rand32();
    if (!hresetn || (master_reset && !master_early)) begin
      if (addr_valid) push_rsp(addr_req, 1'b0, 1'b1, 1'b0, 32'h0, 0);
      if (data_valid) push_rsp(data_req, 1'b0, 1'b1, 1'b1, 32'h0, data_waits);
      addr_valid = 1'b0;
      data_valid = 1'b0;
      gap_count  = 0;
      hsel       = 1'b0;
      htrans     = HTRANS_IDLE;
      haddr      = junk[11:0];
      hwrite     = 1'b0;
      hsize      = 3'd2;
      hwdata     = junk;
    end else begin
      if (!addr_valid && ahb_req_q.size() > 0) begin
        if (gap_count >= int'(ahb_req_q[0].gap)) begin
          addr_req      = ahb_req_q.pop_front();
          addr_valid    = 1'b1;
          gap_count     = 0;
          presented_tag = int'(addr_req.tag);
        end else
          gap_count++;
      end
      if (addr_valid) begin
        hsel   = addr_req.sel;
        htrans = HTRANS_NONSEQ;
        haddr  = addr_req.addr;
        hwrite = addr_req.write;
        hsize  = addr_req.size;
      end else if (bus_quiet) begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        haddr  = '0;
        hwrite = 1'b0;
        hsize  = 3'd2;
      end else begin
        // idle cycles carry junk that the slave must ignore
        hsel   = junk[3];
        htrans = HTRANS_IDLE;
        haddr  = junk[15:4];
        hwrite = junk[16];
        hsize  = junk[19:17];
      end
      if (data_valid && data_req.write)
        hwdata = data_req.wdata;
      else if (bus_quiet)
        hwdata = '0;
      else
        hwdata = rand32();
    end
  end

  // sample just before the rising edge
  always @(posedge hclk_strobe) begin : ahb_sample
    if (hresetn && (!master_reset || master_early)) begin
      if (data_valid) begin
        if (hreadyout) begin
          if (!hresp && !data_req.write && $isunknown(hrdata))
            fail($sformatf("unknown hrdata reading %s", reg_name(data_req.addr)));
          push_rsp(data_req, hresp, 1'b0, 1'b1, hrdata, data_waits);
          ahb_transfers++;
          if (data_waits > ahb_max_waits) ahb_max_waits = data_waits;
          data_valid = 1'b0;
        end else begin
          data_waits++;
          if (data_waits > AHB_MAX_WAITS) begin
            fail($sformatf("AHB access to %s hangs, hreadyout low for %0d cycles",
                           reg_name(data_req.addr), data_waits));
            report_end();
          end
        end
      end
      if (addr_valid && hreadyout) begin
        if (addr_req.sel) begin
          data_req   = addr_req;
          data_valid = 1'b1;
          data_waits = 0;
        end else
          push_rsp(addr_req, 1'b0, 1'b0, 1'b0, 32'h0, 0);
        addr_valid = 1'b0;
      end
    end
  end

  task automatic ahb_wait(output ahb_rsp_t rsp);
    while (ahb_rsp_q.size() == 0) @(posedge hclk);
    rsp = ahb_rsp_q.pop_front();
  endtask

  // Accesses from concurrent processes take turns, so that each gets its own response
  int ahb_ticket_next    = 0;
  int ahb_ticket_serving = 0;

  task automatic ahb_access(input ahb_req_t r, output ahb_rsp_t rsp);
    int ticket;
    ticket = ahb_ticket_next;
    ahb_ticket_next++;
    wait (ahb_ticket_serving == ticket);
    ahb_req_q.push_back(r);
    ahb_wait(rsp);
    ahb_ticket_serving++;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_rsp_t rsp;
    ahb_access(make_req(1'b1, addr, data), rsp);
    if (rsp.aborted || rsp.error)
      fail($sformatf("write of %08h to %s ended with %s", data, reg_name(addr),
                     rsp.aborted ? "abort" : "ERROR"));
    else
      mirror_write(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_rsp_t rsp;
    ahb_access(make_req(1'b0, addr, 32'h0), rsp);
    data = rsp.rdata;
    if (rsp.aborted || rsp.error)
      fail($sformatf("read of %s ended with %s", reg_name(addr), rsp.aborted ? "abort" : "ERROR"));
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] mask;
    reg_read(addr, data);
    mask = field_mask(addr);
    if (mirror_known[addr[11:2]] && (data & mask) != (mirror[addr[11:2]] & mask))
      fail($sformatf("%s reads %08h, expected %08h", reg_name(addr), data & mask,
                     mirror[addr[11:2]] & mask));
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    for (int i = 0; i < REG_COUNT; i++) begin
      reg_read(REG_ADDR[i], data);
      if ((data & REG_MASK[i]) != (REG_RESET[i] & REG_MASK[i]))
        fail($sformatf("%s reads %08h after reset, expected %08h", reg_name(REG_ADDR[i]),
                       data & REG_MASK[i], REG_RESET[i] & REG_MASK[i]));
    end
  endtask

  task automatic check_mirror(input bit with_table);
    reg_check(REG_ID);
    foreach (RW_ADDR[i]) reg_check(RW_ADDR[i]);
    if (with_table)
      for (int j = 0; j < 64; j++) reg_check(REG_CP_TABLE + 12'(4 * j));
  endtask

  // accesses may end with ERROR until the slave sees the core out of reset
  task automatic wait_core_ready();
    ahb_rsp_t rsp;
    for (int tries = 0; tries < 100; tries++) begin
      ahb_access(make_req(1'b0, REG_ID, 32'h0), rsp);
      if (!rsp.error && !rsp.aborted) begin
        if (rsp.rdata != REG_RESET[0])
          fail($sformatf("ID reads %08h", rsp.rdata));
        return;
      end
    end
    fail("accesses still end with ERROR 100 accesses after the core reset");
  endtask

  // ======================================================================
  // Resets
  // ======================================================================
  bit reset_done     = 1'b0;
  bit model_on_reset = 1'b0;

  typedef enum int {CHECK_FREE, CHECK_MODEL, CHECK_CASE} check_t;
  typedef enum int {SOURCE_IDLE, SOURCE_CASE, SOURCE_TRAFFIC} source_t;

  check_t  check_mode = CHECK_FREE;
  source_t source     = SOURCE_IDLE;

  // Both are asserted at the same instant and released after their own
  // length, so a core reset always outlasts a fabric reset of the minimum.
  task automatic pulse_resets(input bit core, input bit fabric, input real core_ns,
                              input real fabric_ns);
    fork
      begin
        if (core) begin
          rst_n = 1'b0;
          mirror_core_reset();
          #(core_ns);
          rst_n = 1'b1;
          model_start(1'b0);
          if (model_on_reset) check_mode = CHECK_MODEL;
        end
      end
      begin
        if (fabric) begin
          hresetn = 1'b0;
          #(fabric_ns);
          hresetn = 1'b1;
        end
      end
    join
  endtask

  task automatic reset_all();
    pulse_resets(1'b1, 1'b1, core_reset_ns, RESET_MIN_NS);
    repeat (2) @(posedge hclk);
    wait_core_ready();
  endtask

  // ======================================================================
  // Stream model before lock
  // ======================================================================
  // Until fractional lock the NCO step is 0 and the Farrow step 2^24, so
  // every input from the fourth on makes one output equal to the
  // derotated input two places older (mu = 0).
  logic [23:0] post_val [0:POST_SIZE-1];
  longint      post_cyc [0:POST_SIZE-1];
  int          post_n        = 0;
  int          model_first   = 0;
  int          model_next    = -1;
  bit          model_strict  = 1'b0;
  int          model_outputs = 0;

  function automatic void model_start(input bit strict);
    model_first   = post_n;
    model_next    = -1;
    model_strict  = strict;
    model_outputs = 0;
  endfunction

  // searches the next output again, after a state change that may clear the taps
  function automatic void model_resync();
    model_next = -1;
  endfunction

  function automatic logic [11:0] derotate_zero(input logic [11:0] x);
    int v;
    v = (int'(signed'(x)) * 2047 + 1024) >>> 11;
    if (v > 2047)  v = 2047;
    if (v < -2048) v = -2048;
    return v[11:0];
  endfunction

  function automatic logic [23:0] model_value(input int index);
    logic [23:0] x;
    x = post_val[index % POST_SIZE];
    return {derotate_zero(x[23:12]), derotate_zero(x[11:0])};
  endfunction

  function automatic void record_latency(input int latency, input bit second);
    if (latency_base < 0 && !second)
      latency_base = latency;
    else if (latency_base >= 0 && latency != latency_base + (second ? 1 : 0))
      fail($sformatf("sample latency %0d, earlier outputs had %0d%s", latency, latency_base,
                     second ? " (second output of a burst, one more expected)" : ""));
    if (latency > latency_max) latency_max = latency;
  endfunction

  function automatic void model_output();
    int found;
    int newest;
    int lowest;
    if (fft_symbol_start !== 1'b0)
      fail("fft_symbol_start before lock");
    if (model_next < 0) begin
      found  = -1;
      lowest = (post_n - SEARCH_DEPTH > model_first) ? post_n - SEARCH_DEPTH : model_first;
      for (int k = post_n - 1; k >= lowest; k--)
        if (model_value(k) == fft_data) begin
          found = k;
          break;
        end
      if (found < 0) begin
        fail($sformatf("output %06h matches no input since the last reset or restart", fft_data));
        check_mode = CHECK_FREE;
        return;
      end
      if (found < model_first + 1)
        fail($sformatf("output made by input %0d after the reset or restart, before the fourth",
                       found - model_first + 2));
      else if (model_strict && found != model_first + 1)
        fail($sformatf("first output after the restart made by input %0d, expected the fourth",
                       found - model_first + 2));
      model_next = found;
    end else if (model_value(model_next) != fft_data) begin
      fail($sformatf("output %0d after the reset or restart is %06h, expected %06h",
                     model_outputs, fft_data, model_value(model_next)));
      check_mode = CHECK_FREE;
      return;
    end
    newest = model_next + 2;
    if (newest >= post_n)
      fail("output ahead of its input");
    else
      record_latency(int'(cycle - post_cyc[newest % POST_SIZE]), 1'b0);
    model_next++;
    model_outputs++;
  endfunction

  // ======================================================================
  // Case data
  // ======================================================================
  logic [31:0] case_pre  [$];
  logic [31:0] case_smp  [$];
  logic [31:0] case_car  [$];
  logic [31:0] case_exp  [$];
  logic [31:0] case_post [$];
  logic [31:0] case_mid  [$];
  logic [31:0] case_meta [8];
  longint      fe_cycle  [];
  real         fe_time   [];
  longint      out_cycle [$];
  string       case_name     = "";
  int          smp_count     = 0;
  int          car_count     = 0;
  int          exp_count     = 0;
  int          smp_ptr       = 0;
  int          car_ptr       = 0;
  int          out_count     = 0;
  longint      t0            = 0;
  longint      last_out_cyc  = -10;

  // meta[4], when set, is the first output made after a change to fft_mode meta[5]
  function automatic logic [2:0] case_mode(input int output_index);
    if (case_meta[4] != 0 && output_index >= int'(case_meta[4])) return case_meta[5][2:0];
    return case_meta[1][2:0];
  endfunction

  function automatic void case_output();
    logic [31:0] flags;
    int          input_index;
    if (out_count >= exp_count) begin
      fail($sformatf("%s: extra output %0d (%06h), %0d expected", case_name, out_count,
                     fft_data, exp_count));
      out_count++;
      return;
    end
    flags       = case_exp[1 + 2 * out_count];
    input_index = int'(case_exp[2 + 2 * out_count]);
    if (fft_data !== flags[23:0] || fft_symbol_start !== flags[24])
      fail($sformatf("%s: output %0d at cycle %0d is %06h start %0d, expected %06h start %0d",
                     case_name, out_count, cycle - t0, fft_data, fft_symbol_start,
                     flags[23:0], flags[24]));
    if (fft_mode !== case_mode(out_count))
      fail($sformatf("%s: fft_mode %0d at output %0d, expected %0d", case_name, fft_mode,
                     out_count, case_mode(out_count)));
    if (input_index >= smp_ptr)
      fail($sformatf("%s: output %0d before its input %0d", case_name, out_count, input_index));
    else begin
      if (flags[25] && last_out_cyc != cycle - 1)
        fail($sformatf("%s: second output %0d of a burst not in the cycle after the first",
                       case_name, out_count));
      record_latency(int'(cycle - fe_cycle[input_index]), flags[25]);
    end
    out_cycle.push_back(cycle);
    last_out_cyc = cycle;
    out_count++;
  endfunction

  // ======================================================================
  // Random traffic
  // ======================================================================
  bit     traffic_samples  = 1'b0;
  bit     traffic_jitter   = 1'b0;
  bit     traffic_carriers = 1'b0;
  longint sample_next      = 0;
  int     q_count          = 0;
  int     car_kmax         = 150;
  int     car_pos          = 0;
  int     car_symbols      = -1;
  int     car_pause        = 40;
  longint car_next         = 0;
  longint car_kmax_cycle   = 0;
  longint order_error_cycle = -1;
  real    order_error_time  = 0.0;

  // Q counts through 2001 values, so inputs near each other never derotate alike
  function automatic logic [23:0] unique_sample();
    int i_part;
    int q_part;
    i_part = rand_range(-1000, 1000);
    q_part = (q_count % 2001) - 1000;
    q_count++;
    return {12'(i_part), 12'(q_part)};
  endfunction

  function automatic void drive_traffic();
    logic [31:0] r;
    if (traffic_samples && cycle >= sample_next) begin
      fe_valid = 1'b1;
      if (!rst_n)
        fe_data = RESET_SAMPLE;
      else begin
        fe_data                       = unique_sample();
        post_val[post_n % POST_SIZE]  = fe_data;
        post_cyc[post_n % POST_SIZE]  = cycle;
        post_n++;
      end
      sample_next = cycle + 9 + (traffic_jitter ? rand_range(0, 3) : 0);
    end

    // index 0 then 3: an order error in the cycle of the second
    if (order_error_cycle >= 0 && cycle >= order_error_cycle - 1) begin
      r         = rand32();
      car_valid = 1'b1;
      car_data  = r[23:0];
      car_index = (cycle == order_error_cycle - 1) ? 15'd0 : 15'd3;
      if (cycle >= order_error_cycle) begin
        order_error_time  = $realtime;
        order_error_cycle = -1;
      end
    end

    // a new carrier symbol starts at index 0 a little after a core reset
    else if (!rst_n) begin
      car_pos  = 0;
      car_next = cycle + 8;
    end else if (traffic_carriers && cycle >= car_next && car_symbols != 0) begin
      r         = rand32();
      car_valid = 1'b1;
      car_index = 15'(car_pos);
      car_data  = r[23:0];
      if (car_pos >= car_kmax) begin
        car_kmax_cycle = cycle;
        car_pos        = 0;
        car_next       = cycle + car_pause;
        if (car_symbols > 0) car_symbols--;
      end else
        car_pos++;
    end
  endfunction

  function automatic void drive_case();
    longint due;
    if (smp_ptr < smp_count) begin
      due = t0 + longint'(case_smp[1 + 2 * smp_ptr]);
      if (due == cycle) begin
        fe_valid          = 1'b1;
        fe_data           = case_smp[2 + 2 * smp_ptr][23:0];
        fe_cycle[smp_ptr] = cycle;
        fe_time[smp_ptr]  = $realtime;
        smp_ptr++;
      end else if (due < cycle) begin
        fail($sformatf("%s: sample %0d due in a past cycle", case_name, smp_ptr));
        smp_ptr = smp_count;
      end
    end
    if (car_ptr < car_count) begin
      due = t0 + longint'(case_car[1 + 3 * car_ptr]);
      if (due == cycle) begin
        car_valid     = 1'b1;
        car_index     = case_car[2 + 3 * car_ptr][14:0];
        car_data      = case_car[3 + 3 * car_ptr][23:0];
        car_last_time = $realtime;
        car_ptr++;
      end else if (due < cycle) begin
        fail($sformatf("%s: carrier %0d due in a past cycle", case_name, car_ptr));
        car_ptr = car_count;
      end
    end
  endfunction

  // ======================================================================
  // Stream checks and drive, in the middle of each clk cycle
  // ======================================================================
  always @(negedge clk) begin : stream
    if (reset_done) begin
      if ($isunknown(fft_valid))
        fail("unknown fft_valid");
      else if (fft_valid && !rst_n)
        fail("fft_valid while rst_n is low");
      else if (fft_valid) begin
        if (outputs_barred)
          fail("fft_valid after the core reset with no input since");
        if ($isunknown({fft_data, fft_symbol_start, fft_mode}))
          fail("unknown fft_data, fft_symbol_start or fft_mode with fft_valid");
        outputs_seen++;
        if (check_mode != CHECK_CASE && expect_mode >= 0 && int'(fft_mode) != expect_mode)
          fail($sformatf("fft_mode %0d with an output, expected %0d", fft_mode, expect_mode));
        case (check_mode)
          CHECK_CASE:  case_output();
          CHECK_MODEL: model_output();
          default:     ;
        endcase
      end
    end

    fe_valid  = 1'b0;
    car_valid = 1'b0;
    case (source)
      SOURCE_CASE:    drive_case();
      SOURCE_TRAFFIC: drive_traffic();
      default:        ;
    endcase
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic samples_on(input bit jitter);
    traffic_jitter  = jitter;
    sample_next     = cycle + 2;
    traffic_samples = 1'b1;
  endtask

  // stops fe_valid and lets the last outputs leave the pipeline
  task automatic samples_off();
    traffic_samples = 1'b0;
    wait_cycles(64);
  endtask

  // ======================================================================
  // Rule monitor: loop updates, pilot phase and span results
  // ======================================================================
  // Four registers are read in turn while a case streams. A value was
  // read in some cycle between the start and the end of its access, so
  // every window below is widened by one access.
  localparam int          WATCH_COUNT  = 4;
  localparam int          WATCH_STATUS = 0;
  localparam int          WATCH_ANGLE  = 1;
  localparam int          WATCH_RATE   = 2;
  localparam int          WATCH_ERROR  = 3;
  localparam logic [11:0] WATCH_ADDR [WATCH_COUNT] = '{
    REG_STATUS, REG_GI_ANGLE, REG_RATE_STEP, REG_SP_ERROR
  };

  // Every counted sample leaves after the state change is seen, so the
  // outputs from there to the span result bound the count from above.
  localparam int SPAN_SLACK     = 0;
  localparam int LOCK_OWN_SPAN  = 64;
  localparam int PILOT_SETTLE   = 40;
  localparam int PILOT_BUDGET   = 26;
  localparam int SPARSE_GAP     = 200;
  localparam int SAMPLE_SLOT    = 9;
  localparam real FULL_LOAD_MIN_NS = 20000.0;
  localparam real IDLE_MIN_NS      = 10000.0;
  localparam real IDLE_AFTER_NS    = 2000.0;

  bit          watch_on          = 1'b0;
  string       expect_mismatch   = "";
  string       expect_gap        = "";
  string       expect_correction = "";
  bit          watching          = 1'b0;
  bit          watch_dump        = 1'b0;
  longint      track_cycle       = -1;
  real         car_last_time     = 0.0;
  real         output_last_time  = 0.0;
  real         transfer_last_time = 0.0;

  longint      write_cycle [$];
  logic [11:0] write_addr  [$];
  logic [31:0] write_data  [$];

  int          poll_reg    [$];
  longint      poll_start  [$];
  longint      poll_done   [$];
  logic [31:0] poll_value  [$];

  always @(negedge clk)
    if (fft_valid === 1'b1) output_last_time = $realtime;

  always @(posedge hclk_strobe)
    if (data_valid && hreadyout) transfer_last_time = $realtime;

  function automatic void watch_clear();
    write_cycle.delete();
    write_addr.delete();
    write_data.delete();
    poll_reg.delete();
    poll_start.delete();
    poll_done.delete();
    poll_value.delete();
    out_cycle.delete();
    track_cycle = -1;
  endfunction

  // sparse: STATUS alone, until track is seen
  task automatic watch_loop(input longint stop_cycle, input bit sparse);
    logic [31:0] data;
    longint      started;
    int          which;
    which = WATCH_STATUS;
    while (watching && cycle < stop_cycle && !(sparse && track_cycle >= 0)) begin
      started = cycle;
      reg_read(WATCH_ADDR[which], data);
      poll_reg.push_back(which);
      poll_start.push_back(started);
      poll_done.push_back(cycle);
      poll_value.push_back(data);
      if (which == WATCH_STATUS && data[2:0] == 3'd4 && track_cycle < 0) track_cycle = cycle;
      if (sparse)
        wait_cycles(SPARSE_GAP);
      else
        which = (which + 1) % WATCH_COUNT;
    end
  endtask

  function automatic int poll_after(input int which, input longint at);
    foreach (poll_reg[i])
      if (poll_reg[i] == which && poll_start[i] >= at) return i;
    return -1;
  endfunction

  function automatic int poll_before(input int which, input longint at);
    int found;
    found = -1;
    foreach (poll_reg[i])
      if (poll_reg[i] == which && poll_done[i] <= at) found = i;
    return found;
  endfunction

  // -1 when a state change may lie close to the cycle
  function automatic int state_at(input longint at);
    int a, b;
    a = poll_before(WATCH_STATUS, at);
    b = poll_after(WATCH_STATUS, at);
    if (a < 0 || b < 0 || poll_value[a][2:0] != poll_value[b][2:0]) return -1;
    return int'(poll_value[a][2:0]);
  endfunction

  function automatic logic [31:0] config_at(input logic [11:0] addr, input longint at);
    logic [31:0] value;
    value = reset_value(addr);
    foreach (write_addr[i])
      if (write_addr[i] == addr && write_cycle[i] <= at) value = write_data[i];
    return value;
  endfunction

  function automatic int outputs_between(input longint low, input longint high);
    int count;
    count = 0;
    foreach (out_cycle[i])
      if (out_cycle[i] > low && out_cycle[i] <= high) count++;
    return count;
  endfunction

  function automatic int samples_between(input longint low, input longint high);
    int count;
    count = 0;
    for (int i = 0; i < smp_ptr; i++)
      if (fe_cycle[i] >= low && fe_cycle[i] <= high) count++;
    return count;
  endfunction

  // a register that changes between two cycles, as read by the monitor
  function automatic bit changed_between(input int which, input longint low, input longint high,
                                         output logic [31:0] first, output logic [31:0] last);
    int a, b;
    bit moved;
    a = poll_after(which, low);
    b = poll_after(which, high);
    if (a < 0 || b < 0) return 1'b0;
    first = poll_value[a];
    last  = poll_value[b];
    moved = 1'b0;
    for (int i = a; i <= b; i++)
      if (poll_reg[i] == which && poll_value[i] != first) moved = 1'b1;
    return moved;
  endfunction

  // R18: after the step change at fractional lock (state 1 to 2) and at
  // the integer result (2 to 3) the next span result, seen as a change
  // of GI_ANGLE, comes at least N + G corrected samples later.
  task automatic check_corrections(output int corrections, output int measured, output int closest);
    int     previous;
    int     from_state;
    int     to_state;
    int     base;
    int     span;
    int     count;
    longint low;
    longint high;
    longint after;
    longint bound;
    logic [31:0] mode;
    corrections = 0;
    measured    = 0;
    closest     = 1 << 30;
    previous    = -1;
    foreach (poll_reg[i]) begin
      if (poll_reg[i] != WATCH_STATUS) continue;
      if (previous >= 0) begin
        from_state = int'(poll_value[previous][2:0]);
        to_state   = int'(poll_value[i][2:0]);
        if ((from_state == 1 && to_state == 2) || (from_state == 2 && to_state == 3)) begin
          corrections++;
          low   = poll_start[previous];
          high  = poll_done[i];
          after = (to_state == 2) ? high + LOCK_OWN_SPAN : high;
          mode  = config_at(REG_MODE, high);
          span  = (1024 << mode[2:0]) + int'(config_at(REG_GUARD, high) & 32'h3FFF);
          // a restart or a command ends the search, because restart clears GI_ANGLE
          bound = longint'(1) << 40;
          foreach (write_addr[w])
            if (write_cycle[w] > high && write_cycle[w] < bound &&
                (write_addr[w] == REG_CMD || write_addr[w] == REG_MODE ||
                 write_addr[w] == REG_GUARD || write_addr[w] == REG_CTRL))
              bound = write_cycle[w];
          base  = poll_after(WATCH_ANGLE, after);
          if (base >= 0)
            for (int j = base + 1; j < poll_reg.size() && poll_done[j] < bound; j++)
              if (poll_reg[j] == WATCH_ANGLE && poll_value[j] != poll_value[base]) begin
                count = outputs_between(low, poll_done[j]);
                measured++;
                $display("rules %s: %s correction near cycle %0d, next span result %0d corrected samples later, N + G %0d",
                         case_name, (to_state == 2) ? "lock" : "integer", low - t0, count, span);
                if (count < closest) closest = count;
                if (count < span - SPAN_SLACK)
                  fail($sformatf("%s: span result %0d corrected samples after the %s correction near cycle %0d, N + G is %0d",
                                 case_name, count, (to_state == 2) ? "lock" : "integer",
                                 low - t0, span));
                break;
              end
        end
      end
      previous = i;
    end
  endtask

  // R16 and R17 on each symbol of carriers that the case drives
  task automatic check_symbols(output int track_symbols, output int mismatches,
                               output int checked, output int gap_pilots, output int gap_followed,
                               output int gap_results);
    int          kmax;
    int          dx;
    int          dy;
    int          index;
    int          expected_index;
    bit          open;
    bit          intact;
    bit          tracker;
    bit          frozen;
    int          expected_next;
    int          expected;
    int          misses;
    int          state;
    int          after;
    int          detected;
    int          pilot_phase;
    int          last_pilot;
    int          ci;
    int          cq;
    longint      start_cycle;
    longint      at;
    longint      pilot_cycle;
    longint      phase_sums [16];
    longint      seen [];
    logic [31:0] pilot_word;
    logic [31:0] word;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] value;

    track_symbols = 0;
    mismatches    = 0;
    checked       = 0;
    gap_pilots    = 0;
    gap_followed  = 0;
    gap_results   = 0;
    open          = 1'b0;
    intact        = 1'b0;
    tracker       = 1'b0;
    expected_next = 0;
    misses        = 0;
    state         = -1;
    start_cycle   = 0;
    expected_index = 0;
    kmax          = 0;
    dx            = 1;
    dy            = 1;
    last_pilot    = -1;
    pilot_phase   = -1;
    for (int i = 0; i < car_count; i++) begin
      index = int'(case_car[2 + 3 * i][14:0]);
      at    = t0 + longint'(case_car[1 + 3 * i]);
      word  = case_car[3 + 3 * i];

      // index 0 starts a symbol, in the state of that cycle
      if (index == 0) begin
        value         = config_at(REG_KMAX, at);
        kmax          = int'(value[14:0]);
        pilot_word    = config_at(REG_PILOT, at);
        dx            = (pilot_word[4:0] == 0) ? 1 : int'(pilot_word[4:0]);
        dy            = (pilot_word[12:8] == 0) ? 1 : int'(pilot_word[12:8]);
        frozen        = config_at(REG_CTRL, at) & 32'h2 ? 1'b1 : 1'b0;
        open          = 1'b1;
        intact        = 1'b1;
        expected_index = 0;
        start_cycle   = at;
        seen          = new[kmax + 1];
        foreach (phase_sums[b]) phase_sums[b] = 0;
        state = state_at(at);
        last_pilot = -1;
        if (state == 4 && tracker) begin
          expected      = expected_next;
          expected_next = (expected + 1) % dy;
          track_symbols++;
          for (int k = 0; k <= kmax; k++)
            if (k % (dx * dy) == dx * expected) last_pilot = k;
        end else if (state != 4)
          tracker = 1'b0;
        pilot_phase = -1;
      end
      if (!open || !intact) continue;
      if (index != expected_index || index > kmax) begin
        intact = 1'b0;
        continue;
      end
      expected_index++;
      seen[index] = at;
      ci = int'(signed'(word[23:12]));
      cq = int'(signed'(word[11:0]));
      if (index % dx == 0)
        phase_sums[(index / dx) % dy] += longint'((ci < 0 ? -ci : ci) + (cq < 0 ? -cq : cq));

      // the phase check of a timing error uses the sums up to the last pilot
      if (index == last_pilot) begin
        pilot_phase = 0;
        for (int b = 1; b < dy; b++)
          if (phase_sums[b] > phase_sums[pilot_phase]) pilot_phase = b;
      end
      if (index != kmax) continue;

      // KMAX of an intact symbol: detected phase, lowest bin on a tie
      open     = 1'b0;
      detected = 0;
      for (int b = 1; b < dy; b++)
        if (phase_sums[b] > phase_sums[detected]) detected = b;
      after = poll_after(WATCH_STATUS, at + PILOT_SETTLE);
      if (state == 3 && after >= 0 && poll_value[after][2:0] == 3'd4) begin
        tracker       = 1'b1;
        expected_next = (detected + 1) % dy;
        misses        = 0;
      end else if (state == 4 && tracker) begin
        pilot_cycle = (last_pilot >= 0) ? seen[last_pilot] : at;
        if (detected != expected) begin
          misses++;
          if (misses == 2) begin
            expected_next = (detected + 1) % dy;
            misses        = 0;
          end
        end else
          misses = 0;
        if (pilot_phase >= 0 && pilot_phase != expected) begin
          mismatches++;
          if (!frozen && poll_after(WATCH_RATE, at + PILOT_SETTLE) >= 0) begin
            checked++;
            if (changed_between(WATCH_RATE, start_cycle, at + PILOT_SETTLE, first, last))
              fail($sformatf("%s: RATE_STEP %08h to %08h in the symbol at cycle %0d, detected phase %0d, expected %0d",
                             case_name, first, last, start_cycle - t0, pilot_phase, expected));
            if (changed_between(WATCH_ERROR, start_cycle, at + PILOT_SETTLE, first, last))
              fail($sformatf("%s: SP_ERROR %04h to %04h in the symbol at cycle %0d, detected phase %0d, expected %0d",
                             case_name, first[15:0], last[15:0], start_cycle - t0, pilot_phase, expected));
          end
        end else if (pilot_phase >= 0) begin
          // R16: the update of this pilot lands while fe_valid is low
          if (samples_between(pilot_cycle - 5, pilot_cycle + PILOT_BUDGET) == 0) begin
            gap_pilots++;
            if (samples_between(pilot_cycle + PILOT_BUDGET, t0 + (longint'(1) << 40)) > 0)
              gap_followed++;
          end
        end
      end
    end

    // R16: an integer result while fe_valid is low
    foreach (poll_reg[i])
      if (i > 0 && poll_reg[i] == WATCH_STATUS) begin
        for (int j = i - 1; j >= 0; j--)
          if (poll_reg[j] == WATCH_STATUS) begin
            if (poll_value[j][2:0] == 3'd2 && poll_value[i][2:0] == 3'd3 &&
                samples_between(poll_start[j] - 20, poll_done[i] + PILOT_BUDGET) == 0)
              gap_results++;
            break;
          end
      end
  endtask

  function automatic bit listed(input string names, input string name);
    string items [$];
    split_list(names, items);
    foreach (items[i])
      if (items[i] == name) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_rules();
    int track_symbols;
    int mismatches;
    int checked;
    int gap_pilots;
    int gap_followed;
    int gap_results;
    int corrections;
    int measured;
    int closest;
    if (watch_dump)
      foreach (poll_reg[i])
        $display("poll %0d to %0d %s %08h", poll_start[i] - t0, poll_done[i] - t0,
                 reg_name(WATCH_ADDR[poll_reg[i]]), poll_value[i]);
    check_symbols(track_symbols, mismatches, checked, gap_pilots, gap_followed, gap_results);
    check_corrections(corrections, measured, closest);
    $display("rules %s: %0d polls, %0d track symbols, %0d phase mismatches (%0d checked), %0d last pilots (%0d with inputs after) and %0d integer results with fe_valid low, %0d corrections (%0d followed by a span result, closest %0d samples)",
             case_name, poll_reg.size(), track_symbols, mismatches, checked, gap_pilots,
             gap_followed, gap_results, corrections, measured, (measured > 0) ? closest : 0);
    if (listed(expect_mismatch, case_name) && checked == 0)
      fail($sformatf("%s: no phase mismatch in track was checked", case_name));
    if (listed(expect_gap, case_name) && gap_pilots + gap_results == 0)
      fail($sformatf("%s: no loop update while fe_valid is low", case_name));
    if (listed(expect_correction, case_name) && measured == 0)
      fail($sformatf("%s: no span result after a correction was measured", case_name));
  endtask

  // Power windows of the workload: full load in track, then idle
  task automatic report_windows(input real idle_end_ns);
    int  first;
    int  last;
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real last_input_ns;
    if (track_cycle < 0) begin
      fail("workload: track not seen, so no full-load window");
      return;
    end
    first = 0;
    while (first < smp_count && fe_cycle[first] <= track_cycle) first++;
    last = first;
    while (last + 1 < smp_count && fe_cycle[last + 1] - fe_cycle[last] == SAMPLE_SLOT) last++;
    if (first >= smp_count) begin
      fail("workload: no input after track was seen");
      return;
    end
    full_start_ns = fe_time[first];
    full_end_ns   = fe_time[last];
    last_input_ns = (car_last_time > fe_time[smp_count - 1]) ? car_last_time : fe_time[smp_count - 1];
    idle_start_ns = last_input_ns + IDLE_AFTER_NS;
    if (full_end_ns - full_start_ns < FULL_LOAD_MIN_NS)
      fail($sformatf("workload: full-load window of %0.1f ns, at least %0.1f needed",
                     full_end_ns - full_start_ns, FULL_LOAD_MIN_NS));
    if (idle_end_ns - idle_start_ns < IDLE_MIN_NS)
      fail($sformatf("workload: idle window of %0.1f ns, at least %0.1f needed",
                     idle_end_ns - idle_start_ns, IDLE_MIN_NS));
    if (output_last_time >= idle_start_ns)
      fail("workload: fft_valid inside the idle window");
    if (transfer_last_time >= idle_start_ns)
      fail("workload: AHB transfer inside the idle window");
    $display("FIGURE full_load_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_load_end_ns %0.1f", full_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  endtask

  // ======================================================================
  // Case replay
  // ======================================================================
  function automatic bit load_words(input string path, input int record_words,
                                    ref logic [31:0] words[$]);
    int          fd;
    logic [31:0] w;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fscanf(fd, "%h", w) == 1) words.push_back(w);
    $fclose(fd);
    if (words.size() == 0 ||
        (record_words > 0 && longint'(words.size()) != 1 + longint'(words[0]) * record_words)) begin
      fail($sformatf("%s holds %0d words, not a count and records of %0d words", path,
                     words.size(), record_words));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string       base;
    logic [31:0] meta [$];
    bit          ok;
    longint      previous;
    int          fd;
    base = {case_dir, "/", name, "/"};
    ok   = load_words({base, "ahb_pre.memh"}, 4, case_pre);
    ok   = ok && load_words({base, "samples.memh"}, 2, case_smp);
    ok   = ok && load_words({base, "carriers.memh"}, 3, case_car);
    ok   = ok && load_words({base, "expected.memh"}, 2, case_exp);
    ok   = ok && load_words({base, "ahb_post.memh"}, 4, case_post);
    case_mid.delete();
    case_mid.push_back(32'h0);
    fd = $fopen({base, "ahb_mid.memh"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      ok = ok && load_words({base, "ahb_mid.memh"}, 5, case_mid);
    end
    // meta is either eight records of one word or one record of eight
    if (ok) begin
      ok = load_words({base, "meta.memh"}, 0, meta);
      if (ok && meta.size() == 9 && (meta[0] == 8 || meta[0] == 1))
        for (int i = 0; i < 8; i++) case_meta[i] = meta[1 + i];
      else if (ok) begin
        fail($sformatf("%smeta.memh is not a count and eight words", base));
        ok = 1'b0;
      end
    end
    if (!ok) return 1'b0;

    smp_count = int'(case_smp[0]);
    car_count = int'(case_car[0]);
    exp_count = int'(case_exp[0]);

    // the interface allows one sample in nine cycles and one carrier a cycle
    previous = -9;
    for (int i = 0; i < smp_count; i++) begin
      if (longint'(case_smp[1 + 2 * i]) < previous + 9) begin
        fail($sformatf("%s: sample %0d is less than nine cycles after the previous", name, i));
        return 1'b0;
      end
      previous = longint'(case_smp[1 + 2 * i]);
    end
    previous = -1;
    for (int i = 0; i < car_count; i++) begin
      if (longint'(case_car[1 + 3 * i]) <= previous) begin
        fail($sformatf("%s: carrier %0d is not after the previous", name, i));
        return 1'b0;
      end
      previous = longint'(case_car[1 + 3 * i]);
    end
    return 1'b1;
  endfunction

  task automatic run_op(input logic [31:0] op, input logic [31:0] addr, input logic [31:0] data,
                        input logic [31:0] mask, input string which, input int index);
    ahb_rsp_t rsp;
    string    what;
    what = $sformatf("%s %s op %0d", case_name, which, index);
    if (addr > 32'hFFF && op != 3) begin
      fail($sformatf("%s: address %08h out of range", what, addr));
      return;
    end
    case (op)
      1: begin
        ahb_access(make_req(1'b1, addr[11:0], data), rsp);
        if (rsp.error || rsp.aborted)
          fail($sformatf("%s: write to %s ended with ERROR", what, reg_name(addr[11:0])));
        else begin
          mirror_write(addr[11:0], data);
          write_cycle.push_back(cycle);
          write_addr.push_back(addr[11:0]);
          write_data.push_back(data);
        end
      end
      2: begin
        ahb_access(make_req(1'b0, addr[11:0], 32'h0), rsp);
        if (rsp.error || rsp.aborted)
          fail($sformatf("%s: read of %s ended with ERROR", what, reg_name(addr[11:0])));
        else if ((rsp.rdata & mask) != (data & mask))
          fail($sformatf("%s: %s reads %08h, expected %08h under mask %08h", what,
                         reg_name(addr[11:0]), rsp.rdata, data, mask));
      end
      3: wait_cycles(int'(data));
      default: fail($sformatf("%s: unknown op %0d", what, op));
    endcase
  endtask

  task automatic run_ops(ref logic [31:0] ops[$], input string which);
    for (int i = 0; i < int'(ops[0]); i++)
      run_op(ops[1 + 4 * i], ops[2 + 4 * i], ops[3 + 4 * i], ops[4 + 4 * i], which, i);
  endtask

  // each mid-stream op starts at its stream cycle, after the one before it
  task automatic run_mid_ops();
    for (int i = 0; i < int'(case_mid[0]); i++) begin
      wait (cycle >= t0 + longint'(case_mid[1 + 5 * i]));
      run_op(case_mid[2 + 5 * i], case_mid[3 + 5 * i], case_mid[4 + 5 * i], case_mid[5 + 5 * i],
             "ahb_mid", i);
    end
  endtask

  task automatic run_case(input string name);
    longint last_event;
    longint end_cycle;
    longint first_cycle;
    real    measured;
    real    stated;
    int     min_gap;

    stage = {"case ", name};
    allow_ns(2.0e6);
    if (!load_case(name)) return;
    case_name = name;

    source     = SOURCE_IDLE;
    check_mode = CHECK_CASE;
    fe_cycle   = new[smp_count];
    fe_time    = new[smp_count];
    smp_ptr    = 0;
    car_ptr    = 0;
    out_count  = 0;
    reset_all();
    watch_clear();
    allow_ns(2.0e6 + 400.0 * real'(case_pre[0] + case_post[0]) * HCLK_PERIOD_NS);
    run_ops(case_pre, "ahb_pre");

    // ahb_post runs at the end cycle, and never before the last event plus 400
    last_event = 0;
    if (smp_count > 0) last_event = longint'(case_smp[2 * smp_count - 1]);
    if (car_count > 0 && longint'(case_car[3 * car_count - 2]) > last_event)
      last_event = longint'(case_car[3 * car_count - 2]);
    if (case_mid[0] > 0 && longint'(case_mid[5 * case_mid[0] - 4]) > last_event)
      last_event = longint'(case_mid[5 * case_mid[0] - 4]);
    end_cycle = last_event + 400;
    if (longint'(case_meta[0]) > end_cycle) end_cycle = longint'(case_meta[0]);

    // input rate, stated and measured
    if (case_meta[3] != 0 && smp_count > 1) begin
      first_cycle = longint'(case_smp[1]);
      min_gap     = 1 << 30;
      for (int i = 1; i < smp_count; i++)
        if (int'(case_smp[1 + 2 * i] - case_smp[2 * i - 1]) < min_gap)
          min_gap = int'(case_smp[1 + 2 * i] - case_smp[2 * i - 1]);
      measured = real'(longint'(case_smp[2 * smp_count - 1]) - first_cycle) / real'(smp_count - 1);
      stated   = real'(case_meta[3]) / 100.0;
      if (stated < real'(min_gap) - 0.001 || stated > measured + 0.01)
        fail($sformatf("%s: meta gives %0.2f cycles a sample, the stream %0.3f (closest %0d)",
                       name, stated, measured, min_gap));
      if (cps_figure == 0.0) cps_figure = measured;
    end
    @(posedge clk);
    t0     = cycle + 17;
    source = SOURCE_CASE;
    allow_ns(real'(end_cycle + 2000) * period_ns * 1.5 + 1.0e6);
    watching = watch_on || name == "workload";
    fork
      run_mid_ops();
      wait (cycle >= t0 + end_cycle);
      if (watching) watch_loop(t0 + end_cycle - 100, name == "workload");
      if (name == "workload") begin
        wait ((smp_ptr == smp_count && car_ptr == car_count) || cycle >= t0 + end_cycle);
        bus_quiet = 1'b1;
      end
    join
    watching = 1'b0;
    if (name == "workload") report_windows($realtime);
    bus_quiet = 1'b0;
    source = SOURCE_IDLE;

    if (smp_ptr != smp_count || car_ptr != car_count)
      fail($sformatf("%s: only %0d of %0d samples and %0d of %0d carriers driven", name,
                     smp_ptr, smp_count, car_ptr, car_count));
    if (out_count != exp_count)
      fail($sformatf("%s: %0d outputs, expected %0d", name, out_count, exp_count));
    if (fft_mode !== case_mode(exp_count))
      fail($sformatf("%s: fft_mode %0d at the end, expected %0d", name, fft_mode,
                     case_mode(exp_count)));
    check_mode = CHECK_FREE;
    if (watch_on) check_rules();
    run_ops(case_post, "ahb_post");

    // the bracket holds only when every output matched
    if (error_count == 0 && case_meta[2] > pilot_figure) pilot_figure = int'(case_meta[2]);
    $display("case %s: %0d samples, %0d carriers, %0d outputs, latency %0d", name, smp_count,
             car_count, out_count, latency_max);
  endtask

  // ======================================================================
  // AHB test: register map, pipelining, ERROR responses
  // ======================================================================
  typedef enum int {EXPECT_OKAY, EXPECT_DATA, EXPECT_ERROR, EXPECT_ANY, EXPECT_UNSELECTED} expect_t;

  task automatic test_ahb();
    logic [31:0] shadow [0:1023];
    ahb_req_t    reqs   [$];
    expect_t     kinds  [$];
    logic [31:0] values [$];
    ahb_rsp_t    rsp;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] r;
    int          pick;
    int          errors_before;

    stage = "ahb reset values";
    allow_ns(1.0e6);
    reset_all();
    check_reset_values();

    stage = "ahb register write and read";
    foreach (RW_ADDR[i]) begin
      reg_write(RW_ADDR[i], random_value(RW_ADDR[i], 1'b0));
      reg_check(RW_ADDR[i]);
    end
    for (int j = 0; j < 64; j++) reg_write(REG_CP_TABLE + 12'(4 * j), rand32());
    check_mirror(1'b1);

    // pipelined transfers, expectations worked out in issue order
    stage = "ahb pipelined transfers";
    allow_ns(2.0e6);
    for (int w = 0; w < 1024; w++) shadow[w] = mirror[w];
    for (int n = 0; n < 400; n++) begin
      r    = rand32();
      pick = rand_range(0, 99);
      if (rand_bit()) addr = RW_ADDR[rand_range(0, 9)];
      else            addr = REG_CP_TABLE + 12'(4 * rand_range(0, 63));
      if (pick < 35) begin
        value = (addr == REG_CTRL) ? (r & 32'h2) : random_value(addr, 1'b0);
        reqs.push_back(make_req(1'b1, addr, value, 3'd2, 0, 1'b1));
        kinds.push_back(EXPECT_OKAY);
        values.push_back(32'h0);
        shadow[addr[11:2]] = value & field_mask(addr);
      end else if (pick < 70) begin
        case (rand_range(0, 3))
          0:       addr = REG_ID;
          1:       addr = REG_CMD;
          default: ;
        endcase
        reqs.push_back(make_req(1'b0, addr, r, 3'd2, 0, 1'b1));
        kinds.push_back(EXPECT_DATA);
        values.push_back(addr == REG_ID ? REG_RESET[0] : (addr == REG_CMD ? 32'h0 : shadow[addr[11:2]]));
      end else if (pick < 78) begin
        reqs.push_back(make_req(r[0], addr, r, (r[3:1] == 3'd2) ? 3'd0 : r[3:1], 0, 1'b1));
        kinds.push_back(EXPECT_ERROR);
        values.push_back(32'h0);
      end else if (pick < 86) begin
        reqs.push_back(make_req(r[0], addr | 12'(rand_range(1, 3)), r, 3'd2, 0, 1'b1));
        kinds.push_back(EXPECT_ERROR);
        values.push_back(32'h0);
      end else if (pick < 92) begin
        reqs.push_back(make_req(r[0], addr, r, 3'd2, 0, 1'b0));
        kinds.push_back(EXPECT_UNSELECTED);
        values.push_back(32'h0);
      end else if (pick < 96) begin
        case (rand_range(0, 2))
          0:       addr = REG_ID;
          1:       addr = REG_RATE_STEP;
          default: addr = REG_NCO_STEP;
        endcase
        reqs.push_back(make_req(1'b1, addr, r, 3'd2, 0, 1'b1));
        kinds.push_back(EXPECT_ANY);
        values.push_back(32'h0);
      end else begin
        case (rand_range(0, 2))
          0:       addr = 12'h02C;
          1:       addr = 12'h050 + 12'(4 * rand_range(0, 43));
          default: addr = 12'h200 + 12'(4 * rand_range(0, 895));
        endcase
        reqs.push_back(make_req(r[0], addr, r, 3'd2, 0, 1'b1));
        kinds.push_back(EXPECT_ANY);
        values.push_back(32'h0);
      end
      if (rand_range(0, 1) == 1) reqs[n].gap = 8'(rand_range(1, 4));
    end
    errors_before = ahb_error_responses;
    foreach (reqs[n]) ahb_req_q.push_back(reqs[n]);
    foreach (reqs[n]) begin
      ahb_wait(rsp);
      addr = reqs[n].addr;
      case (kinds[n])
        EXPECT_OKAY:
          if (rsp.error) fail($sformatf("transfer %0d: write to %s ended with ERROR", n, reg_name(addr)));
        EXPECT_DATA:
          if (rsp.error)
            fail($sformatf("transfer %0d: read of %s ended with ERROR", n, reg_name(addr)));
          else if ((rsp.rdata & field_mask(addr)) != (values[n] & field_mask(addr)))
            fail($sformatf("transfer %0d: %s reads %08h, expected %08h", n, reg_name(addr),
                           rsp.rdata & field_mask(addr), values[n] & field_mask(addr)));
        EXPECT_ERROR:
          if (!rsp.error)
            fail($sformatf("transfer %0d: %s of %s with hsize %0d ended OKAY, expected ERROR", n,
                           reqs[n].write ? "write" : "read", reg_name(addr), reqs[n].size));
        EXPECT_UNSELECTED:
          if (rsp.selected) fail($sformatf("transfer %0d: unselected transfer answered", n));
        default: ;
      endcase
    end
    if (ahb_error_responses == errors_before)
      fail("no ERROR response counted by the monitor");
    for (int w = 0; w < 1024; w++) mirror[w] = shadow[w];
    for (int j = 0; j < 64; j++) mirror_known[(REG_CP_TABLE >> 2) + j] = 1'b1;
    check_mirror(1'b1);
    reg_check(REG_ID);
    reg_read(REG_RATE_STEP, value);
    if (value != REG_RESET[14]) fail($sformatf("RATE_STEP reads %08h after a write", value));

    // R5: during a core reset every access ends with the two-cycle ERROR
    stage = "ahb accesses during core reset";
    allow_ns(1.0e6);
    errors_before = ahb_error_responses;
    rst_n = 1'b0;
    mirror_core_reset();
    repeat (4) @(posedge hclk);
    for (int n = 0; n < 12; n++) begin
      addr = RW_ADDR[rand_range(0, 9)];
      ahb_req_q.push_back(make_req(rand_bit(), addr, random_value(addr, 1'b0), 3'd2,
                                   (n % 3 == 0) ? 0 : rand_range(0, 2), 1'b1));
    end
    for (int n = 0; n < 12; n++) begin
      ahb_wait(rsp);
      if (!rsp.error) fail($sformatf("access %0d during core reset ended OKAY", n));
    end
    rst_n = 1'b1;
    model_start(1'b0);
    if (ahb_error_responses - errors_before != 12)
      fail($sformatf("monitor counted %0d ERROR responses during the core reset, expected 12",
                     ahb_error_responses - errors_before));
    wait_core_ready();
    check_reset_values();
    check_mirror(1'b0);

    $display("ahb: %0d transfers, %0d wait cycles (at most %0d in one transfer), %0d ERROR responses",
             ahb_transfers, ahb_wait_cycles, ahb_max_waits, ahb_error_responses);
  endtask

  // ======================================================================
  // Reset tests
  // ======================================================================
  typedef enum int {KIND_CORE = 1, KIND_FABRIC = 2, KIND_BOTH = 3} reset_kind_t;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      KIND_CORE:   return "rst_n";
      KIND_FABRIC: return "hresetn";
      default:     return "rst_n and hresetn";
    endcase
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  localparam logic [11:0] TARGET_ADDR [9] = '{
    REG_KMAX, REG_PILOT, REG_GAINS, REG_ACQ, REG_QUANT, REG_CP_COUNT, REG_IRQ_EN, REG_MODE, REG_GUARD
  };

  // random register contents and traffic, checks off until the next core reset
  task automatic random_start();
    logic [11:0] addr;
    check_mode = CHECK_FREE;
    expect_mode = -1;
    reg_write(REG_CTRL, random_value(REG_CTRL, 1'b1));
    for (int n = 0; n < 4; n++) begin
      addr = TARGET_ADDR[rand_range(0, 8)];
      reg_write(addr, random_value(addr, 1'b0));
    end
    wait_cycles(rand_range(50, 400));
  endtask

  // every RW register, allowing the stated alternatives for two of them
  task automatic check_after_reset(input logic [11:0] x, input logic [31:0] x_a,
                                   input logic [31:0] x_b, input logic [11:0] y,
                                   input logic [31:0] y_value, input string what);
    logic [31:0] data;
    logic [31:0] mask;
    foreach (RW_ADDR[i]) begin
      reg_read(RW_ADDR[i], data);
      mask = field_mask(RW_ADDR[i]);
      data = data & mask;
      if (RW_ADDR[i] == x) begin
        if (data != (x_a & mask) && data != (x_b & mask))
          fail($sformatf("%s: %s reads %08h, expected %08h or %08h", what, reg_name(x), data,
                         x_a & mask, x_b & mask));
        mirror_write(x, data);
      end else if (RW_ADDR[i] == y) begin
        if (data != (y_value & mask))
          fail($sformatf("%s: %s reads %08h, expected %08h", what, reg_name(y), data,
                         y_value & mask));
        mirror_write(y, data);
      end else if (data != mirror[RW_ADDR[i][11:2]])
        fail($sformatf("%s: %s reads %08h, expected %08h", what, reg_name(RW_ADDR[i]), data,
                       mirror[RW_ADDR[i][11:2]]));
    end
  endtask

  // A read or write of x, a reset asserted in hclk cycle k of it (k = 0 is
  // the address phase), and an access of y in the first cycle after.
  int post_errors = 0;

  task automatic reset_in_access(input bit write, input reset_kind_t kind, input int k,
                                 output int length, input real after_clk_ns = -1.0);
    ahb_req_t    r;
    ahb_req_t    post;
    ahb_rsp_t    rsp;
    ahb_rsp_t    post_rsp;
    logic [11:0] x, y;
    logic [31:0] x_old, x_new, y_value, y_expect, x_a, x_b, mask_x, mask_y, data;
    bit          core, fabric, post_write;
    string       what;

    core   = kind != KIND_FABRIC;
    fabric = kind != KIND_CORE;
    random_start();

    x = TARGET_ADDR[rand_range(0, 8)];
    do y = TARGET_ADDR[rand_range(0, 6)]; while (y == x);
    mask_x = field_mask(x);
    mask_y = field_mask(y);
    x_old  = fresh_value(x, mirror[x[11:2]], reset_value(x));
    reg_write(x, x_old);
    x_new      = fresh_value(x, x_old, reset_value(x));
    y_value    = fresh_value(y, mirror[y[11:2]], reset_value(y));
    post_write = rand_bit();
    what       = $sformatf("%s in cycle %0d of a %s of %s", kind_name(kind), k,
                           access_name(write), reg_name(x));

    // a handshake left from the write above would hold the request back
    if (after_clk_ns >= 0.0) repeat (12) @(posedge hclk);
    r = make_req(write, x, x_new);
    ahb_req_q.push_back(r);
    while (presented_tag != int'(r.tag)) @(posedge hclk_strobe);
    if (k == 0) #0.2;
    else begin
      repeat (k) @(posedge hclk);
      if (after_clk_ns >= 0.0) begin
        @(posedge clk);
        #(after_clk_ns);
      end else
        #(0.5 + real'(rand_range(0, 180)) / 10.0);
    end
    if (core) expect_mode = -1;
    pulse_resets(core, fabric, core_reset_ns, RESET_MIN_NS);
    post = make_req(post_write, y, y_value);
    ahb_req_q.push_back(post);

    ahb_wait(rsp);
    ahb_wait(post_rsp);
    length = int'(rsp.waits) + 1;

    // the access under reset
    x_a = x_old;
    x_b = x_old;
    case (kind)
      KIND_CORE: begin
        if (rsp.aborted)
          fail({what, ": aborted without a fabric reset"});
        else if (!write && !rsp.error && (rsp.rdata & mask_x) != (x_old & mask_x))
          fail($sformatf("%s: read ended OKAY with %08h, neither ERROR nor the old %08h", what,
                         rsp.rdata & mask_x, x_old & mask_x));
        x_a = reset_value(x);
        x_b = reset_value(x);
      end
      KIND_FABRIC: begin
        if (!rsp.aborted && rsp.error)
          fail({what, ": ended with ERROR before the fabric reset"});
        else if (!rsp.aborted && !write && (rsp.rdata & mask_x) != (x_old & mask_x))
          fail($sformatf("%s: read %08h, expected %08h", what, rsp.rdata & mask_x, x_old & mask_x));
        if (write) begin
          x_b = x_new;
          if (!rsp.aborted) x_a = x_new;
        end
      end
      default: begin
        if (!rsp.aborted && rsp.error)
          fail({what, ": ended with ERROR before the resets"});
        else if (!rsp.aborted && !write && (rsp.rdata & mask_x) != (x_old & mask_x))
          fail($sformatf("%s: read %08h, expected %08h", what, rsp.rdata & mask_x, x_old & mask_x));
        x_a = reset_value(x);
        x_b = reset_value(x);
      end
    endcase

    // the access in the first cycle after the reset
    y_expect = mirror[y[11:2]];
    if (post_rsp.error) post_errors++;
    if (post_rsp.aborted)
      fail({what, ": access after the reset aborted"});
    else if (!post_rsp.error && post_write)
      y_expect = y_value;
    else if (!post_rsp.error && (post_rsp.rdata & mask_y) != (mirror[y[11:2]] & mask_y))
      fail($sformatf("%s: %s reads %08h after the reset, expected %08h", what, reg_name(y),
                     post_rsp.rdata & mask_y, mirror[y[11:2]] & mask_y));

    wait_core_ready();
    if (core) begin
      reg_read(REG_STATUS, data);
      if ((data & REG_MASK[11]) != 0)
        fail($sformatf("%s: STATUS reads %08h after the core reset", what, data & REG_MASK[11]));
      reg_read(REG_NCO_STEP, data);
      if (data != 0) fail($sformatf("%s: NCO_STEP reads %08h after the core reset", what, data));
      reg_read(REG_RATE_STEP, data);
      if (data != REG_RESET[14])
        fail($sformatf("%s: RATE_STEP reads %08h after the core reset", what, data));
    end
    check_after_reset(x, x_a, x_b, y, y_expect, what);
  endtask

  // The input is stopped and clk is held low hold_at cycles after the last
  // fe_valid, while that sample sits in the Farrow output register or one
  // of the two transfer stages to the east edge (cycles 12 to 14 of the
  // 15-cycle sample latency). rst_n is pulsed with test_mode set, so the
  // core leaves reset in the first clk edge and any valid bit that the
  // reset missed shows up as an output.
  task automatic held_clock_reset(input int hold_at);
    longint fed;

    stage = $sformatf("rst_n with clk held %0d cycles after an input", hold_at);
    allow_ns(2.0e6);
    wait_cycles(rand_range(20, 60));
    @(negedge clk);
    #1.0;
    fed             = post_cyc[(post_n - 1) % POST_SIZE];
    traffic_samples = 1'b0;
    while (cycle < fed + hold_at) @(negedge clk);
    clk_held = 1'b1;
    #(period_ns);
    fe_valid  = 1'b0;
    car_valid = 1'b0;

    test_mode = 1'b1;
    rst_n     = 1'b0;
    mirror_core_reset();
    #(core_reset_ns);
    rst_n = 1'b1;
    model_start(1'b0);
    expect_mode = 1;

    // no falling clk edge saw the reset, so the carrier symbol restarts here
    car_pos  = 0;
    car_next = cycle + 8;
    #(period_ns);
    outputs_barred = 1'b1;
    clk_held       = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(40);
    outputs_barred = 1'b0;
    wait_core_ready();
    check_reset_values();

    // outputs come back with the next inputs
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(50);
    model_resync();
    samples_on(1'b1);
    wait_cycles(150 * 11);
    if (model_outputs < 100)
      fail($sformatf("%0d outputs in the 150 inputs after the reset with clk held", model_outputs));
  endtask

  task automatic test_reset();
    int          length_read;
    int          length_write;
    int          length;
    int          measured;
    int          sweeps;
    logic [31:0] data;

    stage = "reset setup";
    allow_ns(1.0e6);
    model_on_reset = 1'b1;
    reset_all();
    source           = SOURCE_TRAFFIC;
    car_kmax         = 150;
    car_symbols      = -1;
    traffic_carriers = 1'b1;
    samples_on(1'b1);

    // rst_n alone during streaming, then outputs only from later inputs
    for (int n = 0; n < 2; n++) begin
      stage = $sformatf("rst_n during streaming %0d", n);
      allow_ns(2.0e6);
      random_start();
      wait_cycles(rand_range(200, 2000));
      pulse_resets(1'b1, 1'b0, core_reset_ns * real'(rand_range(10, 30)) / 10.0, RESET_MIN_NS);
      expect_mode = 1;
      wait_core_ready();
      check_reset_values();

      // Leaving idle may clear the taps, so the model searches again after a pause.
      traffic_samples = 1'b0;
      wait_cycles(100);
      reg_write(REG_CTRL, 32'h1);
      wait_cycles(50);
      model_resync();
      samples_on(1'b1);
      wait_cycles(150 * 11);
      if (model_outputs < 100)
        fail($sformatf("%0d outputs in the 150 inputs after ENABLE", model_outputs));
    end

    // rst_n with clk held, the sample in each register before the output
    for (int hold_at = 12; hold_at <= 14; hold_at++)
      held_clock_reset(hold_at);

    // each reset alone and both, at their minimum, at a random moment
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
      for (int n = 0; n < 2; n++) begin
        stage = $sformatf("%s from a random start %0d", kind_name(reset_kind_t'(kind)), n);
        allow_ns(1.0e6);
        random_start();
        if (kind != KIND_FABRIC) expect_mode = -1;
        pulse_resets(kind != KIND_FABRIC, kind != KIND_CORE, core_reset_ns, RESET_MIN_NS);
        repeat (2) @(posedge hclk);
        wait_core_ready();
        if (kind != KIND_FABRIC)
          check_reset_values();
        else
          check_mirror(1'b0);
      end

    // access length, then the sweep over every cycle of it
    stage = "reset sweep";
    allow_ns(1.0e6);
    reset_in_access(1'b0, KIND_CORE, 40, length_read);
    reset_in_access(1'b1, KIND_CORE, 40, length_write);
    sweeps = 0;
    for (int write = 0; write <= 1; write++)
      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
        length = write ? length_write : length_read;
        for (int k = 0; k <= length + 1; k++) begin
          stage = $sformatf("reset sweep, %s in cycle %0d of a %s", kind_name(reset_kind_t'(kind)),
                            k, access_name(write[0]));
          allow_ns(1.0e6);
          reset_in_access(write[0], reset_kind_t'(kind), k, measured);
          sweeps++;
        end
      end

    // hresetn 1 ns after the first clk edge that follows the rise of a
    // write request, so the core has caught the request and writes it two
    // clk cycles later. In most draws hresetn falls before the next
    // falling hclk edge, from which the master drives junk on hwdata, so
    // the held write data must not follow the bus.
    for (int n = 0; n < 4; n++) begin
      stage = $sformatf("hresetn after the request of a write has crossed %0d", n);
      allow_ns(1.0e6);
      reset_in_access(1'b1, KIND_FABRIC, 2, measured, 1.0);
      sweeps++;
    end

    samples_off();
    traffic_carriers = 1'b0;
    source           = SOURCE_IDLE;
    model_on_reset   = 1'b0;
    $display("resets: read takes %0d hclk cycles, write %0d, %0d swept resets, %0d first accesses after them ended with ERROR",
             length_read, length_write, sweeps, post_errors);
  endtask

  // ======================================================================
  // Commands with fe_valid low (R4) and the first output after restart (R6)
  // ======================================================================
  task automatic poll_state(input int state, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(REG_STATUS, data);
      if (int'(data[2:0]) == state) return;
    end
    fail($sformatf("%s: STATUS.STATE stays %0d, expected %0d", what, data[2:0], state));
  endtask

  task automatic restart_and_stream(input int samples, input bit jitter, input int mode);
    reg_write(REG_CMD, 32'h1);
    wait_cycles(64);
    model_start(1'b1);
    expect_mode = mode;
    check_mode  = CHECK_MODEL;
    samples_on(jitter);
    wait (post_n - model_first >= samples);
    samples_off();
    if (model_outputs != samples - 3)
      fail($sformatf("%0d outputs from %0d inputs after restart, expected %0d", model_outputs,
                     samples, samples - 3));
  endtask

  task automatic test_command();
    int count;

    stage = "restart in idle";
    allow_ns(1.0e6);
    model_on_reset = 1'b1;
    reset_all();
    source = SOURCE_TRAFFIC;
    poll_state(0, "after reset");
    reg_write(REG_ACQ, 32'h0000111F);
    reg_write(REG_CMD, 32'h1);
    wait_cycles(200);
    poll_state(0, "restart written with ENABLE clear stays in idle");

    stage = "first outputs after restart, 2K";
    allow_ns(2.0e6);
    reg_write(REG_CTRL, 32'h1);
    poll_state(1, "ENABLE set");
    restart_and_stream(400, 1'b0, 1);

    // no restart: sample values are not modelled, fft_mode is
    stage = "mode change with fe_valid low";
    allow_ns(2.0e6);
    check_mode = CHECK_FREE;
    wait_cycles(1000);
    reg_write(REG_MODE, 32'h0);
    reg_write(REG_GUARD, 32'd32);
    wait_cycles(200);
    expect_mode = 0;
    count       = outputs_seen;
    samples_on(1'b0);
    wait_cycles(100 * 9);
    samples_off();
    if (outputs_seen - count < 90)
      fail($sformatf("%0d outputs from 100 inputs after the mode change", outputs_seen - count));

    stage = "first outputs after restart, 1K";
    allow_ns(2.0e6);
    restart_and_stream(400, 1'b0, 0);

    stage = "mode change and restart with fe_valid low, 4K";
    allow_ns(2.0e6);
    check_mode  = CHECK_FREE;
    expect_mode = -1;
    wait_cycles(1000);
    reg_write(REG_MODE, 32'h2);
    reg_write(REG_GUARD, 32'd100);
    restart_and_stream(300, 1'b1, 2);

    check_mode     = CHECK_FREE;
    expect_mode    = -1;
    source         = SOURCE_IDLE;
    model_on_reset = 1'b0;
  endtask

  // ======================================================================
  // Minimum rst_n against a waiting access, with crossing delay
  // ======================================================================
  // The bench cannot reach into the synchronizers, so their delay is
  // modelled on the rst_n port. The fall reaches the fabric synchronizer
  // up to the 12 ns crossing bound late, and that synchronizer may take
  // one more hclk cycle to resolve, so the fabric sees a fall that came
  // that much earlier. The port falls at the moment the fabric sees, and
  // rises 61 ns after the earlier nominal fall, plus one clk cycle when the
  // core's own synchronizer is drawn slow. The core runs on until the
  // port falls, so only what the reset clears (CTRL, a restart) is judged
  // on an ERROR. Half the pulses fall in the first 4 ns after an hclk
  // edge, where the fabric sees the reset latest.
  localparam int RACE_TRIALS = 400;

  bit race_delay = 1'b1;

  task automatic race_pulse(input bit late_phase, output real fabric_ns, output real core_ns);
    fabric_ns = real'(rand_range(0, 120)) / 10.0 + (rand_bit() ? HCLK_PERIOD_NS : 0.0);
    core_ns   = rand_bit() ? period_ns : 0.0;
    if (!race_delay) begin
      fabric_ns = 0.0;
      core_ns   = 0.0;
    end
    if (late_phase) #(real'(rand_range(5, 40)) / 10.0);
    else            #(real'(rand_range(5, 195)) / 10.0);
    rst_n = 1'b0;
    mirror_core_reset();
    #(core_reset_ns + core_ns - fabric_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_race();
    ahb_rsp_t    rsp;
    ahb_req_t    r;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    real         fabric_ns;
    real         core_ns;
    bit          write;
    int          target;
    int          errors;
    int          landed;
    int          table_errors;

    stage = "reset race setup";
    allow_ns(1.0e6);
    reset_all();
    expect_mode  = -1;
    errors       = 0;
    landed       = 0;
    table_errors = 0;

    for (int n = 0; n < RACE_TRIALS; n++) begin
      // half of them CTRL writes, the case that can show the race
      target = (n % 8 < 4) ? 0 : (n % 8 < 6) ? 1 : 2;
      write  = n % 8 != 5 && n % 8 != 6;
      case (target)
        0:       addr = REG_CTRL;
        1:       addr = REG_CMD;
        default: addr = REG_CP_TABLE + 12'(4 * rand_range(0, 63));
      endcase
      old_value = 32'h0;
      new_value = (target == 1) ? 32'h1 : 32'h2;
      if (target == 2) begin
        old_value = rand32() & 32'h7FFF;
        new_value = old_value ^ (32'h1 << rand_range(0, 14));
        reg_write(addr, old_value);
      end

      // rst_n falls in hclk cycle 1 to 6 of the access
      r = make_req(write, addr, new_value);
      ahb_req_q.push_back(r);
      while (presented_tag != int'(r.tag)) @(posedge hclk_strobe);
      repeat (rand_range(1, 6)) @(posedge hclk);
      race_pulse(n % 2 == 0, fabric_ns, core_ns);
      stage = $sformatf("reset race %0d, %s of %s, fall %0.1f ns late, rise %0.1f ns late", n,
                        access_name(write), reg_name(addr), fabric_ns, core_ns);
      allow_ns(1.0e6);
      ahb_wait(rsp);
      if (rsp.aborted) fail("access aborted without a fabric reset");
      if (rsp.error) errors++;
      wait_core_ready();

      // ERROR: nothing of it after the reset; OKAY: performed
      if (write && target == 1)
        ;
      else if (write) begin
        reg_read(addr, data);
        data = data & field_mask(addr);
        if (data == new_value) landed++;
        if (target == 0 && rsp.error && data != 32'h0)
          fail($sformatf("CTRL write ended with ERROR, CTRL reads %08h after the reset", data));
        if (target == 2 && rsp.error && data != old_value) table_errors++;
        if (target == 2 && !rsp.error && data != new_value)
          fail($sformatf("write ended OKAY, the entry reads %08h, written %08h", data, new_value));
        if (target == 0) reg_write(REG_CTRL, 32'h0);
      end else if (!rsp.error && target == 2 && (rsp.rdata & 32'h7FFF) != old_value)
        fail($sformatf("read ended OKAY with %08h, expected %08h", rsp.rdata & 32'h7FFF,
                       old_value));
      else if (!rsp.error && target == 1 && rsp.rdata != 32'h0)
        fail($sformatf("CMD read ended OKAY with %08h", rsp.rdata));
    end

    $display("reset race: %0d pulses, %0d accesses ended with ERROR, %0d writes read back written, %0d table writes ended with ERROR and were performed",
             RACE_TRIALS, errors, landed, table_errors);
  endtask

  // ======================================================================
  // Transfers in the first cycle after hresetn rises
  // ======================================================================
  // hresetn falls and rises 1 ns after a rising edge of hclk, as AHB-Lite
  // has it, and the requests wait in the queue so that the master presents
  // the first address phase in the cycle after the rise.
  task automatic fabric_pulse_with(input ahb_req_t first, input ahb_req_t second,
                                   input bit two, input int cycles);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    ahb_req_q.push_back(first);
    if (two) ahb_req_q.push_back(second);
    repeat (cycles) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  task automatic check_first_cycle(input ahb_rsp_t rsp, input bit write, input logic [11:0] addr,
                                   input bit core_low, input logic [31:0] expected);
    logic [31:0] mask;
    mask = field_mask(addr);
    if (rsp.aborted)
      fail($sformatf("%s of %s aborted", access_name(write), reg_name(addr)));
    else if (core_low && !rsp.error)
      fail($sformatf("%s of %s ended OKAY with rst_n low, expected ERROR",
                     access_name(write), reg_name(addr)));
    else if (!core_low && rsp.error)
      fail($sformatf("%s of %s ended with ERROR with rst_n high", access_name(write),
                     reg_name(addr)));
    else if (!core_low && !write && (rsp.rdata & mask) != (expected & mask))
      fail($sformatf("read of %s gave %08h, expected %08h", reg_name(addr),
                     rsp.rdata & mask, expected & mask));
  endtask

  task automatic test_fabric_release();
    ahb_rsp_t    rsp_write;
    ahb_rsp_t    rsp_read;
    logic [11:0] x;
    logic [11:0] y;
    logic [31:0] value;
    logic [31:0] data;
    int          cycles;

    stage = "fabric release setup";
    allow_ns(1.0e6);
    reset_all();
    foreach (RW_ADDR[i])
      if (RW_ADDR[i] != REG_CTRL) reg_write(RW_ADDR[i], random_value(RW_ADDR[i], 1'b0));
    master_early = 1'b1;

    for (int n = 0; n < 3; n++) begin
      cycles = rand_range(1, 3);

      // rst_n high: a write and its read back, pipelined
      stage = $sformatf("first cycle after hresetn (%0d cycles low), rst_n high, %0d", cycles, n);
      allow_ns(1.0e6);
      x     = TARGET_ADDR[rand_range(0, 8)];
      value = fresh_value(x, mirror[x[11:2]], reset_value(x));
      fabric_pulse_with(make_req(1'b1, x, value), make_req(1'b0, x, 32'h0), 1'b1, cycles);
      ahb_wait(rsp_write);
      ahb_wait(rsp_read);
      check_first_cycle(rsp_write, 1'b1, x, 1'b0, value);
      check_first_cycle(rsp_read, 1'b0, x, 1'b0, value);
      reg_read(x, data);
      if ((data & field_mask(x)) == (value & field_mask(x)))
        mirror_write(x, value);
      else
        fail($sformatf("%s reads %08h after the write of %08h in the first cycle",
                       reg_name(x), data & field_mask(x), value & field_mask(x)));

      // rst_n high: a read alone
      do y = TARGET_ADDR[rand_range(0, 8)]; while (y == x);
      fabric_pulse_with(make_req(1'b0, y, 32'h0), make_req(1'b0, y, 32'h0), 1'b0, cycles);
      ahb_wait(rsp_read);
      check_first_cycle(rsp_read, 1'b0, y, 1'b0, mirror[y[11:2]]);
      check_mirror(1'b0);

      // rst_n low across the release: ERROR, then the core comes back
      stage = $sformatf("first cycle after hresetn (%0d cycles low), rst_n low, %0d", cycles, n);
      rst_n = 1'b0;
      mirror_core_reset();
      expect_mode = -1;
      value = fresh_value(x, mirror[x[11:2]], reset_value(x));
      fabric_pulse_with(make_req(1'b1, x, value), make_req(1'b0, y, 32'h0), 1'b1, cycles);
      ahb_wait(rsp_write);
      ahb_wait(rsp_read);
      check_first_cycle(rsp_write, 1'b1, x, 1'b1, value);
      check_first_cycle(rsp_read, 1'b0, y, 1'b1, 32'h0);
      repeat (rand_range(1, 4)) @(posedge hclk);
      #(real'(rand_range(0, 190)) / 10.0);
      rst_n = 1'b1;
      wait_core_ready();
      check_reset_values();
      reg_write(x, value);
      reg_check(x);
    end

    master_early = 1'b0;
  endtask

  // ======================================================================
  // Interrupt (R11)
  // ======================================================================
  bit     irq_prev      = 1'b0;
  bit     irq_watch     = 1'b0;
  bit     irq_dropped   = 1'b0;
  longint irq_fall_at   = -1;
  real    irq_fall_time = 0.0;
  real    irq_rise_time = 0.0;

  always @(posedge hclk_strobe) begin
    if (irq_prev && !irq) begin
      irq_fall_at   = hcycle;
      irq_fall_time = $realtime;
    end
    if (!irq_prev && irq) irq_rise_time = $realtime;
    if (irq_watch && !irq) irq_dropped = 1'b1;
    irq_prev = irq;
  end

  task automatic wait_irq_high(input string what);
    longint limit;
    limit = cycle + 60000;
    while (irq !== 1'b1 && cycle < limit) @(posedge hclk);
    if (irq !== 1'b1) fail({what, ": irq did not rise"});
  endtask

  // restart, clear STATUS, stream one span of 1032 inputs to LOCK
  task automatic irq_to_lock();
    logic [31:0] data;
    samples_off();
    reg_write(REG_CMD, 32'h1);
    wait_cycles(40);
    reg_write(REG_STATUS, 32'h00001F00);
    repeat (8) @(posedge hclk);
    if (irq !== 1'b0) fail("irq high after STATUS was cleared");
    samples_on(1'b0);
    wait_irq_high("LOCK");
    reg_read(REG_STATUS, data);
    if (!data[8] || data[2:0] != 3'd2)
      fail($sformatf("STATUS %08h at the irq, expected LOCK and state 2", data));
  endtask

  // a carrier order error at a chosen cycle sets CP_ORDER in the integer search
  task automatic order_error_at(input longint at);
    order_error_cycle = at;
    wait (order_error_cycle < 0);
  endtask

  // clears the last bit and checks the fall against the bound
  task automatic irq_clear_last(input logic [31:0] bits, inout int fall_max);
    ahb_rsp_t rsp;
    int       fall;
    irq_fall_at = -1;
    ahb_access(make_req(1'b1, REG_STATUS, bits), rsp);
    if (rsp.error) fail("STATUS write ended with ERROR");
    repeat (IRQ_FALL_MAX + 20) @(posedge hclk);
    if (irq_fall_at < 0)
      fail("irq did not fall after the last STATUS bit was cleared");
    else begin
      fall = int'(irq_fall_at - longint'(rsp.done_hcycle)) - 1;
      if (fall > fall_max) fall_max = fall;
      if (fall > IRQ_FALL_MAX)
        fail($sformatf("irq fell %0d hclk cycles after the STATUS write, bound %0d", fall,
                       IRQ_FALL_MAX));
    end
    if (irq !== 1'b0) fail("irq high again after STATUS was cleared");
  endtask

  task automatic test_irq();
    int          fall_max;
    logic [31:0] data;
    real         clear_ns;
    real         set_ns;
    real         write_at;
    real         error_at;
    real         offset;
    real         skew_min;
    real         skew_max;
    int          races;

    stage = "irq setup";
    allow_ns(1.0e6);
    reset_all();
    source           = SOURCE_TRAFFIC;
    check_mode       = CHECK_FREE;
    car_kmax         = 852;
    car_symbols      = 0;
    traffic_carriers = 1'b1;
    reg_write(REG_MODE, 32'h0);
    reg_write(REG_GUARD, 32'd8);
    reg_write(REG_KMAX, 32'd852);
    reg_write(REG_CP_COUNT, 32'h0);
    reg_write(REG_ACQ, 32'h00001011);
    reg_write(REG_CTRL, 32'h1);
    fall_max = 0;

    // latency of a clear and of a set, both as seen on irq
    stage = "irq, calibration";
    allow_ns(1.0e6);
    reg_write(REG_IRQ_EN, 32'h00001300);
    irq_to_lock();
    @(posedge hclk);
    write_at = $realtime + HCLK_PERIOD_NS / 2.0;
    irq_clear_last(32'h00000100, fall_max);
    clear_ns = irq_fall_time - write_at;
    order_error_at(cycle + 4);
    repeat (40) @(posedge hclk);
    if (irq !== 1'b1) fail("irq did not rise at the carrier order error");
    set_ns = irq_rise_time - order_error_time;
    reg_read(REG_STATUS, data);
    if (!data[9]) fail($sformatf("STATUS %08h after a carrier order error, expected CP_ORDER", data));

    // the rest of that symbol is dropped and sets CP_ORDER no more
    stage = "irq, carriers after an order error";
    irq_clear_last(32'h00000200, fall_max);
    car_pos     = 4;
    car_next    = cycle + 4;
    car_symbols = 1;
    wait (car_symbols == 0);
    repeat (20) @(posedge hclk);
    reg_read(REG_STATUS, data);
    if (data[9])
      fail($sformatf("STATUS %08h, CP_ORDER set again by carriers 4 to %0d of a dropped symbol",
                     data, car_kmax));

    // CP_ORDER cleared once INT_FOUND reads back set: irq never falls
    stage = "irq, CP_ORDER cleared with INT_FOUND set";
    car_pos     = 0;
    car_next    = cycle + 20;
    car_symbols = 1;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(REG_STATUS, data);
      if (data[12]) break;
    end
    if (!data[12]) fail("INT_FOUND not set after one carrier symbol");
    irq_dropped = 1'b0;
    irq_watch   = 1'b1;
    reg_write(REG_STATUS, 32'h00000200);
    repeat (40) @(posedge hclk);
    irq_watch = 1'b0;
    if (irq_dropped) fail("irq fell while INT_FOUND stayed set and CP_ORDER was cleared");
    reg_read(REG_STATUS, data);
    if (data[9] || !data[12])
      fail($sformatf("STATUS %08h, expected CP_ORDER 0 and INT_FOUND 1", data));
    irq_clear_last(32'h00001000, fall_max);
    reg_write(REG_IRQ_EN, 32'h00000300);

    // The order error is swept a clk cycle at a time across the clear of
    // LOCK, from three cycles before to three after, because the
    // calibration is only good to an hclk cycle. Whatever the order,
    // CP_ORDER must stay set and irq end high. irq may dip on the way,
    // unless the set came well before the clear.
    races    = 0;
    skew_min = 1.0e9;
    skew_max = -1.0e9;
    for (int step = -3; step <= 3; step++) begin
      stage = $sformatf("irq, CP_ORDER set %0d clk cycles from the LOCK clear", step);
      allow_ns(1.0e6);
      irq_to_lock();
      @(posedge hclk);
      write_at = $realtime + 40.0 * HCLK_PERIOD_NS + HCLK_PERIOD_NS / 2.0;
      error_at = write_at + clear_ns - set_ns + real'(step) * period_ns;
      if (error_at < $realtime + 4.0 * period_ns) begin
        fail($sformatf("set latency %0.1f ns exceeds the clear latency %0.1f ns by too much",
                       set_ns, clear_ns));
        break;
      end
      irq_dropped = 1'b0;
      irq_watch   = 1'b1;
      fork
        begin
          repeat (40) @(posedge hclk);
          reg_write(REG_STATUS, 32'h00000100);
        end
        begin
          #(error_at - $realtime - 2.5 * period_ns);
          order_error_at(cycle + 2);
        end
      join
      repeat (40) @(posedge hclk);
      irq_watch = 1'b0;
      offset = (order_error_time + set_ns) - (write_at + clear_ns);
      if (offset < skew_min) skew_min = offset;
      if (offset > skew_max) skew_max = offset;
      reg_read(REG_STATUS, data);
      if (data[8] || !data[9])
        fail($sformatf("STATUS %08h with the order error %0.1f ns from the clear, expected LOCK 0 and CP_ORDER 1",
                       data, offset));
      if (irq !== 1'b1) fail("irq low with CP_ORDER set and enabled");
      if (irq_dropped && offset < -2.5 * period_ns)
        fail($sformatf("irq fell with CP_ORDER set %0.1f ns before the LOCK clear", -offset));
      irq_clear_last(32'h00000200, fall_max);
      races++;
    end

    samples_off();
    traffic_carriers = 1'b0;
    source           = SOURCE_IDLE;
    $display("irq: %0d races from %0.1f to %0.1f ns, set %0.1f ns and clear %0.1f ns to irq",
             races, skew_min, skew_max, set_ns, clear_ns);
    $display("irq: fell at most %0d hclk cycles after the STATUS write completed (bound %0d)",
             fall_max, IRQ_FALL_MAX);
  endtask

  // ======================================================================
  // Main
  // ======================================================================
  function automatic void split_list(input string text, ref string items[$]);
    string item;
    item = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (item.len() > 0) items.push_back(item);
        item = "";
      end else
        item = {item, string'(text[i])};
    end
    if (item.len() > 0) items.push_back(item);
  endfunction

  initial begin : main
    string tests [$];
    string cases [$];

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("watch"))      watch_on        = 1'b1;
    if ($test$plusargs("dump"))       watch_dump      = 1'b1;
    if ($test$plusargs("race_exact")) race_delay      = 1'b0;
    void'($value$plusargs("mismatch=%s", expect_mismatch));
    void'($value$plusargs("gap_pilot=%s", expect_gap));
    void'($value$plusargs("correction=%s", expect_correction));
    if (period_ns < 1.0 || period_ns > 1000.0) begin
      $display("ERROR bad +period_ns");
      $display("BENCH FAIL");
      $finish;
    end

    // hclk phase from the seed, never a multiple of the clk period
    rng_state     = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 32'h1;
    hclk_phase_ns = 1.0 + real'((seed * 7919) % 1700) / 100.0;
    if (hclk_phase_ns > period_ns - 0.2 && hclk_phase_ns < period_ns + 0.2)
      hclk_phase_ns = hclk_phase_ns + 0.7;
    core_reset_ns = 5.0 * period_ns;
    $display("run: test=%s seed=%0d clk %0.3f ns, hclk phase %0.2f ns", test_list, seed,
             period_ns, hclk_phase_ns);

    // power-on reset
    mirror_core_reset();
    clocks_on = 1'b1;
    #(2.0 * core_reset_ns);
    hresetn = 1'b1;
    #(core_reset_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    reset_done = 1'b1;

    split_list(test_list, tests);
    split_list(case_list, cases);
    foreach (tests[i]) begin
      case (tests[i])
        "case":           foreach (cases[j]) run_case(cases[j]);
        "ahb":            test_ahb();
        "resets":         test_reset();
        "command":        test_command();
        "irq":            test_irq();
        "fabric_release": test_fabric_release();
        "reset_race":     test_reset_race();
        default:          fail({"unknown test ", tests[i]});
      endcase
    end
    stage = "end";
    wait_cycles(100);
    report_end();
  end

endmodule
