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

# unit clock gates in a cluster at their clock port, where registers keep their places and other
# cells make room
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[string match $unit_gate_pattern [$inst getName]] ? $inst : [continue]} }]]
if {![llength $unit_gates]} {
  error "no clock gate matches $unit_gate_pattern"
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $unit_gates} continue
  lassign [$inst getLocation] x y
  dict lappend blocked $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc free_at {y left right} {
  if {![dict exists $::blocked $y]} {
    return 1
  }
  foreach span [dict get $::blocked $y] {
    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
      return 0
    }
  }
  return 1
}
proc nearest_spot {port_x port_y width} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set rise [expr {abs(($y + [$box yMax]) / 2 - $port_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} continue
    set origin [$box xMin]
    set candidates [list [expr {$origin + ($port_x - $width / 2 - $origin) / $::site_width * $::site_width}]]
    if {[dict exists $::blocked $y]} {
      foreach span [dict get $::blocked $y] {
        lassign $span left right
        if {abs($left - $port_x) > 400 * $::dbu} continue
        lappend candidates [expr {$origin + ($right - $origin + $::site_width - 1) / $::site_width * $::site_width}]
        lappend candidates [expr {$origin + ($left - $width - $origin) / $::site_width * $::site_width}]
      }
    }
    foreach x $candidates {
      set x [expr {min(max($x, $origin), [$box xMax] - $width)}]
      if {![free_at $y $x [expr {$x + $width}]]} continue
      set cost [expr {abs($x + $width / 2 - $port_x) + $rise}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
  }
  return $best
}
set unit_gate_ports [dict create]
foreach gate $unit_gates {
  set bterms [[[$gate findITerm CLK] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "unit gate [$gate getName] is not clocked straight from a port"
  }
  dict set unit_gate_ports $gate [[lindex $bterms 0] getName]
  set pin [[lindex $bterms 0] getBBox]
  set width [[$gate getMaster] getWidth]
  set spot [nearest_spot [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $width]
  if {$spot eq ""} {
    error "no free row for unit gate [$gate getName]"
  }
  lassign $spot cost row x
  set y [[$row getBBox] yMin]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus LOCKED
  dict lappend blocked $y [list $x [expr {$x + $width}]]
  puts [format "unit gate: %s at %.2f %.2f um, %.1f um from %s" [$gate getName] [microns $x] [microns $y] [microns $cost] \
    [[lindex $bterms 0] getName]]
}
detailed_placement

# free-running tree first. The unit gates are taken off the clock meanwhile, or the tree builder
# balances their subtrees by delaying the clock ahead of them, where the delay runs in every cycle.
set tree_options [list -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_cells {*}[clock_tree_options]]
foreach gate $unit_gates {
  [$gate findITerm CLK] disconnect
}
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options
foreach gate $unit_gates {
  [$gate findITerm CLK] connect [[$block findBTerm [dict get $unit_gate_ports $gate]] getNet]
}

# trees behind the unit gates, innermost gates first
set levels {}
set front [lmap gate $unit_gates { [$gate findITerm GCLK] getNet }]
while {[llength $front]} {
  lappend levels $front
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set front $next
}
foreach level [lreverse $levels] {
  clock_tree_synthesis {*}$tree_options -clk_nets [lmap net $level { $net getName }]
}
estimate_parasitics -placement

# clock root: two levels of inverters from the port to the unit gates and the free-running tree, at
# most eight loads a net, since the kit's fanout limit holds on clock nets
set root_master [[ord::get_db] findMaster [lindex $cts_cells end]]
proc root_inverter {name input x y} {
  set inverter [odb::dbInst_create $::block $::root_master $name]
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inverter findITerm Y] connect $output
  return $output
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    set x [expr {$x + $iterm_x}]
    set y [expr {$y + $iterm_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
foreach port [lsort -unique [dict values $unit_gate_ports]] {
  set port_net [[$block findBTerm $port] getNet]
  set free {}
  set gated {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getInst] in $unit_gates} {
      lappend gated $iterm
    } else {
      lappend free $iterm
    }
  }
  set first [root_inverter ${port}_root $port_net {*}[centre [concat $free $gated]]]
  set index 0
  foreach loads [list $free $gated] {
    set loads [lmap entry [lsort -integer -index 0 [lmap iterm $loads { list [lindex [$iterm getAvgXY] 1] $iterm }]] { lindex $entry 1 }]
    for {set start 0} {$start < [llength $loads]} {incr start $cts_cluster_size} {
      set group [lrange $loads $start [expr {$start + $cts_cluster_size - 1}]]
      set net [root_inverter ${port}_root_$index $first {*}[centre $group]]
      foreach iterm $group {
        $iterm connect $net
      }
      incr index
    }
  }
  puts "clock root: $port drives [llength $free] free-running roots and [llength $gated] unit gates through $index inverters"
}
estimate_parasitics -placement

# Each subtree behind a unit gate was balanced alone, so the groups of registers are brought to one
# arrival at the slow corner by chains of inverter pairs behind the gates, or ahead of the
# free-running tree where that comes early.
proc rising_arrival {pin_name} {
  set time [clock_arrival [get_pins $pin_name] slow]
  if {$time eq ""} {
    error "no rising clock arrival at $pin_name"
  }
  return $time
}
proc registers_behind {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? "tree" : ""}]
      if {$output eq "GCLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$output eq "tree"} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { rising_arrival $pin }]] / [llength $pins]}
}
proc insert_chain {name net loads pairs} {
  set master [[ord::get_db] findMaster [lindex $::cts_cells 0]]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  if {[llength [$net getBTerms]]} {
    lassign [[lindex $loads 0] getAvgXY] found x y
  }
  set chain {}
  set input $net
  for {set stage 0} {$stage < 2 * $pairs} {incr stage} {
    set inverter [odb::dbInst_create $::block $master ${name}_delay_$stage]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $input
    set input [odb::dbNet_create $::block ${name}_delay_${stage}_out]
    $input setSigType CLOCK
    [$inverter findITerm Y] connect $input
    lappend chain $inverter
  }
  foreach load $loads {
    $load connect $input
  }
  return $chain
}
proc remove_chain {chain net loads} {
  foreach load $loads {
    $load connect $net
  }
  foreach inverter $chain {
    set output [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
  }
}

# groups to balance
set clock_groups [dict create]
set gated_pins [dict create]
foreach gate $unit_gates {
  set net [[$gate findITerm GCLK] getNet]
  set pins [registers_behind $net]
  set name [string map {\\ "" [ _ ] _ . _} [$gate getName]]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  dict set clock_groups $name [list [dict get $unit_gate_ports $gate] $net $loads $pins]
  foreach pin $pins {
    dict set gated_pins $pin 1
  }
}
foreach port [lsort -unique [dict values $unit_gate_ports]] {
  set net [$block findNet ${port}_root_0_out]
  set pins [lmap pin [registers_behind [[$block findBTerm $port] getNet]] { expr {[dict exists $gated_pins $pin] ? [continue] : $pin} }]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ni $unit_gates ? $iterm : [continue]} }]
  if {[llength $pins] && [llength $loads]} {
    dict set clock_groups ${port}_free [list $port $net $loads $pins]
  }
}
proc balance_groups {} {
  global clock_groups delay_chains delay_pairs
  set means [dict map {name group} $clock_groups { mean_arrival [lindex $group 3] }]
  set targets [dict create]
  dict for {name group} $clock_groups {
    set port [lindex $group 0]
    if {![dict exists $targets $port] || [dict get $means $name] > [dict get $targets $port]} {
      dict set targets $port [dict get $means $name]
    }
  }
  dict for {port floor} $::register_floor {
    if {[dict exists $targets $port] && $floor > [dict get $targets $port]} {
      dict set targets $port $floor
    }
  }
  set slopes [dict map {name group} $clock_groups { expr 0.1 }]
  set last [dict create]
  set best [dict create]
  set settled 0
  for {set round 0} {!$settled} {incr round} {
    set changed {}
    dict for {name group} $clock_groups {
      set early [expr {[dict get $targets [lindex $group 0]] - [dict get $means $name]}]
      set count [dict get $delay_pairs $name]
      puts [format "clock balance: round %d, %s with %d inverter pairs, %.3f ns ahead of the target" $round $name $count $early]
      if {![dict exists $best $name] || abs($early) < abs([lindex [dict get $best $name] 1])} {
        dict set best $name [list $count $early]
      }
      if {[dict exists $last $name] && [lindex [dict get $last $name] 0] != $count} {
        lassign [dict get $last $name] previous_count previous_mean
        dict set slopes $name [expr {max(0.02, ([dict get $means $name] - $previous_mean) / ($count - $previous_count))}]
      }
      dict set last $name [list $count [dict get $means $name]]
      set slope [dict get $slopes $name]
      set want [expr {max(0, $count + round($early / $slope))}]
      if {abs($early) > $slope / 2 && $want != $count} {
        dict set delay_pairs $name $want
        lappend changed $name
      }
    }

    # each group ends with the chain that came nearest
    if {![llength $changed] || $round == 5} {
      set settled 1
      set changed {}
      dict for {name choice} $best {
        if {[lindex $choice 0] != [dict get $delay_pairs $name]} {
          dict set delay_pairs $name [lindex $choice 0]
          lappend changed $name
        }
      }
    }
    foreach name $changed {
      lassign [dict get $clock_groups $name] port net loads pins
      if {[dict exists $delay_chains $name]} {
        remove_chain [dict get $delay_chains $name] $net $loads
      }
      dict set delay_chains $name [insert_chain $name $net $loads [dict get $delay_pairs $name]]
    }
    if {[llength $changed]} {
      detailed_placement
      estimate_parasitics -placement
      set means [dict map {name group} $clock_groups { mean_arrival [lindex $group 3] }]
    }
  }
  dict for {name group} $clock_groups {
    puts [format "clock balance: %s with %d inverter pairs, %+.3f ns from the target" $name [dict get $delay_pairs $name] \
      [expr {[dict get $means $name] - [dict get $targets [lindex $group 0]]}]]
  }
}
set delay_chains [dict create]
set delay_pairs [dict map {name group} $clock_groups { expr 0 }]
set register_floor [dict create]
balance_groups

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
proc choose_tap {x y offset own} {
  set best ""
  foreach tap $::taps {
    lassign $tap net time inverted tap_x tap_y
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne $own ? 1 : [continue]} }]
    if {[llength $loads] >= $::cts_cluster_size} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set estimate [expr {$time + $offset + 0.1 * $distance}]
    set cost [expr {abs($estimate - $::sram_target) + 0.02 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $tap $cost]
    }
  }
  if {$best eq ""} {
    error "no tap on the core trunk has room for an SRAM clock"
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
    connect_tap $inst [choose_tap $x $y [dict get $offsets $inst] [lindex [dict get $chains $inst] 2]]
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

# An SRAM that no tap brings early enough sets a later target for the registers, so that each SRAM keeps its lead
# on them: the far corners of the north row are about 2.5 mm from the clock port, and a register tree that comes out
# short cannot give them a tap early enough.
set sram_late 0.0
dict for {inst error} [sram_errors] {
  set sram_late [expr {max($sram_late, $error)}]
}
if {$sram_late > $sram_lead_tolerance} {
  dict set register_floor clk_core [expr {[mean_clock_arrival clk_core slow] + $sram_late}]
  puts [format "clock tree: registers aimed %.3f ns later, at %.3f ns, for the latest SRAM" $sram_late \
    [dict get $register_floor clk_core]]
}

# the SRAM taps load the root's nets, so the groups are balanced once more
balance_groups
dict for {inst error} [sram_errors] {
  puts [format "clock tree: balanced, %s %+.3f ns from its target of %.3f ns" [$inst getName] $error $sram_target]
}
foreach chain [dict values $delay_chains] {
  foreach inverter $chain {
    set_dont_touch [$inverter getName]
  }
}

# a subtree below every clock gate: the tree builder can leave a small gated net as it is
set bare {}
set gate_count 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  incr gate_count
  set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  set direct [lmap load $loads { expr {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] ? [continue] : $load} }]
  if {[llength $loads] > $cts_cluster_size || ($inst in $unit_gates && [llength $direct])} {
    lappend bare "[$inst getName] ([llength $loads] loads, [llength $direct] not tree cells)"
  }
}
if {[llength $bare]} {
  error "clock tree: [llength $bare] clock gates without a subtree of their own: [lrange $bare 0 9]"
}
puts "clock tree: all $gate_count clock gates drive subtrees of their own, [llength $unit_gates] of them unit gates"

# scan chains by clock-tree leaf
source flow/scan_stitch.tcl
detailed_placement

# timing repair against the port budgets at the mean arrival, both corners
read_sdc constraints/cpt_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# repair may take a port buffer out again, so a port that meets logic gets one back
buffer_bare_ports
detailed_placement
check_placement
foreach gate $unit_gates {
  $gate setPlacementStatus PLACED
}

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
