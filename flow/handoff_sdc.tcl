# Hand-off constraints of dru

source [file join [file dirname [info script]] load.tcl]

# Read one mode at one corner, with the parasitics of the views
set mode $::env(MODE)
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "handoff sdc: $mode mode read at the $corner corner"

# Find each clock's reference register and the spread of its registers
# The flow's port budgets count from the clock arrival at the register nearest
# the mean arrival. The hand-off file moves each budget by that arrival as the
# sign-off's timer applies a reference pin: the late arrival for -max delays
# and the early one for -min delays, at inputs and outputs alike. The
# registers are the rising-edge flops, without macros and clock gates.
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "handoff sdc: no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}
set arrival {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff sdc: $clock has no reference register"
    }
    set pin [get_full_name [lindex $words [expr {$at + 1}]]]
    lassign [clock_arrival $clock [get_pins $pin]] early late
    set middles {}
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$register instance]
        set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
        if {[$master isBlock]
            || 1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
            continue
        }
        lassign [clock_arrival $clock $register] register_early register_late
        lappend middles [expr {($register_early + $register_late) / 2}]
    }
    set middles [lsort -real $middles]
    dict set arrival $clock [dict create pin $pin early $early late $late count [llength $middles] \
        mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        first [lindex $middles 0] last [lindex $middles end]]
    puts [format "handoff sdc: %s reference %s, early %.3f ps, late %.3f ps" $clock $pin $early $late]
    puts [format "handoff sdc: %s %d registers, mean %.1f ps, from %.1f to %.1f ps" $clock [llength $middles] \
        [dict get $arrival $clock mean] [lindex $middles 0] [lindex $middles end]]
}

# Evaluate the constraints again and record each command
# A second interpreter runs the file with the object queries kept as text and
# the helper's budget words replaced by a marker, so that every variable and
# expansion resolves as in the flow.
set recorder [interp create]
$recorder eval {
    set recorded {}
    proc query {name args} {
        return "\x01\[[join [concat [list $name] [lmap word $args {list $word}]]]\]"
    }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                  all_inputs all_outputs all_clocks all_registers} {
        interp alias {} $name {} query $name
    }
    proc source {path} {
        if {$path ne "/opt/signoff/sdc.tcl"} {
            error "sources $path"
        }
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin \x02]
    }
    proc unknown {args} {
        lappend ::recorded $args
        return ""
    }
}

# Write one recorded command as plain SDC
proc plain_command {words} {
    global arrival
    set command [lindex $words 0]
    set out [list $command]
    set clock ""
    set side ""
    set delay_at -1
    set reference 0
    for {set i 1} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word eq "-reference_pin" && [lindex $words [expr {$i + 1}]] eq "\x02"} {
            set reference 1
            incr i
            continue
        }
        if {$word eq "-clock"} {
            set clock [lindex $words [expr {$i + 1}]]
        } elseif {$word in {-max -min}} {
            set side $word
        } elseif {$delay_at < 0 && [string is double -strict $word]} {
            set delay_at [llength $out]
        }
        if {[string index $word 0] eq "\x01"} {
            lappend out [string range $word 1 end]
        } elseif {[regexp {^[-\w.*/]+$} $word]} {
            lappend out $word
        } else {
            lappend out "\{$word\}"
        }
    }
    if {!$reference} {
        return [join $out]
    }
    if {$command ni {set_input_delay set_output_delay} || $side eq "" || $delay_at < 0
        || ![dict exists $arrival $clock]} {
        error "handoff sdc: cannot write a plain budget for: [join $words]"
    }
    set budget [lindex $out $delay_at]
    set edge [expr {$side eq "-max" ? "late" : "early"}]
    if {$command eq "set_input_delay"} {
        set value [expr {$budget + [dict get $arrival $clock $edge]}]
    } else {
        set value [expr {$budget - [dict get $arrival $clock $edge]}]
    }
    lset out $delay_at [format %.3f $value]
    return [join $out]
}

# Translate the file paragraph by paragraph
# A paragraph that sets only variables, such as the budgets' reference, is
# left out with its comments.
set source_file [open $::env(SDC)]
set lines [split [read $source_file] "\n"]
close $source_file
if {![string match "# *" [lindex $lines 0]]} {
    error "handoff sdc: $::env(SDC) has no title line"
}
set lines [lrange $lines 1 end]
set output {}
set paragraph {}
set written 0
set pending ""
foreach line [concat $lines [list ""]] {
    if {$pending ne ""} {
        set line "$pending\n$line"
    }
    if {![info complete $line]} {
        set pending $line
        continue
    }
    set pending ""
    if {[string trim $line] eq ""} {
        if {$written} {
            lappend output {*}$paragraph ""
        }
        set paragraph {}
        set written 0
        continue
    }
    if {[string index [string trim $line] 0] eq "#"} {
        lappend paragraph $line
        continue
    }
    $recorder eval {set recorded {}}
    $recorder eval $line
    foreach words [$recorder eval {set recorded}] {
        set command [plain_command $words]
        if {[regexp {\$|\{\*\}|\x01|\x02|at_mean_arrival} $command]} {
            error "handoff sdc: unresolved word in: $command"
        }
        lappend paragraph $command
        set written 1
    }
}
interp delete $recorder
if {![llength $output]} {
    error "handoff sdc: nothing read from $::env(SDC)"
}

# Write the file
set header [list "# Hand-off constraints of $flow(design), $mode mode, $corner corner (ps, fF)" \
    "# Generated by flow/handoff_sdc.tcl from $::env(SDC) and the final layout; do not edit" "" \
    "# Port budgets" \
    "# The budgets of the flow's constraints count from the clock arrival at the" \
    "# register nearest the mean arrival. Here that arrival at this corner, late" \
    "# for -max and early for -min, is added to each input delay and taken off" \
    "# each output delay."]
dict for {clock found} $arrival {
    lappend header [format "#   %s: %s, early %.3f ps, late %.3f ps" \
        $clock [dict get $found pin] [dict get $found early] [dict get $found late]]
}
lappend header "# Clock arrival at the registers, midway between early and late"
dict for {clock found} $arrival {
    lappend header [format "#   %s: %d registers, mean %.1f ps, from %.1f to %.1f ps" $clock [dict get $found count] \
        [dict get $found mean] [dict get $found first] [dict get $found last]]
}
lappend header "" "set_units -time ps -capacitance fF" ""
set target [open $::env(HANDOFF_SDC) w]
puts -nonewline $target [join [concat $header $output] "\n"]
close $target
puts "handoff sdc: written $::env(HANDOFF_SDC)"
