source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/cts/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

proc new_cell {master name x_um y_um} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  $inst setLocation [expr {round($x_um * $::dbu)}] [expr {round($y_um * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# net names differ from every cell name, or netlist and SPEF readers take one for the other
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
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

proc center_um {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

source flow/revision.tcl

# spares: about 1% of the design's cells, in clusters of a fixed part and logic cells of the design's
# commonest functions; a share stands around the loop-state register file
set spare_share 0.01
set spare_fixed {sg13g2_sdfrbpq_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_tiehi 1}
set spare_logic_cells 10
set spare_functions {
  inv sg13g2_inv_1
  a22oi sg13g2_a22oi_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  o21ai sg13g2_o21ai_1
  a21oi sg13g2_a21oi_1
  {xnor2 xor2} sg13g2_xnor2_1
}
set spare_tie_fanout 8
set spare_tiles_x 8
set spare_tiles_y 6
set spare_clusters_regfile 8
set spare_regfile_gap 10.0

# the design's cells by function, the clock trees and tie cells left out: they set the number of
# clusters, the logic part of each cluster and where the clusters stand
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($spare_tiles_x)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($spare_tiles_y)}]
set function_count [dict create]
set tile_count [dict create]
set tile_x [dict create]
set tile_y [dict create]
set regfile_box {}
set logic_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $start_cells [$inst getName]]} continue
  set function [regsub {_[0-9]+$} [string map {sg13g2_ {}} [$master getName]] {}]
  if {[string match tie* $function] || [string match fill* $function]} continue
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} continue
  dict incr function_count $function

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

# largest remainder: a whole number shared out in proportion to the weights of a dict
proc apportion {weights total} {
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set shares {}
  set assigned 0
  dict for {key weight} $weights {
    set exact [expr {double($weight) * $total / $sum}]
    lappend shares [list $key [expr {int($exact)}] [expr {$exact - int($exact)}]]
    incr assigned [expr {int($exact)}]
  }
  set extra [expr {$total - $assigned}]
  set result [dict create]
  foreach share [lsort -real -decreasing -index 2 $shares] {
    lassign $share key whole fraction
    if {$extra > 0} {
      incr whole
      incr extra -1
    }
    dict set result $key $whole
  }
  return $result
}

# one cluster: its fixed cells, and its logic cells shared out over the spare functions by their
# count in the design
set function_weights [dict create]
foreach {functions master} $spare_functions {
  set count 0
  foreach function $functions {
    if {[dict exists $function_count $function]} {
      incr count [dict get $function_count $function]
    }
  }
  dict set function_weights $master $count
}
set spare_mix $spare_fixed
dict for {master count} [apportion $function_weights $spare_logic_cells] {
  if {$count > 0} {
    lappend spare_mix $master $count
  }
}
set cluster_cells [tcl::mathop::+ {*}[dict values $spare_mix]]
set cluster_total [expr {round($spare_share * $logic_total / $cluster_cells)}]
set cluster_spread [expr {$cluster_total - $spare_clusters_regfile}]
puts "spares: $logic_total design cells, $cluster_total clusters of $cluster_cells cells and their tie-lows: $spare_mix"

set sites {}
dict for {tile clusters} [apportion $tile_count $cluster_spread] {
  if {$clusters == 0} continue
  set count [dict get $tile_count $tile]
  set x [expr {[dict get $tile_x $tile] / $count}]
  set y [expr {[dict get $tile_y $tile] / $count}]
  for {set index 0} {$index < $clusters} {incr index} {
    # clusters of one tile stand apart along the row through its centroid
    set offset [expr {($index - ($clusters - 1) / 2.0) * $tile_width / $dbu / ($clusters + 1)}]
    lappend sites [list [expr {$x + $offset}] $y]
  }
}
lassign $regfile_box x0 y0 x1 y1
for {set index 0} {$index < $spare_clusters_regfile} {incr index} {
  # around the register file's outline, spaced evenly over its four sides
  set side [expr {$index % 4}]
  set step [expr {($index / 4 + 0.5) / ceil($spare_clusters_regfile / 4.0)}]
  switch $side {
    0 {lappend sites [list [expr {$x0 + $step * ($x1 - $x0)}] [expr {$y0 - $spare_regfile_gap}]]}
    1 {lappend sites [list [expr {$x1 + $spare_regfile_gap}] [expr {$y0 + $step * ($y1 - $y0)}]]}
    2 {lappend sites [list [expr {$x1 - $step * ($x1 - $x0)}] [expr {$y1 + $spare_regfile_gap}]]}
    3 {lappend sites [list [expr {$x0 - $spare_regfile_gap}] [expr {$y1 - $step * ($y1 - $y0)}]]}
  }
}

# every input tied low, the flop's clock, reset and scan pins too, and every output left open; the
# flops are on no scan chain
set cluster 0
set spare_cells {}
foreach site $sites {
  lassign $site x y
  set inputs {}
  set cells {}
  foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_cell $master spare_${cluster}_[string map {sg13g2_ {}} $master]_$index $x $y]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [new_cell sg13g2_tielo spare_${cluster}_tie_$tie_index $x $y]
    set net [new_net spare_net_${cluster}_tie_$tie_index]
    [pin_of $tie L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    incr tie_index
  }
  lappend spare_cells {*}$cells
  incr cluster
}

# repairs leave the spare logic alone; a dont_touch flop would stop the tree builder (ODB-0370),
# so the flops stay free
foreach inst $spare_cells {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
global_connect

# the new cells go into free sites near where they were put; no cell of the tree stage moves
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $start_cells {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

set added [dict create]
foreach inst $spare_cells {
  dict incr added [[$inst getMaster] getName]
}
set out [open $build/spares/spares.txt w]
puts $out "design_cells $logic_total"
puts $out "clusters $cluster"
puts $out "clusters_regfile $spare_clusters_regfile"
puts $out "spare_cells [llength $spare_cells]"
puts $out "revision_cells [llength $revision_cells]"
dict for {master count} $added {
  puts $out "spare $master $count"
}
close $out
puts "spares: $cluster clusters, [llength $spare_cells] cells"

write_db $build/spares/spares.odb
write_def $build/spares/spares.def
