source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set spef $::env(PARASITICS)
set_thread_count $thread_count

# the layout from its DEF, with the kit's cut resistances as the technology LEF gives them; the flow's
# own RC settings are not read here
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extraction: cut [$layer getName] [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# one copy for each timing corner, its capacitance scaled as the sign-off scales it
foreach {corner scale} {slow 1.12 fast 0.88} {
  set input [open $spef]
  set output [open [file rootname $spef]_$corner.spef w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line keyword value unit
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  if {[eof $input]} {
    error "$spef has no capacitance unit"
  }
  fcopy $input $output
  close $input
  close $output
  puts "extraction: [file rootname $spef]_$corner.spef, capacitance times $scale"
}
