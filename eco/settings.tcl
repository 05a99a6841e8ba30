set thread_count 8

# layout revision in ID[7:0]
set layout_revision 2

# hold on the sign-off's fast parasitics: the flow's own 0.05 ns, and 0.03 ns for the new and
# rerouted nets, which the repair sees only as placement estimates
set eco_hold_margin 0.08
set eco_setup_margin 0.1

# spares: about 1% of the synthesized cells, in clusters of the block's commonest functions
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_a22oi_1 2
  sg13g2_sdfrbpq_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_o21ai_1 1
  sg13g2_a21oi_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_4 1
  sg13g2_tiehi 1
}
set spare_tie_fanout 8
set spare_tiles_x 8
set spare_tiles_y 6
set spare_clusters_spread 62
set spare_clusters_regfile 8
set spare_regfile_gap 10.0
