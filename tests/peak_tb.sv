`timescale 1ns / 1ps

module peak_tb;
  import cpt_model_pkg::*;
  import peak_scenes_pkg::*;

  localparam real FABRIC_PERIOD = 20.0;
  localparam int LIMIT_CYCLES = 20000;

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         corr_valid;
  logic         corr_ready;
  logic [127:0] corr_data;
  logic         corr_first;
  logic         car_valid;
  logic         car_ready;
  logic [63:0]  car_data;
  logic [4:0]   car_channel;
  logic         dir_valid;
  logic         dir_ready;
  logic [63:0]  dir_data;
  logic [4:0]   dir_channel;
  logic         dl_valid;
  logic         dl_ready;
  logic [63:0]  dl_data;
  logic         dl_first;
  logic         dl_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cpt dut (.*);

  assign ahb_hready = ahb_hreadyout;

  peak_scenes scenes;
  string test;

  // clocks
  real core_period;

  initial begin
    core_period = 7.6368;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #2.9;
        forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
      end
    join
  end

  // correlator dump without gaps: each beat is driven at a falling edge and held until the rising-edge
  // monitor has seen it accepted
  int beats_taken;

  task automatic send_dump(int n);
    @(negedge clk_core);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < BEATS; k++) begin
        int taken;
        for (int s = 0; s < 4; s++)
          corr_data[32 * s +: 32] = {16'(scenes.lag_i[n][c][4 * k + s]), 16'(scenes.lag_q[n][c][4 * k + s])};
        corr_first = (c == 0 && k == 0);
        corr_valid = 1'b1;
        taken = beats_taken;
        do @(negedge clk_core); while (beats_taken == taken);
      end
    end
    corr_valid = 1'b0;
    corr_first = 1'b0;
  endtask

  // AHB master, one transfer at a time, driven at the falling edge
  logic fabric_ready;
  logic fabric_resp;

  always @(posedge clk_fabric) begin
    fabric_ready = ahb_hreadyout;
    fabric_resp = ahb_hresp;
  end

  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit err);
    int waits;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(negedge clk_fabric); while (fabric_ready !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(negedge clk_fabric);
      waits++;
    end while (fabric_ready !== 1'b1 && waits < 500);
    if (waits >= 500) scenes.fail($sformatf("transfer to %03h not answered after 500 wait states", addr));
    err = (fabric_resp !== 1'b0);
  endtask

  // configuration: every channel enabled, then dumps accepted
  task automatic start_up();
    bit err;
    bit [11:0] addr [3];
    bit [31:0] data [3];
    addr = '{A_CHAN_ENABLE, A_THRESHOLD, A_CTRL};
    data = '{32'hFFFF_FFFF, {LOCK_THRESHOLD, SLIP_THRESHOLD}, 32'h1};

    // the core answers with ERROR until its reset has crossed into the fabric domain
    err = 1'b1;
    for (int k = 0; k < 50 && err; k++) ahb_transfer(1'b0, A_ID, 32'h0, err);
    if (err) scenes.fail("ID still answered with ERROR after 50 reads");

    for (int k = 0; k < 3; k++) begin
      ahb_transfer(1'b1, addr[k], data[k], err);
      if (err) scenes.fail($sformatf("write of %08h to %03h answered with ERROR", data[k], addr[k]));
    end
  endtask

  // monitors
  int carriers;
  int frames;
  bit in_frame;
  bit [63:0] frame_header;
  bit [63:0] frame_records [$];

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (corr_valid && corr_ready === 1'b1) beats_taken++;

      if (car_valid === 1'b1 && car_ready) begin
        carriers++;
        scenes.check_carrier(car_channel, car_data);
      end

      if (dl_valid === 1'b1 && dl_ready) begin
        if (dl_first) begin
          if (in_frame) scenes.fail("header before the trailer of the frame in progress");
          in_frame = 1'b1;
          frame_header = dl_data;
          frame_records.delete();
        end else if (!in_frame) begin
          scenes.fail($sformatf("downlink beat %016h outside a frame", dl_data));
        end else if (dl_last) begin
          in_frame = 1'b0;
          if (frames < DUMPS) scenes.check_frame(frames, frame_header, frame_records, dl_data);
          else scenes.fail($sformatf("record frame %0d beyond the %0d dumps sent", frames, DUMPS));
          frames++;
        end else begin
          frame_records.push_back(dl_data);
        end
      end
    end
  end

  initial begin
    scenes = new();
    beats_taken = 0;
    carriers = 0;
    frames = 0;
    in_frame = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "";

    corr_valid = 1'b0;
    corr_first = 1'b0;
    corr_data = '0;
    car_ready = 1'b1;
    dir_valid = 1'b0;
    dir_data = '0;
    dir_channel = '0;
    dl_ready = 1'b1;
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

    fork
      begin
        repeat (LIMIT_CYCLES) @(posedge clk_core);
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, LIMIT_CYCLES);
        $finish;
      end
    join_none

    case (test)
      "margins": begin
        scenes.scene_bits(0);
        scenes.scene_close(1);
      end
      "ties": begin
        scenes.scene_ties(0);
        scenes.scene_places(1);
      end
      default: begin
        $display("BENCH FAIL unknown test '%s'", test);
        $finish;
      end
    endcase

    repeat (6) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    start_up();
    for (int n = 0; n < DUMPS; n++) send_dump(n);
    while (frames < DUMPS || carriers < DUMPS * CHANNELS) @(posedge clk_core);
    repeat (50) @(posedge clk_core);

    $display("bench: test %s, full-scale power %0d, %0d carriers, %0d record frames", test, scenes.full_power, carriers,
             frames);
    scenes.report();
    if (carriers != DUMPS * CHANNELS || frames != DUMPS || in_frame || scenes.expected_carrier.size() != 0)
      scenes.fail($sformatf("%0d carriers and %0d record frames at the end, expected %0d and %0d", carriers, frames,
                            DUMPS * CHANNELS, DUMPS));
    if (scenes.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", scenes.errors);
    $finish;
  end

endmodule
