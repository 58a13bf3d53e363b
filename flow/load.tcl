# Libraries and settings

source $::env(SETUP_TCL)
source $::env(FLOW_CONFIG)
set_thread_count $::env(THREADS)
set out $::env(STAGE_DIR)
file mkdir $out

# Read the corner of the stage, macros last because the first file sets the units
proc read_corner_libraries {corner} {
    global setup
    foreach vt $setup(vt_repair) {
        foreach lib $setup(lib,$corner,$vt) {
            read_liberty $lib
        }
    }
    foreach lib $setup(macro_libs) {
        read_liberty $lib
    }
}

# Read the slow and fast corners together, for stages that repair setup at
# the first and hold at the second
proc read_slow_and_fast {} {
    global setup
    define_corners slow fast
    foreach corner {slow fast} {
        foreach vt $setup(vt_repair) {
            foreach lib $setup(lib,$corner,$vt) {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib $setup(macro_libs) {
            read_liberty -corner $corner $lib
        }
    }
}

# Write the reports of a stage with a clock tree: skew, latency, the worst
# setup and hold paths, electrical violations, area and cell usage
proc write_clocked_reports {out} {
    report_clock_skew > $out/clock_skew.rpt
    report_clock_skew -hold >> $out/clock_skew.rpt
    report_clock_latency > $out/clock_latency.rpt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout input_pins} -digits 1 > $out/timing_setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout input_pins} -digits 1 > $out/timing_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_design_area > $out/area.rpt
    report_cell_usage > $out/cells.rpt
}

# Bar the cells of the set-up. SLVT waits for timing repair after the clock
# tree, and the delay cells for hold repair.
proc bar_cells {} {
    global setup
    set_dont_use [concat $setup(dont_use) $setup(slvt_cells)]
    set_dont_use [get_lib_cells */HB*]
}

# Set the wire values and routing layers
proc set_wires {} {
    global setup place
    source $setup(wire_rc)
    set_wire_rc -signal -resistance $place(wire_resistance) -capacitance $place(wire_capacitance)
    set_routing_layers -signal [join $setup(layers,signal) -] -clock [join $setup(layers,clock) -]
}

# Extract the routed layout and read its parasitics into each corner on its
# own, as sign-off times each corner
proc read_extracted {spef} {
    global setup
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Find the driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock pin back through gates, buffers and inverters to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Route in detail with the routing threads, and return the count of
# violations that the router's own check then finds
proc route_in_detail {out} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
    set report [open $out/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $violations
}
