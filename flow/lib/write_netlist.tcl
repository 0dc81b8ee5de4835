# Netlist of a database, for the project's own netlist checks
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
