# what the layout scripts take from laypnr beyond OpenROAD's commands: options, and readings of
# its own messages and checks

# the tree builder spends skew on timing unless a limit bounds it
proc clock_tree_options {} {
  list -max_skew $::cts_max_skew
}

# hold repair on extracted routes pads only the ends that miss the aim; by default it also pads ends
# that meet it narrowly, which took 1,646 cells for 61 ends on the 1.0 RTL, against 62 without
proc hold_repair_options {} {
  list -hold_missed_only
}

# overflow of a global route, from the router's own summary: edges over the adjusted capacity, and
# those with no free track left, which is what detailed routing can't absorb
proc route_overflow {command file} {
  tee -variable messages $command
  set adjusted_edges 0
  set adjusted_tracks 0
  set short_edges 0
  foreach line [split $messages \n] {
    if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$} $line -> adjusted_edges adjusted_tracks rest]} {
      if {![string match "all have free tracks*" $rest]} {
        if {![regexp {(\d+)} $rest -> short_edges]} {
          set short_edges unknown
        }
      }
    }
  }
  set out [open $file w]
  puts $out "adjusted_overflow_edges $adjusted_edges"
  puts $out "adjusted_overflow_tracks $adjusted_tracks"
  puts $out "overflow_edges $short_edges"
  close $out
  puts "global route: $adjusted_edges edges over the adjusted capacity by $adjusted_tracks tracks, $short_edges edges short of tracks"
  expr {$short_edges ne "0"}
}

# opens, dead ends and rings in the routed metal
proc wiring_faults {} {
  check_wiring
}
