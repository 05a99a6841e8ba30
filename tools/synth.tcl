# usage: gatesyn tools/synth.tcl NETLIST TOP RTL_FILE..
lassign $argv netlist top
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 8

# libraries, slow corner; the standard cells come first and set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# scan flops are kept for the scan swap, clock gates only come from the RTL
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# registers stay as the RTL writes them, so that equivalence and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in the netlist only for the count by module
set_keep_hierarchy -all -across

set include_options {}
foreach folder [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}] {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$rtl_files
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff constraints/cpt_func.sdc

# inner stages guide the equivalence check of the routed netlist
synthesize -stages [file dirname $netlist]/stages
report_results
report_cell_usage
write_netlist -flat -paths $netlist
