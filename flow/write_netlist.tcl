# the netlist of a database, for the checks that compare netlists
read_db $env(NETLIST_DB)
write_verilog $env(NETLIST_OUT)
