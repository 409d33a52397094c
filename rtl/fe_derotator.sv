// ----------------------------------------------------------------------
// fe_derotator.sv
// Complex multiplier for frequency correction
// ----------------------------------------------------------------------

module fe_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command
  input  logic        restart,
  output logic        busy,

  // samples with their phase
  input  logic        nco_valid,
  input  logic [11:0] nco_i,
  input  logic [11:0] nco_q,
  input  logic [11:0] nco_cos,
  input  logic [11:0] nco_sin,

  // derotated samples
  output logic        rot_valid,
  output logic [11:0] rot_i,
  output logic [11:0] rot_q
);

  // Clamp to 12 bits
  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // ----------------------------------------------------------------------
  // Digit products
  // ----------------------------------------------------------------------

  // Each product x * t is made as x * t[11:6] * 64 + x * t[5:0] on one
  // multiplier, with the high digit in the cycle of nco_valid and the low
  // digit in the next. The NCO holds sample, sine and cosine for both.
  logic               low_beat_q;
  logic               low_ready_q;
  logic               total_ready_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [6:0]  cosine_digit;
  logic signed [6:0]  sine_digit;

  assign sample_i = nco_i;
  assign sample_q = nco_q;

  always_comb begin
    if (low_beat_q) begin
      cosine_digit = {1'b0, nco_cos[5:0]};
      sine_digit   = {1'b0, nco_sin[5:0]};
    end else begin
      cosine_digit = {nco_cos[11], nco_cos[11:6]};
      sine_digit   = {nco_sin[11], nco_sin[11:6]};
    end
  end

  logic signed [17:0] i_cos_q;
  logic signed [17:0] q_sin_q;
  logic signed [17:0] q_cos_q;
  logic signed [17:0] i_sin_q;
  logic               gclk_product;

  hs_clock_gate u_lgate_product (
    .clk_in  (clk),
    .enable  (nco_valid | low_beat_q),
    .scan_en (scan_en),
    .clk_out (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    i_cos_q <= sample_i * cosine_digit;
    q_sin_q <= sample_q * sine_digit;
    q_cos_q <= sample_q * cosine_digit;
    i_sin_q <= sample_i * sine_digit;
  end

  // ----------------------------------------------------------------------
  // High and low sums
  // ----------------------------------------------------------------------

  logic signed [18:0] i_high_q;
  logic signed [18:0] q_high_q;
  logic signed [18:0] i_low_q;
  logic signed [18:0] q_low_q;
  logic               gclk_high;
  logic               gclk_low;

  // The high products are ready in the low-digit beat.
  hs_clock_gate u_lgate_high (
    .clk_in  (clk),
    .enable  (low_beat_q),
    .scan_en (scan_en),
    .clk_out (gclk_high)
  );

  always_ff @(posedge gclk_high) begin
    i_high_q <= i_cos_q + q_sin_q;
    q_high_q <= q_cos_q - i_sin_q;
  end

  hs_clock_gate u_lgate_low (
    .clk_in  (clk),
    .enable  (low_ready_q),
    .scan_en (scan_en),
    .clk_out (gclk_low)
  );

  // The rounding constant 2^10 goes into the low sums.
  always_ff @(posedge gclk_low) begin
    i_low_q <= i_cos_q + q_sin_q + 19'sd1024;
    q_low_q <= q_cos_q - i_sin_q + 19'sd1024;
  end

  // ----------------------------------------------------------------------
  // Round and saturate
  // ----------------------------------------------------------------------

  // (high * 64 + low) >>> 11 is formed as (high + (low >>> 6)) >>> 5.
  logic signed [19:0] i_total;
  logic signed [19:0] q_total;
  logic               gclk_output;

  assign i_total = 20'(i_high_q) + 20'(i_low_q >>> 6);
  assign q_total = 20'(q_high_q) + 20'(q_low_q >>> 6);

  hs_clock_gate u_lgate_output (
    .clk_in  (clk),
    .enable  (total_ready_q),
    .scan_en (scan_en),
    .clk_out (gclk_output)
  );

  always_ff @(posedge gclk_output) begin
    rot_i <= saturate(i_total[19:5]);
    rot_q <= saturate(q_total[19:5]);
  end

  // ----------------------------------------------------------------------
  // Valid bits and busy
  // ----------------------------------------------------------------------

  logic low_beat_next;
  logic low_ready_next;
  logic total_ready_next;
  logic rot_valid_next;

  assign low_beat_next    = nco_valid & ~restart;
  assign low_ready_next   = low_beat_q & ~restart;
  assign total_ready_next = low_ready_q & ~restart;
  assign rot_valid_next   = total_ready_q & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_beat_q    <= 1'b0;
      low_ready_q   <= 1'b0;
      total_ready_q <= 1'b0;
      rot_valid     <= 1'b0;
      busy          <= 1'b0;
    end else begin
      low_beat_q    <= low_beat_next;
      low_ready_q   <= low_ready_next;
      total_ready_q <= total_ready_next;
      rot_valid     <= rot_valid_next;
      busy          <= low_beat_next | low_ready_next | total_ready_next | rot_valid_next;
    end
  end

endmodule
