source flow/settings.tcl
source flow/libraries.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $thread_count

# release 2.1's routed and filled database; its fill is taken out here and put back, less what the changed wires
# need, by the fill steps that follow
read_db $build/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $platform/setRC.tcl

set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "lock eco: [llength $fills] fill shapes of the start database taken out"

proc cell_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "lock eco: no cell $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "lock eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "lock eco: net [$net getName] has no driving cell"
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets reached from a net through buffers and inverters, each with its polarity (0 for the same value)
proc repeated_nets {net} {
  set nets [dict create $net 0]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [master_of $iterm]
      if {[string match sg13g2_buf_* $master]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        set inversion 0
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        set inversion 1
      } else {
        continue
      }
      if {$output eq "NULL" || [dict exists $nets $output]} continue
      dict set nets $output [expr {[dict get $nets $current] ^ $inversion}]
      lappend queue $output
    }
  }
  return $nets
}

proc polarity_from {source net} {
  set nets [repeated_nets $source]
  if {![dict exists $nets $net]} {
    return -1
  }
  dict get $nets $net
}

# the merge of the loop filter: both lock registers (loop-state word bit 78 and record bit 44) load through
# one nand2 of the update strobe and held_lock, which the stage checks before it changes anything
set lock_word [cell_named {u_loop_filter.w0_data[78]$_DFFE_PP_}]
set lock_record [cell_named {u_loop_filter.rec_data[44]$_DFFE_PP_}]
set held_lock [[pin_of [cell_named {u_loop_filter.held_lock$_DFFE_PP_}] Q] getNet]
set held_enable [[pin_of [cell_named {u_loop_filter.held_enable$_DFFE_PP_}] Q] getNet]
set merge_nands {}
foreach register [list $lock_word $lock_record] {
  set mux [driver_of [[pin_of $register D] getNet]]
  if {[master_of $mux] ne "sg13g2_o21ai_1"} {
    error "lock eco: [$register getName] loads through [master_of $mux], not an o21ai"
  }
  set nand [driver_of [[pin_of [$mux getInst] B1] getNet]]
  lappend merge_nands [$nand getInst]
}
set merge_nand [lindex $merge_nands 0]
if {[lindex $merge_nands 1] ne $merge_nand || [[$merge_nand getMaster] getName] ne "sg13g2_nand2_1"} {
  error "lock eco: the two lock registers do not share one nand2 of held_lock"
}
set lock_pin ""
foreach pin {A B} {
  if {[polarity_from $held_lock [[pin_of $merge_nand $pin] getNet]] == 0} {
    set lock_pin [pin_of $merge_nand $pin]
  }
}
if {$lock_pin eq ""} {
  error "lock eco: [$merge_nand getName] takes no held_lock"
}
set lock_net [$lock_pin getNet]

# the slip term: the o21ai that gives not (any slip-mask bit and the update strobe) to the loop-state slip bit,
# from two or4s of the unwrap's eight slip-mask registers
set slip_nand [driver_of [[pin_of [cell_named {u_loop_filter.w0_data[79]$_DFFE_PP_}] D] getNet]]
set no_slip ""
foreach pin {A B} {
  set iterm [driver_of [[pin_of [$slip_nand getInst] $pin] getNet]]
  if {[master_of $iterm] eq "sg13g2_o21ai_1"} {
    set no_slip [$iterm getNet]
    set slip_or [$iterm getInst]
  }
}
if {$no_slip eq ""} {
  error "lock eco: the loop-state slip bit has no o21ai of the slip mask"
}
set mask_registers {}
foreach pin {A1 A2} {
  set or4 [driver_of [[pin_of $slip_or $pin] getNet]]
  if {[master_of $or4] ne "sg13g2_or4_1"} {
    error "lock eco: [$slip_or getName] $pin is not an or4"
  }
  foreach input {A B C D} {
    set register [[driver_of [[pin_of [$or4 getInst] $input] getNet]] getInst]
    lappend mask_registers [string map {\\ {}} [$register getName]]
  }
}
if {[lsort $mask_registers] ne [lsort [lmap bit {0 1 2 3 4 5 6 7} {string cat "u_unwrap_unit.slip_mask\[$bit\]\$_DFFE_PP_"}]]} {
  error "lock eco: the slip term reads $mask_registers"
}
set strobe [[pin_of [cell_named {u_unwrap_unit.unw_valid$_DFF_PP0_}] Q] getNet]
if {[polarity_from $strobe [[pin_of $slip_or B1] getNet]] != 0} {
  error "lock eco: [$slip_or getName] B1 is not the update strobe"
}
foreach pin {A B} {
  if {[polarity_from $strobe [[pin_of $merge_nand $pin] getNet]] == 0} {
    set merge_strobe 1
  }
}
if {![info exists merge_strobe]} {
  error "lock eco: [$merge_nand getName] takes no update strobe"
}

# a spare is unused while every input is on its cluster's tie-low and no output has a net
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_net_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc distance {first second} {
  lassign [center_of $first] x1 y1
  lassign [center_of $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# not held_enable: the nets of opposite polarity on held_enable's buffers and inverters that can take one more load
# and stay a load under the fanout limit of 8
set enable_drivers [dict create]
dict for {net inversion} [repeated_nets $held_enable] {
  if {$inversion && [llength [$net getITerms]] - 1 < 7} {
    dict set enable_drivers $net [[driver_of $net] getInst]
  }
}
if {[dict size $enable_drivers] == 0} {
  error "lock eco: held_enable has no inverted net that can take one more load"
}

# the spare cluster with an unused o21ai and inverter that needs the least wire: the sum of its distances to the
# drivers of held_lock, the slip term and the nearest not held_enable, and to the merge nand2
set spare_gates [dict create]
set spare_inverters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(o21ai_1|inv_1)_[0-9]+$} [$inst getName] -> cluster function]} continue
  if {![unused $inst]} continue
  if {$function eq "o21ai_1"} {
    dict lappend spare_gates $cluster $inst
  } else {
    dict lappend spare_inverters $cluster $inst
  }
}
set fixed_ends [list [[driver_of $held_lock] getInst] [[driver_of $no_slip] getInst] $merge_nand]
set chosen ""
dict for {cluster gates} $spare_gates {
  if {![dict exists $spare_inverters $cluster]} continue
  set gate [lindex $gates 0]
  set cost 0
  foreach end $fixed_ends {
    incr cost [distance $gate $end]
  }
  set nearest ""
  dict for {net driver} $enable_drivers {
    set length [distance $gate $driver]
    if {$nearest eq "" || $length < $nearest_length} {
      set nearest $net
      set nearest_length $length
    }
  }
  incr cost $nearest_length
  if {$chosen eq "" || $cost < $best} {
    set chosen $cluster
    set best $cost
    set not_enable $nearest
  }
}
if {$chosen eq ""} {
  error "lock eco: no spare cluster with an unused o21ai and inverter"
}
set spare_gate [lindex [dict get $spare_gates $chosen] 0]
set spare_inverter [lindex [dict get $spare_inverters $chosen] 0]
puts [format "lock eco: merge %s pin %s on %s, slip term %s, not held_enable %s with %d loads" [$merge_nand getName] \
  [[$lock_pin getMTerm] getName] [$lock_net getName] [$no_slip getName] [$not_enable getName] \
  [expr {[llength [$not_enable getITerms]] - 1}]]
puts [format "lock eco: spare cluster %s, %s and %s, %.0f um to the four ends" $chosen [$spare_gate getName] \
  [$spare_inverter getName] [expr {$best / double($dbu)}]]

# lock' = held_lock and (not held_enable or not (slip and strobe)), which the merge nand2 takes in place of
# held_lock; the strobe inside the slip term is harmless, because the nand2 ands the same strobe
global_route -start_incremental
set touched [dict create]
foreach inst [list $spare_gate $spare_inverter $merge_nand] {
  $inst setDoNotTouch 0
}
foreach iterm [concat [$spare_gate getITerms] [$spare_inverter getITerms]] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
}
set lock_inverted [odb::dbNet_create $block eco_net_lock_inverted]
set lock_next [odb::dbNet_create $block eco_net_lock]
[pin_of $spare_gate A1] connect $not_enable
[pin_of $spare_gate A2] connect $no_slip
[pin_of $spare_gate B1] connect $held_lock
[pin_of $spare_gate Y] connect $lock_inverted
[pin_of $spare_inverter A] connect $lock_inverted
[pin_of $spare_inverter Y] connect $lock_next
$lock_pin disconnect
$lock_pin connect $lock_next
foreach net [list $lock_net $held_lock $not_enable $no_slip $lock_inverted $lock_next] {
  dict set touched [$net getName] $net
}
foreach inst [list $spare_gate $spare_inverter] {
  $inst setDoNotTouch 1
}

# the area of the change, for a close view
set area_cells [list $spare_gate $spare_inverter $merge_nand [[driver_of $not_enable] getInst] [[driver_of $no_slip] getInst] \
  [[driver_of $held_lock] getInst]]
set box [[lindex $area_cells 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] area_left area_bottom area_right area_top
foreach inst $area_cells {
  set box [$inst getBBox]
  set area_left [expr {min($area_left, [$box xMin])}]
  set area_bottom [expr {min($area_bottom, [$box yMin])}]
  set area_right [expr {max($area_right, [$box xMax])}]
  set area_top [expr {max($area_top, [$box yMax])}]
}
set margin [expr {15 * $dbu}]
set out [open $stage/eco_area.txt w]
puts $out [format "%.2f %.2f %.2f %.2f" [expr {($area_left - $margin) / double($dbu)}] [expr {($area_bottom - $margin) / double($dbu)}] \
  [expr {($area_right + $margin) / double($dbu)}] [expr {($area_top + $margin) / double($dbu)}]]
close $out
set out [open $stage/eco_cells.txt w]
foreach inst $area_cells {
  set box [$inst getBBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" [string map {\\ {}} [$inst getName]] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# layout revision 0x04 to 0x05: bit 0 moves to the tie-high of its pair
set start_revision 0x04
set layout_revision 0x05
for {set bit 0} {$bit < 8} {incr bit} {
  set old [expr {($start_revision >> $bit) & 1}]
  set new [expr {($layout_revision >> $bit) & 1}]
  set mux [cell_named revision_mux_$bit]
  set high [$block findNet revision_net_high_$bit]
  set low [$block findNet revision_net_low_$bit]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "lock eco: revision bit $bit has no tie pair"
  }
  set pin [pin_of $mux A1]
  if {[$pin getNet] ne [expr {$old ? $high : $low}]} {
    error "lock eco: revision bit $bit is not [expr {$old ? "tied high" : "tied low"}] in the start database"
  }
  if {$old == $new} continue
  foreach object [list $mux $high $low] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect [expr {$new ? $high : $low}]
  $mux setDoNotTouch 1
  foreach net [list $high $low] {
    $net setDoNotTouch 1
    dict set touched [$net getName] $net
  }
  puts [format "lock eco: revision bit %d moves to the tie-%s" $bit [expr {$new ? "high" : "low"}]]
}
puts [format "lock eco: ID\[7:0\] 0x%02x to 0x%02x" $start_revision $layout_revision]

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "lock eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set out [open $stage/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
global_route -end_incremental

detailed_route -output_drc $stage/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas
global_connect

write_db $stage/revision.odb
write_def $stage/revision.def

# clock wires and the start release's guarded nets, which the fill keeps its distance from, and the clock nets'
# names for the mixed parasitics
set guard_log [open $::env(GUARD_LOG)]
set guard_names ""
while {[gets $guard_log line] >= 0} {
  if {[regexp {^fill guard: [0-9]+ nets kept clear of fill: ?(.*)$} $line -> names]} {
    set guard_names $names
    set guard_found 1
  }
}
close $guard_log
if {![info exists guard_found]} {
  error "lock eco: $::env(GUARD_LOG) names no guarded nets"
}
proc write_shapes {out net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    puts $out [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] [expr {[$shape xMin] / double($::dbu)}] \
      [expr {[$shape yMin] / double($::dbu)}] [expr {[$shape xMax] / double($::dbu)}] [expr {[$shape yMax] / double($::dbu)}]]
  }
}
set out [open $stage/guard_shapes.txt w]
foreach name $guard_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "lock eco: guarded net $name has no wires"
  }
  write_shapes $out $net
}
close $out
set out [open $stage/clock_shapes.txt w]
set names [open $stage/clock_nets.txt w]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  incr clock_nets
  puts $names [$net getName]
  write_shapes $out $net
}
close $out
close $names
puts "lock eco: [llength $guard_names] guarded and $clock_nets clock nets written for the fill"
