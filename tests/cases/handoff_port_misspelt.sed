# a port that the netlist does not have
s/\[get_ports dl_ready\]/[get_ports dl_rdy]/
