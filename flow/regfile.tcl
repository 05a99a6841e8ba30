source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set database $::env(LAYOUT_DB)
read_db $database
set ::clock_tree_built [expr {![string match */place/* $database]}]
read_sdc constraints/cpt_func.sdc
source $platform/setRC.tcl

# routed wires are extracted as the route stage does, placed ones estimated
set block [ord::get_db_block]
set parasitics "estimated from placement"
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics "extracted from the routed wires"
    break
  }
}
if {[string match extracted* $parasitics]} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# placed area; cells that repair added keep no module name and are not counted
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match u_loop_state.* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set entries [get_cells -quiet u_loop_state.g_entry*.value*]
if {$cells == 0 || [llength $entries] == 0} {
  error "no cells of u_loop_state in $database"
}

set out [open $::env(REPORT) w]
puts $out "Loop-state register file (u_loop_state)"
puts $out ""
puts $out "database    $database"
puts $out "parasitics  $parasitics"
puts $out [format "cells       %d (%d entry flops)" $cells [llength $entries]]
puts $out [format "area        %.1f um2" $area]
puts $out ""

# read paths: from the entry flops through R0 to R3, to any endpoint. The scan data pins are left
# out, because an entry's scan link reaches one directly and only shift mode uses it.
set endpoints [concat [get_pins -of_objects [all_registers] -filter "direction == input && name != SCD"] [all_outputs]]
puts $out [format "%-6s %-6s %9s  %s" corner check slack_ns "worst path"]
foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -from $entries -to $endpoints -path_delay $side -scenes $scene -sort_by_slack \
      -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path from the register file at the $scene corner"
    }
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $out [format "%-6s %-6s %9.3f  %s -> %s" $scene $check $slack $from $to]
    puts [format "register file: %s %s slack %.3f ns" $scene $check $slack]
  }
}
close $out
