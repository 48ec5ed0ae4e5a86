# Netlist of a placed database, for the shift simulation before final.v exists
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
