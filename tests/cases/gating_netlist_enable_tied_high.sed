# the first unit clock gate in the netlist has its enable tied high
0,/^\( *sg13g2_s\?lgcp_[0-9]* \\[^ ]*u_unit_gate\.u_gate *(\.GATE(\)[^)]*)/s//\11'b1)/
