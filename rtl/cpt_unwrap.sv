module cpt_unwrap
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // channel context
  input  logic        ctx_valid,
  input  logic [4:0]  ctx_channel,
  input  logic        ctx_enable,
  input  logic [15:0] ctx_slip_threshold,

  // window lags from the phase buffer
  input  logic        win_valid,
  input  logic [4:0]  win_channel,
  input  logic [2:0]  win_index,
  input  logic [5:0]  win_lag,
  input  logic [15:0] win_phase,
  input  logic        win_peak,

  // loop-state read port R2
  output logic [4:0]  r2_channel,
  input  logic [13:0] r2_cycle_count,

  // unwrap memory
  output logic        mem_a_enable,
  output logic [7:0]  mem_a_addr,
  input  logic [31:0] mem_a_rdata,
  output logic        mem_b_enable,
  output logic [7:0]  mem_b_addr,
  output logic [31:0] mem_b_wdata,

  // result
  output logic        unw_valid,
  output logic [4:0]  unw_channel,
  output logic [13:0] unw_cycle_count,
  output logic [7:0]  unw_slip_mask
);

  localparam logic [5:0] NO_STEP_TAG = 6'd63;

  logic        delay_valid [2];
  logic        step_valid;
  logic        writeback_valid;
  logic        unit_clk;
  logic        clock_enable;

  // unit clock
  assign clock_enable = ctx_valid | win_valid | delay_valid[0] | delay_valid[1] | step_valid | writeback_valid
                      | mem_b_enable | unw_valid;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // context copies
  logic        context_enable [4];
  logic [15:0] context_threshold [4];

  always_ff @(posedge unit_clk) begin
    if (ctx_valid) begin
      context_enable[ctx_channel[1:0]] <= ctx_enable;
      context_threshold[ctx_channel[1:0]] <= ctx_slip_threshold;
    end
  end

  // memory read, issued from the window registers
  assign mem_a_enable = win_valid && win_index != 3'd0;
  assign mem_a_addr = {win_channel, win_lag[2:0]};

  // delay the window until the read data is back
  logic [4:0]  delay_channel [2];
  logic [2:0]  delay_index [2];
  logic [5:0]  delay_lag [2];
  logic [15:0] delay_phase [2];
  logic        delay_peak [2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
    end else begin
      delay_valid[0] <= win_valid;
      delay_valid[1] <= delay_valid[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    delay_channel[0] <= win_channel;
    delay_index[0] <= win_index;
    delay_lag[0] <= win_lag;
    delay_phase[0] <= win_phase;
    delay_peak[0] <= win_peak;
    delay_channel[1] <= delay_channel[0];
    delay_index[1] <= delay_index[0];
    delay_lag[1] <= delay_lag[0];
    delay_phase[1] <= delay_phase[0];
    delay_peak[1] <= delay_peak[0];
  end

  // history bits
  logic [CHANNELS-1:0] history;
  logic                history_set;
  logic [4:0]          history_set_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      if (history_set) begin
        history[history_set_channel] <= 1'b1;
      end
      if (ctx_valid && !ctx_enable) begin
        history[ctx_channel] <= 1'b0;
      end
    end
  end

  // prediction and slip window
  // The slip test |wrap(P - u - d)| > T is turned into a check of the running fraction u against the circular
  // interval [q - T, q + T] with q = P - d, so that the loop compares u only with registered bounds.
  logic [15:0] prepare_phase;
  logic [15:0] prepare_threshold;
  logic [15:0] prepare_step;
  logic        prepare_predicted;
  logic [15:0] prepare_centre;
  logic [16:0] prepare_low;
  logic [16:0] prepare_high;

  assign prepare_phase = delay_phase[1];
  assign prepare_threshold = context_threshold[delay_channel[1][1:0]];
  assign prepare_step = mem_a_rdata[15:0];
  assign prepare_predicted = history[delay_channel[1]] && mem_a_rdata[21:16] == delay_lag[1];
  assign prepare_centre = prepare_phase - prepare_step;
  assign prepare_low = {1'b0, prepare_centre} - {1'b0, prepare_threshold};
  assign prepare_high = {1'b0, prepare_centre} + {1'b0, prepare_threshold};

  assign r2_channel = delay_channel[1];

  logic [4:0]  step_channel;
  logic [2:0]  step_index;
  logic        step_first;
  logic        step_last;
  logic        step_peak;
  logic [5:0]  step_lag;
  logic [15:0] step_phase;
  logic [15:0] step_predicted;
  logic        step_check;
  logic [15:0] step_low;
  logic [15:0] step_high;
  logic        step_wraps;
  logic [15:0] step_crossing;
  logic [13:0] step_start_count;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    step_channel <= delay_channel[1];
    step_index <= delay_index[1];
    step_first <= delay_index[1] == 3'd0;
    step_last <= delay_index[1] == 3'd7;
    step_peak <= delay_peak[1];
    step_lag <= delay_lag[1];
    step_phase <= prepare_phase;
    step_predicted <= prepare_step;
    step_check <= prepare_predicted && !prepare_threshold[15];
    step_low <= prepare_low[15:0];
    step_high <= prepare_high[15:0];
    step_wraps <= prepare_low[16] || prepare_high[16];
    step_crossing <= {~prepare_phase[15], prepare_phase[14:0]};
    step_start_count <= r2_cycle_count;
  end

  // unwrap recurrence
  logic [29:0] running;
  logic [15:0] fraction;
  logic        above_low;
  logic        below_high;
  logic        in_window;
  logic        slip;
  logic        count_up;
  logic        count_down;
  logic [29:0] running_predicted;
  logic [13:0] count_measured;
  logic [29:0] running_next;

  assign fraction = running[15:0];
  assign above_low = fraction >= step_low;
  assign below_high = fraction <= step_high;
  assign in_window = step_wraps ? (above_low || below_high) : (above_low && below_high);
  assign slip = step_check && !in_window;

  // measured step: the fraction becomes P, and the count moves when the wrapped step crosses zero
  assign count_up = !step_phase[15] && fraction > step_crossing;
  assign count_down = step_phase[15] && fraction <= step_crossing;
  assign running_predicted = running + {{14{step_predicted[15]}}, step_predicted};

  always_comb begin
    count_measured = running[29:16];
    if (count_up) begin
      count_measured = running[29:16] + 14'd1;
    end
    if (count_down) begin
      count_measured = running[29:16] - 14'd1;
    end
  end

  always_comb begin
    if (step_first) begin
      running_next = {step_start_count, step_phase};
    end else if (slip) begin
      running_next = running_predicted;
    end else begin
      running_next = {count_measured, step_phase};
    end
  end

  // cycle count at the peak, slip mask
  logic [13:0] peak_count;
  logic [7:0]  slip_mask;

  always_ff @(posedge unit_clk) begin
    if (step_valid) begin
      running <= running_next;
      if (step_peak) begin
        peak_count <= running_next[29:16];
      end
      if (step_first) begin
        slip_mask <= 8'd0;
      end else begin
        slip_mask[step_index] <= slip;
      end
    end
  end

  // memory write-back
  logic [4:0]  writeback_channel;
  logic        writeback_first;
  logic [5:0]  writeback_lag;
  logic        writeback_slip;
  logic [15:0] writeback_phase;
  logic [15:0] writeback_predicted;
  logic [15:0] writeback_fraction;
  logic [15:0] measured_step;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= step_valid && context_enable[step_channel[1:0]];
    end
  end

  always_ff @(posedge unit_clk) begin
    writeback_channel <= step_channel;
    writeback_first <= step_first;
    writeback_lag <= step_lag;
    writeback_slip <= slip;
    writeback_phase <= step_phase;
    writeback_predicted <= step_predicted;
    writeback_fraction <= fraction;
  end

  assign measured_step = writeback_phase - writeback_fraction;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_b_enable <= 1'b0;
    end else begin
      mem_b_enable <= writeback_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    mem_b_addr <= {writeback_channel, writeback_lag[2:0]};
    if (writeback_first) begin
      mem_b_wdata <= {10'd0, NO_STEP_TAG, 16'd0};
    end else if (writeback_slip) begin
      mem_b_wdata <= {10'd0, writeback_lag, writeback_predicted};
    end else begin
      mem_b_wdata <= {10'd0, writeback_lag, measured_step};
    end
  end

  // result and history
  assign history_set = step_valid && step_last && context_enable[step_channel[1:0]];
  assign history_set_channel = step_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      unw_valid <= 1'b0;
    end else begin
      unw_valid <= step_valid && step_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (step_valid && step_last) begin
      unw_channel <= step_channel;
    end
  end

  assign unw_cycle_count = peak_count;
  assign unw_slip_mask = slip_mask;

endmodule
