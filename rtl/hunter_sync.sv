// ----------------------------------------------------------------------
// hunter_sync.sv
// Guard-interval synchronizer top level
// ----------------------------------------------------------------------

module hunter_sync #(
  parameter int CP_CANDIDATES = 65
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // fabric clock and reset
  input  logic        hclk,
  input  logic        hresetn,

  // front end in
  input  logic [23:0] fe_data,
  input  logic        fe_valid,

  // samples to FFT
  output logic [23:0] fft_data,
  output logic        fft_valid,
  output logic        fft_symbol_start,
  output logic [2:0]  fft_mode,

  // carriers from FFT
  input  logic [23:0] car_data,
  input  logic [14:0] car_index,
  input  logic        car_valid,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // interrupt
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic core_rst_n;
  logic fabric_rst_n;

  hs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hs_reset_sync #(
    .FALLING_RELEASE (1'b1)
  ) u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // ----------------------------------------------------------------------
  // Configuration and commands
  // ----------------------------------------------------------------------
  logic        cfg_enable;
  logic        cfg_freeze;
  logic [2:0]  cfg_nmode;
  logic [13:0] cfg_guard;
  logic [14:0] cfg_kmax;
  logic [4:0]  cfg_dx;
  logic [4:0]  cfg_dy;
  logic [10:0] cfg_seed;
  logic [3:0]  cfg_kp_f;
  logic [3:0]  cfg_ki_f;
  logic [3:0]  cfg_kp_r;
  logic [3:0]  cfg_ki_r;
  logic [3:0]  cfg_kp_t;
  logic [3:0]  cfg_ki_t;
  logic [3:0]  cfg_gi_spans;
  logic [3:0]  cfg_cp_symbols;
  logic [3:0]  cfg_discard;
  logic [3:0]  cfg_backoff;
  logic [10:0] cfg_tq;
  logic [6:0]  cfg_cp_count;

  logic        restart;
  logic        restart_ack_fe;
  logic        restart_ack_nco;
  logic        restart_ack_farrow;
  logic        restart_ack_gi;
  logic        restart_ack_delay;
  logic        restart_ack_corr;
  logic        restart_ack_cp;
  logic        restart_ack_sp;
  logic        restart_ack_loop;
  logic        restart_ack_sym;

  assign restart_ack_fe = restart_ack_nco & restart_ack_farrow;
  assign restart_ack_gi = restart_ack_delay & restart_ack_corr;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------
  // Placed beside their pins. The unit gates take their enables from
  // these valid flops, because a port valid cannot cross the block to the
  // clock root in the cycle it arrives. The valid flops run on the
  // ungated clock so that each clears in the cycle after its port.
  logic        fe_valid_q;
  logic [23:0] fe_data_q;
  logic        car_valid_q;
  logic [23:0] car_data_q;
  logic [14:0] car_index_q;
  logic        clk_fe_port;
  logic        clk_car_port;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fe_valid_q <= 1'b0;
    end else begin
      fe_valid_q <= fe_valid;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      car_valid_q <= 1'b0;
    end else begin
      car_valid_q <= car_valid;
    end
  end

  hs_clock_gate u_igate_fe (
    .clk_in  (clk),
    .enable  (fe_valid),
    .scan_en (scan_en),
    .clk_out (clk_fe_port)
  );

  hs_clock_gate u_igate_car (
    .clk_in  (clk),
    .enable  (car_valid),
    .scan_en (scan_en),
    .clk_out (clk_car_port)
  );

  always_ff @(posedge clk_fe_port) begin
    fe_data_q <= fe_data;
  end

  always_ff @(posedge clk_car_port) begin
    car_data_q  <= car_data;
    car_index_q <= car_index;
  end

  // ----------------------------------------------------------------------
  // Unit clock gates
  // ----------------------------------------------------------------------
  // Placed beside the clock root. Each enable holds every transfer into
  // the unit (input valids, new loop values, corrections, status events),
  // its busy flag and the restart handshake, so neither a pending command
  // nor a loop result is lost while the inputs are idle.
  logic clk_fe;
  logic clk_gi;
  logic clk_cp;
  logic clk_sp;
  logic clk_loop;
  logic clk_sym;
  logic clk_reg;

  logic busy_nco;
  logic busy_derotator;
  logic busy_farrow;
  logic busy_delay;
  logic busy_corr;
  logic busy_cp;
  logic busy_sp;
  logic busy_loop;
  logic busy_sym;
  logic busy_pipe;
  logic busy_reg;
  logic busy_bridge;

  logic enable_fe;
  logic enable_gi;
  logic enable_cp;
  logic enable_sp;
  logic enable_loop;
  logic enable_sym;
  logic enable_reg;

  logic nco_valid;
  logic rot_valid;
  logic z_valid;
  logic span_valid;
  logic cp_found;
  logic sp_err_valid;
  logic sp_phase_valid;
  logic lock_event;
  logic corr_event;
  logic ev_lock;
  logic ev_cp_order;
  logic ev_sp_order;
  logic ev_phase_reload;
  logic ev_int_found;
  logic rate_loaded;
  logic offset_loaded;
  logic correction_loaded;

  assign enable_fe   = fe_valid_q | rate_loaded | busy_nco | busy_derotator | busy_farrow
                     | restart | restart_ack_nco | restart_ack_farrow;
  assign enable_gi   = z_valid | correction_loaded | busy_delay | busy_corr
                     | restart | restart_ack_delay | restart_ack_corr;
  assign enable_cp   = car_valid_q | busy_cp | corr_event | restart | restart_ack_cp;
  assign enable_sp   = car_valid_q | busy_sp | corr_event | restart | restart_ack_sp;
  assign enable_loop = span_valid | cp_found | sp_err_valid | lock_event | busy_loop
                     | restart | restart_ack_loop;
  assign enable_sym  = z_valid | busy_pipe | busy_sym | span_valid | cp_found
                     | sp_phase_valid | offset_loaded | restart | restart_ack_sym;
  assign enable_reg  = busy_bridge | busy_reg | enable_cp | ev_lock | ev_cp_order
                     | ev_sp_order | ev_phase_reload | ev_int_found;

  hs_clock_gate u_ugate_fe (
    .clk_in  (clk),
    .enable  (enable_fe),
    .scan_en (scan_en),
    .clk_out (clk_fe)
  );

  hs_clock_gate u_ugate_gi (
    .clk_in  (clk),
    .enable  (enable_gi),
    .scan_en (scan_en),
    .clk_out (clk_gi)
  );

  hs_clock_gate u_ugate_cp (
    .clk_in  (clk),
    .enable  (enable_cp),
    .scan_en (scan_en),
    .clk_out (clk_cp)
  );

  hs_clock_gate u_ugate_sp (
    .clk_in  (clk),
    .enable  (enable_sp),
    .scan_en (scan_en),
    .clk_out (clk_sp)
  );

  hs_clock_gate u_ugate_loop (
    .clk_in  (clk),
    .enable  (enable_loop),
    .scan_en (scan_en),
    .clk_out (clk_loop)
  );

  hs_clock_gate u_ugate_sym (
    .clk_in  (clk),
    .enable  (enable_sym),
    .scan_en (scan_en),
    .clk_out (clk_sym)
  );

  hs_clock_gate u_ugate_reg (
    .clk_in  (clk),
    .enable  (enable_reg),
    .scan_en (scan_en),
    .clk_out (clk_reg)
  );

  // ----------------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------------
  logic [31:0] nco_step;
  logic [25:0] rate_step;
  logic [11:0] nco_i;
  logic [11:0] nco_q;
  logic [11:0] nco_cos;
  logic [11:0] nco_sin;
  logic [11:0] rot_i;
  logic [11:0] rot_q;
  logic [11:0] z_i;
  logic [11:0] z_q;

  fe_nco u_fe_nco (
    .clk         (clk_fe),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_enable  (cfg_enable),
    .restart     (restart),
    .restart_ack (restart_ack_nco),
    .busy        (busy_nco),
    .fe_data     (fe_data_q),
    .fe_valid    (fe_valid_q),
    .nco_step    (nco_step),
    .nco_valid   (nco_valid),
    .nco_i       (nco_i),
    .nco_q       (nco_q),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin)
  );

  fe_derotator u_fe_derotator (
    .clk       (clk_fe),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .busy      (busy_derotator),
    .nco_valid (nco_valid),
    .nco_i     (nco_i),
    .nco_q     (nco_q),
    .nco_cos   (nco_cos),
    .nco_sin   (nco_sin),
    .rot_valid (rot_valid),
    .rot_i     (rot_i),
    .rot_q     (rot_q)
  );

  fe_farrow u_fe_farrow (
    .clk         (clk_fe),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .restart_ack (restart_ack_farrow),
    .busy        (busy_farrow),
    .rot_valid   (rot_valid),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .rate_step   (rate_step),
    .z_valid     (z_valid),
    .z_i         (z_i),
    .z_q         (z_q)
  );

  // ----------------------------------------------------------------------
  // Guard-interval delay line and correlator
  // ----------------------------------------------------------------------
  logic        wr_valid;
  logic [3:0]  wr_nibble;
  logic        tap_valid;
  logic [3:0]  tap_cur;
  logic [3:0]  tap_n;
  logic [3:0]  tap_g;
  logic [3:0]  tap_gn;
  logic [15:0] span_peak;
  logic [15:0] span_angle;

  gi_delay_line u_delay_line (
    .clk         (clk_gi),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .restart     (restart),
    .restart_ack (restart_ack_delay),
    .busy        (busy_delay),
    .cfg_nmode   (cfg_nmode),
    .cfg_guard   (cfg_guard),
    .wr_valid    (wr_valid),
    .wr_nibble   (wr_nibble),
    .tap_valid   (tap_valid),
    .tap_cur     (tap_cur),
    .tap_n       (tap_n),
    .tap_g       (tap_g),
    .tap_gn      (tap_gn)
  );

  gi_correlator u_gi_correlator (
    .clk         (clk_gi),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .restart_ack (restart_ack_corr),
    .busy        (busy_corr),
    .cfg_nmode   (cfg_nmode),
    .cfg_guard   (cfg_guard),
    .cfg_tq      (cfg_tq),
    .z_valid     (z_valid),
    .z_i         (z_i),
    .z_q         (z_q),
    .wr_valid    (wr_valid),
    .wr_nibble   (wr_nibble),
    .tap_valid   (tap_valid),
    .tap_cur     (tap_cur),
    .tap_n       (tap_n),
    .tap_g       (tap_g),
    .tap_gn      (tap_gn),
    .correction  (correction_loaded),
    .span_valid  (span_valid),
    .span_peak   (span_peak),
    .span_angle  (span_angle)
  );

  // ----------------------------------------------------------------------
  // Transfer of corrected samples to the east edge
  // ----------------------------------------------------------------------
  logic        east_valid;
  logic [23:0] east_data;

  hs_pipe #(
    .WIDTH  (24),
    .STAGES (2)
  ) u_east_pipe (
    .clk       (clk_sym),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (z_valid),
    .in_data   ({z_i, z_q}),
    .out_valid (east_valid),
    .out_data  (east_data),
    .busy      (busy_pipe)
  );

  // ----------------------------------------------------------------------
  // Pilot units
  // ----------------------------------------------------------------------
  logic        cp_run;
  logic        sp_run;
  logic        sp_track;
  logic [5:0]  cp_rd_index;
  logic [14:0] cp_rd_data;
  logic [7:0]  cp_offset;
  logic [15:0] sp_err;

  cp_correlator #(
    .CP_CANDIDATES (CP_CANDIDATES)
  ) u_cp_correlator (
    .clk            (clk_cp),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .car_data       (car_data_q),
    .car_index      (car_index_q),
    .car_valid      (car_valid_q),
    .cp_run         (cp_run),
    .corr_event     (corr_event),
    .restart        (restart),
    .restart_ack    (restart_ack_cp),
    .cfg_kmax       (cfg_kmax),
    .cfg_cp_count   (cfg_cp_count),
    .cfg_cp_symbols (cfg_cp_symbols),
    .cfg_discard    (cfg_discard),
    .cp_rd_index    (cp_rd_index),
    .cp_rd_data     (cp_rd_data),
    .cp_found       (cp_found),
    .cp_offset      (cp_offset),
    .ev_cp_order    (ev_cp_order),
    .busy           (busy_cp)
  );

  sp_estimator u_sp_estimator (
    .clk             (clk_sp),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .car_data        (car_data_q),
    .car_index       (car_index_q),
    .car_valid       (car_valid_q),
    .sp_run          (sp_run),
    .sp_track        (sp_track),
    .corr_event      (corr_event),
    .restart         (restart),
    .restart_ack     (restart_ack_sp),
    .cfg_kmax        (cfg_kmax),
    .cfg_dx          (cfg_dx),
    .cfg_dy          (cfg_dy),
    .cfg_seed        (cfg_seed),
    .cfg_discard     (cfg_discard),
    .sp_err_valid    (sp_err_valid),
    .sp_err          (sp_err),
    .sp_phase_valid  (sp_phase_valid),
    .ev_sp_order     (ev_sp_order),
    .ev_phase_reload (ev_phase_reload),
    .busy            (busy_sp)
  );

  // ----------------------------------------------------------------------
  // Loops and symbol timing
  // ----------------------------------------------------------------------
  logic [2:0]  acq_state;
  logic [15:0] win_offset;
  logic [15:0] window;
  logic [15:0] span_length;
  logic [7:0]  int_offset;
  logic [15:0] gi_angle;
  logic [15:0] sp_error;

  loop_filters u_loop_filters (
    .clk               (clk_loop),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .span_valid        (span_valid),
    .span_peak         (span_peak),
    .span_angle        (span_angle),
    .cp_found          (cp_found),
    .cp_offset         (cp_offset),
    .sp_err_valid      (sp_err_valid),
    .sp_err            (sp_err),
    .acq_state         (acq_state),
    .lock_event        (lock_event),
    .cfg_freeze        (cfg_freeze),
    .cfg_nmode         (cfg_nmode),
    .span_length       (span_length),
    .cfg_kp_f          (cfg_kp_f),
    .cfg_ki_f          (cfg_ki_f),
    .cfg_kp_r          (cfg_kp_r),
    .cfg_ki_r          (cfg_ki_r),
    .cfg_kp_t          (cfg_kp_t),
    .cfg_ki_t          (cfg_ki_t),
    .restart           (restart),
    .restart_ack       (restart_ack_loop),
    .nco_step          (nco_step),
    .rate_step         (rate_step),
    .win_offset        (win_offset),
    .rate_loaded       (rate_loaded),
    .offset_loaded     (offset_loaded),
    .correction_loaded (correction_loaded),
    .int_offset        (int_offset),
    .gi_angle          (gi_angle),
    .sp_error          (sp_error),
    .busy              (busy_loop)
  );

  sym_timing u_sym_timing (
    .clk              (clk_sym),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .z_valid          (east_valid),
    .z_i              (east_data[23:12]),
    .z_q              (east_data[11:0]),
    .span_valid       (span_valid),
    .span_peak        (span_peak),
    .cp_found         (cp_found),
    .sp_phase_valid   (sp_phase_valid),
    .win_offset       (win_offset),
    .cfg_enable       (cfg_enable),
    .cfg_nmode        (cfg_nmode),
    .cfg_guard        (cfg_guard),
    .cfg_gi_spans     (cfg_gi_spans),
    .cfg_backoff      (cfg_backoff),
    .restart          (restart),
    .restart_ack      (restart_ack_sym),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_symbol_start (fft_symbol_start),
    .fft_mode         (fft_mode),
    .acq_state        (acq_state),
    .lock_event       (lock_event),
    .corr_event       (corr_event),
    .window           (window),
    .span_length      (span_length),
    .ev_lock          (ev_lock),
    .ev_int_found     (ev_int_found),
    .cp_run           (cp_run),
    .sp_run           (sp_run),
    .sp_track         (sp_track),
    .busy             (busy_sym)
  );

  // ----------------------------------------------------------------------
  // AHB-Lite slave, crossing and registers
  // ----------------------------------------------------------------------
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        core_ready;
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        irq_core;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .hresetn_port  (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .core_ready    (core_ready)
  );

  reg_bridge u_reg_bridge (
    .clk           (clk_reg),
    .clk_ungated   (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .core_ready    (core_ready),
    .irq           (irq),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .irq_core      (irq_core),
    .busy          (busy_bridge)
  );

  reg_file u_reg_file (
    .clk              (clk_reg),
    .clk_ungated      (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .acq_state        (acq_state),
    .nco_step         (nco_step),
    .rate_step        (rate_step),
    .int_offset       (int_offset),
    .gi_angle         (gi_angle),
    .sp_error         (sp_error),
    .window           (window),
    .ev_lock          (ev_lock),
    .ev_cp_order      (ev_cp_order),
    .ev_sp_order      (ev_sp_order),
    .ev_phase_reload  (ev_phase_reload),
    .ev_int_found     (ev_int_found),
    .restart          (restart),
    .restart_ack_fe   (restart_ack_fe),
    .restart_ack_gi   (restart_ack_gi),
    .restart_ack_cp   (restart_ack_cp),
    .restart_ack_sp   (restart_ack_sp),
    .restart_ack_loop (restart_ack_loop),
    .restart_ack_sym  (restart_ack_sym),
    .cfg_enable       (cfg_enable),
    .cfg_freeze       (cfg_freeze),
    .cfg_nmode        (cfg_nmode),
    .cfg_guard        (cfg_guard),
    .cfg_kmax         (cfg_kmax),
    .cfg_dx           (cfg_dx),
    .cfg_dy           (cfg_dy),
    .cfg_seed         (cfg_seed),
    .cfg_kp_f         (cfg_kp_f),
    .cfg_ki_f         (cfg_ki_f),
    .cfg_kp_r         (cfg_kp_r),
    .cfg_ki_r         (cfg_ki_r),
    .cfg_kp_t         (cfg_kp_t),
    .cfg_ki_t         (cfg_ki_t),
    .cfg_gi_spans     (cfg_gi_spans),
    .cfg_cp_symbols   (cfg_cp_symbols),
    .cfg_discard      (cfg_discard),
    .cfg_backoff      (cfg_backoff),
    .cfg_tq           (cfg_tq),
    .cfg_cp_count     (cfg_cp_count),
    .cp_rd_index      (cp_rd_index),
    .cp_rd_data       (cp_rd_data),
    .irq_core         (irq_core),
    .busy             (busy_reg)
  );

  // ----------------------------------------------------------------------
  // Farrow step
  // ----------------------------------------------------------------------
  // The Farrow's step register holds rate_step from the cycle after each
  // change on, whether or not fe_valid is high.
  always_ff @(posedge clk) begin
    if (!rate_loaded && !restart) begin
      assert (u_fe_farrow.step_q == rate_step);
    end
  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------
  // Chains are stitched in the flow after placement.
  assign scan_out = 8'd0;

endmodule
