# the first unit or lane gated clock toggles in the idle window
0,/^\(set "::so::activity([^)]*\(u_unit_gate\|u_lane\.u_clock_gate\)\.u_gate\.GCLK)" \){0 [^}]*}$/s//\1{1.3e+08 0.25}/
