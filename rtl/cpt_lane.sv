module cpt_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slot of the current beat
  input  logic        beat_valid,
  input  logic        beat_period_first,
  input  logic [8:0]  beat_word,
  input  logic [31:0] beat_lag,
  input  logic [13:0] sine,
  input  logic [13:0] cosine,

  // power memory
  output logic        pow_rd_enable,
  output logic [8:0]  pow_rd_addr,
  input  logic [31:0] pow_rd_data,
  output logic        pow_wr_enable,
  output logic [8:0]  pow_wr_addr,
  output logic [31:0] pow_wr_data,

  // waveform memory
  output logic        wave_wr_enable,
  output logic [8:0]  wave_wr_addr,
  output logic [31:0] wave_wr_data,

  // results
  output logic [16:0] power,
  output logic [15:0] phase
);

  // valid[k] marks a beat in stage k: the lag is in stage 0, the power in stage 3 and the phase in stage 9
  localparam int DEPTH = 9;
  localparam int POWERED = 3;
  localparam int SUMMED = 4;

  // a read sampled by the power memory at the end of stage 1 shows its word in stage 3, beside the power
  localparam int READ = 1;

  logic               lane_clk;
  logic               active;
  logic [DEPTH-1:0]   valid;
  logic [POWERED:0]   period_first;
  logic [SUMMED:0][8:0] word;
  logic signed [15:0] lag_i;
  logic signed [15:0] lag_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic [32:0]        total;

  // clock runs while a beat is in the pipeline
  assign active = beat_valid | (|valid);

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], beat_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    period_first <= {period_first[POWERED-1:0], beat_period_first};
    word <= {word[SUMMED-1:0], beat_word};
    lag_i <= beat_lag[31:16];
    lag_q <= beat_lag[15:0];
  end

  // arithmetic
  cpt_rotator u_rotator (
    .clk       (lane_clk),
    .lag_i     (lag_i),
    .lag_q     (lag_q),
    .sine      (sine),
    .cosine    (cosine),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  cpt_power u_power (
    .clk       (lane_clk),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .power     (power)
  );

  cpt_cordic u_cordic (
    .clk       (lane_clk),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .phase     (phase)
  );

  // waveform copy
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge lane_clk) begin
    wave_wr_data[31:16] <= saturate(rotated_i);
    wave_wr_data[15:0] <= saturate(rotated_q);
  end

  assign wave_wr_enable = valid[POWERED];
  assign wave_wr_addr = word[POWERED];

  // power accumulation; the first dump of a period reads nothing
  assign pow_rd_enable = valid[READ] & !period_first[READ];
  assign pow_rd_addr = word[READ];

  assign total = {1'b0, pow_rd_data} + {16'd0, power};

  // a carry out saturates the sum
  always_ff @(posedge lane_clk) begin
    if (period_first[POWERED]) begin
      pow_wr_data <= {15'd0, power};
    end else begin
      pow_wr_data <= total[31:0] | {32{total[32]}};
    end
  end

  assign pow_wr_enable = valid[SUMMED];
  assign pow_wr_addr = word[SUMMED];

endmodule
