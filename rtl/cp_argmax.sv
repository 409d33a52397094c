// ----------------------------------------------------------------------
// cp_argmax.sv
// Pipelined argmax tree, lowest index wins ties
// ----------------------------------------------------------------------

module cp_argmax #(
  parameter int COUNT       = 97,
  parameter int WIDTH       = 16,
  parameter int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        flush,

  input  logic                        in_valid,
  input  logic [COUNT-1:0][WIDTH-1:0] in_value,

  output logic                        out_valid,
  output logic [INDEX_WIDTH-1:0]      out_index,
  output logic                        busy
);

  // A register stage follows every second comparator level and the last
  // level, so 65 to 128 inputs take four stages.
  localparam int LEVELS = $clog2(COUNT);
  localparam int STAGES = (LEVELS + 1) / 2;

  logic [STAGES-1:0] stage_valid_q;

  // ----------------------------------------------------------------------
  // Comparator levels
  // ----------------------------------------------------------------------
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES      = (COUNT + (1 << level) - 1) >> level;
    localparam int INPUTS     = (level == 0) ? COUNT : ((COUNT + (1 << (level - 1)) - 1) >> (level - 1));
    localparam bit REGISTERED = (level > 0) && ((level % 2 == 0) || (level == LEVELS));
    localparam int STAGE      = (level + 1) / 2 - 1;

    logic [WIDTH-1:0]       value [NODES];
    logic [INDEX_WIDTH-1:0] index [NODES];
    logic                   valid;

    if (level == 0) begin : g_leaf

      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign value[n] = in_value[n];
        assign index[n] = '0;
      end

      assign valid = in_valid;

    end else begin : g_compare

      logic [WIDTH-1:0]       value_d [NODES];
      logic [INDEX_WIDTH-1:0] index_d [NODES];

      // Pairwise compare
      for (genvar n = 0; n < NODES; n++) begin : g_node
        if (2 * n + 1 < INPUTS) begin : g_pair
          logic right_wins;

          // The right input must be strictly larger, so the lower index keeps a tie
          assign right_wins = g_level[level-1].value[2*n+1] > g_level[level-1].value[2*n];

          assign value_d[n] = right_wins ? g_level[level-1].value[2*n+1]
                                         : g_level[level-1].value[2*n];
          assign index_d[n] = right_wins ? (g_level[level-1].index[2*n+1] | INDEX_WIDTH'(1 << (level - 1)))
                                         : g_level[level-1].index[2*n];
        end else begin : g_pass
          assign value_d[n] = g_level[level-1].value[2*n];
          assign index_d[n] = g_level[level-1].index[2*n];
        end
      end

      if (REGISTERED) begin : g_stage
        logic gclk_stage;

        hs_clock_gate u_lgate_stage (
          .clk_in  (clk),
          .enable  (g_level[level-1].valid),
          .scan_en (scan_en),
          .clk_out (gclk_stage)
        );

        // Only the index bits decided so far are stored
        for (genvar n = 0; n < NODES; n++) begin : g_node_q
          logic [WIDTH-1:0] value_q;
          logic [level-1:0] index_q;

          always_ff @(posedge gclk_stage) begin
            value_q <= value_d[n];
            index_q <= index_d[n][level-1:0];
          end

          assign value[n] = value_q;
          assign index[n] = INDEX_WIDTH'(index_q);
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            stage_valid_q[STAGE] <= 1'b0;
          end else begin
            stage_valid_q[STAGE] <= g_level[level-1].valid & ~flush;
          end
        end

        assign valid = stage_valid_q[STAGE];

      end else begin : g_through

        for (genvar n = 0; n < NODES; n++) begin : g_node_d
          assign value[n] = value_d[n];
          assign index[n] = index_d[n];
        end

        assign valid = g_level[level-1].valid;

      end
    end
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------
  assign out_valid = g_level[LEVELS].valid;
  assign out_index = g_level[LEVELS].index[0];
  assign busy      = in_valid | (|stage_valid_q);

endmodule
