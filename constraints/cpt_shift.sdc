# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode: scan shift, chains and test bypasses on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# boundary timing: the tester drives and samples every port at the shift rate, a quarter period
# after the clock
set core_inputs [get_ports {corr_valid corr_data[*] corr_first car_ready dir_valid dir_data[*] dir_channel[*]
  dl_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {corr_ready car_valid car_data[*] car_channel[*] dir_ready dl_valid dl_data[*]
  dl_first dl_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_input_delay {*}$fabric_outside -max 10.0 $fabric_inputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs

# resets
# scan_mode bypasses the synchronizers, so in shift each raw reset reaches every register of its
# domain directly. Its wire is bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# the tester changes the reset only while the clocks are stopped, so it has no hold requirement
set_false_path -hold -from [get_ports rst_core_n]
# same bound for the fabric side's reset, which bypasses its synchronizer likewise
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
# the tester changes the reset only while the clocks are stopped, so it has no hold requirement
set_false_path -hold -from [get_ports rst_fabric_n]

# clock domain crossing
# the AHB bridge hands words across with synchronized handshakes. Each crossing path keeps the
# functional bound of one core period, so that shift timing never hides a longer bridge path. The
# period is the speed grade's unless a sign-off mode sets core_period_ns.
if {![info exists core_period_ns]} {
  set core_period_ns 6.7883
}
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# same bound for the fabric-to-core direction of the bridge
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the clocks are asynchronous, so hold between them means nothing and the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# as above, fabric to core
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
