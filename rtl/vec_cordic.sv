// ----------------------------------------------------------------------
// vec_cordic.sv
// Iterative vectoring CORDIC with start and done
// ----------------------------------------------------------------------

module vec_cordic #(
  parameter int ITERATIONS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        clear,
  input  logic        start,
  output logic        done,
  output logic        busy,

  // vector in, angle out
  input  logic [19:0] x_in,
  input  logic [19:0] y_in,
  output logic [15:0] angle
);

  // Start in cycle c loads the vector, the next 12 / ITERATIONS_PER_CYCLE
  // cycles iterate, and done is high in the cycle after with the angle,
  // cycle c+7 for two iterations a cycle. The angle holds until the next
  // start.
  localparam int STEPS       = 12 / ITERATIONS_PER_CYCLE;
  localparam int VECTOR_BITS = 58;

  // round(atan(2^-i) * 65536 / (2 * pi))
  function automatic logic [15:0] arctan(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  // x never goes negative and stays below 1.65 * sqrt(2) * 2^19, and |y|
  // never exceeds 2^19, so 21 bits hold both exactly. The sums below are
  // taken modulo 2^21.
  typedef struct packed {
    logic        [20:0] x;
    logic signed [20:0] y;
    logic        [15:0] z;
  } vector_t;

  // One iteration towards y = 0, for a given sign of y. The phase is
  // one-hot, so the shifts are AND-OR selects, not a barrel shifter.
  function automatic vector_t rotate(input vector_t v, input logic [STEPS-1:0] phase,
                                     input int offset, input logic negative);
    logic signed [20:0] y_signed;
    logic        [20:0] x_shifted;
    logic        [20:0] y_shifted;
    logic        [15:0] angle_step;
    vector_t            r;
    y_signed   = {negative, v.y[19:0]};
    x_shifted  = 21'd0;
    y_shifted  = 21'd0;
    angle_step = 16'd0;
    for (int p = 0; p < STEPS; p++) begin
      if (phase[p]) begin
        x_shifted  = x_shifted  | (v.x >> (ITERATIONS_PER_CYCLE * p + offset));
        y_shifted  = y_shifted  | 21'(y_signed >>> (ITERATIONS_PER_CYCLE * p + offset));
        angle_step = angle_step | arctan(4'(ITERATIONS_PER_CYCLE * p + offset));
      end
    end
    if (!negative) begin
      r.x = v.x + y_shifted;
      r.y = v.y - signed'(x_shifted);
      r.z = v.z + angle_step;
    end else begin
      r.x = v.x - y_shifted;
      r.y = v.y + signed'(x_shifted);
      r.z = v.z - angle_step;
    end
    return r;
  endfunction

  logic [STEPS-1:0] phase_q;
  logic             done_q;
  logic             busy_q;

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      done_q  <= 1'b0;
      busy_q  <= 1'b0;
    end else begin
      busy_q <= start | (|phase_q);
      if (clear) begin
        phase_q <= '0;
        done_q  <= 1'b0;
      end else if (start) begin
        phase_q <= STEPS'(1);
        done_q  <= 1'b0;
      end else begin
        phase_q <= phase_q << 1;
        done_q  <= phase_q[STEPS-1];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Datapath
  // ----------------------------------------------------------------------

  logic    gclk_vector;
  vector_t vector_q;
  vector_t loaded;
  vector_t iterated;

  // Left half plane: negate the vector and start from pi
  always_comb begin
    if (x_in[19]) begin
      loaded.x = 21'(-21'(signed'(x_in)));
      loaded.y = -21'(signed'(y_in));
      loaded.z = 16'h8000;
    end else begin
      loaded.x = 21'(signed'(x_in));
      loaded.y = 21'(signed'(y_in));
      loaded.z = 16'h0000;
    end
  end

  // Later iterations of a cycle are made for both signs of y and selected
  // at the end, so their adders need not wait for the sign. AND-OR keeps
  // synthesis from sharing one adder between the two.
  always_comb begin
    vector_t up;
    vector_t down;
    iterated = rotate(vector_q, phase_q, 0, vector_q.y[20]);
    for (int k = 1; k < ITERATIONS_PER_CYCLE; k++) begin
      up       = rotate(iterated, phase_q, k, 1'b0);
      down     = rotate(iterated, phase_q, k, 1'b1);
      iterated = ({VECTOR_BITS{iterated.y[20]}} & down) | ({VECTOR_BITS{~iterated.y[20]}} & up);
    end
  end

  hs_clock_gate u_lgate_vector (
    .clk_in  (clk),
    .enable  (start | (|phase_q)),
    .scan_en (scan_en),
    .clk_out (gclk_vector)
  );

  always_ff @(posedge gclk_vector) begin
    if (start) begin
      vector_q <= loaded;
    end else begin
      vector_q <= iterated;
    end
  end

  assign done  = done_q;
  assign busy  = busy_q;
  assign angle = vector_q.z;

endmodule
