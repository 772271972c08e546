# Netlist of a layout database, for the netlist checks

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_VERILOG)
