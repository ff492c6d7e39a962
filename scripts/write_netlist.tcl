# Netlist of a database

read_db $::env(CHECK_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(CHECK_NETLIST)
