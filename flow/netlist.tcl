set_thread_count 4
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
