# ports by name, bus bits in index order
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
proc slot_bits {slot} {
  set names {}
  for {set bit [expr {32 * $slot}]} {$bit < 32 * ($slot + 1)} {incr bit} {
    lappend names "corr_data\[$bit\]"
  }
  return $names
}

# a group of pins along one edge, centred on a point or starting from it
proc place_group {names edge layer start pitch} {
  set grid [expr {$edge eq "south" ? 0.48 : 0.42}]
  set start [expr {round($start / $grid) * $grid}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $start] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $::die_width $start] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $start 0] -force_to_die_boundary }
    }
    set start [expr {$start + $pitch}]
  }
  return $start
}
proc group_start {centre count pitch} { expr {$centre - ($count - 1) * $pitch / 2.0} }

set north_top [microns [[[dict get $macros u_pow0] getBBox] yMin]]
set south_top [microns [[[dict get $macros u_pow2] getBBox] yMax]]
set lane_band_bottom [expr {$south_top + $macro_halo}]
set lane_band_top [expr {$north_top - $macro_halo}]
set lane_height [expr {($lane_band_top - $lane_band_bottom) / 4.0}]

# west: correlator slots at their lanes' heights, slot 0 at the top beside u_wave0
set west_pitch 3.36
for {set slot 0} {$slot < 4} {incr slot} {
  set centre [expr {$lane_band_top - ($slot + 0.5) * $lane_height}]
  place_group [slot_bits $slot] west $pin_layer_east_west [group_start $centre 32 $west_pitch] $west_pitch
}

# west middle: dump handshake and carrier return
set middle_pitch 1.68
set middle_names [concat {corr_valid corr_first corr_ready car_valid car_ready} [ports car_channel*] [ports car_data*]]
place_group $middle_names west $pin_layer_east_west \
  [group_start [expr {$die_height / 2.0}] [llength $middle_names] $middle_pitch] $middle_pitch

# east, between u_records and the keep-out: downlink, fabric clock and reset, AHB
set east_bottom [expr {[microns [[[dict get $macros u_records] getBBox] yMax]] + $pin_gap}]
set east_top [expr {$die_height - $keepout_size - $pin_gap}]
set east_names [concat {dl_valid dl_ready dl_first dl_last} [ports dl_data*] {clk_fabric rst_fabric_n} [ports ahb_*]]
set east_pitch [expr {floor(($east_top - $east_bottom) / [llength $east_names] / 0.42) * 0.42}]
if {$east_pitch < 0.84} {
  error "east pins need [expr {[llength $east_names] * 0.84}] um between u_records and the keep-out"
}
place_group $east_names east $pin_layer_east_west \
  [group_start [expr {($east_bottom + $east_top) / 2.0}] [llength $east_names] $east_pitch] $east_pitch

# south, in the gap between u_pow3 and u_wave1: core clock and reset
set gap_centre [expr {([microns [[[dict get $macros u_pow3] getBBox] xMax]] + [microns [[[dict get $macros u_wave1] getBBox] xMin]]) / 2.0}]
place_group {clk_core rst_core_n} south $pin_layer_south [group_start $gap_centre 2 4.8] 4.8

# south, east of u_wave1: direct tracker, then scan
set start [expr {[microns [[[dict get $macros u_wave1] getBBox] xMax]] + $pin_gap}]
set dir_names [concat {dir_valid dir_ready} [ports dir_channel*] [ports dir_data*]]
set scan_names [concat {scan_en scan_mode} [ports scan_in*] [ports scan_out*]]
set south_count [expr {[llength $dir_names] + [llength $scan_names]}]
set south_pitch [expr {min(2.88, floor(($core_right - $start - $pin_gap) / $south_count / 0.48) * 0.48)}]
if {$south_pitch < 0.96} {
  error "direct tracker and scan pins need [expr {$south_count * 0.96 + $pin_gap}] um east of u_wave1"
}
set start [place_group $dir_names south $pin_layer_south $start $south_pitch]
place_group $scan_names south $pin_layer_south [expr {$start + $pin_gap}] $south_pitch

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the plan"
  }
}
