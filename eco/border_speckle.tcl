# Border rule of the speckle bit, on spare cells

# Read the plan of the spare map
set plan [open $::env(ECO_PLAN)]
set lines [lmap line [split [read $plan] \n] {expr {[string match #* $line] || $line eq "" ? [continue] : $line}}]
close $plan
puts "border eco: [llength $lines] plan lines from $::env(ECO_PLAN)"

# Bind the cone's inputs to the registers' outputs
set bound {}
set term_register ""
foreach line $lines {
    lassign [split $line \t] word port direction name pin
    if {$word eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [[net_driver $net] getInst] ne [$block findInst $pin]} {
            error "border eco: no net $name driven by $pin for $port"
        }
        dict set bound $port $net
        continue
    }
    if {$word ne "bind"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "border eco: no cell $name for $port"
    }
    if {$pin eq "D"} {
        set term_register $inst
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [net_driver $net] ne [$inst findITerm $pin]} {
        error "border eco: $name/$pin drives no net for $port"
    }
    dict set bound $port $net
}
if {$term_register eq ""} {
    error "border eco: the plan names no output register"
}

# Pick the speckle term on the cell that drives the output register
# Of the driver's inputs whose fan-in holds the pixel count of the held
# descriptor, the one with the most setup slack takes the new gate.
set data [[$term_register findITerm D] getNet]
set driver [[net_driver $data] getInst]
set term ""
set term_slack -1e9
foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
    if {![llength [lsearch -all -regexp $starts {u_output\.region_word\[(1\d|2\d|3[0-2])\]}]]} {
        continue
    }
    set slack [get_property $pin slack_max]
    puts [format "border eco: speckle term %s, setup slack %.1f ps" [get_full_name $pin] $slack]
    if {$slack > $term_slack} {
        set term $iterm
        set term_slack $slack
    }
}
if {$term eq ""} {
    error "border eco: no input of [$driver getName] reads the pixel count"
}
set term_pin "[$driver getName]/[[$term getMTerm] getName]"
set term_net [$term getNet]
set kept_net [odb::dbNet_create $block border_speckle_kept]
$term disconnect
$term connect $kept_net
touch $term_net
touch $kept_net
dict set bound @speckle_term $term_net
dict set bound @speckle_kept $kept_net
puts "border eco: $term_pin takes the border gate, its net [$term_net getName] feeds the cone"

# Take the planned spares, each one checked free first
foreach line $lines {
    lassign [split $line \t] word name gate master kind
    if {$word ne "take"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "border eco: no spare $name"
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
        error "border eco: spare $name is in use"
    }
    take_spare $inst
}

# Wire the spares
set created 0
foreach line $lines {
    lassign [split $line \t] word name pin net_name
    if {$word ne "pin"} {
        continue
    }
    if {[dict exists $bound $net_name]} {
        set net [dict get $bound $net_name]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![regexp {^(border|spare_\d+_\d+_high$)} $net_name]} {
                error "border eco: the plan names $net_name, which the layout has not"
            }
            set net [odb::dbNet_create $block $net_name]
            incr created
        }
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
puts "border eco: [dict size $touched] nets touched, $created created"

# Estimate the patch path before routing
proc eco_before_route {} {
    global term_pin
    estimate_parasitics -global_routing
    puts [format "border eco: before routing, setup slack %.1f ps at %s" [get_property [get_pins $term_pin] slack_max] $term_pin]
    report_checks -through [get_pins $term_pin] -corner slow -digits 1 -fields {cap slew} -path_delay max
    report_checks -through [get_pins $term_pin] -corner fast -digits 1 -path_delay min
}

# Report the patch path after routing
proc eco_report {} {
    global term_pin
    puts [format "border eco: after routing, setup slack %.1f ps and hold slack %.1f ps at %s" \
        [get_property [get_pins $term_pin] slack_max] [get_property [get_pins $term_pin] slack_min] $term_pin]
    report_checks -through [get_pins $term_pin] -corner slow -digits 1 -fields {cap slew} -path_delay max
    report_checks -through [get_pins $term_pin] -corner fast -digits 1 -path_delay min
}
