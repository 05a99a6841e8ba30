# the lanes' clock gate never opens
/^module cpt_lane\b/,/^endmodule/ {
  /cpt_clock_gate u_\(unit\|clock\)_gate/,/);/ s/\(\.enable *\)([^)]*)/\1(1'b0)/
}
