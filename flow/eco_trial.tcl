# Trial change: an inverter pair ahead of a register

# Pick a register input with room for two gates in both checks
set target ""
foreach pin [get_pins -hierarchical u_output.*/D] {
    if {[get_property $pin slack_max] > 400 && [get_property $pin slack_min] > 40} {
        set target $pin
        break
    }
}
if {$target eq ""} {
    error "eco trial: no register input with room"
}
set load [$block findITerm [get_full_name $target]]
set net [$load getNet]
puts [format "eco trial: %s on %s, setup slack %.1f ps, hold slack %.1f ps" [get_full_name $target] [$net getName] \
    [get_property $target slack_max] [get_property $target slack_min]]

# Take the two nearest free inverters
set box [[$load getInst] getBBox]
lassign [free_spares inv [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] first second
if {$second eq ""} {
    error "eco trial: fewer than two free inverters"
}
take_spare $first
take_spare $second

# Put the pair between the net and the register
set middle [odb::dbNet_create $block eco_trial_middle]
set last [odb::dbNet_create $block eco_trial_last]
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $last
$load disconnect
$load connect $last
foreach changed [list $net $middle $last] {
    touch $changed
}

# Report the register's slack after the change
proc eco_report {} {
    global target
    puts [format "eco trial: %s after the change, setup slack %.1f ps, hold slack %.1f ps" [get_full_name $target] \
        [get_property $target slack_max] [get_property $target slack_min]]
}
