# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the flops in the fan-in of a data pin, through a few levels of logic
# Buffers and inverters count as no level.
proc fanin_flops {iterm levels} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        return [list $inst]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr levels -1
    }
    if {$levels < 0} {
        return {}
    }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[fanin_flops $input $levels]
        }
    }
    return $found
}

# Collect the scan flops by clock
# The reset synchronizers (DFFASRHQN) have no scan twin and stay out of
# the chains. Any other plain flop is a fault of the scan swap.
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan stitch: [$inst getName] ($master) is no scan flop"
    }
    if {![string match SDFH* $master]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan(chains) $clock]} {
        error "scan stitch: [$inst getName] is clocked by '$clock', which has no chains"
    }
    dict set clock_of [$inst getName] $clock
    dict lappend flops $clock $inst
}
dict for {clock members} $flops {
    puts "scan stitch: $clock has [llength $members] scan flops"
}

# Find the synchronizers
# A flop that takes data from a flop of the other clock, and whose output
# goes to a flop of the same instance, is the first stage of a synchronizer.
# Keep the stages of each synchronizer together in shift order, so that the
# first stage feeds no flop but its own second stage and no chain ends on
# it. The search looks through one level of logic, the synchronous reset
# gate in front of each stage.
set fed_by {}
dict for {clock members} $flops {
    foreach inst $members {
        foreach source [lsort -unique [fanin_flops [$inst findITerm D] 1]] {
            dict lappend fed_by [$source getName] $inst
        }
    }
}
set in_unit {}
set inner_stage {}
set units {}
dict for {clock members} $flops {
    set units_of_clock {}
    foreach inst $members {
        set foreign 0
        foreach source [fanin_flops [$inst findITerm D] 1] {
            if {[dict exists $clock_of [$source getName]] && [dict get $clock_of [$source getName]] ne $clock} {
                set foreign 1
            }
        }
        if {!$foreign} {
            continue
        }
        set unit [list $inst]
        set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
        set stage $inst
        while {[dict exists $fed_by [$stage getName]]} {
            set next NULL
            foreach follower [dict get $fed_by [$stage getName]] {
                if {[string first $prefix [$follower getName]] == 0 && [dict get $clock_of [$follower getName]] eq $clock
                    && [lsearch -exact $unit $follower] < 0} {
                    set next $follower
                }
            }
            if {$next eq "NULL"} {
                break
            }
            lappend unit $next
            set stage $next
        }
        if {[llength $unit] < 2} {
            continue
        }
        foreach member $unit {
            dict set in_unit [$member getName] 1
        }
        foreach member [lrange $unit 0 end-1] {
            dict set inner_stage [$member getName] 1
        }
        lappend units_of_clock $unit
        puts "scan stitch: synchronizer [join [lmap member $unit {string map {\\ {}} [$member getName]}] { -> }]"
    }
    foreach inst $members {
        if {![dict exists $in_unit [$inst getName]]} {
            lappend units_of_clock [list $inst]
        }
    }
    dict set units $clock $units_of_clock
}
if {![dict size $inner_stage]} {
    error "scan stitch: no synchronizer found"
}

# Order a list of units by location into chains
# The units are cut into vertical strips of equal flop count, one strip a
# chain. Each chain runs up the west half of its strip and back down the
# east half, row by row, so that both of its ends lie near the south edge
# with the scan pins.
proc unit_xy {unit} {
    set box [[lindex $unit 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}
proc cut_by_count {units parts} {
    set total [flop_count $units]
    set pieces {}
    set piece {}
    set count 0
    set part 1
    foreach unit $units {
        if {$part < $parts && $count + [llength $unit] / 2.0 > $total * $part / double($parts)} {
            lappend pieces $piece
            set piece {}
            incr part
        }
        lappend piece $unit
        incr count [llength $unit]
    }
    lappend pieces $piece
    return $pieces
}
proc by_rows {units row_height direction} {
    set keyed {}
    foreach unit $units {
        lassign [unit_xy $unit] x y
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 -$direction $sorted]
    return [lmap entry $sorted {lindex $entry 2}]
}
proc order_chains {units count row_height} {
    set keyed [lmap unit $units {list [lindex [unit_xy $unit] 0] $unit}]
    set units [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set chains {}
    foreach strip [cut_by_count $units $count] {
        lassign [cut_by_count $strip 2] west east
        set chain {}
        foreach unit [concat [by_rows $west $row_height increasing] [by_rows $east $row_height decreasing]] {
            lappend chain {*}$unit
        }
        lappend chains $chain
    }
    return $chains
}

# Make the chains
# Chains take the scan pins in the order of the settings, the pixel clock's first.
set row_height [expr {round($setup(row_height) * $dbu)}]
set chains {}
dict for {clock count} $scan(chains) {
    if {![dict exists $units $clock]} {
        error "scan stitch: no scan flops on $clock"
    }
    foreach chain [order_chains [dict get $units $clock] $count $row_height] {
        lappend chains [list $clock $chain]
    }
}

# Find a port's net, or make one
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Wire each chain from its scan input through its flops to its scan output
# Every flop's scan input takes the previous flop's QN, so the data inverts
# at every stage. The scan output keeps the buffer that drove it low, and a
# tie cell left without loads is removed.
set index 0
set created 0
set removed 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
            incr created
        }
    }
    set last [lindex $chain end]
    if {[dict exists $inner_stage [$last getName]]} {
        error "scan stitch: chain $index ends on synchronizer stage [$last getName]"
    }

    set out_net [port_net "scan_out\[$index\]"]
    set driver [net_driver $out_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$index\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr removed
        }
    }
    incr index
}
puts "scan stitch: $created flop outputs given a net, $removed tie cells removed"

# Check the scan enable tree
# Every scan flop must reach scan_en through buffers and pairs of inverters.
set enable_net [$block findNet scan_en]
set reached 0
set cells 0
set levels 0
set widest 0
set level [list $enable_net 0]
while {[llength $level]} {
    incr levels
    set next {}
    foreach {net inverted} $level {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                incr cells
                lappend next [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                incr cells
                lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
                incr reached
            }
        }
    }
    set level $next
}
set total [dict size $clock_of]
if {$reached != $total} {
    error "scan stitch: scan_en reaches $reached of $total scan flops through buffers"
}
puts "scan stitch: scan_en reaches $reached scan flops through $cells buffers and inverters in [expr {$levels - 1}] levels, at most $widest pins a net"

# Write the chains
# One line a flop, in shift order from the scan input, under its name in the
# netlist.
set listing [open $out/scan_chains.tsv w]
puts $listing "# Generated by flow/scan_stitch.tcl: scan chains of $flow(design), each flop's SI taking the previous flop's QN"
puts $listing "chain\tposition\tclock\tscan_in\tscan_out\tinstance"
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set position 0
    set length 0
    set previous {}
    foreach inst $chain {
        puts $listing "$index\t$position\t$clock\tscan_in\[$index\]\tscan_out\[$index\]\t[string map {\\ {}} [$inst getName]]"
        set xy [unit_xy [list $inst]]
        if {[llength $previous]} {
            incr length [expr {abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
        }
        set previous $xy
        incr position
    }
    puts [format "scan stitch: chain %2d on %s, %4d flops, %6.0f um between flops" $index $clock [llength $chain] [expr {double($length) / $dbu}]]
    incr index
}
close $listing
puts "scan stitch: chains written to $out/scan_chains.tsv"
