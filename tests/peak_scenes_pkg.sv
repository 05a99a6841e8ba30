package peak_scenes_pkg;
  import cpt_model_pkg::*;

  localparam int BEATS = LAGS / 4;
  localparam int DUMPS = 2;
  localparam bit [15:0] SLIP_THRESHOLD = 16'h0C00;
  localparam bit [15:0] LOCK_THRESHOLD = 16'h0600;

  // Scenes and expected results. The loop gains stay 0 and no aiding is sent, so the rotation angle
  // stays 0 and the bench sets every lag power exactly. The methods are built once in Verilator,
  // where module functions would be copied into every caller.
  class peak_scenes;
    int errors;

    // channel state as the model follows it
    loop_state_t state [CHANNELS];
    bit history [CHANNELS];
    int unwrap_tag [256];
    int unwrap_step [256];
    bit [63:0] aiding [CHANNELS];
    bit [15:0] used_high [CHANNELS];

    int full_power;
    int full_i;
    int full_q;

    // scene of one channel: wanted powers at some lags, lower background powers elsewhere
    int want [LAGS];
    bit want_full [LAGS];
    int background;
    int planned_peak;
    string planned_text;

    // what the block must return, by dump
    int lag_i [DUMPS][CHANNELS][LAGS];
    int lag_q [DUMPS][CHANNELS][LAGS];
    bit [63:0] expected_record [DUMPS][CHANNELS];
    int expected_peak [DUMPS][CHANNELS];
    string scene_text [DUMPS][CHANNELS];
    bit [63:0] expected_carrier [$];
    bit [4:0] expected_carrier_channel [$];

    // how often the peak would move if the running maximum over beats lost power bit b, forced to 0
    // or to 1
    int decided [17][2];

    function new();
      errors = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        state[c] = '{default: 0};
        history[c] = 1'b0;
        aiding[c] = 64'h0;
        used_high[c] = 16'h0;
      end
      for (int a = 0; a < 256; a++) begin
        unwrap_tag[a] = -1;
        unwrap_step[a] = 0;
      end
      foreach (decided[b, f]) decided[b][f] = 0;
      find_full_scale();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s", text);
    endfunction

    // lag powers

    function int power_at(int i, int q, bit [15:0] theta);
      int ir;
      int qr;
      rotate(i, q, theta, ir, qr);
      return lag_power(ir, qr);
    endfunction

    function void orient(int x, int y, int variant, output int i, output int q);
      case (variant % 4)
        0: begin i = x; q = y; end
        1: begin i = -x; q = -y; end
        2: begin i = -y; q = x; end
        default: begin i = y; q = -x; end
      endcase
    endfunction

    function int oriented_power(int x, int y, int variant, bit [15:0] theta);
      int i;
      int q;
      orient(x, y, variant, i, q);
      return power_at(i, q, theta);
    endfunction

    // a lag of exactly the given power: a binary search along one axis, or along the full-scale edge,
    // then a small neighbourhood, since rounding lets the power skip a value now and then. The largest
    // powers need a component at -32768, which only some turns of the lag allow.
    function bit lag_for_power(int target, int variant, bit [15:0] theta, output int i, output int q);
      for (int turn = 0; turn < 4; turn++) begin
        int low;
        int high;
        int middle;
        int x;
        int y;
        bit along_edge;
        along_edge = oriented_power(32767, 0, variant + turn, theta) < target;
        low = 0;
        high = 32767;
        while (low < high) begin
          middle = (low + high) / 2;
          x = along_edge ? 32767 : middle;
          y = along_edge ? middle : 0;
          if (oriented_power(x, y, variant + turn, theta) < target) low = middle + 1;
          else high = middle;
        end
        for (int distance = 0; distance <= 8; distance++) begin
          for (int dx = -distance; dx <= distance; dx++) begin
            for (int dy = -distance; dy <= distance; dy++) begin
              if (dx != -distance && dx != distance && dy != -distance && dy != distance) continue;
              x = along_edge ? 32767 - dx : low + dx;
              y = along_edge ? low + dy : dy;
              orient(x, y, variant + turn, i, q);
              if (i < -32768 || i > 32767 || q < -32768 || q > 32767) continue;
              if (power_at(i, q, theta) == target) return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function void find_full_scale();
      int corner [2];
      corner[0] = -32768;
      corner[1] = 32767;
      full_power = -1;
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          int p;
          p = power_at(corner[a], corner[b], 16'h0000);
          if (p > full_power) begin
            full_power = p;
            full_i = corner[a];
            full_q = corner[b];
          end
        end
      end
    endfunction

    // channel scenes

    function string place_word(bit earlier);
      return earlier ? "in an earlier beat" : "in a later beat";
    endfunction

    function void plan(string text, int peak, int ceiling);
      for (int l = 0; l < LAGS; l++) begin
        want[l] = -1;
        want_full[l] = 1'b0;
      end
      background = ceiling;
      planned_peak = peak;
      planned_text = text;
    endfunction

    function void put(int lag, int power);
      want[lag] = power;
    endfunction

    function void put_full(int lag);
      want_full[lag] = 1'b1;
    endfunction

    function int peak_by_beats(int power [LAGS], int bit_index, int forced);
      int best;
      int best_lag;
      best = 0;
      best_lag = 0;
      for (int k = 0; k < BEATS; k++) begin
        int beat_best;
        int beat_lag;
        int value;
        beat_best = power[4 * k];
        beat_lag = 4 * k;
        for (int s = 1; s < 4; s++) begin
          if (power[4 * k + s] > beat_best) begin
            beat_best = power[4 * k + s];
            beat_lag = 4 * k + s;
          end
        end
        value = forced ? (beat_best | (1 << bit_index)) : (beat_best & ~(1 << bit_index));
        if (k == 0 || value > best) begin
          best = value;
          best_lag = beat_lag;
        end
      end
      return best_lag;
    endfunction

    // lags of the planned scene, then the update that the model gives for them
    function void build(int n, int c);
      bit [15:0] theta;
      channel_config_t cfg;
      update_t r;
      int lags_i [LAGS];
      int lags_q [LAGS];
      int tags [8];
      int steps [8];
      int peak;
      bit [63:0] used;

      theta = state[c].residual + used_high[c];
      for (int l = 0; l < LAGS; l++) begin
        int i;
        int q;
        int target;
        if (want_full[l]) begin
          i = full_i;
          q = full_q;
        end else begin
          target = want[l];
          if (target < 0) target = (background <= 1) ? 0 : ((background - 1) * (2 + (l * 7) % 6)) / 8;
          if (!lag_for_power(target, c + l, theta, i, q)) begin
            fail($sformatf("dump %0d channel %0d: no lag gives power %0d", n, c, target));
            i = 0;
            q = 0;
          end
        end
        lags_i[l] = i;
        lags_q[l] = q;
        lag_i[n][c][l] = i;
        lag_q[n][c][l] = q;
      end

      cfg.enable = 1'b1;
      cfg.kp = 16'd0;
      cfg.ki = 16'd0;
      cfg.slip_threshold = SLIP_THRESHOLD;
      cfg.lock_threshold = LOCK_THRESHOLD;
      for (int a = 0; a < 8; a++) begin
        tags[a] = unwrap_tag[8 * c + a];
        steps[a] = unwrap_step[8 * c + a];
      end
      used = propagate(aiding[c]);
      compute_update(c, lags_i, lags_q, state[c], cfg, used_high[c], used, 1'b0, history[c], tags, steps, r);

      // the peak as the specification gives it: largest power, lowest lag on equal power
      peak = 0;
      for (int l = 1; l < LAGS; l++) if (r.power[l] > r.power[peak]) peak = l;
      if (peak != planned_peak)
        fail($sformatf("dump %0d channel %0d (%s): the scene has its peak at lag %0d, not %0d", n, c, planned_text, peak,
                       planned_peak));
      for (int b = 0; b < 17; b++) begin
        for (int forced = 0; forced < 2; forced++) begin
          if (peak_by_beats(r.power, b, forced) != peak) decided[b][forced]++;
        end
      end

      expected_peak[n][c] = peak;
      expected_record[n][c] = r.record;
      scene_text[n][c] = planned_text;
      expected_carrier.push_back(r.carrier);
      expected_carrier_channel.push_back(5'(c));
      state[c] = r.state;
      history[c] = r.history;
      for (int a = 0; a < 8; a++) begin
        unwrap_tag[8 * c + a] = r.tag[a];
        unwrap_step[8 * c + a] = r.step[a];
      end
      aiding[c] = r.used_direct;
      used_high[c] = r.used_direct[31:16];
    endfunction

    // a rival one below the peak at every power bit b, with P = 2^b + k 2^(b+1) and P - 1, which differ in
    // bit b and every bit below it; the first half has the rival in an earlier beat and k = 0, the second
    // has the peak first and P near 40,000
    function void scene_bits(int n);
      for (int c = 0; c < CHANNELS; c++) begin
        int b;
        int power;
        int peak;
        int rival;
        b = c % 16;
        if (c < 16) begin
          power = 1 << b;
          rival = 4 * (b % 6) + (b + 1) % 4;
          peak = 4 * (11 - b % 5) + b % 4;
        end else begin
          power = (1 << b) + ((40000 - (1 << b)) / (2 << b)) * (2 << b);
          peak = 4 * (b % 6) + (b + 2) % 4;
          rival = 4 * (11 - b % 5) + (b + 3) % 4;
        end
        plan($sformatf("bit %0d, %0d against %0d %s", b, power, power - 1, place_word(c < 16)),
             peak, power - 1);
        put(peak, power);
        put(rival, power - 1);
        build(n, c);
      end
    endfunction

    // margins under 64: the rival at 128k + 63 and the peak above it by d, across the step of bit 6, at
    // magnitudes from 63 to full scale; then margins within one step of bit 6, some inside one beat
    function void scene_close(int n);
      int gap [10];
      int same_gap [12];
      gap = '{1, 2, 3, 7, 15, 16, 31, 32, 47, 63};
      same_gap = '{1, 2, 9, 30, 58, 1, 1, 5, 17, 58, 3, 1};
      for (int c = 0; c < 20; c++) begin
        int i;
        int k;
        int power;
        int peak;
        int rival;
        i = c % 10;
        k = (c < 10) ? (i * 350) / 9 : ((9 - i) * 350) / 9;
        power = 128 * k + 63 + gap[i];
        if (c < 10) begin
          peak = 4 * (6 + i % 6) + i % 4;
          rival = 4 * (i % 6) + (i + 2) % 4;
        end else begin
          peak = 4 * (i % 6) + (i + 1) % 4;
          rival = 4 * (6 + i % 6) + (i + 3) % 4;
        end
        plan($sformatf("%0d against %0d %s", power, 128 * k + 63, place_word(c < 10)), peak,
             128 * k + 63);
        put(peak, power);
        put(rival, 128 * k + 63);
        build(n, c);
      end
      for (int c = 20; c < CHANNELS; c++) begin
        int i;
        int rival_power;
        int power;
        int peak;
        int rival;
        int third;
        string where;
        i = c - 20;
        rival_power = 128 * (i * 29) + 69;
        power = rival_power + same_gap[i];
        peak = 4 * ((i * 5) % 12) + i % 4;
        if (i % 2 == 0) rival = 4 * ((i * 5 + 7) % 12) + (i + 1) % 4;
        else rival = 4 * ((i * 5) % 12) + (i + 1 + (i / 2) % 3) % 4;
        third = (peak + 24) % LAGS;
        if (third == rival) third = (third + 5) % LAGS;
        where = "in another beat";
        if (i % 2) where = "in its beat";
        plan($sformatf("%0d against %0d %s and %0d", power, rival_power, where, rival_power - 1), peak, rival_power - 1);
        put(peak, power);
        put(rival, rival_power);
        put(third, rival_power - 1);
        build(n, c);
      end
    endfunction

    // ties: the lowest lag wins, across beats, inside a beat, at full scale and near zero
    function void scene_ties(int n);
      int pair_low [6];
      int pair_high [6];
      int c;
      int power;
      pair_low = '{0, 0, 0, 1, 1, 2};
      pair_high = '{1, 2, 3, 2, 3, 3};

      plan("tie of lags 0 and 47", 0, 20000);
      put(0, 20000);
      put(47, 20000);
      build(n, 0);
      plan("tie of lags 3 and 44", 3, 19000);
      put(3, 19000);
      put(44, 19000);
      build(n, 1);
      plan("tie of lags 43 and 44", 43, 12345);
      put(43, 12345);
      put(44, 12345);
      build(n, 2);
      plan("tie of lags 3 and 4", 3, 8000);
      put(3, 8000);
      put(4, 8000);
      build(n, 3);
      for (int k = 0; k < 6; k++) begin
        int beat;
        beat = (k * 5 + 1) % BEATS;
        power = 3000 + 4096 * k;
        plan($sformatf("tie of slots %0d and %0d in beat %0d", pair_low[k], pair_high[k], beat), 4 * beat + pair_low[k],
             power);
        put(4 * beat + pair_low[k], power);
        put(4 * beat + pair_high[k], power);
        build(n, 4 + k);
      end
      plan("tie of the four slots of the last beat", 44, 30000);
      for (int s = 0; s < 4; s++) put(44 + s, 30000);
      build(n, 10);
      plan("tie of the four slots of the first beat", 0, 4444);
      for (int s = 0; s < 4; s++) put(s, 4444);
      build(n, 11);
      plan("every lag at 12345", 0, 12345);
      for (int l = 0; l < LAGS; l++) put(l, 12345);
      build(n, 12);
      plan("every lag at zero", 0, 0);
      build(n, 13);
      plan("tie of lags 17, 30 and 46", 17, 25000);
      put(17, 25000);
      put(30, 25000);
      put(46, 25000);
      build(n, 14);
      plan("full-scale tie of lags 9 and 38", 9, full_power);
      put_full(9);
      put_full(38);
      build(n, 15);
      plan("full-scale tie of slots 1 and 2 in beat 7", 29, full_power);
      put_full(29);
      put_full(30);
      build(n, 16);
      plan("tie at power 1 of lags 22 and 23", 22, 0);
      put(22, 1);
      put(23, 1);
      build(n, 17);
      plan("tie at power 1 of lags 46 and 47", 46, 0);
      put(46, 1);
      put(47, 1);
      build(n, 18);
      plan("tie of lags 5 and 20 beaten by one at lag 33", 33, 16000);
      put(5, 16000);
      put(20, 16000);
      put(33, 16001);
      build(n, 19);
      plan("tie of lags 30 and 31 over lag 2 one below", 30, 16383);
      put(2, 16383);
      put(30, 16384);
      put(31, 16384);
      build(n, 20);

      // ties at a step of bit 6, with a lag one below between them
      c = 21;
      for (int k = 0; k < 11; k++) begin
        int first;
        int second;
        int between;
        power = 128 * (k * 31 + 1) + 64;
        first = 4 * (k % 5) + k % 4;
        second = 4 * (11 - k % 4) + (k + 2) % 4;
        between = 4 * (5 + k % 4) + (k + 1) % 4;
        plan($sformatf("tie at %0d of lags %0d and %0d, lag %0d one below", power, first, second, between), first,
             power - 1);
        put(first, power);
        put(second, power);
        put(between, power - 1);
        build(n, c);
        c++;
      end
    endfunction

    // the peak at every slot of the first and last beats and spread over the others, with a rival one
    // below in an earlier or later beat, at full scale, near zero and between
    function void scene_places(int n);
      int place [CHANNELS];
      for (int s = 0; s < 4; s++) begin
        place[s] = s;
        place[4 + s] = 44 + s;
      end
      for (int c = 8; c < CHANNELS; c++) place[c] = 4 + ((c - 8) * 13) % 40;
      for (int c = 0; c < CHANNELS; c++) begin
        int peak;
        int rival;
        int power;
        peak = place[c];
        if (peak < 4 || (c % 2 == 1 && peak < 44)) rival = peak + 4 + (c % 3);
        else rival = peak - 4 - (c % 3);
        if (rival > LAGS - 1) rival = LAGS - 1;
        case (c % 4)
          0: power = full_power;
          1: power = 2 + (c % 3);
          2: power = 128 * (c * 11) + 64;
          default: power = 1000 * c + 7;
        endcase
        plan($sformatf("peak at lag %0d with %0d, lag %0d one below", peak, power, rival), peak, power - 1);
        if (power == full_power) put_full(peak);
        else put(peak, power);
        put(rival, power - 1);
        build(n, c);
      end
    endfunction

    // a record frame of dump n: header, one record a channel, trailer
    function void check_frame(int n, bit [63:0] header, bit [63:0] records [$], bit [63:0] trailer);
      bit [63:0] expected_header;
      bit [63:0] expected_trailer;
      expected_header = {4'(FRAME_RECORDS), 28'h0, 16'(n), 16'd33};
      expected_trailer = {4'hF, 4'(FRAME_RECORDS), 7'h0, 1'b0, 32'h0, 16'd32};
      if (header != expected_header) fail($sformatf("frame %0d header %016h, expected %016h", n, header, expected_header));
      if (trailer != expected_trailer)
        fail($sformatf("frame %0d trailer %016h, expected %016h", n, trailer, expected_trailer));
      if (records.size() != CHANNELS) begin
        fail($sformatf("frame %0d holds %0d records", n, records.size()));
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (int'(records[c][35:30]) != expected_peak[n][c])
          fail($sformatf("dump %0d channel %0d (%s): peak lag %0d, expected %0d", n, c, scene_text[n][c],
                         records[c][35:30], expected_peak[n][c]));
        if (records[c] != expected_record[n][c])
          fail($sformatf("dump %0d channel %0d (%s): record %016h, expected %016h", n, c, scene_text[n][c], records[c],
                         expected_record[n][c]));
      end
    endfunction

    function void check_carrier(bit [4:0] channel, bit [63:0] carrier);
      if (expected_carrier.size() == 0) begin
        fail($sformatf("carrier of channel %0d with none expected", channel));
        return;
      end
      if (channel != expected_carrier_channel[0] || carrier != expected_carrier[0])
        fail($sformatf("carrier %016h of channel %0d, expected %016h of channel %0d", carrier, channel,
                       expected_carrier[0], expected_carrier_channel[0]));
      void'(expected_carrier.pop_front());
      void'(expected_carrier_channel.pop_front());
    endfunction

    function void report();
      for (int b = 0; b < 16; b++)
        $display("bench: power bit %0d moves the peak of %0d channels when lost at 0 and %0d at 1", b, decided[b][0],
                 decided[b][1]);
    endfunction
  endclass

endpackage
