# Extraction of the routed layout

source $::env(SETUP_TCL)
source $::env(FLOW_CONFIG)
set_thread_count $::env(THREADS)

# Read the routed layout
read_db $::env(DATABASE)
puts "extract: [llength [[ord::get_db_block] getNets]] nets read from $::env(DATABASE)"

# Extract with the kit's rules and write the parasitics
extract_parasitics -ext_model_file $setup(rcx_rules)
write_spef $::env(SPEF)
puts "extract: written $::env(SPEF)"
