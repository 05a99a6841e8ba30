set corner $::env(MODEL_CORNER)
set view $::env(MODEL_VIEW)
set mode $::env(MODEL_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner

# the flat routed block, or its model in a wrapper with the same ports
if {$view eq "flat"} {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach cell $macro_cells {
    read_liberty $sram_views/lib/${cell}_$sram_corner.lib
  }
  read_verilog $::env(MODEL_NETLIST)
  link_design cpt
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty $::env(MODEL_LIBRARY)
  set source [open $::env(MODEL_NETLIST)]
  set ports {}
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|sg13g2|RM_)} $line]} {
      break
    }
  }
  close $source
  set wrapper $::env(MODEL_OUT).v
  set out [open $wrapper w]
  puts $out "module cpt_model ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  cpt u_cpt ([join [lmap port $ports { string cat ".$port\($port\)" }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design cpt_model
}

# every port against the clock edge at the port, with ideal input edges and the hand-off load
# the speed grade's core period, as the hand-off SDC of mode func gives it
set core_period 6.7883
set period [expr {$mode eq "func" ? $core_period : 40.0}]
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_fabric -period [expr {$mode eq "func" ? 20.0 : 40.0}] [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports {scan_en scan_mode}]
set_load 0.010 [all_outputs]
set core_inputs [get_ports {corr_valid corr_first corr_data[*] car_ready dir_valid dir_data[*] dir_channel[*] dl_ready scan_in[0]}]
set core_outputs [get_ports {corr_ready car_valid car_data[*] car_channel[*] dir_ready dl_valid dl_data[*] dl_first dl_last scan_out[0]}]
set_input_delay -clock clk_core 0.0 [get_ports $core_inputs]
set_output_delay -clock clk_core 0.0 [get_ports $core_outputs]
set_input_delay -clock clk_fabric 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_output_delay -clock clk_fabric 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# worst slack from or to a group of ports, or empty where no path is timed
proc worst {side direction ports} {
  set slack ""
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# setup and hold at inputs, and the latest and earliest clock to output, as the model defines them
set groups {
  corr_valid corr_first corr_data[0] corr_data[127] {corr_data[*]} corr_ready
  car_ready car_valid car_data[0] car_data[63] {car_data[*]}
  dir_valid dir_data[0] {dir_data[*]} dir_ready
  dl_ready dl_valid dl_data[0] {dl_data[*]}
  ahb_hsel ahb_haddr[2] {ahb_hwdata[*]} ahb_hreadyout ahb_hrdata[0] {ahb_hrdata[*]}
  scan_in[0] scan_out[0]
}
set out [open $::env(MODEL_OUT) w]
foreach derate {none ocv} {
  if {$derate eq "ocv"} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  }
  foreach group $groups {
    set clock_period [expr {[string match ahb_* $group] && $mode eq "func" ? 20.0 : $period}]
    if {[get_property [lindex [get_ports $group] 0] direction] eq "input"} {
      set setup [worst max from $group]
      set hold [worst min from $group]
      set values [list setup [expr {$setup eq "" ? "" : $clock_period - $setup}] hold [expr {$hold eq "" ? "" : -$hold}]]
    } else {
      set late [worst max to $group]
      set early [worst min to $group]
      set values [list late [expr {$late eq "" ? "" : $clock_period - $late}] early $early]
    }
    foreach {quantity value} $values {
      puts $out [list $corner $mode $view $derate $group $quantity [expr {$value eq "" ? "" : [format %.4f $value]}]]
    }
  }

  # insertion delay of each clock, from its port to the clock pins
  foreach clock {clk_core clk_fabric} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 4
    set text [sta::redirect_string_end]
    set text [string range $text 0 [string first "fall -> fall" $text]]
    regexp -line {^\s*(-?[0-9.]+)\s+network latency} $text -> least
    regexp -line {^\s+(-?[0-9.]+) network latency} $text -> most
    puts $out [list $corner $mode $view $derate $clock least $least]
    puts $out [list $corner $mode $view $derate $clock most $most]
  }
}

close $out
