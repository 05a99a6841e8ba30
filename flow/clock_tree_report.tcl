source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
set_thread_count $thread_count

set database $::env(LAYOUT_DB)
read_db $database
set ::clock_tree_built 1
read_sdc constraints/cpt_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a routed tree is read with the route stage's extraction, a placed one is estimated, with each
# net's half perimeter as its wire
set routed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(REPORT_SPEF)
  if {![file exists $spef]} {
    error "the layout is routed, but its parasitics $spef are missing"
  }
  read_spef $spef
  set wire_source "routed"
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set wire_source "half perimeter"
  set parasitics "estimated from placement"
}

proc net_wire {net} {
  if {$::routed} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  if {![llength $xs]} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
    / double($::dbu)}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# clock network of each port, split at the first clock gate: free-running up to every gate input, SRAM
# clock pin and ungated register, then one part behind each gate, finer gates included
set parts [dict create]
set register_part [dict create]
set unknown {}
proc add {part key value} {
  dict set ::parts $part $key [expr {[dict exists $::parts $part $key] ? [dict get $::parts $part $key] + $value : $value}]
}
foreach clock {clk_core clk_fabric} {
  set queue [list [list [[$block findBTerm $clock] getNet] "$clock free"]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net part
    add $part wire [net_wire $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && $pin in {A_CLK B_CLK}} {
        add $part srams 1
        lappend sram_pins([lindex $part 0]) "[$inst getName]/$pin"
      } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
        add $part gates 1
        set behind [expr {[lindex $part 1] eq "free" ? [list $clock [$inst getName]] : $part}]
        add $behind registers 0
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $behind]
        }
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        add $part registers 1
        dict set register_part [$inst getName] $part
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && $pin eq "A"} {
        add $part cells 1
        add $part cell_area [cell_area $inst]
        set output [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $part]
        }
      } else {
        lappend unknown "[$inst getName]/$pin ([$master getName])"
      }
    }
  }
}
if {[llength $unknown]} {
  error "clock reaches [llength $unknown] pins that are neither tree cells, gates, registers nor SRAM clocks: [lrange $unknown 0 4]"
}

# insertion at every register
dict for {name part} $register_part {
  set clock [lindex $part 0]
  foreach scene {slow fast} {
    set time [clock_arrival [get_pins $name/CLK] $scene]
    if {$time eq ""} {
      error "no rising clock arrival at $name/CLK at the $scene corner"
    }
    lappend arrivals([list $clock $scene]) $time
    lappend arrivals([list $part $scene]) $time
  }
}
proc stats {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}

# registers on port paths
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk_core clk_fabric scan_en scan_mode} && ![string match scan_in* $name]} {
    lappend port_inputs $port
  }
}
set port_outputs [lmap port [all_outputs] { expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port} }]
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  lappend port_registers [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
}
foreach pin [get_fanin -to $port_outputs -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  lappend port_registers [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
}
set port_registers [lsort -unique [lmap name $port_registers { expr {[dict exists $register_part $name] ? $name : [continue]} }]]

set out [open $::env(REPORT) w]
proc line {text} {
  puts $::out $text
  puts $text
}
line "clock tree of $database"
line "parasitics: $parasitics; wire: $wire_source"
line ""
line "insertion delay at the registers (ns), midway between early and late, clock gates and SRAMs left out"
line [format "%-10s %-6s %9s %7s %7s %7s %7s %11s" clock corner registers min mean max skew port_offset]
foreach clock {clk_core clk_fabric} {
  foreach scene {slow fast} {
    lassign [stats $arrivals([list $clock $scene])] low mean high skew
    set offset 0.0
    foreach name $port_registers {
      if {[lindex [dict get $register_part $name] 0] ne $clock} continue
      set time [clock_arrival [get_pins $name/CLK] $scene]
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    line [format "%-10s %-6s %9d %7.3f %7.3f %7.3f %7.3f %11.3f" $clock $scene [llength $arrivals([list $clock $scene])] \
      $low $mean $high $skew $offset]
  }
}
line "port_offset: largest distance of a register on a port path ([llength $port_registers] of them) from the mean"
foreach clock [array names sram_pins] {
  set text "$clock SRAM clock pins: [llength $sram_pins($clock)], lead on the register mean"
  foreach scene {slow fast} {
    set mean [lindex [stats $arrivals([list $clock $scene])] 1]
    set leads [lmap pin $sram_pins($clock) { expr {$mean - [clock_arrival [get_pins $pin] $scene]} }]
    append text [format " %.3f to %.3f ns at %s," [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $scene]
  }
  line [string trimright $text ,]
}

# unit gates one by one, other gates grouped by name without indices
set rows [dict create]
set unit_gates 0
dict for {part values} $parts {
  lassign $part clock name
  if {$name eq "free"} {
    set row [list $clock "free-running"]
  } elseif {[string match $unit_gate_pattern $name]} {
    set row [list $clock [string map {\\ ""} $name]]
    incr unit_gates
  } else {
    set row [list $clock [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]]
  }
  dict lappend rows $row $part
}
line ""
line "clock-tree cells and wire, free-running against behind each gate ($unit_gates gates match $unit_gate_pattern)"
line [format "%-10s %-58s %5s %5s %9s %6s %8s %9s %9s %9s %9s" clock part gates srams registers cells area_um2 wire_um \
  mean_slow skew_slow mean_fast]
proc order_parts {a b} {
  set a [expr {[lindex $a 1] eq "free-running" ? "" : [lindex $a 1]}]
  set b [expr {[lindex $b 1] eq "free-running" ? "" : [lindex $b 1]}]
  string compare $a $b
}
set totals [dict create]
foreach row [lsort -index 0 [lsort -command order_parts [dict keys $rows]]] {
  lassign $row clock label
  set members [dict get $rows $row]
  set sum [dict create gates 0 srams 0 registers 0 cells 0 cell_area 0.0 wire 0.0]
  set times {}
  set fast_times {}
  foreach part $members {
    foreach key [dict keys $sum] {
      if {[dict exists $parts $part $key]} {
        dict set sum $key [expr {[dict get $sum $key] + [dict get $parts $part $key]}]
      }
    }
    if {[info exists arrivals([list $part slow])]} {
      lappend times {*}$arrivals([list $part slow])
      lappend fast_times {*}$arrivals([list $part fast])
    }
  }
  set kind [expr {$label eq "free-running" ? "free" : "gated"}]
  foreach key [dict keys $sum] {
    dict set totals $clock $kind $key [expr {([dict exists $totals $clock $kind $key] ? [dict get $totals $clock $kind $key] : 0) \
      + [dict get $sum $key]}]
  }
  set shown [expr {[llength $members] > 1 ? "$label ([llength $members])" : $label}]
  if {[llength $times]} {
    lassign [stats $times] low mean high skew
    set timing [format "%9.3f %9.3f %9.3f" $mean $skew [lindex [stats $fast_times] 1]]
  } else {
    set timing [format "%9s %9s %9s" - - -]
  }
  line [format "%-10s %-58s %5d %5d %9d %6d %8.0f %9.0f %s" $clock $shown [dict get $sum gates] [dict get $sum srams] \
    [dict get $sum registers] [dict get $sum cells] [dict get $sum cell_area] [dict get $sum wire] $timing]
}
line ""
line "totals; the gates are counted in the part that feeds them"
line [format "%-10s %-14s %6s %7s %10s %9s" clock part cells area_um2 wire_um registers]
foreach clock [dict keys $totals] {
  foreach kind {free gated} {
    if {![dict exists $totals $clock $kind]} continue
    line [format "%-10s %-14s %6d %7.0f %10.0f %9d" $clock [expr {$kind eq "free" ? "free-running" : "behind gates"}] \
      [dict get $totals $clock $kind cells] [dict get $totals $clock $kind cell_area] [dict get $totals $clock $kind wire] \
      [dict get $totals $clock $kind registers]]
  }
}
close $out
