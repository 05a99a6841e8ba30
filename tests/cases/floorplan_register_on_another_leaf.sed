# the third register of one fabric clock leaf moves to another leaf, so that its chain visits that
# leaf twice
/^    - clknet_leaf_0_clk_fabric /{
  h
  s/^.*( [^ ]* Y ) ( [^ ]* CLK ) ( [^ ]* CLK ) \(( [^ ]* CLK )\).*$/\1/
  x
  s/\(( [^ ]* Y ) ( [^ ]* CLK ) ( [^ ]* CLK )\) ( [^ ]* CLK )/\1/
}
/^    - clknet_leaf_1_clk_fabric /{
  G
  s/\(( [^ ]* Y )\)\(.*\)\n\(.*\)$/\1 \3\2/
}
