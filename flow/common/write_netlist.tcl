# Supply pins are left out, so the netlist matches the cells' logical views.
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
exit
