source flow/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count 4

# one corner in this session, so that the model gets that corner's delays alone
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_$sram_corner.lib
}
read_db $build/final/final.odb
read_spef $build/route/final.spef

# the block's ports are driven by the top's cells, so the model leaves out set_driving_cell
set input [open constraints/cpt_func.sdc]
set output [open $build/views/model_$corner.sdc w]
foreach line [split [read $input] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $build/views/model_$corner.sdc

write_timing_model -library_name cpt_$corner -cell_name cpt $build/views/cpt_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/cpt.abstract.lef
}
