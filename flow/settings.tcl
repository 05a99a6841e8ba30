# outline
set die_aspect 1.5
set target_utilization 0.62
# 20 um rounded up to the site width (x) and the row height (y)
set core_margin_x 20.16
set core_margin_y 22.68
set keepout_size 300.0
# standard-cell area in um2 that the outline is derived from, fixed at RTL freeze from the synthesized
# netlist of commit 7db1b59 (runs/synth-1.rst)
set frozen_cell_area 1395905.0

# macros
set macro_spacing 40.0
set macro_halo 20.0

# pins
set pin_layer_east_west Metal3
set pin_layer_south Metal4
set pin_gap 20.0

# power grid
set rail_width 0.44
set stripe_width 3.2
set stripe_pitch 50.4
set macro_strap_width 1.6
set macro_strap_pitch 15.12

# placement
set thread_count 8
set sram_clock_lead 1.0
# setup repair aims past the fill's cost, which took 0.16 ns of setup slack from the routed layout in release 2.1
set setup_margin 0.2
set place_density 0.70
set dont_use_cells {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# clock tree; the IHP libraries allow a fanout of 8, clock nets included. 400 um between buffers stopped the tree
# builder on release 3.1's placement (CTS-0900, the tree does not reach its root); at 450 um it builds, with longer
# hops (up to 717 um) where the rows lie too far apart.
set cts_cluster_size 8
set cts_buffer_distance 450.0
# inverters only: a tree of the buffer family came out a third slower (2.55 against 1.69 ns at slow)
set cts_cells {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_max_skew 0.15
# unit clock gates stand in a cluster at their clock's port
set unit_gate_pattern {*.u_unit_gate.u_gate}
set sram_clock_buffer sg13g2_buf_8
set sram_tap_inverter sg13g2_inv_8
set sram_lead_tolerance 0.08
set hold_margin 0.05

# routing; the adjustments stay out of placement, whose spreading would read them too
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_ratio_margin 30
set route_start_slack -0.2
# no decap cells: they break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set core_chains 15
set fabric_chains 1
