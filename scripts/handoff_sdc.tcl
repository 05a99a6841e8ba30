#!/usr/bin/env tclsh
# usage: handoff_sdc.tcl MODE_SDC ARRIVALS OUTPUT ?CORE_PERIOD_NS?

lassign $argv sdc_file arrivals_file output_file core_period
set source [open $sdc_file]
set text [read $source]
close $source
set source [open $arrivals_file]
set arrivals [read $source]
close $source
set out [open $output_file.new w]

set width 118
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_units
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}

# an argument as SDC text: objects as their command, plain words bare, anything else in braces
proc word {value} {
  if {[regexp {^\[.*\]$} $value] || [regexp {^[-A-Za-z0-9_.:+/*]+$} $value]} {
    return $value
  }
  if {![info complete $value] || [string match {*[{}\\]*} $value]} {
    error "handoff_sdc: no plain SDC for the argument '$value'"
  }
  return "{$value}"
}

# one command, wrapped between arguments, and inside a list only where it is longer than a line
proc emit {command args} {
  global out width
  set line $command
  set length [string length $line]
  foreach value $args {
    set value [word $value]
    if {$length + 1 + [string length $value] <= $width} {
      append line " " $value
      incr length [expr {1 + [string length $value]}]
      continue
    }
    append line " \\\n "
    set length 1
    foreach piece [split $value " "] {
      if {$length > 2 && $length + 1 + [string length $piece] > $width} {
        append line " \\\n "
        set length 1
      }
      append line " " $piece
      incr length [expr {1 + [string length $piece]}]
    }
  }
  puts $out $line
}

proc comment {text} {
  global out width
  set line "#"
  foreach piece [split $text " "] {
    if {[string length $line] + 1 + [string length $piece] > $width} {
      puts $out $line
      set line "#"
    }
    append line " " $piece
  }
  puts $out $line
}

proc object {command args} {
  set words {}
  foreach value $args {
    if {[string index $value 0] eq "-" || [regexp {^\[.*\]$} $value]} {
      lappend words $value
    } else {
      set names [regexp -all -inline {\S+} $value]
      if {[llength $names] == 1} {
        lappend words [word [lindex $names 0]]
      } else {
        lappend words "{[join $names]}"
      }
    }
  }
  return "\[[join [concat $command $words]]\]"
}

# the helper's answer on the routed block: the clock and its reference register, with the mean
# register arrival at both corners in a comment
proc at_mean_arrival {clock} {
  global out arrivals
  if {![dict exists $arrivals $clock]} {
    error "handoff_sdc: no arrivals for $clock"
  }
  set found [dict get $arrivals $clock]
  set pin [dict get $found pin]
  foreach corner {slow fast} {
    set mean($corner) [dict get $found $corner mean]
    set offset($corner) [expr {abs([dict get $found $corner register] - $mean($corner))}]
  }
  comment [format "%s port delays count from the clock at %s. The mean register arrival is %.4f ns at\
    the slow corner and %.4f ns at the fast corner, and this register lies %.4f ns and %.4f ns from it." \
    $clock $pin $mean(slow) $mean(fast) $offset(slow) $offset(fast)]
  list -clock $clock -reference_pin "\[get_pins [word $pin]\]"
}

proc helper {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "handoff_sdc: sources $file"
  }
}

# the mode's SDC runs in a safe interpreter whose SDC commands only print their arguments, so
# that variables, expansions and the helper's answers come out as literal text
set sdc [interp create -safe]
foreach command $sdc_commands {
  interp alias $sdc $command {} emit $command
}
foreach command $object_commands {
  interp alias $sdc $command {} object $command
}
interp alias $sdc at_mean_arrival {} at_mean_arrival
interp alias $sdc source {} helper
$sdc eval {set ::clock_tree_built 1}
if {$core_period ne ""} {
  $sdc eval [list set core_period_ns $core_period]
}

# statements in order, comments and single blank lines kept
set statement ""
set blank 1
foreach line [split $text \n] {
  append statement $line \n
  if {![info complete $statement]} continue
  set trimmed [string trim $statement]
  set statement ""
  if {$trimmed eq ""} {
    if {!$blank} {
      puts $out ""
    }
    set blank 1
    continue
  }
  set blank 0
  if {[string index $trimmed 0] eq "#"} {
    puts $out $trimmed
  } else {
    $sdc eval $trimmed
  }
}
close $out

# a blank line only between groups, none at the end
set source [open $output_file.new]
set text [read $source]
close $source
set out [open $output_file.new w]
puts $out [string trimright [regsub -all {\n{3,}} $text "\n\n"]]
close $out
file rename -force $output_file.new $output_file
