# Hand-off views of dru

source [file join [file dirname [info script]] load.tcl]

# Read one corner alone
# With both corners loaded, a fast-corner model takes the slow clock-to-output
# and hides hold misses at the level above, so each corner runs on its own.
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "views: routed layout read at the $corner corner"

# Extract and write the parasitics
extract_parasitics -ext_model_file $setup(rcx_rules)
write_spef $out/$flow(design).$corner.spef

# Write the timing model
write_timing_model -library_name $flow(design)_$corner $out/$flow(design).$corner.lib
puts "views: written $out/$flow(design).$corner.spef and $out/$flow(design).$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$flow(design).lef
    puts "views: written $out/$flow(design).lef"
}
