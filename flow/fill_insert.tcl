source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# the flow's routed database and the fill that flow/fill.drc drew for it, as the database's
# fill shapes, so that the DEF, the GDS streamed from it and the sign-off's routing trace all hold them
read_db $build/start/start.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set shapes [dict create]
set input [open $build/fill/fill.txt]
while {[gets $input line] >= 0} {
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || $x2 <= $x1 || $y2 <= $y1} {
    error "fill: no shape in '$line'"
  }
  odb::dbFill_create $block 0 0 $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}]
  dict incr shapes $layer_name
}
close $input
dict for {layer count} $shapes {
  puts "fill: $layer $count shapes"
}

write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog -remove_cells $fill_cells $build/final/final.v
