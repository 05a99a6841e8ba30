# every clock gate drives nine loads that are no tree cells, as a gate that the tree builder left alone would
/^    - .* GCLK ) /s/\( GCLK )\)/\1 ( PIN scan_out[0] ) ( PIN scan_out[1] ) ( PIN scan_out[2] ) ( PIN scan_out[3] ) ( PIN scan_out[4] ) ( PIN scan_out[5] ) ( PIN scan_out[6] ) ( PIN scan_out[7] ) ( PIN scan_out[8] )/
