// ----------------------------------------------------------------------
// fe_farrow.sv
// Cubic Farrow resampler with step control
// ----------------------------------------------------------------------

module fe_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command
  input  logic        restart,
  output logic        restart_ack,
  output logic        busy,

  // derotated samples and step
  input  logic        rot_valid,
  input  logic [11:0] rot_i,
  input  logic [11:0] rot_q,
  input  logic [25:0] rate_step,

  // resampled samples
  output logic        z_valid,
  output logic [11:0] z_i,
  output logic [11:0] z_q
);

  // Clamp to 12 bits
  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  localparam logic [26:0] ONE = 27'h100_0000;

  logic [5:0]  age_q;
  logic        first_q;
  logic        second_q;
  logic        square_new_q;
  logic        cube_new_q;
  logic        beat_q;
  logic        low_digit_q;
  logic        high_ready_q;
  logic        low_ready_q;
  logic        total_ready_q;
  logic        low_digit_next;
  logic [25:0] position_q;
  logic [2:0]  fill_q;

  // ----------------------------------------------------------------------
  // Step registers
  // ----------------------------------------------------------------------

  // Position plus step is registered every cycle, so that in the control
  // cycle the mu of a second output is ready for the power pipeline. In
  // the cycle after a burst the step is left out, and the register then
  // carries the new position into the power pipeline.
  logic        position_only;
  logic        position_ready;
  logic [25:0] step_q;
  logic [26:0] advanced_q;

  assign position_only  = age_q[0] & second_q;
  assign position_ready = age_q[1] & second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q     <= ONE[25:0];
      advanced_q <= '0;
    end else begin
      step_q     <= rate_step;
      advanced_q <= {1'b0, position_q} + {1'b0, position_only ? 26'd0 : rate_step};
    end
  end

  // ----------------------------------------------------------------------
  // Resampler control
  // ----------------------------------------------------------------------

  logic        fill_full;
  logic        first_output;
  logic        second_output;
  logic [26:0] twice_advanced;
  logic [26:0] position_end;
  logic [26:0] position_wrapped;

  assign fill_full     = fill_q >= 3'd3;
  assign first_output  = fill_full & (position_q[25:24] == 2'b00);
  assign second_output = first_output & (advanced_q[26:24] == 3'b000);

  assign twice_advanced = advanced_q + {1'b0, step_q};

  always_comb begin
    if (second_output) begin
      position_end = twice_advanced;
    end else if (first_output) begin
      position_end = advanced_q;
    end else begin
      position_end = {1'b0, position_q};
    end
  end

  assign position_wrapped = (position_end >= ONE) ? position_end - ONE : position_end;

  logic gclk_control;

  hs_clock_gate u_lgate_control (
    .clk_in  (clk),
    .enable  (rot_valid | restart),
    .scan_en (scan_en),
    .clk_out (gclk_control)
  );

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      fill_q     <= '0;
      first_q    <= 1'b0;
      second_q   <= 1'b0;
    end else if (restart) begin
      position_q <= '0;
      fill_q     <= '0;
      first_q    <= 1'b0;
      second_q   <= 1'b0;
    end else begin
      position_q <= position_wrapped[25:0];
      fill_q     <= fill_full ? 3'd4 : fill_q + 3'd1;
      first_q    <= first_output;
      second_q   <= second_output;
    end
  end

  // ----------------------------------------------------------------------
  // Powers of mu
  // ----------------------------------------------------------------------

  // The last stage holds the powers of mu = position[23:12]. The mu of a
  // second output enters in the control cycle and is ready in the last
  // stage three cycles later. The new position follows only after a burst,
  // because after a single output its mu equals that of the second output
  // and after no output it is unchanged.
  //
  // The square is made in one stage. A squarer has about half the partial
  // products of a 12 x 12 multiplier, and the second output leaves no
  // cycle to split it.
  logic [11:0] square_mu_q;
  logic [11:0] square_mu2_q;
  logic [23:0] square;
  logic        gclk_square;

  assign square = advanced_q[23:12] * advanced_q[23:12];

  hs_clock_gate u_lgate_square (
    .clk_in  (clk),
    .enable  (rot_valid | position_ready | restart),
    .scan_en (scan_en),
    .clk_out (gclk_square)
  );

  always_ff @(posedge gclk_square or negedge rst_n) begin
    if (!rst_n) begin
      square_mu_q  <= '0;
      square_mu2_q <= '0;
    end else if (restart) begin
      square_mu_q  <= '0;
      square_mu2_q <= '0;
    end else begin
      square_mu_q  <= advanced_q[23:12];
      square_mu2_q <= square[23:12];
    end
  end

  // mu2 * mu in two halves
  logic [11:0] cube_mu_q;
  logic [11:0] cube_mu2_q;
  logic [17:0] cube_high_q;
  logic [17:0] cube_low_q;
  logic        gclk_cube;

  hs_clock_gate u_lgate_cube (
    .clk_in  (clk),
    .enable  (square_new_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_cube)
  );

  always_ff @(posedge gclk_cube or negedge rst_n) begin
    if (!rst_n) begin
      cube_mu_q   <= '0;
      cube_mu2_q  <= '0;
      cube_high_q <= '0;
      cube_low_q  <= '0;
    end else if (restart) begin
      cube_mu_q   <= '0;
      cube_mu2_q  <= '0;
      cube_high_q <= '0;
      cube_low_q  <= '0;
    end else begin
      cube_mu_q   <= square_mu_q;
      cube_mu2_q  <= square_mu2_q;
      cube_high_q <= square_mu2_q * square_mu_q[11:6];
      cube_low_q  <= square_mu2_q * square_mu_q[5:0];
    end
  end

  // mu3 = (mu2 * mu) >> 12
  logic [11:0] mu_q;
  logic [11:0] mu2_q;
  logic [11:0] mu3_q;
  logic [17:0] cube_sum;
  logic        gclk_power;

  assign cube_sum = cube_high_q + (cube_low_q >> 6);

  hs_clock_gate u_lgate_power (
    .clk_in  (clk),
    .enable  (cube_new_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_power)
  );

  always_ff @(posedge gclk_power or negedge rst_n) begin
    if (!rst_n) begin
      mu_q  <= '0;
      mu2_q <= '0;
      mu3_q <= '0;
    end else if (restart) begin
      mu_q  <= '0;
      mu2_q <= '0;
      mu3_q <= '0;
    end else begin
      mu_q  <= cube_mu_q;
      mu2_q <= cube_mu2_q;
      mu3_q <= cube_sum[17:6];
    end
  end

  // ----------------------------------------------------------------------
  // Interpolator, one instance each for I and Q
  // ----------------------------------------------------------------------

  // Every output takes two beats on the same multipliers, the high digits
  // of mu, mu2 and mu3 first. The first output beats at ages 0 and 1 with
  // the powers of the old position, a second output at ages 2 and 3.
  //
  // The digits are registered in the cycle before each beat, so that no
  // multiplexer sits in front of the multipliers. When the last power
  // stage loads in that cycle, its input is taken instead.
  logic [11:0] digit_source_mu;
  logic [11:0] digit_source_mu2;
  logic [11:0] digit_source_mu3;
  logic [5:0]  mu_digit_q;
  logic [5:0]  mu2_digit_q;
  logic [5:0]  mu3_digit_q;
  logic        gclk_digit;

  assign digit_source_mu  = cube_new_q ? cube_mu_q : mu_q;
  assign digit_source_mu2 = cube_new_q ? cube_mu2_q : mu2_q;
  assign digit_source_mu3 = cube_new_q ? cube_sum[17:6] : mu3_q;

  hs_clock_gate u_lgate_digit (
    .clk_in  (clk),
    .enable  (rot_valid | age_q[0] | age_q[1] | age_q[2]),
    .scan_en (scan_en),
    .clk_out (gclk_digit)
  );

  always_ff @(posedge gclk_digit) begin
    if (low_digit_next) begin
      mu_digit_q  <= digit_source_mu[5:0];
      mu2_digit_q <= digit_source_mu2[5:0];
      mu3_digit_q <= digit_source_mu3[5:0];
    end else begin
      mu_digit_q  <= digit_source_mu[11:6];
      mu2_digit_q <= digit_source_mu2[11:6];
      mu3_digit_q <= digit_source_mu3[11:6];
    end
  end

  logic signed [6:0] mu_digit;
  logic signed [6:0] mu2_digit;
  logic signed [6:0] mu3_digit;

  assign mu_digit  = {1'b0, mu_digit_q};
  assign mu2_digit = {1'b0, mu2_digit_q};
  assign mu3_digit = {1'b0, mu3_digit_q};

  logic gclk_product;
  logic gclk_high;
  logic gclk_low;
  logic gclk_output;

  hs_clock_gate u_lgate_product (
    .clk_in  (clk),
    .enable  (beat_q),
    .scan_en (scan_en),
    .clk_out (gclk_product)
  );

  hs_clock_gate u_lgate_high (
    .clk_in  (clk),
    .enable  (high_ready_q),
    .scan_en (scan_en),
    .clk_out (gclk_high)
  );

  hs_clock_gate u_lgate_low (
    .clk_in  (clk),
    .enable  (low_ready_q),
    .scan_en (scan_en),
    .clk_out (gclk_low)
  );

  hs_clock_gate u_lgate_output (
    .clk_in  (clk),
    .enable  (total_ready_q),
    .scan_en (scan_en),
    .clk_out (gclk_output)
  );

  logic [11:0] sample [2];
  logic [11:0] result [2];

  assign sample[0] = rot_i;
  assign sample[1] = rot_q;

  for (genvar part = 0; part < 2; part++) begin : g_part

    // Taps p1 to p3. The basis filters use p0 in the control cycle, so it
    // is not stored.
    logic signed [11:0] newest;
    logic signed [11:0] p1_q;
    logic signed [11:0] p2_q;
    logic signed [11:0] p3_q;

    assign newest = sample[part];

    always_ff @(posedge gclk_control or negedge rst_n) begin
      if (!rst_n) begin
        p1_q <= '0;
        p2_q <= '0;
        p3_q <= '0;
      end else if (restart) begin
        p1_q <= '0;
        p2_q <= '0;
        p3_q <= '0;
      end else begin
        p1_q <= p2_q;
        p2_q <= p3_q;
        p3_q <= newest;
      end
    end

    // Basis filters on the shifted taps (p1, p2, p3, newest)
    logic signed [12:0] b1_q;
    logic signed [15:0] b2_q;
    logic signed [14:0] b3_q;

    always_ff @(posedge gclk_control) begin
      b1_q <= 13'(p3_q) - 13'(p1_q);
      b2_q <= 16'sd2 * p1_q - 16'sd5 * p2_q + 16'sd4 * p3_q - 16'(newest);
      b3_q <= 15'sd3 * p2_q - 15'sd3 * p3_q + 15'(newest) - 15'(p1_q);
    end

    // Digit products
    logic signed [18:0] b1_product_q;
    logic signed [21:0] b2_product_q;
    logic signed [20:0] b3_product_q;

    always_ff @(posedge gclk_product) begin
      b1_product_q <= b1_q * mu_digit;
      b2_product_q <= b2_q * mu2_digit;
      b3_product_q <= b3_q * mu3_digit;
    end

    // High sum with p1 * 2^13, low sum with the rounding constant 2^12
    logic signed [22:0] product_sum;
    logic signed [22:0] high_q;
    logic signed [22:0] low_q;

    assign product_sum = 23'(b1_product_q) + 23'(b2_product_q) + 23'(b3_product_q);

    always_ff @(posedge gclk_high) begin
      high_q <= product_sum + (23'(p1_q) <<< 7);
    end

    always_ff @(posedge gclk_low) begin
      low_q <= product_sum + 23'sd4096;
    end

    // (high * 64 + low) >>> 13 is formed as (high + (low >>> 6)) >>> 7.
    logic signed [23:0] total;
    logic        [11:0] result_q;

    assign total = 24'(high_q) + 24'(low_q >>> 6);

    always_ff @(posedge gclk_output) begin
      result_q <= saturate(total[23:7]);
    end

    assign result[part] = result_q;

  end

  assign z_i = result[0];
  assign z_q = result[1];

  // ----------------------------------------------------------------------
  // Valid bits, acknowledge and busy
  // ----------------------------------------------------------------------

  // age_q[k] is set k + 1 cycles after the control cycle. A first output
  // is in the output register from age 4 and z_valid flags it at age 5.
  // A second output is loaded for age 6 and flagged in the same cycle.
  logic [5:0] age_next;
  logic       square_new_next;
  logic       cube_new_next;
  logic       beat_next;
  logic       high_ready_next;
  logic       low_ready_next;
  logic       total_ready_next;
  logic       output_next;

  assign age_next         = {age_q[4:0], rot_valid} & {6{~restart}};
  assign square_new_next  = ((rot_valid & first_output) | position_ready) & ~restart;
  assign cube_new_next    = square_new_q & ~restart;
  assign beat_next        = ((rot_valid & first_output) | (age_q[0] & first_q) | (age_q[1] & second_q) | (age_q[2] & second_q)) & ~restart;
  assign low_digit_next   = age_q[0] | age_q[2];
  assign high_ready_next  = beat_q & ~low_digit_q & ~restart;
  assign low_ready_next   = beat_q & low_digit_q & ~restart;
  assign total_ready_next = low_ready_q & ~restart;
  assign output_next      = ((age_q[4] & first_q) | (age_q[5] & second_q)) & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q         <= '0;
      square_new_q  <= 1'b0;
      cube_new_q    <= 1'b0;
      beat_q        <= 1'b0;
      low_digit_q   <= 1'b0;
      high_ready_q  <= 1'b0;
      low_ready_q   <= 1'b0;
      total_ready_q <= 1'b0;
      z_valid       <= 1'b0;
      restart_ack   <= 1'b0;
      busy          <= 1'b0;
    end else begin
      age_q         <= age_next;
      square_new_q  <= square_new_next;
      cube_new_q    <= cube_new_next;
      beat_q        <= beat_next;
      low_digit_q   <= low_digit_next;
      high_ready_q  <= high_ready_next;
      low_ready_q   <= low_ready_next;
      total_ready_q <= total_ready_next;
      z_valid       <= output_next;
      restart_ack   <= restart;
      busy          <= (|age_next) | square_new_next | cube_new_next | beat_next | high_ready_next | low_ready_next | total_ready_next | output_next | restart;
    end
  end

endmodule
