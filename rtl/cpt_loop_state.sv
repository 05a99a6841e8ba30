module cpt_loop_state
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // in-flight marking
  input  logic        chan_start,
  input  logic [4:0]  chan_start_channel,

  // R0: residual phase for the rotation
  input  logic [4:0]  r0_channel,
  output logic [15:0] r0_phase,

  // R1: loop filter
  input  logic [4:0]  r1_channel,
  output logic [79:0] r1_data,

  // R2: unwrap
  input  logic [4:0]  r2_channel,
  output logic [13:0] r2_cycle_count,

  // R3: capture for software
  input  logic        capture_req,
  input  logic [4:0]  capture_channel,
  output logic [79:0] capture_data,

  // W0: update write, once per channel and epoch
  input  logic        w0_valid,
  input  logic        w0_write,
  input  logic [4:0]  w0_channel,
  input  logic [79:0] w0_data,

  // W1: software commit
  input  logic        commit_req,
  input  logic [4:0]  commit_channel,
  input  logic [79:0] commit_data,
  output logic        commit_pending
);

  // unit clock
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = w0_valid | chan_start | capture_req | commit_req | commit_pending;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // in-flight channels
  logic [CHANNELS-1:0] in_flight;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      if (w0_valid) begin
        in_flight[w0_channel] <= 1'b0;
      end
      if (chan_start) begin
        in_flight[chan_start_channel] <= 1'b1;
      end
    end
  end

  // commit waits until its channel is not in flight
  logic [4:0] pending_channel;
  logic       w1_write;

  assign w1_write = commit_pending && !in_flight[pending_channel];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      pending_channel <= '0;
    end else if (commit_req) begin
      commit_pending <= 1'b1;
      pending_channel <= commit_channel;
    end else if (w1_write) begin
      commit_pending <= 1'b0;
    end
  end

  // entries
  logic [79:0] entry [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic        w0_hit;
    logic        w1_hit;
    logic        gated_clk;
    logic [79:0] value;

    assign w0_hit = w0_write && w0_channel == c;
    assign w1_hit = w1_write && pending_channel == c;

    cpt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (w0_hit || w1_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= w1_hit ? commit_data : w0_data;
      end
    end

    assign entry[c] = value;
  end

  // reads return the value written in the same cycle
  logic [79:0] r0_entry;
  logic [79:0] r1_entry;
  logic [79:0] r2_entry;
  logic [79:0] capture_entry;

  always_comb begin
    r0_entry = entry[r0_channel];
    if (w1_write && pending_channel == r0_channel) begin
      r0_entry = commit_data;
    end
    if (w0_write && w0_channel == r0_channel) begin
      r0_entry = w0_data;
    end
  end

  always_comb begin
    r1_entry = entry[r1_channel];
    if (w1_write && pending_channel == r1_channel) begin
      r1_entry = commit_data;
    end
    if (w0_write && w0_channel == r1_channel) begin
      r1_entry = w0_data;
    end
  end

  always_comb begin
    r2_entry = entry[r2_channel];
    if (w1_write && pending_channel == r2_channel) begin
      r2_entry = commit_data;
    end
    if (w0_write && w0_channel == r2_channel) begin
      r2_entry = w0_data;
    end
  end

  always_comb begin
    capture_entry = entry[capture_channel];
    if (w1_write && pending_channel == capture_channel) begin
      capture_entry = commit_data;
    end
    if (w0_write && w0_channel == capture_channel) begin
      capture_entry = w0_data;
    end
  end

  assign r0_phase = r0_entry[15:0];
  assign r1_data = r1_entry;
  assign r2_cycle_count = r2_entry[77:64];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else if (capture_req) begin
      capture_data <= capture_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && w0_write && w1_write) begin
      one_writer : assert (w0_channel != pending_channel);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && commit_req) begin
      no_second_commit : assert (!commit_pending);
    end
  end

endmodule
