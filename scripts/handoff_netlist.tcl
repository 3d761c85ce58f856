source flow/lib/session.tcl

set source $::env(HANDOFF_SOURCE)
set target $::env(HANDOFF_NETLIST)
read_db $build/$source.odb

# supply ports and pins on every cell, as LVS compares them; fill cells have no signal pin
write_verilog -include_pwr_gnd -remove_cells $fill_cells $target
puts "handoff_netlist: $target"
puts "saved handoff_netlist"
