// ----------------------------------------------------------------------
// reg_bridge.sv
// Register access and interrupt clock-domain crossing
// ----------------------------------------------------------------------

module reg_bridge (
  // core clocks and synchronized core reset
  input  logic        clk,
  input  logic        clk_ungated,
  input  logic        rst_n,
  input  logic        scan_en,

  // fabric clock and synchronized fabric reset
  input  logic        hclk,
  input  logic        hresetn,

  // fabric side
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic        core_ready,
  output logic        irq,

  // core side
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        irq_core,
  output logic        busy
);

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------
  logic req_sync;
  logic ready_q;
  logic taken_q;
  logic ack_q;

  // The request synchronizer resets high, so that only a low that has
  // really crossed after the core reset can set ready_q.
  hs_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk_ungated),
    .rst_n (rst_n),
    .d     (acc_req),
    .q     (req_sync)
  );

  // Ready after reset
  // The core takes no request until it has seen the request level low
  // after its own reset, so a request that was waiting when the reset
  // fell is never performed. The slave answers ERROR while ready_q is
  // low, and a waiting request keeps it low until the slave drops it.
  always_ff @(posedge clk_ungated or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (!req_sync) begin
      ready_q <= 1'b1;
    end
  end

  // Request taken, then acknowledged one cycle after the read data is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      ack_q   <= 1'b0;
    end else if (!req_sync) begin
      taken_q <= 1'b0;
      ack_q   <= 1'b0;
    end else if (!taken_q) begin
      taken_q <= ready_q;
    end else begin
      ack_q   <= 1'b1;
    end
  end

  assign reg_access = req_sync & ~taken_q & ready_q;
  assign busy       = req_sync | taken_q;

  // The access registers hold still from before the request rises until
  // the acknowledge is seen, so they reach the core without resampling.
  assign reg_write = acc_write;
  assign reg_addr  = acc_addr;
  assign reg_wdata = acc_wdata;

  // Read data hold
  logic        gclk_rdata;
  logic [31:0] rdata_hold;

  hs_clock_gate u_lgate_rdata (
    .clk_in  (clk),
    .enable  (reg_access),
    .scan_en (scan_en),
    .clk_out (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata) begin
    rdata_hold <= reg_rdata;
  end

  assign acc_rdata = rdata_hold;

  // ----------------------------------------------------------------------
  // Fabric side
  // ----------------------------------------------------------------------
  logic irq_sync;
  logic irq_q;

  hs_sync u_sync_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (acc_ack)
  );

  // Core readiness resets high after a fabric reset, so that the first
  // transfer waits for nothing. If the core is in fact not ready it takes
  // no request, and the slave answers ERROR two cycles later.
  hs_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ready_q),
    .q     (core_ready)
  );

  // Interrupt
  hs_sync u_sync_irq (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_core),
    .q     (irq_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign irq = irq_q;

endmodule
