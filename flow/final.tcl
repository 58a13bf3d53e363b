# Final layout of dru

source [file join [file dirname [info script]] load.tcl]

# Read both corners
read_slow_and_fast
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "final: routed layout read, [llength [get_cells *]] cells"

# Write the layout and the netlist
# Both go out before extraction, which drops the router's patches. The
# netlist leaves out the fill and tap cells, which carry supplies alone.
write_db $out/$flow(design).odb
write_def $out/$flow(design).def
write_verilog -remove_cells [concat $droute(fill_cells) [list $setup(tap_cell)]] $out/$flow(design).v
puts "final: written $out/$flow(design).def and $out/$flow(design).v"

# Extract and time at both corners
extract_parasitics -ext_model_file $setup(rcx_rules) -for_timing
write_clocked_reports $out
report_clock_skew
report_design_area
puts [format "final: extracted WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
