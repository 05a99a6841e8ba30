source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $thread_count

# the routed database after the electrical ECO (flow/fill_eco.tcl), which the fill stage leaves as it is
read_db $build/final/final.odb
set block [ord::get_db_block]
write_db $stage/start.odb
write_def $stage/start.def

# clock wires, which the fill keeps its distance from, and the clock nets' names for the mixed parasitics
set out [open $stage/clock_shapes.txt w]
set names [open $stage/clock_nets.txt w]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set wire [$net getWire]] eq "NULL"} continue
  incr clock_nets
  puts $names [$net getName]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    puts $out [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] [expr {[$shape xMin] / double($dbu)}] \
      [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
  }
}
close $out
close $names
puts "fill start: $clock_nets clock nets written for the fill"
