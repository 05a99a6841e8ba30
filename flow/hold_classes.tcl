source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $thread_count

# fast corner alone, on the sign-off's own extraction of the same layout
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $macro_cells {
  read_liberty $sram_views/lib/${cell}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc constraints/cpt_func.sdc
set spef $::env(REPORT_SPEF)
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef

# hold endpoints by the kind of pin they end on
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [lindex [split $name /] end]
  if {[string match RM_IHPSG13* $cell]} {
    return "SRAM input"
  }
  switch -glob -- $pin_name {
    SCD {return "scan link"}
    SCE {return "scan enable"}
    RESET_B {return "reset removal"}
    D {return "register data"}
    GATE {return "clock gate enable"}
    default {return "other ($pin_name)"}
  }
}

set limit $::env(REPORT_SLACK_MAX)
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set classes [dict create]
foreach path $paths {
  set class [endpoint_class [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 $slack]
  }
  lassign [dict get $classes $class] below_margin count worst
  if {$slack < 0.05} {
    incr below_margin
  }
  dict set classes $class [list $below_margin [incr count] [expr {min($worst, $slack)}]]
}
set out [open $::env(REPORT) w]
puts $out "layout $::env(LAYOUT_DB)"
puts $out "parasitics $spef"
puts $out [format "%-20s %10s %12s %10s" class "below 0.05" "below $limit" "worst ns"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] below_margin count worst
  puts $out [format "%-20s %10d %12d %10.3f" $class $below_margin $count $worst]
}
close $out
