// ----------------------------------------------------------------------
// hs_reset_sync.sv
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------

module hs_reset_sync #(
  parameter bit FALLING_RELEASE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Asynchronous assert, two-flop release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // With FALLING_RELEASE the second flop takes the falling edge, so the
  // reset ends half a cycle after the first rising edge that sees the
  // input high, and the domain runs from the second rising edge on.
  if (FALLING_RELEASE) begin : g_falling
    always_ff @(negedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage2_q <= 1'b0;
      end else begin
        stage2_q <= stage1_q;
      end
    end
  end

  // The bypass is a kit cell so that synthesis keeps the reset pin
  // on one mux and scan test controls every reset from rst_n_in.
  sky130_fd_sc_hd__mux2_1 u_mux (
    .A0 (stage2_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
