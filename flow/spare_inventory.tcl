source flow/settings.tcl
source flow/libraries.tcl

# spare cells of a routed database by cluster: where each cluster stands and which of its cells are used; a spare
# is free while every input is on its cluster's tie-low and no output has a net
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_net_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> cluster function index]} continue
  if {$function eq "tie"} continue
  dict lappend clusters $cluster $inst
}

set out [open $::env(REPORT) w]
puts $out "cluster\tx_um\ty_um\tfree\tused"
set free_total 0
set used_total 0
foreach cluster [lsort -integer [dict keys $clusters]] {
  set free 0
  set used {}
  set x 0.0
  set y 0.0
  set cells [dict get $clusters $cluster]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[is_free $inst]} {
      incr free
    } else {
      lappend used [$inst getName]
    }
  }
  incr free_total $free
  incr used_total [llength $used]
  puts $out [format "%s\t%.0f\t%.0f\t%d\t%s" $cluster [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}] $free \
    [expr {[llength $used] ? [join $used ,] : "-"}]]
}
puts $out "total\t\t\t$free_total\t$used_total used"
close $out
puts "spare inventory: [dict size $clusters] clusters, $free_total free and $used_total used cells"
