module cpt_input
  import cpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // correlator dump
  input  logic                   corr_valid,
  output logic                   corr_ready,
  input  logic [127:0]           corr_data,
  input  logic                   corr_first,

  // configuration
  input  logic                   cfg_enable,
  input  logic [CHANNELS-1:0]    cfg_chan_enable,
  input  logic [15:0]            cfg_kp,
  input  logic [15:0]            cfg_ki,
  input  logic [15:0]            cfg_slip_threshold,
  input  logic [15:0]            cfg_lock_threshold,
  input  logic [7:0]             cfg_power_epochs,
  input  logic                   cfg_wave_request,

  // carrier queue
  input  logic                   car_credit,

  // residual and aiding phase of the starting channel
  output logic [4:0]             r0_channel,
  input  logic [15:0]            r0_phase,
  output logic [4:0]             aid_channel,
  input  logic [15:0]            aid_phase_high,

  // channel start and its sampled configuration
  output logic                   chan_start,
  output logic [4:0]             chan_start_channel,
  output logic                   ctx_valid,
  output logic [4:0]             ctx_channel,
  output logic                   ctx_enable,
  output logic [15:0]            ctx_kp,
  output logic [15:0]            ctx_ki,
  output logic [15:0]            ctx_slip_threshold,
  output logic [15:0]            ctx_lock_threshold,

  // dump
  output logic                   dump_start,
  output logic [15:0]            dump_epoch,
  output logic [15:0]            epoch_next,
  output logic                   dump_active,
  output logic                   wave_request_taken,
  output logic                   lanes_own_memories,
  output logic                   power_frame_ready,
  output logic [15:0]            power_frame_epoch,
  output logic                   wave_frame_ready,
  output logic [15:0]            wave_frame_epoch,

  // lanes
  output logic                   lane_valid,
  output logic                   lane_period_first,
  output logic [8:0]             lane_word,
  output logic [LANES-1:0][31:0] lane_lag,
  output logic [13:0]            lane_sine,
  output logic [13:0]            lane_cosine,

  // lane results, in beat order
  output logic                   pow_valid,
  output logic [4:0]             pow_channel,
  output logic [3:0]             pow_beat,
  output logic                   ph_valid,
  output logic [4:0]             ph_channel,
  output logic [3:0]             ph_beat
);

  // edges from the acceptance of a beat to its power and phase at the lane outputs
  localparam int POWER_LATENCY = 5;
  localparam int PHASE_LATENCY = 11;

  // edges from the acceptance of a dump's last beat to its last power write
  localparam int CLOSING = 6;

  localparam logic [4:0] LAST_CHANNEL = 5'(CHANNELS - 1);
  localparam logic [3:0] LAST_BEAT = 4'(BEATS - 1);

  logic                            accept;
  logic                            need_credit;
  logic                            next_active;
  logic [4:0]                      next_channel;
  logic [3:0]                      next_beat;
  logic                            position_active;
  logic [4:0]                      position_channel;
  logic [3:0]                      position_beat;
  logic [4:0]                      arriving_channel;

  logic                            in_valid;
  logic                            in_start;
  logic                            in_dump_start;
  logic [4:0]                      in_channel;
  logic [3:0]                      in_beat;
  logic [127:0]                    in_data;
  logic                            in_last;

  logic [7:0]                      power_epochs;
  logic                            wave_request;
  logic [7:0]                      period_count;
  logic                            period_first_now;
  logic                            power_frame_now;
  logic                            dump_period_first;
  logic                            dump_power_frame;
  logic                            dump_wave;
  logic [15:0]                     current_epoch;
  logic [15:0]                     epoch_count;

  logic                            beat_first;
  logic [15:0]                     residual;
  logic [15:0]                     aided;
  logic [9:0]                      angle;
  logic [13:0]                     sine;
  logic [13:0]                     cosine;

  logic [PHASE_LATENCY-1:0]        tag_valid;
  logic [PHASE_LATENCY-1:0][8:0]   tag_position;
  logic [CLOSING-1:0]              closing;
  logic                            closing_power;
  logic                            closing_wave;
  logic [15:0]                     closing_epoch;

  // position of the next beat, after the one in the input register
  always_comb begin
    next_active = position_active;
    next_channel = position_channel;
    next_beat = position_beat;
    if (in_valid) begin
      next_active = 1'b1;
      next_channel = in_channel;
      next_beat = in_beat + 4'd1;
      if (in_beat == LAST_BEAT) begin
        next_beat = 4'd0;
        next_channel = in_channel + 5'd1;
        next_active = (in_channel != LAST_CHANNEL);
      end
    end
  end

  // corr_ready is a register, so a beat that may start a channel at the next edge or the one after needs carrier
  // credit now
  assign need_credit = (next_beat == 4'd0) | (corr_ready & (next_beat == LAST_BEAT));

  assign accept = corr_valid & corr_ready;
  assign arriving_channel = corr_first ? 5'd0 : next_channel;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_ready <= 1'b0;
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_dump_start <= 1'b0;
      in_channel <= '0;
      in_beat <= '0;
    end else begin
      corr_ready <= cfg_enable & (car_credit | !need_credit);
      in_valid <= accept & (corr_first | next_active);
      in_start <= accept & (corr_first | (next_active & (next_beat == 4'd0)));
      in_dump_start <= accept & corr_first;
      if (accept) begin
        in_channel <= arriving_channel;
        in_beat <= corr_first ? 4'd0 : next_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= corr_data;
  end

  assign in_last = in_valid & (in_channel == LAST_CHANNEL) & (in_beat == LAST_BEAT);

  assign dump_start = in_dump_start;
  assign dump_active = position_active;

  // channel start
  assign chan_start = in_start;
  assign chan_start_channel = in_channel;
  assign r0_channel = in_channel;
  assign aid_channel = in_channel;

  // configuration sampled at the accepting edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable <= 1'b0;
      ctx_kp <= '0;
      ctx_ki <= '0;
      ctx_slip_threshold <= '0;
      ctx_lock_threshold <= '0;
      power_epochs <= '0;
      wave_request <= 1'b0;
    end else begin
      ctx_enable <= cfg_chan_enable[arriving_channel];
      ctx_kp <= cfg_kp;
      ctx_ki <= cfg_ki;
      ctx_slip_threshold <= cfg_slip_threshold;
      ctx_lock_threshold <= cfg_lock_threshold;
      power_epochs <= cfg_power_epochs;
      wave_request <= cfg_wave_request;
    end
  end

  assign ctx_valid = in_start;
  assign ctx_channel = in_channel;

  // unit clock: the port stage and the configuration samples above stay on the free clock
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = in_valid | (|tag_valid) | (|closing) | power_frame_ready | wave_frame_ready;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // position of the next beat
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_active <= 1'b0;
      position_channel <= '0;
      position_beat <= '0;
    end else begin
      position_active <= next_active;
      position_channel <= next_channel;
      position_beat <= next_beat;
    end
  end

  // epoch and accumulation period
  assign period_first_now = (power_epochs == 8'd0) | (period_count == 8'd0);
  assign power_frame_now = (power_epochs != 8'd0) & (period_count >= power_epochs - 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_request_taken <= 1'b0;
    end else begin
      wave_request_taken <= in_dump_start & wave_request;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      current_epoch <= '0;
      period_count <= '0;
      dump_period_first <= 1'b0;
      dump_power_frame <= 1'b0;
      dump_wave <= 1'b0;
    end else begin
      if (in_dump_start) begin
        epoch_count <= epoch_count + 16'd1;
        current_epoch <= epoch_count;
        dump_period_first <= period_first_now;
        dump_power_frame <= power_frame_now;
        dump_wave <= wave_request;
        if ((power_epochs == 8'd0) | power_frame_now) begin
          period_count <= 8'd0;
        end else begin
          period_count <= period_count + 8'd1;
        end
      end
    end
  end

  assign dump_epoch = epoch_count;
  assign epoch_next = epoch_count;

  // hand-off to the lanes
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      beat_first <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[PHASE_LATENCY-2:0], in_valid};
      beat_first <= in_start;
    end
  end

  always_ff @(posedge unit_clk) begin
    tag_position <= {tag_position[PHASE_LATENCY-2:0], in_channel, in_beat};
    lane_lag <= in_data;
    lane_word <= 9'(in_channel) * 9'(BEATS) + 9'(in_beat);
    lane_period_first <= in_dump_start ? period_first_now : dump_period_first;
  end

  assign lane_valid = tag_valid[0];

  // aided phase of the starting channel, read after its first beat is accepted
  always_ff @(posedge unit_clk) begin
    if (in_start) begin
      residual <= r0_phase;
      aided <= aid_phase_high;
    end
  end

  assign angle = 10'((residual + aided) >> 6);

  cpt_sincos u_sincos (
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge unit_clk) begin
    if (beat_first) begin
      lane_sine <= sine;
      lane_cosine <= cosine;
    end
  end

  // lane result tags
  assign pow_valid = tag_valid[POWER_LATENCY-1];
  assign {pow_channel, pow_beat} = tag_position[POWER_LATENCY-1];
  assign ph_valid = tag_valid[PHASE_LATENCY-1];
  assign {ph_channel, ph_beat} = tag_position[PHASE_LATENCY-1];

  // memories stay with the lanes until the last power write of the dump
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= '0;
      closing_power <= 1'b0;
      closing_wave <= 1'b0;
      closing_epoch <= '0;
      lanes_own_memories <= 1'b0;
      power_frame_ready <= 1'b0;
      wave_frame_ready <= 1'b0;
    end else begin
      closing <= {closing[CLOSING-2:0], in_last};
      if (in_last) begin
        closing_power <= dump_power_frame;
        closing_wave <= dump_wave;
        closing_epoch <= current_epoch;
      end
      lanes_own_memories <= next_active | in_last | (|closing[CLOSING-2:0]);
      power_frame_ready <= closing[CLOSING-1] & closing_power;
      wave_frame_ready <= closing[CLOSING-1] & closing_wave;
    end
  end

  assign power_frame_epoch = closing_epoch;
  assign wave_frame_epoch = closing_epoch;

endmodule
