`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int COMPARED = 256;
  localparam real SHIFT_PERIOD = 40.0;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         corr_valid = 1'b0;
  logic         corr_ready;
  logic [127:0] corr_data = '0;
  logic         corr_first = 1'b0;
  logic         car_valid;
  logic         car_ready = 1'b0;
  logic [63:0]  car_data;
  logic [4:0]   car_channel;
  logic         dir_valid = 1'b0;
  logic         dir_ready;
  logic [63:0]  dir_data = '0;
  logic [4:0]   dir_channel = '0;
  logic         dl_valid;
  logic         dl_ready = 1'b0;
  logic [63:0]  dl_data;
  logic         dl_first;
  logic         dl_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cpt dut (.*);

  // shift mode: both clocks at 25 MHz, the fabric clock a quarter period behind
  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  int length [CHAINS];
  int errors [CHAINS];
  int finished = 0;

  initial begin
    foreach (length[i]) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", i), length[i]) || length[i] < 1) begin
        $fatal(1, "no length given for chain %0d", i);
      end
    end
  end

  // each chain gets its own pseudo-random stream, and the bit driven before edge k must appear on
  // scan_out after edge k + length - 1
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    wire clk = i < CORE_CHAINS ? clk_core : clk_fabric;

    initial begin
      bit sent [$];
      logic [31:0] state;
      logic seen;

      state = 32'hace1_2468 ^ (32'h9e37_79b9 * (i + 1));
      #1;
      repeat (length[i] + COMPARED) begin
        @(negedge clk);
        seen = scan_out[i];
        if (sent.size() >= length[i] && seen !== sent[sent.size() - length[i]]) begin
          if (errors[i] < 4) begin
            $display("chain %0d: bit %0d out is %b, expected %b", i, sent.size() - length[i], seen,
              sent[sent.size() - length[i]]);
          end
          errors[i]++;
        end
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent.push_back(state[0]);
        scan_in[i] = state[0];
      end
      $display("chain %0d: %0d registers, %0d of %0d bits wrong", i, length[i], errors[i], COMPARED);
      finished++;
    end
  end

  initial begin
    int failed;

    wait (finished == CHAINS);
    failed = 0;
    foreach (errors[i]) begin
      failed += errors[i] != 0;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
