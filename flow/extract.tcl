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

# the extractor reads no fill shape, so for the fill-aware parasitics each fill shape becomes a shape of
# the ground net: fill counts as grounded metal, since the extractor cannot float it
if {[info exists ::env(FILL_AS_GROUND)] && $::env(FILL_AS_GROUND)} {
  set block [ord::get_db_block]
  set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set fills 0
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    odb::dbFill_destroy $fill
    incr fills
  }
  if {$fills == 0} {
    error "the layout has no fill to extract"
  }
  puts "extraction: $fills fill shapes as ground"
}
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
