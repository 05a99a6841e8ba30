source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count 4

# the power check's corner, netlist and pin activity, with one set of parasitics: the sign-off's, which
# read no fill, or the flow's with the fill as grounded metal. The difference of the two is what fill adds.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/cpt_func.sdc
read_spef $::env(POWER_SPEF)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

with_output_to_variable text {
  report_power -digits 6
}
puts $text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no total in the power report"
}
set out [open $::env(POWER_REPORT) w]
puts $out [format "power_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.3f parasitics %s" [expr {$total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $::env(POWER_SPEF)]
close $out
