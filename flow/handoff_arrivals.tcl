source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set mode $::env(HANDOFF_MODE)
set_thread_count 4

# the routed block with its parasitics at both corners, so that the reference register is the one
# nearest the mean at both
read_db $build/final/final.odb
read_spef $build/route/final.spef
set ::clock_tree_built 1
read_sdc constraints/cpt_$mode.sdc

# each clock's reference register, the mean register arrival and the register's own arrival
set arrivals {}
foreach clock {clk_core clk_fabric} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [lindex $words 3]
  set name [string map {\\ {}} [get_full_name $pin]]
  set found [dict create pin $name]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      error "no $clock arrival at $name at the $corner corner"
    }
    dict set found $corner [dict create mean [format %.6f $mean] register [format %.6f $arrival]]
    puts [format "arrivals %s %s %s: mean %.4f ns, %s %.4f ns" $mode $clock $corner $mean $name $arrival]
  }
  dict set arrivals $clock $found
}
set out [open $build/views/arrivals_$mode.tcl w]
dict for {clock found} $arrivals {
  puts $out [list $clock $found]
}
close $out
