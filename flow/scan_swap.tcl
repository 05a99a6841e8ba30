# every register takes its scan twin with the same reset and outputs; scan data stays open
# until the chains are stitched after the first placement
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
      error "register [$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  $inst rename "$name.unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers"
