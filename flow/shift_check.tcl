source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# the routed design in scan shift: its own unconstrained endpoints and slack
read_db $build/final/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $build/route/final.spef
read_constraints constraints/cpt_shift.sdc $build/route/constraints_shift.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $build/route/check_setup_shift.txt
report_timing_summary route_shift $build/route/timing_shift.txt
report_checks -path_delay min -group_path_count 3 -scenes fast
