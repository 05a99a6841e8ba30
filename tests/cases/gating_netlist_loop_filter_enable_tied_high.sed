# the loop filter's unit clock gate has its enable tied high: the netlist form of the sign-off's control mutant
# that inverts w0_valid in that enable, since w0_valid and rec_valid load the same value in the same cycle
s/^\( *sg13g2_s\?lgcp_[0-9]* \\u_loop_filter\.u_unit_gate\.u_gate *(\.GATE(\)[^)]*)/\11'b1)/
