# northeast keep-out: no cells, rows, grid, wires or pins
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set keepout_region [list $keepout_left $keepout_bottom $die_width $die_height]

create_blockage -region $keepout_region
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $keepout_region -layer [$layer getName]
  }
}

# rows that reach into the keep-out end at its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_bottom || [microns [$box xMax]] <= $keepout_left} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set sites [expr {int(floor(($keepout_left - [microns [lindex $origin 0]]) / [microns [$site getWidth]]))}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
  }
}
