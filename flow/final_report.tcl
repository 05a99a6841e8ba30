source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report_dir $::env(REPORT_DIR)
set_thread_count $thread_count

# one corner in this session, so that no clock latency or view mixes two corners
set corner_libraries {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_libraries $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_$sram_corner.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
if {[info exists ::env(REPORT_CORE_PERIOD)]} {
  set core_period_ns $::env(REPORT_CORE_PERIOD)
}
read_sdc constraints/cpt_$mode.sdc

# parasitics of this corner, extracted from the same layout
set spef $::env(REPORT_SPEF)
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set out [open $report_dir/${mode}_$corner.txt w]
puts $out "mode $mode corner $corner check $check"
puts $out "layout $::env(LAYOUT_DB)"
puts $out "parasitics $spef"

proc path_line {path} {
  format "%8.3f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path for $args"
  }
  return $path
}

# worst paths of the mode, in full for the path summary
set paths_file $report_dir/${mode}_${corner}_paths.rpt
with_output_to_variable text {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pins fanout cap slew} -digits 4
}
set paths [open $paths_file w]
puts $paths $text
close $paths
puts $out "worst $check paths in $paths_file"

# clock arrival at every register, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

foreach clock {clk_core clk_fabric} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell_name [get_property [$pin instance] ref_name]
    if {[regexp {^(RM_IHPSG13_|sg13g2_slgcp)} $cell_name]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "clock %s registers %d insertion min %.3f mean %.3f max %.3f skew %.3f" $clock [llength $times] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
  set means($clock) $mean
}

if {$mode eq "func"} {
  # SRAM clock pins against the register mean
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set time [arrival [get_pins [$inst getName]/$pin]]
      puts $out [format "sram_clock %s/%s arrival %.3f lead %.3f" [$inst getName] $pin $time [expr {$means(clk_core) - $time}]]
    }
  }

  # SRAM read paths: worst slack from each macro, and the longest way from a read pin to its register
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set longest 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
        set box [$sink getBBox]
        set way [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
        set longest [expr {max($longest, $way)}]
      }
    }
    set path [worst_path -from [get_cells [$inst getName]] -path_delay $side]
    puts $out [format "sram_read %s %s %s longest_pin_to_sink_um %.1f" [$inst getName] [[$inst getMaster] getName] \
      [path_line $path] $longest]
  }

  # register file: placed area, and each read port from the entries to the port's users
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match u_loop_state.* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts $out [format "regfile area_um2 %.1f" $area]
  set entries [get_cells u_loop_state.g_entry*.value*]
  set users {R0 u_input.* R1 u_loop_filter.* R2 u_unwrap_unit.* R3 u_loop_state.capture_data*}
  set registers [all_registers -cells]
  dict for {port pattern} $users {
    set cells [lmap cell $registers { expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]} }]
    set ends [get_pins -of_objects $cells -filter "direction == input && name != SCD"]
    set path [worst_path -from $entries -to $ends -path_delay $side]
    puts $out "regfile $port [path_line $path]"
  }

  # fabric clock and the bridge's crossings
  puts $out "fabric [path_line [worst_path -from [get_clocks clk_fabric] -to [get_clocks clk_fabric] -path_delay $side]]"
  if {$side eq "max"} {
    puts $out "crossing_core_to_fabric [path_line [worst_path -from [get_clocks clk_core] -to [get_clocks clk_fabric] -path_delay max]]"
    puts $out "crossing_fabric_to_core [path_line [worst_path -from [get_clocks clk_fabric] -to [get_clocks clk_core] -path_delay max]]"
  }
}

puts $out "worst_$check [path_line [worst_path -path_delay $side]]"

# nets and pins over the libraries' and the constraints' slew, capacitance and fanout limits
puts $out [format "electrical slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $out
puts "final report: wrote $report_dir/${mode}_$corner.txt"
