// ----------------------------------------------------------------------
// gi_delay_line.sv
// Quantized sample delay line on ten SRAM macros
// ----------------------------------------------------------------------

module gi_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // command and configuration
  input  logic        restart,
  output logic        restart_ack,
  output logic        busy,
  input  logic [2:0]  cfg_nmode,
  input  logic [13:0] cfg_guard,

  // quantized samples
  input  logic        wr_valid,
  input  logic [3:0]  wr_nibble,

  // taps of samples m, m-N, m-G and m-G-N
  output logic        tap_valid,
  output logic [3:0]  tap_cur,
  output logic [3:0]  tap_n,
  output logic [3:0]  tap_g,
  output logic [3:0]  tap_gn
);

  // ----------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------
  // Sample m arrives with wr_valid in cycle t. The tap registers hold its
  // taps in t+1. When m fills lane 7, the word is written from the
  // history register: wr_en in t+1, port 0 access in t+2.
  //
  // Each tap holds its current word and the next one. When a tap leaves
  // lane 7 it moves the next word into the current one and requests the
  // word after, which is first used nine samples later. Requests wait in
  // request_q and are served N, then G+N, then G, one read in every other
  // cycle:
  //
  //   t+1  request served, row and macro registered
  //   t+2  rd_en to the macro, port 1 clock opens
  //   t+3  port 1 access, data after the falling edge, column capture
  //   t+4  column select into the next word of the tap
  //
  // Three requests are done by t+8, long before the same tap wraps again.
  // The N tap wraps with the write lane, the G and G+N taps together. A
  // tap with a delay of at least 24 samples reads a word finished eight
  // samples or more before and never the word being written. A G below 24
  // is served from the history register instead.
  // ----------------------------------------------------------------------

  localparam int LAST_WORD = 5119;
  localparam int TAP_N     = 0;
  localparam int TAP_GN    = 1;
  localparam int TAP_G     = 2;

  // Next word index around the line
  function automatic logic [12:0] next_word(input logic [12:0] word);
    if (word == 13'(LAST_WORD)) begin
      return 13'd0;
    end else begin
      return word + 13'd1;
    end
  endfunction

  // One-hot macro of a word
  function automatic logic [9:0] macro_of(input logic [3:0] macro);
    return 10'd1 << macro;
  endfunction

  logic accept;
  logic wrap_write;
  logic wrap_guard;
  logic guard_short;

  assign accept      = wr_valid & ~restart;
  assign guard_short = cfg_guard < 14'd24;

  // ----------------------------------------------------------------------
  // Command
  // ----------------------------------------------------------------------

  logic restart_ack_q;
  logic busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_ack_q <= 1'b0;
    end else begin
      restart_ack_q <= restart;
    end
  end

  assign restart_ack = restart_ack_q;
  assign busy        = busy_q;

  // ----------------------------------------------------------------------
  // Start positions
  // ----------------------------------------------------------------------

  // Words of N and of G rounded up, then the word after the first
  // current word of each tap
  logic [12:0] words_n;
  logic [12:0] words_g;
  logic [12:0] start_n;
  logic [12:0] start_g;
  logic [12:0] start_gn;
  logic [2:0]  start_lane_g;

  assign words_n      = 13'd128 << cfg_nmode;
  assign words_g      = 13'(cfg_guard[13:3]) + 13'(|cfg_guard[2:0]);
  assign start_n      = 13'(LAST_WORD + 2) - words_n;
  assign start_g      = (words_g == 13'd1) ? 13'd0 : 13'(LAST_WORD + 2) - words_g;
  assign start_gn     = start_n - words_g;
  assign start_lane_g = 3'd0 - cfg_guard[2:0];

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  logic        gclk_pointer;
  logic [2:0]  lane_write_q;
  logic [12:0] word_write_q;
  logic [2:0]  lane_guard_q;
  logic [12:0] fetch_q [3];

  assign wrap_write = accept & (lane_write_q == 3'd7);
  assign wrap_guard = accept & (lane_guard_q == 3'd7);

  hs_clock_gate u_lgate_pointer (
    .clk_in  (clk),
    .enable  (wr_valid | restart),
    .scan_en (scan_en),
    .clk_out (gclk_pointer)
  );

  // The write word steps with lane 0, so it still names the finished
  // word in the cycle of its write
  always_ff @(posedge gclk_pointer or negedge rst_n) begin
    if (!rst_n) begin
      lane_write_q     <= 3'd0;
      word_write_q     <= 13'(LAST_WORD);
      lane_guard_q     <= 3'd0;
      fetch_q[TAP_N]   <= 13'd0;
      fetch_q[TAP_GN]  <= 13'd0;
      fetch_q[TAP_G]   <= 13'd0;
    end else if (restart) begin
      lane_write_q     <= 3'd0;
      word_write_q     <= 13'(LAST_WORD);
      lane_guard_q     <= start_lane_g;
      fetch_q[TAP_N]   <= start_n;
      fetch_q[TAP_GN]  <= start_gn;
      fetch_q[TAP_G]   <= start_g;
    end else begin
      lane_write_q <= lane_write_q + 3'd1;
      lane_guard_q <= lane_guard_q + 3'd1;
      if (lane_write_q == 3'd0) begin
        word_write_q <= next_word(word_write_q);
      end
      if (wrap_write) begin
        fetch_q[TAP_N] <= next_word(fetch_q[TAP_N]);
      end
      if (wrap_guard) begin
        fetch_q[TAP_GN] <= next_word(fetch_q[TAP_GN]);
        fetch_q[TAP_G]  <= next_word(fetch_q[TAP_G]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // History and packing
  // ----------------------------------------------------------------------

  // Newest sample first: history_q[d] holds sample m-d while sample m is
  // on the input. Entries 1 to 8 are the packing register.
  logic       gclk_history;
  logic [3:0] history_q [1:23];
  logic [31:0] write_word;

  hs_clock_gate u_lgate_history (
    .clk_in  (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .clk_out (gclk_history)
  );

  always_ff @(posedge gclk_history) begin
    history_q[1] <= wr_nibble;
    for (int d = 2; d <= 23; d++) begin
      history_q[d] <= history_q[d-1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_word[4*lane +: 4] = history_q[8-lane];
    end
  end

  // ----------------------------------------------------------------------
  // Write control
  // ----------------------------------------------------------------------

  logic [9:0] write_en_q;
  logic [9:0] write_en_next;

  assign write_en_next = wrap_write ? macro_of(word_write_q[12:9]) : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 10'd0;
    end else begin
      write_en_q <= write_en_next;
    end
  end

  // ----------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------

  logic [2:0]  request_q;
  logic [2:0]  request_set;
  logic [2:0]  grant;
  logic        issue;
  logic [12:0] read_word;

  logic [9:0]  read_en_q;
  logic [9:0]  read_en_next;
  logic [8:0]  read_row_q;
  logic [2:0]  read_tap_q;
  logic [4:0]  capture_en_q;
  logic [4:0]  capture_en_next;
  logic [4:0]  capture_high_next;
  logic [4:0]  capture_high_q;
  logic [2:0]  capture_tap_q;
  logic [4:0]  select_q;
  logic [2:0]  fill_q;

  assign request_set[TAP_N]  = wrap_write;
  assign request_set[TAP_GN] = wrap_guard;
  assign request_set[TAP_G]  = wrap_guard & ~guard_short;

  // At most one read in two cycles
  assign issue = (|request_q) & ~(|read_en_q);

  assign grant[TAP_N]  = issue & request_q[TAP_N];
  assign grant[TAP_GN] = issue & request_q[TAP_GN] & ~request_q[TAP_N];
  assign grant[TAP_G]  = issue & request_q[TAP_G] & ~request_q[TAP_GN] & ~request_q[TAP_N];

  always_comb begin
    read_word = 13'd0;
    for (int k = 0; k < 3; k++) begin
      if (grant[k]) begin
        read_word = read_word | fetch_q[k];
      end
    end
  end

  assign read_en_next = issue ? macro_of(read_word[12:9]) : 10'd0;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      capture_en_next[c] = read_en_q[2*c] | read_en_q[2*c+1];
      capture_high_next[c] = read_en_q[2*c+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q      <= 3'd0;
      read_en_q      <= 10'd0;
      read_row_q     <= 9'd0;
      read_tap_q     <= 3'd0;
      capture_en_q   <= 5'd0;
      capture_high_q <= 5'd0;
      capture_tap_q  <= 3'd0;
      select_q       <= 5'd0;
      fill_q         <= 3'd0;
    end else begin
      if (restart) begin
        request_q <= 3'd0;
        read_en_q <= 10'd0;
      end else begin
        request_q <= (request_q & ~grant) | request_set;
        read_en_q <= read_en_next;
      end
      if (issue) begin
        read_row_q <= read_word[8:0];
      end
      read_tap_q     <= grant;
      capture_en_q   <= capture_en_next;
      capture_high_q <= capture_high_next;
      capture_tap_q  <= read_tap_q;
      select_q       <= capture_en_q;
      fill_q         <= capture_tap_q;
    end
  end

  // ----------------------------------------------------------------------
  // Macros and column capture
  // ----------------------------------------------------------------------

  logic [31:0] capture_word [5];

  for (genvar c = 0; c < 5; c++) begin : g_col
    logic [31:0] data_lo;
    logic [31:0] data_hi;
    logic [31:0] capture_q;
    logic        gclk_capture;

    hs_sram u_ram_lo (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .wr_en     (write_en_q[2*c]),
      .wr_addr   (word_write_q[8:0]),
      .wr_data   (write_word),
      .rd_en     (read_en_q[2*c]),
      .rd_addr   (read_row_q),
      .rd_data   (data_lo)
    );

    hs_sram u_ram_hi (
      .clk       (clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .wr_en     (write_en_q[2*c+1]),
      .wr_addr   (word_write_q[8:0]),
      .wr_data   (write_word),
      .rd_en     (read_en_q[2*c+1]),
      .rd_addr   (read_row_q),
      .rd_data   (data_hi)
    );

    // Half-cycle path from the falling edge of the access cycle
    hs_clock_gate u_lgate_capture (
      .clk_in  (clk),
      .enable  (capture_en_q[c]),
      .scan_en (scan_en),
      .clk_out (gclk_capture)
    );

    always_ff @(posedge gclk_capture) begin
      capture_q <= capture_high_q[c] ? data_hi : data_lo;
    end

    assign capture_word[c] = capture_q;
  end

  // ----------------------------------------------------------------------
  // Tap words
  // ----------------------------------------------------------------------

  logic [31:0] select_word;
  logic [31:0] next_words [3];
  logic [31:0] current_n_q;
  logic [31:0] current_gn_q;
  logic [31:0] current_g_q;
  logic        gclk_current_write;
  logic        gclk_current_guard;

  always_comb begin
    select_word = 32'd0;
    for (int c = 0; c < 5; c++) begin
      if (select_q[c]) begin
        select_word = select_word | capture_word[c];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_tap
    logic [31:0] next_q;
    logic        gclk_next;

    hs_clock_gate u_lgate_next (
      .clk_in  (clk),
      .enable  (fill_q[k]),
      .scan_en (scan_en),
      .clk_out (gclk_next)
    );

    always_ff @(posedge gclk_next) begin
      next_q <= select_word;
    end

    assign next_words[k] = next_q;
  end

  hs_clock_gate u_lgate_current_write (
    .clk_in  (clk),
    .enable  (wrap_write),
    .scan_en (scan_en),
    .clk_out (gclk_current_write)
  );

  hs_clock_gate u_lgate_current_guard (
    .clk_in  (clk),
    .enable  (wrap_guard),
    .scan_en (scan_en),
    .clk_out (gclk_current_guard)
  );

  always_ff @(posedge gclk_current_write) begin
    current_n_q <= next_words[TAP_N];
  end

  always_ff @(posedge gclk_current_guard) begin
    current_gn_q <= next_words[TAP_GN];
    current_g_q  <= next_words[TAP_G];
  end

  // ----------------------------------------------------------------------
  // Tap registers
  // ----------------------------------------------------------------------

  logic       gclk_tap;
  logic       tap_valid_q;
  logic [3:0] tap_n_q;
  logic [3:0] tap_g_q;
  logic [3:0] tap_gn_q;
  logic [3:0] short_g;

  always_comb begin
    short_g = history_q[8];
    for (int d = 9; d <= 23; d++) begin
      if (cfg_guard[4:0] == 5'(d)) begin
        short_g = history_q[d];
      end
    end
  end

  hs_clock_gate u_lgate_tap (
    .clk_in  (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .clk_out (gclk_tap)
  );

  always_ff @(posedge gclk_tap) begin
    tap_n_q  <= current_n_q[4*lane_write_q +: 4];
    tap_gn_q <= current_gn_q[4*lane_guard_q +: 4];
    tap_g_q  <= guard_short ? short_g : current_g_q[4*lane_guard_q +: 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_q <= 1'b0;
      busy_q      <= 1'b0;
    end else begin
      tap_valid_q <= accept;
      busy_q      <= restart | accept | (|request_q) | (|request_set)
                   | (|read_en_q) | (|capture_en_q) | (|capture_tap_q)
                   | (|write_en_next);
    end
  end

  assign tap_valid = tap_valid_q;
  assign tap_cur   = history_q[1];
  assign tap_n     = tap_n_q;
  assign tap_g     = tap_g_q;
  assign tap_gn    = tap_gn_q;

  // ----------------------------------------------------------------------
  // Port checks
  // ----------------------------------------------------------------------

  // Port 1 of a macro is never clocked in two consecutive cycles, and
  // ports 0 and 1 of a macro never access the same row together
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      assert (!(read_en_q[i] && read_en_next[i]));
      assert (!(write_en_q[i] && read_en_q[i] && (word_write_q[8:0] == read_row_q)));
    end
  end

endmodule
