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
