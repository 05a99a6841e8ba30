source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $thread_count

# nets that would break a slew or capacitance limit at the slow corner if fill added 40% to their wire capacitance,
# on the start layout's parasitics at that corner; the fill keeps clear of their wires as of clock wires, but wider
set fill_growth 1.4
set input [open $build/route/final_slow.spef]
set output [open $stage/guard_slow.spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    lassign $line keyword value unit
    puts $output "*C_UNIT [expr {$value * $fill_growth}] $unit"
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

read_db $stage/start.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $stage/guard_slow.spef
read_sdc constraints/cpt_func.sdc
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators -scenes slow
}
file delete $stage/guard_slow.spef

# each pin over a limit names its net: an output its own, an input the net that drives it
set nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  dict set nets [get_full_name $net] 1
}

set out [open $stage/guard_shapes.txt w]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
    error "fill guard: net $name has no wires"
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    puts $out [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] [expr {[$shape xMin] / double($dbu)}] \
      [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
  }
}
close $out
puts "fill guard: [dict size $nets] nets kept clear of fill: [join [dict keys $nets]]"
