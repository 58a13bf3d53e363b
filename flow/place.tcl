# Placement of dru

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Read the floorplan
read_corner_libraries $place(corner)
read_db $::env(DATABASE)
read_sdc_strictly place $::env(SDC)
bar_cells
set_clock_transition $place(clock_slew) [all_clocks]
set_wires
puts "place: floorplan read, [llength [get_cells *]] cells"

# Place the cells for timing
# Weight nets by slack, but leave sizing and buffering to the clock tree
# stage. The placer's own repair passes work on a half-spread placement and
# mend different paths on every draw, so one netlist placed at -8 and at
# -134 ps (runs F16 and F15). Without them the placed slack judges the
# floorplan within a few ps (record 017).
global_placement -timing_driven -density $place(density) -keep_resize_below_overflow 0
puts "place: global placement done"

# Add the spare cells
# They come after global placement, so that the placer spreads the logic
# without them, and before repair, so that scan_en's tree takes the spare
# flops in.
source [file join [file dirname [info script]] spares.tcl]

# Move the clock gates to their sinks
# The tree builder moves each gate to the middle of the clock pins that it
# drives. Placed there now, its enable wire is timed and repaired here. In
# run F30 a region-table bank's gate moved 102 um at the tree, and the path
# through its enable to the bank's ce_in lost 125 ps.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    set x_sum 0
    set y_sum 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [$iterm getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} {
        continue
    }
    $inst setLocation [expr {$x_sum / $sinks - [$master getWidth] / 2}] \
        [expr {$y_sum / $sinks - [$master getHeight] / 2}]
    incr gates_moved
}
puts "place: $gates_moved clock gates moved to the middle of their sinks"

# Repair slew, load and fan-out
# Take in the ports under case analysis too, so that scan_en and test_mode
# get buffer trees.
estimate_parasitics -placement
repair_design -case_ports
global_connect

# Legalize
detailed_placement
check_placement -verbose
puts "place: detailed placement done"

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_min_period > $out/clock_period.rpt
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_worst_slack -max
report_worst_slack -min
puts [format "place: WNS %.1f ps, TNS %.1f ps, stage margin %d ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $place(setup_margin)]

# Stop on gaps in the constraints, illegal macros and open supply pins
check_constraints place
check_macros place
check_supplies place

# Save the stage
write_db $out/$flow(design).odb
write_def $out/$flow(design).def
write_verilog $out/$flow(design).v
puts "place: written $out/$flow(design).odb"
