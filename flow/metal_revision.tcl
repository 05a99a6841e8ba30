source flow/settings.tcl
source flow/libraries.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $thread_count

# the routed and hold-closed database of the release that this one changes in metal only
read_db $build/final/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $platform/setRC.tcl

# each bit whose value changes moves its mux input to the other tie of its pair; a tie net that
# does not hold what the start revision says stops the stage
set start_revision 0x03
set layout_revision 0x04
global_route -start_incremental
set touched {}
for {set bit 0} {$bit < 8} {incr bit} {
  set old [expr {($start_revision >> $bit) & 1}]
  set new [expr {($layout_revision >> $bit) & 1}]
  set mux [$block findInst revision_mux_$bit]
  set high [$block findNet revision_net_high_$bit]
  set low [$block findNet revision_net_low_$bit]
  if {$mux eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
    error "revision bit $bit has no mux or tie pair"
  }
  set pin [$mux findITerm A1]
  if {[$pin getNet] ne [expr {$old ? $high : $low}]} {
    error "revision bit $bit is not [expr {$old ? "tied high" : "tied low"}] in the start database"
  }
  if {$old == $new} continue

  # the mux and the tie wires are dont_touch, so that no repair folds them; only this edit takes it off
  foreach object [list $mux $high $low] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect [expr {$new ? $high : $low}]
  $mux setDoNotTouch 1
  foreach net [list $high $low] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 1
    lappend touched [$net getName]
  }
  puts [format "metal revision: bit %d moves to the tie-%s" $bit [expr {$new ? "high" : "low"}]]
}
puts [format "metal revision: ID\[7:0\] 0x%02x to 0x%02x, %d tie nets rerouted: %s" $start_revision $layout_revision \
  [llength $touched] [join $touched]]

# the one net that fill takes over its capacitance limit at the slow corner (0.68 against 0.6 pF with the fill
# grounded, runs/fill-1.rst): an inv_2 that drives 1.2 mm from the aiding table towards the hub. A spare buf_4
# between the driver and the far sinks takes those sinks, and the driver keeps the near ones and the buffer.
set driver [$block findInst rebuffer4093]
set long_net [[$driver findITerm Y] getNet]
proc center_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [center_of [$driver findITerm Y]] driver_x driver_y
set dbu [$block getDbUnitsPerMicron]
set far_sinks {}
set far_x 0
set far_y 0
foreach iterm [$long_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [center_of $iterm] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
    lappend far_sinks $iterm
    incr far_x $x
    incr far_y $y
  }
}
if {[llength $far_sinks] == 0} {
  error "net [$long_net getName] has no far sink"
}
set far_x [expr {$far_x / [llength $far_sinks]}]
set far_y [expr {$far_y / [llength $far_sinks]}]

# the nearest spare buffer that lies nearer to the far sinks than the driver does
set spare ""
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_*_buf_4_* [$inst getName]]} continue
  lassign [center_of [$inst findITerm A]] x y
  if {abs($x - $far_x) + abs($y - $far_y) >= abs($driver_x - $far_x) + abs($driver_y - $far_y)} continue
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "no spare buf_4 between [$driver getName] and its far sinks"
}
$spare setDoNotTouch 0
set spare_input [$spare findITerm A]
set tie_net [$spare_input getNet]
$spare_input disconnect
$spare_input connect $long_net
set buffered_net [odb::dbNet_create $block revision_net_buffered_[$long_net getName]]
[$spare findITerm X] connect $buffered_net
foreach iterm $far_sinks {
  $iterm disconnect
  $iterm connect $buffered_net
}
$spare setDoNotTouch 1
foreach net [list $long_net $tie_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "metal revision: %s takes %d far sinks of %s, %.0f um from its driver" [$spare getName] [llength $far_sinks] \
  [$long_net getName] [expr {$best / double($dbu)}]]
global_route -end_incremental

detailed_route -output_drc $stage/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas
global_connect

write_db $stage/revision.odb
write_def $stage/revision.def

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
puts "metal revision: $clock_nets clock nets written for the fill"
