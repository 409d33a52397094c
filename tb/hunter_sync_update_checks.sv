// ----------------------------------------------------------------------
// hunter_sync_update_checks.sv
// Loop update latencies checked against fixed figures
// ----------------------------------------------------------------------

module hunter_sync_update_checks (
  input logic        clk,
  input logic        core_rst_n,
  input logic        restart,
  input logic        car_valid,
  input logic [14:0] car_index,
  input logic [14:0] cfg_kmax,
  input logic [4:0]  cfg_dx,
  input logic [4:0]  cfg_dy,
  input logic [2:0]  cfg_nmode,
  input logic [13:0] cfg_guard,
  input logic        z_valid,
  input logic        span_valid,
  input logic        cp_found,
  input logic        sp_err_valid,
  input logic        sp_phase_valid,
  input logic [31:0] nco_step,
  input logic [25:0] rate_step,
  input logic [25:0] farrow_step,
  input logic [15:0] window,
  input logic [15:0] win_offset,
  input logic [2:0]  acq_state,
  input logic [7:0]  int_offset,
  input logic [15:0] gi_angle,
  input logic [15:0] sp_error
);
  timeunit 1ns;
  timeprecision 1ps;

  // ======================================================================
  // Update latencies in clk cycles (specification section 10.4)
  // ======================================================================
  localparam int SPAN_TO_RESULT    = 14;
  localparam int SPAN_TO_STATE     = 16;
  localparam int SPAN_TO_NCO       = 20;
  localparam int SPAN_TO_WINDOW    = 24;
  localparam int OFFSET_TO_WINDOW  = 10;
  localparam int RESULT_TO_ANGLE   = 1;
  localparam int KMAX_TO_INTEGER   = 10;
  localparam int INTEGER_TO_NCO    = 4;
  localparam int INTEGER_TO_OFFSET = 2;
  localparam int KMAX_TO_PHASE     = 6;
  localparam int PILOT_TO_ERROR    = 13;
  localparam int ERROR_TO_REGISTER = 2;
  localparam int PILOT_TO_RATE     = 17;
  localparam int RATE_TO_FARROW    = 1;

  // a restart clears these registers within this many cycles
  localparam int RESTART_CLEAR     = 4;
  localparam int DEPTH             = 32;

  // ======================================================================
  // Event history, bit i set when the event was i cycles ago
  // ======================================================================
  logic [DEPTH-1:0] span_end_h;
  logic [DEPTH-1:0] result_h;
  logic [DEPTH-1:0] kmax_h;
  logic [DEPTH-1:0] integer_h;
  logic [DEPTH-1:0] pilot_h;
  logic [DEPTH-1:0] error_h;
  logic [DEPTH-1:0] rate_h;
  logic [DEPTH-1:0] offset_h;
  logic [DEPTH-1:0] restart_h;
  int               position;
  int               span;
  int               failures;
  bit               started;

  logic [31:0] nco_q;
  logic [25:0] rate_q;
  logic [25:0] farrow_q;
  logic [15:0] window_q;
  logic [15:0] win_offset_q;
  logic [2:0]  state_q;
  logic [7:0]  offset_q;
  logic [15:0] angle_q;
  logic [15:0] error_q;

  initial begin
    failures = 0;
    started  = 1'b0;
  end

  function automatic void miss(input string what, input int latency, input logic [DEPTH-1:0] h);
    string at;
    at = "";
    for (int i = 0; i < DEPTH; i++) if (h[i]) at = {at, $sformatf(" %0d", i)};
    failures++;
    if (failures <= 20)
      $error("update latency: %s without its event %0d cycles before (events at%s)", what, latency,
             (at == "") ? " none" : at);
  endfunction

  function automatic bit pilot_candidate();
    int step;
    step = int'(cfg_dx) * int'(cfg_dy);
    return cfg_dx != 0 && int'(car_index) <= int'(cfg_kmax) && int'(car_index) % int'(cfg_dx) == 0 &&
           int'(car_index) + step > int'(cfg_kmax);
  endfunction

  // ======================================================================
  // One pass per clk edge, on the values of the cycle that ends there
  // ======================================================================
  always @(posedge clk) begin
    bit cleared;
    span = (1024 << cfg_nmode) + int'(cfg_guard);

    if (!core_rst_n) begin
      started  = 1'b0;
      position = 0;
    end else begin
      span_end_h = {span_end_h[DEPTH-2:0], z_valid && !restart && position == span - 1};
      result_h   = {result_h[DEPTH-2:0], span_valid};
      kmax_h     = {kmax_h[DEPTH-2:0], car_valid && car_index == cfg_kmax};
      integer_h  = {integer_h[DEPTH-2:0], cp_found};
      pilot_h    = {pilot_h[DEPTH-2:0], car_valid && pilot_candidate()};
      error_h    = {error_h[DEPTH-2:0], sp_err_valid};
      rate_h     = {rate_h[DEPTH-2:0], started && rate_step != rate_q};
      offset_h   = {offset_h[DEPTH-2:0], started && win_offset != win_offset_q};
      restart_h  = {restart_h[DEPTH-2:0], restart};
      cleared    = |restart_h[RESTART_CLEAR:0];

      if (restart)      position = 0;
      else if (z_valid) position = (position + 1) % span;

      if (started) begin
        if (span_valid && !span_end_h[SPAN_TO_RESULT])
          miss("span result", SPAN_TO_RESULT, span_end_h);
        if (state_q == 3'd1 && acq_state == 3'd2 && !span_end_h[SPAN_TO_STATE])
          miss("fractional lock", SPAN_TO_STATE, span_end_h);
        if (nco_step != nco_q && !cleared && !span_end_h[SPAN_TO_NCO] && !integer_h[INTEGER_TO_NCO])
          miss($sformatf("NCO step %08h to %08h", nco_q, nco_step), SPAN_TO_NCO, span_end_h | (integer_h << 16));
        if (window != window_q && !cleared && acq_state != 3'd0 && !span_end_h[SPAN_TO_WINDOW]
            && !offset_h[OFFSET_TO_WINDOW])
          miss($sformatf("window start %0d to %0d", window_q, window), SPAN_TO_WINDOW,
               span_end_h | (offset_h << 16));
        if (gi_angle != angle_q && !cleared && !result_h[RESULT_TO_ANGLE])
          miss("GI_ANGLE change", RESULT_TO_ANGLE, result_h);
        if (cp_found && !kmax_h[KMAX_TO_INTEGER])
          miss("integer result", KMAX_TO_INTEGER, kmax_h);
        if (int_offset != offset_q && !cleared && !integer_h[INTEGER_TO_OFFSET])
          miss("INT_OFFSET change", INTEGER_TO_OFFSET, integer_h);
        if (sp_phase_valid && !kmax_h[KMAX_TO_PHASE])
          miss("pilot phase detection", KMAX_TO_PHASE, kmax_h);
        if (sp_err_valid && !pilot_h[PILOT_TO_ERROR])
          miss("timing error", PILOT_TO_ERROR, pilot_h);
        if (sp_error != error_q && !cleared && !error_h[ERROR_TO_REGISTER])
          miss("SP_ERROR change", ERROR_TO_REGISTER, error_h);
        if (rate_step != rate_q && !cleared && !pilot_h[PILOT_TO_RATE])
          miss($sformatf("rate step %07h to %07h", rate_q, rate_step), PILOT_TO_RATE, pilot_h);
        if (farrow_step != farrow_q && !cleared && !rate_h[RATE_TO_FARROW])
          miss("Farrow step change", RATE_TO_FARROW, rate_h);
      end

      started  = 1'b1;
    end

    nco_q    = nco_step;
    rate_q   = rate_step;
    farrow_q = farrow_step;
    window_q = window;
    win_offset_q = win_offset;
    state_q  = acq_state;
    offset_q = int_offset;
    angle_q  = gi_angle;
    error_q  = sp_error;
  end

endmodule

bind hunter_sync hunter_sync_update_checks u_update_checks (
  .clk            (clk),
  .core_rst_n     (core_rst_n),
  .restart        (restart),
  .car_valid      (car_valid),
  .car_index      (car_index),
  .cfg_kmax       (cfg_kmax),
  .cfg_dx         (cfg_dx),
  .cfg_dy         (cfg_dy),
  .cfg_nmode      (cfg_nmode),
  .cfg_guard      (cfg_guard),
  .z_valid        (z_valid),
  .span_valid     (span_valid),
  .cp_found       (cp_found),
  .sp_err_valid   (sp_err_valid),
  .sp_phase_valid (sp_phase_valid),
  .nco_step       (nco_step),
  .rate_step      (rate_step),
  .farrow_step    (u_fe_farrow.step_q),
  .window         (window),
  .win_offset     (win_offset),
  .acq_state      (acq_state),
  .int_offset     (int_offset),
  .gi_angle       (gi_angle),
  .sp_error       (sp_error)
);
