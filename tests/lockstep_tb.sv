`timescale 1ns / 1ps

module lockstep_tb;

  // the core clock runs at 7.636 ns so that every edge falls on a whole picosecond
  localparam realtime CORE_HALF = 3.818;
  localparam realtime FABRIC_HALF = 10.0;
  localparam int CHANNELS = 32;
  localparam int BEATS = 384;
  localparam int DRAIN_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int SHOWN = 12;

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_CHAN_ENABLE = 12'h00C;
  localparam bit [11:0] A_LOOP_GAIN = 12'h010;
  localparam bit [11:0] A_THRESHOLD = 12'h014;
  localparam bit [11:0] A_POWER_EPOCHS = 12'h018;
  localparam bit [11:0] A_WAVE_REQUEST = 12'h01C;
  localparam bit [11:0] A_EPOCH = 12'h020;
  localparam bit [11:0] A_DROPPED = 12'h024;
  localparam bit [11:0] A_LS_CAPTURE = 12'h030;
  localparam bit [11:0] A_LS_COMMIT = 12'h034;
  localparam bit [11:0] A_LS_WORD0 = 12'h040;
  localparam bit [11:0] A_LS_WORD1 = 12'h044;
  localparam bit [11:0] A_LS_WORD2 = 12'h048;

  // shared inputs
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         corr_valid = 1'b0;
  logic [127:0] corr_data = '0;
  logic         corr_first = 1'b0;
  logic         car_ready = 1'b0;
  logic         dir_valid = 1'b0;
  logic [63:0]  dir_data = '0;
  logic [4:0]   dir_channel = '0;
  logic         dl_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs of release 1.0
  logic         release1_corr_ready;
  logic         release1_car_valid;
  logic [63:0]  release1_car_data;
  logic [4:0]   release1_car_channel;
  logic         release1_dir_ready;
  logic         release1_dl_valid;
  logic [63:0]  release1_dl_data;
  logic         release1_dl_first;
  logic         release1_dl_last;
  logic         release1_ahb_hreadyout;
  logic         release1_ahb_hresp;
  logic [31:0]  release1_ahb_hrdata;
  logic [15:0]  release1_scan_out;

  // outputs of the working RTL
  logic         working_corr_ready;
  logic         working_car_valid;
  logic [63:0]  working_car_data;
  logic [4:0]   working_car_channel;
  logic         working_dir_ready;
  logic         working_dl_valid;
  logic [63:0]  working_dl_data;
  logic         working_dl_first;
  logic         working_dl_last;
  logic         working_ahb_hreadyout;
  logic         working_ahb_hresp;
  logic [31:0]  working_ahb_hrdata;
  logic [15:0]  working_scan_out;

  release1_cpt u_release1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .corr_valid    (corr_valid),
    .corr_ready    (release1_corr_ready),
    .corr_data     (corr_data),
    .corr_first    (corr_first),
    .car_valid     (release1_car_valid),
    .car_ready     (car_ready),
    .car_data      (release1_car_data),
    .car_channel   (release1_car_channel),
    .dir_valid     (dir_valid),
    .dir_ready     (release1_dir_ready),
    .dir_data      (dir_data),
    .dir_channel   (dir_channel),
    .dl_valid      (release1_dl_valid),
    .dl_ready      (dl_ready),
    .dl_data       (release1_dl_data),
    .dl_first      (release1_dl_first),
    .dl_last       (release1_dl_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (release1_ahb_hreadyout),
    .ahb_hresp     (release1_ahb_hresp),
    .ahb_hrdata    (release1_ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (release1_scan_out)
  );

  cpt u_working (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .corr_valid    (corr_valid),
    .corr_ready    (working_corr_ready),
    .corr_data     (corr_data),
    .corr_first    (corr_first),
    .car_valid     (working_car_valid),
    .car_ready     (car_ready),
    .car_data      (working_car_data),
    .car_channel   (working_car_channel),
    .dir_valid     (dir_valid),
    .dir_ready     (working_dir_ready),
    .dir_data      (dir_data),
    .dir_channel   (dir_channel),
    .dl_valid      (working_dl_valid),
    .dl_ready      (dl_ready),
    .dl_data       (working_dl_data),
    .dl_first      (working_dl_first),
    .dl_last       (working_dl_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (working_ahb_hreadyout),
    .ahb_hresp     (working_ahb_hresp),
    .ahb_hrdata    (working_ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (working_scan_out)
  );

  // random streams, one per interface, so that a change in one leaves the others' draws alone
  localparam int S_DUMP = 0;
  localparam int S_SINK = 1;
  localparam int S_AIDING = 2;
  localparam int S_BUS = 3;
  localparam int S_RESET = 4;

  longint unsigned stream_state [5];
  int unsigned seed = 1;
  int dumps_planned = 24;

  function automatic bit [31:0] draw(int stream);
    longint unsigned z;
    stream_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    z = stream_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return 32'(z ^ (z >> 31));
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % 32'(limit));
  endfunction

  function automatic bit chance(int stream, int per_mille);
    return below(stream, 1000) < per_mille;
  endfunction

  // clocks; the fabric clock starts at a phase of its own in each seed
  realtime fabric_start;

  always #(CORE_HALF) clk_core = ~clk_core;

  function automatic realtime edge_distance(realtime t, realtime start, realtime half);
    realtime phase;
    phase = t - start;
    phase = phase - half * $floor(phase / half);
    return phase < half - phase ? phase : half - phase;
  endfunction

  // a reset pin moves only where it is at least 0.3 ns from every edge of both clocks
  task automatic step_clear_of_edges();
    while (edge_distance($realtime, 0.0, CORE_HALF) < 0.3 || edge_distance($realtime, fabric_start, FABRIC_HALF) < 0.3)
      #0.211;
  endtask

  // event counts
  int dumps_started = 0;
  int dumps_complete = 0;
  int dumps_abandoned = 0;
  int back_to_back = 0;
  int gaps_short = 0;
  int gaps_long = 0;
  int valid_dropped = 0;
  int input_stall_cycles = 0;
  int carriers = 0;
  int carrier_stall_cycles = 0;
  int carrier_long_stalls = 0;
  int aiding_in_dump = 0;
  int aiding_between_dumps = 0;
  int aiding_update_cycle = 0;
  int aiding_offsets [25];
  int ahb_writes [bit [11:0]];
  int ahb_reads = 0;
  int ahb_errors = 0;
  int ahb_size_errors = 0;
  int ahb_unlisted = 0;
  int ahb_other_slave = 0;
  int ahb_between_dumps = 0;
  int ahb_in_core_reset = 0;
  int ahb_held_address_phases = 0;
  int captures = 0;
  int commits = 0;
  int commits_held = 0;
  int frames [4];
  int frames_truncated [4];
  int frames_cut_by_reset = 0;
  int dl_stall_cycles [4];
  int dl_held_across_dump = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int access_after_core_reset = 0;
  int access_after_fabric_reset = 0;
  int transfers_after_fabric_reset = 0;

  // comparison
  int mismatches = 0;
  int mismatches_by_port [string];
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  bit core_checked = 0;
  bit fabric_checked = 0;
  bit [7:0] release1_revision;
  bit [7:0] working_revision;
  bit revision_read = 0;

  function automatic void mismatch(string domain, longint cycle, string port, string expected, string actual);
    mismatches++;
    if (mismatches_by_port.exists(port)) mismatches_by_port[port]++;
    else mismatches_by_port[port] = 1;
    if (mismatches <= SHOWN)
      $display("MISMATCH %s cycle %0d (%0.3f ns) %s: release 1.0 %s, working %s", domain, cycle, $realtime, port,
               expected, actual);
  endfunction

  function automatic void compare_core(string port, logic [63:0] expected, logic [63:0] actual);
    if (actual !== expected) mismatch("core", core_cycle, port, $sformatf("%0h", expected), $sformatf("%0h", actual));
  endfunction

  function automatic void compare_fabric(string port, logic [31:0] expected, logic [31:0] actual);
    if (actual !== expected)
      mismatch("fabric", fabric_cycle, port, $sformatf("%0h", expected), $sformatf("%0h", actual));
  endfunction

  // control outputs must also be known once the first reset has been left
  function automatic void known(string domain, longint cycle, string port, logic value);
    if ($isunknown(value)) mismatch(domain, cycle, {port, " unknown"}, $sformatf("%b", value), "must be known");
  endfunction

  // correlator bank
  bit          in_dump = 0;
  int          beat = 0;
  int          gap_left = 0;
  int          stall_left = 0;
  int          stall_rate = 0;
  int          stall_length = 1;
  int          gap_categories [$];
  longint      core_edge = 0;
  longint      last_beat_edge = -10;
  int          core_edges_after_reset = 0;
  bit          core_reset_seen = 0;
  bit          core_access_due = 0;
  int          channel_shift [CHANNELS];
  int          channel_peak [CHANNELS];
  bit          channel_tie [CHANNELS];
  longint      channel_end_edge [CHANNELS];
  bit          all_dumps_sent = 0;
  int          drain_left = DRAIN_CYCLES;

  // sinks and the direct tracker
  int          car_ready_percent = 100;
  int          car_hold_rate = 0;
  int          car_hold_left = 0;
  int          dl_ready_percent = 100;
  bit          dl_hold = 0;
  int          dl_hold_after_first = 0;
  bit          dl_hold_counting = 0;
  bit          truncation_tried = 0;
  bit          dl_in_frame = 0;
  int          dl_kind = 0;
  int          dl_frame_beats = 0;
  typedef struct {
    longint  due;
    int      channel;
  } aiding_t;
  aiding_t     aiding_plan [$];
  int          aiding_planned_channel = -1;
  bit          commit_seen_held = 0;
  string       failure = "";

  function automatic logic [31:0] lag_value(int channel, int lag);
    logic signed [15:0] i;
    logic signed [15:0] q;
    if (channel_tie[channel]) begin
      i = 16'sd9000;
      q = -16'sd3000;
    end else if (lag == channel_peak[channel]) begin
      i = 16'(draw(S_DUMP));
      q = 16'(draw(S_DUMP));
      i = i[15] ? i & 16'shBFFF : i | 16'sh4000;
      q = q[15] ? q & 16'shBFFF : q | 16'sh4000;
    end else begin
      i = 16'(draw(S_DUMP)) >>> channel_shift[channel];
      q = 16'(draw(S_DUMP)) >>> channel_shift[channel];
    end
    return {i, q};
  endfunction

  function automatic void start_channel(int channel);
    int style;
    style = below(S_DUMP, 20);
    channel_tie[channel] = style == 0;
    channel_shift[channel] = style == 1 ? 0 : 1 + below(S_DUMP, 10);
    channel_peak[channel] = below(S_DUMP, 48);
  endfunction

  function automatic int next_gap();
    int category;
    category = gap_categories.size() != 0 ? gap_categories.pop_front() : below(S_DUMP, 4);
    case (category)
      0: return 0;
      1: begin
        gaps_short++;
        return 1 + below(S_DUMP, 40);
      end
      2: return 100 + below(S_DUMP, 600);
      default: begin
        gaps_long++;
        if (chance(S_SINK, 600)) dl_ready_percent = 100;
        return 900 + below(S_DUMP, 900);
      end
    endcase
  endfunction

  function automatic void start_dump();
    int mode;
    in_dump = 1;
    beat = 0;
    stall_left = 0;
    truncation_tried = 0;
    mode = below(S_DUMP, 4);
    stall_rate = mode == 0 ? 0 : mode == 1 ? 5 : mode == 2 ? 30 : 120;
    stall_length = mode == 3 ? 20 : 3;
    mode = below(S_SINK, 4);
    car_ready_percent = mode < 2 ? 100 : mode == 2 ? 80 : 40;
    car_hold_rate = chance(S_SINK, 300) ? 3 : 0;
    mode = below(S_SINK, 4);
    dl_ready_percent = mode == 0 ? 100 : mode == 1 ? 90 : mode == 2 ? 50 : 10;
    if (!dl_hold && chance(S_SINK, 120)) begin
      dl_hold = 1;
      dl_hold_after_first = 20 + below(S_SINK, 400);
    end
  endfunction

  task automatic present_beat();
    corr_valid <= 1'b1;
    corr_first <= beat == 0;
    if (beat % 12 == 0) start_channel(beat / 12);
    for (int slot = 0; slot < 4; slot++)
      corr_data[32*slot +: 32] <= lag_value(beat / 12, 4 * (beat % 12) + slot);
  endtask

  task automatic idle_corr();
    corr_valid <= 1'b0;
    corr_first <= draw(S_DUMP) % 7 == 0;
    corr_data <= {draw(S_DUMP), draw(S_DUMP), draw(S_DUMP), draw(S_DUMP)};
  endtask

  task automatic present_aiding(int channel);
    dir_valid <= 1'b1;
    dir_channel <= 5'(channel);
    dir_data <= {draw(S_AIDING), draw(S_AIDING)};
  endtask

  // core side: stimulus at the rising edge, on the release's outputs before the edge
  always @(posedge clk_core) begin
    core_edge++;
    if (rst_core_n !== 1'b1) begin
      core_edges_after_reset = 0;
      if (in_dump) dumps_abandoned++;
      if (dl_in_frame) frames_cut_by_reset++;
      in_dump = 0;
      dl_in_frame = 0;
      dl_hold = 0;
      dl_hold_counting = 0;
      gap_left = 0;
      aiding_plan.delete();
      aiding_planned_channel = -1;
      corr_valid <= 1'b0;
      dir_valid <= 1'b0;
    end else begin
      bit accepted;
      bit aiding_taken;
      if (core_edges_after_reset < 100) core_edges_after_reset++;

      // what the last edge transferred
      accepted = corr_valid && release1_corr_ready;
      if (corr_valid && !release1_corr_ready) input_stall_cycles++;
      if (release1_car_valid && car_ready) carriers++;
      if (release1_car_valid && !car_ready) carrier_stall_cycles++;
      if (release1_dl_valid && !dl_ready) dl_stall_cycles[dl_in_frame ? dl_kind : 0]++;
      if (release1_dl_valid && dl_ready) begin
        if (release1_dl_first) begin
          dl_in_frame = 1;
          dl_kind = int'(release1_dl_data[63:60]) & 3;
          dl_frame_beats = 0;
        end else if (release1_dl_last) begin
          if (dl_in_frame) frames[dl_kind]++;
          if (dl_in_frame && release1_dl_data[48]) frames_truncated[dl_kind]++;
          dl_in_frame = 0;
        end else begin
          dl_frame_beats++;
        end
      end
      if (u_release1.u_aiding.upd_valid && u_release1.u_aiding.bypass) aiding_update_cycle++;
      if (u_release1.u_loop_state.commit_pending && u_release1.u_loop_state.in_flight[u_release1.u_loop_state.pending_channel]
          && !commit_seen_held) begin
        commits_held++;
        commit_seen_held = 1;
      end
      if (!u_release1.u_loop_state.commit_pending) commit_seen_held = 0;

      aiding_taken = dir_valid && release1_dir_ready;
      if (aiding_taken) begin
        if (in_dump) aiding_in_dump++;
        else aiding_between_dumps++;
        if (aiding_planned_channel >= 0) begin
          longint offset;
          offset = core_edge - channel_end_edge[aiding_planned_channel];
          if (offset >= 1 && offset <= 25) aiding_offsets[offset - 1]++;
        end
      end

      if (accepted) begin
        if (beat == 0) begin
          dumps_started++;
          if (last_beat_edge == core_edge - 1) back_to_back++;
          if (dl_hold) begin
            dl_held_across_dump++;
            dl_hold_counting = 1;
          end
        end
        if (beat % 12 == 11) begin
          channel_end_edge[beat / 12] = core_edge;
          if (chance(S_AIDING, 600)) begin
            aiding_t plan;
            plan.due = core_edge + longint'(below(S_AIDING, 25));
            plan.channel = beat / 12;
            aiding_plan.push_back(plan);
          end
        end
        beat++;
        if (beat == BEATS) begin
          in_dump = 0;
          dumps_complete++;
          last_beat_edge = core_edge;
          gap_left = next_gap();
          if (dumps_started >= dumps_planned) all_dumps_sent = 1;
        end
      end

      // release of a held downlink
      if (dl_hold_counting) begin
        if (dl_hold_after_first > 0) dl_hold_after_first--;
        else begin
          dl_hold = 0;
          dl_hold_counting = 0;
        end
      end

      if (core_edges_after_reset >= 2) begin
        // the first cycle after a core reset: a first beat and aiding
        if (core_edges_after_reset == 2 && core_reset_seen) begin
          core_reset_seen = 0;
          core_access_due = 1;
          access_after_core_reset++;
          start_dump();
          present_beat();
          present_aiding(below(S_AIDING, CHANNELS));
          aiding_planned_channel = -1;
        end else begin
          // correlator bank
          if (in_dump) begin
            if (corr_valid && !accepted) begin
              // a beat stays on the bus until it is taken
            end else if (stall_left > 0) begin
              stall_left--;
              idle_corr();
            end else if (beat != 0 && chance(S_DUMP, stall_rate)) begin
              valid_dropped++;
              stall_left = below(S_DUMP, stall_length);
              idle_corr();
            end else begin
              present_beat();
            end
          end else if (!all_dumps_sent) begin
            // a power or waveform frame under way may be cut by a dump that starts early
            if (!truncation_tried && dl_in_frame && dl_kind >= 2 && dl_frame_beats >= 20) begin
              truncation_tried = 1;
              if (chance(S_SINK, 500)) begin
                if (gap_left > 10) gap_left = below(S_DUMP, 10);
                dl_hold = 1;
                dl_hold_after_first = 20 + below(S_SINK, 300);
              end
            end
            if (gap_left > 0) begin
              gap_left--;
              idle_corr();
            end else begin
              start_dump();
              present_beat();
            end
          end else begin
            idle_corr();
          end

          // direct tracker
          if (dir_valid && !aiding_taken) begin
            // held until taken
          end else if (aiding_plan.size() != 0 && aiding_plan[0].due <= core_edge) begin
            aiding_planned_channel = aiding_plan[0].channel;
            present_aiding(aiding_plan[0].channel);
            void'(aiding_plan.pop_front());
          end else if (chance(S_AIDING, 8)) begin
            aiding_planned_channel = -1;
            present_aiding(below(S_AIDING, CHANNELS));
          end else begin
            dir_valid <= 1'b0;
            dir_data <= {draw(S_AIDING), draw(S_AIDING)};
          end
        end
      end

      // carrier and downlink sinks
      if (all_dumps_sent) begin
        car_ready <= 1'b1;
        dl_ready <= 1'b1;
      end else begin
        if (car_hold_left > 0) begin
          car_hold_left--;
          car_ready <= 1'b0;
        end else if (chance(S_SINK, car_hold_rate)) begin
          carrier_long_stalls++;
          car_hold_left = 20 + below(S_SINK, 100);
          car_ready <= 1'b0;
        end else begin
          car_ready <= below(S_SINK, 100) < car_ready_percent;
        end
        dl_ready <= dl_hold ? 1'b0 : below(S_SINK, 100) < dl_ready_percent;
      end
    end
  end

  // AHB master, and a second slave on the same bus that makes its own wait states
  localparam int NONE = 0;
  localparam int OURS = 1;
  localparam int OTHER = 2;
  localparam int PAUSE = 3;

  typedef struct {
    int        kind;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [2:0]  size;
    int        cycles;
    bit        poll;
    bit        near_dump;
  } access_t;

  access_t accesses [$];
  access_t address_access;
  access_t data_access;
  bit      address_busy = 0;
  bit      data_busy = 0;
  bit      waiting_poll = 0;
  int      pause_left = 0;
  int      other_wait = 0;
  int      wait_states = 0;
  int      fabric_edges_after_reset = 0;
  bit      fabric_reset_seen = 0;
  bit      fabric_access_due = 0;
  bit      ctrl_off = 0;
  bit      core_down = 0;
  logic    data_phase_other = 1'b0;
  logic    other_ready = 1'b1;

  assign ahb_hready = data_phase_other ? other_ready : release1_ahb_hreadyout;

  function automatic access_t ours(bit write, bit [11:0] addr, bit [31:0] data);
    access_t access;
    access.kind = OURS;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access.size = 3'd2;
    access.cycles = 0;
    access.poll = 0;
    access.near_dump = 0;
    return access;
  endfunction

  function automatic access_t pause(int cycles);
    access_t access;
    access = ours(0, 0, 0);
    access.kind = PAUSE;
    access.cycles = cycles;
    return access;
  endfunction

  function automatic bit [11:0] listed_register();
    int index;
    index = below(S_BUS, 15);
    if (index < 10) return 12'(4 * index);
    return index < 12 ? 12'(A_LS_CAPTURE + 4 * (index - 10)) : 12'(A_LS_WORD0 + 4 * (index - 12));
  endfunction

  function automatic bit [31:0] chan_enable_value();
    int style;
    style = below(S_BUS, 10);
    if (style < 3) return 32'hFFFF_FFFF;
    if (style < 9) return draw(S_BUS) | draw(S_BUS);
    return draw(S_BUS);
  endfunction

  function automatic void config_write();
    int which;
    which = below(S_BUS, 100);
    if (which < 30) accesses.push_back(ours(1, A_WAVE_REQUEST, chance(S_BUS, 900)));
    else if (which < 50) accesses.push_back(ours(1, A_POWER_EPOCHS, chance(S_BUS, 150) ? 0 : 1 + below(S_BUS, 3)));
    else if (which < 70) accesses.push_back(ours(1, A_CHAN_ENABLE, chan_enable_value()));
    else if (which < 85) accesses.push_back(ours(1, A_LOOP_GAIN, draw(S_BUS)));
    else accesses.push_back(ours(1, A_THRESHOLD, draw(S_BUS)));
  endfunction

  // a channel near the one that the correlator is sending, so that commits and captures meet updates
  function automatic bit [31:0] busy_channel(bit commit);
    if (in_dump && (commit || chance(S_BUS, 700))) return 32'((beat / 12 + (commit ? 0 : below(S_BUS, 2))) % CHANNELS);
    return below(S_BUS, CHANNELS);
  endfunction

  function automatic void configure();
    access_t poll;
    accesses.delete();
    poll = ours(0, A_ID, 0);
    poll.poll = 1;
    accesses.push_back(poll);
    accesses.push_back(ours(1, A_CHAN_ENABLE, chan_enable_value()));
    accesses.push_back(ours(1, A_LOOP_GAIN, draw(S_BUS)));
    accesses.push_back(ours(1, A_THRESHOLD, draw(S_BUS)));
    accesses.push_back(ours(1, A_POWER_EPOCHS, 1 + below(S_BUS, 2)));
    accesses.push_back(ours(1, A_WAVE_REQUEST, 1));
    accesses.push_back(ours(1, A_CTRL, 1));
    ctrl_off = 0;
  endfunction

  function automatic void plan_accesses();
    int choice;
    int count;
    access_t access;
    choice = below(S_BUS, 100);
    if (in_dump && chance(S_BUS, 150)) choice = 60;
    if (ctrl_off) begin
      accesses.push_back(ours(1, A_CTRL, 1));
      ctrl_off = 0;
    end else if (choice < 30) begin
      config_write();
    end else if (choice < 42) begin
      accesses.push_back(ours(0, listed_register(), 0));
    end else if (choice < 52) begin
      access = ours(1, A_LS_CAPTURE, 0);
      access.near_dump = 1;
      accesses.push_back(access);
      if (chance(S_BUS, 500)) accesses.push_back(pause(1 + below(S_BUS, 3)));
      for (int word = 0; word < 3; word++) accesses.push_back(ours(0, A_LS_WORD0 + 12'(4 * word), 0));
    end else if (choice < 67) begin
      for (int word = 0; word < 3; word++) accesses.push_back(ours(1, A_LS_WORD0 + 12'(4 * word), draw(S_BUS)));
      access = ours(1, A_LS_COMMIT, 0);
      access.near_dump = 1;
      accesses.push_back(access);
      accesses.push_back(ours(0, A_STATUS, 0));
      accesses.push_back(ours(1, A_LS_WORD0, draw(S_BUS)));
      accesses.push_back(ours(0, A_STATUS, 0));
    end else if (choice < 72) begin
      access = ours(chance(S_BUS, 500), listed_register(), draw(S_BUS));
      access.size = chance(S_BUS, 500) ? 3'd1 : 3'd0;
      accesses.push_back(access);
    end else if (choice < 76) begin
      access = ours(chance(S_BUS, 500), 12'h050 + 12'(4 * below(S_BUS, 1004)), draw(S_BUS));
      accesses.push_back(access);
    end else if (choice < 86) begin
      count = 1 + below(S_BUS, 3);
      for (int k = 0; k < count; k++) begin
        access = ours(chance(S_BUS, 500), 12'(draw(S_BUS)), draw(S_BUS));
        access.kind = OTHER;
        accesses.push_back(access);
        if (chance(S_BUS, 500)) accesses.push_back(ours(0, listed_register(), 0));
      end
    end else if (choice < 88) begin
      accesses.push_back(ours(1, A_CTRL, 0));
      accesses.push_back(pause(20 + below(S_BUS, 200)));
      ctrl_off = 1;
    end else if (choice < 93) begin
      count = below(S_BUS, 4);
      accesses.push_back(ours(1, count == 0 ? A_ID : count == 1 ? A_STATUS : count == 2 ? A_EPOCH : A_DROPPED,
                              draw(S_BUS)));
    end else begin
      for (bit [11:0] addr = A_CTRL; addr <= A_DROPPED; addr += 4) accesses.push_back(ours(0, addr, 0));
    end
    accesses.push_back(pause(chance(S_BUS, 100) ? 100 + below(S_BUS, 400) : below(S_BUS, 40)));
  endfunction

  function automatic void complete(access_t access, logic response, logic [31:0] rdata);
    if (access.kind == OTHER) begin
      ahb_other_slave++;
      return;
    end
    if (!in_dump) ahb_between_dumps++;
    if (core_down) begin
      ahb_in_core_reset++;
      if (response === 1'b0 && rst_core_n === 1'b1) core_down = 0;
    end
    if (response) ahb_errors++;
    if (access.size != 3'd2) ahb_size_errors++;
    if (access.addr > A_LS_WORD2) ahb_unlisted++;
    if (access.write && !response) begin
      if (ahb_writes.exists(access.addr)) ahb_writes[access.addr]++;
      else ahb_writes[access.addr] = 1;
      if (access.addr == A_LS_CAPTURE) captures++;
      if (access.addr == A_LS_COMMIT) commits++;
    end
    if (!access.write) ahb_reads++;
    if (access.poll) begin
      waiting_poll = 0;
      if (response !== 1'b0) begin
        accesses.push_front(access);
        accesses.push_front(pause(4));
      end
    end
  endfunction

  function automatic void next_address_phase();
    access_t access;
    address_busy = 0;
    if (waiting_poll) return;
    if (fabric_access_due || core_access_due) begin
      if (fabric_access_due) begin
        access_after_fabric_reset++;
        address_access = ours(chance(S_BUS, 500), A_LOOP_GAIN, draw(S_BUS));
      end else begin
        address_access = ours(0, A_ID, 0);
      end
      fabric_access_due = 0;
      core_access_due = 0;
      address_busy = 1;
      return;
    end
    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (accesses.size() == 0) plan_accesses();
    access = accesses.pop_front();
    if (access.kind == PAUSE) begin
      pause_left = access.cycles;
      return;
    end
    if (access.near_dump) access.data = busy_channel(access.addr == A_LS_COMMIT);
    address_access = access;
    address_busy = 1;
    if (access.poll) waiting_poll = 1;
  endfunction

  always @(posedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1) begin
      fabric_edges_after_reset = 0;
      address_busy = 0;
      data_busy = 0;
      waiting_poll = 0;
      pause_left = 0;
      wait_states = 0;
      data_phase_other <= 1'b0;
      other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      if (fabric_edges_after_reset < 100) fabric_edges_after_reset++;
      if (!ahb_hready) begin
        wait_states++;
        if (address_busy) ahb_held_address_phases++;
        if (data_busy && data_access.kind == OTHER) begin
          if (other_wait > 0) other_wait--;
          other_ready <= other_wait == 0;
        end
        if (wait_states > 1000) begin
          failure = $sformatf("an AHB transfer to %03h still waits after 1000 wait states", data_access.addr);
          report();
          $finish;
        end
      end else begin
        wait_states = 0;
        if (data_busy) complete(data_access, release1_ahb_hresp, release1_ahb_hrdata);
        data_busy = address_busy;
        data_access = address_access;
        if (data_busy && data_access.kind == OURS && fabric_reset_seen) begin
          fabric_reset_seen = 0;
          transfers_after_fabric_reset++;
        end
        ahb_hwdata <= data_busy && data_access.write ? data_access.data : draw(S_BUS);
        if (data_busy && data_access.kind == OTHER) begin
          other_wait = below(S_BUS, 4);
          other_ready <= other_wait == 0;
          data_phase_other <= 1'b1;
        end else begin
          data_phase_other <= 1'b0;
        end

        // an address phase from the third edge after a reset's release
        address_busy = 0;
        if (fabric_edges_after_reset >= 2) next_address_phase();
        if (address_busy) begin
          ahb_hsel <= address_access.kind == OURS;
          ahb_htrans <= 2'b10;
          ahb_haddr <= address_access.addr;
          ahb_hwrite <= address_access.write;
          ahb_hsize <= address_access.size;
        end else begin
          ahb_hsel <= draw(S_BUS) % 3 == 0;
          ahb_htrans <= 2'b00;
          ahb_haddr <= 12'(draw(S_BUS));
          ahb_hwrite <= draw(S_BUS) % 2 == 0;
          ahb_hsize <= 3'(draw(S_BUS));
        end
        ahb_hburst <= 3'(draw(S_BUS));
        ahb_hprot <= 4'(draw(S_BUS));
        ahb_hmastlock <= draw(S_BUS) % 8 == 0;
      end
    end
  end

  // resets: both at the start, then each alone in mid-traffic
  initial begin
    int core_reset_dump;
    int core_reset_beat;
    int fabric_reset_dump;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("dumps=%d", dumps_planned));
    foreach (stream_state[k]) stream_state[k] = {32'(seed), 32'(k * 7919 + 17)};
    fabric_start = 1.0 + real'(below(S_RESET, 18000)) / 1000.0;
    fork
      begin
        #(fabric_start);
        forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
      end
    join_none
    gap_categories = '{0, 1, 3, 2, 0, 3, 1, 2};
    for (int k = gap_categories.size() - 1; k > 0; k--) begin
      int other;
      int swap;
      other = below(S_RESET, k + 1);
      swap = gap_categories[k];
      gap_categories[k] = gap_categories[other];
      gap_categories[other] = swap;
    end
    #(20.0 * CORE_HALF + real'(below(S_RESET, 5000)) / 1000.0);
    step_clear_of_edges();
    rst_core_n = 1'b1;
    #(real'(below(S_RESET, 30000)) / 1000.0);
    step_clear_of_edges();
    rst_fabric_n = 1'b1;
    configure();

    core_reset_dump = dumps_planned / 3 + below(S_RESET, 3);
    core_reset_beat = below(S_RESET, BEATS);
    fabric_reset_dump = 2 * dumps_planned / 3 + below(S_RESET, 3);

    wait (dumps_started > core_reset_dump || (dumps_started == core_reset_dump && beat >= core_reset_beat));
    #(real'(below(S_RESET, 20000)) / 100.0);
    step_clear_of_edges();
    rst_core_n = 1'b0;
    core_resets++;
    core_down = 1;
    pause_left = 0;
    accesses.push_front(ours(0, A_STATUS, 0));
    accesses.push_front(ours(1, A_LOOP_GAIN, draw(S_BUS)));
    accesses.push_front(ours(0, A_EPOCH, 0));
    #(real'(10 + below(S_RESET, 70)) * 2.0 * CORE_HALF);
    step_clear_of_edges();
    core_reset_seen = 1;
    rst_core_n = 1'b1;
    wait (core_access_due == 1'b1);
    configure();

    // the fabric reset falls in the wait states of a transfer to the tracker
    wait (dumps_started >= fabric_reset_dump);
    wait (data_busy && data_access.kind == OURS && wait_states > 0);
    #(real'(below(S_RESET, 8000)) / 1000.0);
    step_clear_of_edges();
    rst_fabric_n = 1'b0;
    fabric_resets++;
    #(3.0 * FABRIC_HALF + real'(below(S_RESET, 10)) * 2.0 * FABRIC_HALF);
    step_clear_of_edges();
    fabric_reset_seen = 1;
    fabric_access_due = 1;
    rst_fabric_n = 1'b1;
    accesses.push_back(ours(1, A_CTRL, 1));
  end

  // comparison at the falling edges, where every output of both copies has settled
  always @(negedge clk_core) begin
    core_cycle++;
    if (core_checked || (rst_core_n === 1'b1 && core_edges_after_reset >= 3)) begin
      core_checked = 1;
      known("core", core_cycle, "corr_ready", release1_corr_ready);
      known("core", core_cycle, "car_valid", release1_car_valid);
      known("core", core_cycle, "dir_ready", release1_dir_ready);
      known("core", core_cycle, "dl_valid", release1_dl_valid);
      known("core", core_cycle, "dl_first", release1_dl_first);
      known("core", core_cycle, "dl_last", release1_dl_last);
    end
    compare_core("corr_ready", release1_corr_ready, working_corr_ready);
    compare_core("car_valid", release1_car_valid, working_car_valid);
    compare_core("dir_ready", release1_dir_ready, working_dir_ready);
    compare_core("dl_valid", release1_dl_valid, working_dl_valid);
    compare_core("dl_first", release1_dl_first, working_dl_first);
    compare_core("dl_last", release1_dl_last, working_dl_last);
    if (release1_car_valid === 1'b1 || working_car_valid === 1'b1) begin
      compare_core("car_data", release1_car_data, working_car_data);
      compare_core("car_channel", release1_car_channel, working_car_channel);
    end
    if (release1_dl_valid === 1'b1 || working_dl_valid === 1'b1) compare_core("dl_data", release1_dl_data, working_dl_data);
    if (core_cycle > WATCHDOG_CYCLES) begin
      failure = $sformatf("watchdog, %0d of %0d dumps started after %0d core cycles", dumps_started, dumps_planned,
                          core_cycle);
      report();
      $finish;
    end
    if (all_dumps_sent && !in_dump) begin
      drain_left--;
      if (drain_left == 0) begin
        report();
        $finish;
      end
    end
  end

  // ID[7:0] is the layout revision, which a release changes by its specification
  always @(negedge clk_fabric) begin
    fabric_cycle++;
    if (fabric_checked || (rst_fabric_n === 1'b1 && fabric_edges_after_reset >= 3)) begin
      fabric_checked = 1;
      known("fabric", fabric_cycle, "ahb_hreadyout", release1_ahb_hreadyout);
      known("fabric", fabric_cycle, "ahb_hresp", release1_ahb_hresp);
    end
    compare_fabric("ahb_hreadyout", release1_ahb_hreadyout, working_ahb_hreadyout);
    compare_fabric("ahb_hresp", release1_ahb_hresp, working_ahb_hresp);
    if (data_busy && data_access.kind == OURS && !data_access.write && release1_ahb_hreadyout === 1'b1
        && release1_ahb_hresp === 1'b0) begin
      if (data_access.addr == A_ID) begin
        compare_fabric("ahb_hrdata", {release1_ahb_hrdata[31:8], 8'h00}, {working_ahb_hrdata[31:8], 8'h00});
        release1_revision = release1_ahb_hrdata[7:0];
        working_revision = working_ahb_hrdata[7:0];
        revision_read = 1;
      end else begin
        compare_fabric("ahb_hrdata", release1_ahb_hrdata, working_ahb_hrdata);
      end
    end
  end

  function automatic void report();
    string missing;
    int offsets_hit;
    offsets_hit = 0;
    foreach (aiding_offsets[k]) if (aiding_offsets[k] != 0) offsets_hit++;
    $display("lockstep: seed %0d, %0d core and %0d fabric cycles", seed, core_cycle, fabric_cycle);
    $display("event dumps_started %0d", dumps_started);
    $display("event dumps_complete %0d", dumps_complete);
    $display("event dumps_abandoned_by_reset %0d", dumps_abandoned);
    $display("event dumps_back_to_back %0d", back_to_back);
    $display("event gaps_short %0d", gaps_short);
    $display("event gaps_long %0d", gaps_long);
    $display("event corr_valid_dropped_in_dump %0d", valid_dropped);
    $display("event input_stall_cycles %0d", input_stall_cycles);
    $display("event carriers %0d", carriers);
    $display("event carrier_stall_cycles %0d", carrier_stall_cycles);
    $display("event carrier_long_stalls %0d", carrier_long_stalls);
    $display("event aiding_in_dump %0d", aiding_in_dump);
    $display("event aiding_between_dumps %0d", aiding_between_dumps);
    $display("event aiding_in_update_cycle %0d", aiding_update_cycle);
    $display("event aiding_offsets_1_to_25_after_last_beat %0d of 25", offsets_hit);
    $display("event ahb_write_ctrl %0d", ahb_writes.exists(A_CTRL) ? ahb_writes[A_CTRL] : 0);
    $display("event ahb_write_chan_enable %0d", ahb_writes.exists(A_CHAN_ENABLE) ? ahb_writes[A_CHAN_ENABLE] : 0);
    $display("event ahb_write_loop_gain %0d", ahb_writes.exists(A_LOOP_GAIN) ? ahb_writes[A_LOOP_GAIN] : 0);
    $display("event ahb_write_threshold %0d", ahb_writes.exists(A_THRESHOLD) ? ahb_writes[A_THRESHOLD] : 0);
    $display("event ahb_write_power_epochs %0d", ahb_writes.exists(A_POWER_EPOCHS) ? ahb_writes[A_POWER_EPOCHS] : 0);
    $display("event ahb_write_wave_request %0d", ahb_writes.exists(A_WAVE_REQUEST) ? ahb_writes[A_WAVE_REQUEST] : 0);
    $display("event ahb_captures %0d", captures);
    $display("event ahb_commits %0d", commits);
    $display("event ahb_commits_held_in_flight %0d", commits_held);
    $display("event ahb_reads %0d", ahb_reads);
    $display("event ahb_error_responses %0d", ahb_errors);
    $display("event ahb_size_errors %0d", ahb_size_errors);
    $display("event ahb_unlisted %0d", ahb_unlisted);
    $display("event ahb_other_slave %0d", ahb_other_slave);
    $display("event ahb_held_address_phases %0d", ahb_held_address_phases);
    $display("event ahb_between_dumps %0d", ahb_between_dumps);
    $display("event ahb_during_core_reset %0d", ahb_in_core_reset);
    $display("event frames_records %0d", frames[1]);
    $display("event frames_power %0d", frames[2]);
    $display("event frames_waveform %0d", frames[3]);
    $display("event frames_power_truncated %0d", frames_truncated[2]);
    $display("event frames_waveform_truncated %0d", frames_truncated[3]);
    $display("event frames_cut_by_core_reset %0d", frames_cut_by_reset);
    $display("event dl_stall_cycles_records %0d", dl_stall_cycles[1]);
    $display("event dl_stall_cycles_power %0d", dl_stall_cycles[2]);
    $display("event dl_stall_cycles_waveform %0d", dl_stall_cycles[3]);
    $display("event dl_held_across_dump %0d", dl_held_across_dump);
    $display("event core_resets %0d", core_resets);
    $display("event fabric_resets %0d", fabric_resets);
    $display("event access_after_core_reset %0d", access_after_core_reset);
    $display("event access_after_fabric_reset %0d", access_after_fabric_reset);
    if (revision_read) $display("lockstep: ID[7:0] release 1.0 %02h, working %02h (not compared)", release1_revision,
                                working_revision);

    missing = "";
    if (dumps_complete == 0) missing = {missing, " dumps_complete"};
    if (back_to_back == 0) missing = {missing, " dumps_back_to_back"};
    if (gaps_long == 0) missing = {missing, " gaps_long"};
    if (valid_dropped == 0) missing = {missing, " corr_valid_dropped_in_dump"};
    if (input_stall_cycles == 0) missing = {missing, " input_stall_cycles"};
    if (carriers == 0) missing = {missing, " carriers"};
    if (carrier_stall_cycles == 0) missing = {missing, " carrier_stall_cycles"};
    if (aiding_in_dump == 0) missing = {missing, " aiding_in_dump"};
    if (aiding_between_dumps == 0) missing = {missing, " aiding_between_dumps"};
    if (aiding_update_cycle == 0) missing = {missing, " aiding_in_update_cycle"};
    if (!ahb_writes.exists(A_CHAN_ENABLE)) missing = {missing, " ahb_write_chan_enable"};
    if (!ahb_writes.exists(A_LOOP_GAIN)) missing = {missing, " ahb_write_loop_gain"};
    if (!ahb_writes.exists(A_THRESHOLD)) missing = {missing, " ahb_write_threshold"};
    if (!ahb_writes.exists(A_POWER_EPOCHS)) missing = {missing, " ahb_write_power_epochs"};
    if (!ahb_writes.exists(A_WAVE_REQUEST)) missing = {missing, " ahb_write_wave_request"};
    if (captures == 0) missing = {missing, " ahb_captures"};
    if (commits == 0) missing = {missing, " ahb_commits"};
    if (commits_held == 0) missing = {missing, " ahb_commits_held_in_flight"};
    if (ahb_errors == 0) missing = {missing, " ahb_error_responses"};
    if (ahb_other_slave == 0) missing = {missing, " ahb_other_slave"};
    if (ahb_between_dumps == 0) missing = {missing, " ahb_between_dumps"};
    if (ahb_in_core_reset == 0) missing = {missing, " ahb_during_core_reset"};
    if (frames[1] == 0) missing = {missing, " frames_records"};
    if (frames[2] == 0) missing = {missing, " frames_power"};
    if (frames[3] == 0) missing = {missing, " frames_waveform"};
    if (frames_truncated[2] == 0) missing = {missing, " frames_power_truncated"};
    if (frames_truncated[3] == 0) missing = {missing, " frames_waveform_truncated"};
    if (dl_stall_cycles[1] + dl_stall_cycles[2] + dl_stall_cycles[3] == 0) missing = {missing, " dl_stall_cycles"};
    if (dl_held_across_dump == 0) missing = {missing, " dl_held_across_dump"};
    if (core_resets == 0) missing = {missing, " core_resets"};
    if (fabric_resets == 0) missing = {missing, " fabric_resets"};
    if (access_after_core_reset == 0) missing = {missing, " access_after_core_reset"};
    if (access_after_fabric_reset == 0 || transfers_after_fabric_reset == 0) missing = {missing, " access_after_fabric_reset"};

    foreach (mismatches_by_port[port]) $display("mismatches %s %0d", port, mismatches_by_port[port]);
    if (failure != "") begin
      $display("LOCKSTEP FAIL: %s", failure);
    end else if (mismatches != 0) begin
      $display("LOCKSTEP FAIL: %0d mismatches, the first %0d shown above", mismatches, mismatches < SHOWN ? mismatches : SHOWN);
    end else if (missing != "") begin
      $display("LOCKSTEP FAIL: the stimulus never reached:%s", missing);
    end else begin
      $display("LOCKSTEP PASS: seed %0d, %0d dumps, no mismatch at any compared port", seed, dumps_started);
    end
  endfunction

endmodule
