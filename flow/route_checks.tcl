# reports of the routed design that the flow check reads

# constraints: endpoints without a check, in functional mode, and the inputs that drive nothing
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $build/route/check_setup_func.txt
set out [open $build/route/unread_inputs.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    puts $out [$bterm getName]
  }
}
close $out

# register clock pins wired to a tie cell, as the spare flops' are; the check excuses these alone
# from the unclocked pins
set out [open $build/route/tied_clock_pins.txt w]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      puts $out "[$inst getName]/CLK"
    }
  }
}
close $out

# macros: inside the core, on the grid, apart, firm and in the kit's orientation or its mirror
set out [open $build/route/macros.txt w]
source $build/floorplan/outline.tcl
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $core { expr {round($value * $dbu)} }] core_left core_bottom core_right core_top
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
    lappend faults outside_core
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend faults off_grid
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults orientation_[$inst getOrient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults status_[$inst getPlacementStatus]
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults overlaps_$other
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $out "macro [$inst getName] [expr {[llength $faults] ? [join $faults ,] : "legal"}]"
}
close $out

# supplies: every supply pin of every cell on a supply net
set out [open $build/route/supply.txt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
puts $out "unconnected_supply_pins $open_pins"
close $out

# wiring: signal nets with more than one pin and no wire, and faults of the metal itself
set out [open $build/route/wiring.txt w]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts $out "unrouted [$net getName]"
    incr unrouted
  }
}
puts $out "unrouted_nets $unrouted"
puts $out "wiring_faults [wiring_faults]"
close $out

# router violations left at the end of detailed routing
set count 0
set input [open $build/route/drc.rpt]
foreach line [split [read $input] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr count
  }
}
close $input
set out [open $build/route/drc.txt w]
puts $out "router_violations $count"
close $out
