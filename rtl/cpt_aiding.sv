module cpt_aiding
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // direct tracker port
  input  logic        dir_valid,
  output logic        dir_ready,
  input  logic [63:0] dir_data,
  input  logic [4:0]  dir_channel,

  // update read from the loop filter, result two edges later
  input  logic        upd_valid,
  input  logic [4:0]  upd_channel,
  output logic [63:0] used_carrier,
  output logic        used_fresh,

  // direct phase used at the last update, for the rotation
  input  logic [4:0]  aid_channel,
  output logic [15:0] aid_phase_high
);

  localparam logic [31:0] EPOCH_SAMPLES = 32'd16368;

  // port registers
  logic        write_valid;
  logic [63:0] write_data;
  logic [4:0]  write_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      dir_ready <= 1'b1;
      write_valid <= dir_valid && dir_ready;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= dir_data;
    write_channel <= dir_channel;
  end

  // unit clock behind the port stage
  logic read_valid;
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = write_valid | upd_valid | read_valid;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // table entries
  logic [63:0] entry_carrier [CHANNELS];
  logic        entry_fresh [CHANNELS];
  logic [15:0] entry_phase_high [CHANNELS];

  logic [4:0]  read_channel;
  logic [63:0] read_carrier;
  logic        read_fresh;
  logic [63:0] propagated;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic        write_hit;
    logic        update_hit;
    logic        writeback_hit;
    logic        carrier_clk;
    logic        phase_high_clk;
    logic [63:0] carrier;
    logic        fresh;
    logic [15:0] phase_high;

    assign write_hit = write_valid && write_channel == c;
    assign update_hit = upd_valid && upd_channel == c;
    assign writeback_hit = read_valid && read_channel == c;

    cpt_clock_gate u_carrier_gate (
      .clk         (clk),
      .enable      (write_hit || writeback_hit),
      .test_enable (scan_en),
      .gated_clk   (carrier_clk)
    );

    cpt_clock_gate u_phase_high_gate (
      .clk         (clk),
      .enable      (writeback_hit),
      .test_enable (scan_en),
      .gated_clk   (phase_high_clk)
    );

    // a direct write wins over the write-back of the propagated carrier
    always_ff @(posedge carrier_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier <= '0;
      end else begin
        carrier <= write_hit ? write_data : propagated;
      end
    end

    always_ff @(posedge phase_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_high <= '0;
      end else begin
        phase_high <= propagated[31:16];
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b0;
      end else if (update_hit) begin
        fresh <= 1'b0;
      end else if (write_hit) begin
        fresh <= 1'b1;
      end
    end

    assign entry_carrier[c] = carrier;
    assign entry_fresh[c] = fresh;
    assign entry_phase_high[c] = phase_high;
  end

  // update read, with a direct write of the same cycle passed through
  logic bypass;

  assign bypass = write_valid && write_channel == upd_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= upd_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (upd_valid) begin
      read_channel <= upd_channel;
      read_carrier <= bypass ? write_data : entry_carrier[upd_channel];
      read_fresh <= bypass || entry_fresh[upd_channel];
    end
  end

  // stale aiding advances by one epoch at its own frequency
  assign propagated[63:32] = read_carrier[63:32];
  assign propagated[31:0] = read_fresh ? read_carrier[31:0] : read_carrier[31:0] + read_carrier[63:32] * EPOCH_SAMPLES;

  always_ff @(posedge unit_clk) begin
    if (read_valid) begin
      used_carrier <= propagated;
      used_fresh <= read_fresh;
    end
  end

  assign aid_phase_high = entry_phase_high[aid_channel];

endmodule
