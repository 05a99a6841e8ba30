# loop-state entries leave reset with a residual phase of 1 instead of 0
/^module cpt_loop_state\b/,/^endmodule/ {
  /g_entry/,/assign entry/ s/^\( *value <= \)'0;$/\180'd1;/
}
