source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/place/place.odb
read_sdc constraints/cpt_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer on every port that switches, so that the top meets a cell of known drive and load
buffer_ports

proc microns {value} { expr {$value / double($::dbu)} }

# the SRAM clock pins leave the net before the tree is built, and join it later at an earlier tap
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict lappend sram_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
set sram_pin_names [lmap iterm [concat {*}[dict values $sram_clock_pins]] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]

# register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_cells \
  {*}[clock_tree_options]
estimate_parasitics -placement

# taps: nets of the core trunk, with the arrival of the clock's rising edge at the slow corner.
# The target counts from the register mean that the constraints' port budgets use.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc tap_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {[string is double -strict $rise_early]} {
    return [list [expr {($rise_early + $rise_late) / 2.0}] 0]
  }
  if {[string is double -strict $fall_early]} {
    return [list [expr {($fall_early + $fall_late) / 2.0}] 1]
  }
  return ""
}
set register_mean [mean_clock_arrival clk_core slow]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "clock tree: core registers at %.3f ns on average, SRAM clock pins aimed at %.3f ns" $register_mean $sram_target]

set taps {}
set front [list [[$block findBTerm clk_core] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} break
      }
      set arrival [tap_arrival [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
      if {$arrival eq "" || [lindex $arrival 0] > $sram_target - 0.2} continue
      lassign [$inst getLocation] x y
      lappend taps [list [$output getNet] {*}$arrival [microns $x] [microns $y]]
      lappend next [$output getNet]
    }
  }
  set front $next
}
puts "clock tree: [llength $taps] taps ahead of the SRAM target"

# each SRAM gets two cells: one beside its tap, so that the trunk sees no long wire, and a buffer
# beside its clock pins. The tap is the one whose arrival plus the way comes nearest the target, and
# the estimate of the way is corrected by the arrival found.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc choose_tap {x y offset} {
  set best ""
  foreach tap $::taps {
    lassign $tap net time inverted tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set estimate [expr {$time + $offset + 0.1 * $distance}]
    set cost [expr {abs($estimate - $::sram_target) + 0.02 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $tap $cost]
    }
  }
  lindex $best 0
}

set db [ord::get_db]
set offsets [dict create]
set chains [dict create]
dict for {inst iterms} $sram_clock_pins {
  lassign [pin_centre [lindex $iterms 0]] x y
  set box [$inst getBBox]
  set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y < $middle ? [microns [$box yMin]] - $macro_halo - 2.0 : [microns [$box yMax]] + $macro_halo + 2.0}]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_clock_buffer]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock_lead]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set feed [odb::dbNet_create $block ${name}_clock_feed]
  $feed setSigType CLOCK
  [$buffer findITerm A] connect $feed
  dict set chains $inst [list $buffer $feed "" ""]
  dict set offsets $inst 0.3
}

proc connect_tap {inst tap} {
  lassign [dict get $::chains $inst] buffer feed driver
  lassign $tap net time inverted tap_x tap_y
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
  set master [expr {$inverted ? $::sram_tap_inverter : $::sram_clock_buffer}]
  set driver [odb::dbInst_create $::block [$::db findMaster $master] "[$buffer getName]_tap"]
  $driver setLocation [expr {round($tap_x * $::dbu)}] [expr {round($tap_y * $::dbu)}]
  $driver setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $feed
    }
  }
  dict set ::chains $inst [list $buffer $feed $driver $tap]
}
proc sram_errors {} {
  detailed_placement
  estimate_parasitics -placement
  set ::sram_target [expr {[mean_clock_arrival clk_core slow] - $::sram_clock_lead}]
  set errors [dict create]
  dict for {inst chain} $::chains {
    set iterm [lindex [dict get $::sram_clock_pins $inst] 0]
    dict set errors $inst [expr {[clock_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slow] - $::sram_target}]
  }
  return $errors
}

# SRAMs that miss their target by more than the tolerance try another tap; each keeps the best it had
set best [dict create]
set missed [dict keys $chains]
for {set round 0} {$round < 4 && [llength $missed]} {incr round} {
  foreach inst $missed {
    lassign [pin_centre [lindex [dict get $sram_clock_pins $inst] 0]] x y
    connect_tap $inst [choose_tap $x $y [dict get $offsets $inst]]
  }
  set missed {}
  dict for {inst error} [sram_errors] {
    puts [format "clock tree: round %d, %s %+.3f ns from its target of %.3f ns" $round [$inst getName] $error $sram_target]
    if {![dict exists $best $inst] || abs($error) < abs([lindex [dict get $best $inst] 0])} {
      dict set best $inst [list $error [lindex [dict get $chains $inst] 3]]
    }
    if {abs($error) > $sram_lead_tolerance} {
      dict set offsets $inst [expr {[dict get $offsets $inst] + $error}]
      lappend missed $inst
    }
  }
}
if {[llength $missed]} {
  foreach inst $missed {
    connect_tap $inst [lindex [dict get $best $inst] 1]
  }
  dict for {inst error} [sram_errors] {
    puts [format "clock tree: best tap, %s %+.3f ns from its target of %.3f ns" [$inst getName] $error $sram_target]
  }
}
dict for {inst chain} $chains {
  set_dont_touch [[lindex $chain 0] getName]
  set_dont_touch [[lindex $chain 2] getName]
}

# timing repair against the port budgets at the mean arrival, both corners
read_sdc constraints/cpt_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# repair may take a port buffer out again, so a port that meets logic gets one back
set clock_ports {clk_core clk_fabric}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[llength [$net getITerms]] == 0} continue
  if {[llength [$net getITerms]] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location $location -buffer_name ${name}_port -net_name ${name}_port
  puts "port buffer: [$bterm getName] had none after repair"
}
detailed_placement
check_placement

# reports in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_clock_arrivals $build/cts/clock_arrivals.txt $sram_pin_names
report_timing_summary cts $build/cts/timing.txt
report_design_area
report_area cts $build/floorplan/outline.tcl $build/cts/area.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 3 -scenes fast
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
