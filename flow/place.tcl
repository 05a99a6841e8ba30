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

# first placement without chains, then chains by location
global_placement -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density -timing_driven

# every SRAM read port feeds its register at the pin edge: the macro's data comes late in the cycle,
# so the flop stands just outside the halo in front of the pin it samples
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] < $middle} {
      set y [expr {[$box yMin] - round(($macro_halo + 6.0) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($macro_halo + 2.0) * $dbu)}]
    }
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst || ![$sink isInputSignal] || ![[$cell getMaster] isSequential]} continue
      $cell setLocation $x $y
      incr read_registers
    }
  }
}
puts "SRAM read registers moved to their pins: $read_registers"

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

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
