`timescale 1ns / 1ps

module xreset_tb;

  localparam real CORE_PERIOD = 7.6368;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int CORE_CYCLES = 500;
  localparam int FABRIC_CYCLES = 200;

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
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cpt dut (.*);

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  // both resets held over several edges of their clocks, then released apart and off the edges
  initial begin
    #(12.3 * CORE_PERIOD);
    rst_core_n = 1'b1;
  end
  initial begin
    #(8.6 * FABRIC_PERIOD);
    rst_fabric_n = 1'b1;
  end

  int unknown = 0;
  int finished = 0;

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("%0.1f ns: %s is %b", $realtime, name, value);
      end
      unknown++;
    end
  endfunction

  // control outputs sampled between edges, from the third edge after each reset pin's release
  initial begin
    wait (rst_core_n === 1'b1);
    repeat (3) @(posedge clk_core);
    repeat (CORE_CYCLES) begin
      @(negedge clk_core);
      check("corr_ready", corr_ready);
      check("car_valid", car_valid);
      check("dir_ready", dir_ready);
      check("dl_valid", dl_valid);
      check("dl_first", dl_first);
      check("dl_last", dl_last);
    end
    finished++;
  end

  initial begin
    wait (rst_fabric_n === 1'b1);
    repeat (3) @(posedge clk_fabric);
    repeat (FABRIC_CYCLES) begin
      @(negedge clk_fabric);
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
    finished++;
  end

  initial begin
    wait (finished == 2);
    if (unknown != 0) begin
      $error("XRESET FAIL: %0d unknown control output samples", unknown);
    end else begin
      $display("XRESET PASS: control outputs known for %0d core and %0d fabric cycles after reset", CORE_CYCLES,
        FABRIC_CYCLES);
    end
    $finish;
  end

endmodule
