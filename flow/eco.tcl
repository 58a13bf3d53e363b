# Post-route ECO of dru

source [file join [file dirname [info script]] load.tcl]

# Read both corners
read_slow_and_fast
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $setup(dont_use)
set_dont_use [get_lib_cells */HB*]
set_wires
set block [ord::get_db_block]
set database $out/$flow(design).odb
puts "eco: routed layout read, [llength [get_cells *]] cells"

# Free the test controls for the limit checks
# A port held by case analysis is a constant to the timer, which then checks
# no slew on its net. Sign-off checks it, and read 327 ps against the limit
# of 320 ps on the test_mode net of run F18.
proc free_test_controls {} {
    global eco
    unset_case_analysis [get_ports $eco(case_ports)]
}
proc hold_test_controls {} {
    global eco
    set_case_analysis 0 [get_ports $eco(case_ports)]
}

# Time the routed layout with extracted parasitics
proc timing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} name {setup hold} {
            dict set figures $corner $name wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures $corner $name tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    free_test_controls
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures slew_slack [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    hold_test_controls
    return $figures
}
proc print_figures {label figures} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [dict get $figures $corner setup wns] [dict get $figures $corner setup tns] \
            [dict get $figures $corner hold wns] [dict get $figures $corner hold tns]]
    }
    puts [format "eco: %s: %d slew, %d capacitance and %d fanout violations, least slew slack %.1f%% of its limit" $label \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures slew_slack]]
}
read_extracted $out/before.spef
set before [timing_figures]
print_figures before $before

# Find what misses the stage's margins
set misses {}
foreach corner {slow fast} {
    if {[dict get $before $corner setup wns] < $eco(setup_margin)} {
        lappend misses "$corner setup"
    }
    if {[dict get $before $corner hold wns] < $eco(hold_margin)} {
        lappend misses "$corner hold"
    }
}
foreach limit {slew capacitance fanout} {
    if {[dict get $before $limit] > 0} {
        lappend misses $limit
    }
}
if {[dict get $before slew] == 0 && [dict get $before slew_slack] < $eco(slew_margin)} {
    lappend misses "slew margin"
}

# Repair the misses
set added {}
set resized {}
set moved {}
set rerouted {}
set violations 0
set verdict "nothing to repair"
if {[llength $misses] > 0} {
    puts "eco: repairing [join $misses {, }]"

    # Take the fill out and note every cell and connection
    remove_fillers
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set connections {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
    }

    # Repair limits, setup and hold on the extracted wires
    global_route -start_incremental
    free_test_controls
    repair_design -case_ports -slew_margin $eco(slew_margin)
    hold_test_controls
    repair_timing -setup -setup_margin $eco(setup_margin)
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $eco(hold_margin)

    # Legalize the new and resized cells around the others
    # Every cell that kept its master is locked, so that only the changed
    # cells move and the routing around them stays.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Sort the changed cells
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend added $name
            dict set changed_cells $name 1
            continue
        }
        lassign [dict get $cells $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
            dict set changed_cells $name 1
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
            dict set changed_cells $name 1
        }
    }
    set removed [expr {[dict size $cells] - [llength [$block getInsts]] + [llength $added]}]

    # Drop the wires of every net whose pins changed or moved
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex $pin 0]]} {
                set touched 1
            }
        }
        if {$touched} {
            lappend rerouted $name
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed, [llength $rerouted] nets to route again"

    # Fill the rows and route the changed nets
    filler_placement $droute(fill_cells)
    global_connect
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    set violations [route_in_detail $out]
    puts "eco: detailed route done, $violations DRC violations"
    global_connect

    # Count the nets that the router left without wire
    set unrouted 0
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "eco: $unrouted of [llength $rerouted] changed nets left without wire"

    # Time the repaired layout
    read_extracted $out/after.spef
    set after [timing_figures]
    print_figures after $after

    # Keep the repair only if the router is clean and no figure got worse
    # A slack may fall as long as it stays at or above the lower of its old
    # value and the stage margin, so that hold repair can spend setup slack
    # that is not needed.
    set worse {}
    foreach corner {slow fast} {
        foreach side {setup hold} {
            set margin $eco(${side}_margin)
            set old [dict get $before $corner $side wns]
            set new [dict get $after $corner $side wns]
            if {round(10 * $new) < round(10 * min($old, $margin))} {
                lappend worse [format "%s %s WNS %.1f ps against %.1f ps" $corner $side $new $old]
            }
            set old [dict get $before $corner $side tns]
            set new [dict get $after $corner $side tns]
            if {round(10 * $new) < round(10 * $old)} {
                lappend worse [format "%s %s TNS %.1f ps against %.1f ps" $corner $side $new $old]
            }
        }
    }
    foreach limit {slew capacitance fanout} {
        if {[dict get $after $limit] > [dict get $before $limit]} {
            lappend worse "[dict get $after $limit] $limit violations against [dict get $before $limit]"
        }
    }
    if {$violations > 0} {
        lappend worse "$violations router violations"
    }
    if {$unrouted > 0} {
        lappend worse "$unrouted nets without wire"
    }
    if {[llength $worse] > 0} {
        set verdict "repair dropped, routed layout kept: [join $worse {, }]"
    } else {
        set verdict "repair kept"
    }
}

# Save the stage
# The routed layout goes on unchanged when there was nothing to repair or
# when the repair was dropped.
set tried {}
if {$verdict eq "repair kept"} {
    write_db $database
} else {
    file copy -force $::env(DATABASE) $database
    if {[info exists after]} {
        set tried $after
    }
    set after $before
}
puts "eco: $verdict"
puts "eco: written $database"

# Write the report of the stage
proc slack_table {record before after} {
    puts $record [format "%-6s %-6s %12s %12s %12s %12s" corner check "WNS before" "WNS after" "TNS before" "TNS after"]
    foreach corner {slow fast} {
        foreach side {setup hold} {
            puts $record [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $corner $side \
                [dict get $before $corner $side wns] [dict get $after $corner $side wns] \
                [dict get $before $corner $side tns] [dict get $after $corner $side tns]]
        }
    }
    foreach limit {slew capacitance fanout} {
        puts $record [format "%-13s violations %6d before, %6d after" $limit [dict get $before $limit] [dict get $after $limit]]
    }
}
set record [open $out/eco.rpt w]
puts $record "# Generated by flow/eco.tcl: repair of the routed layout on extracted parasitics, ps"
puts $record "verdict: $verdict"
puts $record "repaired for: [expr {[llength $misses] > 0 ? [join $misses {, }] : {none}}]"
puts $record [format "margins: setup %g ps, hold %g ps, slew %g%% of the limit" $eco(setup_margin) $eco(hold_margin) $eco(slew_margin)]
puts $record ""
puts $record "Layout written"
slack_table $record $before $after
if {[llength $misses] > 0} {
    puts $record ""
    puts $record [format "Repair %s: cells added %d, resized %d, moved %d; nets routed again %d; router violations %d" \
        [expr {$verdict eq "repair kept" ? "kept" : "dropped"}] [llength $added] [llength $resized] [llength $moved] \
        [llength $rerouted] $violations]
    if {[dict size $tried] > 0} {
        slack_table $record $before $tried
    }
    set masters {}
    foreach name $added {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    }
    dict for {master count} $masters {
        puts $record [format "added    %5d %s" $count $master]
    }
    foreach name $resized {
        puts $record "resized  $name [lindex [dict get $cells $name] 0] to [[[$block findInst $name] getMaster] getName]"
    }
}
close $record

# Record the slack for the stage table
set record [open $out/eco_slack.txt w]
puts $record "# Generated by flow/eco.tcl: extracted slack before and after the ECO, ps"
puts $record "step setup_wns setup_tns hold_wns"
foreach step {before after} {
    set figures [set $step]
    puts $record [format "%s_eco %.1f %.1f %.1f" $step \
        [expr {min([dict get $figures slow setup wns], [dict get $figures fast setup wns])}] \
        [expr {[dict get $figures slow setup tns] + [dict get $figures fast setup tns]}] \
        [expr {min([dict get $figures slow hold wns], [dict get $figures fast hold wns])}]]
}
close $record
puts "eco: report written to $out/eco.rpt"
