/^  PIN dl_ready$/,/^  END dl_ready$/s/RECT .*;/RECT  2558.64 1201.98 2559.36 1202.18 ;/
