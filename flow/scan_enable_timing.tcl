# Timing of scan_en

source [file join [file dirname [info script]] load.tcl]

# Read one corner with the given parasitics
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "scan enable: $::env(DATABASE) read at the $corner corner with $::env(SPEF)"

# Find the pins that scan_en reaches
set pins [get_fanout -from [get_ports scan_en] -endpoints_only]
set kinds {flop {} gate {}}
foreach pin $pins {
    if {[get_property $pin lib_pin_name] ne "SE"} {
        puts "scan enable: ERROR scan_en ends at [get_full_name $pin], not at a scan or test enable"
        exit 1
    }
    set kind [expr {[string match ICG* [get_property [get_property $pin instance] ref_name]] ? "gate" : "flop"}]
    dict lappend kinds $kind $pin
}
puts [format "scan enable: %s: scan_en reaches %d scan flops and %d clock gates" $corner \
    [llength [dict get $kinds flop]] [llength [dict get $kinds gate]]]

# Find the pin with the least or most of a property, and its value
proc extreme {pins property pick} {
    set found ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e9} {
            puts "scan enable: ERROR no $property at [get_full_name $pin]"
            exit 1
        }
        if {$found eq "" || ($pick eq "least" ? $value < [lindex $found 1] : $value > [lindex $found 1])} {
            set found [list $pin $value]
        }
    }
    return $found
}

# Report the two paths behind a pair of figures
proc report_pair {title setup_pin hold_pin} {
    set fields {slew cap fanout}
    puts "# $title"
    report_checks -path_delay max -to $setup_pin -format full_clock_expanded -fields $fields -digits 1
    report_checks -path_delay min -to $hold_pin -format full_clock_expanded -fields $fields -digits 1
}
set report [file join $out scan_enable_$corner.rpt]
set fail 0

# Time the changes under the shift constraints
lassign [extreme $pins slack_max least] setup_pin setup_slack
lassign [extreme $pins slack_min least] hold_pin hold_slack
puts [format "scan enable: %s: shift constraints, setup slack %.1f ps at %s, hold slack %.1f ps at %s" $corner \
    $setup_slack [get_full_name $setup_pin] $hold_slack [get_full_name $hold_pin]]
puts [format "scan enable: %s: shift mode, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable text [list report_pair "shift constraints, worst setup and hold at a scan_en pin" $setup_pin $hold_pin]
if {$setup_slack < 0 || $hold_slack < 0} {
    puts "scan enable: ERROR negative slack at a scan_en pin under the shift constraints"
    set fail 1
}

# Time the changes again from a clock edge at the block's pins
# The shift budget counts from clk_pix at the register nearest the mean
# arrival, but a tester places scan_en against the clock pins, where both
# clocks rise together. With no delay outside, each arrival is the time
# from that edge, and the setup slack gives the spacing that scan_en needs
# before the next edge.
unset_input_delay -clock clk_pix [get_ports scan_en]
set_input_delay -clock clk_pix 0 [get_ports scan_en]
set period [get_property [get_clocks clk_pix] period]
dict for {kind group} $kinds {
    lassign [extreme $group arrival_min least] first_pin first
    lassign [extreme $group arrival_max most] last_pin last
    puts [format "scan enable: %s: %s pins, arrival %.1f ps at %s to %.1f ps at %s after the clock edge at the pins" $corner $kind \
        $first [get_full_name $first_pin] $last [get_full_name $last_pin]]
}
lassign [extreme $pins slack_max least] edge_setup_pin edge_setup_slack
lassign [extreme $pins slack_min least] edge_hold_pin edge_hold_slack
puts [format "scan enable: %s: scan_en must settle %.1f ps before the next clock edge at the pins, for %s" $corner \
    [expr {$period - $edge_setup_slack}] [get_full_name $edge_setup_pin]]
puts [format "scan enable: %s: scan_en may change from %.1f ps %s a clock edge at the pins, for %s" $corner \
    [expr {abs($edge_hold_slack)}] [expr {$edge_hold_slack < 0 ? "after" : "before"}] [get_full_name $edge_hold_pin]]
with_output_to_variable edge_text \
    [list report_pair "from a clock edge at the pins, worst setup and hold at a scan_en pin" $edge_setup_pin $edge_hold_pin]
set file [open $report w]
puts -nonewline $file "$text$edge_text"
close $file
puts "scan enable: written $report"
exit $fail
