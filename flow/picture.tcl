set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_views/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros over a faint grid
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Layers/TopMetal1 false} {Layers/TopMetal2 false}
  {Layers/TopVia1 false} {Layers/Via4 false} {Layers/Via3 false} {Layers/Via2 false} {Layers/Via1 false}} {
  lappend options -display_option $control
}
save_image -width 1600 {*}$options $::env(LAYOUT_PICTURE)
if {[info exists ::env(LAYOUT_AREA)]} {
  save_image -area $::env(LAYOUT_AREA) -width 1200 {*}$options [string map {.png _zoom.png} $::env(LAYOUT_PICTURE)]
}
