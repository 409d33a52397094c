// ----------------------------------------------------------------------
// hs_pipe.sv
// Transfer register stages with valid bit
// ----------------------------------------------------------------------

module hs_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  if (STAGES == 0) begin : g_wire

    assign out_valid = in_valid;
    assign out_data  = in_data;
    assign busy      = 1'b0;

  end else begin : g_regs

    logic [STAGES-1:0]            valid_q;
    logic [STAGES-1:0][WIDTH-1:0] data_q;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic             stage_valid;
      logic [WIDTH-1:0] stage_data;
      logic             gclk_data;

      if (s == 0) begin : g_first
        assign stage_valid = in_valid;
        assign stage_data  = in_data;
      end else begin : g_next
        assign stage_valid = valid_q[s-1];
        assign stage_data  = data_q[s-1];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q[s] <= 1'b0;
        end else begin
          valid_q[s] <= stage_valid;
        end
      end

      // Data stage loads only with the valid of the stage before
      hs_clock_gate u_lgate_data (
        .clk_in  (clk),
        .enable  (stage_valid),
        .scan_en (scan_en),
        .clk_out (gclk_data)
      );

      always_ff @(posedge gclk_data) begin
        data_q[s] <= stage_data;
      end
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_data  = data_q[STAGES-1];
    assign busy      = |valid_q;

  end

endmodule
