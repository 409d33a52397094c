// ----------------------------------------------------------------------
// hunter_sync_ahb_monitor.sv
// AHB-Lite slave response checks
// ----------------------------------------------------------------------

module hunter_sync_ahb_monitor (
  input  logic       strobe,
  input  logic       hresetn,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  input  logic       irq,
  output int         violations,
  output int         wait_cycles,
  output int         error_responses
);
  timeunit 1ns;
  timeprecision 1ps;

  // ======================================================================
  // State
  // ======================================================================
  bit active      = 1'b0;
  bit error_first = 1'b0;
  bit reset_seen  = 1'b0;
  int printed     = 0;

  initial begin
    violations      = 0;
    wait_cycles     = 0;
    error_responses = 0;
  end

  function automatic void violation(input string message);
    violations++;
    if (printed < 5) begin
      $display("ERROR %0.1f ns: ahb protocol: %s", $realtime, message);
      printed++;
    end
  endfunction

  // ======================================================================
  // Checks, sampled just before each hclk rising edge
  // ======================================================================
  always @(posedge strobe) begin
    if (!hresetn) begin
      reset_seen  = 1'b1;
      active      = 1'b0;
      error_first = 1'b0;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        violation("hreadyout low or hresp high during fabric reset");
    end else if (reset_seen) begin
      if ($isunknown({hreadyout, hresp, irq}))
        violation("unknown value on hreadyout, hresp or irq");

      // two-cycle ERROR
      if (error_first) begin
        if (!(hresp && hreadyout))
          violation("ERROR response without its second cycle");
        error_first = 1'b0;
      end else if (hresp) begin
        if (hreadyout)
          violation("ERROR response without its first cycle");
        else begin
          error_first = 1'b1;
          error_responses++;
        end
      end

      // idle and unselected transfers
      if (!active && !(hreadyout && !hresp))
        violation("no zero-wait OKAY outside a data phase");
      if (active && !hreadyout && !hresp)
        wait_cycles++;

      if (hready)
        active = hsel && htrans[1];
    end
  end

endmodule
