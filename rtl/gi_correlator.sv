// ----------------------------------------------------------------------
// gi_correlator.sv
// Guard-interval correlation, span peak and angle
// ----------------------------------------------------------------------

module gi_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command and configuration
  input  logic        restart,
  output logic        restart_ack,
  output logic        busy,
  input  logic [2:0]  cfg_nmode,
  input  logic [13:0] cfg_guard,
  input  logic [10:0] cfg_tq,

  // corrected samples
  input  logic        z_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,

  // delay line
  output logic        wr_valid,
  output logic [3:0]  wr_nibble,
  input  logic        tap_valid,
  input  logic [3:0]  tap_cur,
  input  logic [3:0]  tap_n,
  input  logic [3:0]  tap_g,
  input  logic [3:0]  tap_gn,

  // acquisition step reaches the NCO
  input  logic        correction,

  // span result
  output logic        span_valid,
  output logic [15:0] span_peak,
  output logic [15:0] span_angle
);

  // Latency from the z_valid cycle of the last sample of a span to
  // span_valid: quantizer 1, delay line 1, sum terms 1, sums 1,
  // magnitudes 1, metric 1, peak 1, CORDIC load 1 and iterations 6
  localparam int CORDIC_ITERATIONS = 2;
  localparam int SPAN_LATENCY      = 8 + 12 / CORDIC_ITERATIONS;

  // Code {sign, mag} of one component
  function automatic logic [1:0] quantize(input logic [11:0] value, input logic [10:0] threshold);
    logic [10:0] folded;
    folded = value[11] ? ~value[10:0] : value[10:0];
    return {value[11], folded >= threshold};
  endfunction

  // Code to -3, -1, 1 or 3
  function automatic logic signed [5:0] level(input logic [1:0] code);
    case (code)
      2'b00:   return 6'sd1;
      2'b01:   return 6'sd3;
      2'b10:   return -6'sd1;
      default: return -6'sd3;
    endcase
  endfunction

  typedef struct packed {
    logic signed [5:0] re;
    logic signed [5:0] im;
    logic        [5:0] energy;
  } term_t;

  // r(a) * conj(r(b)) and |r(a)|^2 + |r(b)|^2
  function automatic term_t product(input logic [3:0] a, input logic [3:0] b);
    logic signed [5:0] ai;
    logic signed [5:0] aq;
    logic signed [5:0] bi;
    logic signed [5:0] bq;
    term_t             t;
    ai       = level(a[3:2]);
    aq       = level(a[1:0]);
    bi       = level(b[3:2]);
    bq       = level(b[1:0]);
    t.re     = ai * bi + aq * bq;
    t.im     = aq * bi - ai * bq;
    t.energy = ai * ai + aq * aq + bi * bi + bq * bq;
    return t;
  endfunction

  // ----------------------------------------------------------------------
  // Command
  // ----------------------------------------------------------------------

  logic restart_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_ack_q <= 1'b0;
    end else begin
      restart_ack_q <= restart;
    end
  end

  assign restart_ack = restart_ack_q;

  // ----------------------------------------------------------------------
  // Quantizer
  // ----------------------------------------------------------------------

  logic       gclk_quant;
  logic       wr_valid_q;
  logic [3:0] wr_nibble_q;

  hs_clock_gate u_lgate_quant (
    .clk_in  (clk),
    .enable  (z_valid),
    .scan_en (scan_en),
    .clk_out (gclk_quant)
  );

  always_ff @(posedge gclk_quant) begin
    wr_nibble_q <= {quantize(z_i, cfg_tq), quantize(z_q, cfg_tq)};
  end

  assign wr_valid  = wr_valid_q;
  assign wr_nibble = wr_nibble_q;

  // ----------------------------------------------------------------------
  // Span position
  // ----------------------------------------------------------------------

  logic        gclk_position;
  logic [15:0] position_q;
  logic        spans_done_q;
  logic [15:0] span_last;
  logic        accept;
  logic        span_first;
  logic        span_end;
  logic        add_term;

  assign accept     = tap_valid & ~restart;
  assign span_last  = (16'd1024 << cfg_nmode) + 16'(cfg_guard) - 16'd1;
  assign span_first = (position_q == 16'd0);
  assign span_end   = (position_q == span_last);

  // Sample m >= N, so r(m - N) was written after restart
  assign add_term = spans_done_q | ((position_q >> (5'd10 + 5'(cfg_nmode))) != 16'd0);

  hs_clock_gate u_lgate_position (
    .clk_in  (clk),
    .enable  (tap_valid | restart),
    .scan_en (scan_en),
    .clk_out (gclk_position)
  );

  always_ff @(posedge gclk_position or negedge rst_n) begin
    if (!rst_n) begin
      position_q   <= 16'd0;
      spans_done_q <= 1'b0;
    end else if (restart) begin
      position_q   <= 16'd0;
      spans_done_q <= 1'b0;
    end else if (span_end) begin
      position_q   <= 16'd0;
      spans_done_q <= 1'b1;
    end else begin
      position_q <= position_q + 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Blanking after an acquisition correction
  // ----------------------------------------------------------------------
  // A sample accepted within 12 cycles of the correction was made from an
  // input that added the old step, so it is not counted. A span that ends
  // before N + G samples have been counted reports nothing, because its
  // products mix samples derotated at two frequencies.
  localparam logic [3:0] SETTLE_CYCLES = 4'd11;

  logic        gclk_blank;
  logic [3:0]  settle_q;
  logic [15:0] remaining_q;
  logic        settling;
  logic        blanked;

  assign settling = settle_q != 4'd0;
  assign blanked  = correction | settling | (remaining_q > 16'd1);

  hs_clock_gate u_lgate_blank (
    .clk_in  (clk),
    .enable  (correction | settling | accept | restart),
    .scan_en (scan_en),
    .clk_out (gclk_blank)
  );

  always_ff @(posedge gclk_blank or negedge rst_n) begin
    if (!rst_n) begin
      settle_q    <= 4'd0;
      remaining_q <= 16'd0;
    end else if (restart) begin
      settle_q    <= 4'd0;
      remaining_q <= 16'd0;
    end else if (correction) begin
      settle_q    <= SETTLE_CYCLES;
      remaining_q <= span_last + 16'd1;
    end else if (settling) begin
      settle_q <= settle_q - 4'd1;
    end else if (accept && remaining_q != 16'd0) begin
      remaining_q <= remaining_q - 16'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Sum terms
  // ----------------------------------------------------------------------

  logic              gclk_delta;
  term_t             term_new;
  term_t             term_old;
  logic signed [6:0] delta_re_q;
  logic signed [6:0] delta_im_q;
  logic signed [6:0] delta_energy_q;

  assign term_new = product(tap_cur, tap_n);
  assign term_old = product(tap_g, tap_gn);

  hs_clock_gate u_lgate_delta (
    .clk_in  (clk),
    .enable  (tap_valid),
    .scan_en (scan_en),
    .clk_out (gclk_delta)
  );

  // The term at m - G leaves only once it was added, which is from the
  // second span on. Masking also keeps unwritten memory out of the sums.
  always_ff @(posedge gclk_delta) begin
    delta_re_q     <= (add_term     ? 7'(term_new.re)     : 7'sd0)
                    - (spans_done_q ? 7'(term_old.re)     : 7'sd0);
    delta_im_q     <= (add_term     ? 7'(term_new.im)     : 7'sd0)
                    - (spans_done_q ? 7'(term_old.im)     : 7'sd0);
    delta_energy_q <= (add_term     ? 7'(term_new.energy) : 7'sd0)
                    - (spans_done_q ? 7'(term_old.energy) : 7'sd0);
  end

  // ----------------------------------------------------------------------
  // Running sums
  // ----------------------------------------------------------------------

  logic               gclk_sum;
  logic               delta_valid_q;
  logic signed [19:0] gamma_re_q;
  logic signed [19:0] gamma_im_q;
  logic        [19:0] phi_q;

  hs_clock_gate u_lgate_sum (
    .clk_in  (clk),
    .enable  (delta_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      gamma_re_q <= 20'sd0;
      gamma_im_q <= 20'sd0;
      phi_q      <= 20'd0;
    end else if (restart) begin
      gamma_re_q <= 20'sd0;
      gamma_im_q <= 20'sd0;
      phi_q      <= 20'd0;
    end else begin
      gamma_re_q <= gamma_re_q + 20'(delta_re_q);
      gamma_im_q <= gamma_im_q + 20'(delta_im_q);
      phi_q      <= phi_q + 20'(delta_energy_q);
    end
  end

  // ----------------------------------------------------------------------
  // Magnitudes
  // ----------------------------------------------------------------------

  logic               gclk_magnitude;
  logic               sum_valid_q;
  logic        [19:0] abs_re;
  logic        [19:0] abs_im;
  logic        [19:0] larger_q;
  logic        [18:0] smaller_half_q;
  logic        [17:0] phi_quarter_q;
  logic signed [19:0] sum_re_q;
  logic signed [19:0] sum_im_q;

  assign abs_re = gamma_re_q[19] ? 20'(-gamma_re_q) : 20'(gamma_re_q);
  assign abs_im = gamma_im_q[19] ? 20'(-gamma_im_q) : 20'(gamma_im_q);

  hs_clock_gate u_lgate_magnitude (
    .clk_in  (clk),
    .enable  (sum_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_magnitude)
  );

  always_ff @(posedge gclk_magnitude) begin
    if (abs_im > abs_re) begin
      larger_q       <= abs_im;
      smaller_half_q <= abs_re[19:1];
    end else begin
      larger_q       <= abs_re;
      smaller_half_q <= abs_im[19:1];
    end
    phi_quarter_q <= phi_q[19:2];
    sum_re_q      <= gamma_re_q;
    sum_im_q      <= gamma_im_q;
  end

  // ----------------------------------------------------------------------
  // Metric
  // ----------------------------------------------------------------------

  logic               gclk_metric;
  logic               magnitude_valid_q;
  logic signed [21:0] metric_q;
  logic signed [19:0] metric_re_q;
  logic signed [19:0] metric_im_q;

  hs_clock_gate u_lgate_metric (
    .clk_in  (clk),
    .enable  (magnitude_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_metric)
  );

  always_ff @(posedge gclk_metric) begin
    metric_q    <= 22'(larger_q) + 22'(smaller_half_q) - 22'(phi_quarter_q);
    metric_re_q <= sum_re_q;
    metric_im_q <= sum_im_q;
  end

  // ----------------------------------------------------------------------
  // Peak
  // ----------------------------------------------------------------------

  logic               gclk_peak;
  logic               gclk_report;
  logic               metric_valid_q;
  logic               metric_first_q;
  logic               metric_end_q;
  logic               better;
  logic        [15:0] sample_position;
  logic        [15:0] sample_position_q;
  logic signed [21:0] best_q;
  logic        [15:0] best_position_q;
  logic signed [19:0] best_re_q;
  logic signed [19:0] best_im_q;
  logic        [15:0] span_peak_q;

  // A later equal metric keeps the earlier peak
  assign better          = metric_first_q | (metric_q > best_q);
  assign sample_position = metric_first_q ? 16'd0 : sample_position_q + 16'd1;

  hs_clock_gate u_lgate_peak (
    .clk_in  (clk),
    .enable  (metric_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_peak)
  );

  always_ff @(posedge gclk_peak) begin
    sample_position_q <= sample_position;
    if (better) begin
      best_q          <= metric_q;
      best_position_q <= sample_position;
      best_re_q       <= metric_re_q;
      best_im_q       <= metric_im_q;
    end
  end

  hs_clock_gate u_lgate_report (
    .clk_in  (clk),
    .enable  (metric_valid_q & metric_end_q),
    .scan_en (scan_en),
    .clk_out (gclk_report)
  );

  always_ff @(posedge gclk_report) begin
    span_peak_q <= better ? sample_position : best_position_q;
  end

  // ----------------------------------------------------------------------
  // Pipeline valid bits
  // ----------------------------------------------------------------------

  logic [1:0] delta_flags_q;
  logic [1:0] sum_flags_q;
  logic [1:0] magnitude_flags_q;
  logic       angle_start_q;
  logic       busy_q;
  logic       cordic_busy;

  // Flags {first, end} travel with each sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q        <= 1'b0;
      delta_valid_q     <= 1'b0;
      sum_valid_q       <= 1'b0;
      magnitude_valid_q <= 1'b0;
      metric_valid_q    <= 1'b0;
      angle_start_q     <= 1'b0;
      delta_flags_q     <= 2'd0;
      sum_flags_q       <= 2'd0;
      magnitude_flags_q <= 2'd0;
      metric_first_q    <= 1'b0;
      metric_end_q      <= 1'b0;
      busy_q            <= 1'b0;
    end else begin
      wr_valid_q        <= z_valid & ~restart;
      delta_valid_q     <= accept;
      sum_valid_q       <= delta_valid_q & ~restart;
      magnitude_valid_q <= sum_valid_q & ~restart;
      metric_valid_q    <= magnitude_valid_q & ~restart;
      angle_start_q     <= metric_valid_q & metric_end_q & ~restart;
      if (accept) begin
        delta_flags_q <= {span_first, span_end & ~blanked};
      end else begin
        delta_flags_q <= 2'd0;
      end
      sum_flags_q       <= delta_flags_q;
      magnitude_flags_q <= sum_flags_q;
      metric_first_q    <= magnitude_flags_q[1];
      metric_end_q      <= magnitude_flags_q[0];
      busy_q            <= restart | z_valid | accept | delta_valid_q | sum_valid_q
                         | magnitude_valid_q | (metric_valid_q & metric_end_q);
    end
  end

  // ----------------------------------------------------------------------
  // Angle
  // ----------------------------------------------------------------------

  vec_cordic #(
    .ITERATIONS_PER_CYCLE (CORDIC_ITERATIONS)
  ) u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (restart),
    .start   (angle_start_q),
    .done    (span_valid),
    .busy    (cordic_busy),
    .x_in    (best_re_q),
    .y_in    (best_im_q),
    .angle   (span_angle)
  );

  assign span_peak = span_peak_q;
  assign busy      = busy_q | cordic_busy | settling;

endmodule
