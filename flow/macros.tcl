# each SRAM is found by its master and named by the wrapper instance that holds it
set roles {u_pow0 u_pow1 u_pow2 u_pow3 u_wave0 u_wave1 u_records u_unwrap}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  foreach level [split [string map {\\ ""} [$inst getName]] "./"] {
    if {$level in $roles} {
      set role $level
    }
  }
  if {$role eq "" || [dict exists $macros $role]} {
    error "SRAM [$inst getName] has no wrapper of its own in the plan"
  }
  dict set macros $role $inst
}
foreach role $roles {
  if {![dict exists $macros $role]} {
    error "no SRAM macro inside $role"
  }
}

# kit orientation R0 has every signal pin on the south edge, MX turns it north.
# Other orientations would turn the Metal4 supply bars away from the Metal5 straps.
proc place_sram {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

lassign $core_box core_left core_bottom core_right core_top

# north row, pins facing south
set x $core_left
foreach wrapper {u_pow0 u_pow1 u_wave0} {
  set inst [dict get $macros $wrapper]
  place_sram $inst $x [snap_down [expr {$core_top - [macro_height $inst]}] 0.42] R0
  set x [snap_up [expr {$x + [macro_width $inst] + $macro_spacing}] 0.48]
}
set north_row_end [expr {$x - $macro_spacing}]
if {$north_row_end > $die_width - $keepout_size} {
  error "north row ends at $north_row_end um, inside the keep-out"
}

# south row, pins facing north
set x $core_left
foreach wrapper {u_pow2 u_pow3 u_wave1} {
  set inst [dict get $macros $wrapper]
  place_sram $inst $x $core_bottom MX
  set x [snap_up [expr {$x + [macro_width $inst] + $macro_spacing}] 0.48]
}

# east pair back to back around mid-height: u_records above facing north, u_unwrap below facing south
set middle [expr {($core_bottom + $core_top) / 2.0}]
set records [dict get $macros u_records]
set unwrap [dict get $macros u_unwrap]
place_sram $records [snap_down [expr {$core_right - [macro_width $records]}] 0.48] \
  [snap_up [expr {$middle + $macro_spacing / 2.0}] 0.42] MX
place_sram $unwrap [snap_down [expr {$core_right - [macro_width $unwrap]}] 0.48] \
  [snap_down [expr {$middle - $macro_spacing / 2.0 - [macro_height $unwrap]}] 0.42] R0

# no rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
