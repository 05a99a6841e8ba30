module cpt_loop_filter
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // channel context
  input  logic        ctx_valid,
  input  logic [4:0]  ctx_channel,
  input  logic        ctx_enable,
  input  logic [15:0] ctx_kp,
  input  logic [15:0] ctx_ki,
  input  logic [15:0] ctx_lock_threshold,

  // carrier reservation
  input  logic        chan_start,
  output logic        car_credit,

  // peak phase
  input  logic        pk_valid,
  input  logic [4:0]  pk_channel,
  input  logic [5:0]  pk_lag,
  input  logic [15:0] pk_phase,

  // loop-state read port R1
  output logic [4:0]  r1_channel,
  input  logic [79:0] r1_data,

  // aiding update
  output logic        upd_valid,
  output logic [4:0]  upd_channel,
  input  logic [63:0] used_carrier,
  input  logic        used_fresh,

  // unwrap result
  input  logic        unw_valid,
  input  logic [4:0]  unw_channel,
  input  logic [13:0] unw_cycle_count,
  input  logic [7:0]  unw_slip_mask,

  // loop-state write port W0
  output logic        w0_valid,
  output logic        w0_write,
  output logic [4:0]  w0_channel,
  output logic [79:0] w0_data,

  // record
  output logic        rec_valid,
  output logic [4:0]  rec_channel,
  output logic [63:0] rec_data,

  // carrier return
  output logic        car_valid,
  input  logic        car_ready,
  output logic [63:0] car_data,
  output logic [4:0]  car_channel
);

  localparam int QUEUE_DEPTH = 3;

  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       sum_valid;
  logic [1:0] queue_fill;
  logic       unit_clk;
  logic       clock_enable;

  // unit clock; the carrier reservations below stay on the free clock, because car_credit takes its first value in
  // the cycle after reset, when no term of the enable is set
  assign clock_enable = ctx_valid | pk_valid | s1_valid | s2_valid | s3_valid | sum_valid | unw_valid | w0_valid
                      | rec_valid | car_valid | (queue_fill != 2'd0);

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  function automatic logic [23:0] saturate(input logic signed [24:0] value);
    if (value[24:23] == 2'b01) begin
      return 24'h7fffff;
    end else if (value[24:23] == 2'b10) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // context copies
  logic        context_enable [4];
  logic [15:0] context_kp [4];
  logic [15:0] context_ki [4];
  logic [15:0] context_lock_threshold [4];

  always_ff @(posedge unit_clk) begin
    if (ctx_valid) begin
      context_enable[ctx_channel[1:0]] <= ctx_enable;
      context_kp[ctx_channel[1:0]] <= ctx_kp;
      context_ki[ctx_channel[1:0]] <= ctx_ki;
      context_lock_threshold[ctx_channel[1:0]] <= ctx_lock_threshold;
    end
  end

  // stage 1: partial products, loop state, lock
  logic signed [15:0] error;
  logic [15:0]        kp;
  logic [15:0]        ki;
  logic [16:0]        error_magnitude;

  assign error = pk_phase;
  assign kp = context_kp[pk_channel[1:0]];
  assign ki = context_ki[pk_channel[1:0]];
  assign error_magnitude = error[15] ? 17'd0 - {1'b1, pk_phase} : {1'b0, pk_phase};
  assign r1_channel = pk_channel;

  logic [4:0]          s1_channel;
  logic                s1_enable;
  logic [5:0]          s1_lag;
  logic [15:0]         s1_phase;
  logic signed [24:0]  s1_kp_low;
  logic signed [24:0]  s1_kp_high;
  logic signed [24:0]  s1_ki_low;
  logic signed [24:0]  s1_ki_high;
  logic                s1_lock;
  logic [79:0]         s1_state;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pk_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pk_valid) begin
      s1_channel <= pk_channel;
      s1_enable <= context_enable[pk_channel[1:0]];
      s1_lag <= pk_lag;
      s1_phase <= pk_phase;
      s1_kp_low <= error * $signed({1'b0, kp[7:0]});
      s1_kp_high <= error * $signed({1'b0, kp[15:8]});
      s1_ki_low <= error * $signed({1'b0, ki[7:0]});
      s1_ki_high <= error * $signed({1'b0, ki[15:8]});
      s1_lock <= error_magnitude <= {1'b0, context_lock_threshold[pk_channel[1:0]]};
      s1_state <= r1_data;
    end
  end

  // stage 2: proportional term, integrator; aiding read
  logic signed [32:0] proportional_product;
  logic signed [40:0] integrator_sum;
  logic signed [23:0] integrator;

  assign proportional_product = 33'(s1_kp_low) + (33'(s1_kp_high) <<< 8);
  assign integrator = s1_state[63:40];
  assign integrator_sum = 41'($signed({integrator, 16'd0})) + 41'(s1_ki_low) + (41'(s1_ki_high) <<< 8);

  assign upd_valid = s1_valid;
  assign upd_channel = s1_channel;

  logic [4:0]          s2_channel;
  logic                s2_enable;
  logic [5:0]          s2_lag;
  logic [15:0]         s2_phase;
  logic                s2_lock;
  logic [79:0]         s2_state;
  logic signed [20:0]  s2_proportional;
  logic signed [23:0]  s2_integrator;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (s1_valid) begin
      s2_channel <= s1_channel;
      s2_enable <= s1_enable;
      s2_lag <= s1_lag;
      s2_phase <= s1_phase;
      s2_lock <= s1_lock;
      s2_state <= s1_state;
      s2_proportional <= 21'(proportional_product >>> 12);
      s2_integrator <= saturate(25'(integrator_sum >>> 16));
    end
  end

  // stage 3: frequency and residual phase
  // The residual phase adds bits 17:2 of the frequency. For an unsaturated frequency it is taken from one
  // three-input sum, so that the frequency saturation and the phase add run side by side.
  logic signed [24:0] frequency_sum;
  logic [17:0]        residual_sum;
  logic [23:0]        frequency;
  logic [15:0]        residual;
  logic [15:0]        residual_next;

  assign frequency_sum = 25'(s2_integrator) + 25'(s2_proportional);
  assign frequency = saturate(frequency_sum);
  assign residual = s2_state[15:0];
  assign residual_sum = {residual, 2'b00} + 18'(s2_integrator) + 18'(s2_proportional);

  always_comb begin
    residual_next = residual_sum[17:2];
    if (frequency_sum[24:23] == 2'b01) begin
      residual_next = residual - 16'd1;
    end
    if (frequency_sum[24:23] == 2'b10) begin
      residual_next = residual;
    end
  end

  logic [4:0]  s3_channel;
  logic        s3_enable;
  logic [5:0]  s3_lag;
  logic [15:0] s3_phase;
  logic        s3_lock;
  logic [15:0] s3_residual;
  logic [23:0] s3_frequency;
  logic [23:0] s3_integrator;
  logic [13:0] s3_cycle_count;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // a disabled channel keeps its loop state
  always_ff @(posedge unit_clk) begin
    if (s2_valid) begin
      s3_channel <= s2_channel;
      s3_enable <= s2_enable;
      s3_lag <= s2_lag;
      s3_phase <= s2_phase;
      s3_cycle_count <= s2_state[77:64];
      s3_integrator <= s2_integrator;
      if (s2_enable) begin
        s3_lock <= s2_lock;
        s3_residual <= residual_next;
        s3_frequency <= frequency;
      end else begin
        s3_lock <= s2_state[78];
        s3_residual <= residual;
        s3_frequency <= s2_state[39:16];
      end
    end
  end

  // stage 4: aided carrier; results held for the merge with the unwrap
  logic [4:0]  sum_channel;
  logic [63:0] sum_carrier;

  logic        held_enable;
  logic [4:0]  held_channel;
  logic [5:0]  held_lag;
  logic [15:0] held_phase;
  logic        held_lock;
  logic        held_aided;
  logic [15:0] held_residual;
  logic [23:0] held_frequency;
  logic [23:0] held_integrator;
  logic [13:0] held_cycle_count;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= s3_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (s3_valid) begin
      sum_channel <= s3_channel;
      sum_carrier[63:32] <= used_carrier[63:32] + {{8{s3_frequency[23]}}, s3_frequency};
      sum_carrier[31:0] <= used_carrier[31:0] + {s3_residual, 16'd0};
      held_enable <= s3_enable;
      held_channel <= s3_channel;
      held_lag <= s3_lag;
      held_phase <= s3_phase;
      held_lock <= s3_lock;
      held_aided <= used_fresh;
      held_residual <= s3_residual;
      held_frequency <= s3_frequency;
      held_integrator <= s3_integrator;
      held_cycle_count <= s3_cycle_count;
    end
  end

  // merge with the unwrap: loop-state write and record
  logic [13:0] cycle_count;
  logic [7:0]  slip_mask;

  assign cycle_count = held_enable ? unw_cycle_count : held_cycle_count;
  assign slip_mask = held_enable ? unw_slip_mask : 8'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_valid <= 1'b0;
      w0_write <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      w0_valid <= unw_valid;
      w0_write <= unw_valid && held_enable;
      rec_valid <= unw_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (unw_valid) begin
      w0_channel <= held_channel;
      w0_data <= {|unw_slip_mask, held_lock, unw_cycle_count, held_integrator, held_frequency, held_residual};
      rec_channel <= held_channel;
      rec_data <= {held_residual, 1'b0, held_enable, held_aided, held_lock, slip_mask, held_lag, cycle_count,
                   held_phase};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && unw_valid) begin
      same_channel : assert (unw_channel == held_channel);
    end
  end

  // carrier queue behind the port register
  logic [68:0] queue [QUEUE_DEPTH];
  logic        transfer;
  logic        port_free;
  logic        push;
  logic        pop;

  assign transfer = car_valid && car_ready;
  assign port_free = !car_valid || car_ready;
  assign pop = port_free && queue_fill != 2'd0;
  assign push = sum_valid && !(port_free && queue_fill == 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
      car_data <= '0;
      car_channel <= '0;
    end else if (port_free) begin
      if (queue_fill != 2'd0) begin
        car_valid <= 1'b1;
        {car_channel, car_data} <= queue[0];
      end else begin
        car_valid <= sum_valid;
        if (sum_valid) begin
          {car_channel, car_data} <= {sum_channel, sum_carrier};
        end
      end
    end
  end

  // entries move towards the head on a pop
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= 2'd0;
    end else begin
      queue_fill <= queue_fill + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && 2'(i) == queue_fill - 2'(pop)) begin
        queue[i] <= {sum_channel, sum_carrier};
      end else if (pop && i + 1 < QUEUE_DEPTH) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      queue_room : assert (queue_fill != 2'(QUEUE_DEPTH) || pop);
    end
  end

  // reservations from a channel's first beat to its carrier's transfer
  logic [2:0] reserved;
  logic [2:0] reserved_next;

  assign reserved_next = reserved + 3'(chan_start) - 3'(transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
      car_credit <= 1'b0;
    end else begin
      reserved <= reserved_next;
      car_credit <= reserved_next < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && chan_start) begin
      reservation_limit : assert (reserved < 3'd4 || transfer);
    end
  end

endmodule
