// ----------------------------------------------------------------------
// loop_filters.sv
// Frequency, sampling-rate and timing loop filters
// ----------------------------------------------------------------------

module loop_filters (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // span results from the guard-interval correlator
  input  logic               span_valid,
  input  logic [15:0]        span_peak,
  input  logic [15:0]        span_angle,

  // integer offset from the continual-pilot correlator
  input  logic               cp_found,
  input  logic [7:0]         cp_offset,

  // timing error from the scattered-pilot estimator
  input  logic               sp_err_valid,
  input  logic [15:0]        sp_err,

  // acquisition state from symbol timing
  input  logic [2:0]         acq_state,
  input  logic               lock_event,

  // configuration
  input  logic               cfg_freeze,
  input  logic [2:0]         cfg_nmode,
  input  logic [15:0]        span_length,
  input  logic [3:0]         cfg_kp_f,
  input  logic [3:0]         cfg_ki_f,
  input  logic [3:0]         cfg_kp_r,
  input  logic [3:0]         cfg_ki_r,
  input  logic [3:0]         cfg_kp_t,
  input  logic [3:0]         cfg_ki_t,

  // restart command
  input  logic               restart,
  output logic               restart_ack,

  // loop outputs
  output logic [31:0]        nco_step,
  output logic [25:0]        rate_step,
  output logic [15:0]        win_offset,

  // first cycle of each new loop value, for the receiving unit gates
  output logic               rate_loaded,
  output logic               offset_loaded,
  output logic               correction_loaded,

  // status values
  output logic [7:0]         int_offset,
  output logic [15:0]        gi_angle,
  output logic [15:0]        sp_error,

  output logic               busy
);

  // Fixed latencies, in cycles from the input pulse on this unit's port
  // to the first cycle in which the output port holds the new value.
  localparam int SPAN_TO_NCO_STEP   = 6;
  localparam int SPAN_TO_WIN_OFFSET = 5;
  localparam int LOCK_TO_NCO_STEP   = 4;
  localparam int CP_TO_NCO_STEP     = 4;
  localparam int SP_TO_RATE_STEP    = 4;

  localparam logic [2:0] STATE_INTEGER = 3'd2;
  localparam logic [2:0] STATE_TRACK   = 3'd4;

  localparam logic [25:0] RATE_NOMINAL = 26'd16777216;

  // ----------------------------------------------------------------------
  // Transfer registers from the east edge
  // ----------------------------------------------------------------------
  logic               gclk_sp_in;
  logic               gclk_cp_in;
  logic               sp_valid_q;
  logic signed [15:0] sp_error_q;
  logic               cp_valid_q;
  logic signed [7:0]  cp_offset_q;
  logic [2:0]         acq_state_q;
  logic               lock_q;

  hs_clock_gate u_lgate_sp_in (
    .clk_in  (clk),
    .enable  (sp_err_valid),
    .scan_en (scan_en),
    .clk_out (gclk_sp_in)
  );

  always_ff @(posedge gclk_sp_in) begin
    sp_error_q <= sp_err;
  end

  hs_clock_gate u_lgate_cp_in (
    .clk_in  (clk),
    .enable  (cp_found),
    .scan_en (scan_en),
    .clk_out (gclk_cp_in)
  );

  always_ff @(posedge gclk_cp_in) begin
    cp_offset_q <= cp_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_valid_q  <= 1'b0;
      cp_valid_q  <= 1'b0;
      lock_q      <= 1'b0;
      acq_state_q <= '0;
    end else begin
      sp_valid_q  <= sp_err_valid & ~restart;
      cp_valid_q  <= cp_found & ~restart;
      lock_q      <= lock_event & ~restart;
      acq_state_q <= acq_state;
    end
  end

  // ----------------------------------------------------------------------
  // Span register and lock values
  // ----------------------------------------------------------------------
  logic               gclk_span;
  logic               gclk_lock;
  logic               span_valid_q;
  logic [15:0]        span_peak_q;
  logic signed [15:0] span_angle_q;
  logic [15:0]        peak_lock_q;

  hs_clock_gate u_lgate_span (
    .clk_in  (clk),
    .enable  (span_valid | restart),
    .scan_en (scan_en),
    .clk_out (gclk_span)
  );

  always_ff @(posedge gclk_span or negedge rst_n) begin
    if (!rst_n) begin
      span_peak_q  <= '0;
      span_angle_q <= '0;
    end else if (restart) begin
      span_peak_q  <= '0;
      span_angle_q <= '0;
    end else begin
      span_peak_q  <= span_peak;
      span_angle_q <= span_angle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid_q <= 1'b0;
    end else begin
      span_valid_q <= span_valid & ~restart;
    end
  end

  // u_peak of the span that gave fractional lock
  hs_clock_gate u_lgate_lock (
    .clk_in  (clk),
    .enable  (lock_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_lock)
  );

  always_ff @(posedge gclk_lock or negedge rst_n) begin
    if (!rst_n) begin
      peak_lock_q <= '0;
    end else if (restart) begin
      peak_lock_q <= '0;
    end else begin
      peak_lock_q <= span_peak_q;
    end
  end

  // ----------------------------------------------------------------------
  // Loop events
  // ----------------------------------------------------------------------
  logic               track_span;
  logic               track_span_q;
  logic               rate_update;
  logic               integer_update;
  logic               gclk_timing;
  logic signed [17:0] timing_difference;
  logic signed [18:0] timing_double;
  logic signed [18:0] span_signed;
  logic signed [15:0] timing_error_q;

  assign track_span     = span_valid_q & (acq_state_q == STATE_TRACK) & ~cfg_freeze;
  assign rate_update    = sp_valid_q & (acq_state_q == STATE_TRACK) & ~cfg_freeze;
  assign integer_update = cp_valid_q & (acq_state_q == STATE_INTEGER);

  // Timing error, modulo N + G the short way round
  assign timing_difference = $signed({2'b0, span_peak_q}) - $signed({2'b0, peak_lock_q});
  assign timing_double     = {timing_difference, 1'b0};
  assign span_signed       = $signed({3'b0, span_length});

  hs_clock_gate u_lgate_timing (
    .clk_in  (clk),
    .enable  (track_span),
    .scan_en (scan_en),
    .clk_out (gclk_timing)
  );

  always_ff @(posedge gclk_timing) begin
    if (timing_double >= span_signed) begin
      timing_error_q <= 16'(timing_difference - span_signed[17:0]);
    end else if (timing_double < -span_signed) begin
      timing_error_q <= 16'(timing_difference + span_signed[17:0]);
    end else begin
      timing_error_q <= timing_difference[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_span_q <= 1'b0;
    end else begin
      track_span_q <= track_span & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Frequency and timing PI filters
  // ----------------------------------------------------------------------
  // One datapath serves both: the frequency error enters in the cycle
  // after the span register, the timing error one cycle later. The
  // operand select comes straight from track_span_q to keep the mux
  // out of the adder path.
  logic               span_pi_valid;
  logic [1:0]         span_pi_channel;
  logic signed [15:0] span_pi_error;
  logic [3:0]         span_pi_kp;
  logic [3:0]         span_pi_ki;
  logic               span_out_valid;
  logic [1:0]         span_out_channel;
  logic signed [31:0] span_out_value;
  logic               span_pi_busy;

  always_comb begin
    span_pi_valid   = track_span | track_span_q;
    span_pi_channel = 2'b01;
    span_pi_error   = span_angle_q;
    span_pi_kp      = cfg_kp_f;
    span_pi_ki      = cfg_ki_f;
    if (track_span_q) begin
      span_pi_channel = 2'b10;
      span_pi_error   = timing_error_q;
      span_pi_kp      = cfg_kp_t;
      span_pi_ki      = cfg_ki_t;
    end
  end

  pi_filter #(
    .CHANNELS (2)
  ) u_pi_span (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (restart),
    .in_valid    (span_pi_valid),
    .in_channel  (span_pi_channel),
    .in_error    (span_pi_error),
    .in_kp       (span_pi_kp),
    .in_ki       (span_pi_ki),
    .out_valid   (span_out_valid),
    .out_channel (span_out_channel),
    .out_value   (span_out_value),
    .busy        (span_pi_busy)
  );

  // ----------------------------------------------------------------------
  // Sampling-rate PI filter
  // ----------------------------------------------------------------------
  logic               rate_out_valid;
  logic               rate_out_channel;
  logic signed [31:0] rate_out_value;
  logic               rate_pi_busy;

  pi_filter #(
    .CHANNELS (1)
  ) u_pi_rate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (restart),
    .in_valid    (rate_update),
    .in_channel  (1'b1),
    .in_error    (sp_error_q),
    .in_kp       (cfg_kp_r),
    .in_ki       (cfg_ki_r),
    .out_valid   (rate_out_valid),
    .out_channel (rate_out_channel),
    .out_value   (rate_out_value),
    .busy        (rate_pi_busy)
  );

  // ----------------------------------------------------------------------
  // Farrow step
  // ----------------------------------------------------------------------
  logic               gclk_rate;
  logic signed [23:0] rate_term;
  logic signed [21:0] rate_clamped;

  assign rate_term = rate_out_value[31:8];

  always_comb begin
    if (rate_term > 24'sd1048576) begin
      rate_clamped = 22'sd1048576;
    end else if (rate_term < -24'sd1048576) begin
      rate_clamped = -22'sd1048576;
    end else begin
      rate_clamped = rate_term[21:0];
    end
  end

  hs_clock_gate u_lgate_rate (
    .clk_in  (clk),
    .enable  (rate_out_valid | restart),
    .scan_en (scan_en),
    .clk_out (gclk_rate)
  );

  always_ff @(posedge gclk_rate or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= RATE_NOMINAL;
    end else if (restart) begin
      rate_step <= RATE_NOMINAL;
    end else begin
      rate_step <= RATE_NOMINAL - 26'(rate_clamped);
    end
  end

  // ----------------------------------------------------------------------
  // Window offset
  // ----------------------------------------------------------------------
  logic gclk_window;
  logic window_update;

  assign window_update = span_out_valid & span_out_channel[1];

  hs_clock_gate u_lgate_window (
    .clk_in  (clk),
    .enable  (window_update | restart),
    .scan_en (scan_en),
    .clk_out (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      win_offset <= '0;
    end else if (restart) begin
      win_offset <= '0;
    end else begin
      win_offset <= span_out_value[31:16];
    end
  end

  // ----------------------------------------------------------------------
  // NCO step
  // ----------------------------------------------------------------------
  // The addend is x << (6 - NMODE) with x the lock angle, the integer
  // offset times 2^16, or the frequency filter output >>> 8.
  logic               frequency_update;
  logic               step_select;
  logic signed [23:0] step_operand;
  logic [2:0]         step_shift;
  logic               gclk_addend;
  logic               addend_valid_q;
  logic               addend_track_q;
  logic               addend_integer_q;
  logic [31:0]        addend_q;
  logic [31:0]        step_sum;
  logic               gclk_step;
  logic [31:0]        step_q;
  logic [31:0]        step_lock_q;
  logic               step_loaded_q;
  logic               correction_q;
  logic               gclk_transfer;

  assign frequency_update = span_out_valid & span_out_channel[0];
  assign step_select      = frequency_update | lock_q | integer_update;
  assign step_shift       = 3'd6 - cfg_nmode;

  always_comb begin
    if (frequency_update) begin
      step_operand = span_out_value[31:8];
    end else if (lock_q) begin
      step_operand = 24'(span_angle_q);
    end else begin
      step_operand = {cp_offset_q, 16'd0};
    end
  end

  hs_clock_gate u_lgate_addend (
    .clk_in  (clk),
    .enable  (step_select),
    .scan_en (scan_en),
    .clk_out (gclk_addend)
  );

  always_ff @(posedge gclk_addend) begin
    addend_q         <= 32'(step_operand) << step_shift;
    addend_track_q   <= frequency_update;
    addend_integer_q <= ~frequency_update & ~lock_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_valid_q <= 1'b0;
      step_loaded_q  <= 1'b0;
      correction_q   <= 1'b0;
    end else begin
      addend_valid_q <= step_select & ~restart;
      step_loaded_q  <= addend_valid_q | restart;
      correction_q   <= addend_valid_q & ~addend_track_q & ~restart;
    end
  end

  // In track the step is rebuilt from the value after the integer result
  assign step_sum = (addend_track_q ? step_lock_q : step_q) + addend_q;

  hs_clock_gate u_lgate_step (
    .clk_in  (clk),
    .enable  (addend_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_step)
  );

  always_ff @(posedge gclk_step or negedge rst_n) begin
    if (!rst_n) begin
      step_q      <= '0;
      step_lock_q <= '0;
    end else if (restart) begin
      step_q      <= '0;
      step_lock_q <= '0;
    end else begin
      step_q <= step_sum;
      if (addend_integer_q) begin
        step_lock_q <= step_sum;
      end
    end
  end

  // Transfer register towards the west edge
  hs_clock_gate u_lgate_transfer (
    .clk_in  (clk),
    .enable  (step_loaded_q),
    .scan_en (scan_en),
    .clk_out (gclk_transfer)
  );

  always_ff @(posedge gclk_transfer or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= '0;
    end else begin
      nco_step <= step_q;
    end
  end

  // ----------------------------------------------------------------------
  // New values for the receiving units
  // ----------------------------------------------------------------------
  // The Farrow and symbol timing copy rate_step and win_offset on their
  // own unit clocks, so each new value opens their gates for one cycle.
  // The guard correlator is told when an acquisition step reaches the NCO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_loaded       <= 1'b0;
      offset_loaded     <= 1'b0;
      correction_loaded <= 1'b0;
    end else begin
      rate_loaded       <= rate_out_valid & ~restart;
      offset_loaded     <= window_update & ~restart;
      correction_loaded <= correction_q & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Status values
  // ----------------------------------------------------------------------
  logic gclk_status_cp;
  logic gclk_status_sp;

  assign gi_angle = span_angle_q;

  hs_clock_gate u_lgate_status_cp (
    .clk_in  (clk),
    .enable  (cp_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_status_cp)
  );

  always_ff @(posedge gclk_status_cp or negedge rst_n) begin
    if (!rst_n) begin
      int_offset <= '0;
    end else if (restart) begin
      int_offset <= '0;
    end else begin
      int_offset <= cp_offset_q;
    end
  end

  hs_clock_gate u_lgate_status_sp (
    .clk_in  (clk),
    .enable  (sp_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_status_sp)
  );

  always_ff @(posedge gclk_status_sp or negedge rst_n) begin
    if (!rst_n) begin
      sp_error <= '0;
    end else if (restart) begin
      sp_error <= '0;
    end else begin
      sp_error <= sp_error_q;
    end
  end

  // ----------------------------------------------------------------------
  // Restart acknowledge and busy
  // ----------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_ack <= 1'b0;
      busy        <= 1'b0;
    end else begin
      restart_ack <= restart;
      busy        <= span_valid | cp_found | sp_err_valid | lock_event
                   | span_valid_q | cp_valid_q | sp_valid_q | lock_q
                   | track_span | track_span_q | span_pi_busy | rate_pi_busy
                   | span_out_valid | rate_out_valid
                   | addend_valid_q | step_loaded_q | restart | restart_ack;
    end
  end

endmodule
