`timescale 1ns / 1ps

module cpt_tb;
  import cpt_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // clocks and resets
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  real core_period;
  real fabric_period;

  // ports
  logic corr_valid;
  logic corr_ready;
  logic [127:0] corr_data;
  logic corr_first;
  logic car_valid;
  logic car_ready;
  logic [63:0] car_data;
  logic [4:0] car_channel;
  logic dir_valid;
  logic dir_ready;
  logic [63:0] dir_data;
  logic [4:0] dir_channel;
  logic dl_valid;
  logic dl_ready;
  logic [63:0] dl_data;
  logic dl_first;
  logic dl_last;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cpt dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_data(corr_data),
    .corr_first(corr_first),
    .car_valid(car_valid),
    .car_ready(car_ready),
    .car_data(car_data),
    .car_channel(car_channel),
    .dir_valid(dir_valid),
    .dir_ready(dir_ready),
    .dir_data(dir_data),
    .dir_channel(dir_channel),
    .dl_valid(dl_valid),
    .dl_ready(dl_ready),
    .dl_data(dl_data),
    .dl_first(dl_first),
    .dl_last(dl_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the bus ready is the tracker's own except in the data phase of a transfer to another slave
  logic other_data;
  logic other_ready;
  assign ahb_hready = other_data ? other_ready : ahb_hreadyout;

  cpt_model model;
  longint cyc;
  string test;
  int seed;
  int errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cyc, text);
    if (errors + model.errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("bench %0t cycle %0d: %s", $realtime, cyc, text);
  endfunction

  // clocks

  initial begin
    core_period = 7.6368;
    void'($value$plusargs("period_ns=%f", core_period));
    fabric_period = 20.0;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #3.1;
        forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
      end
    join
  end

  // scene: the reflected and direct carriers that the correlator bank and the direct tracker see

  bit [31:0] sc_direct_freq [CHANNELS];
  bit [31:0] sc_direct_phase [CHANNELS];
  bit [31:0] sc_offset_phase [CHANNELS];
  bit [31:0] sc_offset_freq [CHANNELS];
  bit [31:0] sc_returned [CHANNELS];
  int sc_peak [CHANNELS];
  int sc_amp [CHANNELS];
  int sc_gradient [CHANNELS];
  int sc_pattern [CHANNELS];
  int sc_jump [CHANNELS];
  int sc_drift;
  int scene_epoch;
  int driving_scene;

  function automatic int hash(int a, int b, int c);
    bit [31:0] h;
    h = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77 ^ 32'(c) * 32'hC2B2AE3D ^ 32'(seed);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  function automatic void scene_init();
    for (int c = 0; c < CHANNELS; c++) begin
      sc_direct_freq[c] = 32'(hash(c, 1, 0) % 400000) - 32'd200000;
      sc_direct_phase[c] = 32'(hash(c, 2, 0));
      sc_offset_phase[c] = 32'(hash(c, 3, 0)) << 1;
      sc_offset_freq[c] = 0;
      sc_returned[c] = 0;
      sc_peak[c] = (c * 7 + 3) % LAGS;
      sc_amp[c] = 9000 + hash(c, 4, 0) % 12000;
      sc_gradient[c] = hash(c, 5, 0) % 12288 - 6144;
      sc_pattern[c] = 0;
      sc_jump[c] = 0;
    end
    sc_drift = 1;
  endfunction

  function automatic int round_real(real x);
    int v;
    v = (x < 0.0) ? $rtoi(x - 0.5) : $rtoi(x + 0.5);
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return v;
  endfunction

  function automatic void scene_lags(int c, int n, output int li [LAGS], output int lq [LAGS]);
    bit [31:0] frequency;
    bit [31:0] start;
    bit [31:0] lag_phase;
    int p;
    frequency = sc_direct_freq[c] + sc_offset_freq[c];
    start = sc_direct_phase[c] + sc_offset_phase[c] + frequency * 32'(EPOCH_SAMPLES) * 32'(n);
    // the bank's carrier restarts at zero each epoch, so the mean phase keeps half the epoch's difference
    lag_phase = start + (frequency - sc_returned[c]) * 32'(EPOCH_SAMPLES / 2);
    p = sc_peak[c];
    if (sc_drift != 0 && sc_pattern[c] == 0) p = p + ((n / 2) % 3) - 1;
    if (p < 0) p = 0;
    if (p > LAGS - 1) p = LAGS - 1;
    for (int l = 0; l < LAGS; l++) begin
      int distance;
      real amplitude;
      bit [15:0] phase;
      real angle;
      distance = (l > p) ? l - p : p - l;
      amplitude = (distance < 6) ? real'(sc_amp[c]) * real'(6 - distance) / 6.0 : real'(sc_amp[c]) / 24.0;
      phase = lag_phase[31:16] + 16'(sc_gradient[c] * (l - p)) + 16'(hash(c, n, l) % 129 - 64);
      if (sc_jump[c] != 0 && l > p) phase = phase + 16'(sc_jump[c]);
      if (sc_pattern[c] == 1) begin
        amplitude = 32767.0;
        phase = lag_phase[31:16] + 16'(l * 16'h2000) + 16'(hash(c, n, l) % 64);
      end
      angle = 2.0 * PI * real'(phase) / 65536.0;
      li[l] = round_real(amplitude * $cos(angle));
      lq[l] = round_real(amplitude * $sin(angle));
    end
    if (sc_pattern[c] == 1) begin
      li[p] = 30000;
      lq[p] = 30000;
      li[(p + 5) % LAGS] = -32768;
      lq[(p + 5) % LAGS] = -32768;
      li[(p + 9) % LAGS] = 32767;
      lq[(p + 9) % LAGS] = -32768;
      li[(p + 13) % LAGS] = -32768;
      lq[(p + 13) % LAGS] = 32767;
    end
    if (sc_pattern[c] == 2 && p >= 2) begin
      // equal power at two lags: the lower one must win
      li[p - 2] = li[p];
      lq[p - 2] = lq[p];
    end
  endfunction

  function automatic bit [63:0] aiding_value(int c, int n);
    bit [31:0] phase;
    phase = sc_direct_phase[c] + sc_direct_freq[c] * 32'(EPOCH_SAMPLES) * 32'(n + 1) + 32'(hash(c, n, 99) % 4096);
    return {sc_direct_freq[c], phase};
  endfunction

  // core-side monitor

  int rel_edges;
  bit core_bypass;
  bit core_seen_reset;
  bit core_abort;
  channel_obs_t chan_q [$];
  channel_obs_t cur_obs;
  int start_count;
  int last_start_channel;
  int beat_in_dump;
  int dump_open;
  int cur_dump;
  int cur_scene;
  longint dump_first_t;
  int epoch_cycles_max;
  int epoch_cycles_min;
  int latency_max;
  int latency_checked;
  longint car_ready_low_last;
  longint car_appear;
  bit car_seen;
  bit [63:0] car_hold_data;
  bit [4:0] car_hold_channel;
  bit car_hold;
  bit [63:0] dl_hold_data;
  bit dl_hold_first;
  bit dl_hold_last;
  bit dl_hold;
  longint last_car_transfer;
  int carriers;
  int beats_accepted;
  int dumps_done;

  // aiding schedule: default is one transfer right after each carrier, for the next dump
  typedef struct {
    longint due;
    int channel;
    bit [63:0] data;
  } aid_req_t;
  aid_req_t aid_sched [$];
  int aid_mode [CHANNELS];
  int aid_offset [CHANNELS];
  int aid_skip [CHANNELS];

  function automatic void schedule_aiding(longint due, int c, bit [63:0] data);
    aid_req_t r;
    r.due = due;
    r.channel = c;
    r.data = data;
    aid_sched.push_back(r);
  endfunction

  // downlink parser
  bit dl_in_frame;
  int dl_kind;
  int dl_length;
  int dl_count;
  bit [63:0] dl_header;
  bit [63:0] dl_beats [$];
  longint dl_times [$];
  longint dl_prev_end;
  longint dl_appear;
  bit dl_seen;
  frame_expect dl_frame;
  int frames_checked [4];
  int header_epochs [4][$];
  int frames_truncated;

  typedef struct {
    frame_expect f;
    int kind;
    bit [63:0] header;
    bit [63:0] trailer;
    bit [63:0] beats [$];
    longint times [$];
  } frame_job_t;
  frame_job_t jobs [$];

  // sinks
  int car_mode;
  int car_pct;
  int dl_mode;
  int dl_pct;

  function automatic string record_text(bit [63:0] r);
    return $sformatf("phase=%04h cycles=%04h peak=%0d slips=%02h lock=%0d aided=%0d enable=%0d residual=%04h",
                     r[15:0], r[29:16], r[35:30], r[43:36], r[44], r[45], r[46], r[63:48]);
  endfunction

  function automatic void check_frame(frame_job_t j);
    int valid;
    bit trunc;
    int sent_before;
    int bad;
    bit [63:0] expected_header;
    bit [63:0] expected;
    frame_expect f;
    f = j.f;
    frames_checked[j.kind]++;
    expected_header = {4'(j.kind), 28'h0, 16'(f.epoch), 16'(f.payload.size() + 1)};
    if (j.header != expected_header)
      fail($sformatf("frame header %016h, expected %016h", j.header, expected_header));
    if (j.trailer[63:60] != 4'hF || j.trailer[59:56] != 4'(j.kind) || j.trailer[55:49] != 0 || j.trailer[47:16] != 0)
      fail($sformatf("frame trailer %016h of type %0d has wrong fixed fields", j.trailer, j.kind));
    valid = int'(j.trailer[15:0]);
    trunc = j.trailer[48];
    bad = 0;
    if (j.kind == FRAME_RECORDS) begin
      if (valid != 32 || trunc) fail($sformatf("record frame of epoch %0d: trailer %016h, expected 32 valid beats and no truncation", f.epoch, j.trailer));
      for (int b = 0; b < 32 && b < j.beats.size(); b++) begin
        if (!f.accepts(b, j.beats[b])) begin
          if (bad < 4)
            fail($sformatf("record of channel %0d epoch %0d: got %s, expected %s", b, f.epoch, record_text(j.beats[b]), record_text(f.payload[b])));
          bad++;
        end
      end
    end else begin
      sent_before = 0;
      foreach (j.times[b]) if (f.t_trunc < 0 || j.times[b] < f.t_trunc) sent_before++;
      if (f.t_trunc < 0) sent_before = FRAME_WORDS;
      if (valid > FRAME_WORDS) fail($sformatf("frame of type %0d: valid count %0d beyond the payload", j.kind, valid));
      if (trunc != (valid < FRAME_WORDS)) fail($sformatf("frame of type %0d epoch %0d: truncated bit %0d with %0d valid beats", j.kind, f.epoch, trunc, valid));
      if (valid < sent_before) fail($sformatf("frame of type %0d epoch %0d: %0d valid beats, but %0d were sent before the next dump started (cycle %0d)", j.kind, f.epoch, valid, sent_before, f.t_trunc));
      if (trunc) frames_truncated++;
      for (int b = 0; b < FRAME_WORDS && b < j.beats.size(); b++) begin
        expected = (b < valid) ? f.payload[b] : 64'h0;
        if (j.beats[b] != expected) begin
          if (bad < 4)
            fail($sformatf("frame of type %0d epoch %0d beat %0d (words %0d, %0d): got %016h, expected %016h (valid %0d)",
                           j.kind, f.epoch, b, 2 * b, 2 * b + 1, j.beats[b], expected, valid));
          bad++;
        end
      end
    end
    if (bad > 0 && model.verbose > 0)
      for (int b = 0; b < 30 && b < j.beats.size(); b++) note($sformatf("beat %0d got %016h expected %016h", b, j.beats[b], f.payload[b]));
    if (bad > 0) fail($sformatf("frame of type %0d epoch %0d: %0d beats differ", j.kind, f.epoch, bad));
  endfunction

  function automatic void core_reset_event();
    core_abort = 1;
    model.core_reset();
    chan_q.delete();
    dump_open = 0;
    dl_in_frame = 0;
    dl_seen = 0;
    car_seen = 0;
    car_hold = 0;
    dl_hold = 0;
    aid_sched.delete();
    for (int k = jobs.size() - 1; k >= 0; k--) begin
      if (jobs[k].f == null || !jobs[k].f.complete) begin
        note("frame left unchecked by the core reset");
        jobs.delete(k);
      end
    end
    for (int c = 0; c < CHANNELS; c++) sc_returned[c] = 0;
  endfunction

  always @(negedge rst_core_n) core_reset_event();

  // outputs must be quiet while the core is in reset, including between edges
  always @(negedge clk_core) begin
    if (core_seen_reset && !rst_core_n) begin
      if (corr_ready !== 1'b0 || dir_ready !== 1'b0 || car_valid !== 1'b0 || dl_valid !== 1'b0)
        fail($sformatf("port active during core reset: corr_ready=%b dir_ready=%b car_valid=%b dl_valid=%b", corr_ready, dir_ready, car_valid, dl_valid));
    end
  end

  always @(posedge clk_core) begin
    bit corr_take;
    bit car_take;
    bit dir_take;
    bit dl_take;
    cyc++;
    if (!rst_core_n) begin
      rel_edges = 0;
      core_bypass = (scan_mode === 1'b1);
    end else if (core_seen_reset) begin
      rel_edges++;
    end

    // with scan_mode at 1 the reset pin reaches the domain directly, so the registered ports follow one edge later
    if (core_seen_reset) begin
      if (!rst_core_n || rel_edges <= (core_bypass ? 1 : 2)) begin
        if (corr_ready !== 1'b0 || dir_ready !== 1'b0 || car_valid !== 1'b0 || dl_valid !== 1'b0)
          fail($sformatf("port active at edge %0d after the core reset: corr_ready=%b dir_ready=%b car_valid=%b dl_valid=%b", rel_edges, corr_ready, dir_ready, car_valid, dl_valid));
      end else begin
        if (rel_edges >= 4 && dir_ready !== 1'b1) fail("dir_ready low while the core is out of reset");
        if (core_bypass && dir_ready !== 1'b1) fail($sformatf("dir_ready low at edge %0d after a core reset in test mode", rel_edges));
        if ($isunknown({corr_ready, car_valid, dl_valid})) fail("control output unknown after reset");
        if (corr_ready === 1'b1 && model.enable_surely_off()) fail("corr_ready high while CTRL.ENABLE is 0");
      end
    end

    if (core_seen_reset && rst_core_n && rel_edges > 0) begin
      corr_take = corr_valid && corr_ready;
      car_take = car_valid && car_ready;
      dir_take = dir_valid && dir_ready;
      dl_take = dl_valid && dl_ready;

      // valid held until taken, with its data
      if (car_hold && (car_valid !== 1'b1 || car_data !== car_hold_data || car_channel !== car_hold_channel))
        fail("carrier withdrawn or changed before car_ready");
      car_hold = car_valid && !car_ready;
      car_hold_data = car_data;
      car_hold_channel = car_channel;
      if (dl_hold && (dl_valid !== 1'b1 || dl_data !== dl_hold_data || dl_first !== dl_hold_first || dl_last !== dl_hold_last))
        fail("downlink beat withdrawn or changed before dl_ready");
      dl_hold = dl_valid && !dl_ready;
      dl_hold_data = dl_data;
      dl_hold_first = dl_first;
      dl_hold_last = dl_last;

      if (!car_ready) car_ready_low_last = cyc;

      if (dir_take) begin
        model.aiding(int'(dir_channel), dir_data, cyc);
      end

      if (dl_valid && !dl_seen) begin
        dl_seen = 1;
        dl_appear = cyc;
      end
      if (dl_take) begin
        dl_seen = 0;
        downlink_beat();
      end

      if (corr_take) correlator_beat();

      if (car_valid && !car_seen) begin
        car_seen = 1;
        car_appear = cyc;
      end
      if (car_take) begin
        car_seen = 0;
        carrier_transfer();
      end

      if (chan_q.size() > 4) fail($sformatf("%0d channels held between first beat and carrier", chan_q.size()));
    end

    // a reset synchronized inside acts at the first edge, so checking starts after it
    if (!rst_core_n) core_seen_reset = 1;

    while (jobs.size() > 0 && (jobs[0].f == null || jobs[0].f.complete)) begin
      if (jobs[0].f != null) check_frame(jobs[0]);
      void'(jobs.pop_front());
    end
  end

  function automatic void correlator_beat();
    int ch;
    int k;
    beats_accepted++;
    if (corr_first) begin
      model.first_beat_of_dump(cyc);
      cur_dump = model.last_dump.id;
      cur_scene = driving_scene;
      beat_in_dump = 0;
      dump_open = 1;
      dump_first_t = cyc;
    end else begin
      beat_in_dump++;
    end
    if (!dump_open || beat_in_dump >= 384) begin
      fail("beat accepted outside a dump");
      return;
    end
    ch = beat_in_dump / 12;
    k = beat_in_dump % 12;
    if (k == 0) begin
      channel_obs_t o;
      o.channel = ch;
      o.dump = cur_dump;
      o.scene = cur_scene;
      o.t_first = cyc;
      o.t_last = -1;
      chan_q.push_back(o);
      cur_obs = o;
      start_count++;
      last_start_channel = ch;
      model.channel_started(ch);
      if (aid_mode[ch] == 1) begin
        if (aid_skip[ch] > 0) aid_skip[ch]--;
        else schedule_aiding(cyc + 11 + aid_offset[ch] - 1, ch, aiding_value(ch, cur_scene));
      end
      if (aid_mode[ch] == 3) begin
        schedule_aiding(cyc + 2, ch, aiding_value(ch, cur_scene + 50));
        schedule_aiding(cyc + 6, ch, aiding_value(ch, cur_scene));
      end
    end
    for (int s = 0; s < 4; s++) begin
      bit [31:0] slot;
      slot = corr_data[32 * s +: 32];
      cur_obs.lag_i[4 * k + s] = int'($signed(slot[31:16]));
      cur_obs.lag_q[4 * k + s] = int'($signed(slot[15:0]));
    end
    if (k == 11) begin
      cur_obs.t_last = cyc;
      chan_q[chan_q.size() - 1] = cur_obs;
      if (ch == CHANNELS - 1) begin
        int span;
        model.last_beat_of_dump(cur_dump, cyc);
        span = int'(cyc - dump_first_t + 1);
        if (span > epoch_cycles_max) epoch_cycles_max = span;
        if (epoch_cycles_min == 0 || span < epoch_cycles_min) epoch_cycles_min = span;
        dump_open = 0;
        dumps_done++;
      end
    end
  endfunction

  function automatic void carrier_transfer();
    channel_obs_t o;
    int latency;
    if (chan_q.size() == 0 || chan_q[0].t_last < 0) begin
      fail($sformatf("carrier for channel %0d before its channel's last beat", car_channel));
      return;
    end
    o = chan_q.pop_front();
    if (int'(car_channel) != o.channel)
      fail($sformatf("carrier for channel %0d, expected channel %0d", car_channel, o.channel));
    latency = int'(cyc - o.t_last);
    if (car_ready_low_last < o.t_last - 48) begin
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 25) fail($sformatf("carrier latency %0d edges for channel %0d", latency, o.channel));
    end
    model.resolve(o, car_data, car_appear);
    sc_returned[o.channel] = car_data[63:32];
    carriers++;
    last_car_transfer = cyc;
    if (aid_mode[o.channel] == 0 || aid_mode[o.channel] == 3) begin
      if (aid_skip[o.channel] > 0) aid_skip[o.channel]--;
      else schedule_aiding(cyc, o.channel, aiding_value(o.channel, o.scene + 1));
    end
  endfunction

  function automatic void downlink_beat();
    if (dl_first && dl_last) fail("dl_first and dl_last on one beat");
    if (dl_first) begin
      if (dl_in_frame) fail($sformatf("header during a frame of type %0d after %0d beats", dl_kind, dl_count));
      dl_in_frame = 1;
      dl_header = dl_data;
      dl_kind = int'(dl_data[63:60]);
      dl_length = int'(dl_data[15:0]);
      dl_count = 0;
      dl_beats.delete();
      dl_times.delete();
      if (!((dl_kind == 1 && dl_length == 33) || ((dl_kind == 2 || dl_kind == 3) && dl_length == 769)))
        fail($sformatf("frame header %016h: type %0d with length %0d", dl_data, dl_kind, dl_length));
      dl_frame = model.frame_start(dl_kind, int'(dl_data[31:16]), dl_prev_end, dl_appear);
      if (dl_kind >= 1 && dl_kind <= 3) header_epochs[dl_kind].push_back(int'(dl_data[31:16]));
      if (model.verbose > 0) note($sformatf("frame header %016h", dl_data));
      return;
    end
    if (!dl_in_frame) begin
      fail($sformatf("downlink beat %016h outside a frame", dl_data));
      return;
    end
    if (dl_last) begin
      frame_job_t j;
      if (dl_count != dl_length - 1)
        fail($sformatf("trailer of type %0d after %0d payload beats, header said %0d", dl_kind, dl_count, dl_length - 1));
      j.f = dl_frame;
      j.kind = dl_kind;
      j.header = dl_header;
      j.trailer = dl_data;
      j.beats = dl_beats;
      j.times = dl_times;
      jobs.push_back(j);
      if (dl_frame != null) model.frame_end(dl_frame);
      if (model.verbose > 0) note($sformatf("frame trailer %016h", dl_data));
      dl_in_frame = 0;
      dl_prev_end = cyc;
      if (dl_mode == 3) begin
        dl_mode = 1;
        dl_ready <= 1'b0;
      end
      return;
    end
    dl_beats.push_back(dl_data);
    dl_times.push_back(cyc);
    dl_count++;
    if (dl_count > dl_length - 1) fail("frame longer than its header");
  endfunction

  // fabric-side checks
  bit fabric_seen_reset;
  logic fabric_ready;
  logic fabric_slave_ready;
  logic fabric_resp;
  logic [31:0] fabric_rdata;
  always @(posedge clk_fabric) begin
    fabric_ready = ahb_hready;
    fabric_slave_ready = ahb_hreadyout;
    fabric_resp = ahb_hresp;
    fabric_rdata = ahb_hrdata;
    if (fabric_seen_reset && !rst_fabric_n && ahb_hreadyout !== 1'b1) fail("hreadyout low during the fabric reset");
    if (!rst_fabric_n) fabric_seen_reset = 1;
  end

  // drivers

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      dir_valid <= 1'b0;
    end else begin
      if (dir_valid && dir_ready) begin
        dir_valid <= 1'b0;
      end
      if (!(dir_valid && !dir_ready)) begin
        int pick;
        pick = -1;
        foreach (aid_sched[k]) if (aid_sched[k].due <= cyc && (pick < 0 || aid_sched[k].due < aid_sched[pick].due)) pick = k;
        if (pick >= 0) begin
          dir_valid <= 1'b1;
          dir_data <= aid_sched[pick].data;
          dir_channel <= 5'(aid_sched[pick].channel);
          aid_sched.delete(pick);
        end
      end
    end
  end

  always @(posedge clk_core) begin
    case (car_mode)
      0: car_ready <= 1'b1;
      1: car_ready <= 1'b0;
      default: car_ready <= ($urandom % 100) < car_pct;
    endcase
    case (dl_mode)
      0: dl_ready <= 1'b1;
      1: dl_ready <= 1'b0;
      2: dl_ready <= ($urandom % 100) < dl_pct;
      default: dl_ready <= 1'b1;
    endcase
  end

  int corr_gap_pct;
  bit corr_hold;
  bit corr_held;
  int corr_hold_channel;
  int corr_hold_beat;

  // drivers change inputs on falling edges and learn of transfers from the rising-edge monitor
  task automatic drive_beat(bit [127:0] data, bit first);
    int taken;
    taken = beats_accepted;
    corr_valid = 1'b1;
    corr_data = data;
    corr_first = first;
    while (beats_accepted == taken && !core_abort) @(negedge clk_core);
    corr_valid = 1'b0;
    corr_first = 1'b0;
  endtask

  // one process drives every dump and one every bus transfer, so that their bodies are built once
  bit dump_start;
  int dump_gap;

  task automatic send_dump(int gap_after = 0);
    dump_gap = gap_after;
    dump_start = 1;
    wait (dump_start == 0);
  endtask

  initial begin
    dump_start = 0;
    forever begin
      wait (dump_start == 1);
      dump_body(dump_gap);
      dump_start = 0;
    end
  end

  task automatic dump_body(int gap_after);
    int n;
    int li [LAGS];
    int lq [LAGS];
    @(negedge clk_core);
    n = scene_epoch;
    scene_epoch++;
    driving_scene = n;
    for (int c = 0; c < CHANNELS; c++) begin
      scene_lags(c, n, li, lq);
      for (int k = 0; k < 12; k++) begin
        bit [127:0] data;
        for (int s = 0; s < 4; s++) data[32 * s +: 32] = {16'(li[4 * k + s]), 16'(lq[4 * k + s])};
        if (corr_hold && c == corr_hold_channel && k == corr_hold_beat) begin
          corr_held = 1;
          while (corr_hold) @(negedge clk_core);
          corr_held = 0;
        end
        if (corr_gap_pct > 0) begin
          while (($urandom % 100) < corr_gap_pct) @(negedge clk_core);
        end
        drive_beat(data, c == 0 && k == 0);
        if (core_abort) return;
      end
    end
    repeat (gap_after) @(negedge clk_core);
  endtask

  task automatic wait_channel_start(int c);
    int seen;
    seen = start_count;
    while (!(start_count != seen && last_start_channel == c)) @(posedge clk_core);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // AHB-Lite master, one transfer at a time
  localparam int TRANSFER_WAITS = 500;
  bit fabric_abort;

  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, bit immediate,
                              output bit [31:0] rdata, output bit err, output bit lost,
                              output longint t_lo, output longint t_hi);
    int waits;
    lost = 0;
    err = 0;
    rdata = 0;
    if (!immediate) @(negedge clk_fabric);
    t_lo = cyc;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    waits = 0;
    forever begin
      @(negedge clk_fabric);
      if (fabric_abort) begin
        lost = 1;
        break;
      end
      if (fabric_ready === 1'b1) break;
      waits++;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    if (!lost) begin
      forever begin
        @(negedge clk_fabric);
        if (fabric_abort) begin
          lost = 1;
          break;
        end
        if (fabric_ready === 1'b1) break;
        // every transfer is short, so a long stall is a hang
        if (++waits > TRANSFER_WAITS) begin
          fail($sformatf("%s of %03h not answered after %0d wait states", write ? "write" : "read", addr, TRANSFER_WAITS));
          lost = 1;
          break;
        end
      end
    end
    rdata = fabric_rdata;
    err = fabric_resp;
    t_hi = cyc;
    if (!lost && $isunknown({fabric_resp, fabric_rdata}) && !write) fail($sformatf("unknown read data from %03h", addr));
  endtask

  bit bus_start;
  int bus_kind;
  bit [11:0] bus_addr;
  bit [31:0] bus_data;
  bit [2:0] bus_size;
  bit bus_immediate;
  bit bus_expect_error;
  bit [31:0] bus_rdata;
  bit bus_err;
  bit bus_lost;
  longint bus_t_lo;
  longint bus_t_hi;

  task automatic bus(int kind, bit [11:0] addr, bit [31:0] data, bit [2:0] size, bit immediate, bit expect_error);
    bus_kind = kind;
    bus_addr = addr;
    bus_data = data;
    bus_size = size;
    bus_immediate = immediate;
    bus_expect_error = expect_error;
    bus_start = 1;
    wait (bus_start == 0);
  endtask

  initial begin
    bus_start = 0;
    forever begin
      wait (bus_start == 1);
      case (bus_kind)
        0: bus_write(bus_addr, bus_data, bus_expect_error, bus_immediate);
        1: bus_read(bus_addr, bus_rdata, bus_expect_error, bus_immediate);
        default: ahb_transfer(bus_kind == 2, bus_addr, bus_data, bus_size, bus_immediate, bus_rdata, bus_err, bus_lost, bus_t_lo, bus_t_hi);
      endcase
      bus_start = 0;
    end
  end

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0, bit immediate = 0);
    bus(0, addr, data, 3'd2, immediate, expect_error);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0, input bit immediate = 0);
    bus(1, addr, 32'h0, 3'd2, immediate, expect_error);
    data = bus_rdata;
  endtask

  // a bare transfer, with the response left to the caller
  task automatic ahb_raw(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, bit immediate,
                         output bit [31:0] rdata, output bit err);
    bus(write ? 2 : 3, addr, wdata, size, immediate, 0);
    rdata = bus_rdata;
    err = bus_err;
  endtask

  task automatic bus_write(bit [11:0] addr, bit [31:0] data, bit expect_error, bit immediate);
    bit [31:0] rdata;
    bit err;
    bit lost;
    longint t_lo;
    longint t_hi;
    if (!immediate) @(negedge clk_fabric);
    if (!expect_error) begin
      void'(model.write_start(addr, data, cyc));
      if (addr == A_LS_COMMIT) model.commit_start(int'(data[4:0]), cyc);
      if (addr == A_WAVE_REQUEST) model.wave_write_open = 1;
    end
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b1, rdata, err, lost, t_lo, t_hi);
    model.wave_write_open = 0;
    if (lost) return;
    if (err != expect_error) fail($sformatf("write of %08h to %03h: response %s, expected %s", data, addr, err ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (expect_error) return;
    if (err) begin
      model.write_cancel(addr);
      if (addr == A_LS_COMMIT) model.commit_valid[data[4:0]] = 0;
      return;
    end
    model.write_done(addr, data, t_hi);
    case (addr)
      A_LS_WORD0: model.staging_write(0, data);
      A_LS_WORD1: model.staging_write(1, data);
      A_LS_WORD2: model.staging_write(2, data);
      A_LS_COMMIT: model.commit_done(int'(data[4:0]), t_hi);
      A_LS_CAPTURE: model.capture_now(int'(data[4:0]), t_hi);
      default: ;
    endcase
  endtask

  task automatic bus_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error, input bit immediate);
    bit err;
    bit lost;
    longint t_lo;
    longint t_hi;
    bit [31:0] expected;
    bit [31:0] known;
    if (!immediate) @(negedge clk_fabric);
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, 1'b1, data, err, lost, t_lo, t_hi);
    if (lost) return;
    if (err != expect_error) begin
      fail($sformatf("read of %03h: response %s, expected %s", addr, err ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (err) return;
    model.expect_read(addr, t_lo, expected, known);
    if (((data ^ expected) & known) != 0)
      fail($sformatf("read of %03h gave %08h, expected %08h (checked bits %08h)", addr, data, expected, known));
  endtask

  // AHB-Lite master that puts the next address phase on the bus during the current data phase
  typedef struct {
    int idle;
    bit other;
    int other_waits;
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [2:0] size;
    bit [1:0] trans;
    bit [2:0] burst;
    bit expect_error;
    longint t_lo;
  } pipe_op_t;
  pipe_op_t pipe_ops [$];
  bit pipe_start;
  int pipe_transfers;
  int pipe_held;
  int pipe_switched;
  int pipe_idle_changed;
  int pipe_other;
  int pipe_other_held;
  int pipe_errors;

  function automatic void pipe_add(bit write, bit [11:0] addr, bit [31:0] data = 0, int idle = 0, bit expect_error = 0,
                                   bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10, bit [2:0] burst = 3'b000);
    pipe_op_t op;
    op.idle = idle;
    op.other = 0;
    op.other_waits = 0;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.size = size;
    op.trans = trans;
    op.burst = burst;
    op.expect_error = expect_error;
    op.t_lo = -1;
    pipe_ops.push_back(op);
  endfunction

  // a transfer to another slave on the same bus, with its own wait states
  function automatic void pipe_add_other(int waits, int idle = 0);
    pipe_add(0, 12'h0, 0, idle);
    pipe_ops[$].other = 1;
    pipe_ops[$].other_waits = waits;
  endfunction

  task automatic pipe_run();
    pipe_start = 1;
    wait (pipe_start == 0);
    pipe_ops.delete();
  endtask

  initial begin
    pipe_start = 0;
    forever begin
      wait (pipe_start == 1);
      pipe_body();
      pipe_start = 0;
    end
  end

  // no transfer: address, direction and size carry unrelated values, with or without the select
  function automatic void pipe_junk();
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
  endfunction

  function automatic void pipe_address(int k);
    pipe_op_t op;
    op = pipe_ops[k];
    pipe_ops[k].t_lo = cyc;
    if (op.other) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hburst = 3'b000;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = op.trans;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
    ahb_hburst = op.burst;
    ahb_hprot = 4'b0011;
    if (op.write && !op.expect_error) begin
      void'(model.write_start(op.addr, op.data, cyc));
      if (op.addr == A_LS_COMMIT) model.commit_start(int'(op.data[4:0]), cyc);
      if (op.addr == A_WAVE_REQUEST) model.wave_write_open = 1;
    end
  endfunction

  function automatic void pipe_complete(int k, bit two_cycle_error);
    pipe_op_t op;
    bit err;
    bit [31:0] expected;
    bit [31:0] known;
    op = pipe_ops[k];
    if (op.other) begin
      pipe_other++;
      return;
    end
    err = fabric_resp;
    pipe_transfers++;
    if (err) pipe_errors++;
    if (err && !two_cycle_error) fail($sformatf("ERROR response to %03h without its first cycle (hreadyout low, hresp high)", op.addr));
    if (!err && two_cycle_error) fail($sformatf("OKAY response to %03h after hresp high in a wait state", op.addr));
    if (err != op.expect_error)
      fail($sformatf("pipelined %s of %03h: response %s, expected %s", op.write ? "write" : "read", op.addr,
                     err ? "ERROR" : "OKAY", op.expect_error ? "ERROR" : "OKAY"));
    if (op.write) begin
      if (op.addr == A_WAVE_REQUEST) model.wave_write_open = 0;
      if (op.expect_error) return;
      if (err) begin
        model.write_cancel(op.addr);
        if (op.addr == A_LS_COMMIT) model.commit_valid[op.data[4:0]] = 0;
        return;
      end
      model.write_done(op.addr, op.data, cyc);
      case (op.addr)
        A_LS_WORD0: model.staging_write(0, op.data);
        A_LS_WORD1: model.staging_write(1, op.data);
        A_LS_WORD2: model.staging_write(2, op.data);
        A_LS_COMMIT: model.commit_done(int'(op.data[4:0]), cyc);
        A_LS_CAPTURE: model.capture_now(int'(op.data[4:0]), cyc);
        default: ;
      endcase
    end else if (!err) begin
      if ($isunknown(fabric_rdata)) fail($sformatf("unknown read data from %03h", op.addr));
      model.expect_read(op.addr, op.t_lo, expected, known);
      if (((fabric_rdata ^ expected) & known) != 0)
        fail($sformatf("pipelined read of %03h (address phase from cycle %0d) gave %08h, expected %08h (checked bits %08h)",
                       op.addr, op.t_lo, fabric_rdata, expected, known));
    end
  endfunction

  // one step per falling edge of clk_fabric, with HREADY as sampled at the rising edge before it
  task automatic pipe_body();
    int next;
    int addr_op;
    bit addr_busy;
    int data_op;
    int idle_left;
    int other_left;
    int waits;
    bit error_first;
    next = 0;
    addr_op = -1;
    addr_busy = 0;
    data_op = -1;
    waits = 0;
    error_first = 0;
    other_left = 0;
    idle_left = (pipe_ops.size() > 0) ? pipe_ops[0].idle : 0;
    @(negedge clk_fabric);
    forever begin
      // the tracker has no data phase while another slave has one
      if (data_op >= 0 && pipe_ops[data_op].other && (fabric_slave_ready !== 1'b1 || fabric_resp !== 1'b0))
        fail("hreadyout low or hresp high in the data phase of a transfer to another slave");
      if (fabric_ready === 1'b1) begin
        if (data_op >= 0) pipe_complete(data_op, error_first);
        else if (fabric_resp !== 1'b0) fail("ERROR response with no transfer in its data phase");
        data_op = addr_busy ? addr_op : -1;
        addr_op = -1;
        addr_busy = 0;
        waits = 0;
        error_first = 0;
        other_data = (data_op >= 0 && pipe_ops[data_op].other);
        if (other_data) begin
          other_left = pipe_ops[data_op].other_waits;
          other_ready = (other_left == 0);
        end
        ahb_hwdata = (data_op >= 0 && pipe_ops[data_op].write) ? pipe_ops[data_op].data : $urandom;
        if (next >= pipe_ops.size() && data_op < 0) break;
        if (next < pipe_ops.size() && idle_left == 0) begin
          pipe_address(next);
          addr_op = next;
          addr_busy = 1;
          next++;
          idle_left = (next < pipe_ops.size()) ? pipe_ops[next].idle : 0;
        end else begin
          if (idle_left > 0) idle_left--;
          pipe_junk();
        end
      end else begin
        if (data_op < 0) begin
          fail("hreadyout low with no transfer in its data phase");
          break;
        end
        if (++waits > TRANSFER_WAITS) begin
          fail($sformatf("pipelined transfer of %03h not answered after %0d wait states", pipe_ops[data_op].addr, TRANSFER_WAITS));
          break;
        end
        error_first = (fabric_resp === 1'b1);
        if (pipe_ops[data_op].other) begin
          other_left--;
          other_ready = (other_left == 0);
        end

        // a waited transfer keeps its address phase and write data, a waited idle phase may change or turn into a transfer
        if (!pipe_ops[data_op].write) ahb_hwdata = $urandom;
        if (addr_busy) begin
          pipe_held++;
          if (pipe_ops[data_op].other && !pipe_ops[addr_op].other) pipe_other_held++;
        end else if (next < pipe_ops.size() && idle_left == 0) begin
          pipe_address(next);
          addr_op = next;
          addr_busy = 1;
          next++;
          idle_left = (next < pipe_ops.size()) ? pipe_ops[next].idle : 0;
          pipe_switched++;
        end else begin
          if (idle_left > 0) idle_left--;
          pipe_junk();
          pipe_idle_changed++;
        end
      end
      @(negedge clk_fabric);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_data = 1'b0;
  endtask

  task automatic check_reg(bit [11:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic read_status(output bit [31:0] data);
    reg_read(A_STATUS, data);
  endtask

  task automatic wait_commit_done();
    bit [31:0] status;
    for (int k = 0; k < 200; k++) begin
      read_status(status);
      if (!status[0]) return;
    end
    fail("COMMIT_PENDING never cleared");
  endtask

  task automatic commit_state(int c, loop_state_t s);
    bit [95:0] w;
    w = state_words(s);
    reg_write(A_LS_WORD0, w[31:0]);
    reg_write(A_LS_WORD1, w[63:32]);
    reg_write(A_LS_WORD2, w[95:64]);
    reg_write(A_LS_COMMIT, 32'(c));
  endtask

  // capture and read back one loop-state entry while its channel is quiet
  task automatic check_state(int c);
    bit [31:0] data;
    reg_write(A_LS_CAPTURE, 32'(c));
    reg_read(A_LS_WORD0, data);
    reg_read(A_LS_WORD1, data);
    reg_read(A_LS_WORD2, data);
  endtask

  task automatic setup(bit [31:0] enables, bit [15:0] kp, bit [15:0] ki, bit [15:0] slip, bit [15:0] lock, bit [7:0] epochs);
    reg_write(A_CHAN_ENABLE, enables);
    reg_write(A_LOOP_GAIN, {ki, kp});
    reg_write(A_THRESHOLD, {lock, slip});
    reg_write(A_POWER_EPOCHS, 32'(epochs));
  endtask

  task automatic preload_aiding();
    for (int c = 0; c < CHANNELS; c++) schedule_aiding(cyc, c, aiding_value(c, scene_epoch));
    wait_core(40);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int k;
    k = 0;
    while ((chan_q.size() > 0 || dl_in_frame || jobs.size() > 0 ||
            model.pending.size() > 0) && k < limit) begin
      @(posedge clk_core);
      k++;
    end
    if (k >= limit) fail($sformatf("not quiet after %0d cycles: %0d channels held, %0d/%0d/%0d frames pending", limit,
                                   chan_q.size(), model.pending_count(1), model.pending_count(2), model.pending_count(3)));
    wait_core(8);
  endtask

  task automatic wait_carriers(int limit = 5000);
    int k;
    k = 0;
    while (chan_q.size() > 0 && k < limit) begin
      @(posedge clk_core);
      k++;
    end
    if (k >= limit) fail("carriers still owed");
  endtask

  // resets

  task automatic core_reset_assert();
    #(core_period * 0.37);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_abort = 0;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk_core);
    core_reset_release();
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit err;
    bit lost;
    longint t_lo;
    longint t_hi;
    bit okay_seen;
    okay_seen = 0;
    for (int k = 0; k < 100; k++) begin
      ahb_raw(1'b0, A_ID, 0, 3'd2, 1'b0, data, err);
      if (!err) begin
        if (data != ID_VALUE) fail($sformatf("ID read %08h after reset", data));
        okay_seen = 1;
      end else if (okay_seen) begin
        fail("ERROR after the core reset had been left");
      end
      if (okay_seen && k > 2) return;
    end
    fail("core never answered after reset");
  endtask

  // test body

  task automatic start_up(bit [31:0] enables = 32'hFFFF_FFFF, bit [7:0] epochs = 0);
    wait_core_ready();
    check_reg(A_ID);
    check_reg(A_CTRL);
    check_reg(A_EPOCH);
    setup(enables, 16'd8192, 16'd8192, 16'h0C00, 16'h0600, epochs);
    preload_aiding();
    reg_write(A_CTRL, 32'h1);
  endtask

  task automatic finish_test();
    bit [31:0] data;
    wait_quiet();
    check_reg(A_EPOCH);
    check_reg(A_DROPPED);
    read_status(data);
    if (data[1:0] != 2'b00) fail($sformatf("STATUS %08h when idle", data));
    for (int c = 0; c < CHANNELS; c += 7) check_state(c);
    wait_core(20);
    $display("bench: test %s, %0d dumps, %0d carriers, %0d beats, frames %0d/%0d/%0d (%0d truncated), %0d of %0d updates with more than one reading",
             test, dumps_done, carriers, beats_accepted, frames_checked[1], frames_checked[2], frames_checked[3], frames_truncated,
             model.ambiguous_total, model.resolved_total);
    if (errors + model.errors == 0 && carriers > 0) $display("BENCH PASS");
    else begin
      if (carriers == 0) $display("BENCH FAIL no carrier seen");
      $display("BENCH FAIL %0d errors", errors + model.errors);
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    start_up(32'hFFFF_FFFF, 8'd4);
    for (int n = 0; n < 12; n++) send_dump(0);
    wait_quiet();
    $display("FIGURE epoch_cycles %0d", epoch_cycles_max);
    $display("FIGURE lanes %0d", cpt_pkg::LANES);
    $display("FIGURE carrier_latency %0d", latency_max);
    if (epoch_cycles_max != 384 || epoch_cycles_min != 384) fail($sformatf("dump took %0d to %0d cycles, expected 384", epoch_cycles_min, epoch_cycles_max));
    if (latency_checked < 12 * CHANNELS) fail($sformatf("only %0d carrier latencies measured", latency_checked));
  endtask

  // accumulation periods of two dumps and of one, each with room for its whole frame
  task automatic run_power();
    int first_epoch;
    start_up(32'hFFFF_FFFF, 8'd2);
    reg_write(A_WAVE_REQUEST, 32'h1);
    for (int n = 0; n < 4; n++) send_dump(1000);
    reg_write(A_POWER_EPOCHS, 32'd1);
    send_dump(1000);
    reg_write(A_WAVE_REQUEST, 32'h1);
    send_dump(2000);
    reg_write(A_POWER_EPOCHS, 32'd0);
    send_dump(200);
    wait_quiet();
    if (frames_checked[2] != 4 || frames_checked[3] != 2 || frames_truncated != 0)
      fail($sformatf("%0d power and %0d waveform frames, %0d truncated; expected 4, 2 and none", frames_checked[2], frames_checked[3], frames_truncated));

    // two power and two waveform frames become pending behind a record frame stalled by dl_ready,
    // so the newer of each type must replace the older one before it starts
    first_epoch = model.epoch;
    fork
      send_dump(100);
      begin
        while (!(dl_in_frame && dl_kind == FRAME_RECORDS && dl_count >= 5)) @(posedge clk_core);
        dl_mode = 1;
      end
    join
    reg_write(A_POWER_EPOCHS, 32'd1);
    reg_write(A_WAVE_REQUEST, 32'h1);
    send_dump(100);
    reg_write(A_WAVE_REQUEST, 32'h1);
    send_dump(100);
    wait_carriers();
    wait_core(900);
    if (!(dl_in_frame && dl_kind == FRAME_RECORDS && dl_valid === 1'b1 && dl_ready === 1'b0))
      fail("record frame no longer held while the newer power and waveform frames became pending");
    if (model.replaced_count[FRAME_POWER] != 1 || model.replaced_count[FRAME_WAVE] != 1)
      fail($sformatf("model replaced %0d power and %0d waveform frames, expected one of each",
                     model.replaced_count[FRAME_POWER], model.replaced_count[FRAME_WAVE]));
    dl_mode = 0;
    reg_write(A_POWER_EPOCHS, 32'd0);
    wait_quiet();
    foreach (header_epochs[kind]) begin
      int older;
      int newer;
      if (kind != FRAME_POWER && kind != FRAME_WAVE) continue;
      older = 0;
      newer = 0;
      foreach (header_epochs[kind][k]) begin
        if (header_epochs[kind][k] == first_epoch + 1) older++;
        if (header_epochs[kind][k] == first_epoch + 2) newer++;
      end
      if (older != 0 || newer != 1)
        fail($sformatf("frames of type %0d: epoch %0d sent %0d times (replaced), epoch %0d sent %0d times", kind,
                       first_epoch + 1, older, first_epoch + 2, newer));
    end
    if (frames_checked[2] != 5 || frames_checked[3] != 3 || frames_truncated != 0)
      fail($sformatf("%0d power and %0d waveform frames, %0d truncated; expected 5, 3 and none", frames_checked[2], frames_checked[3], frames_truncated));
  endtask

  // constant phase offset settles to zero error, constant frequency offset wraps the residual phase
  task automatic run_loop();
    loop_state_t s;
    bit [31:0] data;
    // no phase slope on the loop channels, so that the drifting peak leaves their error alone
    for (int c = 0; c < 16; c++) sc_gradient[c] = 0;
    for (int c = 8; c < 16; c++) sc_offset_freq[c] = 32'(65536 + (c - 8) * 9000);
    for (int c = 20; c < 24; c++) sc_pattern[c] = 1;
    for (int c = 24; c < 28; c++) sc_pattern[c] = 2;
    sc_peak[28] = 0;
    sc_peak[29] = 1;
    sc_peak[30] = 46;
    sc_peak[31] = 47;
    start_up(32'hFFFF_FFFF, 8'd3);
    reg_write(A_CTRL, 32'h0);
    reg_write(A_LOOP_GAIN, {16'd32768, 16'd8192});

    // seed the frequency channels near their offsets, and two channels at the integrator's limits
    for (int c = 8; c < 16; c++) begin
      s = '{default: 0};
      s.integrator = 24'(65536 + (c - 8) * 9000 - 500);
      s.frequency = s.integrator;
      commit_state(c, s);
      wait_commit_done();
    end
    s = '{default: 0};
    s.integrator = 24'h7FFF00;
    s.frequency = 24'h7FFFFF;
    commit_state(16, s);
    wait_commit_done();
    s.integrator = 24'h800100;
    s.frequency = 24'h800000;
    s.residual = 16'hFFF0;
    s.cycles = 14'h3FFF;
    commit_state(17, s);
    wait_commit_done();
    check_state(16);
    check_state(17);
    reg_write(A_WAVE_REQUEST, 32'h1);
    check_reg(A_WAVE_REQUEST);
    reg_write(A_CTRL, 32'h1);

    for (int n = 0; n < 18; n++) begin
      if (n % 3 == 2) begin
        for (int c = 28; c < 32; c++) sc_jump[c] = 16'h5000;
      end else begin
        for (int c = 28; c < 32; c++) sc_jump[c] = 0;
      end
      send_dump((n % 3 == 2) ? 1000 : 120);
      if (n == 9) begin
        reg_write(A_WAVE_REQUEST, 32'h1);
      end
      if (model.verbose > 0) note($sformatf("channel 0: %s theta-used %04h", state_text(model.state[0]), model.used_high[0]));
      if (model.verbose > 0) note($sformatf("errors: %0d %0d %0d %0d %0d %0d", model.last_error[0], model.last_error[5], model.last_error[6], model.last_error[8], model.last_error[11], model.last_error[14]));
    end
    wait_quiet();

    for (int c = 0; c < 8; c++)
      if (model.last_error[c] > 400 || model.last_error[c] < -400)
        fail($sformatf("channel %0d: phase error %0d after settling on a constant phase offset", c, model.last_error[c]));
    for (int c = 8; c < 16; c++)
      if (model.wraps[c] < 3) fail($sformatf("channel %0d: residual phase wrapped only %0d times", c, model.wraps[c]));
    if (model.saturated_high[16] == 0 || model.saturated_low[17] == 0)
      fail($sformatf("saturation not reached: %0d high on channel 16, %0d low on channel 17", model.saturated_high[16], model.saturated_low[17]));
    note($sformatf("residual wraps on channels 8 to 15: %0d %0d %0d %0d %0d %0d %0d %0d; saturated %0d high, %0d low",
                   model.wraps[8], model.wraps[9], model.wraps[10], model.wraps[11], model.wraps[12], model.wraps[13],
                   model.wraps[14], model.wraps[15], model.saturated_high[16], model.saturated_low[17]));

    // the loops must have settled: small error and lock on the plain and frequency channels
    for (int c = 0; c < 16; c++) begin
      reg_write(A_LS_CAPTURE, 32'(c));
      reg_read(A_LS_WORD2, data);
      if (!data[14]) fail($sformatf("channel %0d not locked after settling", c));
    end
  endtask

  // backpressure on every output
  task automatic run_backpressure();
    int held;
    start_up(32'hFFFF_FFFF, 8'd2);
    car_mode = 2;
    car_pct = 60;
    dl_mode = 2;
    dl_pct = 50;
    corr_gap_pct = 10;
    send_dump(0);
    send_dump(0);
    corr_gap_pct = 0;

    // carrier held off for much longer than a channel: the input must stall, nothing lost
    fork
      send_dump(0);
      begin
        wait_core(100);
        car_mode = 1;
        held = 0;
        repeat (60) begin
          @(posedge clk_core);
          if (corr_ready === 1'b0) held++;
        end
        if (held == 0) fail("input did not stall while carriers were held");
        car_mode = 0;
        wait_core(200);
        car_mode = 1;
        wait_core(14);
        car_mode = 0;
      end
    join
    car_mode = 2;
    send_dump(300);
    car_mode = 0;
    dl_mode = 0;
    wait_quiet();

    // power and waveform frames cut by the next dump, with dl_ready low across its first beat
    reg_write(A_WAVE_REQUEST, 32'h1);
    send_dump(0);
    send_dump(0);
    fork
      begin
        int k;
        k = 0;
        while (!(dl_in_frame && dl_kind == FRAME_POWER && dl_count >= 100) && k < 4000) begin
          @(posedge clk_core);
          k++;
        end
        if (k >= 4000) fail("power frame never started");
        dl_mode = 1;
        send_dump(0);
        wait_core(50);
        dl_mode = 2;
        dl_pct = 70;
      end
    join
    send_dump(200);
    dl_mode = 0;
    wait_quiet();
    if (frames_truncated < 2) fail($sformatf("only %0d truncated frames", frames_truncated));
  endtask

  // aiding just before, in the same cycle as, and just after each update, and missing aiding
  task automatic run_aiding();
    start_up(32'hFFFF_FFFF, 8'd0);
    aid_mode[5] = 1;
    aid_mode[6] = 0;
    aid_mode[7] = 3;
    aid_mode[20] = 1;
    for (int n = 0; n < 16; n++) begin
      aid_offset[5] = n * 2 - 4;
      aid_offset[20] = 30 - n * 2;
      if (n % 4 == 1) begin
        aid_skip[6] = 1;
        aid_skip[31] = 1;
        aid_skip[0] = 1;
      end
      send_dump(60 + n * 3);
      note($sformatf("aiding offset %0d on channel 5: %s; offset %0d on channel 20: %s", aid_offset[5], model.choice[5],
                     aid_offset[20], model.choice[20]));
    end
    aid_mode[5] = 0;
    aid_mode[20] = 0;
    aid_mode[7] = 0;
    send_dump(100);

    // one epoch without aiding on every channel, then aiding again
    for (int c = 0; c < CHANNELS; c++) aid_skip[c] = 1;
    send_dump(100);
    send_dump(100);
    send_dump(100);
    wait_quiet();
  endtask

  // configuration writes between back-to-back dumps; a channel disabled during its update
  task automatic run_config();
    bit [31:0] data;
    loop_state_t s;
    start_up(32'hFFFF_FFFF, 8'd0);

    // registers, errors and unlisted addresses
    reg_write(A_LOOP_GAIN, 32'h1234_5678, 0);
    check_reg(A_LOOP_GAIN);
    begin
      bit [31:0] rdata;
      bit err;
      bit lost;
      longint t_lo;
      longint t_hi;
      ahb_raw(1'b1, A_LOOP_GAIN, 32'hDEAD_BEEF, 3'd1, 1'b0, rdata, err);
      if (!err) fail("halfword write answered OKAY");
      ahb_raw(1'b0, A_ID, 32'h0, 3'd0, 1'b0, rdata, err);
      if (!err) fail("byte read answered OKAY");
    end
    check_reg(A_LOOP_GAIN);
    reg_write(12'h028, 32'hFFFF_FFFF);
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    check_reg(12'h028);
    check_reg(12'h100);
    check_reg(12'hFFC);
    check_reg(12'h02C);
    reg_write(A_POWER_EPOCHS, 32'hFFFF_FF00);
    check_reg(A_POWER_EPOCHS);
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    check_reg(A_CTRL);
    reg_write(A_LOOP_GAIN, {16'd8192, 16'd8192});
    check_reg(A_THRESHOLD);
    check_reg(A_CHAN_ENABLE);

    send_dump(0);
    send_dump(0);
    // gain and enable writes that start while channel 31 is in flight
    fork
      send_dump(0);
      begin
        wait_channel_start(31);
        reg_write(A_LOOP_GAIN, {16'd4096, 16'd12000});
      end
    join
    fork
      send_dump(0);
      begin
        wait_channel_start(30);
        reg_write(A_CHAN_ENABLE, 32'h7FFF_FFFE);
      end
    join
    fork
      send_dump(0);
      begin
        wait_channel_start(31);
        reg_write(A_CHAN_ENABLE, 32'hFFFF_FFFF);
        reg_write(A_THRESHOLD, {16'h0400, 16'h0800});
      end
    join
    send_dump(150);

    // channel 10 disabled during its update, re-enabled two dumps later with a phase jump
    fork
      send_dump(150);
      begin
        while (!(chan_q.size() > 0 && chan_q[0].channel == 10 && chan_q[0].t_last >= 0)) @(posedge clk_core);
        reg_write(A_CHAN_ENABLE, 32'hFFFF_FBFF);
      end
    join
    send_dump(150);
    send_dump(150);
    reg_write(A_CHAN_ENABLE, 32'hFFFF_FFFF);
    sc_jump[10] = 16'h6000;
    send_dump(150);
    sc_jump[10] = 0;
    send_dump(150);

    // enable dropped in the middle of a dump
    fork
      send_dump(0);
      begin
        wait_core(100);
        reg_write(A_CTRL, 32'h0);
        wait_core(60);
        read_status(data);
        if (data[1] !== 1'b1) fail($sformatf("STATUS %08h with a dump stopped halfway", data));
        reg_write(A_CTRL, 32'h1);
      end
    join
    wait_quiet();
    check_reg(A_CHAN_ENABLE);
    check_reg(A_THRESHOLD);
    check_reg(A_LOOP_GAIN);

    // disabled channels keep and report committed states with complementary cycle counts
    for (int c = 12; c < 14; c++) begin
      s = '{default: 0};
      s.residual = (c == 12) ? 16'hA5C3 : 16'h5A3C;
      s.frequency = (c == 12) ? 24'h00_2AAA : 24'hFF_D555;
      s.integrator = (c == 12) ? 24'h00_1555 : 24'hFF_EAAA;
      s.cycles = (c == 12) ? 14'h2AAA : 14'h1555;
      s.lock = (c == 12);
      s.slip = (c == 13);
      commit_state(c, s);
      wait_commit_done();
      check_state(c);
    end
    reg_write(A_CHAN_ENABLE, 32'hFFFF_CFFF);
    send_dump(150);
    send_dump(150);
    wait_carriers();
    check_state(12);
    check_state(13);
    reg_write(A_CHAN_ENABLE, 32'hFFFF_FFFF);
    send_dump(150);
    wait_quiet();
    check_state(12);
    check_state(13);
  endtask

  // slip decisions near small thresholds that change every dump, over windows that stay in place
  task automatic run_slip();
    int thresholds [16] = '{0, 1, 3, 6, 8, 9, 12, 16, 24, 33, 48, 64, 100, 128, 200, 300};
    sc_drift = 0;
    for (int c = 0; c < CHANNELS; c += 4) sc_gradient[c] = 0;
    start_up(32'hFFFF_FFFF, 8'd0);
    for (int n = 0; n < 16; n++) begin
      reg_write(A_THRESHOLD, {16'h0600, 16'(thresholds[n])});
      send_dump(60);
    end
    wait_quiet();
    note($sformatf("%0d predicted steps, %0d slips, %0d steps within 8 of the threshold", model.predicted_total,
                   model.slip_total, model.near_total));
    if (model.predicted_total < 2000 || model.slip_total < 300 || model.near_total < 200)
      fail($sformatf("too few slip decisions: %0d predicted, %0d slips, %0d near the threshold", model.predicted_total,
                     model.slip_total, model.near_total));
  endtask

  // software commits over a channel's whole in-flight window, and a commit to a stopped channel
  task automatic run_commit();
    loop_state_t s;
    bit [31:0] data;
    start_up(32'hFFFF_FFFF, 8'd0);
    send_dump(100);
    for (int n = 0; n < 12; n++) begin
      s = '{default: 0};
      s.residual = 16'(hash(n, 7, 1));
      s.frequency = 24'(hash(n, 7, 2) % 40000 - 20000);
      s.integrator = 24'(hash(n, 7, 3) % 40000 - 20000);
      s.cycles = 14'(hash(n, 7, 4));
      s.lock = n[0];
      s.slip = n[1];
      reg_write(A_LS_WORD0, state_words(s)[31:0]);
      reg_write(A_LS_WORD1, state_words(s)[63:32]);
      reg_write(A_LS_WORD2, state_words(s)[95:64]);
      fork
        send_dump(80);
        begin
          wait_channel_start(4);
          wait_core(n * 4);
          reg_write(A_LS_COMMIT, 32'd5);
        end
      join
      wait_commit_done();
      wait_carriers();
      note($sformatf("commit %0d cycles after channel 4 started: %s", n * 4, model.choice[5]));
      if (n % 4 == 3) begin
        wait_carriers();
        check_state(5);
      end
    end

    // correlator stops in the middle of channel 9 with a commit waiting for it
    corr_hold_channel = 9;
    corr_hold_beat = 6;
    corr_hold = 1;
    fork
      send_dump(100);
      begin
        while (!corr_held) @(posedge clk_core);
        wait_core(40);
        s = '{default: 0};
        s.residual = 16'h4321;
        s.frequency = 24'h00_1234;
        s.cycles = 14'h0555;
        commit_state(9, s);
        for (int k = 0; k < 4; k++) begin
          read_status(data);
          if (data[1:0] != 2'b11) fail($sformatf("STATUS %08h while a commit waits on a stopped dump", data));
        end
        reg_write(A_LS_COMMIT, 32'd9, 1);
        reg_write(A_LS_WORD0, 32'hFFFF_FFFF, 1);
        check_reg(A_EPOCH);
        check_reg(A_LOOP_GAIN);
        wait_core(300);
        read_status(data);
        if (data[0] != 1'b1) fail("COMMIT_PENDING cleared while the channel is still in flight");
        corr_hold = 0;
      end
    join
    wait_commit_done();
    wait_carriers();
    check_state(9);
    send_dump(100);
    wait_quiet();
    check_state(9);
    check_state(5);
  endtask

  // record ring: 16 epochs held, the 17th dropped, one frame frees one slot
  task automatic run_ring();
    int sent;
    bit [31:0] data;
    dl_mode = 1;
    start_up(32'hFFFF_FFFF, 8'd0);
    for (int n = 0; n < 17; n++) send_dump(40);
    wait_carriers();
    wait_core(100);
    check_reg(A_DROPPED);
    check_reg(A_EPOCH);
    reg_read(A_DROPPED, data);
    if (data != 1) fail($sformatf("DROPPED %0d after 17 epochs into 16 slots", data));
    sent = frames_checked[1];
    dl_mode = 3;
    wait_core(100);
    if (dl_mode != 1) fail("no record frame sent when dl_ready rose");
    send_dump(40);
    wait_carriers();
    wait_core(60);
    reg_read(A_DROPPED, data);
    if (data != 1) fail($sformatf("DROPPED %0d after a slot was freed", data));
    dl_mode = 0;
    wait_quiet();
    if (frames_checked[1] != 17) fail($sformatf("%0d record frames, expected 17", frames_checked[1]));
  endtask

  // core reset in mid-traffic and mid-frame, then traffic in the first cycle after it
  task automatic run_core_reset();
    bit [31:0] data;
    bit err;
    bit lost;
    longint t_lo;
    longint t_hi;
    int k;
    int beats_before;
    start_up(32'hFFFF_FFFF, 8'd1);
    send_dump(0);
    fork
      send_dump(400);
      begin
        k = 0;
        while (!(dl_in_frame && dl_count >= 10) && k < 3000) begin
          @(posedge clk_core);
          k++;
        end
        if (k >= 3000) fail("no frame in progress for the core reset");
        note($sformatf("core reset during a frame of type %0d at beat %0d, %0d channels held", dl_kind, dl_count, chan_q.size()));
        core_reset_pulse(6);
      end
    join
    beats_before = beats_accepted;

    // aiding and a first beat offered from the first cycle after the release, an AHB read at once too
    fork
      begin
        dir_valid = 1'b1;
        dir_data = aiding_value(3, scene_epoch);
        dir_channel = 5'd3;
        corr_valid = 1'b1;
        corr_first = 1'b1;
        corr_data = '0;
        repeat (20) @(negedge clk_core);
        if (beats_accepted != beats_before) fail("dump accepted after the core reset before CTRL.ENABLE");
        corr_valid = 1'b0;
        corr_first = 1'b0;
      end
      begin
        ahb_raw(1'b0, A_ID, 32'h0, 3'd2, 1'b0, data, err);
        if (!err) note("ID answered OKAY in the first access after the core reset");
        if (!err && data != ID_VALUE) fail($sformatf("ID %08h just after the core reset", data));
      end
    join
    scene_epoch = scene_epoch + 2;
    wait_core_ready();
    check_reg(A_CTRL);
    check_reg(A_EPOCH);
    check_reg(A_CHAN_ENABLE);
    check_reg(A_DROPPED);
    setup(32'hFFFF_FFFF, 16'd8192, 16'd8192, 16'h0C00, 16'h0600, 8'd1);
    for (int c = 0; c < CHANNELS; c++) if (c != 3) schedule_aiding(cyc, c, aiding_value(c, scene_epoch));
    wait_core(40);
    reg_write(A_CTRL, 32'h1);
    send_dump(0);
    send_dump(900);

    // a second core reset with carriers held back, mid-dump
    fork
      send_dump(0);
      begin
        wait_core(150);
        car_mode = 1;
        wait_core(20);
        core_reset_pulse(3);
        car_mode = 0;
      end
    join
    wait_core_ready();
    start_up(32'hFFFF_FFFF, 8'd0);
    send_dump(50);
    send_dump(50);
    wait_quiet();

    // transfers while the core is held in reset, once the reset has crossed into the fabric domain
    core_reset_assert();
    repeat (4) @(posedge clk_fabric);
    for (int k = 0; k < 3; k++) begin
      ahb_raw(k == 1, (k == 0) ? A_ID : A_LOOP_GAIN, 32'h0102_0304, 3'd2, 1'b0, data, err);
      if (!err) fail($sformatf("transfer %0d answered OKAY while the core is in reset", k));
    end
    repeat (2) @(posedge clk_fabric);
    core_reset_release();
    wait_core_ready();
    check_reg(A_LOOP_GAIN);

    // test mode: both reset pins pass straight through the synchronizers
    scan_mode = 1'b1;
    core_reset_assert();
    wait_core(5);
    core_reset_release();
    wait_core(8);
    if (!core_bypass || dir_ready !== 1'b1) fail("dir_ready not high after a core reset in test mode");
    wait_core_ready();
    reg_write(A_LOOP_GAIN, {16'd6000, 16'd7000});
    fabric_reset_pulse(3);
    @(negedge clk_fabric);
    reg_write(A_THRESHOLD, {16'h0500, 16'h0A00}, 0, 1);
    check_reg(A_THRESHOLD);
    fabric_reset_pulse(3);
    @(negedge clk_fabric);
    reg_read(A_LOOP_GAIN, data, 0, 1);
    scan_mode = 1'b0;
    start_up(32'hFFFF_FFFF, 8'd0);
    send_dump(50);
  endtask

  // fabric reset in mid-traffic during a register write, then an access in the first cycle after it
  task automatic run_fabric_reset();
    bit [31:0] data;
    bit err;
    bit lost;
    longint t_lo;
    longint t_hi;
    bit [31:0] old_gain;
    loop_state_t s;
    int access_delay;
    access_delay = 2;
    void'($value$plusargs("access_delay=%d", access_delay));
    start_up(32'hFFFF_FFFF, 8'd0);
    send_dump(0);
    old_gain = model.reg_now(A_LOOP_GAIN);
    fork
      send_dump(0);
      begin
        wait_core(60);
        @(negedge clk_fabric);
        void'(model.write_start(A_LOOP_GAIN, {16'd3000, 16'd5000}, cyc));
        fork
          ahb_raw(1'b1, A_LOOP_GAIN, {16'd3000, 16'd5000}, 3'd2, 1'b1, data, err);
          begin
            @(posedge clk_fabric);
            #(fabric_period * 0.6);
            fabric_abort = 1;
            rst_fabric_n = 1'b0;
          end
        join
        repeat (4) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        fabric_abort = 0;
        repeat (access_delay) @(negedge clk_fabric);
        ahb_raw(1'b0, A_LOOP_GAIN, 32'h0, 3'd2, 1'b1, data, err);
        t_hi = bus_t_hi;
        if (err) fail("first read after the fabric reset answered ERROR");
        if (data != old_gain && data != {16'd3000, 16'd5000}) fail($sformatf("LOOP_GAIN %08h after an abandoned write, neither old nor new", data));
        model.write_settle(A_LOOP_GAIN, data, t_hi);
        note($sformatf("abandoned LOOP_GAIN write %s", data == old_gain ? "not done" : "done"));
      end
    join
    send_dump(0);
    check_reg(A_CTRL);
    check_reg(A_CHAN_ENABLE);
    check_reg(A_THRESHOLD);

    // a write in the first cycle after a fabric reset, and a commit that survives one
    corr_hold_channel = 12;
    corr_hold_beat = 3;
    corr_hold = 1;
    fork
      send_dump(100);
      begin
        while (!corr_held) @(posedge clk_core);
        s = '{default: 0};
        s.residual = 16'h1357;
        s.integrator = 24'h000777;
        commit_state(12, s);
        @(posedge clk_fabric);
        #(fabric_period * 0.3);
        rst_fabric_n = 1'b0;
        repeat (3) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (access_delay) @(negedge clk_fabric);
        reg_write(A_THRESHOLD, {16'h0700, 16'h0900}, 0, 1);
        check_reg(A_THRESHOLD);
        read_status(data);
        if (data[0] != 1'b1) fail("commit lost by the fabric reset");
        corr_hold = 0;
      end
    join
    wait_commit_done();
    wait_carriers();
    check_state(12);
    send_dump(100);
  endtask

  // register traffic drawn for a pipelined run during dumps
  function automatic void pipe_random(int n, int count);
    bit [11:0] reads [12] = '{A_ID, A_CTRL, A_STATUS, A_CHAN_ENABLE, A_LOOP_GAIN, A_THRESHOLD, A_POWER_EPOCHS, A_EPOCH,
                              A_DROPPED, A_LS_WORD0, A_LS_WORD2, 12'h02C};
    for (int k = 0; k < count; k++) begin
      int idle;
      bit pick;
      idle = (hash(n, k, 42) % 3 == 0) ? 1 + hash(n, k, 43) % 3 : 0;
      pick = hash(n, k, 44) % 2;
      case (hash(n, k, 41) % 16)
        0, 1: pipe_add(1, A_LOOP_GAIN, pick ? {16'd8192, 16'd8192} : {16'd12000, 16'd4096}, idle);
        2: pipe_add(1, A_THRESHOLD, pick ? {16'h0600, 16'h0C00} : {16'h0800, 16'h0400}, idle);
        3: pipe_add(1, A_CHAN_ENABLE, pick ? 32'hFFFF_FFFF : 32'hFFFF_FFF7, idle);
        4: pipe_add(1, 12'(A_LS_WORD0 + 4 * (hash(n, k, 45) % 3)), 32'(hash(n, k, 46)), idle);
        5: pipe_add(1, 12'(12'h100 + 4 * (hash(n, k, 45) % 8)), 32'(hash(n, k, 46)), idle);
        6, 7: pipe_add_other(hash(n, k, 45) % 4, idle);
        default: pipe_add(0, reads[hash(n, k, 45) % 12], 0, idle);
      endcase
    end
  endfunction

  // pipelined transfers: the next address phase waits on the bus, idle phases carry unrelated values
  task automatic run_ahb_pipeline();
    loop_state_t s;
    bit [95:0] w;
    bit dumps_sent;
    int n;
    start_up(32'hFFFF_FFFF, 8'd0);

    // neighbouring registers written back to back, each read back behind the next transfer
    pipe_add(1, A_LOOP_GAIN, 32'h1357_9BDF);
    pipe_add_other(3);
    pipe_add(1, A_THRESHOLD, 32'h2468_ACE0);
    pipe_add(1, A_CHAN_ENABLE, 32'h5A5A_A5A5);
    pipe_add_other(1);
    pipe_add(0, A_LOOP_GAIN);
    pipe_add_other(0);
    pipe_add(0, A_THRESHOLD);
    pipe_add(0, A_CHAN_ENABLE);
    pipe_add(0, A_ID);
    pipe_add(1, A_POWER_EPOCHS, 32'hFFFF_FF03);
    pipe_add(0, A_POWER_EPOCHS);
    pipe_add(1, 12'h028, 32'hFFFF_FFFF);
    pipe_add(0, 12'h028);
    pipe_add(0, A_CTRL);
    s = '{default: 0};
    s.residual = 16'hC3A5;
    s.frequency = 24'h01_2345;
    s.integrator = 24'h00_6789;
    s.cycles = 14'h1ABC;
    s.lock = 1;
    w = state_words(s);
    pipe_add(1, A_LS_WORD0, w[31:0]);
    pipe_add(0, A_LS_WORD0);
    pipe_add(1, A_LS_WORD1, w[63:32]);
    pipe_add_other(2);
    pipe_add(1, A_LS_WORD2, w[95:64]);
    pipe_add(0, A_LS_WORD2);
    pipe_add(1, A_LS_COMMIT, 32'd6);
    pipe_add(0, A_STATUS);
    pipe_run();
    wait_commit_done();

    // idle cycles between transfers, wrong sizes answered with ERROR behind and ahead of good transfers
    pipe_add(1, A_LS_CAPTURE, 32'd6, 2);
    pipe_add(0, A_LS_WORD0);
    pipe_add(0, A_LS_WORD1, 0, 1);
    pipe_add(0, A_LS_WORD2);
    pipe_add(1, A_LOOP_GAIN, 32'hDEAD_BEEF, 0, 1, 3'd1);
    pipe_add(0, A_LOOP_GAIN);
    pipe_add(0, A_ID, 0, 0, 1, 3'd0);
    pipe_add(1, A_THRESHOLD, {16'h0600, 16'h0C00}, 3);
    pipe_add(1, A_LOOP_GAIN, {16'd8192, 16'd8192});
    pipe_add(0, A_THRESHOLD, 0, 1);
    pipe_add(0, A_EPOCH);
    pipe_add(0, A_DROPPED, 0, 2);
    pipe_add(1, A_WAVE_REQUEST, 32'h1);
    pipe_add(0, A_WAVE_REQUEST);
    pipe_add(1, A_LS_CAPTURE, 32'd0, 1);
    pipe_add(0, A_LS_WORD0);
    pipe_add(1, A_LS_WORD0, 32'hFFFF_FFFF, 0, 1, 3'd3);
    pipe_add(0, A_LS_WORD1);
    pipe_add(0, 12'hFFC, 0, 4);
    pipe_run();

    // an INCR4 write burst and read burst over the configuration, then an undefined-length read burst
    pipe_add(1, A_CHAN_ENABLE, 32'hFFFF_FFFF, 1, 0, 3'd2, 2'b10, 3'b011);
    pipe_add(1, A_LOOP_GAIN, {16'd8192, 16'd8192}, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(1, A_THRESHOLD, {16'h0600, 16'h0C00}, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(1, A_POWER_EPOCHS, 32'd1, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(0, A_CHAN_ENABLE, 0, 0, 0, 3'd2, 2'b10, 3'b011);
    pipe_add(0, A_LOOP_GAIN, 0, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(0, A_THRESHOLD, 0, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(0, A_POWER_EPOCHS, 0, 0, 0, 3'd2, 2'b11, 3'b011);
    pipe_add(0, A_ID, 0, 2, 0, 3'd2, 2'b10, 3'b001);
    pipe_add(0, A_CTRL, 0, 0, 0, 3'd2, 2'b11, 3'b001);
    pipe_add(0, A_STATUS, 0, 0, 0, 3'd2, 2'b11, 3'b001);
    pipe_run();

    // traffic through three dumps, gains, thresholds and one enable bit changing under the channels
    dumps_sent = 0;
    fork
      begin
        send_dump(0);
        send_dump(200);
        send_dump(0);
        dumps_sent = 1;
      end
      begin
        n = 0;
        while (!dumps_sent) begin
          pipe_random(n, 10);
          pipe_run();
          n++;
        end
      end
    join
    wait_quiet();

    pipe_add(0, A_CHAN_ENABLE);
    pipe_add(0, A_LOOP_GAIN);
    pipe_add(0, A_THRESHOLD, 0, 1);
    pipe_add(0, A_EPOCH);
    pipe_add(1, A_LS_CAPTURE, 32'd6);
    pipe_add(0, A_LS_WORD0);
    pipe_add(0, A_LS_WORD1);
    pipe_add(0, A_LS_WORD2);
    pipe_add(1, A_LS_CAPTURE, 32'd3, 2);
    pipe_add(0, A_LS_WORD0);
    pipe_add(0, A_LS_WORD1);
    pipe_add(0, A_LS_WORD2);
    pipe_run();

    note($sformatf("%0d pipelined transfers (%0d ERROR), %0d cycles of an address phase held in wait states (%0d behind another slave), %0d idle phases changed in wait states, %0d turned into a transfer, %0d transfers to another slave",
                   pipe_transfers, pipe_errors, pipe_held, pipe_other_held, pipe_idle_changed, pipe_switched, pipe_other));
    if (pipe_held < 200 || pipe_other_held < 10 || pipe_idle_changed < 20 || pipe_switched < 5 || pipe_errors != 3)
      fail("pipelined traffic did not reach every case");
  endtask

  initial begin
    int limit_cycles;
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($test$plusargs("verbose")) model.verbose = 2;
    if ($test$plusargs("debug")) model.verbose = 1;
    errors = 0;
    cyc = 0;
    rel_edges = 0;
    beat_in_dump = 0;
    dump_open = 0;
    cur_dump = 0;
    cur_scene = 0;
    dump_first_t = 0;
    car_appear = 0;
    car_seen = 0;
    car_hold = 0;
    car_hold_data = 0;
    car_hold_channel = 0;
    dl_hold = 0;
    dl_hold_data = 0;
    dl_hold_first = 0;
    dl_hold_last = 0;
    dl_seen = 0;
    dl_appear = 0;
    dl_kind = 0;
    dl_length = 0;
    dl_count = 0;
    dl_header = 0;
    dl_frame = null;
    last_car_transfer = 0;
    fabric_ready = 1'b1;
    fabric_slave_ready = 1'b1;
    fabric_resp = 1'b0;
    fabric_rdata = '0;
    start_count = 0;
    last_start_channel = -1;
    core_seen_reset = 0;
    core_bypass = 0;
    fabric_seen_reset = 0;
    core_abort = 0;
    fabric_abort = 0;
    car_mode = 0;
    dl_mode = 0;
    car_pct = 100;
    dl_pct = 100;
    corr_gap_pct = 0;
    corr_hold = 0;
    corr_held = 0;
    dl_prev_end = 0;
    dl_in_frame = 0;
    epoch_cycles_max = 0;
    epoch_cycles_min = 0;
    latency_max = 0;
    latency_checked = 0;
    car_ready_low_last = 0;
    carriers = 0;
    beats_accepted = 0;
    dumps_done = 0;
    scene_epoch = 0;
    driving_scene = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      aid_mode[c] = 0;
      aid_offset[c] = 0;
      aid_skip[c] = 0;
    end
    for (int k = 0; k < 4; k++) frames_checked[k] = 0;
    frames_truncated = 0;
    pipe_transfers = 0;
    pipe_held = 0;
    pipe_switched = 0;
    pipe_idle_changed = 0;
    pipe_other = 0;
    pipe_other_held = 0;
    other_data = 1'b0;
    other_ready = 1'b1;
    pipe_errors = 0;
    scene_init();

    corr_valid = 1'b0;
    corr_first = 1'b0;
    corr_data = '0;
    car_ready = 1'b0;
    dir_valid = 1'b0;
    dir_data = '0;
    dir_channel = '0;
    dl_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // resets fall after time zero so that their edges reach every flop
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;

    limit_cycles = 120000;
    fork
      begin
        repeat (limit_cycles) @(posedge clk_core);
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, limit_cycles);
        $finish;
      end
      begin
        int idle;
        idle = 0;
        forever begin
          @(posedge clk_core);
          if (chan_q.size() > 0 && car_mode == 0 && cyc - last_car_transfer > 3000 && !corr_hold) begin
            $display("BENCH FAIL watchdog: no carrier for 3000 cycles with %0d channels held", chan_q.size());
            $finish;
          end
        end
      end
    join_none

    repeat (8) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_abort = 0;

    case (test)
      "workload": run_workload();
      "power": run_power();
      "loop": run_loop();
      "backpressure": run_backpressure();
      "aiding": run_aiding();
      "slip": run_slip();
      "config": run_config();
      "commit": run_commit();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "ahb_pipeline": run_ahb_pipeline();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

endmodule
