module cpt_rotator (
  input  logic               clk,
  input  logic signed [15:0] lag_i,
  input  logic signed [15:0] lag_q,
  input  logic signed [13:0] sine,
  input  logic signed [13:0] cosine,
  output logic signed [16:0] rotated_i,
  output logic signed [16:0] rotated_q
);

  localparam logic signed [30:0] HALF = 31'sd4096;

  logic signed [29:0] i_cosine;
  logic signed [29:0] q_sine;
  logic signed [29:0] q_cosine;
  logic signed [29:0] i_sine;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  // products
  always_ff @(posedge clk) begin
    i_cosine <= lag_i * cosine;
    q_sine <= lag_q * sine;
    q_cosine <= lag_q * cosine;
    i_sine <= lag_i * sine;
  end

  // one rounding of each sum, half up
  assign sum_i = 17'((i_cosine + q_sine + HALF) >>> 13);
  assign sum_q = 17'((q_cosine - i_sine + HALF) >>> 13);

  always_ff @(posedge clk) begin
    rotated_i <= sum_i;
    rotated_q <= sum_q;
  end

endmodule
