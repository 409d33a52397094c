// ----------------------------------------------------------------------
// sym_timing.sv
// Sample counter, FFT window start and acquisition control
// ----------------------------------------------------------------------

module sym_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // corrected samples after the transfer registers
  input  logic        z_valid,
  input  logic [11:0] z_i,
  input  logic [11:0] z_q,

  // span results from the guard-interval correlator
  input  logic        span_valid,
  input  logic [15:0] span_peak,

  // pilot units and timing loop
  input  logic        cp_found,
  input  logic        sp_phase_valid,
  input  logic [15:0] win_offset,

  // configuration
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_nmode,
  input  logic [13:0] cfg_guard,
  input  logic [3:0]  cfg_gi_spans,
  input  logic [3:0]  cfg_backoff,

  // restart command
  input  logic        restart,
  output logic        restart_ack,

  // samples to the FFT
  output logic [23:0] fft_data,
  output logic        fft_valid,
  output logic        fft_symbol_start,
  output logic [2:0]  fft_mode,

  // acquisition control and status
  output logic [2:0]  acq_state,
  output logic        lock_event,
  output logic        corr_event,
  output logic [15:0] window,
  output logic [15:0] span_length,
  output logic        ev_lock,
  output logic        ev_int_found,
  output logic        cp_run,
  output logic        sp_run,
  output logic        sp_track,

  output logic        busy
);

  // Fixed latencies in cycles, from the input pulse on this unit's port
  // to the first cycle in which the new value is visible.
  localparam int SPAN_TO_STATE      = 2;
  localparam int SPAN_TO_WINDOW     = 10;
  localparam int OFFSET_TO_WINDOW   = 10;
  localparam int CP_TO_STATE        = 1;
  localparam int PHASE_TO_STATE     = 1;
  localparam int Z_TO_FFT           = 1;

  // Samples lag the correlator by the two transfer registers, so restart
  // acts on the sample count two cycles late.
  localparam int SAMPLE_RESTART_DELAY = 2;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_SEARCH  = 3'd1;
  localparam logic [2:0] STATE_INTEGER = 3'd2;
  localparam logic [2:0] STATE_PILOT   = 3'd3;
  localparam logic [2:0] STATE_TRACK   = 3'd4;

  localparam logic [3:0] STEP_FIRST = 4'd6;
  localparam logic [3:0] STEP_FOLD  = 4'd7;

  // ----------------------------------------------------------------------
  // Span geometry
  // ----------------------------------------------------------------------
  logic [15:0]        span_length_q;
  logic signed [15:0] window_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_length_q  <= '0;
      window_shift_q <= '0;
    end else begin
      span_length_q  <= (16'd1024 << cfg_nmode) + 16'(cfg_guard);
      window_shift_q <= $signed(16'(cfg_guard) + 16'd1) - $signed(16'(cfg_backoff));
    end
  end

  // ----------------------------------------------------------------------
  // Sample counter and output register
  // ----------------------------------------------------------------------
  logic [SAMPLE_RESTART_DELAY-1:0] restart_delay_q;
  logic                            count_clear;
  logic                            gclk_count;
  logic                            gclk_output;
  logic [15:0]                     position_q;
  logic [15:0]                     window_q;
  logic                            locked_q;
  logic                            window_hit;
  logic                            window_match;
  logic                            window_wrap;
  logic                            start_late;
  logic                            start_late_q;
  logic                            start_skip;
  logic                            start_skip_q;
  logic                            window_moved_q;
  logic                            window_up_q;
  logic [15:0]                     window_previous_q;
  logic [16:0]                     position_next;

  // A tracking update moves W while the first samples of a span are being
  // decided, with p (position_q) the next sample to be decided. The change
  // is judged on the window's next start still to come, with the offset
  // unwrapped: that start lies at the old W if W is at or above p, else at
  // W + N + G in the next span. A move down wraps (crosses 0) when the new
  // W lies above the old one, and a move up when it lies below.
  // - start_late: the moved start lies below p, and the window starts with
  //   sample p: a plain move down from at or above p to below p, a wrap
  //   down from at or above p, or a wrap down from below p to below p.
  // - start_skip: the moved start lies at N + G or beyond, so the span gets
  //   no start and a new W at or above p is skipped once: a plain move up
  //   from below p, or a wrap up from at or above p.
  // Every other move keeps the plain match at the new W.
  assign window_wrap   = window_up_q ? (window_q < window_previous_q)
                                     : (window_previous_q < window_q);
  assign start_late    = window_moved_q & ~window_up_q
                       & (((window_q < position_q) & ((position_q <= window_previous_q) | window_wrap))
                          | ((position_q <= window_previous_q) & window_wrap));
  assign start_skip    = window_moved_q & window_up_q & (position_q <= window_q)
                       & ((window_previous_q < position_q) | window_wrap);
  assign window_match  = (position_q == window_q) & ~start_skip & ~start_skip_q;
  assign count_clear   = restart_delay_q[SAMPLE_RESTART_DELAY-1];
  assign window_hit    = locked_q & (window_match | start_late | start_late_q) & ~count_clear;
  assign position_next = {1'b0, position_q} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delay_q <= '0;
    end else begin
      restart_delay_q <= {restart_delay_q[SAMPLE_RESTART_DELAY-2:0], restart};
    end
  end

  hs_clock_gate u_lgate_count (
    .clk_in  (clk),
    .enable  (z_valid | count_clear),
    .scan_en (scan_en),
    .clk_out (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (count_clear) begin
      position_q <= '0;
    end else if (position_next >= {1'b0, span_length_q}) begin
      position_q <= '0;
    end else begin
      position_q <= position_next[15:0];
    end
  end

  hs_clock_gate u_lgate_output (
    .clk_in  (clk),
    .enable  (z_valid),
    .scan_en (scan_en),
    .clk_out (gclk_output)
  );

  always_ff @(posedge gclk_output or negedge rst_n) begin
    if (!rst_n) begin
      fft_data <= '0;
      fft_mode <= '0;
    end else begin
      fft_data <= {z_i, z_q};
      fft_mode <= cfg_nmode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid        <= 1'b0;
      fft_symbol_start <= 1'b0;
    end else begin
      fft_valid        <= z_valid;
      fft_symbol_start <= z_valid & window_hit;
    end
  end

  // ----------------------------------------------------------------------
  // Transfer registers from the middle
  // ----------------------------------------------------------------------
  logic        gclk_span;
  logic        span_valid_q;
  logic [15:0] span_peak_q;
  logic [15:0] offset_q;

  hs_clock_gate u_lgate_span (
    .clk_in  (clk),
    .enable  (span_valid),
    .scan_en (scan_en),
    .clk_out (gclk_span)
  );

  always_ff @(posedge gclk_span) begin
    span_peak_q <= span_peak;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid_q <= 1'b0;
      offset_q     <= '0;
    end else if (restart) begin
      span_valid_q <= 1'b0;
      offset_q     <= '0;
    end else begin
      span_valid_q <= span_valid;
      offset_q     <= win_offset;
    end
  end

  // ----------------------------------------------------------------------
  // Acquisition state
  // ----------------------------------------------------------------------
  logic [2:0] state_q;
  logic [2:0] state_next;
  logic [3:0] span_count_q;
  logic [3:0] span_count_next;
  logic       lock_now;
  logic       integer_now;
  logic       track_now;

  assign lock_now    = cfg_enable & ~restart & (state_q == STATE_SEARCH) & span_valid_q
                     & ((span_count_q + 4'd1) >= cfg_gi_spans);
  assign integer_now = cfg_enable & ~restart & (state_q == STATE_INTEGER) & cp_found;
  assign track_now   = cfg_enable & ~restart & (state_q == STATE_PILOT) & sp_phase_valid;

  always_comb begin
    state_next      = state_q;
    span_count_next = span_count_q;
    if (!cfg_enable) begin
      state_next      = STATE_IDLE;
      span_count_next = '0;
    end else if (restart || state_q == STATE_IDLE) begin
      state_next      = STATE_SEARCH;
      span_count_next = '0;
    end else if (lock_now) begin
      state_next      = STATE_INTEGER;
      span_count_next = '0;
    end else if (state_q == STATE_SEARCH && span_valid_q) begin
      span_count_next = span_count_q + 4'd1;
    end else if (integer_now) begin
      state_next = STATE_PILOT;
    end else if (track_now) begin
      state_next = STATE_TRACK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= STATE_IDLE;
      span_count_q <= '0;
      cp_run       <= 1'b0;
      sp_run       <= 1'b0;
      sp_track     <= 1'b0;
      lock_event   <= 1'b0;
      ev_lock      <= 1'b0;
      corr_event   <= 1'b0;
      ev_int_found <= 1'b0;
    end else begin
      state_q      <= state_next;
      span_count_q <= span_count_next;
      cp_run       <= state_next == STATE_INTEGER;
      sp_run       <= (state_next == STATE_PILOT) || (state_next == STATE_TRACK);
      sp_track     <= state_next == STATE_TRACK;
      lock_event   <= lock_now;
      ev_lock      <= lock_now;
      corr_event   <= lock_now | integer_now;
      ev_int_found <= integer_now;
    end
  end

  assign acq_state = state_q;

  // ----------------------------------------------------------------------
  // Window start
  // ----------------------------------------------------------------------
  // Window positions are reduced modulo N + G by trial subtraction of
  // (N + G) << j for j = 6 down to 0, after one fold of (N + G) << 6 that
  // makes a negative value positive. A reduction takes nine cycles.
  logic               reduce_active_q;
  logic               reduce_lock_q;
  logic [3:0]         reduce_step_q;
  logic signed [23:0] remainder_q;
  logic signed [23:0] remainder_trial;
  logic [15:0]        window_lock_q;
  logic [15:0]        offset_used_q;
  logic               reduce_track;
  logic               reduce_start;
  logic signed [23:0] reduce_load;
  logic signed [23:0] multiple;
  logic signed [23:0] divisor_negated_q;
  logic               gclk_reduce;

  assign reduce_track = cfg_enable & ~restart & locked_q & ~reduce_active_q
                      & (offset_q != offset_used_q);
  assign reduce_start = lock_now | reduce_track;

  always_comb begin
    if (lock_now) begin
      reduce_load = 24'($signed({1'b0, span_peak_q})) + 24'(window_shift_q);
    end else begin
      reduce_load = 24'($signed({1'b0, window_lock_q})) + 24'($signed(offset_q));
    end
  end

  // The trial term starts at -(N + G) << 6 and halves after every trial
  assign multiple        = (reduce_step_q == STEP_FOLD) ? $signed({2'd0, span_length_q, 6'd0})
                                                        : divisor_negated_q;
  assign remainder_trial = remainder_q + multiple;

  hs_clock_gate u_lgate_reduce (
    .clk_in  (clk),
    .enable  (reduce_start | reduce_active_q),
    .scan_en (scan_en),
    .clk_out (gclk_reduce)
  );

  always_ff @(posedge gclk_reduce) begin
    if (reduce_start) begin
      remainder_q       <= reduce_load;
      divisor_negated_q <= -$signed({2'd0, span_length_q, 6'd0});
    end else if (reduce_step_q == STEP_FOLD) begin
      if (remainder_q < 0) begin
        remainder_q <= remainder_trial;
      end
    end else begin
      if (remainder_trial >= 0) begin
        remainder_q <= remainder_trial;
      end
      divisor_negated_q <= divisor_negated_q >>> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_active_q   <= 1'b0;
      reduce_lock_q     <= 1'b0;
      reduce_step_q     <= STEP_FOLD;
      window_q          <= '0;
      window_lock_q     <= '0;
      offset_used_q     <= '0;
      locked_q          <= 1'b0;
      window_moved_q    <= 1'b0;
      window_up_q       <= 1'b0;
      window_previous_q <= '0;
    end else if (restart || !cfg_enable) begin
      reduce_active_q   <= 1'b0;
      reduce_lock_q     <= 1'b0;
      reduce_step_q     <= STEP_FOLD;
      window_q          <= '0;
      window_lock_q     <= '0;
      offset_used_q     <= '0;
      locked_q          <= 1'b0;
      window_moved_q    <= 1'b0;
      window_up_q       <= 1'b0;
      window_previous_q <= '0;
    end else if (reduce_start) begin
      reduce_active_q <= 1'b1;
      reduce_lock_q   <= lock_now;
      reduce_step_q   <= STEP_FOLD;
      window_moved_q  <= 1'b0;
      if (!lock_now) begin
        offset_used_q <= offset_q;
        window_up_q   <= $signed(offset_q) > $signed(offset_used_q);
      end
    end else if (reduce_active_q) begin
      if (reduce_step_q == STEP_FOLD) begin
        reduce_step_q <= STEP_FIRST;
      end else if (reduce_step_q != 4'd0) begin
        reduce_step_q <= reduce_step_q - 4'd1;
      end else begin
        reduce_active_q   <= 1'b0;
        window_q          <= (remainder_trial >= 0) ? remainder_trial[15:0] : remainder_q[15:0];
        window_moved_q    <= ~reduce_lock_q;
        window_previous_q <= window_q;
        if (reduce_lock_q) begin
          window_lock_q <= (remainder_trial >= 0) ? remainder_trial[15:0] : remainder_q[15:0];
          locked_q      <= 1'b1;
        end
      end
    end else begin
      window_moved_q <= 1'b0;
    end
  end

  // Late and skipped starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_late_q <= 1'b0;
      start_skip_q <= 1'b0;
    end else if (restart || !cfg_enable) begin
      start_late_q <= 1'b0;
      start_skip_q <= 1'b0;
    end else begin
      start_late_q <= (start_late_q | start_late) & ~z_valid;
      start_skip_q <= (start_skip_q | start_skip) & ~(z_valid & (position_q == window_q));
    end
  end

  assign window      = window_q;
  assign span_length = span_length_q;

  // ----------------------------------------------------------------------
  // Restart acknowledge and busy
  // ----------------------------------------------------------------------
  // Without an input the unit only needs its clock to leave Idle, to go
  // back to Idle when ENABLE is cleared and to reduce a new window offset.
  // The last two come straight from their registers, because the
  // registered flag would take each edge one cycle late.
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_ack <= 1'b0;
      busy_q      <= 1'b0;
    end else begin
      restart_ack <= restart;
      busy_q      <= (state_next != state_q) | z_valid | fft_valid | fft_symbol_start
                   | span_valid | span_valid_q | cp_found | sp_phase_valid
                   | reduce_active_q | window_moved_q | (|restart_delay_q) | restart | restart_ack
                   | lock_event | corr_event | ev_int_found;
    end
  end

  assign busy = busy_q | reduce_active_q | reduce_track
              | (~cfg_enable & (state_q != STATE_IDLE));

endmodule
