# one loop-state register takes its scan data from scan_mode instead of the register before it
/^ *sg13g2_sdf[a-z0-9_]* \\u_loop_state\.g_entry\[5\]\.value\[3\]\$/,/;$/ s/\.SCD([^)]*)/.SCD(scan_mode)/
