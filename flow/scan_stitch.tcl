# scan chains by placement: registers are split by clock domain, ordered along a path that runs up
# and down columns of the die, and cut into balanced chains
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
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# registers by domain
set domain_of [dict create]
set registers [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $registers $port]} {
    error "register [$inst getName] is clocked from '$port', not from clk_core or clk_fabric"
  }
  dict lappend registers $port $inst
  dict set domain_of [$inst getName] $port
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

# order along the columns, upwards in even columns and downwards in odd ones
proc column_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($::column_width * $::dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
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
  set previous [scan_net [$::block findBTerm "scan_in\[$index\]"]]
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
  $port connect $previous
}

set chain_index 0
foreach {domain count} [list clk_core $core_chains clk_fabric $fabric_chains] {
  set ordered [column_order [dict get $registers $domain]]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # a synchronizer's first stage never drives a scan output
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [first_stage [lindex $members $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain_index holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    stitch $members $chain_index
    puts "scan chain $chain_index: $domain, [llength $members] registers, ends on [[lindex $members end] getName]"
    incr chain_index
  }
}
