# Stage checks

# Read the constraints and stop on any warning. A name that matches nothing
# is only a warning to read_sdc, and the command that holds it then
# constrains nothing.
proc read_sdc_strictly {stage file} {
    tee -variable messages [list read_sdc $file]
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings] > 0} {
        error "$stage: read_sdc gave [llength $warnings] warnings on $file"
    }
    puts "$stage: constraints read without warnings"
}

# Stop on endpoints and clock pins that the constraints leave untimed.
# Inputs without a delay are left to sign-off, because the reset pins have
# none by design and are bounded by set_max_delay alone.
proc check_constraints {stage} {
    tee -variable messages {check_setup -verbose -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks -clock_gating}
    if {[string trim $messages] ne ""} {
        error "$stage: check_setup found gaps in the constraints"
    }
    puts "$stage: every endpoint constrained"
}

# Find a signal pin of a macro whose center is off the tracks of its layer
# across the routing direction. place_macro snaps macros that way, so that
# their pins can be reached on a track.
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [$grid getGridPatternX 0] origin count step
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {($centre - $origin) % $step != 0} {
            return "[$mterm getName] on [$layer getName] at $centre"
        }
    }
    return ""
}

# Stop on a macro that is not fixed, lies off the site grid or its tracks,
# reaches outside the core or overlaps another
proc check_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set box [$inst getBBox]
        if {$status ni {FIRM FIXED LOCKED}} {
            lappend faults "$name is $status, not fixed in place"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
            lappend faults "$name at x [$box xMin] is off the site grid"
        }
        set off_track [pins_off_track $inst]
        if {$off_track ne ""} {
            lappend faults "$name has pins off the routing tracks, such as $off_track"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend placed $name $box
    }
    foreach fault $faults {
        puts "$stage: $fault"
    }
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] macro faults"
    }
    puts "$stage: [expr {[llength $placed] / 2}] macros fixed on the grid inside the core"
}

# Stop on a supply pin of a cell or macro that is on no net or on a net of
# the other kind, then on a supply net whose shapes fall apart
proc check_supplies {stage args} {
    set block [ord::get_db_block]
    set supply_pins [dict create]
    set open {}
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $supply_pins $master_name]} {
            set pins {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend pins [$mterm getName] [$mterm getSigType]
                }
            }
            dict set supply_pins $master_name $pins
        }
        foreach {pin type} [dict get $supply_pins $master_name] {
            incr count
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/$pin ([string tolower $type])"
            }
        }
    }
    foreach pin [lrange $open 0 19] {
        puts "$stage: supply pin $pin is on no net of its kind"
    }
    if {[llength $open] > 0} {
        error "$stage: [llength $open] of $count supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}$args
        }
    }
    puts "$stage: all $count supply pins connected, supply grid in one piece"
}
