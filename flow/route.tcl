source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/spares/spares.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/cpt_func.sdc $build/route/constraints.txt
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# global route, with the layer adjustments that keep Metal2 free for pin access
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_overflow [list global_route -allow_congestion -congestion_report_file $build/route/congestion.rpt] $build/route/overflow.txt

estimate_parasitics -global_routing
report_timing_summary global_route $build/route/timing_global.txt

# repair on the global routes, both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports port_route
detailed_placement
set overflow [route_overflow {global_route -end_incremental} $build/route/overflow_repaired.txt]
estimate_parasitics -global_routing
report_timing_summary global_route_repaired $build/route/timing_global_repaired.txt
report_area global_route $build/floorplan/outline.tcl $build/route/area_global.txt

# detailed routing starts only on global routes that fit and a timing that is nearly met
if {$overflow} {
  error "global routes overflow, see $build/route/congestion.rpt"
}
lassign [slack_by_corner max slow] setup_slack
if {$setup_slack < $route_start_slack} {
  error "setup slack at global route is $setup_slack ns, below $route_start_slack ns"
}

# antennas on the global routes; the router cures what is left
repair_antennas sg13g2_antennanp -ratio_margin $antenna_ratio_margin
check_placement

# fill before detailed routing, without decap cells, which break M1.b
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/route/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# the routed database, kept for the hold stage; DEF for the extraction
write_db $build/route/route.odb
write_def $build/route/route.def
report_design_area
report_area route $build/floorplan/outline.tcl $build/route/area_route.txt
