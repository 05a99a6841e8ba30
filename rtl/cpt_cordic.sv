module cpt_cordic (
  input  logic               clk,
  input  logic signed [16:0] rotated_i,
  input  logic signed [16:0] rotated_q,
  output logic        [15:0] phase
);

  localparam int STAGES = 7;

  // round(atan(2^-i) / (2 pi) x 65536)
  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [15:0] z;
  } vector_t;

  function automatic logic [15:0] turn(input logic negative, input logic [15:0] z, input logic [3:0] i);
    return negative ? z - ANGLE[i] : z + ANGLE[i];
  endfunction

  function automatic vector_t micro_rotate(input vector_t from, input logic [3:0] i);
    vector_t to;
    if (!from.y[19]) begin
      to.x = from.x + (from.y >>> i);
      to.y = from.y - (from.x >>> i);
    end else begin
      to.x = from.x - (from.y >>> i);
      to.y = from.y + (from.x >>> i);
    end
    to.z = turn(from.y[19], from.z, i);
    return to;
  endfunction

  function automatic logic ends_negative(input logic signed [19:0] x, input logic signed [19:0] y, input logic [3:0] i);
    if (!y[19]) begin
      return y - (x >>> i) < 20'sd0;
    end
    return y + (x >>> i) < 20'sd0;
  endfunction

  vector_t start;
  vector_t stage_q [STAGES-1];
  vector_t twelve;
  logic    thirteen_negative;
  logic    [15:0] thirteen_z;

  // left half plane is turned by half a cycle
  always_comb begin
    if (rotated_i[16]) begin
      start.x = -20'(rotated_i);
      start.y = -20'(rotated_q);
      start.z = 16'd32768;
    end else begin
      start.x = 20'(rotated_i);
      start.y = 20'(rotated_q);
      start.z = 16'd0;
    end
  end

  // two iterations a stage
  for (genvar s = 0; s < STAGES - 1; s++) begin : stage
    vector_t from;
    if (s == 0) begin : head
      assign from = start;
    end else begin : body
      assign from = stage_q[s-1];
    end
    always_ff @(posedge clk) begin
      stage_q[s] <= micro_rotate(micro_rotate(from, 4'(2 * s)), 4'(2 * s + 1));
    end
  end

  // iteration 15 adds a zero angle, so the last stage keeps only the sign of y that steers iteration 14
  assign twelve = micro_rotate(stage_q[STAGES-2], 4'd12);
  assign thirteen_negative = ends_negative(twelve.x, twelve.y, 4'd13);
  assign thirteen_z = turn(twelve.y[19], twelve.z, 4'd13);

  always_ff @(posedge clk) begin
    phase <= turn(thirteen_negative, thirteen_z, 4'd14);
  end

endmodule
