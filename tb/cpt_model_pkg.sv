package cpt_model_pkg;

  localparam int CHANNELS = 32;
  localparam int LAGS = 48;
  localparam int WORDS = CHANNELS * LAGS;
  localparam int FRAME_WORDS = WORDS / 2;
  localparam int EPOCH_SAMPLES = 16368;
  localparam int RING_SLOTS = 16;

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
  localparam bit [31:0] ID_VALUE = 32'h43505401;

  localparam int FRAME_RECORDS = 1;
  localparam int FRAME_POWER = 2;
  localparam int FRAME_WAVE = 3;

  // arithmetic

  function automatic int sine_table(int j);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 1024.0;
    return $rtoi(8191.0 * $sin(angle) + 0.5);
  endfunction

  function automatic void sincos(bit [15:0] theta, output int s, output int c);
    bit [9:0] a;
    int t;
    int u;
    a = theta[15:6];
    t = sine_table(int'(a[7:0]));
    u = sine_table(255 - int'(a[7:0]));
    case (a[9:8])
      2'd0: begin s = t; c = u; end
      2'd1: begin s = u; c = -t; end
      2'd2: begin s = -t; c = -u; end
      default: begin s = -u; c = t; end
    endcase
  endfunction

  function automatic void rotate(int i, int q, bit [15:0] theta, output int ir, output int qr);
    int s;
    int c;
    sincos(theta, s, c);
    ir = (i * c + q * s + 4096) >>> 13;
    qr = (q * c - i * s + 4096) >>> 13;
  endfunction

  function automatic int sat16(int x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return x;
  endfunction

  function automatic longint sat_n(longint x, int n);
    longint hi;
    longint lo;
    hi = (longint'(1) <<< (n - 1)) - 1;
    lo = -(longint'(1) <<< (n - 1));
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  function automatic int wrap16(longint x);
    bit [15:0] v;
    v = x[15:0];
    return int'($signed(v));
  endfunction

  function automatic int wrap20(int x);
    bit [19:0] v;
    v = x[19:0];
    return int'($signed(v));
  endfunction

  function automatic bit [15:0] cordic(int i, int q);
    localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    int x;
    int y;
    int x_old;
    bit [15:0] z;
    if (i < 0) begin
      x = -i;
      y = -q;
      z = 16'h8000;
    end else begin
      x = i;
      y = q;
      z = 16'h0000;
    end
    for (int k = 0; k < 16; k++) begin
      x_old = x;
      if (y >= 0) begin
        x = wrap20(x + (y >>> k));
        y = wrap20(y - (x_old >>> k));
        z = z + 16'(ATAN[k]);
      end else begin
        x = wrap20(x - (y >>> k));
        y = wrap20(y + (x_old >>> k));
        z = z - 16'(ATAN[k]);
      end
    end
    return z;
  endfunction

  function automatic int lag_power(int i, int q);
    int a;
    int b;
    a = (i < 0) ? -i : i;
    b = (q < 0) ? -q : q;
    return (a > b) ? a + ((3 * b) >>> 3) : b + ((3 * a) >>> 3);
  endfunction

  // loop state

  typedef struct {
    bit [15:0] residual;
    bit [23:0] frequency;
    bit [23:0] integrator;
    bit [13:0] cycles;
    bit lock;
    bit slip;
  } loop_state_t;

  function automatic bit [95:0] state_words(loop_state_t s);
    bit [31:0] w0;
    bit [31:0] w1;
    bit [31:0] w2;
    w0 = {s.frequency[15:0], s.residual};
    w1 = {s.integrator, s.frequency[23:16]};
    w2 = {16'h0000, s.slip, s.lock, s.cycles};
    return {w2, w1, w0};
  endfunction

  function automatic loop_state_t words_state(bit [95:0] w);
    loop_state_t s;
    s.residual = w[15:0];
    s.frequency = {w[39:32], w[31:16]};
    s.integrator = w[63:40];
    s.cycles = w[77:64];
    s.lock = w[78];
    s.slip = w[79];
    return s;
  endfunction

  function automatic string state_text(loop_state_t s);
    return $sformatf("residual=%04h frequency=%06h integrator=%06h cycles=%04h lock=%0d slip=%0d",
                     s.residual, s.frequency, s.integrator, s.cycles, s.lock, s.slip);
  endfunction

  // channel configuration as sampled at its first beat
  typedef struct {
    bit enable;
    bit [15:0] kp;
    bit [15:0] ki;
    bit [15:0] slip_threshold;
    bit [15:0] lock_threshold;
  } channel_config_t;

  // one update: inputs and results
  typedef struct {
    bit [15:0] phase [LAGS];
    int power [LAGS];
    bit [31:0] wave [LAGS];
    int peak;
    bit [63:0] carrier;
    loop_state_t state;
    bit history;
    bit write_unwrap;
    int tag [8];
    int step [8];
    bit [63:0] record;
    bit [63:0] used_direct;
    int predicted;
    int near;
  } update_t;

  function automatic void compute_update(int channel, int lag_i [LAGS], int lag_q [LAGS],
                                         loop_state_t start, channel_config_t cfg,
                                         bit [15:0] used_high, bit [63:0] used_direct, bit aided,
                                         bit history, int tag_in [8], int step_in [8],
                                         output update_t r);
    bit [15:0] theta;
    int ir;
    int qr;
    int best;
    int w0;
    bit [29:0] running;
    bit [13:0] cycles;
    bit [7:0] mask;
    int m;
    int d;
    int step;
    int l;
    bit valid;
    bit slip_k;
    int e;
    longint p_term;
    longint i_term;
    longint integrator;
    longint frequency;
    bit [31:0] direct_frequency;
    bit [31:0] direct_phase;

    theta = start.residual + used_high;
    best = -1;
    r.peak = 0;
    for (int k = 0; k < LAGS; k++) begin
      rotate(lag_i[k], lag_q[k], theta, ir, qr);
      r.phase[k] = cordic(ir, qr);
      r.power[k] = lag_power(ir, qr);
      r.wave[k] = {16'(sat16(ir)), 16'(sat16(qr))};
      if (r.power[k] > best) begin
        best = r.power[k];
        r.peak = k;
      end
    end

    direct_frequency = used_direct[63:32];
    direct_phase = used_direct[31:0];
    r.used_direct = used_direct;
    r.tag = tag_in;
    r.step = step_in;
    r.predicted = 0;
    r.near = 0;

    if (!cfg.enable) begin
      r.state = start;
      r.history = 1'b0;
      r.write_unwrap = 1'b0;
      r.carrier[63:32] = direct_frequency + {{8{start.frequency[23]}}, start.frequency};
      r.carrier[31:0] = direct_phase + {start.residual, 16'h0000};
      r.record = {start.residual, 1'b0, 1'b0, aided, start.lock, 8'h00, 6'(r.peak), start.cycles,
                  r.phase[r.peak]};
      return;
    end

    // unwrap over the window around the peak
    w0 = r.peak - 3;
    if (w0 < 0) w0 = 0;
    if (w0 > 40) w0 = 40;
    running = {start.cycles, r.phase[w0]};
    cycles = running[29:16];
    mask = 8'h00;
    for (int k = 1; k < 8; k++) begin
      l = w0 + k;
      m = wrap16(longint'(r.phase[l]) - longint'(running[15:0]));
      valid = history && (tag_in[l % 8] == l);
      d = step_in[l % 8];
      slip_k = 1'b0;
      if (valid) begin
        int diff;
        diff = wrap16(m - d);
        if (diff < 0) diff = -diff;
        slip_k = diff > int'(cfg.slip_threshold);
        r.predicted++;
        if (diff - int'(cfg.slip_threshold) <= 8 && int'(cfg.slip_threshold) - diff < 8) r.near++;
      end
      step = slip_k ? d : m;
      running = running + 30'($signed(step));
      r.tag[l % 8] = l;
      r.step[l % 8] = step;
      mask[k] = slip_k;
      if (k == r.peak - w0) cycles = running[29:16];
    end
    r.tag[w0 % 8] = 63;
    r.step[w0 % 8] = 0;
    r.write_unwrap = 1'b1;
    r.history = 1'b1;

    // carrier loop
    e = wrap16(longint'(r.phase[r.peak]));
    p_term = (longint'(e) * longint'(cfg.kp)) >>> 12;
    i_term = (longint'(e) * longint'(cfg.ki)) >>> 16;
    integrator = sat_n(longint'($signed(start.integrator)) + i_term, 24);
    frequency = sat_n(integrator + p_term, 24);
    r.state.integrator = integrator[23:0];
    r.state.frequency = frequency[23:0];
    r.state.residual = start.residual + 16'(frequency >>> 2);
    r.state.lock = ((e < 0) ? -e : e) <= int'(cfg.lock_threshold);
    r.state.slip = (mask != 0);
    r.state.cycles = cycles;
    r.carrier[63:32] = direct_frequency + 32'(frequency);
    r.carrier[31:0] = direct_phase + {r.state.residual, 16'h0000};
    r.record = {r.state.residual, 1'b0, 1'b1, aided, r.state.lock, mask, 6'(r.peak), cycles,
                r.phase[r.peak]};
  endfunction

  function automatic bit [63:0] propagate(bit [63:0] entry);
    bit [31:0] phase;
    phase = entry[31:0] + entry[63:32] * 32'(EPOCH_SAMPLES);
    return {entry[63:32], phase};
  endfunction

  // observations handed over by the testbench

  typedef struct {
    int channel;
    int dump;
    int scene;
    longint t_first;
    longint t_last;
    int lag_i [LAGS];
    int lag_q [LAGS];
  } channel_obs_t;

  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    longint t_lo;
    longint t_hi;
    bit seen_landed;
  } reg_write_t;

  typedef struct {
    longint t;
    bit [63:0] data;
  } aiding_t;

  class frame_expect;
    int kind;
    int epoch;
    int dump;
    bit complete;
    bit [63:0] payload [];
    int alt_beat [$];
    bit [63:0] alt_value [$];
    longint t_ready;
    longint t_sure;
    longint t_trunc;
    longint t_replaced;
    bit started;
    // a record may have a second valid form where a configuration write landed in an order-free window
    function bit accepts(int beat, bit [63:0] value);
      if (payload[beat] == value) return 1;
      foreach (alt_beat[k]) if (alt_beat[k] == beat && alt_value[k] == value) return 1;
      return 0;
    endfunction

    function new(int kind, int epoch, int dump, int beats);
      this.kind = kind;
      this.epoch = epoch;
      this.dump = dump;
      this.complete = 1'b0;
      this.payload = new[beats];
      this.t_ready = -1;
      this.t_sure = -1;
      this.t_trunc = -1;
      this.t_replaced = -1;
      this.started = 1'b0;
    endfunction
  endclass

  class dump_info;
    int id;
    int epoch;
    bit in_place;
    bit period_end;
    bit wave;
    int slot;
    longint t_first;
    longint t_last;
    int resolved;
    frame_expect records;
    frame_expect power;
    frame_expect waves;
  endclass

  class cpt_model;

    // configuration registers, in the order written
    bit [31:0] base [bit [11:0]];
    reg_write_t writes [$];
    bit [31:0] staging [3];
    bit [31:0] capture [3];

    loop_state_t state [CHANNELS];
    bit history [CHANNELS];
    int tag [256];
    int step [256];
    bit [63:0] aid [CHANNELS];
    bit fresh [CHANNELS];
    bit [15:0] used_high [CHANNELS];
    aiding_t aid_queue [CHANNELS][$];
    int in_flight [CHANNELS];

    bit commit_valid [CHANNELS];
    bit [95:0] commit_value [CHANNELS];
    longint commit_lo [CHANNELS];
    longint commit_hi [CHANNELS];

    bit [15:0] epoch;
    bit [15:0] dropped;
    bit wave_request;
    int period_count;
    int ring_used;
    int ring_write;
    bit [31:0] power_mem [WORDS];
    bit [31:0] wave_mem [WORDS];

    dump_info dumps [int];
    int dump_count;
    dump_info last_dump;
    frame_expect pending [$];
    frame_expect replaced [$];
    int replaced_count [4];

    string choice [CHANNELS];
    int wraps [CHANNELS];
    int last_error [CHANNELS];
    int saturated_high [CHANNELS];
    int saturated_low [CHANNELS];
    longint last_first_beat;
    bit wave_write_open;
    int errors;
    int verbose;
    int resolved_total;
    int ambiguous_total;
    int predicted_total;
    int near_total;
    int slip_total;
    string last_choice;

    function new();
      verbose = 0;
      errors = 0;
      predicted_total = 0;
      near_total = 0;
      slip_total = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    function void core_reset();
      base.delete();
      base[A_CTRL] = 0;
      base[A_CHAN_ENABLE] = 0;
      base[A_LOOP_GAIN] = 0;
      base[A_THRESHOLD] = 0;
      base[A_POWER_EPOCHS] = 0;
      writes.delete();
      for (int k = 0; k < 3; k++) begin
        staging[k] = 0;
        capture[k] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] = '{default: 0};
        history[c] = 0;
        aid[c] = 0;
        fresh[c] = 0;
        used_high[c] = 0;
        aid_queue[c].delete();
        in_flight[c] = 0;
        commit_valid[c] = 0;
      end
      for (int a = 0; a < 256; a++) begin
        tag[a] = -1;
        step[a] = 0;
      end
      epoch = 0;
      dropped = 0;
      wave_request = 0;
      period_count = 0;
      ring_used = 0;
      ring_write = 0;
      dumps.delete();
      last_dump = null;
      last_first_beat = -100;
      wave_write_open = 0;
      pending.delete();
      replaced.delete();
    endfunction

    // registers

    function bit [31:0] mask_of(bit [11:0] addr);
      case (addr)
        A_CTRL: return 32'h1;
        A_POWER_EPOCHS: return 32'hFF;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    function bit is_config(bit [11:0] addr);
      return addr == A_CTRL || addr == A_CHAN_ENABLE || addr == A_LOOP_GAIN || addr == A_THRESHOLD ||
             addr == A_POWER_EPOCHS;
    endfunction

    // a write is entered when its address phase starts and closed when it completes
    function int write_start(bit [11:0] addr, bit [31:0] data, longint t_lo);
      reg_write_t w;
      if (addr == A_WAVE_REQUEST) begin
        return -1;
      end
      if (!is_config(addr)) return -1;
      w.addr = addr;
      w.data = data & mask_of(addr);
      w.t_lo = t_lo;
      w.t_hi = -1;
      w.seen_landed = 0;
      writes.push_back(w);
      return writes.size() - 1;
    endfunction

    // transfers complete in order, so the oldest open write to the address is the one that ended
    function void write_done(bit [11:0] addr, bit [31:0] data, longint t_hi);
      for (int k = 0; k < writes.size(); k++) begin
        if (writes[k].addr == addr && writes[k].t_hi < 0) begin
          writes[k].t_hi = t_hi;
          break;
        end
      end
      if (addr == A_WAVE_REQUEST && data[0]) wave_request = 1;
    endfunction

    function void write_cancel(bit [11:0] addr);
      for (int k = 0; k < writes.size(); k++) begin
        if (writes[k].addr == addr && writes[k].t_hi < 0) begin
          writes.delete(k);
          return;
        end
      end
    endfunction

    // an abandoned write is settled by reading the register back
    function void write_settle(bit [11:0] addr, bit [31:0] value, longint t);
      for (int k = writes.size() - 1; k >= 0; k--) begin
        if (writes[k].addr == addr && writes[k].t_hi < 0) begin
          if (writes[k].data == value) begin
            writes[k].t_hi = t;
          end else begin
            if (writes[k].seen_landed) fail($sformatf("abandoned write to %03h was used by a channel but reads back as not done", addr));
            writes.delete(k);
          end
          return;
        end
      end
    endfunction

    function bit [31:0] reg_now(bit [11:0] addr);
      bit [31:0] v;
      v = base.exists(addr) ? base[addr] : 0;
      foreach (writes[k]) if (writes[k].addr == addr) v = writes[k].data;
      return v;
    endfunction

    // value of a register sampled at t, with the writes whose landing is unknown listed apart
    function bit [31:0] reg_at(bit [11:0] addr, longint t, output int open [$]);
      bit [31:0] v;
      v = base.exists(addr) ? base[addr] : 0;
      open.delete();
      foreach (writes[k]) begin
        if (writes[k].addr != addr) continue;
        if (writes[k].seen_landed || (writes[k].t_hi >= 0 && writes[k].t_hi < t)) begin
          v = writes[k].data;
          open.delete();
        end else if (writes[k].t_lo <= t) begin
          open.push_back(k);
        end
      end
      return v;
    endfunction

    function void collapse(longint t);
      while (writes.size() > 0 && (writes[0].seen_landed || (writes[0].t_hi >= 0 && writes[0].t_hi < t))) begin
        base[writes[0].addr] = writes[0].data;
        void'(writes.pop_front());
      end
    endfunction

    function bit enable_surely_off();
      if ((base[A_CTRL] & 1) != 0) return 0;
      foreach (writes[k]) if (writes[k].addr == A_CTRL) return 0;
      return 1;
    endfunction

    // dump-level sampling must not meet a write in flight
    function bit [31:0] reg_dump(bit [11:0] addr, longint t);
      int open [$];
      bit [31:0] v;
      v = reg_at(addr, t, open);
      if (open.size() != 0) fail($sformatf("bench: register %03h written while a dump started at %0d", addr, t));
      return v;
    endfunction

    // correlator side

    function void first_beat_of_dump(longint t);
      dump_info d;
      bit [31:0] epochs;
      d = new();
      d.id = dump_count++;
      d.epoch = epoch;
      d.t_first = t;
      d.t_last = -1;
      d.resolved = 0;
      if (wave_write_open) fail($sformatf("bench: WAVE_REQUEST written while a dump started at %0d", t));
      last_first_beat = t;
      d.wave = wave_request;
      wave_request = 0;
      epoch = epoch + 1;
      epochs = reg_dump(A_POWER_EPOCHS, t) & 32'hFF;
      if (epochs == 0) begin
        d.in_place = 1;
        d.period_end = 0;
        period_count = 0;
      end else begin
        d.in_place = (period_count == 0);
        period_count++;
        d.period_end = (period_count >= epochs);
        if (d.period_end) period_count = 0;
      end

      // frames of earlier dumps lose their memories from here
      for (int n = 0; n < pending.size(); n++) begin
        frame_expect f;
        f = pending[n];
        if (f.kind != FRAME_RECORDS && f.t_trunc < 0) f.t_trunc = t;
      end

      if (ring_used == RING_SLOTS) begin
        d.slot = -1;
        if (dropped != 16'hFFFF) dropped++;
      end else begin
        d.slot = ring_write;
        ring_write = (ring_write + 1) % RING_SLOTS;
        ring_used++;
        d.records = new(FRAME_RECORDS, d.epoch, d.id, 32);
        pending.push_back(d.records);
      end
      if (d.period_end) begin
        d.power = new(FRAME_POWER, d.epoch, d.id, FRAME_WORDS);
        pending.push_back(d.power);
      end
      if (d.wave) begin
        d.waves = new(FRAME_WAVE, d.epoch, d.id, FRAME_WORDS);
        pending.push_back(d.waves);
      end
      dumps[d.id] = d;
      last_dump = d;
    endfunction

    function void last_beat_of_dump(int id, longint t);
      dump_info d;
      d = dumps[id];
      d.t_last = t;
      if (d.records != null) d.records.t_ready = t;
      if (d.power != null) d.power.t_ready = t;
      if (d.waves != null) d.waves.t_ready = t;
    endfunction

    function void channel_started(int channel);
      in_flight[channel]++;
    endfunction

    function void aiding(int channel, bit [63:0] data, longint t);
      aiding_t a;
      a.t = t;
      a.data = data;
      aid_queue[channel].push_back(a);
    endfunction

    // software loop-state access

    function void staging_write(int index, bit [31:0] data);
      staging[index] = data;
    endfunction

    function void commit_start(int channel, longint t_lo);
      // software only commits again after COMMIT_PENDING read 0, so an earlier commit is done by now
      if (commit_valid[channel] && in_flight[channel] == 0) state[channel] = words_state(commit_value[channel]);
      commit_valid[channel] = 1;
      commit_value[channel] = {staging[2], staging[1], staging[0]};
      commit_lo[channel] = t_lo;
      commit_hi[channel] = -1;
    endfunction

    function void commit_done(int channel, longint t_hi);
      commit_hi[channel] = t_hi;
    endfunction

    function bit commit_open();
      foreach (commit_valid[c]) if (commit_valid[c]) return 1;
      return 0;
    endfunction

    // commits to idle channels take effect once their transfer is over
    function void settle(longint t);
      for (int c = 0; c < CHANNELS; c++) begin
        if (commit_valid[c] && in_flight[c] == 0 && commit_hi[c] >= 0 && commit_hi[c] < t) begin
          state[c] = words_state(commit_value[c]);
          commit_valid[c] = 0;
        end
      end
    endfunction

    function void capture_now(int channel, longint t);
      bit [95:0] w;
      settle(t);
      w = state_words(state[channel]);
      capture[0] = w[31:0];
      capture[1] = w[63:32];
      capture[2] = w[95:64];
    endfunction

    // carrier check: every reading of the order-free events is tried, the first that gives the
    // returned carrier is taken
    function void resolve(channel_obs_t o, bit [63:0] carrier, longint t_appear);
      dump_info d;
      int c;
      int open_enable [$];
      int open_gain [$];
      int open_threshold [$];
      bit [31:0] enable_word;
      bit [31:0] gain_word;
      bit [31:0] threshold_word;
      int config_open [$];
      int commit_modes [$];
      aiding_t definite [$];
      aiding_t window [$];
      aiding_t later [$];
      bit [63:0] entry;
      bit entry_fresh;
      update_t r;
      update_t first;
      update_t chosen;
      bit [63:0] other_records [$];
      bit found;
      int found_config;
      int found_commit;
      int found_aid;
      int candidates;
      int tags [8];
      int steps [8];

      c = o.channel;
      d = dumps.exists(o.dump) ? dumps[o.dump] : null;
      collapse(o.t_first);
      in_flight[c]--;

      enable_word = reg_at(A_CHAN_ENABLE, o.t_first, open_enable);
      gain_word = reg_at(A_LOOP_GAIN, o.t_first, open_gain);
      threshold_word = reg_at(A_THRESHOLD, o.t_first, open_threshold);
      config_open = {open_enable, open_gain, open_threshold};
      config_open.sort();

      commit_modes.delete();
      if (!commit_valid[c]) commit_modes.push_back(0);
      else if (commit_hi[c] >= 0 && commit_hi[c] + 2 < o.t_first) commit_modes.push_back(1);
      else if (commit_lo[c] > o.t_first) commit_modes.push_back(2);
      else begin
        commit_modes.push_back(1);
        commit_modes.push_back(2);
      end

      for (int k = 0; k < aid_queue[c].size(); k++) begin
        aiding_t a;
        a = aid_queue[c][k];
        if (a.t <= o.t_last) definite.push_back(a);
        else if (a.t < t_appear) window.push_back(a);
        else later.push_back(a);
      end
      entry = aid[c];
      entry_fresh = fresh[c];
      if (definite.size() > 0) begin
        entry = definite[$].data;
        entry_fresh = 1;
      end
      for (int a = 0; a < 8; a++) begin
        tags[a] = tag[8 * c + a];
        steps[a] = step[8 * c + a];
      end

      found = 0;
      candidates = 0;
      for (int nc = 0; nc <= config_open.size(); nc++) begin
        channel_config_t cfg;
        bit [31:0] ew;
        bit [31:0] gw;
        bit [31:0] tw;
        ew = enable_word;
        gw = gain_word;
        tw = threshold_word;
        for (int k = 0; k < nc; k++) begin
          case (writes[config_open[k]].addr)
            A_CHAN_ENABLE: ew = writes[config_open[k]].data;
            A_LOOP_GAIN: gw = writes[config_open[k]].data;
            default: tw = writes[config_open[k]].data;
          endcase
        end
        cfg.enable = ew[c];
        cfg.kp = gw[15:0];
        cfg.ki = gw[31:16];
        cfg.slip_threshold = tw[15:0];
        cfg.lock_threshold = tw[31:16];
        foreach (commit_modes[m]) begin
          loop_state_t start;
          start = (commit_modes[m] == 1) ? words_state(commit_value[c]) : state[c];
          for (int na = window.size(); na >= 0; na--) begin
            bit [63:0] e;
            bit f;
            bit [63:0] used;
            e = entry;
            f = entry_fresh;
            if (na > 0) begin
              e = window[na - 1].data;
              f = 1;
            end
            used = f ? e : propagate(e);
            compute_update(c, o.lag_i, o.lag_q, start, cfg, used_high[c], used, f, history[c],
                           tags, steps, r);
            if (candidates == 0) first = r;
            candidates++;
            if (r.carrier == carrier) begin
              if (!found) begin
                found = 1;
                found_config = nc;
                found_commit = commit_modes[m];
                found_aid = na;
                chosen = r;
              end else if (r.record != chosen.record) begin
                other_records.push_back(r.record);
              end
            end
          end
        end
      end
      if (found) r = chosen;

      resolved_total++;
      if (candidates > 1) ambiguous_total++;
      if (!found) begin
        fail($sformatf("carrier of channel %0d (dump %0d, first beat at cycle %0d, last at %0d): expected %016h (frequency %08h phase %08h), got %016h (frequency %08h phase %08h); peak lag %0d phase %04h, %0d readings tried",
                       c, o.dump, o.t_first, o.t_last, first.carrier, first.carrier[63:32], first.carrier[31:0],
                       carrier, carrier[63:32], carrier[31:0], first.peak, first.phase[first.peak], candidates));
        r = first;
        found_config = 0;
        found_commit = commit_modes[0];
        found_aid = window.size();
      end
      last_choice = $sformatf("config %0d/%0d commit %0d aiding %0d/%0d", found_config, config_open.size(),
                              found_commit, found_aid, window.size());
      choice[c] = last_choice;
      last_error[c] = wrap16(longint'(r.phase[r.peak]));
      if (verbose > 1) $display("model: channel %0d dump %0d resolved with %s", c, o.dump, last_choice);

      // keep the reading that matched
      for (int k = 0; k < found_config; k++) writes[config_open[k]].seen_landed = 1;
      if (r.record[46]) begin
        bit [15:0] start_residual;
        start_residual = (found_commit == 1) ? words_state(commit_value[c]).residual : state[c].residual;
        if (!r.state.frequency[23] && r.state.frequency != 0 && r.state.residual < start_residual) wraps[c]++;
        if (r.state.frequency[23] && r.state.residual > start_residual) wraps[c]++;
        if (r.state.integrator == 24'h7FFFFF || r.state.frequency == 24'h7FFFFF) saturated_high[c]++;
        if (r.state.integrator == 24'h800000 || r.state.frequency == 24'h800000) saturated_low[c]++;
      end
      predicted_total += r.predicted;
      near_total += r.near;
      slip_total += $countones(r.record[43:36]);
      state[c] = r.state;
      if (found_commit == 2) state[c] = words_state(commit_value[c]);
      if (found_commit != 0) commit_valid[c] = 0;
      history[c] = r.history;
      if (r.write_unwrap) begin
        for (int a = 0; a < 8; a++) begin
          tag[8 * c + a] = r.tag[a];
          step[8 * c + a] = r.step[a];
        end
      end
      aid[c] = r.used_direct;
      used_high[c] = r.used_direct[31:16];
      fresh[c] = 0;
      for (int k = found_aid; k < window.size(); k++) begin
        aid[c] = window[k].data;
        fresh[c] = 1;
      end
      aid_queue[c] = later;

      if (d != null && verbose > 0 && c == 0)
        $display("model: dump %0d epoch %0d channel 0 powers %0d %0d %0d %0d %0d %0d %0d %0d in_place %0d", d.id, d.epoch, r.power[0], r.power[1], r.power[2], r.power[3], r.power[4], r.power[5], r.power[6], r.power[7], d.in_place);
      if (d != null) begin
        for (int l = 0; l < LAGS; l++) begin
          longint sum;
          int n;
          n = LAGS * c + l;
          sum = d.in_place ? longint'(r.power[l]) : longint'(power_mem[n]) + longint'(r.power[l]);
          power_mem[n] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
          wave_mem[n] = r.wave[l];
        end
        if (d.records != null) begin
          d.records.payload[c] = r.record;
          foreach (other_records[k]) begin
            d.records.alt_beat.push_back(c);
            d.records.alt_value.push_back(other_records[k]);
          end
        end
        d.resolved++;
        if (c == CHANNELS - 1) begin
          if (d.records != null) begin
            d.records.complete = 1;
            d.records.t_sure = t_appear + 64;
          end
          // the last power and lag are written before the last carrier, so the frames are surely pending here
          if (d.power != null) begin
            for (int b = 0; b < FRAME_WORDS; b++) d.power.payload[b] = {power_mem[2 * b + 1], power_mem[2 * b]};
            d.power.complete = 1;
            d.power.t_sure = d.t_last + 64;
            replace_older(d.power, t_appear);
          end
          if (d.waves != null) begin
            for (int b = 0; b < FRAME_WORDS; b++) d.waves.payload[b] = {wave_mem[2 * b + 1], wave_mem[2 * b]};
            d.waves.complete = 1;
            d.waves.t_sure = d.t_last + 64;
            replace_older(d.waves, t_appear);
          end
          dumps.delete(o.dump);
        end
      end
    endfunction

    // downlink

    function int pending_index(int kind);
      for (int n = 0; n < pending.size(); n++) if (pending[n].kind == kind) return n;
      return -1;
    endfunction

    function int pending_count(int kind);
      int count;
      count = 0;
      for (int n = 0; n < pending.size(); n++) if (pending[n].kind == kind) count++;
      return count;
    endfunction

    // a newer power or waveform frame replaces an older one of its type that has not started
    function void replace_older(frame_expect f, longint t);
      int position;
      position = -1;
      foreach (pending[n]) if (pending[n] == f) position = n;
      for (int n = position - 1; n >= 0; n--) begin
        frame_expect g;
        g = pending[n];
        if (g.kind == f.kind && !g.started) begin
          g.t_replaced = t;
          replaced.push_back(g);
          replaced_count[g.kind]++;
          pending.delete(n);
          if (verbose > 0) $display("model: frame of type %0d epoch %0d replaced by epoch %0d", g.kind, g.epoch, f.epoch);
        end
      end
    endfunction

    // record frames leave in ring order; a power or waveform frame is told by its epoch, since a newer one
    // replaces an older one from some cycle between its dump's last beat and its last carrier
    function frame_expect frame_start(int kind, int epoch, longint t_prev_end, longint t_appear);
      frame_expect f;
      longint t_choice;
      int index;
      if (kind < 1 || kind > 3) begin
        fail($sformatf("frame header of unknown type %0d", kind));
        return null;
      end
      index = pending_index(kind);
      if (kind != FRAME_RECORDS) begin
        for (int n = 0; n < pending.size(); n++) if (pending[n].kind == kind && pending[n].epoch == epoch) index = n;
        if (index < 0 || pending[index].epoch != epoch) begin
          foreach (replaced[k]) begin
            if (replaced[k].kind == kind && replaced[k].epoch == epoch) begin
              f = replaced[k];
              replaced.delete(k);
              if (t_appear >= f.t_replaced)
                fail($sformatf("frame of type %0d epoch %0d sent at cycle %0d, after a newer one replaced it at cycle %0d",
                               kind, epoch, t_appear, f.t_replaced));
              replaced_count[kind]--;
              f.started = 1;
              return f;
            end
          end
        end
      end
      if (index < 0) begin
        fail($sformatf("frame of type %0d sent with none pending", kind));
        return null;
      end
      f = pending[index];
      if (f.t_ready < 0 || t_appear <= f.t_ready)
        fail($sformatf("frame of type %0d (epoch %0d) started at cycle %0d before its dump had ended", kind, f.epoch, t_appear));
      t_choice = (t_prev_end > f.t_ready) ? t_prev_end : f.t_ready;
      for (int k = 0; k < kind - 1; k++) begin
        frame_expect h;
        if (pending_index(k + 1) < 0) continue;
        h = pending[pending_index(k + 1)];
        if (h.t_sure >= 0 && h.t_sure < t_choice)
          fail($sformatf("frame of type %0d (epoch %0d) sent while a frame of type %0d (epoch %0d) was pending since cycle %0d",
                         kind, f.epoch, k + 1, h.epoch, h.t_sure));
      end
      if (kind != FRAME_RECORDS) replace_older(f, t_appear);
      f.started = 1;
      return f;
    endfunction

    function void frame_end(frame_expect f);
      for (int n = 0; n < pending.size(); n++) begin
        if (pending[n] == f) begin
          pending.delete(n);
          break;
        end
      end
      if (f.kind == FRAME_RECORDS) ring_used--;
    endfunction

    // register read expectation; known is 0 where the order against the core is free
    function void expect_read(bit [11:0] addr, longint t_lo, output bit [31:0] value, output bit [31:0] known);
      bit racing;
      racing = last_first_beat >= t_lo - 2;
      known = 32'hFFFF_FFFF;
      value = 0;
      case (addr)
        A_ID: value = ID_VALUE;
        A_CTRL, A_CHAN_ENABLE, A_LOOP_GAIN, A_THRESHOLD, A_POWER_EPOCHS: value = reg_now(addr);
        A_STATUS: begin
          value = 0;
          known = 32'hFFFF_FFFC;
        end
        A_WAVE_REQUEST: begin
          value = {31'h0, wave_request};
          if (racing) known = 0;
        end
        A_EPOCH: begin
          value = {16'h0, epoch};
          if (racing) known = 0;
        end
        A_DROPPED: begin
          value = {16'h0, dropped};
          if (racing) known = 0;
        end
        A_LS_CAPTURE, A_LS_COMMIT: known = 0;
        A_LS_WORD0: value = capture[0];
        A_LS_WORD1: value = capture[1];
        A_LS_WORD2: value = capture[2];
        default: value = 0;
      endcase
    endfunction

  endclass

endpackage
