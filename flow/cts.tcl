# Clock tree of dru

source [file join [file dirname [info script]] load.tcl]

# Read both corners
# Setup is repaired at the slow corner and hold at the fast one, so both
# stay loaded in this stage.
read_slow_and_fast
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_dont_use $setup(dont_use)
set_dont_use [get_lib_cells */HB*]
set_wires
set block [ord::get_db_block]
puts "cts: placement read, [llength [get_cells *]] cells"

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports
# The test controls are held by case analysis, which buffer_ports passes by.
set port_buffer [lindex $setup(driver) 0]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# Repair the new wires and legalize
# Take in the nets under case analysis too, so that the scan_en tree keeps
# its slew limit.
estimate_parasitics -placement
set_max_fanout $cts(max_fanout) [current_design]
repair_design -case_ports
detailed_placement
puts "cts: ports buffered and scan wires repaired"

# Build the trees
# The SRAM clock pins stay on their nets, so that the tree builder balances
# them with the registers of their clock. The check below holds each one to
# the registers' mean arrival.
set_wire_rc -clock -layer $cts(wire_layer)
clock_tree_synthesis -buf_list $setup(clock_cells) -root_buf [lindex $setup(clock_cells) end] \
    -max_skew $cts(max_skew)
puts "cts: clock trees built"

# Time the tree and read the constraints again
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set mean $name [mean_clock_arrival $name slow]
    puts [format "cts: %s mean latency %.1f ps slow, %.1f ps fast" $name \
        [dict get $mean $name] [mean_clock_arrival $name fast]]
}

# Check the SRAM clock pins against the registers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
            error "cts: no arrival at [get_full_name $pin]"
        }
        set offset [expr {($early + $late) / 2 - [dict get $mean $clock]}]
        puts [format "cts: %s at %+.1f ps from the mean of %s" [get_full_name $pin] $offset $clock]
        if {abs($offset) > $cts(max_skew)} {
            error "cts: [get_full_name $pin] lies over $cts(max_skew) ps from the registers of $clock"
        }
    }
}

puts [format "cts: before repair WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup
repair_timing -setup -setup_margin $cts(setup_margin)
puts "cts: setup repaired"

# Repair hold with the delay cells
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $cts(hold_margin)
puts "cts: hold repaired"

# Mend the slew of hold cells far from their loads
# The SRAM inputs beside the blocked channels get their hold cells tens of
# microns away, where the weakest delay cells exceed the slew limit. The
# repair of those nets is followed by a second pass of hold repair.
repair_design -case_ports
repair_timing -hold -hold_margin $cts(hold_margin)

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report the stage
estimate_parasitics -placement
write_clocked_reports $out
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
puts [format "cts: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps, stage margin %d ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $cts(setup_margin)]

# Save the stage
write_db $out/$flow(design).odb
write_def $out/$flow(design).def
puts "cts: written $out/$flow(design).odb"
