source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# the worst setup and hold through each net that the lock change routed, at both corners, one mode to a session,
# on the flow's extraction with fill
read_db $build/final/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/final_$corner.spef
}
read_sdc constraints/cpt_$::env(TIMING_MODE).sdc

set out [open $::env(REPORT) w]
puts $out "net\tcorner\tcheck\tslack_ns\tstart\tend"
foreach name $::env(ECO_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco paths: no net $name"
  }
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "$name\t$corner\t$check\tunconstrained\t-\t-"
        continue
      }
      set path [lindex $paths 0]
      puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%s" $name $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
puts "eco paths: [llength $::env(ECO_NETS)] nets timed"
