# a software commit no longer opens its entry's clock gate, so the commit is lost
/^module cpt_loop_state\b/,/^endmodule/ s/\(\.enable *\)(w0_hit || w1_hit)/\1(w0_hit)/
