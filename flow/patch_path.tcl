# Slack of a routed layout at one corner with given parasitics: the worst
# setup and hold paths of the block and, where a pin is named, the worst
# setup and hold paths through it. One corner a session, as the sign-off
# times each corner on its own.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "patch path: $::env(DATABASE) read at the $corner corner with $::env(SPEF)"

set report [file join $out path_$corner.rpt]
set fields {slew cap fanout input_pins}
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields $fields -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields $fields -digits 1 >> $report
puts [format "patch path: %s block setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The pin of the change, if any; a name that matches no pin stops the run
set pin_name [expr {[info exists ::env(PATCH_PIN)] ? $::env(PATCH_PIN) : ""}]
if {$pin_name ne ""} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        puts "patch path: ERROR no single pin $pin_name"
        exit 1
    }
    foreach {delay word} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -through $pin -group_path_count 1] 0]
        if {$path eq ""} {
            puts "patch path: ERROR no $word path through $pin_name"
            exit 1
        }
        report_checks -path_delay $delay -through $pin -fields $fields -digits 1 >> $report
        puts [format "patch path: %s %s slack %.1f ps through %s to %s" $corner $word \
            [sta::time_sta_ui [$path slack]] $pin_name [get_full_name [$path pin]]]
    }
}
puts "patch path: written $report"
