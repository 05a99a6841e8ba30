source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source eco/settings.tcl
set build $::env(BUILD_DIR)
set eco $::env(ECO_DIR)
set_thread_count $thread_count

read_db $build/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $platform/setRC.tcl

# changed nets are estimated from placement, every other net keeps the sign-off's extraction; the
# SPEF comes before the constraints, whose port budgets are picked from the clock arrivals
estimate_parasitics -placement
read_spef -corner slow $::env(SIGNOFF_SPEF_SLOW)
read_spef -corner fast $::env(SIGNOFF_SPEF_FAST)
read_sdc constraints/cpt_func.sdc
set_dont_use $dont_use_cells

proc worst_slack {side scene} {
  lindex [slack_by_corner $side $scene] 0
}

set report [open $eco/eco1_report.txt w]
puts $report "start setup_slow [format %.3f [worst_slack max slow]] hold_fast [format %.3f [worst_slack min fast]]"

# the start: every cell, its master and place, and the fill that the new cells may displace
set start_cells [dict create]
set fill_records {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} {
    lappend fill_records [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts $report "start cells [dict size $start_cells] fill [llength $fill_records]"
remove_fillers

proc place_near {inst x_um y_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master name x_um y_um} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  place_near $inst $x_um $y_um
  return $inst
}

# net names differ from every cell name, or netlist and SPEF readers take one for the other
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return [[pin_of $inst Q] getNet]
}

proc center_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# layout revision: each bit of ID[7:0] takes a tie-high or tie-low of its own pair through a mux in
# front of the response register, selected by an ID read, so that a later revision moves one wire
set access_net [register_output {u_bridge.reg_access$_DFF_PP0_}]
lassign [center_um [[ord::get_db_block] findInst {u_bridge.response_rdata[0]$_DFFE_PP_}]] rev_x rev_y

set address_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_nets [register_output "u_bridge.reg_addr\[$bit\]\$_DFFE_PP_"]
}
set decode_low [new_cell sg13g2_nor4_1 eco1_revision_decode_low $rev_x $rev_y]
set decode_mid [new_cell sg13g2_nor4_1 eco1_revision_decode_mid $rev_x $rev_y]
set decode_high [new_cell sg13g2_nor2_1 eco1_revision_decode_high $rev_x $rev_y]
set select [new_cell sg13g2_and4_1 eco1_revision_select $rev_x $rev_y]
foreach pin {A B C D} net [lrange $address_nets 0 3] {
  [pin_of $decode_low $pin] connect $net
}
foreach pin {A B C D} net [lrange $address_nets 4 7] {
  [pin_of $decode_mid $pin] connect $net
}
foreach pin {A B} net [lrange $address_nets 8 9] {
  [pin_of $decode_high $pin] connect $net
}
foreach stage {low mid high} pin {A B C} {
  set net [new_net eco1_net_revision_decode_$stage]
  [pin_of [set decode_$stage] Y] connect $net
  [pin_of $select $pin] connect $net
}
[pin_of $select D] connect $access_net
set select_net [new_net eco1_net_revision_select]
[pin_of $select X] connect $select_net

for {set bit 0} {$bit < 8} {incr bit} {
  set register [[ord::get_db_block] findInst "u_bridge.response_rdata\[$bit\]\$_DFFE_PP_"]
  lassign [center_um $register] x y
  set high [new_cell sg13g2_tiehi eco1_revision_high_$bit $x $y]
  set low [new_cell sg13g2_tielo eco1_revision_low_$bit $x $y]
  set high_net [new_net eco1_net_revision_high_$bit]
  set low_net [new_net eco1_net_revision_low_$bit]
  [pin_of $high L_HI] connect $high_net
  [pin_of $low L_LO] connect $low_net

  set mux [new_cell sg13g2_mux2_1 eco1_revision_mux_$bit $x $y]
  set data [pin_of $register D]
  set read_net [$data getNet]
  $data disconnect
  set mux_net [new_net eco1_net_revision_data_$bit]
  [pin_of $mux A0] connect $read_net
  [pin_of $mux S] connect $select_net
  [pin_of $mux X] connect $mux_net
  $data connect $mux_net
  if {($layout_revision >> $bit) & 1} {
    [pin_of $mux A1] connect $high_net
  } else {
    [pin_of $mux A1] connect $low_net
  }
}

# spare cells: clusters spread over the rows in proportion to the logic in each tile, and a share
# beside the loop-state register file; every input is tied low, every output left open
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($spare_tiles_x)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($spare_tiles_y)}]
set tile_count [dict create]
set tile_x [dict create]
set tile_y [dict create]
set regfile_box {}
set logic_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $start_cells [$inst getName]]} continue
  lassign [center_um $inst] x y
  set column [expr {min($spare_tiles_x - 1, int(($x * $dbu - [$core xMin]) / $tile_width))}]
  set row [expr {min($spare_tiles_y - 1, int(($y * $dbu - [$core yMin]) / $tile_height))}]
  set tile "$column,$row"
  dict incr tile_count $tile
  if {![dict exists $tile_x $tile]} {
    dict set tile_x $tile 0.0
    dict set tile_y $tile 0.0
  }
  dict set tile_x $tile [expr {[dict get $tile_x $tile] + $x}]
  dict set tile_y $tile [expr {[dict get $tile_y $tile] + $y}]
  incr logic_total
  if {[string match u_loop_state.* [$inst getName]]} {
    if {$regfile_box eq {}} {
      set regfile_box [list $x $y $x $y]
    }
    lassign $regfile_box x0 y0 x1 y1
    set regfile_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
}
if {$regfile_box eq {}} {
  error "no cells of u_loop_state"
}

# largest remainder: each tile gets its share of the spread clusters
set sites {}
set shares {}
dict for {tile count} $tile_count {
  set exact [expr {double($count) * $spare_clusters_spread / $logic_total}]
  lappend shares [list $tile [expr {int($exact)}] [expr {$exact - int($exact)}]]
}
set assigned 0
foreach share $shares {
  incr assigned [lindex $share 1]
}
set shares [lsort -real -decreasing -index 2 $shares]
set extra [expr {$spare_clusters_spread - $assigned}]
set tile_clusters [dict create]
foreach share $shares {
  lassign $share tile whole fraction
  if {$extra > 0} {
    incr whole
    incr extra -1
  }
  if {$whole > 0} {
    dict set tile_clusters $tile $whole
  }
}
dict for {tile clusters} $tile_clusters {
  set count [dict get $tile_count $tile]
  set x [expr {[dict get $tile_x $tile] / $count}]
  set y [expr {[dict get $tile_y $tile] / $count}]
  lassign [split $tile ,] column row
  for {set index 0} {$index < $clusters} {incr index} {
    # clusters of one tile sit apart along the tile's middle row
    set offset [expr {($index - ($clusters - 1) / 2.0) * $tile_width / $dbu / ($clusters + 1)}]
    lappend sites [list $x $y $offset]
  }
}
lassign $regfile_box x0 y0 x1 y1
for {set index 0} {$index < $spare_clusters_regfile} {incr index} {
  # around the register file's outline, spaced evenly over its four sides
  set side [expr {$index % 4}]
  set step [expr {($index / 4 + 0.5) / ceil($spare_clusters_regfile / 4.0)}]
  switch $side {
    0 {lappend sites [list [expr {$x0 + $step * ($x1 - $x0)}] [expr {$y0 - $spare_regfile_gap}] 0.0]}
    1 {lappend sites [list [expr {$x1 + $spare_regfile_gap}] [expr {$y0 + $step * ($y1 - $y0)}] 0.0]}
    2 {lappend sites [list [expr {$x1 - $step * ($x1 - $x0)}] [expr {$y1 + $spare_regfile_gap}] 0.0]}
    3 {lappend sites [list [expr {$x0 - $spare_regfile_gap}] [expr {$y1 - $step * ($y1 - $y0)}] 0.0]}
  }
}

set cluster 0
set spare_count 0
foreach site $sites {
  lassign $site x y offset
  set x [expr {$x + $offset}]
  set inputs {}
  set spares {}
  foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell $master eco1_spare_${cluster}_[string map {sg13g2_ {}} $master]_$index $x $y]
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  # tie-lows, at most the library's fanout of 8 each
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [new_cell sg13g2_tielo eco1_spare_${cluster}_tie_$tie_index $x $y]
    set net [new_net eco1_net_spare_${cluster}_tie_$tie_index]
    [pin_of $tie L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend spares $tie
    incr tie_index
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  incr spare_count [llength $spares]
  incr cluster
}
puts $report "spares clusters $cluster cells $spare_count"

# supplies of the new cells
global_connect

# hold on the sign-off's fast-corner parasitics, to the plan's margin, without giving up setup
# start cells keep their masters: a larger one would overlap its held neighbours
set touch_free {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touch_free $inst
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
foreach inst $touch_free {
  $inst setDoNotTouch 0
}
puts $report "after repair setup_slow [format %.3f [worst_slack max slow]] hold_fast [format %.3f [worst_slack min fast]]"

# the new cells are placed into the free sites; no start cell moves
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement

# moves and counts
set added {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  }
}
puts $report "cells added [llength $added]"
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $report "  $master $count"
}

# the fill that no new cell covers goes back under its own name; the rest is filled anew
set restored 0
set removed 0
foreach record $fill_records {
  lassign $record name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set covered 0
  foreach cell $added {
    set other [$cell getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr restored
  }
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
puts $report "fill restored $restored removed $removed"

# every net with a pin on a new cell loses its wires and is routed again
set rerouted 0
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets rerouted $rerouted"

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route -output_drc $eco/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas
set_case_analysis 0 [get_ports {scan_en scan_mode}]

file mkdir $eco/final $eco/route
write_db $eco/final/final.odb
write_def $eco/final/final.def
write_verilog -remove_cells $fill_cells $eco/final/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $eco/route/final.spef
close $report
