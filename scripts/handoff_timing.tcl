set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# the kit's cells and SRAMs at one corner
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_$sram_corner.lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design cpt
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# worst slack over every path group, as the flow reports it
foreach {check side} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -format slack_only -group_path_count 1 -digits 4
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts "handoff $corner $check $worst"
}
