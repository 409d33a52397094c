// ----------------------------------------------------------------------
// sp_estimator.sv
// Scattered-pilot timing error and pilot phase detector
// ----------------------------------------------------------------------

module sp_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // carriers from the FFT
  input  logic [23:0] car_data,
  input  logic [14:0] car_index,
  input  logic        car_valid,

  // acquisition control
  input  logic        sp_run,
  input  logic        sp_track,
  input  logic        corr_event,
  input  logic        restart,
  output logic        restart_ack,

  // configuration
  input  logic [14:0] cfg_kmax,
  input  logic [4:0]  cfg_dx,
  input  logic [4:0]  cfg_dy,
  input  logic [10:0] cfg_seed,
  input  logic [3:0]  cfg_discard,

  // results
  output logic        sp_err_valid,
  output logic [15:0] sp_err,
  output logic        sp_phase_valid,
  output logic        ev_sp_order,
  output logic        ev_phase_reload,
  output logic        busy
);

  // Fixed latencies in cycles, from car_valid of the carrier that causes
  // the result. The timing error takes the input register, four product
  // and sum cycles and seven CORDIC cycles.
  localparam int LAST_PILOT_TO_ERROR = 12;
  localparam int KMAX_TO_PHASE       = 5;
  localparam int CARRIER_TO_ORDER    = 2;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------
  logic               gclk_input;
  logic               in_valid_q;
  logic signed [11:0] in_i_q;
  logic signed [11:0] in_q_q;
  logic [14:0]        in_index_q;
  logic               in_run_q;
  logic               in_track_q;
  logic signed [15:0] last_limit_q;

  hs_clock_gate u_lgate_input (
    .clk_in  (clk),
    .enable  (car_valid),
    .scan_en (scan_en),
    .clk_out (gclk_input)
  );

  // A pilot is the last one when its index exceeds KMAX - DX * DY
  always_ff @(posedge gclk_input) begin
    in_i_q       <= car_data[23:12];
    in_q_q       <= car_data[11:0];
    in_index_q   <= car_index;
    in_run_q     <= sp_run;
    in_track_q   <= sp_track;
    last_limit_q <= $signed({1'b0, cfg_kmax}) - $signed({6'd0, 10'(cfg_dx) * 10'(cfg_dy)});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= car_valid & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Carrier order and symbol control
  // ----------------------------------------------------------------------
  logic        gclk_carrier;
  logic [15:0] expected_q;
  logic [4:0]  grid_count_q;
  logic [4:0]  grid_row_q;
  logic [10:0] prbs_q;
  logic        active_q;
  logic        symbol_track_q;
  logic        error_enable_q;
  logic        pilot_seen_q;
  logic        product_seen_q;
  logic        started_q;
  logic [3:0]  discard_q;
  logic [4:0]  phase_q;
  logic        phase_pending_q;
  logic [4:0]  phase_pending_value_q;

  logic        index_zero;
  logic [4:0]  grid_count;
  logic [4:0]  grid_row;
  logic [10:0] prbs;
  logic        reference_sign;
  logic [4:0]  phase_next_symbol;
  logic [4:0]  phase;
  logic        discard_pending;
  logic        symbol_start;
  logic        carrier_checked;
  logic        index_in_order;
  logic        order_error;
  logic        carrier_take;
  logic        on_grid;
  logic        pilot;
  logic        pilot_seen;
  logic        product_seen;
  logic        has_product;
  logic        first_product;
  logic        last_pilot;
  logic        error_enable;
  logic        symbol_complete;
  logic [4:0]  grid_count_step;
  logic [4:0]  grid_row_step;

  function automatic logic [4:0] phase_step(input logic [4:0] value, input logic [4:0] period);
    logic [4:0] next;
    next = value + 5'd1;
    return (next >= period) ? 5'd0 : next;
  endfunction

  assign index_zero        = in_index_q == '0;
  assign grid_count        = index_zero ? 5'd0 : grid_count_q;
  assign grid_row          = index_zero ? 5'd0 : grid_row_q;
  assign prbs              = index_zero ? cfg_seed : prbs_q;
  assign reference_sign    = prbs[0];
  assign phase_next_symbol = phase_pending_q ? phase_pending_value_q : phase_step(phase_q, cfg_dy);
  assign phase             = index_zero ? phase_next_symbol : phase_q;

  assign discard_pending = discard_q != '0;
  assign index_in_order  = ({1'b0, in_index_q} == expected_q) && (in_index_q <= cfg_kmax);
  assign symbol_start    = in_valid_q & index_zero & in_run_q & ~discard_pending;
  assign carrier_checked = in_valid_q & ~index_zero & in_run_q & active_q;
  assign order_error     = carrier_checked & ~index_in_order;
  assign carrier_take    = symbol_start | (carrier_checked & index_in_order);
  assign symbol_complete = carrier_take & (in_index_q == cfg_kmax);

  // Pilot grid: k mod DX = 0 and (k / DX) mod DY = phase
  assign on_grid       = carrier_take & (grid_count == 5'd0);
  assign pilot         = on_grid & (grid_row == phase);
  assign pilot_seen    = ~symbol_start & pilot_seen_q;
  assign product_seen  = ~symbol_start & product_seen_q;
  assign has_product   = pilot & pilot_seen;
  assign first_product = has_product & ~product_seen;
  assign error_enable  = symbol_start ? in_track_q : error_enable_q;
  assign last_pilot    = has_product & error_enable
                       & ($signed({1'b0, in_index_q}) > last_limit_q);

  assign grid_count_step = (grid_count + 5'd1 >= cfg_dx) ? 5'd0 : grid_count + 5'd1;
  assign grid_row_step   = (grid_count + 5'd1 < cfg_dx) ? grid_row
                         : (grid_row + 5'd1 >= cfg_dy) ? 5'd0 : grid_row + 5'd1;

  hs_clock_gate u_lgate_carrier (
    .clk_in  (clk),
    .enable  (in_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_carrier)
  );

  always_ff @(posedge gclk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      expected_q   <= '0;
      grid_count_q <= '0;
      grid_row_q   <= '0;
      prbs_q       <= '0;
    end else if (restart) begin
      expected_q   <= '0;
      grid_count_q <= '0;
      grid_row_q   <= '0;
      prbs_q       <= '0;
    end else begin
      expected_q   <= {1'b0, in_index_q} + 16'd1;
      grid_count_q <= grid_count_step;
      grid_row_q   <= grid_row_step;
      prbs_q       <= {prbs[0] ^ prbs[2], prbs[10:1]};
    end
  end

  // ----------------------------------------------------------------------
  // Phase decision
  // ----------------------------------------------------------------------
  // The decision on a symbol is made four cycles after its KMAX carrier,
  // when the next symbol may already have started. A new phase then goes
  // to that symbol at once and its timing error is dropped, because some
  // of its pilots were picked with the old phase.
  logic       decide_q;
  logic       decide_track_q;
  logic [4:0] decide_phase_q;
  logic [3:0] best_bin_q;
  logic       mismatch_q;
  logic       phase_set;
  logic       phase_reload;
  logic       phase_first;
  logic [4:0] phase_detected_next;
  logic       symbol_begun;

  assign phase_first         = decide_q & ~decide_track_q;
  assign phase_reload        = decide_q & decide_track_q & mismatch_q
                             & ({1'b0, best_bin_q} != decide_phase_q);
  assign phase_set           = phase_first | phase_reload;
  assign phase_detected_next = phase_step({1'b0, best_bin_q}, cfg_dy);
  assign symbol_begun        = started_q | (in_valid_q & index_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q              <= 1'b0;
      symbol_track_q        <= 1'b0;
      error_enable_q        <= 1'b0;
      pilot_seen_q          <= 1'b0;
      product_seen_q        <= 1'b0;
      started_q             <= 1'b0;
      discard_q             <= '0;
      phase_q               <= '0;
      phase_pending_q       <= 1'b0;
      phase_pending_value_q <= '0;
      mismatch_q            <= 1'b0;
    end else if (restart) begin
      active_q              <= 1'b0;
      symbol_track_q        <= 1'b0;
      error_enable_q        <= 1'b0;
      pilot_seen_q          <= 1'b0;
      product_seen_q        <= 1'b0;
      started_q             <= 1'b0;
      discard_q             <= '0;
      phase_q               <= '0;
      phase_pending_q       <= 1'b0;
      phase_pending_value_q <= '0;
      mismatch_q            <= 1'b0;
    end else begin
      // symbol flags
      if (in_valid_q) begin
        if (index_zero) begin
          active_q       <= symbol_start;
          symbol_track_q <= in_track_q;
          error_enable_q <= in_track_q;
          started_q      <= 1'b1;
        end else if (!in_run_q || order_error) begin
          active_q <= 1'b0;
        end
        if (symbol_complete) begin
          started_q <= 1'b0;
        end
        if (carrier_take) begin
          pilot_seen_q   <= pilot_seen | pilot;
          product_seen_q <= product_seen | has_product;
        end
      end

      // discard count, loaded at each NCO correction
      if (corr_event) begin
        discard_q <= cfg_discard;
      end else if (in_valid_q && index_zero && discard_pending) begin
        discard_q <= discard_q - 4'd1;
      end

      // expected phase steps at every index 0
      if (in_valid_q && index_zero) begin
        phase_q         <= phase_next_symbol;
        phase_pending_q <= 1'b0;
      end

      // mismatch history over decided track symbols
      if (decide_q) begin
        if (!decide_track_q || phase_reload) begin
          mismatch_q <= 1'b0;
        end else begin
          mismatch_q <= {1'b0, best_bin_q} != decide_phase_q;
        end
      end

      // detected phase for the next symbol
      if (phase_set) begin
        if (symbol_begun) begin
          phase_q         <= phase_detected_next;
          phase_pending_q <= 1'b0;
          error_enable_q  <= 1'b0;
        end else begin
          phase_pending_q       <= 1'b1;
          phase_pending_value_q <= phase_detected_next;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sp_order <= 1'b0;
    end else begin
      ev_sp_order <= order_error & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Pilot products
  // ----------------------------------------------------------------------
  // Each pilot is multiplied by the previous one in the cycle after its
  // own, from the hold register. The previous pilot is loaded in that same
  // cycle, so a pilot in the next cycle finds its predecessor in place.
  // Two multiplier pairs form all four terms at once, so pilots may come
  // in every cycle.
  logic               gclk_hold;
  logic signed [11:0] hold_i_q;
  logic signed [11:0] hold_q_q;
  logic               hold_sign_q;
  logic               hold_first_q;
  logic               hold_last_q;
  logic               second_q;
  logic               second_product_q;

  hs_clock_gate u_lgate_hold (
    .clk_in  (clk),
    .enable  (in_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    hold_i_q     <= in_i_q;
    hold_q_q     <= in_q_q;
    hold_sign_q  <= reference_sign;
    hold_first_q <= first_product;
    hold_last_q  <= last_pilot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q         <= 1'b0;
      second_product_q <= 1'b0;
    end else begin
      second_q         <= pilot & ~restart;
      second_product_q <= has_product & ~restart;
    end
  end

  // Previous pilot, taken from the hold register in the product cycle
  logic               gclk_previous;
  logic signed [11:0] previous_i_q;
  logic signed [11:0] previous_q_q;
  logic signed [12:0] previous_q_negated_q;
  logic               previous_sign_q;

  hs_clock_gate u_lgate_previous (
    .clk_in  (clk),
    .enable  (second_q),
    .scan_en (scan_en),
    .clk_out (gclk_previous)
  );

  always_ff @(posedge gclk_previous or negedge rst_n) begin
    if (!rst_n) begin
      previous_i_q         <= '0;
      previous_q_q         <= '0;
      previous_q_negated_q <= '0;
      previous_sign_q      <= 1'b0;
    end else begin
      previous_i_q         <= hold_i_q;
      previous_q_q         <= hold_q_q;
      previous_q_negated_q <= -13'(hold_q_q);
      previous_sign_q      <= hold_sign_q;
    end
  end

  // Partial products on the halves of the previous pilot
  logic               gclk_partial;
  logic signed [17:0] partial_i_1_high_q;
  logic signed [18:0] partial_i_1_low_q;
  logic signed [17:0] partial_i_2_high_q;
  logic signed [18:0] partial_i_2_low_q;
  logic signed [17:0] partial_q_1_high_q;
  logic signed [18:0] partial_q_1_low_q;
  logic signed [18:0] partial_q_2_high_q;
  logic signed [18:0] partial_q_2_low_q;
  logic               partial_valid_q;
  logic               partial_sign_q;
  logic               partial_first_q;
  logic               partial_last_q;

  hs_clock_gate u_lgate_partial (
    .clk_in  (clk),
    .enable  (second_product_q),
    .scan_en (scan_en),
    .clk_out (gclk_partial)
  );

  always_ff @(posedge gclk_partial) begin
    partial_i_1_high_q <= hold_i_q * $signed(previous_i_q[11:6]);
    partial_i_1_low_q  <= hold_i_q * $signed({1'b0, previous_i_q[5:0]});
    partial_i_2_high_q <= hold_q_q * $signed(previous_q_q[11:6]);
    partial_i_2_low_q  <= hold_q_q * $signed({1'b0, previous_q_q[5:0]});
    partial_q_1_high_q <= hold_q_q * $signed(previous_i_q[11:6]);
    partial_q_1_low_q  <= hold_q_q * $signed({1'b0, previous_i_q[5:0]});
    partial_q_2_high_q <= hold_i_q * $signed(previous_q_negated_q[12:6]);
    partial_q_2_low_q  <= hold_i_q * $signed({1'b0, previous_q_negated_q[5:0]});
    partial_sign_q     <= hold_sign_q ^ previous_sign_q;
    partial_first_q    <= hold_first_q;
    partial_last_q     <= hold_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= second_product_q & ~restart;
    end
  end

  // Product sums
  logic               gclk_product;
  logic signed [24:0] product_i_q;
  logic signed [24:0] product_q_q;
  logic               product_valid_q;
  logic               product_sign_q;
  logic               product_first_q;
  logic               product_last_q;

  hs_clock_gate u_lgate_product (
    .clk_in  (clk),
    .enable  (partial_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    product_i_q     <= (25'(partial_i_1_high_q) <<< 6) + 25'(partial_i_1_low_q)
                     + (25'(partial_i_2_high_q) <<< 6) + 25'(partial_i_2_low_q);
    product_q_q     <= (25'(partial_q_1_high_q) <<< 6) + 25'(partial_q_1_low_q)
                     + (25'(partial_q_2_high_q) <<< 6) + 25'(partial_q_2_low_q);
    product_sign_q  <= partial_sign_q;
    product_first_q <= partial_first_q;
    product_last_q  <= partial_last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= partial_valid_q & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Pilot sums
  // ----------------------------------------------------------------------
  // rnd(+-p, 10) is added as (p or ~p) >>> 10 plus a carry in: p[9] for
  // +p, and ~p[9] | (p[8:0] == 0) for -p. The first product of a symbol
  // replaces the sum, which stands for the clear at index 0.
  function automatic logic signed [27:0] sum_step(input logic signed [27:0] sum,
                                                  input logic [24:0] product,
                                                  input logic negate,
                                                  input logic first);
    logic signed [14:0] high;
    logic               carry;
    high  = negate ? ~product[24:10] : product[24:10];
    carry = negate ? (~product[9] | (product[8:0] == '0)) : product[9];
    return (first ? 28'sd0 : sum) + 28'(high) + 28'(carry);
  endfunction

  logic               gclk_sum;
  logic signed [27:0] sum_i_q;
  logic signed [27:0] sum_q_q;
  logic               cordic_start_q;
  logic               phase_agree_q;

  hs_clock_gate u_lgate_sum (
    .clk_in  (clk),
    .enable  (product_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      sum_i_q <= sum_step(sum_i_q, product_i_q, product_sign_q, product_first_q);
      sum_q_q <= sum_step(sum_q_q, product_q_q, product_sign_q, product_first_q);
    end
  end

  // A symbol whose pilots were picked with a phase that its own carriers
  // do not show gives no timing error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start_q <= 1'b0;
    end else begin
      cordic_start_q <= product_valid_q & product_last_q & phase_agree_q & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Timing error
  // ----------------------------------------------------------------------
  logic cordic_busy;

  vec_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (restart),
    .start   (cordic_start_q),
    .done    (sp_err_valid),
    .busy    (cordic_busy),
    .x_in    (sum_i_q[27:8]),
    .y_in    (sum_q_q[27:8]),
    .angle   (sp_err)
  );

  // ----------------------------------------------------------------------
  // Phase bins
  // ----------------------------------------------------------------------
  // Bin (k / DX) mod DY adds |cI| + |cQ| of every carrier with
  // k mod DX = 0. Bins saturate at 2^24 - 1, so the running maximum
  // below stays exact.
  logic [12:0] magnitude;
  logic [12:0] magnitude_q;
  logic [3:0]  bin_index_q;
  logic [15:0] bin_enable_q;
  logic        bin_clear_q;
  logic        bin_valid_q;
  logic        complete_1_q;
  logic        track_1_q;
  logic [4:0]  phase_1_q;
  logic [15:0] bin_enable_next;

  assign magnitude = (in_i_q[11] ? -13'(in_i_q) : 13'(in_i_q))
                   + (in_q_q[11] ? -13'(in_q_q) : 13'(in_q_q));

  always_comb begin
    bin_enable_next = '0;
    if (on_grid) begin
      bin_enable_next[grid_row[3:0]] = 1'b1;
    end
    if (symbol_start) begin
      bin_enable_next = '1;
    end
  end

  always_ff @(posedge gclk_hold) begin
    magnitude_q <= magnitude;
    bin_index_q <= grid_row[3:0];
    track_1_q   <= symbol_start ? in_track_q : symbol_track_q;
    phase_1_q   <= phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_enable_q <= '0;
      bin_clear_q  <= 1'b0;
      bin_valid_q  <= 1'b0;
      complete_1_q <= 1'b0;
    end else if (restart) begin
      bin_enable_q <= '0;
      bin_clear_q  <= 1'b0;
      bin_valid_q  <= 1'b0;
      complete_1_q <= 1'b0;
    end else begin
      bin_enable_q <= bin_enable_next;
      bin_clear_q  <= symbol_start;
      bin_valid_q  <= on_grid;
      complete_1_q <= symbol_complete;
    end
  end

  logic [23:0] bin_value [16];
  logic [23:0] bin_read;
  logic [23:0] bin_read_q;
  logic [24:0] bin_total;
  logic [23:0] bin_sum;

  // The bin is read one stage ahead. A write to the same bin in that
  // cycle, or a clear, is forwarded.
  always_comb begin
    if (symbol_start) begin
      bin_read = '0;
    end else if (bin_valid_q && bin_index_q == grid_row[3:0]) begin
      bin_read = bin_sum;
    end else if (bin_clear_q) begin
      bin_read = '0;
    end else begin
      bin_read = bin_value[grid_row[3:0]];
    end
  end

  always_ff @(posedge gclk_hold) begin
    bin_read_q <= bin_read;
  end

  assign bin_total = {1'b0, bin_read_q} + 25'(magnitude_q);
  assign bin_sum   = bin_total[24] ? '1 : bin_total[23:0];

  for (genvar b = 0; b < 16; b++) begin : g_bin
    logic        gclk_bin;
    logic [23:0] bin_q;

    assign bin_value[b] = bin_q;

    hs_clock_gate u_lgate_bin (
      .clk_in  (clk),
      .enable  (bin_enable_q[b]),
      .scan_en (scan_en),
      .clk_out (gclk_bin)
    );

    always_ff @(posedge gclk_bin) begin
      bin_q <= (bin_index_q == 4'(b)) ? bin_sum : '0;
    end
  end

  // ----------------------------------------------------------------------
  // Running maximum
  // ----------------------------------------------------------------------
  logic        gclk_peak_in;
  logic        gclk_best;
  logic [23:0] peak_value_q;
  logic [3:0]  peak_bin_q;
  logic        peak_valid_q;
  logic        peak_clear_q;
  logic        complete_2_q;
  logic        track_2_q;
  logic [4:0]  phase_2_q;
  logic [23:0] best_value_q;
  logic        best_replace;

  hs_clock_gate u_lgate_peak_in (
    .clk_in  (clk),
    .enable  (bin_valid_q | complete_1_q),
    .scan_en (scan_en),
    .clk_out (gclk_peak_in)
  );

  always_ff @(posedge gclk_peak_in) begin
    peak_value_q <= bin_sum;
    peak_bin_q   <= bin_index_q;
    track_2_q    <= track_1_q;
    phase_2_q    <= phase_1_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_q <= 1'b0;
      peak_clear_q <= 1'b0;
      complete_2_q <= 1'b0;
    end else if (restart) begin
      peak_valid_q <= 1'b0;
      peak_clear_q <= 1'b0;
      complete_2_q <= 1'b0;
    end else begin
      peak_valid_q <= bin_valid_q;
      peak_clear_q <= bin_clear_q;
      complete_2_q <= complete_1_q;
    end
  end

  // Bins only grow, so the updated bin is compared with the best so far
  // and the lowest bin keeps a tie.
  assign best_replace = peak_clear_q | (peak_bin_q == best_bin_q)
                      | (peak_value_q > best_value_q)
                      | ((peak_value_q == best_value_q) & (peak_bin_q < best_bin_q));

  hs_clock_gate u_lgate_best (
    .clk_in  (clk),
    .enable  (peak_valid_q | complete_2_q),
    .scan_en (scan_en),
    .clk_out (gclk_best)
  );

  always_ff @(posedge gclk_best or negedge rst_n) begin
    if (!rst_n) begin
      best_value_q   <= '0;
      best_bin_q     <= '0;
      decide_track_q <= 1'b0;
      decide_phase_q <= '0;
    end else begin
      if (peak_valid_q && best_replace) begin
        best_value_q <= peak_value_q;
        best_bin_q   <= peak_bin_q;
      end
      if (complete_2_q) begin
        decide_track_q <= track_2_q;
        decide_phase_q <= phase_2_q;
      end
    end
  end

  // Detected phase of the carriers up to the last pilot, three cycles
  // after its car_valid, against the phase that selected its pilots
  logic [3:0] best_bin_now;

  assign best_bin_now = (peak_valid_q & best_replace) ? peak_bin_q : best_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_agree_q <= 1'b0;
    end else begin
      phase_agree_q <= {1'b0, best_bin_now} == phase_2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_q        <= 1'b0;
      sp_phase_valid  <= 1'b0;
      ev_phase_reload <= 1'b0;
    end else begin
      decide_q        <= complete_2_q & ~restart;
      sp_phase_valid  <= phase_first & ~restart;
      ev_phase_reload <= phase_reload & ~restart;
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
      busy        <= car_valid | corr_event | in_valid_q | second_q | partial_valid_q
                   | product_valid_q | cordic_start_q
                   | cordic_busy | sp_err_valid | bin_valid_q | complete_1_q
                   | peak_valid_q | complete_2_q | decide_q | sp_phase_valid
                   | ev_phase_reload | ev_sp_order | restart | restart_ack;
    end
  end

endmodule
