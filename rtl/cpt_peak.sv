module cpt_peak
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lag power stream
  input  logic        pow_valid,
  input  logic [4:0]  pow_channel,
  input  logic [3:0]  pow_beat,
  input  logic [LANES-1:0][16:0] pow_value,

  // peak of the channel
  output logic        peak_valid,
  output logic [4:0]  peak_channel,
  output logic [5:0]  peak_lag
);

  localparam int LEVELS = $clog2(LANES);

  // strongest slot of the beat, lower slot on a tie
  logic [16:0] node_power [LEVELS+1][LANES];
  logic [1:0]  node_slot [LEVELS+1][LANES];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      node_power[0][s] = pow_value[s];
      node_slot[0][s] = 2'(s);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < LANES; n++) begin
        node_power[level][n] = node_power[level-1][n];
        node_slot[level][n] = node_slot[level-1][n];
      end
      for (int n = 0; n < (LANES >> level); n++) begin
        if (node_power[level-1][2*n+1] > node_power[level-1][2*n]) begin
          node_power[level][n] = node_power[level-1][2*n+1];
          node_slot[level][n] = node_slot[level-1][2*n+1];
        end else begin
          node_power[level][n] = node_power[level-1][2*n];
          node_slot[level][n] = node_slot[level-1][2*n];
        end
      end
    end
  end

  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [4:0]  beat_channel;
  logic [16:0] beat_power;
  logic [5:0]  beat_lag;

  // unit clock
  logic        unit_clk;
  logic        clock_enable;

  assign clock_enable = pow_valid | beat_valid | peak_valid;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pow_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    beat_first <= pow_beat == 4'd0;
    beat_last <= pow_beat == 4'(BEATS - 1);
    beat_channel <= pow_channel;
    beat_power <= node_power[LEVELS][0];
    beat_lag <= 6'(pow_beat * LANES) + 6'(node_slot[LEVELS][0]);
  end

  // running maximum over the beats; an equal power keeps the earlier lag
  logic [16:0] best_power;

  always_ff @(posedge unit_clk) begin
    if (beat_valid && (beat_first || beat_power > best_power)) begin
      best_power <= beat_power;
      peak_lag <= beat_lag;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (beat_valid && beat_last) begin
      peak_channel <= beat_channel;
    end
  end

endmodule
