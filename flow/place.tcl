source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/floorplan/floorplan.odb
read_sdc constraints/cpt_func.sdc
# scan enable and test mode stay free here, so that shift paths are timed and repaired as well
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# until the tree is built, the SRAM clock pins take the planned early arrival, so that read paths
# are repaired against the margin they will have
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend sram_clock_pins [get_pins "[$inst getName]/$pin"]
      }
    }
  }
}
set_clock_latency -$sram_clock_lead $sram_clock_pins
set_routing_layers -signal $signal_layers -clock $signal_layers

# first placement without chains or buffers from the placer's own repair
global_placement -density $place_density

# every SRAM read port feeds its register at the pin edge: the macro's data comes late in the cycle,
# so the flop stands in the first rows outside the halo in front of the pin it samples. This happens
# before the timing-driven placement and every repair, which would otherwise put buffers between the
# pin and a register that the first placement left far away. The registers are legalised here, held
# FIRM until the stage's detailed placement is done, and their nets are dont_touch in this stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set read_registers {}
set read_nets {}
set read_other 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set flops {}
  set south 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set south [expr {[$pin yMin] < $middle}]
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst || ![$sink isInputSignal]} continue
      if {![[$cell getMaster] isSequential]} {
        puts "SRAM read pin [$inst getName]/[[$iterm getMTerm] getName] feeds [$cell getName] ([[$cell getMaster] getName]), not a register"
        incr read_other
        continue
      }
      lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $cell]
      lappend read_nets [[$iterm getNet] getName]
    }
  }
  if {![llength $flops]} continue
  # rows in front of the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$south && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$south && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 7]
  set cursors [dict create]
  foreach flop [lsort -integer -index 0 $flops] {
    lassign $flop pin_x cell
    set width [[$cell getMaster] getWidth]
    set best ""
    foreach entry $rows {
      lassign $entry distance row
      set row_box [$row getBBox]
      set origin [$row_box xMin]
      set want [expr {$origin + (($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
      if {[dict exists $cursors $row]} {
        set want [expr {max($want, [dict get $cursors $row])}]
      }
      set want [expr {max($want, $origin)}]
      if {$want + $width > [$row_box xMax]} continue
      set cost [expr {abs($want + $width / 2 - $pin_x) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0] - 2 * $dbu} {
        set best [list $cost $row $want]
      }
    }
    if {$best eq ""} {
      error "no row in front of [$inst getName] holds its read register [$cell getName]"
    }
    lassign $best cost row x
    dict set cursors $row [expr {$x + $width}]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lappend read_registers $cell
  }
}
puts "SRAM read registers placed at their pins: [llength $read_registers], read pins feeding other cells: $read_other"
foreach net [lsort -unique $read_nets] {
  set_dont_touch [get_nets $net]
}

# timing-driven placement around the held registers; the scan chains follow the clock tree
global_placement -incremental -density $place_density -timing_driven

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement
foreach cell $read_registers {
  $cell setPlacementStatus PLACED
}
foreach net [lsort -unique $read_nets] {
  unset_dont_touch [get_nets $net]
}

# reports in functional mode, as sign-off reads it
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
write_db $build/place/place.odb
write_def $build/place/place.def
