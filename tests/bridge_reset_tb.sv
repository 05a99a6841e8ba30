`timescale 1ns / 1ps

module bridge_reset_tb;

  localparam real FABRIC_PERIOD = 20.002;
  localparam real START_ANCHOR = -20.0;
  localparam real START_STEP = 1.25;
  localparam int MIN_TRIALS = 2000;
  localparam int FAILURE_LIMIT = 200;
  localparam int POLL_LIMIT = 40;
  localparam int WAIT_LIMIT = 100;

  // long resets
  localparam int LONG_CYCLES = 60;
  localparam int LONG_AFTER = 8;
  localparam int MIN_LONG_TRIALS = 60;
  localparam int MIN_LONG_REFUSED = 30;

  // A long reset must not hold a transfer. The request leaves the fabric half at the next fabric edge and is answered
  // by the core half no earlier than the fourth core edge after it. The answer then returns through a two-stage
  // synchronizer to the registered hreadyout, three fabric edges. That is about six fabric cycles for a transfer that
  // the reset does not meet. Ten are allowed, so that an answer delayed by a few core cycles when the request meets
  // the assertion still passes, while one held to the release, 60 core cycles later, fails.
  localparam real END_BOUND = 10.0 * FABRIC_PERIOD;

  // certain windows
  localparam int MIN_WINDOW_TRIALS = 20;

  // core edges after the pass-on, over every trial of the single-transfer sweeps
  localparam int MIN_RULE_REFUSED = 450;
  localparam int MIN_RULE_KEPT = 100;
  localparam int MIN_RULE_CLEARED = 800;

  // transfers that follow a THRESHOLD write
  localparam int MIN_FOLLOW_WINDOW = 200;
  localparam int MIN_FOLLOW_REFUSED = 150;
  localparam int MIN_FOLLOW_CARRIED = 200;
  localparam logic [31:0] LEAD_DATA = 32'h0123_4567;

  // clk_core stopped during a held reset
  localparam int STOP_CYCLES = 16;
  localparam int MIN_STOP_TRIALS = 60;
  localparam int MIN_STOP_PASSED = 15;
  localparam int MIN_STOP_AFTER = 8;

  // A transfer decided while the clock is stopped can only be answered by the fabric side. Its decision comes at the
  // latest two edges after the end of the transfer before it, and an ERROR takes two cycles, so four fabric cycles
  // from the address phase are enough for every gap.
  localparam real FABRIC_BOUND = 4.0 * FABRIC_PERIOD;

  // The probe at fewer core cycles runs the clock again this long after the assertion, well inside WAIT_LIMIT.
  localparam real PROBE_RESTART = 30.0 * FABRIC_PERIOD;

  // Two events in the same picosecond are a race in a zero-delay simulation, so edge counts from them are not used.
  localparam real EDGE_GUARD = 0.0005;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CHAN_ENABLE = 12'h00C;
  localparam logic [11:0] LOOP_GAIN = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] WAVE_REQUEST = 12'h01C;
  localparam logic [11:0] LS_COMMIT = 12'h034;
  localparam logic [11:0] LS_WORD0 = 12'h040;

  real core_period;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         corr_valid = 1'b0;
  logic         corr_ready;
  logic [127:0] corr_data = '0;
  logic         corr_first = 1'b0;
  logic         car_valid;
  logic         car_ready = 1'b1;
  logic [63:0]  car_data;
  logic [4:0]   car_channel;
  logic         dir_valid = 1'b0;
  logic         dir_ready;
  logic [63:0]  dir_data = '0;
  logic [4:0]   dir_channel = '0;
  logic         dl_valid;
  logic         dl_ready = 1'b1;
  logic [63:0]  dl_data;
  logic         dl_first;
  logic         dl_last;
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
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cpt dut (.*);

  // the tracker is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  // clk_core is held low in place of a rising edge while core_stopped is set
  bit core_stopped = 1'b0;
  int core_halts = 0;
  realtime core_halted = -1.0;
  realtime core_resumed = -1.0;

  // core clock, with each half rounded to the picosecond so that the period stays exact
  initial begin
    real high;
    if (!$value$plusargs("core_period=%f", core_period)) begin
      $fatal(1, "bridge reset: no +core_period=NS given");
    end
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high);
      if (core_stopped) begin
        core_halts++;
        core_halted = $realtime;
        wait (!core_stopped);
        core_resumed = $realtime;
      end
      clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // rising edges seen at the pins since the start of the trial
  realtime core_edges[$];
  realtime fabric_edges[$];

  always @(posedge clk_core) core_edges.push_back($realtime);
  always @(posedge clk_fabric) fabric_edges.push_back($realtime);

  function automatic realtime edge_after(input bit core, input realtime moment, input int count);
    int seen = 0;
    int size = core ? core_edges.size() : fabric_edges.size();
    for (int i = 0; i < size; i++) begin
      realtime tick = core ? core_edges[i] : fabric_edges[i];
      if (tick > moment) begin
        seen++;
        if (seen == count) return tick;
      end
    end
    return -1.0;
  endfunction

  function automatic realtime edge_before(input bit core, input realtime moment);
    realtime last = -1.0;
    int size = core ? core_edges.size() : fabric_edges.size();
    for (int i = 0; i < size; i++) begin
      realtime tick = core ? core_edges[i] : fabric_edges[i];
      if (tick < moment) last = tick;
    end
    return last;
  endfunction

  function automatic bit near_edge(input bit core, input realtime moment);
    int size = core ? core_edges.size() : fabric_edges.size();
    for (int i = 0; i < size; i++) begin
      realtime tick = core ? core_edges[i] : fabric_edges[i];
      if (tick - moment < EDGE_GUARD && moment - tick < EDGE_GUARD) return 1'b1;
    end
    return 1'b0;
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    int          gap;
  } access_t;

  typedef struct {
    bit          form_ok;
    bit          hung;
    logic        error;
    logic [31:0] rdata;
    realtime     address_edge;
    realtime     end_edge;
  } response_t;

  typedef struct {
    bit          passed;
    logic        error;
    logic [31:0] rdata;
    logic [31:0] value;
    real         end_time;
    bit          clear;
    bit          early;
    bit          done_before;
    bit          done_after;
    bit          undefined;
    bit          certain_error;
    bit          served;
    int          gap;
    bit          window;
    bit          fabric_passes;
    bit          rule_refused;
    bit          rule_carried;
    bit          certain_carried;
    bit          cleared;
  } result_t;

  int trials = 0;
  int failures = 0;
  bit incomplete = 1'b0;
  bit bus_hung = 1'b0;
  realtime last_end = -1.0;

  // single-transfer trials by the core edges after the pass-on
  int rule_refused_count = 0;
  int rule_kept_count = 0;
  int rule_cleared_count = 0;
  int rule_either_count = 0;

  function automatic void note(inout string problem, input string text);
    problem = problem == "" ? text : {problem, ", ", text};
  endfunction

  task automatic drive_address(input access_t access);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= access.address;
    ahb_hwrite <= access.write;
    ahb_hsize <= 3'd2;
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // Transfers in order, each with its address phase sampled gap edges after the edge that ends the one before. With a
  // gap of 0 the next address phase is driven during the data phase, so that it is sampled at that edge. Responses
  // are sampled at the falling edge before each rising edge, because every slave output is registered.
  task automatic transfer_sequence(input access_t accesses[$], output response_t responses[$]);
    logic ready;
    int waits = 0;

    responses = {};
    drive_address(accesses[0]);
    do begin
      @(negedge clk_fabric);
      ready = ahb_hreadyout;
      @(posedge clk_fabric);
      waits++;
    end while (ready !== 1'b1 && waits < WAIT_LIMIT);

    foreach (accesses[i]) begin
      response_t response;
      logic error = 1'bx;
      logic error_first = 1'b0;
      response.form_ok = 1'b1;
      response.hung = 1'b0;
      response.error = 1'bx;
      response.rdata = 'x;
      response.address_edge = $realtime;
      response.end_edge = $realtime;
      ahb_hwdata <= accesses[i].wdata;
      if (i + 1 < accesses.size() && accesses[i + 1].gap == 0) drive_address(accesses[i + 1]);
      else drive_idle();
      if (ready !== 1'b1) begin
        response.form_ok = 1'b0;
        response.hung = 1'b1;
        bus_hung = 1'b1;
        drive_idle();
        responses.push_back(response);
        break;
      end
      waits = 0;

      // data phase
      forever begin
        @(negedge clk_fabric);
        ready = ahb_hreadyout;
        error = ahb_hresp;
        response.rdata = ahb_hrdata;
        @(posedge clk_fabric);
        waits++;
        if ($isunknown({ready, error})) begin
          response.form_ok = 1'b0;
          break;
        end
        if (ready) begin
          if (error != error_first) response.form_ok = 1'b0;
          break;
        end
        if (error_first) response.form_ok = 1'b0;
        error_first = error;
        if (waits >= WAIT_LIMIT) begin
          response.form_ok = 1'b0;
          response.hung = 1'b1;
          break;
        end
      end
      response.error = error;
      response.end_edge = $realtime;
      last_end = $realtime;
      responses.push_back(response);
      if (response.hung) begin
        bus_hung = 1'b1;
        drive_idle();
        break;
      end

      // next address phase, unless it was sampled at this edge
      if (i + 1 < accesses.size() && accesses[i + 1].gap > 0) begin
        repeat (accesses[i + 1].gap - 1) @(posedge clk_fabric);
        drive_address(accesses[i + 1]);
        waits = 0;
        do begin
          @(negedge clk_fabric);
          ready = ahb_hreadyout;
          @(posedge clk_fabric);
          waits++;
        end while (ready !== 1'b1 && waits < WAIT_LIMIT);
      end
    end

    // transfers never started
    while (responses.size() < accesses.size()) begin
      response_t missing;
      missing.form_ok = 1'b0;
      missing.hung = 1'b0;
      missing.error = 1'bx;
      missing.rdata = 'x;
      missing.address_edge = $realtime;
      missing.end_edge = $realtime;
      responses.push_back(missing);
    end
  endtask

  // one transfer, started just after a rising edge of clk_fabric and ended at the edge that completes its data phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output response_t response);
    access_t accesses[$];
    response_t responses[$];
    accesses.push_back('{write, address, wdata, 0});
    transfer_sequence(accesses, responses);
    response = responses[0];
  endtask

  // ID polled until OKAY
  task automatic poll_id(inout string problem);
    response_t response;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      transfer(1'b0, ID, '0, response);
      if (!response.form_ok) begin
        note(problem, "bad response form on ID");
        return;
      end
      if (!response.error) begin
        if (response.rdata[31:8] !== 24'h435054) note(problem, $sformatf("ID read 0x%08h", response.rdata));
        return;
      end
    end
    note(problem, "ID never answered OKAY");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, inout string problem);
    response_t response;
    transfer(1'b0, address, '0, response);
    value = response.rdata;
    if (!response.form_ok || response.error) note(problem, "register read not answered OKAY");
  endtask

  // known state before each trial
  task automatic settle(input logic [11:0] address, inout string problem);
    logic [31:0] value;
    @(negedge clk_fabric);
    if (bus_hung) begin
      rst_fabric_n = 1'b0;
      bus_hung = 1'b0;
    end
    rst_core_n = 1'b0;
    #(3.0 * core_period);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    @(posedge clk_fabric);
    poll_id(problem);
    read_register(address, value, problem);
    if (value !== 32'h0) note(problem, $sformatf("register read 0x%08h before the trial", value));
  endtask

  // register value that a read trial must tell from the reset value
  task automatic preload(input logic [11:0] address, input logic [31:0] data, inout string problem);
    response_t response;
    logic [31:0] value;
    transfer(1'b1, address, data, response);
    if (!response.form_ok || response.error) note(problem, "preload write not answered OKAY");
    read_register(address, value, problem);
    if (value !== data) note(problem, $sformatf("register read 0x%08h after the preload", value));
  endtask

  // fabric edges from the first recorded edge of a trial to its address phase, so that the pulse comes after that edge
  function automatic int lead_edges(input bit pulse, input real start);
    return pulse && start < 0.0 ? $rtoi($ceil((1.0 - start) / FABRIC_PERIOD)) + 1 : 1;
  endfunction

  // The outcome of one transfer against the rules, counted in the clock edges recorded during the trial. The decision
  // of a transfer that follows the one before within two edges may come at any edge up to the second after that
  // transfer's end, so every edge that can pass it on is tried, and an outcome is certain only if it is certain for
  // each of them. The fabric side cannot see a reset before its assertion, so a transfer decided before it is passed
  // on.
  function automatic void judge(input bit write, input logic [31:0] data, input response_t response,
                                input realtime previous_end, input bit pulse, input bit long_reset,
                                input realtime asserted, input realtime released, input logic [31:0] value,
                                inout string problem, output result_t result);
    realtime next_fabric;
    realtime last_decision;
    realtime early_bound;
    realtime carry_edge;
    realtime core_third;
    realtime error_from;
    realtime error_to;
    realtime served_from;
    realtime access_from;
    realtime last_core;
    realtime third_early;
    realtime third_late;
    bit carried_before = 1'b0;
    bit carried_after = 1'b0;
    bit exact_read = 1'b1;
    int passes;

    result.passed = 1'b0;
    result.error = response.error;
    result.rdata = response.rdata;
    result.value = value;
    result.end_time = response.end_edge - response.address_edge;
    result.clear = 1'b0;
    result.early = 1'b0;
    result.done_before = 1'b0;
    result.done_after = 1'b0;
    result.undefined = 1'b0;
    result.certain_error = 1'b0;
    result.served = 1'b0;
    result.window = 1'b0;
    result.fabric_passes = 1'b0;
    result.rule_refused = 1'b0;
    result.rule_carried = 1'b0;
    result.certain_carried = 1'b0;
    result.cleared = 1'b0;
    result.gap = previous_end < 0.0 ? 99
      : $rtoi($floor((response.address_edge - previous_end) / FABRIC_PERIOD + 0.5));
    passes = result.gap >= 2 ? 1 : 3 - result.gap;

    // edge counts
    if (pulse && response.form_ok) begin
      next_fabric = edge_after(1'b0, response.address_edge, 1);
      last_decision = edge_after(1'b0, response.address_edge - EDGE_GUARD, passes);
      early_bound = edge_after(1'b1, next_fabric, 3);
      carry_edge = edge_after(1'b1, next_fabric - EDGE_GUARD, 4);
      core_third = edge_after(1'b1, released, 3);
      error_from = edge_after(1'b0, asserted, 3);
      error_to = edge_after(1'b0, core_third, 1);
      served_from = edge_after(1'b0, core_third, 3);
      access_from = edge_after(1'b1, released - EDGE_GUARD, 5);
      last_core = edge_before(1'b1, asserted);
      if (next_fabric < 0.0 || last_decision < 0.0 || early_bound < 0.0 || carry_edge < 0.0 || core_third < 0.0
          || error_from < 0.0 || error_to < 0.0 || served_from < 0.0 || access_from < 0.0) begin
        note(problem, "too few clock edges recorded");
      end
      result.clear = !near_edge(1'b1, asserted) && !near_edge(1'b0, asserted) && !near_edge(1'b1, released)
        && !near_edge(1'b0, released) && !near_edge(1'b0, core_third);
      for (int k = 1; k <= passes; k++) begin
        if (near_edge(1'b1, edge_after(1'b0, response.address_edge, k))) result.clear = 1'b0;
      end

      // The sweep counts against the third core edge after the next fabric edge, one core cycle before the earliest
      // edge at which the core can carry out the transfer. Whether it may have been carried out before the assertion
      // is decided by the fourth edge, and events in the same picosecond are taken in the order that permits more. A
      // read may return undefined data whenever the last core edge before the assertion comes before the answer,
      // because the access can fall on that edge.
      result.early = asserted < early_bound;
      result.done_before = asserted > carry_edge - EDGE_GUARD;
      result.done_after = response.end_edge > access_from;
      result.undefined = result.done_before && last_core < response.end_edge;
      result.window = result.clear && response.address_edge > error_from - EDGE_GUARD
        && response.address_edge < error_to + EDGE_GUARD;
      result.certain_error = result.window && result.gap >= 2;
      result.served = result.clear && response.address_edge > served_from - EDGE_GUARD;
      result.fabric_passes = asserted > last_decision + EDGE_GUARD || result.served;

      // Core edges c1 to c6 after each edge that can pass the transfer on. Each comparison takes the reading of a
      // same-picosecond event that makes the outcome less certain.
      third_early = edge_after(1'b1, released - EDGE_GUARD, 3);
      third_late = edge_after(1'b1, released + EDGE_GUARD, 3);
      result.rule_refused = 1'b1;
      result.rule_carried = 1'b1;
      for (int k = 1; k <= passes; k++) begin
        realtime pass = edge_after(1'b0, response.address_edge, k);
        realtime first_early = edge_after(1'b1, pass - EDGE_GUARD, 1);
        realtime second_late = edge_after(1'b1, pass + EDGE_GUARD, 2);
        realtime fifth_late = edge_after(1'b1, pass + EDGE_GUARD, 5);
        realtime sixth_late = edge_after(1'b1, pass + EDGE_GUARD, 6);
        if (pass < 0.0 || first_early < 0.0 || second_late < 0.0 || fifth_late < 0.0 || sixth_late < 0.0
            || third_early < 0.0 || third_late < 0.0) begin
          note(problem, "too few clock edges recorded after the pass-on");
          result.rule_refused = 1'b0;
          result.rule_carried = 1'b0;
          break;
        end
        if (!(asserted < first_early - EDGE_GUARD && third_early >= second_late)) result.rule_refused = 1'b0;
        if (third_late < first_early) begin
          carried_before = 1'b1;
        end else if (asserted > fifth_late + EDGE_GUARD) begin
          carried_after = 1'b1;
          if (asserted < sixth_late + EDGE_GUARD) exact_read = 1'b0;
        end else begin
          result.rule_carried = 1'b0;
        end
      end
      result.certain_carried = result.rule_carried && result.fabric_passes;
      result.cleared = result.certain_carried && carried_after && !carried_before;
    end

    if (response.form_ok && !pulse) begin
      if (response.error) note(problem, "ERROR with no reset");
      else if (write && value !== data) note(problem, "write did not take effect");
      else if (!write && (response.rdata !== data || value !== data)) begin
        note(problem, "read did not return the value");
      end
    end else if (response.form_ok) begin
      if (result.certain_error && response.error !== 1'b1) note(problem, "OKAY in the certain ERROR window");
      if (result.served && response.error !== 1'b0) note(problem, "ERROR where the transfer must be served");
      if (response.error) begin
        if (write && value !== 32'h0) note(problem, "ERROR write changed the register");
      end else begin
        if (!result.done_before && !result.done_after) begin
          note(problem, "OKAY, but carried out neither before the assertion nor after the reset");
        end
        if (write && result.early) begin
          if (value !== data) note(problem, "OKAY write did not take effect");
        end else if (write) begin
          if (!(result.done_before && value === 32'h0) && !(result.done_after && value === data)) begin
            note(problem, "OKAY write left a value that no order gives");
          end
        end else if (!(result.done_after && response.rdata === 32'h0)
                     && !(result.done_before && (response.rdata === data || result.undefined))) begin
          note(problem, "OKAY read returned data that no order gives");
        end
      end
      if (!write && value !== 32'h0) note(problem, "the reset left the register set");

      // A refused transfer is ERROR whether the fabric side or the core half refused it. A transfer that the core
      // edges let through is carried out if it was passed on at all, so an OKAY must show it exactly, and only the
      // fabric side can have answered ERROR.
      if (result.rule_refused && response.error !== 1'b1) begin
        note(problem, $sformatf("OKAY where the core edges make ERROR certain (pass-on %0.3f ns, asserted %0.3f ns)",
          next_fabric - response.address_edge, asserted - response.address_edge));
      end
      if (result.rule_carried && response.error === 1'b1 && result.fabric_passes) begin
        note(problem, $sformatf("ERROR where the transfer must be passed on and carried out (gap %0d)", result.gap));
      end
      if (result.rule_carried && response.error === 1'b0) begin
        if (write && !(carried_before && value === data) && !(carried_after && value === 32'h0)) begin
          note(problem, $sformatf("OKAY write carried out %s the reset left 0x%08h",
            carried_before ? "after" : "before", value));
        end
        if (!write && !(carried_before && response.rdata === 32'h0)
            && !(carried_after && (response.rdata === data || !exact_read))) begin
          note(problem, $sformatf("OKAY read carried out %s the reset returned 0x%08h",
            carried_before ? "after" : "before", response.rdata));
        end
      end
    end

    if (long_reset && response.form_ok) begin
      if (response.end_edge >= released) note(problem, "ended after the release");
      if (result.end_time > END_BOUND) begin
        note(problem, $sformatf("ended %0.3f ns after its address phase", result.end_time));
      end
    end
  endfunction

  // One write or read, with a core reset pulse placed relative to the edge that samples its address phase. A read
  // trial first writes data to the register, so that the value before the reset differs from the reset value. The
  // edges that the rules count from are taken from the pin events recorded during the trial.
  task automatic trial(input string name, input bit write, input logic [11:0] address, input logic [31:0] data,
                       input bit pulse, input bit long_reset, input real start, input real width,
                       output result_t result);
    string problem = "";
    response_t response;
    logic [31:0] value;
    realtime address_time;
    realtime previous_end;
    realtime asserted = 0.0;
    realtime released = 0.0;
    bit pulse_done;
    int lead;

    settle(address, problem);
    if (!write) preload(address, data, problem);

    core_edges.delete();
    fabric_edges.delete();
    @(posedge clk_fabric);
    lead = lead_edges(pulse, start);
    address_time = $realtime + lead * FABRIC_PERIOD;
    pulse_done = !pulse;
    fork
      if (pulse) begin
        #(address_time + start - $realtime) rst_core_n = 1'b0;
        asserted = $realtime;
        #(width) rst_core_n = 1'b1;
        released = $realtime;
        pulse_done = 1'b1;
      end
    join_none

    repeat (lead - 1) @(posedge clk_fabric);
    previous_end = last_end;
    transfer(write, address, write ? data : 32'h0, response);
    if (response.address_edge - address_time > 0.0005 || address_time - response.address_edge > 0.0005) begin
      note(problem, "address phase not sampled at the planned edge");
    end
    if (!response.form_ok) note(problem, "bad response form");

    wait (pulse_done);
    @(posedge clk_fabric);
    poll_id(problem);
    read_register(address, value, problem);

    judge(write, data, response, previous_end, pulse, long_reset, asserted, released, value, problem, result);
    if (result.gap < 2) note(problem, "the transfer before ended less than two edges before");
    if (result.rule_refused) rule_refused_count++;
    else if (result.cleared) rule_cleared_count++;
    else if (result.certain_carried) rule_kept_count++;
    else if (pulse) rule_either_count++;

    trials++;
    if (problem != "") begin
      failures++;
      $display("bridge reset fail: %s, core period %0.3f ns, %s, response %s, read 0x%08h: %s",
        pulse ? $sformatf("start %0.3f ns, width %0.3f ns", start, width) : "no pulse", core_period, name,
        response.error === 1'b1 ? "ERROR" : response.error !== 1'b0 ? "none" :
        write ? "OKAY" : $sformatf("OKAY 0x%08h", response.rdata), value, problem);
    end
    result.passed = problem == "";
  endtask

  // short pulses moved across the address phase
  task automatic sweep(input string name, input bit write, input logic [11:0] address, input logic [31:0] data);
    real widths[$];
    real last_start;
    result_t result;
    int counts[5] = '{0, 0, 0, 0, 0};

    if (failures >= FAILURE_LIMIT) return;

    // Starts run to the end of the reference transfer's response. Without a good reference they stop four fabric
    // cycles after the address phase, to keep a broken design from stretching the sweep.
    trial(name, write, address, data, 1'b0, 1'b0, 0.0, 0.0, result);
    last_start = result.passed ? result.end_time : 4.0 * FABRIC_PERIOD;
    if (last_start < FABRIC_PERIOD) last_start = FABRIC_PERIOD;

    // pulse widths
    widths = '{1.0, 3.0};
    for (int cycles = 2; cycles <= 12; cycles++) begin
      if (cycles <= 6 || cycles % 2 == 0) widths.push_back(cycles * core_period / 2.0);
    end

    foreach (widths[i]) begin
      int first = $rtoi($ceil((-(2.0 * FABRIC_PERIOD + widths[i]) - START_ANCHOR) / START_STEP));
      int last = $rtoi($floor((last_start - START_ANCHOR) / START_STEP));
      for (int step = first; step <= last && failures < FAILURE_LIMIT; step++) begin
        trial(name, write, address, data, 1'b1, 1'b0, START_ANCHOR + step * START_STEP, widths[i], result);
        if (!result.passed) counts[4]++;
        else if (result.error) counts[0]++;
        else if (write) counts[result.early ? 1 : 2]++;
        else if (result.rdata === 32'h0) counts[1]++;
        else if (result.rdata === data) counts[2]++;
        else counts[3]++;
      end
    end

    if (write) begin
      $display("bridge reset: %s, %0d answered ERROR, %0d OKAY before the bound, %0d OKAY later, %0d failed", name,
        counts[0], counts[1], counts[2], counts[4]);
      if (counts[0] == 0 || counts[1] == 0) begin
        incomplete = 1'b1;
        $display("bridge reset fail: %s, no pulse gave an ERROR, or none that fell before the bound gave an OKAY",
          name);
      end
    end else begin
      $write("bridge reset: %s, %0d answered ERROR, %0d OKAY with the reset value, ", name, counts[0], counts[1]);
      $display("%0d OKAY with the value before the reset, %0d OKAY with other data, %0d failed", counts[2], counts[3],
        counts[4]);
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0) begin
        incomplete = 1'b1;
        $display("bridge reset fail: %s, no pulse gave an ERROR, or no OKAY read gave either permitted value", name);
      end
    end
  endtask

  // resets held for LONG_CYCLES core cycles, asserted from one fabric cycle before the address phase to LONG_AFTER
  // core cycles after the next fabric edge
  task automatic long_sweep(input string name, input bit write, input logic [11:0] address, input logic [31:0] data);
    result_t result;
    real width = LONG_CYCLES * core_period;
    real longest = 0.0;
    int first = $rtoi($ceil(-FABRIC_PERIOD / START_STEP));
    int last = $rtoi($floor((FABRIC_PERIOD + LONG_AFTER * core_period) / START_STEP));
    int counts[4] = '{0, 0, 0, 0};

    if (failures >= FAILURE_LIMIT) return;

    for (int step = first; step <= last && failures < FAILURE_LIMIT; step++) begin
      trial({name, ", long reset"}, write, address, data, 1'b1, 1'b1, step * START_STEP, width, result);
      if (result.end_time > longest) longest = result.end_time;
      if (!result.passed) counts[3]++;
      else if (!result.done_before) counts[0]++;
      else if (result.error) counts[1]++;
      else counts[2]++;
    end

    $write("bridge reset: %s, reset held %0d core cycles, %0d answered ERROR as they must, ", name, LONG_CYCLES,
      counts[0]);
    $display("%0d ERROR, %0d OKAY, %0d failed, longest response %0.3f ns", counts[1], counts[2], counts[3], longest);
    if (counts[0] + counts[1] + counts[2] < MIN_LONG_TRIALS || counts[0] < MIN_LONG_REFUSED) begin
      incomplete = 1'b1;
      $display("bridge reset fail: %s, fewer than %0d long reset trials, or fewer than %0d that had to give ERROR",
        name, MIN_LONG_TRIALS, MIN_LONG_REFUSED);
    end
  endtask

  // Pulses placed so that the address phase is sampled around the first and last edge of the certain ERROR window,
  // and around the first edge at which the transfer must be served.
  task automatic window_sweep(input string name, input bit write, input logic [11:0] address,
                              input logic [31:0] data);
    result_t result;
    real widths[4];
    real low[3];
    real high[3];
    int counts[2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    int failed = 0;

    if (failures >= FAILURE_LIMIT) return;

    widths = '{1.0, 3.0 * core_period, 6.0 * core_period, LONG_CYCLES * core_period};
    foreach (widths[i]) begin
      bit long_pulse = widths[i] > 10.0 * core_period;

      // assertion around the window's start, release around its end and around the start of service
      low[0] = -3.5 * FABRIC_PERIOD;
      high[0] = -1.5 * FABRIC_PERIOD;
      low[1] = -1.5 * FABRIC_PERIOD - 3.0 * core_period - widths[i];
      high[1] = 0.5 * FABRIC_PERIOD - 2.0 * core_period - widths[i];
      low[2] = -3.5 * FABRIC_PERIOD - 3.0 * core_period - widths[i];
      high[2] = -1.5 * FABRIC_PERIOD - 2.0 * core_period - widths[i];

      foreach (low[target]) begin
        int steps = $rtoi($floor((high[target] - low[target]) / START_STEP));
        for (int step = 0; step <= steps && failures < FAILURE_LIMIT; step++) begin
          trial({name, ", window"}, write, address, data, 1'b1, 1'b0, low[target] + step * START_STEP, widths[i],
            result);
          if (!result.passed) failed++;
          else if (!result.clear) counts[long_pulse][3]++;
          else if (result.certain_error) counts[long_pulse][0]++;
          else if (result.served) counts[long_pulse][1]++;
          else counts[long_pulse][2]++;
        end
      end
    end

    $write("bridge reset: %s, short resets %0d in the certain ERROR window, %0d served, %0d between, ", name,
      counts[0][0], counts[0][1], counts[0][2]);
    $write("long resets %0d in the certain ERROR window, %0d served, %0d between, ", counts[1][0], counts[1][1],
      counts[1][2]);
    $display("%0d with an edge in the same picosecond, %0d failed", counts[0][3] + counts[1][3], failed);
    if (counts[0][0] < MIN_WINDOW_TRIALS || counts[0][1] < MIN_WINDOW_TRIALS || counts[1][0] < MIN_WINDOW_TRIALS
        || counts[1][1] < MIN_WINDOW_TRIALS) begin
      incomplete = 1'b1;
      $display("bridge reset fail: %s, fewer than %0d trials in a certain window for short or long resets", name,
        MIN_WINDOW_TRIALS);
    end
  endtask

  // A THRESHOLD write followed by a write or read whose address phase is sampled gap edges after the edge that ends
  // it, with a core reset pulse placed relative to the THRESHOLD write's address phase. Both transfers are judged.
  task automatic follow_trial(input string name, input int gap, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input real start, input real width,
                              output result_t lead_result, output result_t result);
    string problem = "";
    access_t accesses[$];
    response_t responses[$];
    logic [31:0] lead_value;
    logic [31:0] value;
    realtime address_time;
    realtime previous_end;
    realtime asserted = 0.0;
    realtime released = 0.0;
    bit pulse_done = 1'b0;
    int lead;

    settle(address, problem);
    read_register(THRESHOLD, lead_value, problem);
    if (lead_value !== 32'h0) note(problem, $sformatf("THRESHOLD read 0x%08h before the trial", lead_value));
    if (!write) preload(address, data, problem);

    core_edges.delete();
    fabric_edges.delete();
    @(posedge clk_fabric);
    lead = lead_edges(1'b1, start);
    address_time = $realtime + lead * FABRIC_PERIOD;
    fork
      begin
        #(address_time + start - $realtime) rst_core_n = 1'b0;
        asserted = $realtime;
        #(width) rst_core_n = 1'b1;
        released = $realtime;
        pulse_done = 1'b1;
      end
    join_none

    repeat (lead - 1) @(posedge clk_fabric);
    previous_end = last_end;
    accesses.push_back('{1'b1, THRESHOLD, LEAD_DATA, 0});
    accesses.push_back('{write, address, write ? data : 32'h0, gap});
    transfer_sequence(accesses, responses);
    if (responses[0].address_edge - address_time > 0.0005 || address_time - responses[0].address_edge > 0.0005) begin
      note(problem, "address phase not sampled at the planned edge");
    end
    if (!responses[0].form_ok || !responses[1].form_ok) note(problem, "bad response form");

    wait (pulse_done);
    @(posedge clk_fabric);
    poll_id(problem);
    read_register(THRESHOLD, lead_value, problem);
    read_register(address, value, problem);

    begin
      string lead_problem = "";
      string follow_problem = "";
      judge(1'b1, LEAD_DATA, responses[0], previous_end, 1'b1, 1'b0, asserted, released, lead_value, lead_problem,
        lead_result);
      judge(write, data, responses[1], responses[0].end_edge, 1'b1, 1'b0, asserted, released, value, follow_problem,
        result);
      if (responses[1].form_ok && result.gap != gap) begin
        note(follow_problem, $sformatf("address phase %0d edges after the end of the THRESHOLD write", result.gap));
      end
      if (lead_problem != "") note(problem, {"THRESHOLD write: ", lead_problem});
      if (follow_problem != "") note(problem, {"second transfer: ", follow_problem});
    end

    trials++;
    if (problem != "") begin
      failures++;
      $write("bridge reset fail: start %0.3f ns, width %0.3f ns, core period %0.3f ns, %s %0d edges after a ", start,
        width, core_period, name, gap);
      $write("THRESHOLD write answered %s at %0.3f ns, address phase at %0.3f ns, ",
        responses[0].error === 1'b1 ? "ERROR" : responses[0].error === 1'b0 ? "OKAY" : "none",
        responses[0].end_edge - address_time, responses[1].address_edge - address_time);
      $display("response %s at %0.3f ns, read 0x%08h and 0x%08h: %s",
        responses[1].error === 1'b1 ? "ERROR" : responses[1].error !== 1'b0 ? "none" :
        write ? "OKAY" : $sformatf("OKAY 0x%08h", responses[1].rdata), responses[1].end_edge - address_time,
        lead_value, value, problem);
    end
    lead_result.passed = problem == "";
    result.passed = problem == "";
  endtask

  // Pulses of the window sweep's widths, moved so that the second transfer's address phase falls before, in and
  // after the window in which a transfer on its own would certainly be refused.
  task automatic follow_sweep(input string name, input int gap, input bit write, input logic [11:0] address,
                              input logic [31:0] data);
    result_t lead_result;
    result_t result;
    real widths[4];
    int counts[5] = '{0, 0, 0, 0, 0};
    int window_okay = 0;
    int failed = 0;

    if (failures >= FAILURE_LIMIT) return;

    widths = '{1.0, 3.0 * core_period, 6.0 * core_period, LONG_CYCLES * core_period};
    foreach (widths[i]) begin
      real low = -3.0 * FABRIC_PERIOD - 3.0 * core_period - widths[i];
      int steps = $rtoi($floor((8.0 * FABRIC_PERIOD - low) / START_STEP));
      for (int step = 0; step <= steps && failures < FAILURE_LIMIT; step++) begin
        follow_trial(name, gap, write, address, data, low + step * START_STEP, widths[i], lead_result, result);
        if (!result.passed) begin
          failed++;
          continue;
        end
        if (result.window) counts[0]++;
        if (result.certain_error) counts[1]++;
        if (result.window && result.error === 1'b0) window_okay++;
        if (result.rule_refused) counts[2]++;
        else if (result.certain_carried) counts[3]++;
        else counts[4]++;
      end
    end

    $write("bridge reset: %s %0d edges after a THRESHOLD write, %0d in the window (%0d certain by it, %0d OKAY), ",
      name, gap, counts[0], counts[1], window_okay);
    $display("%0d refused by the core edges, %0d carried out, %0d either, %0d failed", counts[2], counts[3],
      counts[4], failed);
    if (counts[0] < MIN_FOLLOW_WINDOW || (gap >= 2 && counts[1] < MIN_FOLLOW_WINDOW)
        || counts[2] < MIN_FOLLOW_REFUSED || counts[3] < MIN_FOLLOW_CARRIED) begin
      incomplete = 1'b1;
      $write("bridge reset fail: %s %0d edges after a THRESHOLD write, fewer than %0d in the window, ", name, gap,
        MIN_FOLLOW_WINDOW);
      $display("or fewer than %0d refused or %0d carried out by the core edges", MIN_FOLLOW_REFUSED,
        MIN_FOLLOW_CARRIED);
    end
  endtask

  // A reset held while clk_core stops stop_cycles core cycles after the assertion, which comes start ns from the first
  // transfer's address phase. A THRESHOLD write is sampled at the edge that ends the first transfer, and once the
  // clock has stopped a mix of single and pipelined transfers follows. The clock then runs again, the reset is
  // released, and every register written in the trial must read its reset value. A probe below 16 cycles runs the
  // clock again on its own after PROBE_RESTART, so that a transfer waiting for the clock can end.
  task automatic stop_trial(input int stop_cycles, input bit write, input logic [11:0] address,
                            input logic [31:0] data, input real start, output string problem,
                            output result_t result, output result_t follow_result, output bit follow_stopped,
                            output int later_count, output real later_longest, output bit waited);
    access_t accesses[$];
    access_t later[$];
    response_t responses[$];
    response_t later_responses[$];
    logic [31:0] value;
    logic [31:0] lead_value;
    logic [31:0] other;
    realtime address_time;
    realtime previous_end;
    realtime asserted = 0.0;
    realtime released = 0.0;
    realtime restarted;
    int halts;
    int lead;

    problem = "";
    follow_stopped = 1'b0;
    later_count = 0;
    later_longest = 0.0;
    settle(address, problem);
    read_register(THRESHOLD, lead_value, problem);
    if (lead_value !== 32'h0) note(problem, $sformatf("THRESHOLD read 0x%08h before the trial", lead_value));
    if (!write) preload(address, data, problem);

    core_edges.delete();
    fabric_edges.delete();
    @(posedge clk_fabric);
    lead = lead_edges(1'b1, start);
    address_time = $realtime + lead * FABRIC_PERIOD;
    halts = core_halts;
    fork
      begin
        #(address_time + start - $realtime) rst_core_n = 1'b0;
        asserted = $realtime;
        repeat (stop_cycles) @(posedge clk_core);
        core_stopped = 1'b1;
      end
      if (stop_cycles < STOP_CYCLES) begin
        #(address_time + start - $realtime + PROBE_RESTART) core_stopped = 1'b0;
      end
    join_none

    repeat (lead - 1) @(posedge clk_fabric);
    previous_end = last_end;
    accesses.push_back('{write, address, write ? data : 32'h0, 0});
    accesses.push_back('{1'b1, THRESHOLD, LEAD_DATA, 0});
    transfer_sequence(accesses, responses);
    if (responses[0].address_edge - address_time > 0.0005 || address_time - responses[0].address_edge > 0.0005) begin
      note(problem, "address phase not sampled at the planned edge");
    end
    if (!responses[0].form_ok || !responses[1].form_ok) note(problem, "bad response form");
    waited = core_halts > halts && !core_stopped && responses[0].end_edge >= core_resumed;

    // transfers while the clock is stopped
    wait (core_halts > halts);
    repeat (2) @(posedge clk_fabric);
    later.push_back('{1'b1, LOOP_GAIN, 32'h1111_2222, 2});
    later.push_back('{1'b1, THRESHOLD, 32'h3333_4444, 0});
    later.push_back('{1'b0, LOOP_GAIN, 32'h0, 1});
    later.push_back('{1'b1, CHAN_ENABLE, 32'hFFFF_FFFF, 2});
    later.push_back('{1'b1, WAVE_REQUEST, 32'h0000_0001, 0});
    later.push_back('{1'b1, LS_WORD0, 32'h5555_6666, 3});
    later.push_back('{1'b1, LS_COMMIT, 32'h0000_0005, 0});
    transfer_sequence(later, later_responses);
    foreach (later_responses[i]) begin
      real time_taken = later_responses[i].end_edge - later_responses[i].address_edge;
      if (time_taken > later_longest) later_longest = time_taken;
      if (!later_responses[i].form_ok || later_responses[i].error !== 1'b1) begin
        note(problem, $sformatf("transfer %0d after the stop not answered ERROR", i + 1));
      end else if (time_taken > FABRIC_BOUND) begin
        note(problem, $sformatf("transfer %0d after the stop ended %0.3f ns after its address phase", i + 1,
          time_taken));
      end else begin
        later_count++;
      end
    end
    if (stop_cycles >= STOP_CYCLES && !core_stopped) note(problem, "clk_core ran before the transfers ended");

    // clock on, reset released in the high phase of the fourth core cycle
    repeat (2) @(posedge clk_fabric);
    core_stopped = 1'b0;
    restarted = $realtime;
    repeat (4) @(posedge clk_core);
    #(core_period / 4.0) rst_core_n = 1'b1;
    released = $realtime;
    @(posedge clk_fabric);
    poll_id(problem);
    read_register(address, value, problem);
    read_register(THRESHOLD, lead_value, problem);
    foreach (later[i]) begin
      if (later[i].write && later[i].address != LS_COMMIT) begin
        read_register(later[i].address, other, problem);
        if (other !== 32'h0) begin
          note(problem, $sformatf("register 0x%03h read 0x%08h after the reset", later[i].address, other));
        end
      end
    end
    read_register(STATUS, other, problem);
    if (other !== 32'h0) note(problem, $sformatf("STATUS read 0x%08h after the reset", other));

    // The THRESHOLD write is certainly refused, because the reset was asserted before its address phase and is held.
    // Sampled with the clock stopped, it can only be answered by the fabric side.
    begin
      string first_problem = "";
      string follow_problem = "";
      judge(write, data, responses[0], previous_end, 1'b1, 1'b1, asserted, released, value, first_problem, result);
      judge(1'b1, LEAD_DATA, responses[1], responses[0].end_edge, 1'b1, 1'b1, asserted, released, lead_value,
        follow_problem, follow_result);
      if (responses[0].form_ok && responses[0].end_edge > restarted) begin
        note(first_problem, $sformatf("ended %0.3f ns after clk_core ran again", responses[0].end_edge - restarted));
      end
      if (responses[1].error !== 1'b1) note(follow_problem, "not answered ERROR");
      follow_stopped = core_halts > halts && responses[1].address_edge > core_halted;
      if (responses[1].form_ok && follow_stopped && follow_result.end_time > FABRIC_BOUND) begin
        note(follow_problem, $sformatf("sampled with clk_core stopped and ended %0.3f ns after its address phase",
          follow_result.end_time));
      end
      follow_result.passed = follow_problem == "";
      if (first_problem != "") note(problem, {"first transfer: ", first_problem});
      if (follow_problem != "") note(problem, {"THRESHOLD write after it: ", follow_problem});
    end
    if (problem != "") begin
      problem = $sformatf("assertion %0.3f ns, first transfer %s at %0.3f ns, THRESHOLD write %s at %0.3f ns: %s",
        asserted - address_time, responses[0].error === 1'b1 ? "ERROR" : responses[0].error === 1'b0 ? "OKAY" : "none",
        responses[0].end_edge - address_time,
        responses[1].error === 1'b1 ? "ERROR" : responses[1].error === 1'b0 ? "OKAY" : "none",
        responses[1].end_edge - address_time, problem);
    end
    result.passed = problem == "";
  endtask

  // Assertions from one and a half fabric cycles before the first transfer's address phase to six core cycles after
  // the edge that passes it on. The probe at fewer cycles only notes what it sees.
  task automatic stop_sweep(input string name, input int stop_cycles, input bit write, input logic [11:0] address,
                            input logic [31:0] data);
    string problem;
    string first_problem = "";
    result_t result;
    result_t follow_result;
    bit follow_stopped;
    real first_longest = 0.0;
    real longest = 0.0;
    real later_longest;
    bit waited;
    int later_count;
    int first = $rtoi($ceil(-1.5 * FABRIC_PERIOD / START_STEP));
    int last = $rtoi($floor((FABRIC_PERIOD + 6.0 * core_period) / START_STEP));
    int counts[5] = '{0, 0, 0, 0, 0};
    int later_total = 0;
    int after_stop = 0;
    int failed = 0;

    if (failures >= FAILURE_LIMIT) return;

    for (int step = first; step <= last && failures < FAILURE_LIMIT; step++) begin
      stop_trial(stop_cycles, write, address, data, step * START_STEP, problem, result, follow_result, follow_stopped,
        later_count, later_longest, waited);
      if (waited) counts[4]++;
      if (stop_cycles < STOP_CYCLES) begin
        if (problem != "") begin
          failed++;
          if (first_problem == "") first_problem = problem;
        end
        continue;
      end
      trials++;
      if (problem != "") begin
        failures++;
        failed++;
        $display("bridge reset fail: core period %0.3f ns, %s, clk_core stopped %0d core cycles after it, %s",
          core_period, name, stop_cycles, problem);
        continue;
      end
      later_total += later_count + 1;
      if (follow_stopped) after_stop++;
      if (result.end_time > first_longest) first_longest = result.end_time;
      if (follow_result.end_time > longest) longest = follow_result.end_time;
      if (later_longest > longest) longest = later_longest;
      if (result.fabric_passes && result.error === 1'b1) counts[0]++;
      else if (result.error === 1'b1) counts[1]++;
      else counts[2]++;
    end

    if (stop_cycles < STOP_CYCLES) begin
      $write("bridge reset: probe, %s, clk_core stopped %0d core cycles after the assertion, ", name, stop_cycles);
      $display("%0d trials, %0d waited for the clock to run again, %0d would fail: %s", last - first + 1, counts[4],
        failed, first_problem == "" ? "none" : first_problem);
      return;
    end
    $write("bridge reset: %s, clk_core stopped %0d core cycles after the assertion, %0d decided before it and ", name,
      stop_cycles, counts[0]);
    $write("refused, %0d other ERROR, %0d OKAY, longest %0.3f ns, %0d later transfers answered ERROR ", counts[1],
      counts[2], first_longest, later_total);
    $display("(%0d right after it with the clock stopped), longest %0.3f ns, %0d failed", after_stop, longest, failed);
    if (counts[0] + counts[1] + counts[2] < MIN_STOP_TRIALS || counts[0] < MIN_STOP_PASSED
        || after_stop < MIN_STOP_AFTER) begin
      incomplete = 1'b1;
      $write("bridge reset fail: %s, fewer than %0d trials with clk_core stopped, %0d decided before the ", name,
        MIN_STOP_TRIALS, MIN_STOP_PASSED);
      $display("assertion and refused, or %0d transfers right after it with the clock stopped", MIN_STOP_AFTER);
    end
  endtask

  initial begin
    #(2.5 * FABRIC_PERIOD);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    $display("bridge reset: core period %0.3f ns, fabric period %0.3f ns", core_period, FABRIC_PERIOD);

    sweep("WAVE_REQUEST", 1'b1, WAVE_REQUEST, 32'h0000_0001);
    sweep("LOOP_GAIN", 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
    sweep("LOOP_GAIN read", 1'b0, LOOP_GAIN, 32'h5A3C_C3A5);

    long_sweep("WAVE_REQUEST", 1'b1, WAVE_REQUEST, 32'h0000_0001);
    long_sweep("LOOP_GAIN", 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
    long_sweep("LOOP_GAIN read", 1'b0, LOOP_GAIN, 32'h5A3C_C3A5);

    window_sweep("LOOP_GAIN", 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
    window_sweep("LOOP_GAIN read", 1'b0, LOOP_GAIN, 32'h5A3C_C3A5);

    $write("bridge reset: by the core edges after the pass-on, %0d refused, %0d carried out and kept, ",
      rule_refused_count, rule_kept_count);
    $display("%0d carried out and cleared by the reset after them, %0d either", rule_cleared_count,
      rule_either_count);
    if (rule_refused_count < MIN_RULE_REFUSED || rule_kept_count < MIN_RULE_KEPT
        || rule_cleared_count < MIN_RULE_CLEARED) begin
      incomplete = 1'b1;
      $display("bridge reset fail: fewer than %0d refused, %0d kept or %0d cleared by the core edges",
        MIN_RULE_REFUSED, MIN_RULE_KEPT, MIN_RULE_CLEARED);
    end

    for (int gap = 0; gap <= 2; gap++) begin
      follow_sweep("LOOP_GAIN", gap, 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
      follow_sweep("LOOP_GAIN read", gap, 1'b0, LOOP_GAIN, 32'h5A3C_C3A5);
    end

    stop_sweep("LOOP_GAIN", STOP_CYCLES, 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
    stop_sweep("LOOP_GAIN read", STOP_CYCLES, 1'b0, LOOP_GAIN, 32'h5A3C_C3A5);
    stop_sweep("LOOP_GAIN", 4, 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);
    stop_sweep("LOOP_GAIN", 8, 1'b1, LOOP_GAIN, 32'h5A3C_C3A5);

    if (failures >= FAILURE_LIMIT) begin
      $display("bridge reset fail: stopped after %0d failing trials", failures);
    end else if (trials < MIN_TRIALS) begin
      incomplete = 1'b1;
      $display("bridge reset fail: %0d trials ran, at least %0d are needed", trials, MIN_TRIALS);
    end
    if (failures == 0 && !incomplete) begin
      $display("BRIDGE RESET PASS %0d", trials);
    end else begin
      $error("BRIDGE RESET FAIL %0d of %0d", failures, trials);
    end
    $finish;
  end

endmodule
