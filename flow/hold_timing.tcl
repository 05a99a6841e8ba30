source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set mode $::env(TIMING_MODE)
set_thread_count $thread_count

# the final layout on the sign-off's extraction at each corner, one mode to a session
read_db $build/final/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/final_$corner.spef
}
read_sdc constraints/cpt_$mode.sdc
report_timing_summary hold_$mode $build/hold/timing_$mode.txt
report_checks -path_delay min -group_path_count 5 -scenes fast
report_checks -path_delay max -group_path_count 3 -scenes slow
