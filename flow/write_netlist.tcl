read_db $::env(START_DB)
write_verilog $::env(OUTPUT_NETLIST)
