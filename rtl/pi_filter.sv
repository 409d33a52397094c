// ----------------------------------------------------------------------
// pi_filter.sv
// Pipelined PI filter with gains as shifts
// ----------------------------------------------------------------------

module pi_filter #(
  parameter int CHANNELS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,

  // error in
  input  logic                      in_valid,
  input  logic [CHANNELS-1:0]       in_channel,
  input  logic signed [15:0]        in_error,
  input  logic [3:0]                in_kp,
  input  logic [3:0]                in_ki,

  // filter output, two cycles after the error
  output logic                      out_valid,
  output logic [CHANNELS-1:0]       out_channel,
  output logic signed [31:0]        out_value,
  output logic                      busy
);

  localparam logic signed [32:0] SAT_HIGH = 33'sh0_7FFF_FFFF;
  localparam logic signed [32:0] SAT_LOW  = -33'sh0_8000_0000;

  function automatic logic signed [31:0] saturate(input logic signed [32:0] value);
    if (value > SAT_HIGH) begin
      return 32'sh7FFF_FFFF;
    end else if (value < SAT_LOW) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // ----------------------------------------------------------------------
  // Stage A: shifted terms and integrator sum
  // ----------------------------------------------------------------------
  logic                      gclk_stage_a;
  logic signed [23:0]        error_scaled;
  logic signed [23:0]        term_integral;
  logic signed [23:0]        term_proportional;
  logic signed [31:0]        integ_selected;
  logic signed [32:0]        sum_a_q;
  logic signed [23:0]        proportional_q;
  logic [CHANNELS-1:0]       channel_a_q;
  logic [CHANNELS-1:0]       write_a_q;
  logic signed [31:0]        integ_value [CHANNELS];

  assign error_scaled      = {in_error, 8'd0};
  assign term_integral     = error_scaled >>> in_ki;
  assign term_proportional = error_scaled >>> in_kp;

  always_comb begin
    integ_selected = integ_value[0];
    for (int c = 1; c < CHANNELS; c++) begin
      if (in_channel[c]) begin
        integ_selected = integ_value[c];
      end
    end
  end

  hs_clock_gate u_lgate_stage_a (
    .clk_in  (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .clk_out (gclk_stage_a)
  );

  always_ff @(posedge gclk_stage_a) begin
    sum_a_q        <= 33'(integ_selected) + 33'(term_integral);
    proportional_q <= term_proportional;
    channel_a_q    <= in_channel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a_q <= '0;
    end else begin
      write_a_q <= (in_valid && !clear) ? in_channel : '0;
    end
  end

  // ----------------------------------------------------------------------
  // Stage B: integrator update and output sum
  // ----------------------------------------------------------------------
  logic                      gclk_stage_b;
  logic signed [31:0]        integ_next;
  logic signed [32:0]        sum_b_q;
  logic                      valid_b_q;
  logic [CHANNELS-1:0]       channel_b_q;

  assign integ_next = saturate(sum_a_q);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_integ
    logic               gclk_integ;
    logic signed [31:0] integ_q;

    assign integ_value[c] = integ_q;

    hs_clock_gate u_lgate_integ (
      .clk_in  (clk),
      .enable  (write_a_q[c] | clear),
      .scan_en (scan_en),
      .clk_out (gclk_integ)
    );

    always_ff @(posedge gclk_integ or negedge rst_n) begin
      if (!rst_n) begin
        integ_q <= '0;
      end else if (clear) begin
        integ_q <= '0;
      end else begin
        integ_q <= integ_next;
      end
    end
  end

  hs_clock_gate u_lgate_stage_b (
    .clk_in  (clk),
    .enable  (|write_a_q),
    .scan_en (scan_en),
    .clk_out (gclk_stage_b)
  );

  always_ff @(posedge gclk_stage_b) begin
    sum_b_q     <= 33'(integ_next) + 33'(proportional_q);
    channel_b_q <= channel_a_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b_q <= 1'b0;
    end else begin
      valid_b_q <= (|write_a_q) & ~clear;
    end
  end

  // ----------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------
  assign out_valid   = valid_b_q;
  assign out_channel = channel_b_q;
  assign out_value   = saturate(sum_b_q);
  assign busy        = (|write_a_q) | valid_b_q;

endmodule
