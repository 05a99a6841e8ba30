source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# final timing in a session of its own: the port budgets' reference registers are picked from the
# clock arrivals, so the routed parasitics are read before the constraints
read_db $build/final/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $build/route/final.spef
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period_ns $::env(CORE_PERIOD_NS)
}
read_sdc constraints/cpt_func.sdc
set timing_name [expr {[info exists ::env(TIMING_NAME)] ? $::env(TIMING_NAME) : "timing"}]
report_timing_summary route $build/route/$timing_name.txt
report_clock_arrivals $build/route/clock_arrivals.txt [sram_clock_pin_names]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -scenes fast
