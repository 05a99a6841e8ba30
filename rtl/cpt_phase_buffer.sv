module cpt_phase_buffer
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lag phase stream
  input  logic        ph_valid,
  input  logic [4:0]  ph_channel,
  input  logic [3:0]  ph_beat,
  input  logic [LANES-1:0][15:0] ph_value,

  // peak from the peak unit
  input  logic        peak_valid,
  input  logic [4:0]  peak_channel,
  input  logic [5:0]  peak_lag,

  // peak phase to the loop filter
  output logic        pk_valid,
  output logic [4:0]  pk_channel,
  output logic [5:0]  pk_lag,
  output logic [15:0] pk_phase,

  // unwrap window, one lag a cycle
  output logic        win_valid,
  output logic [4:0]  win_channel,
  output logic [2:0]  win_index,
  output logic [5:0]  win_lag,
  output logic [15:0] win_phase,
  output logic        win_peak
);

  localparam int LAST_BEAT_LAG = LAGS - LANES;
  localparam int SLOT_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic       window_active;
  logic       unit_clk;
  logic       clock_enable;

  // unit clock
  assign clock_enable = ph_valid | peak_valid | window_active | pk_valid | win_valid;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // two channels of phases, by channel parity, clocked per beat
  logic [15:0] phase [2][LAGS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < BEATS; k++) begin : g_beat
      logic beat_clk;

      cpt_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ph_valid && ph_channel[0] == h && ph_beat == k),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      logic [LANES-1:0][15:0] stored;

      always_ff @(posedge beat_clk) begin
        stored <= ph_value;
      end

      for (genvar s = 0; s < LANES; s++) begin : g_slot
        assign phase[h][k * LANES + s] = stored[s];
      end
    end
  end

  // peak lag and window start of each channel
  logic [5:0] stored_peak [2];
  logic [5:0] stored_start [2];
  logic [5:0] window_start;

  always_comb begin
    window_start = peak_lag - 6'd3;
    if (peak_lag < 6'd3) begin
      window_start = 6'd0;
    end
    if (peak_lag > 6'(LAGS - 5)) begin
      window_start = 6'(LAGS - 8);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (peak_valid) begin
      stored_peak[peak_channel[0]] <= peak_lag;
      stored_start[peak_channel[0]] <= window_start;
    end
  end

  // peak phase at the last beat, taken from the stream when the peak is in that beat
  logic       last_beat;
  logic       half;
  logic [5:0] current_peak;
  logic [5:0] bypass_slot;

  assign last_beat = ph_valid && ph_beat == 4'(BEATS - 1);
  assign half = ph_channel[0];
  assign current_peak = stored_peak[half];
  assign bypass_slot = current_peak - 6'(LAST_BEAT_LAG);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= last_beat;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (last_beat) begin
      pk_channel <= ph_channel;
      pk_lag <= current_peak;
      if (current_peak >= 6'(LAST_BEAT_LAG)) begin
        pk_phase <= ph_value[bypass_slot[SLOT_BITS-1:0]];
      end else begin
        pk_phase <= phase[half][current_peak];
      end
    end
  end

  // window sequencer, started by the last beat; the window never reaches the last beat before it is stored
  logic [2:0] window_step;
  logic       window_half;
  logic [4:0] window_channel;
  logic [5:0] window_first;
  logic [5:0] window_peak;
  logic       read_half;
  logic [2:0] read_step;
  logic [5:0] read_lag;
  logic [5:0] read_index;
  logic [5:0] read_peak;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_step <= 3'd0;
    end else if (last_beat) begin
      window_active <= 1'b1;
      window_step <= 3'd1;
    end else if (window_active) begin
      window_active <= window_step != 3'd7;
      window_step <= window_step + 3'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (last_beat) begin
      window_half <= half;
      window_channel <= ph_channel;
      window_first <= stored_start[half];
      window_peak <= current_peak;
    end
  end

  assign read_half = last_beat ? half : window_half;
  assign read_step = last_beat ? 3'd0 : window_step;
  assign read_lag = (last_beat ? stored_start[half] : window_first) + 6'(read_step);
  assign read_peak = last_beat ? current_peak : window_peak;

  // The window ends at lag LAGS - 1 at most (window_start <= LAGS - 8, read_step <= 7), so the bound
  // changes no reachable read; it gives the lags past the end a defined entry, so that the RTL has no
  // unknown value for an equivalence proof to take as free.
  assign read_index = (read_lag < 6'(LAGS)) ? read_lag : 6'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= last_beat || window_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && last_beat) begin
      window_idle : assert (!window_active);
    end
    if (rst_n && (last_beat || window_active)) begin
      window_in_range : assert (read_lag < 6'(LAGS));
    end
  end

  always_ff @(posedge unit_clk) begin
    win_channel <= last_beat ? ph_channel : window_channel;
    win_index <= read_step;
    win_lag <= read_lag;
    win_phase <= phase[read_half][read_index];
    win_peak <= read_lag == read_peak;
  end

endmodule
