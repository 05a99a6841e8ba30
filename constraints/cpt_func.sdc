# clocks
# the core clock's period: the 147.312 MHz speed grade (6.7883 ns) unless a sign-off mode sets
# core_period_ns, as the 130.944 MHz configuration does (7.6368 ns)
if {![info exists core_period_ns]} {
  set core_period_ns 6.7883
}
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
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

# mode: functional, scan chains and test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# clk_core: correlator dump, west
set corr_inputs [get_ports {corr_valid corr_data[*] corr_first}]
set corr_outputs [get_ports corr_ready]
set_input_delay {*}$core_outside -min 0.0 $corr_inputs
set_input_delay {*}$core_outside -max 3.1 $corr_inputs
set_output_delay {*}$core_outside -min 0.0 $corr_outputs
set_output_delay {*}$core_outside -max 3.1 $corr_outputs

# clk_core: carrier return, west
set car_inputs [get_ports car_ready]
set car_outputs [get_ports {car_valid car_data[*] car_channel[*]}]
set_input_delay {*}$core_outside -min 0.0 $car_inputs
set_input_delay {*}$core_outside -max 3.1 $car_inputs
set_output_delay {*}$core_outside -min 0.0 $car_outputs
set_output_delay {*}$core_outside -max 3.1 $car_outputs

# clk_core: direct tracker aiding, south
set dir_inputs [get_ports {dir_valid dir_data[*] dir_channel[*]}]
set dir_outputs [get_ports dir_ready]
set_input_delay {*}$core_outside -min 0.0 $dir_inputs
set_input_delay {*}$core_outside -max 3.8 $dir_inputs
set_output_delay {*}$core_outside -min 0.0 $dir_outputs
set_output_delay {*}$core_outside -max 3.8 $dir_outputs

# clk_core: downlink, east
set dl_inputs [get_ports dl_ready]
set dl_outputs [get_ports {dl_valid dl_data[*] dl_first dl_last}]
set_input_delay {*}$core_outside -min 0.0 $dl_inputs
set_input_delay {*}$core_outside -max 4.2 $dl_inputs
set_output_delay {*}$core_outside -min 0.0 $dl_outputs
set_output_delay {*}$core_outside -max 4.2 $dl_outputs

# clk_fabric: AHB-Lite slave, east
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs

# resets
# rst_core_n is asserted asynchronously and only reaches its two-stage synchronizer here, so it has
# no input delay. Its wire is bounded to one core period and its removal check is not timed.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_ports rst_core_n]
# the synchronizer absorbs the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n is the fabric side's asynchronous reset, bounded to one fabric period like rst_core_n
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fabric_n]
# the synchronizer absorbs the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports rst_fabric_n]

# clock domain crossing
# the AHB bridge hands words across with synchronized handshakes. Each crossing path is bounded to
# one core period, the shorter of the two, so that a held word settles before the far side samples it.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# same bound for the fabric-to-core direction of the bridge
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# the clocks are asynchronous, so hold between them means nothing and the synchronizers take the metastability
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# as above, fabric to core
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# scan: chains 0 to 14 in clk_core, chain 15 in clk_fabric
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside 0.0 $core_scan_inputs
set_input_delay {*}$fabric_outside 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside 0.0 $core_scan_outputs
set_output_delay {*}$fabric_outside 0.0 [get_ports {scan_out[15]}]
# scan data only moves in shift, where its own constraints time it. With scan_en held at 0 no
# scan_in bit reaches a register's data; the equivalence proof of the routed netlist against the
# RTL, which has no scan path, holds scan_en at 0 and shows it
set_false_path -from [get_ports {scan_in[*]}]
# scan_out only shows the last register of each chain, which nothing samples outside shift: the
# interface specification leaves scan_out undefined in func
set_false_path -to [get_ports {scan_out[*]}]
