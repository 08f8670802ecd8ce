read_db $::env(WRITE_DB)
write_verilog $::env(WRITE_NETLIST)
