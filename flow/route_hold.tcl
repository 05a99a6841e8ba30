source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/route/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl

# every routed net takes the sign-off's extraction at each corner; nets that the repair makes are
# estimated from placement. The parasitics come before the constraints, whose port budgets are
# picked from the clock arrivals.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/hold/route_$corner.spef
}
read_constraints constraints/cpt_func.sdc $build/hold/constraints.txt
set_dont_use $dont_use_cells
report_timing_summary routed $build/hold/timing_routed.txt

set report [open $build/hold/hold.txt w]
proc record {line} {
  puts $::report $line
  puts "hold stage: $line"
}
proc figures {} {
  format "setup_slow %.3f hold_fast %.3f" [lindex [slack_by_corner max slow] 0] [lindex [slack_by_corner min fast] 0]
}
record "routed [figures]"

# the repair adds cells and keeps every routed cell where it is, at its size; scan paths are timed
# as well, since sign-off reads them in shift mode
unset_case_analysis [get_ports {scan_en scan_mode}]
record "routed_with_scan_paths [figures]"
remove_fillers
set start_cells [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# the aim is 0.07 ns: the goal of 0.05 ns as the sign-off reads hold, 0.01 ns for the new nets, which
# the repair sees only as placement estimates (these came within 0.002 ns of their extraction on the
# 1.0 RTL), and 0.01 ns that the final extraction took in the first build at 6.7883 ns. Each repair
# leaves 0.1 ns of setup on its path.
global_route -start_incremental
repair_timing -hold -hold_margin 0.07 -setup_margin 0.1 {*}[hold_repair_options]
foreach inst $held {
  $inst setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  } else {
    lappend added $inst
  }
}
check_placement
record "repaired_with_scan_paths [figures]"

set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
record "cells_added [llength $added]"
dict for {master count} $masters {
  record "added $master $count"
}

# every net with a pin on a new cell loses its wires and is routed again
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
}
record "nets_rerouted [dict size $touched]"
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas
set_case_analysis 0 [get_ports {scan_en scan_mode}]
close $report

write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog -remove_cells $fill_cells $build/final/final.v

source flow/route_checks.tcl
report_design_area
report_area route $build/floorplan/outline.tcl $build/route/area.txt
