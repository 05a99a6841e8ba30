module cpt_power (
  input  logic               clk,
  input  logic signed [16:0] rotated_i,
  input  logic signed [16:0] rotated_q,
  output logic        [16:0] power
);

  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic [18:0] three_smaller;
  logic [15:0] three_eighths;

  assign magnitude_i = rotated_i[16] ? -rotated_i : rotated_i;
  assign magnitude_q = rotated_q[16] ? -rotated_q : rotated_q;

  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  assign three_smaller = {smaller, 1'b0} + {2'b00, smaller};
  assign three_eighths = 16'(three_smaller >> 3);

  // the sum never exceeds 17 bits for a rotated lag
  always_ff @(posedge clk) begin
    power <= larger + three_eighths;
  end

endmodule
