source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram_views/lef/$cell.lef
}
read_verilog $build/synth/synth.v
link_design cpt
read_sdc constraints/cpt_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured_cell_area $cell_area
if {$frozen_cell_area ne ""} {
  set cell_area $frozen_cell_area
}

# outline from the utilization target: (cells + macros) / (core - keep-out) with width = aspect x height
set site_width 0.48
set row_height 3.78
set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization + $keepout_in_core}]
set a $die_aspect
set b [expr {-2.0 * ($core_margin_x + $die_aspect * $core_margin_y)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_needed}]
set die_height [expr {(-$b + sqrt($b ** 2 - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {ceil(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set core_width [expr {ceil(($die_aspect * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "outline: cells %.0f um2 (netlist %.0f), macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $measured_cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
source flow/keepout.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/power_grid.tcl

set record [open $build/floorplan/outline.tcl w]
puts $record "set cell_area $cell_area"
puts $record "set measured_cell_area $measured_cell_area"
puts $record "set macro_area $macro_area"
puts $record "set die {0 0 $die_width $die_height}"
puts $record "set core {$core_box}"
puts $record "set keepout {[expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height}"
puts $record "set utilization $utilization"
close $record

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
