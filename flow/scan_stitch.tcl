# Registers are split by clock domain and grouped by the leaf net at their clock pins. The leaves are
# taken in placement order along columns of the die and the list is cut into balanced chains, so a
# scan link joins two leaves only where the order passes from one leaf to the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 48.0

# the clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# the net at the start of a chain of buffers
# repair can feed a tie's many loads through inverter pairs as well as buffers, so both are looked through
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# registers by domain, and each register's leaf
set domain_of [dict create]
set leaf_of [dict create]
set registers [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  if {![dict exists $registers $port]} {
    error "register [$inst getName] is clocked from '$port', not from clk_core or clk_fabric"
  }
  dict lappend registers $port $inst
  dict set domain_of [$inst getName] $port
  dict set leaf_of $inst [$leaf getName]
}

# first stages of synchronizers: data from the other domain, or a constant behind a raw reset
proc first_stage {inst} {
  set data [behind_buffers [[$inst findITerm D] getNet]]
  if {$data eq "NULL" || [$data getFirstOutput] eq "NULL"} {
    return 0
  }
  set source [[$data getFirstOutput] getInst]
  if {[is_register $source]} {
    return [expr {[dict get $::domain_of [$source getName]] ne [dict get $::domain_of [$inst getName]]}]
  }
  set reset [behind_buffers [[$inst findITerm RESET_B] getNet]]
  expr {[string match sg13g2_tie* [[$source getMaster] getName]] && $reset ne "NULL" && [llength [$reset getBTerms]] > 0}
}

# place along the columns, upwards in even columns and downwards in odd ones
proc column_key {x y} {
  set column [expr {int($x / ($::column_width * $::dbu))}]
  list $column [expr {$column % 2 ? -$y : $y}]
}
proc column_order {keyed} {
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# leaves by the centre of their registers
proc leaf_order {insts} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [dict get $::leaf_of $inst] $inst
  }
  set leaves {}
  dict for {leaf group} $members {
    set x 0
    set y 0
    set keyed {}
    foreach inst $group {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend keyed [list {*}[column_key $inst_x $inst_y] $inst]
    }
    set count [llength $group]
    lappend leaves [list {*}[column_key [expr {$x / $count}] [expr {$y / $count}]] [column_order $keyed]]
  }
  concat {*}[column_order $leaves]
}

# a cell beside each scan port. scan_in enters through a delay cell, because its way to the first
# register is false in the functional constraints that the repairs work on, while the shift mode holds
# it to the mean clock arrival.
proc port_buffer {bterm input output cell} {
  set box [$bterm getBBox]
  set name [string map {[ _ ] _} [$bterm getName]]_port
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set_dont_touch $name
}

# a net with no reader loses its driver, and so on up the cone
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unread $input
  }
}

proc stitch {chain index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$port getName]]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan_in\[$index\] already drives [[$iterm getInst] getName]"
    }
  }
  set previous [odb::dbNet_create $::block [string map {[ _ ] _} [$port getName]]_delayed]
  port_buffer $port $net $previous sg13g2_dlygate4sd3_1
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[$inst getName].scan"]
      $output connect $previous
    }
  }
  set port [$::block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread $old
  }
  set net [odb::dbNet_create $::block [$port getName]]
  if {$net eq "NULL"} {
    error "scan_out\[$index\] keeps a net that is still read"
  }
  $port connect $net
  port_buffer $port $previous $net sg13g2_buf_2
}

proc leaf_runs {chain} {
  set runs 0
  set last ""
  foreach inst $chain {
    set leaf [dict get $::leaf_of $inst]
    if {$leaf ne $last} {
      incr runs
    }
    set last $leaf
  }
  return $runs
}

set chain_index 0
foreach {domain count} [list clk_core $core_chains clk_fabric $fabric_chains] {
  set ordered [leaf_order [dict get $registers $domain]]
  set total [llength $ordered]
  set crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # no chain ends on a synchronizer's first stage: another register of the last leaf takes its
    # place, or failing that the last other register moves to the end
    set last [expr {[llength $members] - 1}]
    if {[first_stage [lindex $members $last]]} {
      set leaf [dict get $leaf_of [lindex $members $last]]
      set swap ""
      for {set index [expr {$last - 1}]} {$index >= 0 && [dict get $leaf_of [lindex $members $index]] eq $leaf} {incr index -1} {
        if {![first_stage [lindex $members $index]]} {
          set swap $index
          break
        }
      }
      if {$swap ne ""} {
        set keep [lindex $members $swap]
        set members [lreplace $members $swap $swap [lindex $members $last]]
        set members [lreplace $members $last $last $keep]
      } else {
        while {$last >= 0 && [first_stage [lindex $members $last]]} {
          incr last -1
        }
        if {$last < 0} {
          error "chain $chain_index holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
      }
    }

    stitch $members $chain_index
    set leaves [llength [lsort -unique [lmap inst $members { dict get $leaf_of $inst }]]]
    set runs [leaf_runs $members]
    incr crossings [expr {$runs - 1}]
    puts "scan chain $chain_index: $domain, [llength $members] registers, $leaves leaves in $runs runs, ends on [[lindex $members end] getName]"
    incr chain_index
  }
  set leaf_count [llength [lsort -unique [lmap inst $ordered { dict get $leaf_of $inst }]]]
  puts "scan chains of $domain: $total registers on $leaf_count leaves, $crossings links from one leaf to another"
}
