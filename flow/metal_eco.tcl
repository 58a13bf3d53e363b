# Metal-only change of dru

source [file join [file dirname [info script]] load.tcl]

# Read both corners
read_slow_and_fast
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wires
set block [ord::get_db_block]
puts "metal eco: base layout read, [llength [get_cells *]] cells"

# Time the base layout
read_extracted $out/before.spef
puts [format "metal eco: before, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note every cell, so that the change can be held to the metal layers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the free spares of a kind, nearest to a point first
# A flop is free while its D is on its cluster's tie, any other spare while
# its output is on no net.
proc on_tie {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_\d+_\d+_low$} [$net getName]]}]
}
proc free_spares {kind x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_\\d+_${kind}(_\\d+)?\$" [$inst getName]]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data ne "NULL"} {
            set free [on_tie $data]
        } else {
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set free 0
                }
            }
        }
        if {$free} {
            set box [$inst getBBox]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend found [list [expr {abs($centre_x - $x) + abs($centre_y - $y)}] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Take a spare's inputs off its tie, and note the nets to route again
# A flop keeps its clock, scan enable and place on the chain.
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}
proc take_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [on_tie $iterm]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            touch $tie
        }
    }
    puts "metal eco: spare [$inst getName] taken"
}

# Make the change
# The change script connects the spares and touches every net whose pins
# it changes.
global_route -start_incremental
source $::env(ECO_CHANGE)
if {![dict size $touched]} {
    error "metal eco: the change touched no net"
}

# Route the changed nets again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {[llength [info procs eco_before_route]]} {
    eco_before_route
}
set violations [route_in_detail $out]
global_connect
puts "metal eco: detailed route done, $violations DRC violations"

# Hold the ties again
# A tie net left free would take repair buffers, which are new cells.
foreach name [dict keys $touched] {
    if {[regexp {^spare_\d+_\d+_low$} $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}

# Check the antennas of the rerouted nets
# A diode is a new cell, so a failing net can only be routed again.
set antennas [check_antennas]
puts "metal eco: $antennas antenna violations"

# Stop on any change below the metal layers
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend faults "$name added"
    } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend faults "$name resized or moved"
    }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
    lappend faults "[expr {[dict size $cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $faults] || $violations || $antennas} {
    error "metal eco: $violations DRC violations, $antennas antenna violations, [llength $faults] cell changes: [lrange $faults 0 9]"
}
puts "metal eco: every cell kept in place"

# Save the changed layout
# It goes out before extraction, which drops the router's patches.
write_db $out/$flow(design).odb
write_def $out/$flow(design).def
write_verilog -remove_cells [concat $droute(fill_cells) [list $setup(tap_cell)]] $out/$flow(design).v
puts "metal eco: written $out/$flow(design).odb"

# Time the changed layout
read_extracted $out/after.spef
puts [format "metal eco: after, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength [info procs eco_report]]} {
    eco_report
}

# Stop on a slew or load over its limit
# A spare of unit drive on a long net, or a register output that the change
# loads, can pass its limits, which the base layout meets. The written
# layout is removed, so that no later step takes it.
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "metal eco: $slews slew and $loads capacitance violations"
if {$slews || $loads} {
    report_check_types -max_slew -max_capacitance -violators -digits 1
    file delete $out/$flow(design).odb $out/$flow(design).def $out/$flow(design).v
    error "metal eco: $slews slew and $loads capacitance violations"
}
