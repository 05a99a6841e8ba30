`timescale 1ns / 1ps

module lock_probe;

  cpt_tb bench ();

  int updates;
  int slipped;
  int changed;
  int same_cycle;

  initial begin
    updates = 0;
    slipped = 0;
    changed = 0;
    same_cycle = 0;
  end

  // updates at the merge with the unwrap, where held_lock is the error compare alone
  always @(posedge bench.dut.u_loop_filter.clk) begin
    if (bench.dut.u_loop_filter.rst_n && bench.dut.u_loop_filter.unw_valid) begin
      updates++;
      if (bench.dut.u_loop_filter.held_enable && bench.dut.u_loop_filter.unw_slip_mask != 8'd0) begin
        slipped++;
        if (bench.dut.u_loop_filter.held_lock) changed++;
      end
    end
  end

  // every loop-state write and record as it leaves the merge
  always @(posedge bench.dut.u_loop_filter.clk) begin
    if (bench.dut.u_loop_filter.rst_n && bench.dut.u_loop_filter.rec_valid)
      $display("LOCK TRACE %0d %0d %020h %016h", bench.dut.u_loop_filter.rec_channel, bench.dut.u_loop_filter.w0_write,
               bench.dut.u_loop_filter.w0_data, bench.dut.u_loop_filter.rec_data);
  end

  // captures that land in the cycle of their entry's update write
  always @(posedge bench.dut.u_loop_state.clk) begin
    if (bench.dut.u_loop_state.rst_n && bench.dut.u_loop_state.capture_req && bench.dut.u_loop_state.w0_write &&
        bench.dut.u_loop_state.capture_channel == bench.dut.u_loop_state.w0_channel)
      same_cycle++;
  end

  final begin
    $display("LOCK COUNT updates %0d slipped %0d changed %0d captures_at_update %0d", updates, slipped, changed,
             same_cycle);
  end

endmodule
