// ----------------------------------------------------------------------
// cp_correlator.sv
// Continual-pilot integer frequency offset search
// ----------------------------------------------------------------------

module cp_correlator #(
  parameter int CP_CANDIDATES = 97
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // carriers from the FFT
  input  logic [23:0] car_data,
  input  logic [14:0] car_index,
  input  logic        car_valid,

  // acquisition control
  input  logic        cp_run,
  input  logic        corr_event,
  input  logic        restart,
  output logic        restart_ack,

  // configuration
  input  logic [14:0] cfg_kmax,
  input  logic [6:0]  cfg_cp_count,
  input  logic [3:0]  cfg_cp_symbols,
  input  logic [3:0]  cfg_discard,

  // continual-pilot table read port
  output logic [5:0]  cp_rd_index,
  input  logic [14:0] cp_rd_data,

  // result
  output logic        cp_found,
  output logic [7:0]  cp_offset,
  output logic        ev_cp_order,
  output logic        busy
);

  localparam int CANDIDATES  = CP_CANDIDATES;
  localparam int HALF        = (CANDIDATES - 1) / 2;
  localparam int INDEX_WIDTH = $clog2(CANDIDATES);
  localparam int POWER_WIDTH = 10;
  localparam int ACC_WIDTH   = 16;
  localparam int TABLE_SIZE  = 64;

  // Cycles from car_valid of the KMAX carrier to cp_found: input register,
  // two power stages, accumulate, the argmax stages and the agreement
  // register (9 for 65 to 97 candidates).
  localparam int FOUND_LATENCY = 5 + ($clog2(CANDIDATES) + 1) / 2;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------
  logic        gclk_input;
  logic        in_valid_q;
  logic [23:0] in_data_q;
  logic [14:0] in_index_q;
  logic        in_run_q;

  hs_clock_gate u_lgate_input (
    .clk_in  (clk),
    .enable  (car_valid),
    .scan_en (scan_en),
    .clk_out (gclk_input)
  );

  always_ff @(posedge gclk_input) begin
    in_data_q  <= car_data;
    in_index_q <= car_index;
    in_run_q   <= cp_run;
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
  logic        active_q;
  logic        dropping_q;
  logic [14:0] expected_q;
  logic [3:0]  discard_q;
  logic        index_zero;
  logic        index_in_order;
  logic        discard_pending;
  logic        carrier_checked;
  logic        order_error;
  logic        symbol_start;
  logic        carrier_take;
  logic        symbol_complete;

  assign index_zero      = in_index_q == '0;
  assign index_in_order  = (in_index_q == expected_q) && (in_index_q <= cfg_kmax);
  assign discard_pending = discard_q != '0;

  // The order check covers every symbol, also those that are not searched
  assign carrier_checked = in_valid_q & ~index_zero & ~dropping_q;
  assign order_error     = carrier_checked & ~index_in_order;

  // cp_run is sampled with the carrier of index 0 only
  assign symbol_start    = in_valid_q & index_zero & in_run_q & ~discard_pending;
  assign carrier_take    = symbol_start | (carrier_checked & index_in_order & active_q);
  assign symbol_complete = carrier_take & (in_index_q == cfg_kmax);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      dropping_q <= 1'b0;
      expected_q <= '0;
    end else if (restart) begin
      active_q   <= 1'b0;
      dropping_q <= 1'b0;
      expected_q <= '0;
    end else if (in_valid_q) begin
      if (index_zero) begin
        active_q   <= symbol_start;
        dropping_q <= 1'b0;
        expected_q <= 15'd1;
      end else if (order_error) begin
        active_q   <= 1'b0;
        dropping_q <= 1'b1;
      end else if (!dropping_q) begin
        expected_q <= in_index_q + 15'd1;
      end
    end
  end

  // Discard count, loaded at each NCO correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= '0;
    end else if (restart) begin
      discard_q <= '0;
    end else if (corr_event) begin
      discard_q <= cfg_discard;
    end else if (in_valid_q && index_zero && discard_pending) begin
      discard_q <= discard_q - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cp_order <= 1'b0;
    end else begin
      ev_cp_order <= order_error & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Pilot position prefetch
  // ----------------------------------------------------------------------
  // Trigger indices (k_j + H) wait in a queue of three slots. A read is
  // issued in every cycle that leaves a slot free, reads in flight counting
  // as taken. The entry read for a freed slot is usable three cycles after
  // the trigger (index register, table read register, slot), so three
  // slots keep up with a trigger in every cycle, pilots one carrier apart
  // included.
  localparam int SLOTS = 3;

  logic                   gclk_table;
  logic [SLOTS-1:0][15:0] target_q;
  logic [SLOTS-1:0]       target_valid_q;
  logic [SLOTS-1:0]       valid_after_pop;
  logic [SLOTS-1:0]       load_slot;
  logic [15:0]            read_target;
  logic [1:0]             slots_taken_q;
  logic                   fetch_issued_q;
  logic                   fetch_landed_q;
  logic [6:0]             read_pointer_q;
  logic [6:0]             read_limit;
  logic                   trigger;
  logic                   fetch_issue;

  assign read_limit  = (cfg_cp_count > 7'(TABLE_SIZE)) ? 7'(TABLE_SIZE) : cfg_cp_count;
  assign read_target = 16'(cp_rd_data) + 16'(HALF);

  assign trigger = carrier_take & target_valid_q[0] & ({1'b0, in_index_q} == target_q[0]);

  // Pop the head, then fill the first free slot
  assign valid_after_pop = trigger ? (target_valid_q >> 1) : target_valid_q;
  assign load_slot       = {SLOTS{fetch_landed_q}} & ~valid_after_pop
                         & {valid_after_pop[SLOTS-2:0], 1'b1};

  assign fetch_issue = ~symbol_start & ((slots_taken_q != 2'(SLOTS)) | trigger)
                     & (read_pointer_q < read_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid_q <= '0;
      slots_taken_q  <= '0;
      fetch_issued_q <= 1'b0;
      fetch_landed_q <= 1'b0;
      read_pointer_q <= '0;
      cp_rd_index    <= '0;
    end else if (restart) begin
      target_valid_q <= '0;
      slots_taken_q  <= '0;
      fetch_issued_q <= 1'b0;
      fetch_landed_q <= 1'b0;
      read_pointer_q <= '0;
    end else if (symbol_start) begin
      target_valid_q <= '0;
      slots_taken_q  <= 2'(read_limit != '0);
      fetch_issued_q <= read_limit != '0;
      fetch_landed_q <= 1'b0;
      read_pointer_q <= (read_limit != '0) ? 7'd1 : 7'd0;
      cp_rd_index    <= '0;
    end else begin
      target_valid_q <= valid_after_pop | load_slot;
      slots_taken_q  <= slots_taken_q + 2'(fetch_issue) - 2'(trigger);
      fetch_issued_q <= fetch_issue;
      fetch_landed_q <= fetch_issued_q;
      if (fetch_issue) begin
        read_pointer_q <= read_pointer_q + 7'd1;
        cp_rd_index    <= read_pointer_q[5:0];
      end
    end
  end

  hs_clock_gate u_lgate_table (
    .clk_in  (clk),
    .enable  (fetch_landed_q | in_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_table)
  );

  always_ff @(posedge gclk_table) begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (load_slot[slot]) begin
        target_q[slot] <= read_target;
      end else if (trigger) begin
        target_q[slot] <= target_q[slot + 1];
      end
    end
    if (load_slot[SLOTS-1]) begin
      target_q[SLOTS-1] <= read_target;
    end
  end

  // ----------------------------------------------------------------------
  // Carrier power
  // ----------------------------------------------------------------------
  // Each square is split into two 12 x 6 partial products on the halves of
  // one operand, registered, then summed in the window stage.
  logic                       gclk_square;
  logic signed [11:0]         carrier_i;
  logic signed [11:0]         carrier_q;
  logic signed [18:0]         square_i_low_q;
  logic signed [17:0]         square_i_high_q;
  logic signed [18:0]         square_q_low_q;
  logic signed [17:0]         square_q_high_q;
  logic                       power_valid_q;
  logic                       window_clear_q;
  logic                       trigger_1_q;
  logic                       complete_1_q;
  logic signed [24:0]         square_sum;
  logic [POWER_WIDTH-1:0]     power;

  assign carrier_i = in_data_q[23:12];
  assign carrier_q = in_data_q[11:0];

  hs_clock_gate u_lgate_square (
    .clk_in  (clk),
    .enable  (in_valid_q & (in_run_q | active_q)),
    .scan_en (scan_en),
    .clk_out (gclk_square)
  );

  always_ff @(posedge gclk_square) begin
    square_i_low_q  <= carrier_i * $signed({1'b0, carrier_i[5:0]});
    square_i_high_q <= carrier_i * $signed(carrier_i[11:6]);
    square_q_low_q  <= carrier_q * $signed({1'b0, carrier_q[5:0]});
    square_q_high_q <= carrier_q * $signed(carrier_q[11:6]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid_q  <= 1'b0;
      window_clear_q <= 1'b0;
      trigger_1_q    <= 1'b0;
      complete_1_q   <= 1'b0;
    end else begin
      power_valid_q  <= carrier_take & ~restart;
      window_clear_q <= symbol_start & ~restart;
      trigger_1_q    <= trigger & ~restart;
      complete_1_q   <= symbol_complete & ~restart;
    end
  end

  // Sum of squares, shift and saturate
  assign square_sum = (25'(square_i_high_q) <<< 6) + 25'(square_i_low_q)
                    + (25'(square_q_high_q) <<< 6) + 25'(square_q_low_q);
  assign power      = square_sum[23] ? '1 : square_sum[22:13];

  // ----------------------------------------------------------------------
  // Power window
  // ----------------------------------------------------------------------
  // window_q[0] holds the newest carrier. The carrier of index 0 clears
  // the rest, so positions before the first carrier read as zero power.
  logic                   gclk_window;
  logic [POWER_WIDTH-1:0] window_q [CANDIDATES];
  logic                   accum_clear_q;
  logic                   accum_update_q;
  logic                   complete_2_q;
  logic                   complete_3_q;

  hs_clock_gate u_lgate_window (
    .clk_in  (clk),
    .enable  (power_valid_q),
    .scan_en (scan_en),
    .clk_out (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    window_q[0] <= power;
    for (int i = 1; i < CANDIDATES; i++) begin
      window_q[i] <= window_clear_q ? '0 : window_q[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_clear_q  <= 1'b0;
      accum_update_q <= 1'b0;
      complete_2_q   <= 1'b0;
      complete_3_q   <= 1'b0;
    end else begin
      accum_clear_q  <= window_clear_q & ~restart;
      accum_update_q <= (trigger_1_q | window_clear_q) & ~restart;
      complete_2_q   <= complete_1_q & ~restart;
      complete_3_q   <= complete_2_q & ~restart;
    end
  end

  // ----------------------------------------------------------------------
  // Candidate accumulators
  // ----------------------------------------------------------------------
  // Accumulator a (offset d = a - H) takes carrier k_j + d, which sits at
  // window position C - 1 - a when carrier k_j + H is the newest.
  logic                                gclk_accum;
  logic [CANDIDATES-1:0][ACC_WIDTH-1:0] accum_q;

  hs_clock_gate u_lgate_accum (
    .clk_in  (clk),
    .enable  (accum_update_q),
    .scan_en (scan_en),
    .clk_out (gclk_accum)
  );

  always_ff @(posedge gclk_accum) begin
    for (int a = 0; a < CANDIDATES; a++) begin
      if (accum_clear_q) begin
        accum_q[a] <= '0;
      end else begin
        accum_q[a] <= accum_q[a] + ACC_WIDTH'(window_q[CANDIDATES-1-a]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Argmax
  // ----------------------------------------------------------------------
  logic                   argmax_valid;
  logic [INDEX_WIDTH-1:0] argmax_index;
  logic                   argmax_busy;

  cp_argmax #(
    .COUNT       (CANDIDATES),
    .WIDTH       (ACC_WIDTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_argmax (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (restart),
    .in_valid  (complete_3_q),
    .in_value  (accum_q),
    .out_valid (argmax_valid),
    .out_index (argmax_index),
    .busy      (argmax_busy)
  );

  // ----------------------------------------------------------------------
  // Agreement count and result
  // ----------------------------------------------------------------------
  logic                   gclk_result;
  logic [INDEX_WIDTH-1:0] last_index_q;
  logic [3:0]             run_count_q;
  logic                   agree;
  logic [3:0]             run_next;
  logic                   report;

  assign agree    = argmax_index == last_index_q;
  assign run_next = agree ? run_count_q + 4'd1 : 4'd1;
  assign report   = run_next >= cfg_cp_symbols;

  // A result found after the search has ended still restarts the count,
  // but gives no cp_found.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count_q <= '0;
      cp_found    <= 1'b0;
    end else if (restart) begin
      run_count_q <= '0;
      cp_found    <= 1'b0;
    end else begin
      cp_found <= argmax_valid & report & cp_run;
      if (argmax_valid) begin
        run_count_q <= report ? 4'd0 : run_next;
      end
    end
  end

  hs_clock_gate u_lgate_result (
    .clk_in  (clk),
    .enable  (argmax_valid),
    .scan_en (scan_en),
    .clk_out (gclk_result)
  );

  always_ff @(posedge gclk_result or negedge rst_n) begin
    if (!rst_n) begin
      last_index_q <= '0;
      cp_offset    <= '0;
    end else begin
      last_index_q <= argmax_index;
      cp_offset    <= 8'(argmax_index) - 8'(HALF);
    end
  end

  // ----------------------------------------------------------------------
  // Restart acknowledge and busy
  // ----------------------------------------------------------------------
  // busy covers every cause of a register change in the next cycle, so
  // the unit gate stays open until each valid bit and pulse has cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_ack <= 1'b0;
      busy        <= 1'b0;
    end else begin
      restart_ack <= restart;
      busy        <= car_valid | in_valid_q | power_valid_q | trigger_1_q
                   | accum_update_q | window_clear_q | accum_clear_q
                   | complete_1_q | complete_2_q | complete_3_q
                   | argmax_busy | argmax_valid | cp_found | ev_cp_order
                   | fetch_issue | fetch_issued_q | fetch_landed_q
                   | restart | restart_ack;
    end
  end

endmodule
