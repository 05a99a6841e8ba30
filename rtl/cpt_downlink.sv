module cpt_downlink (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             dl_valid,
  input  logic             dl_ready,
  output logic [63:0]      dl_data,
  output logic             dl_first,
  output logic             dl_last,

  input  logic             dump_start,
  input  logic [15:0]      dump_epoch,
  input  logic             lanes_own_memories,

  input  logic             rec_frame_pending,
  input  logic [15:0]      rec_frame_epoch,
  output logic             rec_rd_req,
  output logic [4:0]       rec_rd_channel,
  input  logic             rec_rd_grant,
  input  logic [63:0]      rec_rd_data,
  input  logic             rec_rd_valid,
  output logic             rec_frame_done,

  input  logic             power_frame_ready,
  input  logic [15:0]      power_frame_epoch,
  output logic [3:0]       pow_rd_enable,
  output logic [8:0]       pow_rd_addr,
  input  logic [3:0][31:0] pow_rd_data,

  input  logic             wave_frame_ready,
  input  logic [15:0]      wave_frame_epoch,
  output logic [1:0]       wave_rd_enable,
  output logic [8:0]       wave_rd_addr,
  input  logic [1:0][63:0] wave_rd_data
);

  localparam logic [3:0] TYPE_RECORDS = 4'd1;
  localparam logic [3:0] TYPE_POWER = 4'd2;
  localparam logic [3:0] TYPE_WAVEFORM = 4'd3;
  localparam logic [3:0] TRAILER_MARK = 4'hF;

  localparam logic [9:0] RECORD_BEATS = 10'd32;
  localparam logic [9:0] MEMORY_BEATS = 10'd768;

  // one beat a cycle needs five entries, for the loop from issue to pop
  localparam int QUEUE_DEPTH = 6;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    TRAILER,
    DRAIN
  } phase_t;

  typedef enum logic [2:0] {
    BEAT_HEADER,
    BEAT_TRAILER,
    BEAT_RECORD,
    BEAT_POWER,
    BEAT_WAVEFORM,
    BEAT_FILLER
  } beat_t;

  phase_t phase;
  logic [1:0] drain_count;
  logic [3:0] frame_type;
  logic [15:0] frame_epoch;
  logic [9:0] frame_beats;
  logic [9:0] payload_count;
  logic [8:0] memory_addr;
  logic memory_half;
  logic frame_truncated;
  logic [9:0] valid_count;

  logic power_pending;
  logic [15:0] power_epoch;
  logic wave_pending;
  logic [15:0] wave_epoch;
  logic [15:0] last_dump_epoch;

  logic start_records;
  logic start_power;
  logic start_waveform;
  logic memory_taken;
  logic memory_frame;
  logic issue_ready;
  logic issue;
  beat_t issue_beat;
  logic last_payload;

  logic a_valid;
  beat_t a_beat;
  logic a_half;
  logic a_advance;
  logic a_read_ok;
  logic b_valid;
  beat_t b_beat;
  logic b_half;
  logic b_ok;
  logic c_valid;
  beat_t c_beat;
  logic c_half;
  logic c_ok;

  logic [63:0] push_data;
  logic [QUEUE_BITS-1:0] reserved;
  logic [QUEUE_BITS-1:0] queue_count;
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [2:0] read_entry;
  logic [QUEUE_DEPTH-1:0][65:0] queue;
  logic pop;

  // unit clock
  logic unit_clk;
  logic clock_enable;

  assign clock_enable = (phase != IDLE) | rec_frame_pending | power_frame_ready | wave_frame_ready | power_pending
                      | wave_pending | dump_start | a_valid | b_valid | c_valid | (queue_count != '0) | dl_valid
                      | rec_frame_done;

  cpt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // pending power and waveform frames
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_pending <= 1'b0;
      power_epoch <= '0;
      wave_pending <= 1'b0;
      wave_epoch <= '0;
      last_dump_epoch <= '0;
    end else begin
      if (power_frame_ready) begin
        power_pending <= 1'b1;
        power_epoch <= power_frame_epoch;
      end else if (start_power) begin
        power_pending <= 1'b0;
      end
      if (wave_frame_ready) begin
        wave_pending <= 1'b1;
        wave_epoch <= wave_frame_epoch;
      end else if (start_waveform) begin
        wave_pending <= 1'b0;
      end
      if (dump_start) begin
        last_dump_epoch <= dump_epoch;
      end
    end
  end

  // frame choice
  assign start_records = (phase == IDLE) & rec_frame_pending;
  assign start_power = (phase == IDLE) & !rec_frame_pending & power_pending;
  assign start_waveform = (phase == IDLE) & !rec_frame_pending & !power_pending & wave_pending;

  // once a later dump has started, the power and waveform memories hold its data
  assign memory_frame = (frame_type != TYPE_RECORDS);
  assign memory_taken = frame_truncated | dump_start | (last_dump_epoch != frame_epoch);

  assign a_advance = a_valid & ((a_beat != BEAT_RECORD) | rec_rd_grant);
  assign issue_ready = (!a_valid | a_advance) & (reserved < QUEUE_BITS'(QUEUE_DEPTH));
  assign last_payload = (payload_count == frame_beats - 10'd1);

  always_comb begin
    issue = 1'b0;
    issue_beat = BEAT_FILLER;
    case (phase)
      HEADER: begin
        issue = issue_ready;
        issue_beat = BEAT_HEADER;
      end
      PAYLOAD: begin
        if (!memory_frame) begin
          issue = issue_ready;
          issue_beat = BEAT_RECORD;
        end else if (memory_taken) begin
          issue = issue_ready;
          issue_beat = BEAT_FILLER;
        end else if (!lanes_own_memories) begin
          issue = issue_ready;
          issue_beat = (frame_type == TYPE_POWER) ? BEAT_POWER : BEAT_WAVEFORM;
        end
      end
      TRAILER: begin
        issue = issue_ready;
        issue_beat = BEAT_TRAILER;
      end
      default: begin
      end
    endcase
  end

  // frame sequencer
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      drain_count <= '0;
      frame_type <= '0;
      frame_epoch <= '0;
      frame_beats <= '0;
      payload_count <= '0;
      memory_addr <= '0;
      memory_half <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          payload_count <= '0;
          memory_addr <= '0;
          memory_half <= 1'b0;
          if (start_records) begin
            frame_type <= TYPE_RECORDS;
            frame_epoch <= rec_frame_epoch;
            frame_beats <= RECORD_BEATS;
            phase <= HEADER;
          end else if (start_power) begin
            frame_type <= TYPE_POWER;
            frame_epoch <= power_epoch;
            frame_beats <= MEMORY_BEATS;
            phase <= HEADER;
          end else if (start_waveform) begin
            frame_type <= TYPE_WAVEFORM;
            frame_epoch <= wave_epoch;
            frame_beats <= MEMORY_BEATS;
            phase <= HEADER;
          end
        end

        HEADER: begin
          if (issue) begin
            phase <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (issue) begin
            payload_count <= payload_count + 10'd1;
            memory_half <= !memory_half;
            if (memory_half) begin
              memory_addr <= memory_addr + 9'd1;
            end
            if (last_payload) begin
              phase <= TRAILER;
            end
          end
        end

        TRAILER: begin
          if (issue) begin
            phase <= DRAIN;
          end
        end

        // DRAIN: the record ring needs two edges after rec_frame_done before rec_frame_pending is current
        default: begin
          if ((reserved != '0) | dl_valid) begin
            drain_count <= '0;
          end else if (drain_count == 2'd2) begin
            drain_count <= '0;
            phase <= IDLE;
          end else begin
            drain_count <= drain_count + 2'd1;
          end
        end
      endcase
    end
  end

  // stage a: request at the memories
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_beat <= BEAT_FILLER;
      a_half <= 1'b0;
      rec_rd_req <= 1'b0;
      rec_rd_channel <= '0;
      pow_rd_enable <= '0;
      pow_rd_addr <= '0;
      wave_rd_enable <= '0;
      wave_rd_addr <= '0;
    end else if (!a_valid | a_advance) begin
      a_valid <= issue;
      a_beat <= issue_beat;
      a_half <= memory_half;
      rec_rd_req <= issue & (issue_beat == BEAT_RECORD);
      rec_rd_channel <= payload_count[4:0];
      pow_rd_enable[0] <= issue & (issue_beat == BEAT_POWER) & !memory_half;
      pow_rd_enable[1] <= issue & (issue_beat == BEAT_POWER) & !memory_half;
      pow_rd_enable[2] <= issue & (issue_beat == BEAT_POWER) & memory_half;
      pow_rd_enable[3] <= issue & (issue_beat == BEAT_POWER) & memory_half;
      pow_rd_addr <= memory_addr;
      wave_rd_enable[0] <= issue & (issue_beat == BEAT_WAVEFORM) & !memory_half;
      wave_rd_enable[1] <= issue & (issue_beat == BEAT_WAVEFORM) & memory_half;
      wave_rd_addr <= memory_addr;
    end
  end

  // a memory read counts only if no dump took the memories while the macro sampled it
  assign a_read_ok = (a_beat == BEAT_RECORD)
                   | (((a_beat == BEAT_POWER) | (a_beat == BEAT_WAVEFORM)) & !memory_taken & !lanes_own_memories);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_truncated <= 1'b0;
      valid_count <= '0;
    end else if (phase == IDLE) begin
      frame_truncated <= 1'b0;
      valid_count <= '0;
    end else if (a_advance & (a_beat != BEAT_HEADER) & (a_beat != BEAT_TRAILER)) begin
      if (a_read_ok) begin
        valid_count <= valid_count + 10'd1;
      end else begin
        frame_truncated <= 1'b1;
      end
    end
  end

  // stages b and c: macro access and read register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      b_valid <= a_advance;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    b_beat <= a_beat;
    b_half <= a_half;
    b_ok <= a_read_ok;
    c_beat <= b_beat;
    c_half <= b_half;
    c_ok <= b_ok;
  end

  // beat contents
  always_comb begin
    push_data = '0;
    case (c_beat)
      BEAT_HEADER: begin
        push_data[63:60] = frame_type;
        push_data[31:16] = frame_epoch;
        push_data[15:0] = 16'(frame_beats + 10'd1);
      end
      BEAT_TRAILER: begin
        push_data[63:60] = TRAILER_MARK;
        push_data[59:56] = frame_type;
        push_data[48] = frame_truncated;
        push_data[15:0] = 16'(valid_count);
      end
      BEAT_RECORD: begin
        push_data = rec_rd_data;
      end
      BEAT_POWER: begin
        if (c_ok) begin
          push_data = c_half ? {pow_rd_data[3], pow_rd_data[2]} : {pow_rd_data[1], pow_rd_data[0]};
        end
      end
      BEAT_WAVEFORM: begin
        if (c_ok) begin
          push_data = wave_rd_data[c_half];
        end
      end
      default: begin
      end
    endcase
  end

  // output queue
  assign pop = (queue_count != '0) & (!dl_valid | dl_ready);

  // read_index wraps at QUEUE_DEPTH - 1, so the bound changes no reachable read; it gives the codes past
  // the end a defined entry, so that the RTL has no unknown value for an equivalence proof to take as free
  assign read_entry = (read_index < 3'(QUEUE_DEPTH)) ? read_index : 3'd0;

  always_ff @(posedge clk) begin
    if (rst_n && pop) begin
      queue_read_in_range : assert (read_index < 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      queue_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      reserved <= reserved + QUEUE_BITS'(issue) - QUEUE_BITS'(pop);
      queue_count <= queue_count + QUEUE_BITS'(c_valid) - QUEUE_BITS'(pop);
      if (c_valid) begin
        write_index <= (write_index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= (read_index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (c_valid) begin
      queue[write_index] <= {c_beat == BEAT_HEADER, c_beat == BEAT_TRAILER, push_data};
    end
  end

  // port registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      dl_first <= 1'b0;
      dl_last <= 1'b0;
      dl_data <= '0;
    end else if (pop) begin
      dl_valid <= 1'b1;
      {dl_first, dl_last, dl_data} <= queue[read_entry];
    end else if (dl_ready) begin
      dl_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_frame_done <= 1'b0;
    end else begin
      rec_frame_done <= dl_valid & dl_ready & dl_last & (frame_type == TYPE_RECORDS);
    end
  end

  // the record port returns data with the same latency as the other memories
  property record_latency;
    @(posedge clk) disable iff (!rst_n) rec_rd_valid == (c_valid & (c_beat == BEAT_RECORD));
  endproperty

  assert property (record_latency);

endmodule
