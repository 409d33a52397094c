// ----------------------------------------------------------------------
// reg_file.sv
// Control and status registers, continual-pilot table
// ----------------------------------------------------------------------

module reg_file (
  // core clocks and reset
  input  logic        clk,
  input  logic        clk_ungated,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // status values
  input  logic [2:0]  acq_state,
  input  logic [31:0] nco_step,
  input  logic [25:0] rate_step,
  input  logic [7:0]  int_offset,
  input  logic [15:0] gi_angle,
  input  logic [15:0] sp_error,
  input  logic [15:0] window,

  // status events
  input  logic        ev_lock,
  input  logic        ev_cp_order,
  input  logic        ev_sp_order,
  input  logic        ev_phase_reload,
  input  logic        ev_int_found,

  // restart command
  output logic        restart,
  input  logic        restart_ack_fe,
  input  logic        restart_ack_gi,
  input  logic        restart_ack_cp,
  input  logic        restart_ack_sp,
  input  logic        restart_ack_loop,
  input  logic        restart_ack_sym,

  // configuration
  output logic        cfg_enable,
  output logic        cfg_freeze,
  output logic [2:0]  cfg_nmode,
  output logic [13:0] cfg_guard,
  output logic [14:0] cfg_kmax,
  output logic [4:0]  cfg_dx,
  output logic [4:0]  cfg_dy,
  output logic [10:0] cfg_seed,
  output logic [3:0]  cfg_kp_f,
  output logic [3:0]  cfg_ki_f,
  output logic [3:0]  cfg_kp_r,
  output logic [3:0]  cfg_ki_r,
  output logic [3:0]  cfg_kp_t,
  output logic [3:0]  cfg_ki_t,
  output logic [3:0]  cfg_gi_spans,
  output logic [3:0]  cfg_cp_symbols,
  output logic [3:0]  cfg_discard,
  output logic [3:0]  cfg_backoff,
  output logic [10:0] cfg_tq,
  output logic [6:0]  cfg_cp_count,

  // continual-pilot table read port
  input  logic [5:0]  cp_rd_index,
  output logic [14:0] cp_rd_data,

  output logic        irq_core,
  output logic        busy
);

  // ----------------------------------------------------------------------
  // Register offsets
  // ----------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_MODE       = 12'h00C;
  localparam logic [11:0] ADDR_GUARD      = 12'h010;
  localparam logic [11:0] ADDR_KMAX       = 12'h014;
  localparam logic [11:0] ADDR_PILOT      = 12'h018;
  localparam logic [11:0] ADDR_GAINS      = 12'h01C;
  localparam logic [11:0] ADDR_ACQ        = 12'h020;
  localparam logic [11:0] ADDR_QUANT      = 12'h024;
  localparam logic [11:0] ADDR_CP_COUNT   = 12'h028;
  localparam logic [11:0] ADDR_STATUS     = 12'h030;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h034;
  localparam logic [11:0] ADDR_NCO_STEP   = 12'h038;
  localparam logic [11:0] ADDR_RATE_STEP  = 12'h03C;
  localparam logic [11:0] ADDR_INT_OFFSET = 12'h040;
  localparam logic [11:0] ADDR_GI_ANGLE   = 12'h044;
  localparam logic [11:0] ADDR_SP_ERROR   = 12'h048;
  localparam logic [11:0] ADDR_WINDOW     = 12'h04C;

  localparam logic [31:0] ID_VALUE        = 32'h4853_0100;

  localparam int CP_ENTRIES = 64;

  // ----------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------
  logic write_strobe;
  logic write_ctrl;
  logic write_cmd;
  logic write_mode;
  logic write_guard;
  logic write_kmax;
  logic write_pilot;
  logic write_gains;
  logic write_acq;
  logic write_quant;
  logic write_cp_count;
  logic write_status;
  logic write_irq_en;
  logic write_table;

  assign write_strobe   = reg_access & reg_write;
  assign write_ctrl     = write_strobe & (reg_addr == ADDR_CTRL);
  assign write_cmd      = write_strobe & (reg_addr == ADDR_CMD);
  assign write_mode     = write_strobe & (reg_addr == ADDR_MODE);
  assign write_guard    = write_strobe & (reg_addr == ADDR_GUARD);
  assign write_kmax     = write_strobe & (reg_addr == ADDR_KMAX);
  assign write_pilot    = write_strobe & (reg_addr == ADDR_PILOT);
  assign write_gains    = write_strobe & (reg_addr == ADDR_GAINS);
  assign write_acq      = write_strobe & (reg_addr == ADDR_ACQ);
  assign write_quant    = write_strobe & (reg_addr == ADDR_QUANT);
  assign write_cp_count = write_strobe & (reg_addr == ADDR_CP_COUNT);
  assign write_status   = write_strobe & (reg_addr == ADDR_STATUS);
  assign write_irq_en   = write_strobe & (reg_addr == ADDR_IRQ_EN);
  assign write_table    = write_strobe & (reg_addr[11:8] == 4'h1);

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------
  logic       gclk_config;
  logic [4:0] irq_en_q;

  hs_clock_gate u_lgate_config (
    .clk_in  (clk),
    .enable  (write_strobe),
    .scan_en (scan_en),
    .clk_out (gclk_config)
  );

  always_ff @(posedge gclk_config or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_freeze     <= 1'b0;
      cfg_nmode      <= 3'd1;
      cfg_guard      <= 14'h0100;
      cfg_kmax       <= 15'h06A8;
      cfg_dx         <= 5'd3;
      cfg_dy         <= 5'd4;
      cfg_seed       <= 11'h7FF;
      cfg_kp_f       <= 4'd6;
      cfg_ki_f       <= 4'd0;
      cfg_kp_r       <= 4'd2;
      cfg_ki_r       <= 4'd6;
      cfg_kp_t       <= 4'd6;
      cfg_ki_t       <= 4'd0;
      cfg_gi_spans   <= 4'd2;
      cfg_cp_symbols <= 4'd1;
      cfg_discard    <= 4'd1;
      cfg_backoff    <= 4'd1;
      cfg_tq         <= 11'h100;
      cfg_cp_count   <= 7'd0;
      irq_en_q       <= 5'd0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= reg_wdata[0];
        cfg_freeze <= reg_wdata[1];
      end
      if (write_mode) begin
        cfg_nmode <= reg_wdata[2:0];
      end
      if (write_guard) begin
        cfg_guard <= reg_wdata[13:0];
      end
      if (write_kmax) begin
        cfg_kmax <= reg_wdata[14:0];
      end
      if (write_pilot) begin
        cfg_dx   <= reg_wdata[4:0];
        cfg_dy   <= reg_wdata[12:8];
        cfg_seed <= reg_wdata[26:16];
      end
      if (write_gains) begin
        cfg_kp_f <= reg_wdata[3:0];
        cfg_ki_f <= reg_wdata[7:4];
        cfg_kp_r <= reg_wdata[11:8];
        cfg_ki_r <= reg_wdata[15:12];
        cfg_kp_t <= reg_wdata[19:16];
        cfg_ki_t <= reg_wdata[23:20];
      end
      if (write_acq) begin
        cfg_gi_spans   <= reg_wdata[3:0];
        cfg_cp_symbols <= reg_wdata[7:4];
        cfg_discard    <= reg_wdata[11:8];
        cfg_backoff    <= reg_wdata[15:12];
      end
      if (write_quant) begin
        cfg_tq <= reg_wdata[10:0];
      end
      if (write_cp_count) begin
        cfg_cp_count <= reg_wdata[6:0];
      end
      if (write_irq_en) begin
        irq_en_q <= reg_wdata[12:8];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------
  logic [4:0] status_q;
  logic [4:0] status_event;
  logic [4:0] status_clear;

  assign status_event = {ev_int_found, ev_phase_reload, ev_sp_order, ev_cp_order, ev_lock};
  assign status_clear = reg_wdata[12:8] & {5{write_status}};

  // An event in the cycle of a clearing write wins, so the bit stays set
  // and the event is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 5'd0;
    end else begin
      status_q <= status_event | (status_q & ~status_clear);
    end
  end

  // The interrupt flop runs on the free clock because a status or enable
  // change has no further unit clock edge to register it.
  always_ff @(posedge clk_ungated or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(status_q & irq_en_q);
    end
  end

  // ----------------------------------------------------------------------
  // Restart command
  // ----------------------------------------------------------------------
  logic command;
  logic pending_q;
  logic restart_q;
  logic ack_all_high;
  logic ack_all_low;
  logic restart_start;

  assign command = (write_cmd & reg_wdata[0])
                 | write_mode
                 | write_guard
                 | (write_ctrl & reg_wdata[0] & ~cfg_enable);

  assign ack_all_high = restart_ack_fe & restart_ack_gi & restart_ack_cp
                      & restart_ack_sp & restart_ack_loop & restart_ack_sym;
  assign ack_all_low  = ~(restart_ack_fe | restart_ack_gi | restart_ack_cp
                      | restart_ack_sp | restart_ack_loop | restart_ack_sym);

  // A command that arrives while the level is high stays pending and
  // starts a second round once every acknowledge has fallen.
  assign restart_start = (pending_q | command) & ~restart_q & ack_all_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      pending_q <= (pending_q | command) & ~restart_start;
      if (restart_q) begin
        restart_q <= ~ack_all_high;
      end else begin
        restart_q <= restart_start;
      end
    end
  end

  assign restart = restart_q;
  assign busy    = restart_q | pending_q;

  // ----------------------------------------------------------------------
  // Continual-pilot table
  // ----------------------------------------------------------------------
  logic [CP_ENTRIES-1:0][14:0] table_value;

  for (genvar j = 0; j < CP_ENTRIES; j++) begin : g_entry
    logic        gclk_entry;
    logic [14:0] entry_q;

    hs_clock_gate u_lgate_entry (
      .clk_in  (clk),
      .enable  (write_table & (reg_addr[7:2] == 6'(j))),
      .scan_en (scan_en),
      .clk_out (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry_q <= reg_wdata[14:0];
    end

    assign table_value[j] = entry_q;
  end

  // Read port for the continual-pilot correlator
  // This register runs on the unit clock, so the unit gate must be open in
  // every cycle in which the correlator's own gate is open.
  always_ff @(posedge clk) begin
    cp_rd_data <= table_value[cp_rd_index];
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------
  always_comb begin
    reg_rdata = '0;

    if (reg_addr[11:8] == 4'h1) begin
      reg_rdata[14:0] = table_value[reg_addr[7:2]];
    end else begin
      case (reg_addr)
        ADDR_ID:         reg_rdata = ID_VALUE;
        ADDR_CTRL:       reg_rdata[1:0] = {cfg_freeze, cfg_enable};
        ADDR_MODE:       reg_rdata[2:0] = cfg_nmode;
        ADDR_GUARD:      reg_rdata[13:0] = cfg_guard;
        ADDR_KMAX:       reg_rdata[14:0] = cfg_kmax;
        ADDR_PILOT: begin
          reg_rdata[4:0]   = cfg_dx;
          reg_rdata[12:8]  = cfg_dy;
          reg_rdata[26:16] = cfg_seed;
        end
        ADDR_GAINS:      reg_rdata[23:0] = {cfg_ki_t, cfg_kp_t, cfg_ki_r, cfg_kp_r, cfg_ki_f, cfg_kp_f};
        ADDR_ACQ:        reg_rdata[15:0] = {cfg_backoff, cfg_discard, cfg_cp_symbols, cfg_gi_spans};
        ADDR_QUANT:      reg_rdata[10:0] = cfg_tq;
        ADDR_CP_COUNT:   reg_rdata[6:0] = cfg_cp_count;
        ADDR_STATUS: begin
          reg_rdata[2:0]  = acq_state;
          reg_rdata[12:8] = status_q;
        end
        ADDR_IRQ_EN:     reg_rdata[12:8] = irq_en_q;
        ADDR_NCO_STEP:   reg_rdata = nco_step;
        ADDR_RATE_STEP:  reg_rdata[25:0] = rate_step;
        ADDR_INT_OFFSET: reg_rdata[7:0] = int_offset;
        ADDR_GI_ANGLE:   reg_rdata[15:0] = gi_angle;
        ADDR_SP_ERROR:   reg_rdata[15:0] = sp_error;
        ADDR_WINDOW:     reg_rdata[15:0] = window;
        default:         reg_rdata = '0;
      endcase
    end
  end

endmodule
