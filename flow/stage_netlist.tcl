# Netlist of a stage

source $::env(SETUP_TCL)
source $::env(FLOW_CONFIG)

# Read the stage and write its netlist without the fill and tap cells
read_db $::env(DATABASE)
write_verilog -remove_cells [concat $droute(fill_cells) [list $setup(tap_cell)]] $::env(NETLIST_OUT)
puts "stage netlist: written $::env(NETLIST_OUT) from $::env(DATABASE)"
