module cpt_records
  import cpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // dump and channel starts
  input  logic        dump_start,
  input  logic [15:0] dump_epoch,
  input  logic        chan_start,
  input  logic [4:0]  chan_start_channel,

  // records from the loop filter
  input  logic        rec_valid,
  input  logic [4:0]  rec_channel,
  input  logic [63:0] rec_data,

  // record memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // downlink
  output logic        rec_frame_pending,
  output logic [15:0] rec_frame_epoch,
  input  logic        rec_rd_req,
  input  logic [4:0]  rec_rd_channel,
  output logic        rec_rd_grant,
  output logic        rec_rd_valid,
  output logic [63:0] rec_rd_data,
  input  logic        rec_frame_done,

  output logic [15:0] dropped
);

  localparam int SLOTS = 16;

  logic read_issued;
  logic unit_clk;
  logic clock_enable;

  // unit clock
  assign clock_enable = dump_start | chan_start | rec_valid | rec_frame_done | rec_rd_req | read_issued | rec_rd_valid;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ring pointers and slot epochs
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic [4:0]  used_slots;
  logic [15:0] slot_epoch [SLOTS];
  logic [15:0] slot_complete;
  logic        ring_full;
  logic        allocate;

  assign ring_full = used_slots == 5'(SLOTS);
  assign allocate = dump_start && !ring_full;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      used_slots <= '0;
      dropped <= '0;
    end else begin
      if (allocate) begin
        write_slot <= write_slot + 4'd1;
      end
      if (rec_frame_done) begin
        read_slot <= read_slot + 4'd1;
      end
      used_slots <= used_slots + 5'(allocate) - 5'(rec_frame_done);
      if (dump_start && ring_full && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (allocate) begin
      slot_epoch[write_slot] <= dump_epoch;
    end
  end

  // slot and drop of the current dump, and a copy for each channel in flight
  logic [3:0] dump_slot;
  logic       dump_dropped;
  logic [3:0] start_slot;
  logic       start_dropped;
  logic [3:0] context_slot [4];
  logic       context_dropped [4];

  assign start_slot = dump_start ? write_slot : dump_slot;
  assign start_dropped = dump_start ? ring_full : dump_dropped;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_slot <= '0;
      dump_dropped <= 1'b0;
    end else if (dump_start) begin
      dump_slot <= write_slot;
      dump_dropped <= ring_full;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (chan_start) begin
      context_slot[chan_start_channel[1:0]] <= start_slot;
      context_dropped[chan_start_channel[1:0]] <= start_dropped;
    end
  end

  // record write, which takes the memory before a downlink read
  logic [3:0] record_slot;
  logic       record_write;

  assign record_slot = context_slot[rec_channel[1:0]];
  assign record_write = rec_valid && !context_dropped[rec_channel[1:0]];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_complete <= '0;
    end else begin
      if (record_write && rec_channel == 5'(CHANNELS - 1)) begin
        slot_complete[record_slot] <= 1'b1;
      end
      if (allocate) begin
        slot_complete[write_slot] <= 1'b0;
      end
    end
  end

  assign rec_rd_grant = rec_rd_req && !record_write;
  assign mem_enable = record_write || rec_rd_req;
  assign mem_write = record_write;
  assign mem_addr = record_write ? {record_slot, rec_channel} : {read_slot, rec_rd_channel};
  assign mem_wdata = rec_data;

  // read data two edges after the grant
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rec_rd_valid <= 1'b0;
    end else begin
      read_issued <= rec_rd_grant;
      rec_rd_valid <= read_issued;
    end
  end

  assign rec_rd_data = mem_rdata;

  // frame of the slot at the read pointer
  assign rec_frame_pending = used_slots != 5'd0 && slot_complete[read_slot];
  assign rec_frame_epoch = slot_epoch[read_slot];

endmodule
