# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails tied to TopMetal1 stripes, which are the block's supply pins.
# Metal5 runs parallel to the rails, so straps there would join nothing and only take signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply bars
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
