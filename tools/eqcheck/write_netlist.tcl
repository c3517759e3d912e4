# Stage database to netlist

# Leave out the cells that have no logic view, so the check reads every cell it is given.
read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "wrote $::env(NETLIST)"
