source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $thread_count

# Electrical ECO ahead of the metal fill, on the flow's routed and hold-closed database: the drivers of nets
# that would break a slew or capacitance limit at the slow corner if the fill doubled their wire capacitance
# are sized up in place, to a larger cell of the same function. The fill added up to 65% to a net of more than
# 0.1 pF of wire, and up to 106% to shorter ones, in release 3.0's first fill (runs/signoff-13.rst). No cell
# is added or removed, registers and clock nets are left alone, and only the nets of the resized cells are
# routed again. What this cannot mend stays with the fill guard, which keeps fill away from such nets.
set fill_eco_growth 2.0
set fill_eco_rounds 4

read_db $build/final/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl

set report [open $stage/final/fill_eco.txt w]
proc record {line} {
  puts $::report $line
  puts "fill eco: $line"
}

# the slow corner with every wire capacitance scaled by the growth; the fast corner as extracted
set input [open $build/route/final_slow.spef]
set output [open $stage/grown_slow.spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    lassign $line keyword value unit
    puts $output "*C_UNIT [expr {$value * $fill_eco_growth}] $unit"
    break
  }
  puts $output $line
}
if {[eof $input]} {
  error "$build/route/final_slow.spef has no capacitance unit"
}
fcopy $input $output
close $input
close $output
read_spef -corner slow $stage/grown_slow.spef
read_spef -corner fast $build/route/final_fast.spef
file delete $stage/grown_slow.spef
read_sdc constraints/cpt_func.sdc
set_dont_use $dont_use_cells

proc figures {} {
  format "setup_slow %.3f hold_fast %.3f" [lindex [slack_by_corner max slow] 0] [lindex [slack_by_corner min fast] 0]
}

# the nets over a slew or capacitance limit at the slow corner: an output pin names its own net, an input
# pin the net that drives it
proc violating_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -scenes slow
  }
  set nets [dict create]
  set lines 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    incr lines
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
      error "fill eco: pin $pin_name over a limit has no net"
    }
    dict set nets [get_full_name $net] 1
  }
  if {$lines == 0 && [regexp {VIOLATED} $text]} {
    error "fill eco: the limit report has violations in a form this script does not read"
  }
  dict keys $nets
}

# the next larger cell of the same function: the same name up to the drive suffix, the same pins, not barred
proc dont_use_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc larger_cell {master} {
  set name [$master getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
    return ""
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $candidate_name -> candidate_drive]} continue
      if {$candidate_drive <= $drive || [dont_use_cell $candidate_name]} continue
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] ne $pins} continue
      if {$best eq "" || $candidate_drive < $best_drive} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}

record "start [figures]"
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

set resized [dict create]
set unmended [dict create]
for {set round 1} {$round <= $fill_eco_rounds} {incr round} {
  set nets [violating_nets]
  record "round $round nets_over_limit [llength $nets]"
  set changed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fill eco: net $name not in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set reason ""
    if {[$net getSigType] eq "CLOCK"} {
      set reason "clock net"
    } elseif {$driver eq ""} {
      set reason "driven by a port"
    } elseif {[[$driver getMaster] isBlock]} {
      set reason "driven by a macro"
    } elseif {[$driver isDoNotTouch]} {
      set reason "driver is dont_touch"
    } elseif {[get_property [lindex [get_lib_cells [[$driver getMaster] getName]] 0] is_sequential]} {
      set reason "driven by a register"
    } elseif {[set larger [larger_cell [$driver getMaster]]] eq ""} {
      set reason "no larger cell of [[$driver getMaster] getName]"
    }
    if {$reason ne ""} {
      dict set unmended $name $reason
      continue
    }
    dict unset unmended $name
    set from [[$driver getMaster] getName]
    if {![replace_cell [$driver getName] [$larger getName]]} {
      error "fill eco: [$driver getName] could not become [$larger getName]"
    }
    if {![dict exists $resized [$driver getName]]} {
      dict set resized [$driver getName] $from
    }
    incr changed
  }
  record "round $round resized $changed"
  if {$changed == 0} break
}
set left [violating_nets]
record "nets_over_limit_after [llength $left]"
foreach name $left {
  set reason [expr {[dict exists $unmended $name] ? [dict get $unmended $name] : "over the limit after the last round"}]
  record "unmended $name: $reason"
}
set masters [dict create]
dict for {name from} $resized {
  dict incr masters "$from -> [[[$block findInst $name] getMaster] getName]"
}
record "cells_resized [dict size $resized]"
dict for {change count} $masters {
  record "resized $change $count"
}

# only the resized cells move, and only as far as their new width needs
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "fill eco: cell $name was added"
  }
  lassign [dict get $start_cells $name] status master location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "fill eco: the cell count changed"
}
check_placement
record "cells_moved $moved"

# every net with a pin on a resized cell loses its wires and is routed again
set touched [dict create]
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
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
}
record "nets_rerouted [dict size $touched]"
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -output_drc $stage/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas
close $report

write_db $stage/final/final.odb
write_def $stage/final/final.def
write_verilog -remove_cells $fill_cells $stage/final/final.v
