// ----------------------------------------------------------------------
// ahb_slave.sv
// AHB-Lite register slave with core handshake
// ----------------------------------------------------------------------

module ahb_slave (
  // fabric clock and synchronized fabric reset
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_port,
  input  logic        scan_en,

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

  // access to the core
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  input  logic        core_ready
);

  // ----------------------------------------------------------------------
  // Address phase capture
  // ----------------------------------------------------------------------
  logic       hreadyout_q;
  logic       early_q;
  logic       ready_out;
  logic       address_valid;
  logic       gclk_capture;
  logic [2:0] size_q;

  // Every address-phase input goes straight into a register. The checks
  // follow in the first data-phase cycle, which is always a wait state.
  assign ready_out     = hreadyout_q & ~early_q;
  assign address_valid = hsel & hready & htrans[1] & ready_out;

  hs_clock_gate u_lgate_capture (
    .clk_in  (hclk),
    .enable  (address_valid),
    .scan_en (scan_en),
    .clk_out (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    acc_addr  <= haddr;
    acc_write <= hwrite;
    size_q    <= hsize;
  end

  // First address phase after reset
  // The synchronized reset still holds the state below at the first
  // rising edge after hresetn rises, where the master may already start a
  // transfer. early_q marks that transfer and the state machine takes it
  // at the next edge. reset_seen_q keeps a transfer that was on the bus
  // as hresetn fell from being marked, and has no reset because it must
  // act while the reset is applied. early_q is cleared by the port's own
  // reset, which AHB-Lite releases synchronously to hclk, so hreadyout is
  // high from the start of a reset even before hclk runs.
  logic reset_seen_q;

  always_ff @(posedge hclk) begin
    reset_seen_q <= ~hresetn;
  end

  always_ff @(posedge hclk or negedge hresetn_port) begin
    if (!hresetn_port) begin
      early_q <= 1'b0;
    end else begin
      early_q <= address_valid & ~hresetn & reset_seen_q;
    end
  end

  // ----------------------------------------------------------------------
  // Data phase state
  // ----------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    CHECK       = 3'd1,
    WAIT_IDLE   = 3'd2,
    WAIT_ACK    = 3'd3,
    DONE        = 3'd4,
    ERROR_FIRST = 3'd5,
    ERROR_LAST  = 3'd6
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   req_q;
  logic   req_next;
  logic   hresp_q;
  logic   access_ok;
  logic   handshake_idle;
  logic   read_done;

  assign handshake_idle = ~req_q & ~acc_ack;
  assign access_ok      = (size_q == 3'd2) & (acc_addr[1:0] == 2'b00) & core_ready;

  always_comb begin
    state_next = state_q;
    req_next   = req_q;

    case (state_q)
      IDLE, DONE, ERROR_LAST: begin
        state_next = IDLE;
      end

      CHECK: begin
        if (!access_ok) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = WAIT_ACK;
          req_next   = 1'b1;
        end else begin
          state_next = WAIT_IDLE;
        end
      end

      WAIT_IDLE: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (!acc_ack) begin
          state_next = WAIT_ACK;
          req_next   = 1'b1;
        end
      end

      WAIT_ACK: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
          req_next   = 1'b0;
        end else if (acc_ack) begin
          state_next = DONE;
          req_next   = 1'b0;
        end
      end

      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end

      default: begin
        state_next = IDLE;
        req_next   = 1'b0;
      end
    endcase
  end

  // A new address phase only overrides the next state, which acts as a
  // load enable on these flops.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q     <= IDLE;
      req_q       <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (address_valid | early_q) begin
      state_q     <= CHECK;
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b0;
    end else begin
      state_q     <= state_next;
      req_q       <= req_next;
      hreadyout_q <= (state_next == IDLE) | (state_next == DONE) | (state_next == ERROR_LAST);
      hresp_q     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    end
  end

  // ----------------------------------------------------------------------
  // Write and read data
  // ----------------------------------------------------------------------
  logic gclk_wdata;
  logic gclk_rdata;

  hs_clock_gate u_lgate_wdata (
    .clk_in  (hclk),
    .enable  ((state_q == CHECK) & acc_write),
    .scan_en (scan_en),
    .clk_out (gclk_wdata)
  );

  always_ff @(posedge gclk_wdata) begin
    acc_wdata <= hwdata;
  end

  // Read data
  assign read_done = (state_q == WAIT_ACK) & acc_ack & core_ready & ~acc_write;

  hs_clock_gate u_lgate_rdata (
    .clk_in  (hclk),
    .enable  (read_done),
    .scan_en (scan_en),
    .clk_out (gclk_rdata)
  );

  always_ff @(posedge gclk_rdata or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= acc_rdata;
    end
  end

  assign acc_req   = req_q;
  assign hreadyout = ready_out;
  assign hresp     = hresp_q;

endmodule
