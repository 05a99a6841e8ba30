source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

# the setup endpoints of a routed layout within SLACK_MAX of the core clock's period, one worst path each, at the
# slow corner, on the flow's extraction with fill
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef -corner slow $::env(PARASITICS)
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period_ns $::env(CORE_PERIOD_NS)
}
read_sdc constraints/cpt_func.sdc
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -format full_clock_expanded -fields {input_pins fanout} -digits 3 > $::env(REPORT)
report_tns -digits 3
report_wns -digits 3
puts "grade paths: [get_property [get_clocks clk_core] period] ns"
