s/\.rst_n (1'b1),/.rst_n (rst_core_n),/
