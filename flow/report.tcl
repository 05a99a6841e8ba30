# constraints, with what the timer said while reading them
proc read_constraints {sdc file} {
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  set out [open $file w]
  puts -nonewline $out $messages
  puts $out "constraints $sdc"
  puts $out "constraint_warnings $warnings"
  close $out
}

# timing summary by corner and check, written to a small table that the flow check reads
proc slack_by_corner {side scene} {
  with_output_to_variable text {report_check_types -violators [expr {$side eq "max" ? "-max_delay" : "-min_delay"}] -scenes $scene -format end -digits 3}
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only -group_path_count 1 -digits 3}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  list $worst $total
}

proc report_timing_summary {stage file} {
  set out [open $file w]
  puts $out "stage corner check wns_ns tns_ns"
  foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
      lassign [slack_by_corner $side $scene] worst total
      puts $out [format "%s %s %s %s %.3f" $stage $scene $check $worst $total]
      puts [format "timing %s %s %s: worst %s ns, total %.3f ns" $stage $scene $check $worst $total]
    }
  }
  close $out
}

# clock arrivals at the SRAM clock pins and the registers, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc report_clock_arrivals {file sram_pins} {
  set out [open $file w]
  puts $out "corner clock pin arrival_ns"
  foreach scene {slow fast} {
    foreach clock {clk_core clk_fabric} {
      set times {}
      if {$clock eq "clk_core"} {
        foreach pin [get_pins $sram_pins] {
          set time [clock_arrival $pin $scene]
          puts $out [format "%s %s %s %.3f" $scene $clock [get_full_name $pin] $time]
          lappend macro_times($scene) $time
        }
      }
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {![regexp {^(RM_IHPSG13_|sg13g2_slgcp)} [get_property $inst ref_name]]} {
          set time [clock_arrival $pin $scene]
          if {$time ne ""} {
            lappend times $time
          }
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s registers %d min %.3f mean %.3f max %.3f" $scene $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      puts $out "# $line"
      puts "clock arrivals: $line"
      if {$clock eq "clk_core" && [info exists macro_times($scene)]} {
        set lead [lmap time $macro_times($scene) { expr {$mean - $time} }]
        set line [format "%s SRAM clock pins %d, lead on the register mean %.3f to %.3f ns" $scene \
          [llength $lead] [tcl::mathfunc::min {*}$lead] [tcl::mathfunc::max {*}$lead]]
        puts $out "# $line"
        puts "clock arrivals: $line"
      }
    }
  }
  close $out
}

proc sram_clock_pin_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend names "[$inst getName]/$pin"
      }
    }
  }
  return $names
}

# cell and macro area, fill left out, and utilization as the plan counts it: over the core less the keep-out
proc report_area {stage outline file} {
  source $outline
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  lassign $core left bottom right top
  lassign $keepout keep_left keep_bottom keep_right keep_top
  set free [expr {($right - $left) * ($top - $bottom) - (min($right, $keep_right) - $keep_left) * (min($top, $keep_top) - $keep_bottom)}]
  set utilization [expr {100.0 * ($cells + $macros) / $free}]
  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "cells %d" $count]
  puts $out [format "cell_area_um2 %.0f" $cells]
  puts $out [format "macro_area_um2 %.0f" $macros]
  puts $out [format "utilization_pct %.1f" $utilization]
  close $out
  puts [format "area %s: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" $stage $count $cells $macros $utilization]
}

# a buffer on each port whose net meets logic, since the top must meet a cell of known drive and load; repair can
# take a port buffer out again, or move a load onto the port's own net
proc buffer_bare_ports {{suffix port}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_fabric}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location $location -buffer_name ${name}_$suffix \
      -net_name ${name}_$suffix
    puts "port buffer: [$bterm getName] had none after repair"
  }
}
